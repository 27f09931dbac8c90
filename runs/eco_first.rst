First physical ECO
==================

Run 62 is the first run of the ECO stages (``make eco-ctx``,
*Physical ECO of the context engine*) on a routed context engine. The
database was run 57's ``route.odb``, taken from a folder of its own and not
from the build folder, because run 58's context engine was still open when
the stages were written. Run 57 is not signed off, so neither is this ECO.

Cone comparison
---------------

Synthesis of the frozen RTL by the ECO's rule gave a netlist identical to
the frozen one (same MD5). Compared with itself, the frozen netlist showed
0 of 7,587 endpoints changed. Against the patched netlist, 739 endpoints
differed in structure, 735 of them were proven equal in one SAT miter, and
four registers changed: ``u_merge/done_push``, ``u_merge/report_code[1]``,
``u_merge/report_code[2]`` and ``u_merge/write_valid``. No register was
added or removed, and the six scan chains (924 flops five times and 922)
were traced flop by flop, identical before and after. The patched database
and the ECO's ``final.v`` both compared with the patched netlist with 0 of
7,587 endpoints different, the ``scan_out`` ports aside, which synthesis
ties low.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added and removed by the patch
     - 326 (311 in ``u_holes``) and 8
   * - largest move in legalization
     - 1.5 um
   * - repair
     - 73 buffers, 1 hold buffer, 177 resized cells
   * - global route
     - no overflow
   * - detailed route
     - 49 passes, 25 min 42 s on 8 threads, 5 violations left, all M4
       spacing at SRAM read-data pins (the four of run 57 and one more)
   * - setup and hold after the patch, before repair
     - -68.3 ps and -22.4 ps
   * - setup and hold after the route
     - -192.7 ps (TNS -10,739 ps) and -8.5 ps, 11 slew or load violators
   * - abstract
     - the same 97.902 x 260.28 um outline and 350 pins as the frozen LEF

The worst path runs from ``u_merge/merge_last[0]`` through the copied hole
test into ``done_push``, 22 cells deep. Repair saw the patch's new nets
without wires, judged that path met (+0.47 ps), and the copied cells kept
their synthesis sizes.

The context engine's unit testbench, patched, passed on the ECO's
``final.v`` with the project's cell models (22 cases, 9 of them overlap
cases), and failed on the frozen ``final.v`` on the overlap cases. These
gate-level runs were made by hand in Verilator and are not a make target.

Second repair round
-------------------

The frozen flow's repair stage (``flow/route_repair.tcl``) was then run on
the ECO's routed database, in a folder of its own, by hand::

    route repair, route_repair_before: setup -192.73 ps, hold -12.30 ps, 11 slew or capacitance violators
    route repair: 206 cells added or resized, 0 removed
    route repair: 466 nets on changed cells
    route repair, route_repair_after: setup -40.44 ps, hold -10.95 ps, 2 slew or capacitance violators
    detailed route: Completing 100% with 5 violations.

``eco/flow.mk`` now runs that stage after ``eco_route`` and before the
final stage. The scripted chain with it has not been run end to end.

Open
----

- The ECO's setup (-40.4 ps), hold (-11.0 ps) and the five routing
  violations, on a database whose own frozen run was not signed off.
  ``flow/eco_route.tcl`` copies the repair stage's steps from before it
  read the constraints again after the extraction.
- The incremental global route gave no guide to any of the 326 nets made
  in the patch, so the ECO routes globally in full.
- 311 cells of the hole test were copied, although equal logic stands in
  the database. Matching internal nets by function would make the patch
  smaller and its paths shorter.
- Sign-off configurations of the ECO (``signoff/reasm_ctx_eco.toml`` with
  its ``[frozen]`` table, ``signoff/reasm_top_eco.toml``'s physical part),
  the reset and scan gate-level runs on the ECO netlist, and the top on
  the ECO's views were not run.
