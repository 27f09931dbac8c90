Flat timing and clock tree
==========================

Sign-off times ``reasm_top`` with each partition as an abstract, so it never
sees a path inside a bank or the context engine together with the top's
wires and tree. We close that gap with two OpenSTA scripts that read the
three final netlists and link ``reasm_top`` with the partitions in place. The
top's SPEF is read first, then the bank's SPEF once for each of its four
placements (``read_spef -path u_buf0`` and so on) and the context engine's at
``u_ctx``. The partition paths are found by query, so a new instance name
needs no edit.

Both scripts read ``build/LEVEL/final.v`` and ``build/LEVEL/final.spef`` for
every level. ``FINAL_DIR`` points them at another folder, and the results go
to ``build/flat``::

    make flat-timing
    make clock-tree
    make flat-timing FINAL_DIR=/path/to/netlists FLAT_CLOCKS=ideal

Flat timing
-----------

``flow/flat_timing.tcl`` runs one mode and one corner per session, with the
standard cells as the flow reads them (LVT, RVT and SLVT) and the SRAMs'
single view. ``make flat-timing`` runs all four sessions and goes on after a
failing one.

.. list-table::
   :header-rows: 1

   * - run
     - constraints
     - corner
     - checked
   * - ``func_SS``
     - ``reasm_top.func.sdc``
     - SS
     - setup and hold, the main setup figure
   * - ``func_FF``
     - ``reasm_top.func.sdc``
     - FF
     - setup and hold, the main hold figure
   * - ``shift_SS``
     - ``reasm_top.shift.sdc``
     - SS
     - setup and hold
   * - ``shift_FF``
     - ``reasm_top.shift.sdc``
     - FF
     - setup and hold

Clocks, uncertainty, derates and port delays all come from the top's SDC.
The tree is marked as built before the SDC is read, so the port budgets
count from the mean arrival at the registers, and every clock is propagated.
One margin is added by the script: the SRAMs have a typical view only, so
their cell delays get the partitions' 10% derate, which the top's SDC can't
name while the partitions are abstracts.

A run prints worst slack, total negative slack and failing endpoints for each
capturing clock and check, and writes the three worst paths of every group,
with the clock tree expanded, to ``MODE_CORNER.paths.txt``. It ends with
``FLAT PASS`` or with ``FLAT FAIL`` and a non-zero exit when any of these
holds:

- a slack below zero, setup or hold, in any group;
- a cell with pins that has no timing model (tap cells have no pins and are
  let through);
- a driver without parasitics whose net has a load. Extraction writes no net
  with a single pin, so unloaded outputs (CTS dummy loads, unused input
  ports) are counted but pass.

A netlist written before clock tree synthesis can be timed with
``FLAT_CLOCKS=ideal``. The port budgets then count from the clock edge.

Clock tree
----------

``flow/clock_tree.tcl`` measures the insertion delay of ``clk`` and
``axi_clk`` from the ``clk`` port to every flop and SRAM clock pin in the
four banks, the context engine and the top, in the functional mode. The
insertion is the late arrival at the active edge, so it includes the 5% late
derate. The specification limits it to 595 ps on ``clk`` and 714 ps on
``axi_clk``, with at most 100 ps of skew. We take every sink of a clock for
the skew, not only the pairs that exchange data.

The divider's flop is clocked by ``clk`` but makes ``axi_clk``, so it belongs
to the tree and is listed apart. The physical plan places it on an early
branch on purpose (dryas-reasm physical plan, Clocking), and the timing of
its ``phase`` output is checked by flat timing instead.

Each clock gets a line with its sink count, earliest and latest insertion and
skew, a line for each partition placement and the top, and its earliest and
latest sinks. Every sink and its figure is written to
``clock_tree_CORNER.sinks.txt``. The run fails on a sink without a clock or
an arrival at either corner, and at SS on an insertion or skew over its
limit. FF is reported only.

Figures on the placed databases
-------------------------------

Before any level had a final netlist, we wrote each level's netlist from its
``place.odb`` and estimated its parasitics from placement
(``estimate_parasitics -placement``), so every figure below is an estimate.
Before clock tree synthesis the clocks are ideal.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - result
   * - ``func_SS``
     - -33.27
     - -70.61
     - 11.81
     - FAIL, 5 endpoints
   * - ``func_FF``
     - 174.95
     - 0
     - -0.03
     - FAIL, 1 endpoint
   * - ``shift_SS``
     - 941.83
     - 0
     - 25.08
     - PASS
   * - ``shift_FF``
     - 970.53
     - 0
     - 0.79
     - PASS

The ``func_SS`` miss is the top's own reset path from
``u_reset/part_rst_n[0]`` to ``u_walker/bank_rd_valid[1]``, the same path and
slack as the top's placement report, so no path through a partition is worse
at this stage. The ``func_FF`` miss is the hold check of ``in_data[211]`` into
the classifier with ideal clocks, before any hold repair. In every run all
32 SRAMs and all cells linked, and 58 drivers had no parasitics, none of them
with a load.

For the clock tree we built a plain tree on each placed level in a scratch
area (``clock_tree_synthesis`` with the flow's buffers, at the top without
the partitions' insertion delay), because the flow has no tree yet.

.. list-table::
   :header-rows: 1

   * - clock at SS
     - sinks
     - insertion (ps)
     - skew (ps)
   * - ``clk``
     - 28,973
     - 545.3 to 1,347.8
     - 802.5
   * - ``axi_clk``
     - 101
     - 956.3 to 969.1
     - 12.8

Both clocks fail, as a tree built without the plan's budgets must. Flat
timing of ``func_SS`` on this tree, with propagated clocks and no repair,
gave -407.70 ps setup over 1,099 endpoints and -602.38 ps hold, which is
the skew above and says nothing of the flow's own tree. Inside a
bank the spread alone was 107 ps at SS, so the banks' own trees need work
before the budget of 290 ps inside a partition can hold with the skew.

Final netlists of run 50
------------------------

The top of run 50 is routed with four bounded detailed-route passes and
built on run 43's bank and run 44's context engine, each copy with its own
SPEF. Every cell linked and every loaded net had parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - result
   * - ``func_SS``
     - -1,046.42
     - -375,273.34
     - -255.66
     - FAIL, 4,848 endpoints
   * - ``func_FF``
     - -388.87
     - -16,251.91
     - -311.33
     - FAIL, 3,823 endpoints
   * - ``shift_SS``
     - 915.23
     - 0
     - -192.15
     - FAIL, 1,114 endpoints
   * - ``shift_FF``
     - 959.17
     - 0
     - -244.23
     - FAIL, 1,827 endpoints

.. list-table::
   :header-rows: 1

   * - clock at SS
     - sinks
     - insertion (ps)
     - skew (ps)
   * - ``clk``
     - 28,942
     - 485.0 to 1,107.6
     - 622.6
   * - ``axi_clk``
     - 101
     - 483.8 to 491.0
     - 7.3

The banks' registers land at 485.0 to 742.9 ps, the context engine's at
623.7 to 733.7 ps and the top's own at 560.9 to 1,107.6 ps, the latest on
the east register branch. The worst setup path, in the translator, starts at
a register clocked at 948 ps, behind a trunk net with 407 ps of slew.
The top's tree was balanced to partition latencies that the final stage had
measured without wires, about 110 ps short (*First top GDS* in
``runs/``).

Bad inputs
----------

Each script was run once on inputs with a known fault, in a scratch folder,
to see it fail. The flat runs are ``shift_SS`` with ideal clocks, which
passes on the unchanged files.

.. list-table::
   :header-rows: 1

   * - input
     - output
   * - bank SPEF without the net ``_0000_``
     - ``unannotated u_buf0/rd_lane_q$_DFF_P_/QN, 1 loads`` and the same
       for ``u_buf1`` to ``u_buf3``, then ``FLAT FAIL shift_SS: 0 failing
       endpoints, 0 unlinked cells, 4 unannotated nets``
   * - context engine netlist with one ``NAND2x1_ASAP7_75t_R`` renamed to a
       master that no library has
     - ``unlinked u_ctx/_1181_ (NAND2x1_ASAP7_75t_Q)``, then ``FLAT FAIL
       shift_SS: 0 failing endpoints, 1 unlinked cells, 0 unannotated nets``
   * - top netlist and SPEF with 48 ``BUFx2`` after the ``axi_rst_n`` input
       buffer, whose path has a 1,000 ps bound
     - ``clk setup -128.85 -154.39 3``, then ``FLAT FAIL shift_SS: 3
       failing endpoints, 0 unlinked cells, 0 unannotated nets``

The clock tree runs used the scratch tree above. It fails at SS before any
change, so the delay chain shows up as moved figures rather than as a new
failure. The unclocked flop was also run at FF, where the unchanged tree
passes.

.. list-table::
   :header-rows: 1

   * - input
     - output
   * - bank netlist and SPEF with 8 ``BUFx4`` after the driver of the leaf
       net ``clknet_leaf_10_clk_regs`` (eight flops of the free-list head
       cache)
     - latest ``clk`` sink 1,347.8 ps before and 1,503.9 ps after, now
       ``u_buf1/u_free/gen_cache[3].entry[4]$_DFFE_PP_/CLK``, and ``CLOCK
       TREE FAIL SS: clk insertion 1503.9 ps, clk skew 958.6 ps, axi_clk
       insertion 969.1 ps``
   * - top netlist with the clock pin of ``drop_code_q[0]`` tied low
     - ``unclocked drop_code_q[0]$_DFF_P_/CLK``, then ``CLOCK TREE FAIL FF:
       1 unclocked sinks``

What is not covered
-------------------

ASAP7 has one set of extraction rules, so both corners use the same
parasitics. Coupling capacitance is taken to ground as OpenSTA reduces it,
and no crosstalk delay is computed. The port budgets count from the mean
arrival over every register of the flat design, partitions included, while
sign-off counts the top's own registers only, so the reference pin can
differ. The clock tree is measured in the functional mode alone. In shift the
AXI registers run on ``clk`` through the bypass, and only flat timing covers
them. Skew is taken on the late arrival of every sink, without the early
arrival of the capturing side.

Views and budgets
-----------------

The top is timed with each partition as a Liberty view, and each partition
pin carries two budgets, one in the top's constraints and one in the
partition's. Sign-off judges neither the views against the layouts nor the
two levels' budgets against each other, so ``flow/budget_check.tcl`` does
both. It reads ``FINAL_DIR`` like the scripts above, and writes its logs and
tables to ``build/budget``::

    make view-check-reasm_buf
    make view-check-reasm_ctx
    make budget-check
    make budget-check TOP_STAGE=global_route

View against layout
~~~~~~~~~~~~~~~~~~~

Each partition's view is checked at SS and at FF, one corner a session. Its
arcs are read from ``LEVEL_SS.lib`` or ``LEVEL_FF.lib`` and timed again on
``final.v`` and ``final.spef`` with the constraints the view was written
from: ``partition.func.sdc`` alone, with propagated clocks and no driving
cell or load.

.. list-table::
   :header-rows: 1

   * - arc of the view
     - timed on the layout as
   * - clock to output (``rising_edge``), at each load of its table
     - the late arrival at the port with ``set_load`` at that load
   * - setup (``setup_rising``), rise and fall
     - with an input delay of 0 on ``clk``, the data delay less the capture
       latency plus the library setup time, worst over the endpoints
   * - hold (``hold_rising``), rise and fall
     - the capture latency less the data delay plus the library hold time,
       worst over the endpoints
   * - clock tree (``min_clock_tree_path``, ``max_clock_tree_path``)
     - the earliest and the latest arrival at any register clock pin, at
       each clock edge

A run ends with ``VIEW PASS`` or with ``VIEW FAIL`` and a non-zero exit. It
fails when a value differs from the layout by more than 5 ps, when an arc is
in the view or in the layout but not in both, when the view has a line,
group or timing type that the script does not read or units other than ps
and fF, or when the netlist has an unlinked cell or a loaded driver without
parasitics. Every value and its difference is written to
``LEVEL_CORNER.view.txt``.

The tolerance covers one known difference. The view takes a load below the
pin's own wire capacitance as the pin's whole load, while OpenSTA keeps the
extracted wire, so the first point of a table (1.44 fF) moves by up to 3 ps
on a port wire of 2.4 fF. Above that load OpenSTA also takes the load as the
whole load, and the two agree within 0.5 ps. Note that neither then counts
the partition's own wire from its port buffer to the pin, so the top reads
such an output a few ps early.

The view holds one clock-to-output value, taken from the late path, and the
top's hold analysis uses the same value. The run prints how far the early
arrival lies below it. This figure is reported and not judged.

Budgets between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both sides are expressed as times from the edge of ``clk`` at the
partition's clock pin, for each pin and each data edge, in the functional
mode and at SS and FF. Clock uncertainty is left out on both sides, because
each level's own check subtracts it.

The partition's side comes from its final netlist and SPEF with its sign-off
constraints (``partition.func.sdc`` and ``partition.sdc``), in which the
budgets count from the register nearest the mean clock arrival. For an
input, the lead is the period less the latest arrival, and the lag is the
earliest arrival. Both are taken at the port's first cell, so they include
the ``BUFx2`` driving cell of the constraints. For an output, the figures
are the latest and the earliest required time at the port.

The top's side comes from its netlist and parasitics with
``reasm_top.func.sdc`` and the partitions' views. For an input pin, the lead
is the setup slack plus the view's setup constraint, which is the time from
the latest arrival to the capturing edge at the clock pin with clock
reconvergence pessimism credited, and the lag is the hold slack plus the
view's hold constraint. For an output pin, the figures are the latest
required time less the late arrival at the clock pin and the earliest
required time less the early arrival there.

.. list-table::
   :header-rows: 1

   * - check
     - margin
   * - input setup
     - lead at the top less the partition's lead
   * - input hold
     - lag at the top less the partition's lag
   * - output setup
     - latest required time at the top less the partition's
   * - output hold
     - the partition's earliest required time less the top's

A run ends with ``BUDGET PASS`` or with ``BUDGET FAIL`` and a non-zero exit.
It fails on a negative margin, on a pin edge that the top times with
neither check unless the pin is tied off at the top, on a pin that the top
times and the partition does not budget, and when a partition's table is
missing. A pin edge with one check only is counted and listed, because the
top's constraints leave out the setup of the scan ports in this mode. Every
margin is written to ``reasm_top_CORNER.budget.txt``.

Figures
~~~~~~~

The views are those of the bank of run 61 and the context engine of run 60,
each against its own final netlist and SPEF. Every run passes. Setup, hold
and clock-tree arcs agree within 0.001 ps, and the worst value is a
clock-to-output one.

.. list-table::
   :header-rows: 1

   * - view
     - corner
     - arcs
     - worst difference (ps)
     - at
     - early arrival below the view (ps)
   * - ``reasm_buf``
     - SS
     - 1,938
     - +2.99
     - ``rd_data[91]`` rise, 1.44 fF
     - 17.3
   * - ``reasm_buf``
     - FF
     - 1,938
     - +1.40
     - ``rd_data[91]`` rise, 1.44 fF
     - 9.6
   * - ``reasm_ctx``
     - SS
     - 1,042
     - -0.11
     - ``contexts_used[5]`` fall, 23.04 fF
     - 26.7
   * - ``reasm_ctx``
     - FF
     - 1,042
     - -0.11
     - ``contexts_used[5]`` rise, 5.76 fF
     - 16.8

The top has no final netlist yet, so the budgets were compared on its global
route of run 59 with global-route parasitics (``TOP_STAGE=global_route``),
and on the partition builds and views it was placed with. Both corners fail.

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - pin edges
     - negative
     - worst margin (ps)
     - at
   * - SS
     - input setup
     - 2,962
     - 88
     - -492.9
     - ``u_buf3/wr_data[224]`` rise
   * - SS
     - input hold
     - 2,998
     - 129
     - -52.9
     - ``u_buf2/link_rd_cell[6]`` fall
   * - SS
     - output setup
     - 2,734
     - 4
     - -273.2
     - ``u_buf2/grant_valid`` fall
   * - SS
     - output hold
     - 2,770
     - 1,734
     - -135.3
     - ``u_ctx/desc_offset[0]`` fall
   * - FF
     - input setup
     - 2,962
     - 31
     - -278.8
     - ``u_buf3/wr_data[224]`` fall
   * - FF
     - input hold
     - 2,998
     - 330
     - -62.6
     - ``u_buf2/link_rd_cell[6]`` rise
   * - FF
     - output setup
     - 2,734
     - 1
     - -86.7
     - ``u_buf2/grant_valid`` fall
   * - FF
     - output hold
     - 2,770
     - 2,016
     - -96.5
     - ``u_ctx/desc_offset[0]`` fall

The setup misses are the top's long data wires. The data to
``u_buf3/wr_data[224]`` comes from the distribution registers through a
wire buffer whose stage takes 980 ps. The output hold misses are in every
partition, because the top's registers that take partition outputs are
clocked after the partitions' reference registers, while a minimum output
delay of 0 lets an output change as early as that register's clock. For
example, ``desc_offset_q[0]`` is clocked at 540 ps, and the context engine's
reference register at 403 ps (its clock pin at 122 ps and 281 ps inside).
The top's own hold check of that path has 12.4 ps before its uncertainty
only because the view's clock-to-output, 415 ps with the early derate, is
far longer than the partition's constraints require. At both corners 4 pin
edges are tied off at the top (``u_ctx/frag_length[12]`` and ``[13]``), and
72 scan pin edges have their hold check only.

Bad inputs
~~~~~~~~~~

Each check was run once at SS on inputs with a known fault, in a scratch
folder.

.. list-table::
   :header-rows: 1

   * - input
     - output
   * - bank view with the rise setup of ``wr_valid`` raised from 10.696 to
       16.696 ps
     - ``setup 664 -6.000 wr_valid rise``, then ``VIEW FAIL reasm_buf SS:
       1938 arcs, 1 values over 5.0 ps, 0 arcs on one side only``
   * - bank view without the timing group of ``grant_valid``
     - ``missing grant_valid rising_edge rise: in the layout, not in the
       view`` and the same for fall, then ``VIEW FAIL reasm_buf SS: 1936
       arcs, 0 values over 5.0 ps, 2 arcs on one side only``
   * - the bank view that the top was placed with, against the netlist of
       run 61
     - worst clock to output -120.4 ps, setup +99.0 ps, hold -105.0 ps,
       then ``VIEW FAIL reasm_buf SS: 1938 arcs, 5574 values over 5.0 ps,
       0 arcs on one side only``
   * - ``partition.sdc`` with 50% of the period outside instead of 70%, for
       the bank
     - input setup -692.9 ps and output setup -473.2 ps, each 200 ps lower,
       hold unchanged, then ``BUDGET FAIL SS: 2111 negative margins, 0
       untimed and 0 unbudgeted pin edges``
   * - no table of the context engine
     - ``couldn't open ".../reasm_ctx_SS.assumed.txt"`` and a non-zero exit

The budgets are compared in the functional mode only. The shift mode's
budgets of 70% of 10 ns are not compared.
