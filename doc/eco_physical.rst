Physical ECO of the context engine
==================================

The ECO build's context engine is not placed and routed again. Its overlap
rule (*Overlap rule change*) is patched into the frozen routed database of
``reasm_ctx``, so the outline, every pin, the SRAMs, the clock tree and every
cell outside the changed logic stay where they are. The patched RTL is
synthesized with the frozen level's settings, the registers whose fan-in
changed get their new cones in the database, and the changed cells are
legalized, repaired and routed. The frozen final stage and the views then
run on the result as on any routed level.

Stages
------

Every ECO stage writes to its own stage folder, ``build/eco/reasm_ctx``, and
reads the frozen level's folder ``build/reasm_ctx`` without writing to it.
The scripts find their folder through ``BUILD_DIR``, which defaults to
``build/LEVEL``. The frozen database is ``route_repair.odb`` where it exists
and ``route.odb`` otherwise (``ECO_FROZEN_ODB`` in ``eco/flow.mk``).

.. list-table::
   :header-rows: 1

   * - target
     - script
     - work
   * - ``eco-synth``
     - ORFS synthesis
     - the sources of ``eco-src`` with the frozen level's configuration, into
       ``synth/1_2_yosys.v``
   * - ``eco-patch``
     - ``flow/eco_patch.tcl``, ``flow/eco_cones.py``
     - cone comparison, new cells and nets, endpoints moved, dead cells
       removed, checks, ``eco_patch.odb``
   * - (``eco_place``)
     - ``flow/eco_place.tcl``
     - patched cells legalized with the rest locked, the wires taken off every
       net whose pins changed, ``eco_place.odb``, and the remaining wires
       extracted after the save (``eco_place.spef``)
   * - ``eco-route``
     - ``flow/eco_route.tcl`` (mode ``full``), then ``flow/eco_extract.tcl``
     - first repair round on those wires and the patch's estimate; every net
       but the clock nets routed again, globally and in detail,
       ``eco_route.odb``, and its extraction in a session of its own
   * - (``eco_repair``)
     - ``flow/eco_route.tcl`` (mode ``incremental``), then
       ``flow/eco_extract.tcl``
     - second round on the first round's extracted wires; only the nets of
       cells that repair added, moved or gave another footprint are routed
       again, ``eco_repair.odb`` and its extraction
   * - (``route_repair``)
     - ``flow/eco_route.tcl`` (mode ``swap``)
     - third round: setup repair by threshold-voltage swaps alone, which keep
       every pin and wire, ``route_repair.odb`` under the frozen flow's name
   * - ``eco-final``
     - ``flow/final.tcl``
     - fill, netlist, SPEF and routed timing, reading ``route_repair.odb``
   * - ``eco-gds``, ``eco-views``
     - KLayout, ``flow/abstract.tcl``
     - GDS, abstract LEF and the Liberty view of each corner
   * - ``eco-ctx``
     - all of the above
     -

Synthesis of the frozen RTL through the ``eco-synth`` rule gives a netlist
identical to the frozen one, byte for byte, so the two netlists differ only
by the patch and by what synthesis makes of it.

Cone comparison
---------------

An endpoint is an input of a register, clock gate or SRAM other than its
clock, or an output port. Each net gets a canonical expression of library
cell functions and pins, down to register outputs, SRAM outputs, ports and
constants. Buffers, hold delay cells included, are passed through, two
inverters in a row cancel, and the inputs of a cell that can be swapped
without changing its function are sorted, because repair adds buffers,
resizes cells, swaps pins and clones gates. Registers are matched by name
and everything else by structure alone.

Synthesis maps an unchanged module again when the design around it
changes, so a cone can differ in structure and not in function. Every
endpoint that differs is therefore simulated in both netlists with the same
512 random patterns at the leaves, and the endpoints that agree are proven
equal by SAT in one Yosys miter. An endpoint proven equal keeps its frozen
cone. If the proof fails, every one of them is patched.

Patch
-----

For each changed endpoint the patched netlist's cone is copied into the
database from the endpoint down. A net whose expression already drives a
net of the database is taken from there, so only the part of a cone that has
no counterpart is copied, each cell under its patched master and named
``eco_`` after its synthesized name. The endpoint pin is then moved to the
new cone. A clock gate's copies move with it, and an output port moves at
the input of its port buffer. A logic cell left with no load is removed,
and so on down the old cone. New cells start at the middle of the cells that
they connect to and are legalized with the route.

The route stage works like the route repair stage. Only the patched cells,
and the cells that repair adds or resizes, move, and every wire is destroyed
before the detailed route runs again from the guides. The global route is
run whole, with the layer reserves of the global-route stage, rather than
incrementally: the incremental route gave no guide to any net that the
patch had made in its own session, even with a pin of each taken off and put
back inside the incremental session. It takes under a minute here. The stage
stops on any patched net that the router's guide file does not list.

Checks
------

The patch stage stops when one of these fails:

* every endpoint of the frozen netlist has the same cone in the frozen
  database, except ``scan_out``, which the RTL ties low;
* no register is added or removed and no register changes its clock;
* every scan chain traces from its ``scan_out`` to its ``scan_in`` with the
  same number of flops before and after the patch;
* every endpoint of the patched database has the patched netlist's cone, or
  is proven equal and kept, or is a ``scan_out`` as the flow made it.

A new register would need a scan flop, a scan link and a clock leaf, and a
removed register would leave a gap in its chain, so the stage stops on
either rather than patch a chain. The overlap rule adds and removes no
register.

The final netlist is checked in function with the unit testbench of the ECO
build (``make eco-unit``), compiled with Verilator against ``final.v`` and
the gate-level cell models of ``tb/gate`` and ``tb/models``. The kit's flops
start at 0 in a two-state simulation, which reads as 1 through ``QN``, so the
run starts every register at 0 with ``+verilator+rand+reset+1``. The frozen
final netlist passes the frozen testbench in the same way.

Results
-------

The table below is the first ECO, with one repair round (run 62, on run
57's routed database); the three rounds and the signed-off result (run 87) follow it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - endpoints different in structure
     - 739
   * - of these proven equal
     - 735
   * - registers changed
     - 4 (``u_merge/done_push``, ``u_merge/report_code[1]``,
       ``u_merge/report_code[2]``, ``u_merge/write_valid``)
   * - cells added by the patch
     - 326 (311 in the hole merge, 15 in the merge pipeline)
   * - cells removed by the patch
     - 8
   * - scan chains
     - 924 flops on chains 0 to 4 and 922 on chain 5, as before
   * - patched cells moved by legalization
     - at most 1.5 um
   * - repair
     - 73 buffers and 1 hold buffer added, 177 cells resized (156 of them
       to another threshold voltage), 235 cells changed in all outside the
       patch
   * - global route overflow
     - 0
   * - detailed route violations
     - 5, metal spacing on M4 at SRAM read-data pins
   * - setup, hold at SS and FF before repair
     - -68.30 ps, -22.37 ps
   * - setup, hold after the route
     - -192.73 ps, -8.53 ps, with 11 slew or capacitance violators
   * - outline and pins
     - the frozen abstract's, unchanged

The worst path after the route runs from ``u_merge/merge_last`` through the
copied hole test to ``u_merge/done_push``, 22 cells deep. Repair saw the
patch's nets without wires (they have no extraction before the route), so it
judged that path met, and the patched cells keep the sizes that synthesis
gave them. A second round of repair on the routed ECO, as in the route
repair stage, is still needed before sign-off.

Run 87 ran the three rounds on run 78's signed-off engine (*Physical ECO,
end to end* in ``runs/``). Setup went from +3.0 ps with the patch placed to
-69.2 ps after the first round's new route, -44.0 ps after the second
round's changed nets, and +5.3 ps after 78 threshold-voltage swaps in the
third, with hold at FF +5.8 ps in sign-off. The ECO's whole sign-off run
says SIGNOFF PASS, with 592 cells added, 8 removed, 451 resized and 58
moved in its count, and the outline, pins and clock tree of the frozen
engine.

The top on the ECO's engine
---------------------------

The top is neither placed nor routed again for the change. The ECO's engine
keeps the frozen engine's outline and pins (its sign-off's ``[frozen]``
table keeps ``pins``, ``pin_order`` and ``outline``), and its abstract
differs from the frozen one only in its obstruction, whose lower edge lies
0.072 um lower, inside the outline. ``make eco-top`` (``flow/eco_top.tcl``)
therefore:

* reads the frozen top's final database with the ECO engine's timing views
  at SS and FF (``VIEWS_reasm_ctx`` points the top's partition views at the
  ECO build);
* stops unless the ECO engine's abstract has the frozen engine's size and
  every pin shape of the database's engine, layer and place (seen to fail on
  an abstract with one pin moved by 0.048 um: "the ECO engine's abstract
  differs from the frozen engine's in size or pins (1 shapes)");
* writes the database, DEF and netlist as the ECO top's, with the frozen
  top's extracted wires, and times them at SS and FF;
* streams the DEF with the frozen bank's GDS and the ECO engine's GDS.

``signoff/reasm_top_eco.toml`` judges the result with the top's common
settings (``signoff/reasm_top.common.toml``) and locked limits, the ECO
engine's abstract, views and GDS, a ``[frozen]`` table that keeps the frozen
top's ports, netlist, placement, clock tree, pins, outline and wires on every
layer, and goals of no cell added or moved and no net routed again. The
hand-off takes the top from this build.
