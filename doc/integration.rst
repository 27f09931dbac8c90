dryas-reasm integration
=======================

``reasm_top`` is one fragment reassembly pipeline of the NAT64 gateway, and
the chip places four copies of it, one for each packet pipeline. Each copy is
placed as one hardened block in ASAP7 at 1.0 GHz, with its own clock, resets,
register slave, forwarded AXI clock and scan chains. Inside a copy, four cell buffer banks (``reasm_buf``) and the context engine
(``reasm_ctx``) are hardened partitions, and the rest is the top's own logic.
The ports and their protocols are given in *dryas-reasm interface*, Ports.

The top has not been signed off. Its last route (run 50) was made on older
partitions and left 25,870 violations, and its last build (run 59) stopped
after global routing, on the partitions of runs 52 and 55. Neither run used
the partitions that are now handed off, which are the bank of run 61
(signed off, and again in run 79) and the context engine of the ECO build
(run 87, patched into the database of run 78; both the frozen engine's and
the ECO's own whole sign-off runs pass). Runs 67 and 72 rebuilt the top on
the bank of run 61 and the engine of run 64 up to its global route, and
run 81 on the bank of run 79 and the frozen engine of run 78; run 85 routes
run 81's top in detail. Every figure below names the run it
comes from.

Outline
-------

The die is a rectangle of 392.80 x 261.90 um (102,874 um², against a limit
of 103,400 um²), with a margin of 0.54 um between die and core on every
side. These are the figures of the floorplan that runs 56 and 59 were built
on. The floorplan script derives the outline from the partitions' abstracts,
and the current partitions have the same outlines as those of run 56 (bank
129.816 x 112.86 um in run 61, context engine 97.902 x 260.28 um in runs 64 and 68),
so the next floorplan will give the same die.

The context engine is a full-height column in the middle. Two banks stand on
each side of it, one above and one below a horizontal spine of top logic.

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - orientation
     - lower left corner (um)
   * - ``u_buf0``
     - ``reasm_buf``
     - R0
     - 5.904, 148.230
   * - ``u_buf1``
     - ``reasm_buf``
     - MX
     - 5.904, 0.810
   * - ``u_buf2``
     - ``reasm_buf``
     - R0
     - 257.184, 148.230
   * - ``u_buf3``
     - ``reasm_buf``
     - MX
     - 257.184, 0.810
   * - ``u_ctx``
     - ``reasm_ctx``
     - R0
     - 147.448, 0.816

Pins
----

Every signal pin is on an edge of the die. The regions below are fixed by
the top's pin script, and the positions within them are those of the run 56
floorplan. They may move within their region when the top is placed again.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
     - span (um)
   * - ``in_*``
     - west
     - M6
     - y 122.58 to 139.47
   * - ``out_*``
     - east
     - M6
     - y 122.45 to 139.34
   * - ``sess_*``
     - north
     - M7
     - x 245.35 to 392.80 (region)
   * - ``clk``
     - south
     - M5
     - x 136.33
   * - ``rst_n``, ``axi_rst_n``, ``axi_clk_out``
     - south
     - M5
     - x 145.36 to 145.45
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5, M7
     - x 135.76 to 143.57
   * - ``s_axi_*``
     - south
     - M5, M7
     - x 136.38 to 147.42

The stream pins stay within 30 um of the die's mid-height, where the spine
is. The session pins stand over the channel east of the context engine and
the south pins over the channel west of it, because the banks reach the
north and south edges and a port buffer needs rows near its pin.

Every input, ``clk`` included, is timed as driven by a
``BUFx2_ASAP7_75t_R``, and every output with a load of 4 fF. The chip's
driver on each input must be at least that strong, and the wire and pin load
on each output must stay within 4 fF, or the port budgets below do not hold.

Power
-----

The supply pins are the top's M9 straps, 33 for each of ``VDD`` and ``VSS``,
1.6 um wide at a pitch of 12 um for each net and running the core's full
height (y 0.53 to 261.37 um). The first ``VSS`` strap starts at x 3.74 um and
the first ``VDD`` strap at x 6.94 um (run 92's grid; up to run 91, 17 a net
at a 24 um pitch). Under them an M8 mesh of 1.6 um straps, each net's 12 um
apart, reaches the top's M5 straps and rails and, through via stacks at
every crossing, the partitions' own M5 straps, which are their supply pins.

The top's drop is judged with the supply fed from a bump map, and the chip's
grid must feed every copy at least as densely for the figures below to
apply. Each rail has bumps on a 48 um grid, on every fourth strap of its
own (every second one up to run 91), ``VDD`` from (7.74, 24) um and ``VSS`` from (28.54, 48) um, 45 and 40
bumps. A bump's 16 um pad lands on the M9 strap under it and feeds it at
three points, 6 um apart. Drop in the chip's package and grid ahead of
these points is not part of the block's budget.

The specification allows a static drop of 3%, shared as 2.0% for the top and
1.0% for each partition, because the drops add.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - static drop
     - power
     - run
   * - ``reasm_buf``
     - 1.0%
     - 0.79%
     - 36.8 mW
     - 61 (sign-off, pass)
   * - ``reasm_ctx``
     - 1.0%
     - 0.61%
     - 58.2 mW
     - 87, the ECO's engine (sign-off, pass)
   * - ``reasm_top``
     - 2.0%
     - 10.2% on ``VDD``, 16.0% on ``VSS``
     - 242.5 mW a copy
     - 50, on the partitions of runs 43 and 44 (sign-off, miss)

The top's miss sits at the middle of the context engine. The sign-off item
puts each partition's whole current on one node at its middle, and most of
the drop falls in the partition's own 0.12 um M5 strap next to that node, not
in the top's mesh (*Top IR drop, read*). Every supply pin of every partition
is reached by the mesh in run 50's database. The top's own cells missed too
in run 50 (5.2% and 6.5%), on the grid of that run. The grid from run 92 on
(each net's M8 and M9 straps 12 um apart, 0.216 um M5 straps) put them at
1.8% and 1.9% in an OpenROAD estimate on run 81's placement at sign-off's
workload power (*Top grid, compared*); no top on that grid has been through
sign-off yet.

Clocks
------

``clk`` enters on the south edge. A BUFx24 root stands 2 um inside the pin.
It drives the top's own tree, and each partition's clock pin, the divider's
flip-flop and the divider's scan bypass input get a buffer of their own on
the root. The tree is built level by level and balanced so that the
partitions' registers land with the top's own. Clock nets route on M4 and
above.

The specification limits the insertion delay from the ``clk`` port to every
register to 595 ps for ``clk`` and 714 ps for ``axi_clk``, with at most
100 ps of skew. The physical plan shares the ``clk`` budget as at most 240 ps
from the port to a partition's clock pin and at most 290 ps inside a
partition.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - ``clk`` insertion, flat through both levels at SS
     - 485.0 to 1,107.6 ps, skew 622.6 ps
     - 50, routed, on the partitions of runs 43 and 44 (miss)
   * - ``axi_clk`` insertion, flat through both levels at SS
     - 483.8 to 491.0 ps, skew 7.3 ps
     - 50
   * - mean ``clk`` arrival at the top's own registers, SS
     - 690.0 ps
     - 50, sign-off
   * - top's registers, partitions' registers, AXI registers
     - 466.0 ps, 425.9 to 502.7 ps, 455.3 ps
     - 59, tree stage on placement estimates
   * - bank's own tree, SS, without derates
     - 158.2 to 216.4 ps, mean 173.8 ps
     - 58 (run 61 is the same build)
   * - context engine's own tree, SS, without derates
     - 205.7 to 362.0 ps, mean 324.1 ps
     - 57, whose tree the ECO keeps

The top's clock figures of run 50 rest on partition latencies that were
measured without wires, about 110 ps short. Run 59 has the corrected views
and repeaters on every long tree wire, but its figures are placement
estimates, and its global route left setup at -1,300.2 ps on data wires
between the west and east halves. The context engine's own tree is over the
plan's 290 ps in every build (*Partition closure*).

The chip's registers that exchange data with a copy must be clocked to land
with that copy's registers, because the port budgets count from the copy's
mean register arrival (see Budgets).

The forwarded clock
-------------------

``axi_clk_out`` is ``axi_clk`` driven out on the south edge, and it is the
clock of the AXI4-Lite master. In function, ``axi_clk`` is ``clk`` divided by
two (500 MHz) by one flip-flop. With ``test_mode`` at 1 the divider is
bypassed and ``axi_clk_out`` follows ``clk``. The ``s_axi_*`` budgets count
from the edge at the ``axi_clk_out`` pin, so the master (or the bridge port
that serves a copy) must run on that copy's own ``axi_clk_out``. The flow
gives ``axi_clk_out`` delay stages in front of its port buffer, so that the
edge at the pin lands with the AXI registers (run 59, tree stage: 476.6 ps at
the pin against 455.3 ps at the registers).

Each copy's divider starts from its own two-stage synchronizer of
``axi_rst_n``. Copies released together can therefore start one ``clk``
cycle apart, and their ``axi_clk_out`` can be in opposite phase. A master
shared by several copies needs a crossing to each of them.

``axi_clk_out`` stands low while ``axi_rst_n`` is low, after ending the high
phase in progress, so no runt pulse leaves the block. After release its first
rising edge comes at the third rising ``clk`` edge.

Resets
------

Both resets are active low and asynchronous at the pins, and each is taken
in at assertion and at release by a two-stage synchronizer on ``clk``.
Every other flip-flop has a synchronous reset, so ``clk`` must run while
either reset is low. The four-state reset run of the gate-level checks holds
both resets low for 32 ``clk`` cycles and passes on the final netlists of
every level (runs 44, 49 and 50, and run 58's bank). The reset ports are
bounded to 1,000 ps from the pin to the synchronizers and have no hold check,
so the chip can distribute them without timing them against ``clk``.

Either reset can be applied alone, and each leaves the other domain
running. A sequence that meets these rules is the following, in which steps
2 and 3 may change places:

1. Assert ``rst_n`` and ``axi_rst_n`` with ``clk`` running and ``test_mode``
   and ``scan_en`` low.
2. Release ``rst_n``. Cycle 0 is the first ``clk`` edge at which it is high.
   The banks fill their free lists and the context engine clears its sets,
   and ``in_ready`` rises at edge 96.
3. Release ``axi_rst_n``. The slave takes its first transfer at the third
   rising edge of ``axi_clk_out`` after release.
4. Write the configuration, once ``STATUS.init_done`` reads 1.

A write while ``rst_n`` is low is answered OKAY and lost, so the
configuration must follow the release of ``rst_n``. An AXI reset alone
changes no configuration and disturbs no traffic.

Scan
----

Each copy has 26 scan chains, every ``scan_in`` bit feeding the chain of the
same ``scan_out`` bit. The chains shift with ``test_mode`` and ``scan_en`` at
1, the resets inactive and ``clk`` at 100 MHz. ``test_mode`` puts the AXI
registers on ``clk`` through the divider's bypass. Chain 25 goes from
``clk`` flops to AXI flops and has a lockup latch (``DLLx1``, open while
``clk`` is low) at that link. Every scan flop inverts, so a chain returns
its pattern inverted when it holds an odd number of inverting stages, as
the polarity column gives.

.. list-table::
   :header-rows: 1

   * - bits
     - chains through
     - flops a chain
     - polarity
     - run
   * - 0 to 2, 3 to 5, 6 to 8, 9 to 11
     - ``u_buf0``, ``u_buf1``, ``u_buf2``, ``u_buf3``
     - 980, 980, 979
     - true, true, inverted
     - 50 (run 43's bank). Run 58's bank also has 3 chains, the longest
       980 flops.
   * - 12 to 17
     - ``u_ctx``
     - 924 (12 to 16), 922 (17)
     - true
     - 50 (run 44's engine). The ECO keeps the same chains (runs 62 and 68).
   * - 18 to 25
     - the top's own logic
     - 1,464 (18 to 24), 1,459 (25)
     - true, chain 25 inverted
     - 50

A bit driven into ``scan_in`` in shift cycle ``i`` leaves at ``scan_out`` in
cycle ``i + L``, where ``L`` is the chain's length, so a full load takes
1,464 cycles. All chains shift together. These lengths and polarities come
from the scan shift run on run 50's final netlists and will change when the
top is built on the current partitions.

In shift, every data port has 1.0 ns outside the block in a 10 ns cycle. In
function, ``scan_in`` and ``scan_out`` have no setup check and keep their hold
check, and ``scan_en`` is held at 0. The flow closes ``scan_en`` with ten
functional cycles to settle, so it must change only between shift bursts and
at least 10 ns ahead of the next active ``clk`` edge.

Keep-outs
---------

The copy uses every metal layer over its whole outline. Signals route on M1
to M5 in the partitions and M1 to M7 at the top, and the M8 and M9 mesh
covers the die. Chip wiring must stay off the copy's outline, and the chip
reaches the copy only at its edge pins and, for supply, on its M9 straps. M6,
the only horizontal signal layer over the partitions, already carries every
wire between the copy's west and east halves and keeps no routing reserve.

Budgets
-------

Partition ports
~~~~~~~~~~~~~~~

Every partition port has a register beside the partition's edge. The top
gets 70% of each crossing cycle, counted from the partition's mean register
arrival, which the SDC takes as a reference register when it is read. The
inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and the outputs with
4 fF.

.. list-table::
   :header-rows: 1

   * - level
     - input and output delay, function
     - in shift
     - reference register
     - mean arrival at SS
     - port skew at SS
     - run
   * - ``reasm_buf``
     - 700 ps (min 0)
     - 7.0 ns
     - ``u_stage/gen_slot[5].stored_sequence[1]``
     - 168.6 ps (133.7 at TT, 115.6 at FF)
     - 10.7 ps
     - 61, sign-off, pass
   * - ``reasm_ctx``
     - 700 ps (min 0)
     - 7.0 ns
     - the register nearest the mean, picked when the SDC is read
     - 282.5 ps
     - 26.7 ps
     - 87, the ECO's engine (sign-off, pass)

Top ports
~~~~~~~~~

The top's budgets are the specification's. They count from the mean
``clk`` arrival at the top's own registers, except the AXI ports, which count
from the ``axi_clk_out`` pin.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - input delay (max)
     - output delay (max)
     - counted from
   * - ``in_*``
     - west
     - 400 ps
     - 400 ps (``in_ready``)
     - mean ``clk`` arrival
   * - ``out_*``
     - east
     - 450 ps (``out_ready``)
     - 450 ps
     - mean ``clk`` arrival
   * - ``sess_*``
     - north
     - 550 ps
     - 550 ps
     - mean ``clk`` arrival
   * - ``s_axi_*``
     - south
     - 1.0 ns
     - 1.0 ns
     - ``axi_clk_out`` pin
   * - ``scan_in``, ``scan_out``
     - south
     - 1.0 ns (hold only in function)
     - 1.0 ns (hold only in function)
     - mean ``clk`` arrival
   * - ``scan_en``, ``test_mode``
     - south
     - held at 0 in function
     -
     -
   * - every data port in shift
     -
     - 1.0 ns
     - 1.0 ns
     - mean ``clk`` arrival at 100 MHz

Every minimum delay is 0. ``rst_n`` and ``axi_rst_n`` are bounded to
1,000 ps. In run 50 the top missed its output setup by 412.8 ps at
``out_empty[2]``, and the clocks of its port registers spread 238.4 ps at SS
against 50 ps, both on the older partitions and a route with violations
left.

Clock at the partition pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the arrival of ``clk`` at each partition's clock pin, read
at SS on run 59's tree-stage database with placement estimates and the 5%
derates. The plan allows 240 ps. No routed build has these figures yet.

.. list-table::
   :header-rows: 1

   * - pin
     - early (ps)
     - late (ps)
   * - ``u_buf0/clk``
     - 185.0
     - 211.7
   * - ``u_buf1/clk``
     - 200.5
     - 229.2
   * - ``u_buf2/clk``
     - 225.2
     - 257.7
   * - ``u_buf3/clk``
     - 202.3
     - 231.8
   * - ``u_ctx/clk``
     - 122.0
     - 140.9

``u_buf2``, whose clock pin is the farthest from the ``clk`` pin, is
17.7 ps over the share. The context engine's pin is the nearest, and its
registers still land with the others because its own tree is the longest.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff``, one folder for each
level, with a ``MANIFEST`` that lists every file with its source and its
SHA-256. Each partition has its GDS, LEF abstract, Liberty views at SS, TT
and FF, netlist, SPEF for each corner and its SDC for each mode. The top has
its GDS, netlist, SPEF and SDC. The SPEF files are sign-off's own extraction,
and since ASAP7 has one set of extraction rules the three corners' files are
equal. The top's SPEF holds its own nets only, so a flat analysis reads each
partition's SPEF once for every instance of it (``read_spef -path u_buf0``
and so on). The SDC files of a mode are listed in the order in which they are
read, and they source ``/opt/signoff/sdc.tcl`` of the sign-off tool for the
mean-arrival reference, which is not copied. Its hash is in the manifest.

The target fails when a view is missing, when a level's sign-off run is
missing or judged another GDS or SDC than the one handed off, and when the
top's sign-off run read other partition GDS files than those handed off. The
manifest records each level's sign-off verdict and is written last, so a
folder without one is incomplete.

Still to come
-------------

- The top built, routed and signed off on the bank of run 61 and the ECO's
  context engine. The top's flow still reads the frozen engine's views, so
  the hand-off fails its check on the top until it does.
- The top's abstract and Liberty views, which the hand-off does not yet
  contain.
- The top's IR drop read with the partitions' current spread over their
  cells, its LVS (out of memory in run 50), flat timing and the clock tree
  across both levels on the final netlists, and the clock latency at each
  partition pin on routed wires.
- Final pin positions, chain lengths and port skew of the top.
