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
