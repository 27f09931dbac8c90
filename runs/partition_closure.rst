Partition closure
=================

Run 58 rebuilds both partitions with five fixes, each at a cause read in
run 57, and adds a repair stage on the routed database. The bank's whole
sign-off run then says SIGNOFF PASS. Run 59 tries the top's tree with
repeaters on its long wires.

Causes in run 57
----------------

**Bank shorts at the SRAM pins.** All 135 M4 shorts and the 32 supply
shorts were on nets of the cell SRAMs' address and write-enable pins whose
repair buffers (``wire4366``, ``load_slew4377`` and others) stood at y
70.2 um, between the link and free-list SRAMs::

    u_cell_sram0/net4374: u_cell_sram0/u_macro/addr_in[5]@17.2,108.1 u_cell_sram0/load_slew4377/Y@107.3,70.2
    u_cell_sram3/net4363: u_cell_sram3/u_macro/addr_in[5]@80.8,108.1 u_cell_sram3/wire4366/Y@116.4,70.2

The pocket between those SRAMs was meant to be closed. The blockage between
them starts at the first row boundary above their bottom edge, and the
blockage under them ended at the boundary below it, so one row stayed open.
Wires from there to the cell SRAMs crossed ``u_cell_sram3`` on M4.

**Clock slew behind gate copies.** ``clone_gate`` placed each copy of a
clock gate at the middle of its registers, but left the gate itself where
global placement had put it. The bank's read gate stood at x 88.5 um and its
twelve registers at x 9 to 15 um, which gave 89.0 ps of clock slew at TT.

**Bank IR drop.** The SRAMs' grid halo of 1 um took the via stacks off the
VDD rail at y 27.27 um, the top of the band, wherever an SRAM stood above
it: 9 stacks on that rail against 24 on every other. Those cells drew their
current along the rail from the channels, 1.27% at ``u_cell_sram1``.

**Context engine markers.** The four M4 spacing markers sat where two
SRAMs of a column abut. The lowest read-data pin of the upper SRAM is 48 nm
above the shared edge, and its via broke M4 spacing to the lower SRAM's
obstruction.

**Misses after routing.** Repair at global route works on estimates, and the
routed wires came out longer: setup -22.6 ps and 10 slew pins in the bank,
setup -32.8 ps, hold -22.4 ps at FF and 18 slew pins in the context engine.

Fixes
-----

- The blockage under the link and free-list SRAMs ends at the row boundary
  above their bottom edge (``flow/reasm_buf/floorplan.tcl``).
- A clock gate moves to the middle of its own first group as its copies do
  (``flow/level_tree.tcl``).
- The SRAMs' grid halo is 0.5 um above and below and 1 um at the pin sides
  (``flow/pdn.tcl``).
- Stacked context engine SRAMs stand 0.288 um apart, six M4 pitches
  (``flow/reasm_ctx/floorplan.tcl``).
- A new stage, ``route_repair`` (``flow/route_repair.tcl``), extracts the
  route, repairs slew, load, setup and hold on it with every unchanged cell
  locked, and routes again from the guides. Run on run 57's bank with the
  other nets' wires kept, the router routed every net a second time over
  the first (587,883 violations in its first pass) and stopped on a broken
  net, so every wire is destroyed and the guides, updated for the changed
  nets, are kept. Its first version saved the database after extracting
  the new route, and extraction drops the router's patches: sign-off then
  found 8,157 M2 minimum-area markers, 8,099 V1 enclosure errors and three
  wires missing from the GDS. The stage now saves first.

Results
-------

Bank, run 58 (build folder of the bank, sign-off run whole with
``--record``)::

    route: Completing 100% with 0 violations.   (5 passes; run 57: 105 after 30)
    route repair, route_repair_before: setup 39.90 ps, hold 2.35 ps, 0 slew or capacitance violators
    route repair: 10 cells added or resized, 0 removed
    route repair, route_repair_after: setup 41.19 ps, hold 5.19 ps, 0 slew or capacitance violators
    reasm_buf at SS: 2945 sinks, insertion 158.2 to 216.4 ps, mean 173.8 ps (limit 290 ps)
    SIGNOFF PASS reasm_buf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 61 took the same bank from its repair stage again, with the stage
reading the constraints again after the extraction. Its route repair read
setup +39.2 ps before (run 58: +39.9 ps), made the same changes, and its
whole sign-off run gave the same figures and SIGNOFF PASS.

On run 58's final netlist and database the project's own checks pass
(``make gate-reset-reasm_buf gate-scan-reasm_buf`` and
``flow/check_targets.tcl``)::

    GATE RESET PASS
    GATE SCAN PASS: 3 chains, longest 980 flops
    threshold voltage: 1160 of 12599 cells SLVT (9.2%)
    CHECK PASS reasm_buf

.. list-table::
   :header-rows: 1

   * - figure
     - run 57
     - run 58
   * - detailed-route violations
     - 105 after 30 passes
     - 0 after 5 passes
   * - setup at SS
     - -22.6 ps
     - +40.8 ps
   * - hold at FF
     - +3.1 ps
     - +5.2 ps
   * - clock slew at TT
     - 89.0 ps
     - 28.9 ps
   * - port skew at SS
     - passes
     - 10.7 ps
   * - IR drop on VDD
     - 1.27%
     - 0.79%
   * - slew pins at SS
     - 10
     - 0
   * - routing, LVS, DRC
     - 167 shorts, one LVS short
     - pass
   * - cell area
     - 2,187.3 um²
     - 2,159.5 um²

Context engine, run 58 (sign-off run whole): routing, DRC, LVS, IR drop
(0.71%), clock slew (26.4 ps at TT) and port skew (44.8 ps) pass, and the
four M4 markers are gone. Setup is worse than in run 57::

    route repair, route_repair_before: setup -149.02 ps, hold -4.35 ps, 40 slew or capacitance violators
    route repair: 227 cells added or resized, 0 removed
    route repair, route_repair_after: setup -116.49 ps, hold 5.15 ps, 21 slew or capacitance violators
    reasm_ctx at SS: 5550 sinks, insertion 184.2 to 339.6 ps, mean 290.3 ps (limit 290 ps)

The failing paths start at ``u_merge/done_way[0]``, a way select that
fans out to 566 sinks from y 2.4 to 258.9 um, the whole column. After the
tree its worst path read +0.1 ps on placement estimates, and -253.2 ps on
the global route, where repair's chain of BUFx5 buffers drove 64 to 72 fF
each with up to 250 ps of delay. Repair at global route took it to
-102.3 ps, and the repair on the routed wires to -116.5 ps. Sign-off also
reads input hold at FF of -33.7 ps (``frag_key[36]``) where the repair
stage read +5.2 ps. The port budgets count from the register nearest the
mean clock arrival, which the SDC picks when it is read, and the stage had
read it before the extraction, so it picked another register than sign-off
did. The repair stage now reads the constraints again after the
extraction. Run 60 repairs the context engine's placement and tree with a
100 ps setup margin, since the placement estimate was about 250 ps short of
the global route on these nets.

Top, run 59
-----------

The top's cts and global-route stages were run again on run 56's placement
(run 52's bank and run 55's context engine), with repeaters on every tree
wire over 60 um (``repeat_branches`` in ``flow/level_tree.tcl``): 80 on the
top's own tree and 18 in front of the partitions' clock pins. On placement
estimates the top's registers land at 466.0 ps and the partitions' at
425.9 to 502.7 ps. Setup after the tree is -161.4 ps (run 56: -159.7 ps).
Global routing keeps one overflow (run 56: 45). On its parasitics every
tree stage now takes 20 to 63 ps, where one branch buffer took 810 ps in
run 56, but setup is still -1,302.4 ps before repair and -1,300.2 ps after
it, on data wires between the west and east halves::

     1  155.07   27.10   65.37 1192.88 v wire980/Y (BUFx16f_ASAP7_75t_R)
     1   22.95  146.06 1467.52 2660.40 v wire979/Y (BUFx16f_ASAP7_75t_R)
                175.31   36.91 2697.31 v u_distribute/gen_side[1].side_link[24]$_DFF_P_/D

Repair at the top still runs on placement parasitics, which do not see
these wires. The top was not routed further in this run.

On run 56's placement, 805 signal nets have pins on both sides of the
context engine, whose 260 um height holds 4,066 M6 tracks, so the M6
capacity over it is not short on its own. The global route of the net
behind ``wire979`` (``net972``, from x 145.5 to 255.7 um at y 147 um) is 383
guide boxes, 252 of them on M6 and 83 on M7, which step across the context
engine from y 40 to y 244 um: a detour round congested M6 over the
partition. How many M6 tracks the top's grid leaves over the context
engine, and where the congestion sits, were not read before the landing.

Context engine, run 60
----------------------

Run 60 repeats run 58 from detailed placement, with a 100 ps setup margin
in the placement and tree repairs and with the repair stage reading the
constraints again after the extraction::

    global route (after repair): wns_ps 0.22, hold_ps -39.52   (run 58: -102.32, 0.40)
    route repair, route_repair_before: setup -77.65 ps, hold -35.90 ps, 30 slew or capacitance violators
    route repair, route_repair_after: setup -72.10 ps, hold -36.83 ps, 4 slew or capacitance violators
    reasm_ctx at SS: 5550 sinks, insertion 187.4 to 348.3 ps, mean 291.3 ps (limit 290 ps)

The margin cost 100 um² of cells (14,103 um² of design area against
14,003). Sign-off (whole run, not recorded) passes DRC, LVS, IR drop
(0.72%), clock slew (27.9 ps), mutants and the gate-level runs, and fails
or is open on:

.. list-table::
   :header-rows: 1

   * - item
     - run 58
     - run 60
   * - setup at SS
     - -116.5 ps
     - -72.1 ps
   * - hold at FF
     - -33.7 ps
     - -38.3 ps
   * - slew pins at SS
     - 21, worst 0.495 ns
     - 4, worst 0.420 ns
   * - port skew at SS
     - 44.8 ps
     - 51.6 ps (limit 50)
   * - routing
     - clean
     - one M4 spacing marker at an SRAM write-data pin

The input hold and the port skew have one cause: the fragment key's input
registers (``frag_key_q``) clock about 50 ps after the mean register,
behind a branch buffer whose long wire took 137 ps at FF in run 58, while
the budgets count from a register at the mean. Hold repair could not add
delay on those inputs (RSZ-0064). The next attempt should move the port
registers' leaves up the tree, as the late leaves already are, rather
than pad the inputs.
