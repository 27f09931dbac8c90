First top route
===============

The build folder of this record started empty, so every level was built
again from the committed files at commit ``e4df277``, with the changes
below.

Context engine
--------------

Rebuilt through GDS, views and a whole ``signoff run --record`` (run 44).
Every figure that sign-off wrote equals run 38's: setup -44.799 ps, hold
-9.088 ps, 31,332 cells at synthesis, 496,380 um of wire. The verdict is
SIGNOFF OPEN, with routing, slack and electrical open (the excerpt of run
38, ``runs/signoff/reasm_ctx_frozen.txt``, stands for it).

Bank with its cell SRAMs paired by half beat
--------------------------------------------

The bank was built for the first time with the floorplan of *Bank channels
by half beat* (run 43). Global routing left the 2,076 overflows of run 39.
Detailed routing, bounded to four passes on 4 threads, went::

    Number of violations = 54597.
    Number of violations = 23341.
    Number of violations = 27819.
    Number of violations = 18607.

against 13,229 after four passes on the earlier floorplan (run 32). The
whole sign-off run's verdict is SIGNOFF FAIL, on a new item, ``clocks``
(excerpt in ``runs/signoff/reasm_buf_half_beat.txt``)::

    FAIL  clocks       5 of 10 items passed, 198 s
            fail port_skew/func/SS/clk: 0.1386 ns (at most 0.05), rd_data[160]$_DFF_P_/CLK at 0.3368, mean 0.4754; 349 of 635 port registers over
            fail slew/func/TT: 63.535 ps (at most 60), u_stage/gen_slot[6].stored_data[63]$_DFF_P_/CLK; 1 of 2939 pins over
    OPEN  slack: setup -136.2 ps into u_cell_sram3 wd_in (100 endpoints), hold -52.1 ps at FF (144 endpoints)
    OPEN  routing: 24 of 27 items fail, 99.8% of the markers at x = 80 to 120 um
    OPEN  ir: 2.74% on VDD, 1.04% on VSS
    OPEN  lvs (59 shorts), drc (10 of 13 rules), electrical (83 slew pins)

The global route's overflow markers (below) lie over ``u_cell_sram3``,
the SRAM at the band's east end, and in the band under it and east of it,
where the routed layout (second picture) is densest.

.. image:: reasm_buf_congestion.png
   :width: 400

.. image:: reasm_buf_route.png
   :width: 400

Bank clock tree
---------------

The port skew led to the bank's tree. Clock arrival at SS on placement
parasitics of run 43's tree, by the gate above each register (``runs/probes/lat_groups.tcl``;
mean, ps)::

    root (509 registers)       506.7      read port gate (256)   361.4
    link gate (32)             507.6      slot gates (7 x 306)   494.7 to 499.9
    SRAMs (6)                  516.0

The tree builder's latency balancing put chains of 6 to 11 BUFx12 delay
stages (150 to 275 ps) in front of every branch except the read port's
gate. Those 256 registers clock about 140 ps early. Each scan link from them
into a later branch needs hold delay (the worst at -158 ps before repair),
and 1,765 hold buffers went in at the tree stage, most of them in the band.
Two probes on the same placement, in a second checkout (not in the
committed flow):

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - root
     - read gate
     - slot gates
     - SRAMs
     - hold endpoints
   * - 43
     - the flow's
     - 506.7
     - 361.4
     - 494.7 to 499.9
     - 516.0
     - 3,276
   * - 46
     - ``-no_insertion_delay``
     - 250.8
     - 402.0
     - 395.2 to 402.5
     - 457.0
     - 4,818
   * - 47
     - run 46 with ICGx4 LVT gates
     - 257.1
     - 384.3
     - 390.0 to 396.6
     - 401.9
     - 4,567

A third probe added the top's branch balancing to run 47's tree
(``runs/probes/balance_partition.tcl``). It found
only the nine gated branches, since the ungated registers hang straight
from the port's tree there. In eight rounds it pushed the latest branch up
by 45 ps (397 to 443 ps) without converging. With the stronger gates the
builder also put the SRAMs on the register tree, and hold at their data
inputs stood at -207 ps before repair.

Without the builder's delay chains, the gated branches sit about 140 ps
after the ungated registers. That is the depth of a gate's own subtree,
which hangs from a leaf of the main tree. A stronger gate gains about
10 ps. None of the probes is adopted. The bank needs its own balancing step (the
top has one), which would delay the ungated registers and the link gate by
about 140 ps and leave the read gate where it is. That is the third attempt
at the bank's routing, and it is not made here.

Top: the M6 reserve
-------------------

M6 is derated by 20% at the top, though its reserve is 5%. Global routes of
the top's floorplan and power grid, with every standard cell removed (``runs/probes/m6_probe.tcl``,
the router's resource table only), traced the loss:

.. list-table::
   :header-rows: 1

   * - database
     - M6 and M7 reserve
     - M6 reduction
     - M7 reduction
   * - floorplan and grid
     - 0.05
     - 20.26%
     - 11.25%
   * - grid with via arrays of at most 10, 6 or 3 rows from M5 to M8
     - 0.05
     - 20.27 to 20.28%
     - 11.23 to 11.24%
   * - floorplan, no grid
     - 0.05
     - 20.27%
     - 11.23%
   * - floorplan, no grid
     - 0.01 or 0.1
     - 20.32% or 20.27%
     - 11.23%
   * - floorplan, no grid
     - 0
     - 0.00%
     - 0.00%

The power grid costs nothing here. The router derates each gcell edge in
whole tracks. An M6 edge of the top holds about five tracks, so any reserve
from 1% to 10% costs one whole track, 20% of the layer. An M7 edge holds
about nine, so M7 loses 11%. M6 and M7 reach no pins at the top, so
``flow/global_route.tcl`` now gives them no reserve.

Run 45 took the top through global routing with that change, in a second
checkout. Its partitions' views came from their clock-tree databases,
because their routes were not finished yet. These views came from
``runs/probes/early_view.tcl``, which is not part of the flow. After 30 passes in 58 minutes, 19 overflows were
left, against 1,475 in run 42::

    M4    574092    271320   47.26%   1 / 0 / 3
    M6   1534184    433008   28.22%   1 / 0 / 16
    Total 6466785  1996463   30.87%   2 / 0 / 19

Seventeen of them lie over the east banks, at x = 275 to 298 um (the
banks start at 257 um), and two over the context engine, at x = 164 and
170 um. On the global route's parasitics,
before repair, setup stood at -1,258.6 ps and hold at -674.8 ps.

Top: repair on the global route
-------------------------------

Run 45's repair had worked through ``repair_design`` for 40 minutes when a
backtrace was taken. It stood in the global router, under
``EstimateParasitics::ensureWireParasitic`` from ``RepairDesign::makeRepeater``,
in ``GlobalRouter::updateDirtyRoutes`` and ``FastRouteCore::run``
(``getOverflow2Dmaze``). So each repeater that repair adds on global-route
parasitics makes the router rerun its overflow passes. This is probably
also why run 42's repair never finished. Run 45 was stopped. At the top,
repair now runs on placement parasitics, within the same margins. An
incremental route is opened before repair and closed after legalization,
and it routes every changed net once. The stage also saves the route before
repair (``global_route_first.odb``), so that the repair can be run again
alone.

Top on the final partition views
--------------------------------

The committed flow then built the top on the partitions' final views, from
synthesis to global routing (run 48). Placement and the tree took
minutes. At the tree stage, setup at SS was -157.3 ps, with 30 hold buffers
inserted. The global route's 30 passes took 1 hour 20 minutes and left 65
overflows::

    M2    308204    136020   44.13%   1 / 0 / 4
    M4    562491    270924   48.17%   1 / 0 / 8
    M6   1528048    447034   29.26%   1 / 0 / 51
    Total 6424616  2009965   31.29%   5 / 0 / 65

None of them is in the west half. Thirteen lie over the context engine and
52 over the east banks and the east spine's mouth, where the spine meets
the channel east of the context engine. The overflow markers (white) on the
route before repair:

.. image:: reasm_top_congestion.png
   :width: 600

On the global route's parasitics before repair, setup stood at -1,075.3 ps
and hold at -361.8 ps. The worst path runs from ``u_walker/bank_cell[0]``,
clocked from the east tap, to ``u_walker/bank_link_rd_cell[2]``, clocked
from the west tap. Its last net crosses the die: 136 fF behind a BUFx16f,
with a slew of 2.27 ns and 758 ps on the wire. Placement has spread the
walker's registers over both halves of the spine. On the same route the
launching register's clock arrives at 893 ps, 244 ps of it on one wire of
the east register tree. Repair on placement parasitics then found 200 slew violations, 89
setup endpoints and 115 hold endpoints, and took minutes.

The incremental route that closes the repair took about 25 minutes. A
backtrace taken during it showed the router's maze passes
(``FastRouteCore::mazeRouteMSMD`` under ``endIncremental``), so with
overflow left it runs the overflow passes again. It wrote no new overflow
report, so the 65 stand. At the end of the stage, on the global route's
parasitics, setup was -1,073.8 ps (TNS -228,423 ps) and hold -361.8 ps:
repair on placement parasitics does not see these long nets. Detailed
routing, bounded to four passes (``ROUTE_PASSES_reasm_top``), took 37
minutes on 8 threads (19 GB) for its first pass, which left 99,803
violations; the other three passes were running when this record was
written, with the final stage and the GDS queued behind them. So the top has no detailed route, GDS or sign-off
run in this record, and the project's flat timing, clock-tree, gate-level
and target checks have not run on a final top netlist.

The placed top (below) uses the spine and the channels beside the context
engine. The west and east strips and the south part of the west channel
stay nearly empty.

.. image:: reasm_top_place.png
   :width: 600

Own checks on the partitions' final netlists
--------------------------------------------

``make gate-reset-reasm_buf gate-scan-reasm_buf gate-reset-reasm_ctx
gate-scan-reasm_ctx`` on the final netlists of runs 43 and 44: both reset
runs pass. Both scan runs first failed in the chain trace::

    GATE SCAN FAIL: scan_out[0]: net net5421 is driven by HB4xp67_ASAP7_75t_R hold5424/Y, not by a scan flop, buffer or inverter

Hold repair puts the platform's delay cells (``HB*xp67``, buffers in
function) on scan links, and ``tb/gate/chains.tcl`` now steps through them
as buffers. Then both pass: the bank's chains hold 980, 980 and 979 flops
(true, true, inverted), the context engine's 924 (chains 0 to 4) and 922,
all true.

``flow/check_targets.tcl`` on the final databases first failed on both
partitions::

    utilization: starting 0.520, placed 0.977
    FAULT placed utilization 0.977 grew more than 0.10

It counted the final stage's fill and decap cells (class CORE SPACER). It
now leaves them out of the area and the cell count, and both pass: the bank
at 0.616 with 5.7% SLVT, the context engine at 0.570 with 18.6% SLVT.
