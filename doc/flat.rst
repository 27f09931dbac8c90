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
