Physical ECO, end to end
========================

Run 68 is ``make eco`` from start to views on run 64's routed context
engine (``route_repair.odb``), the best engine at the time, which is not
signed off. It is the first run of the whole chain, with the second repair
round on the ECO's own extraction. Detailed routing ran with 6 threads.

The patch is the same as in run 62, since run 64 has the frozen netlist::

    eco patch: 4 registers changed, 4 endpoint pins moved, 326 cells added, 8 removed
    eco route: 326 patched cells, 335 cells added or resized by repair or the patch, 0 removed by repair
    route repair: hold round 1, 10 delay cells
    route repair: 134 cells added or resized, 0 removed

.. list-table::
   :header-rows: 1

   * - point
     - setup (ps)
     - hold FF (ps)
     - slew or cap pins
     - route violations
   * - patched, frozen extraction for old nets
     - -46.0
     - -3.8
     - 0
     -
   * - after the ECO route (56 passes, 25 min)
     - -245.2
     - -7.7
     - 2
     - 1
   * - after the second repair round (53 passes, 31 min)
     - -74.5
     - -11.0
     - 11
     - 2

The worst path after the second round starts in ``u_merge/merge_last[0]``,
runs through the patch's new hole logic (``u_merge/u_holes/eco_1171``) and
ends at ``u_merge/done_push``, one of the four changed registers. Its
capture register clocks 8 ps before the launch register, behind the same
upper branch as the frozen engine's own worst path
(*Context engine closure, second round*). The patch's cones add about
400 ps of logic to ``done_push``, which the placement of new cells beside
the frozen ones does not shorten.

Both repair rounds route every net again from its guides, so every round
moves the whole engine's timing as well as the patch's. Routing only the
nets that changed is the next step, along
with a setup margin for the patch's cones.

The ECO's sign-off configuration (``signoff/reasm_ctx_eco.toml``) was run
whole on this build and says SIGNOFF FAIL. Its frozen item passes (ports,
pins, pin order, outline and clock tree as in run 64's final database), as
do equiv, rtl, LVS, DRC, IR drop (0.61%), bench, gate-level simulation,
mutants and coverage. It counts 400 cells added, 8 removed, 60 resized and
6 moved, and 28,359 nets routed again, which is the whole engine. Slack,
11 slew pins and two M4 markers at ``gen_way[2]``'s SRAM pins fail, and
the record item has no row until a run passes. One control mutant of the
patched RTL survives: bit 1 of the drop code on the overlap path held at 0.
The top was not rebuilt on the ECO's views.

Run 80: the ECO on the signed-off engine
----------------------------------------

Run 80 is ``make eco`` on run 78's final database, the engine that passed
its whole sign-off run, with the repair stage of *Context engine closure,
third round* in both rounds. The patch is the same: 326 cells added and 8
removed, every other endpoint proven equal or kept as the frozen flow made
it. The route stage's own repair now sees the patch's nets on the placement
estimate instead of without wire, and both rounds still route every net
again:

.. list-table::
   :header-rows: 1

   * - point
     - setup (ps)
     - hold FF (ps)
     - slew pins
   * - patch placed, before repair
     - -2.3
     - +1.8
     - 0
   * - after the first round's reroute
     - -129.7
     - -10.4
     - 3
   * - second round, its estimate
     - +17.6
     - +3.6
     - 0
   * - after the second round's reroute
     - -26.7
     - -3.3
     - 2

The worst path after the second round is not in the patch. It is the scan
input ``scan_in[1]`` into ``u_bitmap/used[951]``'s scan pin, where the
repair stage padded hold with an ``HB2xp67`` that takes 167 ps behind a
27 fF wire. The pad was allowed because 90 ps of setup slack were left,
which that cell's own delay uses up. The next six endpoints, all
``write_record`` bits, miss by 2.0 ps at most (the final stage's report).

The ECO's whole sign-off run on this build (``signoff/reasm_ctx_eco_run80.txt``)
says SIGNOFF FAIL. The frozen item, routing (no marker), equiv, rtl, LVS,
DRC, IR drop, bench, gate-level simulation, mutants (30 of 30, and 19 of 20
in control logic, the survivor being ``frag_valid_q`` without reset) and
coverage pass, and so do the goals (620 cells added of at most 1,000, 8
removed of at most 100). Slack, two
slew pins over 0.32 ns (worst 0.418 ns at ``wire10235/A``) and the clock
slew item (61.0 ps at TT on 9 clock pins against 60 ps, worst at
``u_merge/write_record[73]``) fail, and the routing item failed only on its
pending row, which had nothing left to hold and is removed. The record
item has no row until a run passes. The HB2xp67 pad on the scan input is
the next thing to fix in the repair stage: a pad must leave the reroute's
margin beside its own delay.

Run 84: routing only the changed nets
-------------------------------------

Run 84 repeats the ECO on run 78's engine with both repair rounds routing
only the nets whose cells changed, every other net keeping the wires of the
frozen route. Extraction, which drops the router's patches, runs in a session
of its own after each save (``flow/eco_place.tcl``, ``flow/eco_extract.tcl``).
The nets that the patch made have no guide from the frozen route, and the
router, started for an incremental route in a later session, did not take
them as changed when a pin was taken off and put back: 326 of 560 nets were
left without a global route, which the stage's own check caught. Their pins
now move to nets made inside the incremental session, which the router
routes. Both rounds' detailed routes ended with no violation (4,232 in the
first pass of round 1), and hold was met throughout, but setup was not::

    patch placed, before repair      setup   +3.0 ps   hold -2.6 ps
    round 1, its estimate            setup  +24.2 ps   hold +3.1 ps   52 cells changed, 130 nets
    after round 1's route            setup -376.6 ps   hold +4.1 ps   30 slew or load pins
    round 2, its estimate            setup  +20.5 ps   hold +5.1 ps   92 cells changed, 249 nets
    final stage                      setup -206.6 ps   hold +5.8 ps

The worst path runs from ``u_merge/merge_last[5]`` through 17 cells of the
patch's hole logic into ``u_merge/done_push``. In the engine's crowded merge
logic the incremental global route wound the patch's nets through whatever
capacity the kept wires left, in steps of one gcell on M2 to M4:

.. list-table::
   :header-rows: 1

   * - net
     - pins span (um)
     - run 80, whole new route (fF)
     - run 84, incremental (fF)
   * - ``u_merge/merge_last[5]``
     - 17.7
     - 4.4
     - 28.2
   * - ``u_merge/u_holes/eco_1162_Y``
     - 20.8
     - 4.6
     - 12.8
   * - ``u_merge/u_holes/eco_2295_Y``
     - 45.6
     - 9.8
     - 17.0
   * - ``u_merge/u_holes/eco_2318_Y``
     - 36.2
     - 7.6
     - 12.1

In round 2, resized cells on that path had their nets routed again the same
way, so the estimate (+20.5 ps) was lost once more. A probe on the final
database with threshold-voltage swaps alone (``repair_timing -sequence
vt_swap``) took setup from -206.6 ps to -112.5 ps in 420 swaps, with no
wire changed; it first crashed in the router's callback (signal 11 in
``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``) until the
router was started for an incremental route, and it also swapped the pins
of 3 cells unless told not to.

The ECO now repairs in three rounds: the first routes every net but the
clock nets again, so that the patch's nets get routes chosen with all the
others; the second routes only the nets that its repair changed, a
threshold-voltage swap counting as no change; the third swaps threshold
voltages alone on the second round's extracted wires.

Run 87: three rounds, signed off
--------------------------------

Run 87 repeats the ECO on run 78's engine with the three repair rounds of
``flow/eco_route.tcl``: the first routes every net but the clock nets again,
the second only the nets that its repair changed (a threshold-voltage swap
counting as no change), and the third swaps threshold voltages alone. The
swaps of the third round are chosen in one session and made in another that
runs no router (``flow/eco_swap.tcl``): made in the session that chose them,
with or without the router's incremental route ended, they took the wires
off every net of a swapped cell, and sign-off's trace found 223 nets open.
Hold pads are kept only where setup keeps 30 ps on the estimate once they
are in.

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold FF (ps)
     - slew pins
     - changed
   * - patch placed, before repair
     - +3.0
     - -2.6
     - 0
     -
   * - round 1, its estimate
     - +7.0
     - +5.1
     - 0
     - 501 cells (204 hold pads), 35,808 nets routed again
   * - after round 1's route
     - -69.2
     - +2.6
     - 8
     -
   * - round 2, its estimate
     - +20.5
     - +5.0
     - 0
     - 38 cells, 78 nets routed again
   * - after round 2's route (round 3's start)
     - -44.0
     - +4.8
     - 0
     -
   * - round 3, 78 swaps, no wire changed
     - +5.3
     - +4.8
     - 0
     -
   * - final stage
     - +5.3
     - +7.7
     -
     -

Round 1's detailed route started at 12,117 violations and ended at none;
round 2's went 1,040, 61, 41, 9, 9, 0. The ECO's whole sign-off run
(``runs/signoff/reasm_ctx_eco_run87.txt``, with ``--record``) says
SIGNOFF PASS: setup +5.3 ps at SS and hold +5.8 ps at FF, no slew pin, clock
slew and port skew within their limits, routing, DRC and LVS clean, IR drop
0.61%, and the frozen item finds outline, ports, pins, pin order and clock
tree unchanged. Its count of the change: 592 cells added, 8 removed, 451
resized, 58 moved, and 30,126 nets routed again. The goals (at most 1,000
cells added and 100 removed) pass. Bench, gate-level runs, mutants (30 of
30, 19 of 20 in control logic) and coverage pass on the patched build.
