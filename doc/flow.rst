dryas-reasm physical plan
=========================

The die is a rectangle about 1.5 times as wide as it is tall. The context
engine ``u_ctx`` is a full-height column in the middle. On each side of it
two banks stand one above the other, with a horizontal spine of top logic
between them. The spine holds the classifier, distribution and registers on
the west side and the walker, return registers and translator on the east
side. Ingress enters on the west edge, egress leaves on the east edge, the
session lookup is on the north edge and the register and test ports are on
the south edge.

Every size below comes from the synthesis of each level that was last
placed (ORFS, corner WC, SRAMs by their kit views). The floorplan scripts
derive the outlines from the netlist, so the numbers move when the RTL does.

Sizes
-----

A partition's outline is derived from one fixed dimension and its starting
utilization, taken as the area of cells and SRAMs over the core area. The
margin between die and core is two rows (0.54 um) on every side.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - cells at synthesis
     - cells and SRAMs (um\ :sup:`2`)
     - utilization
     - core (um)
     - die (um)
   * - ``reasm_buf``
     - 9,000
     - 7,796
     - 7,624
     - 54%
     - 128.74 x 111.78
     - 129.82 x 112.86
   * - ``reasm_ctx``
     - 32,000
     - 31,968
     - 13,092
     - 52%
     - 96.82 x 259.20
     - 97.90 x 260.28
   * - ``reasm_top``
     - 42,000 own
     - 51,261 own
     - 7,301 own
     -
     - 391.72 x 260.82
     - 392.80 x 261.90

The planned sizes were first estimates (20,000 a bank, 22,000 for the
context engine and 12,000 for the top's own logic, at most 36,000). They
are now the measured sizes of the frozen RTL, which synthesizes to 8,794
cells a bank (``STAGE_BEATS`` 7), 31,332 in the context engine and 46,247
in the top's own logic; sign-off allows 1.5 times the planned figure and
counts 46,242 at the top. The core and die columns are the built outlines
(runs 61, 64 and 67), and the other columns are from the trial netlist
that set them.

The bank's height is fixed by its cell SRAMs, which are 84 um tall, plus a
logic band of about 28 um along its pin edge, 414 rows in all. Its width
follows from 54%. The context engine is as tall as two banks and the spine
(960 rows), and its width follows from 52%.

The top's own logic came out at four times its estimate (51,261 cells
against 12,000), so it needs about 14,000 um\ :sup:`2` at 60%. We give it
three places: the spine between the banks, the two channels beside the
context engine, and a strip along the west and east edges. The channels are
drawn at 11.80 um, 0.2 um short of the 12 um limit, because place_macro may
move both partitions beside a channel by a track each. At 11.93 um the
channel east of the context engine came out at 12.01 um (run 36). The spine is 34.56 um, which sets the context
engine's height. The strips then take what the 1.5:1 outline leaves. For
example, the die height is 260.28 + 2 x 0.27 + 2 x 0.54 = 261.90 um, so the
width may be 392.85 um. The partitions and channels take 381.13 um of it
(banks 129.82 um and the context engine 97.90 um wide, run 38), and two
strips of 5.29 um, in whole sites, make the die 392.80 um wide.

The top then has 16,637 um\ :sup:`2` of free area outside the partitions
and their halos. Its cells take 44% of that at the floorplan and 55% once
placed, with scan, port buffers and repair.

Bank
----

The six SRAMs stand against the north edge, which is the edge away from the
spine when the bank is placed north of it. A ``fakeram`` has all its pins on
its west edge on M4, so the four cell SRAMs are placed as two mirrored pairs
whose pin edges face a shared channel. A pair holds the same half of both
lanes (``u_cell_sram0`` and ``u_cell_sram2`` for bits 255 to 128, then
``u_cell_sram1`` and ``u_cell_sram3``), because bit ``i`` of a staging slot
goes to bit ``i`` of either lane, and the read register takes it from both.
With a lane to each channel, 664 to 697 nets ran along the band between the
two cell channels, and global routing kept twice the overflow
(*Bank channels by half beat*). The link and free-list SRAMs form a
third pair. Between pairs the SRAMs stand back to back. Every port is on the
south edge, on M3 and M5.

The channels are about 15 um wide and hold no cells. The SRAMs block M2 to
M4, so a wire can cross them only on M5, which runs north and south. The
staging slots write both lanes and the read path takes both, and with cells
in the channels the first global route sent 544 nets straight across the
SRAMs. The channels are therefore placement blockages with no rows, from
the first row above the SRAMs' bottom edge up to the core edge, and carry
only the wires from the band to the SRAM pins. The area under the link and
free-list SRAMs, east of ``u_cell_sram3``, is blocked too, up to the same
row as the channel beside it, because cells there reached
``u_cell_sram3``'s pins across the macro on M4 (run 49). All logic sits in
the band of about 28 um along the south edge, which the global placer fills
to a target density of 0.70.

The south banks are the same abstract mirrored about the x axis (``MX``), so
their pin edge also faces the spine.

Context engine
--------------

The four context SRAMs stand in a column against the west edge with their
pins facing east, and the four descriptor SRAMs against the east edge with
their pins facing west. Each column leaves a window at mid-height, where the
ports face the channels at the spine. The merge, descriptor and aging logic
sits between the columns. SRAMs stacked in a column stand 0.288 um (six
M4 pitches) apart, because abutted, the via at the upper one's lowest
read-data pin broke M4 spacing to the lower one. The fragment, drop, aging and status ports are on
the west side, jobs and descriptors leave on the east side, all within 15 um
of mid-height.

Top
---

North banks are placed ``R0`` and south banks ``MX``. One row is left
between the partitions and the north and south core edges. The stream pins
are on M6 on the west and east edges, within 30 um of the spine's middle.
The register, clock, reset and test pins are on the south edge, on M5 and
M7, over the west channel. The session pins are on the north edge, on M7
alone, from the context engine's east side to the east corner, over the
east channel and the north-east bank: placed over the channel alone, 213
of them on M5 in 10.6 um, their wires and buffers filled the channel's
north end, which held the densest markers of a detailed route (run 105).
The banks reach both edges and leave no rows there, so the session ports'
buffers sit in the channel and the spine, and M7 runs over the bank. Rows stop 1 um from every partition and SRAM,
and the same halo is a placement blockage.

The strip east of the north-east bank takes the buffers of the session
ports at the east end of the north edge, and the session unit's logic
followed them there: north of the spine its rows held 96% in cells at
global route, and 492 of the 505 markers that the first detailed route of
the repaired top left were in it (run 110). The top's routability pass of
global placement therefore fills that strip to half at most, with a
partial placement blockage that is removed before legalization, because
the legalizer takes it as a full one. The strip then held 64% at global
route (run 113).

Power grid
----------

In a partition, M1 and M2 rails follow the rows, and M5 straps (0.12 um wide,
two nets every 5.4 um) carry the supply and are also the partition's supply
pins. The SRAMs' own M4 rails are joined to the M5 straps that cross them.
The SRAMs' halo for the grid is 1 um at their pin sides and 0.5 um above
and below, so that the rail at the top of the bank's band keeps its vias to
the straps that cross the SRAMs.

The top has the same rails in its own logic, with M5 straps of 0.216 um (two
nets every 5.4 um), and an M8 and M9 mesh over the whole die: 1.6 um straps,
each net's 12 um apart, the M9 ones in VSS and VDD pairs 1.6 um apart, with
via stacks down to the rails and to the partitions' M5 pins. A stack onto a
partition's pin has at most four rows of cuts, so that it blocks 0.3 um of
the M6 tracks over the partitions instead of the M8 strap's width. Up to
run 91 the M5 straps were 0.12 um and each net's M8 and M9 straps 24 um
apart; the top's own cells then dropped 5.2% and 6.5% in sign-off's run 50
(*Top grid, compared* in the run records). The specification's IR-drop limit
of 3% is shared as 2.0% for the top and 1.0% for each partition, because the
drops add. The via arrays between M5 and M8 and between M8 and M9 get a wider
cut pitch than the default (0.078 and 0.114 um) to meet the deck's via
spacing.

The top's drop is judged from the bumps, not from every strap. Each rail's
bumps stand on a 48 um grid, on every fourth M9 strap of the rail, VDD's
from (7.7, 24) um and VSS's offset by half a pitch in both directions, 45
and 40 bumps in all. A bump's 16 um pad
lands on the M9 strap of its rail under it, which is fed at three points
along the pad. ``flow/bumps.py`` writes these feed points into the top's
sign-off configuration. A partition is fed over its own M5 supply pins.

Clocking
--------

``clk`` enters on the south edge. The insertion budget of 595 ps is shared as
at most 240 ps from ``clk`` to a partition's clock pin and at most 290 ps
inside a partition, 530 ps in all. The 5% late derate then adds about 27 ps,
which leaves room under 595 ps. The top's own registers are balanced to the
same 530 ps.

The divider is clocked from an early branch (at most 250 ps). The divider
flop and its bypass mux take about 160 ps, and the ``axi_clk`` tree is sized
so that its registers also land near 530 ps, inside 714 ps and within 100 ps
of the ``clk`` registers. ``axi_clk`` is defined on the bypass mux's output,
because a generated clock on the divider flop's own output stops the tree
builder. Up to placement every clock is ideal. The first partition trees
came out well over this plan, at 346 to 511 ps in the bank and 348 to
432 ps in the context engine at SS (*Partition clock trees*).

Clock trees and routing
-----------------------

After detailed placement every level goes through the same stages, each
saved as a database under ``build/LEVEL``:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - work
   * - ``cts``
     - ``flow/cts.tcl``
     - tree, port budgets from the built tree, setup repair at SS, hold
       repair at FF with a 10 ps margin
   * - ``global_route``
     - ``flow/global_route.tcl``
     - global route with its overflow recorded, repair on its parasitics;
       at the top the first route, the repair rounds from it saved and
       read back, and the detours, each a session of its own
   * - ``route``
     - ``flow/detail_route.tcl``
     - detailed route, at the top in saved segments
   * - ``route_repair``
     - ``flow/route_repair.tcl``
     - repair on the route's own extraction, new and resized cells placed
       with the rest locked, and the detailed route run again from the
       guides
   * - ``final``
     - ``flow/final.tcl``
     - fill and decap cells, netlist, extracted SPEF, routed timing, and the
       registers' clock latency
   * - GDS
     - ``make gds-LEVEL``
     - the DEF streamed with the cells' layouts in KLayout

From the tree on, each session loads SS and FF together. Hold repair may
use the platform's hold delay cells (``HB*xp67``), which synthesis and
placement do not. Most hold buffers go on scan links between gated branches.
Repair pads a shared net when both its loads are short, so at the top a
scan input short of hold whose driver also feeds functional logic first
gets an ``HB1xp67`` of its own. Without it, 31 hold cells in run 116 sat
on such nets, and two of them put 355 ps at SS on an adder into ``sum3``
(run 119).
With both corners loaded, the tree up to the top's clock divider keeps its
SS delay at FF, so the hold checks captured by ``axi_clk`` and
``axi_clk_out`` read up to about 150 ps too short there. At the top, hold
repair in such a session leaves those checks out, and the tree stage
repairs hold once more in a session with FF alone (``flow/hold_fast.tcl``).
The route repair stage has no such pass yet.

``make route-probe-LEVEL`` routes a level's tree stage globally with three
congestion passes, every non-default rule off, no constraints read (so no
net is routed first as critical) and no repair, and writes the
overflow by layer and a picture of the router's markers
(``build/LEVEL/probe``). It judges a placement in minutes, where the top's
own first route takes up to 60 passes of several minutes each.

Every level's tree is built level by level by ``flow/level_tree.tcl``,
without the tree builder, whose binary tree took eight levels of buffers
over the context engine's registers. A BUFx24 root stands 2 um inside the
``clk`` pin. Registers are grouped into leaves of at most 24 within 20 um,
each on a BUFx16f, by halving each group along its longer side. Above them,
branch buffers (BUFx24) take at most 8 loads each, in a box of 40 um at the
first level that doubles at each level above, until the root's loads fit in
one group. A clock gate whose registers fill more than one group of 12 gets
a copy for each further group, placed at the middle of its registers, so
that a gated register is a leaf's load as an ungated one is, and each gate
and copy stands where a leaf buffer would. Gates are sized to ICGx4. The
SRAMs hang one level above the leaves, so they clock early: their inputs'
hold window is 50 ps wide at every corner, and their outputs start the
slowest paths. In the bank each SRAM pin sits at the top of a channel that
holds no cells, so it gets a stage of its own below its macro. After the
tree, leaves that land early on placement estimates get delay stages, one
for every 25 ps and two at most, up to the median register, and the few
leaves that land more than 15 ps after the 90th percentile move up a level.
A clock gate and each of its copies stand at the middle of their own
registers. The buffers and
gates of the tree are SLVT. Clock nets route on M4 and above, whose
resistance is 40 to 60% of M2's and M3's. The tree's insertion inside a
partition is measured on its final SPEF by ``make clock-tree-LEVEL``
(``flow/partition_clock_tree.tcl``), against the plan's 290 ps at SS before
derates (*Partition trees built by level*). The bank's ``clk`` pin is in the
middle of its pin edge, where the root stands. At the top, whose upper boxes
reach 320 um, no tree wire runs more than 60 um from its buffer: every net
at one depth of the tree gets the repeaters that its farthest load needs,
one chain a load along the line from the driver, so that the branches stay
level. The partitions' clock pins get their repeaters the same way.

Global routing keeps half of M2 in reserve for pin access, 20% of M3 and
15% of M4 and M5. At the top, M6 and M7 keep no reserve. M6 is the only
horizontal layer over the partitions, so every wire between the west and
east halves crosses the context engine on it. The router gives the area of
a hardened block under half of M6's tracks, although the partitions'
abstracts leave M6 free: on run 109's tree stage the top's M6 held
1,529,961 track edges with the partitions as blocks and 2,789,941 with
them counted as plain masters, whose obstructions still block M1 to M5.
Every global route of the top, the incremental ones too, therefore counts
the partitions as plain masters while the router runs (``route_globally``
in ``flow/common.tcl``), and they are blocks again for every other step.
A three-pass route probe of run 109 fell from 11,103 overflows, 9,094 of
them on M6 over the context engine, to 45, and its first global route
ended without overflow in 2 minutes 48 seconds (run 110), where run 107's
took 4 hours 8 minutes and kept 197. The router derates each gcell edge in
whole tracks: with the partitions as blocks an M6 edge over them held about
five, and any reserve from 0.01 to 0.1 cost one whole track, 20% of the
layer, while M7 lost 11%. With 5%, the top's routes kept 536 and 1,354
overflows on M6 (runs 34 and 42); with none, 16 (run 45). No pins are reached on these layers. The stage
saves its route before repair (``global_route_first.odb``). Repair on the
global route's parasitics fixes slew to 15%
and load to 10% below the library's limits, because the first routed
context engine had 92 pins over sign-off's 0.32 ns at SS (run 33). Slews
are repaired once more after hold repair, whose buffers drove the bank's
channel wires up to the SRAM pins with 0.42 ns of slew (run 52). At the
top, the router takes 30% of the nets first as critical ones. On run 59's
tree stage that routed without overflow, and repair on the route's
parasitics then ended in 36 minutes and took setup from -1,131.9 to
-30.2 ps, where repair on placement parasitics had left -1,300.2 ps (*Top
global route and repair*). Repair on the live route, though, makes the
router route its dirty nets again for every repeater, and on run 72's route
it had not ended after two hours. The top therefore writes the route's
parasitics to SPEF and reads them back over the placement estimate, so
that repair times routed nets on their routes and changed nets on the
estimate, and the router takes all changed nets at once afterwards. It does
this in up to four rounds, each on the routes of the one before, and stops
when a round gains less than a tenth of the setup miss. Repair keeps the
buffers it finds there, since removing one merges two nets and the router
crashed on the merged net (run 82). Only the cells that repair adds or
resizes are legalized, every other cell locked meanwhile: a legalization of
all cells moved thousands of them a fraction of a micron, so that the
router took 24,711 nets again in two hours and ended with congestion,
where with the rest locked it took 8,786 nets in 15 seconds without
overflow (run 108). The router writes no congestion report after an
incremental route, so the stage reads the overflow total that the route
prints and counts the congested gcells that it leaves as markers, and
records the larger. ``GLOBAL_ROUTE_REUSE=1``
restarts the repair alone from the saved route; make never sets it. The
top's route then goes on in a session of its own
(``flow/global_route_detours.tcl``): the router had wound many crossings of
the context engine up and down its height on M7, and every signal net of
at least 50 um whose guides are over 2.5 times its pins' half-perimeter is
routed again, moved to a net made inside an incremental route so that the
router takes it as new. On run 83's route that was 453 nets, and setup went
from -310.3 to -11.8 ps (run 90); in the session of the rounds the same
reroute made it worse (run 89). After detailed routing, the ``route_repair`` stage extracts the route,
reads the constraints again so that the port budgets count from the
register that sign-off also picks, and repairs slew, load, setup and hold
on the extraction with every unchanged cell locked. A net that repair
changes is no longer in the extraction, so it falls back to the placement
estimate, which is set before the SPEF is read. Without it, such a net had
no wire at all and repair counted it as free (run 70). The router then
routes every net again from the guides, which repair has updated for the
changed nets. At the top, a route that kept every other net's wires
stopped on flops' scan enable pins whose access points those wires block
(DRT-1231, run 110), so the top too routes every net again. Hold
repair keeps 40 ps of setup, and endpoints within 5 ps of a hold miss then
get a delay cell in front of the register: a hold buffer where 90 ps of
setup slack is left, a ``BUFx2`` where 45 ps is. In the context engine the
stage's setup repair aims 80 ps above zero, because its setup read about
20 ps worse once the whole engine was routed again (runs 73 and 78).
Placement and the tree's setup repair keep a margin
of 100 ps there, because its way selects fan out over the whole column and
the placement estimate read them about 250 ps faster than the global route
did (run 58), and its repair has a fanout limit of 20 from the global
placement on: slew repair alone had buffered the way select to 566 gates as
a chain of nine buffers (run 60). Every non-default rule is
cleared before global routing, because where overflow is left the router
relaxes one clock net's rule at a time and starts all its passes again.
The top's tree stage still sets its own wide rule, twice the width and
spacing on M4 to M7, on tree nets longer than 40 um, and global routing
clears it too: with it, run 100's first route did not end, and without it
a route of run 105's tree stage left 299 overflows after 10 passes. In the
context engine the same rule took detailed routing from 6 passes to 61
(run 66), so its tree keeps the default rule. Detailed routing runs to the router's own end in the partitions
(64 passes in the context engine). A level whose global route kept
overflow stops after eleven, as the bank did in run 49. The router counts
its passes from 0, and ``ROUTE_PASSES`` in ``flow/flow.mk`` names the last
one, as its ``-droute_end_iter`` does. A level routes in segments
(``ROUTE_SEGMENTS`` in ``flow/flow.mk``), each a session of its own that
writes its database and the markers after every pass, and ``make`` keeps a
saved segment that is newer than the database it went on from, so that a
run stopped between segments goes on. The first segment is the detailed
route from the global route; each later one is a clean-up round
(``flow/route_cleanup.tcl``), which takes out the wires of every signal net
that the segment before's markers name and routes them again from their
guides, every other wire kept (run 95 on the bank: clean after eight
passes). A plain detailed route started again from a saved one does not
go on: the router keeps the saved wires, but after its first pass its
passes change nothing (runs 94 and 97's probe, *Top detailed route*). The
top routes four passes, which give the route repair stage its wires to
extract; that stage routes every net again to the router's end. The violations left
are counted by sign-off. Detailed routing runs on 10 threads at the top and
on 6 in the partitions, and a route repeats exactly only at the same
count.

A partition's views for the top come from its final database: the abstract
LEF, and a Liberty view of each corner in a session of its own, from
extracted parasitics and the propagated tree. The views of a placed
partition were no use for the top's tree, because the clock pin then
carried the whole unbuffered clock net (2.4 pF in the context engine).
Both the views and the final stage read the extracted SPEF back, because
extraction alone fills only the database. Without that, the final report,
the latencies that the top's tree is balanced to and the views all had no
wires, about 110 ps of latency short in the bank (*First top GDS*).

At the top, the partitions' clock pins, the divider flop and the divider's
scan bypass input stay off the tree, and each gets a buffer of its own on
the root after it. The top's own registers get the same tree as a
partition. The ``axi_clk`` net behind the bypass mux gets a buffer for the
mux's load and levels of its own. After the leaves are balanced, the
buffers in front of the root's loads bring the top's registers up to the
mean of the partitions' registers, taken as each partition pin's arrival
plus the mean latency from the partition's final database, and each
partition's branch gets buffers beside its pin net's driver until its
registers land within one stage of the top's. The ``axi_clk`` tree then gets
buffers until the AXI registers reach the mean of the ``clk`` registers,
and the forwarded ``axi_clk_out`` gets buffers of its own in front of its
port buffer, so that the AXI port delays count from an edge that lands with
the AXI registers. Repair at global route leaves clock nets alone.

Constraints and margins
-----------------------

Every level is timed at SS with 5% early and late derates on cells and nets,
30 ps setup and 8 ps hold uncertainty. The SRAMs have a typical view only,
so their cell delays get 10%.

The top's port budgets are the specification's (ingress 400 ps, egress
450 ps, session lookup 550 ps, AXI and scan 1.0 ns), counted from the mean
clock arrival at the registers, except the AXI ports, which count from the
``axi_clk_out`` pin. A partition's ports all have a register beside the edge,
so we give the top 70% of each crossing cycle (700 ps at 1.0 GHz, 7 ns in
shift) and keep 270 ps inside for the clock-to-output and the wire to the
pin.

The constraints come in two modes for sign-off, ``func`` and ``shift``
(100 MHz, ``test_mode`` and ``scan_en`` at 1 by case analysis). The flow's
stages read a third file of each level, the functional clock with
``scan_en`` left free, so that repair buffers its net and sees the shift
paths. ``scan_en`` gets ten functional cycles there, because it only
changes around a shift burst.

Scan
----

After the power grid every ``DFFHQN`` flop is replaced by its scan twin
``SDFH`` with ``SE`` on ``scan_en``. The synchronizers' flops keep their
asynchronous reset and stay off the chains. Every clock gate's test enable
comes from ``scan_en``. After a first global placement the chains are
stitched in a serpentine order over 10 um bands, in equal parts: 3 chains in
a bank, 6 in the context engine and 8 in the top's own logic. At the top,
each band is cut into tiles 20 um tall, and inside a tile the flops on one
clock net (the root's or one clock gate's) are linked before the next
net's, because a link between two nets joins tree branches whose arrivals
differ and takes hold buffers. ``SDFH`` has
only ``QN``, so every chain inverts at each flop. At the top the ``clk``
flops come first and the ``axi_clk`` flops last, so that one link changes
clock, and it gets a lockup latch (``DLLx1``, open while ``clk`` is low).

Checks
------

``flow/check_targets.tcl`` holds a placed level to this plan: the starting
and placed utilization, the SLVT share (at most 35% of the cells), the halo
blockages and rows, and on a legal placement the cells inside a halo, the
pin edges, the SRAM orientations, the top's channels, the routing layers
against the locked limits, supply pins on M5 in a partition, and the scan
chains traced from each ``scan_out`` to its ``scan_in`` with at most 1,500
flops each, the longest at most 2% longer than the shortest of its level.
Every stage also stops on an unconstrained endpoint, an SDC line
that matches nothing, an illegal macro or an unconnected supply pin.

The chain length was first planned at about 1,000 flops. The top's own
logic of the frozen RTL came out at 11,713 flops on its 8 chains, so the
plan now allows 1,500 flops a chain, balanced within 2%.
