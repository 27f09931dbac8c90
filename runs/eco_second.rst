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
