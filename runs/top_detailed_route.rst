Top detailed route
==================

Run 93 routed the top in detail on the committed grid (*Top grid,
compared*) from a global route without overflow at -7.1 ps (*Top global
route and repair*). This record sorts its markers, finds where they come
from, and changes the grid's via stacks; it also adds the stages that let a
route longer than a working day go on from a saved database.

Run 93's route, pass by pass
----------------------------

Run 93's eleven saved passes were lost when all of the machine's runs were
stopped in its first pass. It was started again from the same global route
on 12 threads, with the markers written after every pass
(``ROUTE_REPORT_STEP=1``); its first pass repeated the count of the
14-thread start to the marker (84,379). Against run 90, on the old grid
(0.12 um M5 straps), it fell at half the rate::

    pass       0       1       2       3       4       5       6
    run 90    73,230  34,717  30,266  15,090  11,927   9,734   8,732
    run 93    84,379  45,704  40,012  24,935  21,100  19,149  17,800

``runs/probes/route_markers.py`` sorts a marker report by rule, layer, place
and net (it stops on any line it does not parse). After the sixth pass
(``reports/route_drc.rpt-5.rpt``, 19,149 markers): end-of-line keep-outs
8,106 and shorts 6,672 (the report keeps at most 10,000 a rule), on M2
(7,021), M4 (5,792) and M3 (4,757). The busiest 20 um bins are the east
spine's, x 240 to 360 um and y 100 to 160 um (2,824 markers in the bin at
240, 140 alone), where ``runs/probes/local_density.tcl`` reads 62% to 85%
of the free rows filled and 13.8 to 17.4 pins a square micron (the die's
mean over 108 bins: 7.9). The west spine is as dense (15.2 to 16.2 pins a
square micron at x 0 to 140 um) and has a fifth of the markers. The supply
nets are named in 1,882 of the markers, most of them spacing on M3 and M4.

The markers' x, taken modulo the M5 straps' 5.4 um pair pitch, are not
spread evenly: 12,162 of 19,149 (64%) lie from 0.5 um west to 0.8 um east
of a VSS and VDD strap pair (0.732 to 1.260 um in each period), a third of
the width. Each strap, 0.216 um wide, meets each M2 rail of its net with a
stack that pdngen draws from the technology's wide power rules: six V2
cuts under a 0.198 um M3 pad, four V3 cuts under a 0.196 um M4 pad, and
one V4 bar as wide as the strap. The M3 pads of a pair stand at every rail,
one every 0.27 um, across about 14 vertical M3 tracks, and the M4 pads
close the rail's M4 track at every strap: 5,366 such stacks a net. Run 90's
0.12 um straps took three V2 cuts and pads of about 0.11 um.

Runs 94 and 95: a saved route goes on
-------------------------------------

Two probes on the signed-off bank's global route (run 79, 3 threads) tried
whether a route saved part way goes on from where it stopped:

- run 94: three passes (0 to 2: 4,514, 950, 747 markers), saved; then
  ``ROUTE_FROM`` that database. The router keeps the saved wires: its first
  pass ended at 684, not at a first pass's 4,514, and its second at 684.
- run 95: ``flow/route_cleanup.tcl`` on run 94's second database. It takes
  the wires out of every signal net that the markers name (432 nets, the
  2 supply nets kept) and routes them again from their guides, with every
  other wire kept: 3,431, 397, 286, 18, 5, 4, 4 and 0 markers, clean after
  eight passes. Given an empty marker file it stops with an error.

``flow/detail_route.tcl`` now goes on from a saved stage (``ROUTE_FROM``),
writes a stage of another name (``ROUTE_TO``) and the markers after every
pass. ``make`` routes the top in segments, eight passes into
``route_part1.odb``, eight more into ``route_part2.odb`` and the rest to the
router's end into ``route.odb``, and keeps a saved segment that is newer than the database it went on from.
The clean-up stage is the scripted fix of the last markers on the routed
database, for a route that stops converging; the flow does not run it yet.

Run 96: narrower stacks under the M5 straps
-------------------------------------------

The stacks' width is pdngen's choice, not the strap's: ``add_pdn_connect
-max_columns`` caps the cuts in each of the stack's vias. On run 93's
placement, ``runs/probes/top_grid_variants.tcl`` drew each choice and
OpenROAD's solver read the drop at sign-off's workload power (the method of
*Top grid, compared*; the top's own worst cell, VDD / VSS, in % of 0.7 V;
the partitions' nodes did not move):

.. list-table::
   :header-rows: 1

   * - stacks from M2 to M5 (variant)
     - M3 pad (um)
     - own VDD
     - own VSS
   * - as committed, six and four cuts, V4 bar (f12p4)
     - 0.198
     - 1.83
     - 1.91
   * - three cuts (f12p4c3)
     - 0.12
     - 1.87
     - 1.94
   * - two cuts (f12p4c2)
     - 0.08
     - 1.92
     - 1.98
   * - two of the technology's one-cut vias, V4 too (f12p4f2)
     - 0.08
     - 1.95
     - 2.00
   * - one of the technology's vias a layer (f12p4s1)
     - 0.018
     - 2.16
     - 2.15
   * - 0.12 um M5 straps, full stacks (f12p4n)
     - 0.11
     - 2.18
     - 2.22

One cut a layer misses the 2.0%, and so do the old 0.12 um straps with
today's M8 and M9. Two cuts keep the top's own cells under it and leave
M3 pads of 0.08 um, against 0.198: the grid now takes them
(``flow/reasm_top/pdn.tcl``). Routing was judged on the one-cut grid, the
most that narrower stacks can give: ``runs/probes/top_grid_swap.tcl`` drew
it on run 93's global route and the router ran two passes from there
(8 threads), 77,173 markers after the first against run 93's 84,379.

Run 96 builds the top again from its grid stage with the two-cut stacks,
with ``make`` in a second build folder on the same partitions (runs 78 and
79).
