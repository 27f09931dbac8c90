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

Runs 94 and 95: going on from a saved route
-------------------------------------------

Two probes on the signed-off bank's global route (run 79, 3 threads) tried
whether a route saved part way goes on from where it stopped:

- run 94: three passes (0 to 2: 4,514, 950, 747 markers), saved; then
  ``ROUTE_FROM`` that database. The router keeps the saved wires: its first
  pass ended at 684, not at a first pass's 4,514, but its second stayed at
  684, where the route from the global route went on to 33 and 0. On the
  top the same held (the 0.312 um straps' probe below, run on from its two
  saved passes on 10 threads): 43,653, then 41,971 after the first pass and
  41,971 after the next two, each of those taking 4 minutes against 17. A
  plain route started again from a saved one thus does not go on.
- run 95: ``flow/route_cleanup.tcl`` on run 94's second database. It takes
  the wires out of every signal net that the markers name (432 nets, the
  2 supply nets kept) and routes them again from their guides, with every
  other wire kept: 3,431, 397, 286, 18, 5, 4, 4 and 0 markers, clean after
  eight passes. Given an empty marker file it stops with an error.

``flow/detail_route.tcl`` now writes a stage of another name
(``ROUTE_TO``) and the markers after every pass. ``make`` routes each level
in segments, each a session that saves its database: the first from the
global route, each later one a clean-up round on the one before. The top
routes ten passes into ``route_part1.odb`` and then cleans up to the
router's end into ``route.odb``; a saved segment newer than the database it
went on from is kept, so that a run stopped between them goes on. The
clean-up round is the scripted fix of the last markers on the routed
database.

Run 96: narrower stacks under the M5 straps
-------------------------------------------

The stacks' width is pdngen's choice, not the strap's: ``add_pdn_connect
-max_columns`` caps the cuts in each of the stack's vias, and
``-fixed_vias`` builds them of the technology's own one-cut vias in place of
the wide power rules (whose V4 is one bar as wide as the strap, under an M4
pad as wide). On run 93's placement, ``runs/probes/top_grid_variants.tcl``
drew each choice and OpenROAD's solver read the drop at sign-off's workload
power (the method of *Top grid, compared*; the top's own worst cell, VDD /
VSS, in % of 0.7 V; the partitions' nodes did not move):

.. list-table::
   :header-rows: 1

   * - stacks from M2 to M5 (variant)
     - M3 pad (um)
     - M4 pad (um)
     - own VDD
     - own VSS
   * - as committed before, six and four cuts, V4 bar (f12p4)
     - 0.198
     - 0.216
     - 1.83
     - 1.91
   * - the technology's vias, three V4 cuts (f12p4v1)
     - 0.198
     - 0.162
     - 1.85
     - 1.92
   * - three cuts, V4 bar (f12p4c3)
     - 0.12
     - 0.216
     - 1.87
     - 1.94
   * - two cuts, V4 bar (f12p4c2)
     - 0.08
     - 0.216
     - 1.92
     - 1.98
   * - two of the technology's vias a layer (f12p4f2)
     - 0.08
     - 0.104
     - 1.95
     - 2.00
   * - one of the technology's vias a layer (f12p4s1)
     - 0.018
     - 0.046
     - 2.16
     - 2.15
   * - 0.12 um M5 straps, full stacks (f12p4n)
     - 0.11
     - 0.11
     - 2.18
     - 2.22
   * - 0.312 um M5 straps, two of the technology's vias a layer (f12p4f2w31)
     - 0.08
     - 0.104
     - 1.86
     - 1.92

``runs/probes/top_grid_swap.tcl`` draws a grid on a later database and
keeps its cells and global routes, so that the router can judge a grid on
run 93's global route without a new placement. Two passes each::

    stacks                     pass 0    pass 1
    f12p4 (run 93, 12 thr.)    84,379    45,704
    f12p4s1 (8 threads)        77,173    38,214
    f12p4c2 (10 threads)       82,081    45,243
    f12p4f2 (7 threads)        78,427    41,746
    f12p4v1 (7 threads)        84,411    45,396
    f12p4f2w31 (10 threads)    83,379    43,653
    run 90, old grid           73,230    34,717

One cut a layer took a sixth of the markers off after the second pass, and
the supply nets were named in 3,977 markers of its report against 5,532;
but it misses the 2.0%, as do the old 0.12 um straps with today's M8 and
M9. Two cuts under the V4 bar (f12p4c2) gave nothing, so the M3 pads are
not the cause. The M4 pad is: two of the technology's V4 cuts under a
0.104 um pad (f12p4f2) took 9% off after the second pass, three under a
0.162 um pad (f12p4v1) nothing. Those stacks put the top's own cells at
1.95% and 2.00%, and with the straps at the next width the technology
allows, 0.312 um, at 1.86% and 1.92%, as before. The grid now takes that
(``flow/reasm_top/pdn.tcl``): 0.312 um M5 straps, and stacks of two of the
technology's vias a layer. The wider straps close more M5 tracks and give
back half the gain: 43,653 markers after the second pass, 4.5% under the
old stacks'. None of these grids changes the route's course by much; what
is left lies in the east spine's density (above), which no grid relieves.

Run 96 had been started on the two-cut stacks under the V4 bar (f12p4c2),
from the grid stage in a second build folder, before their probe ended; it
was stopped in its first repair round at global route. Run 97 builds the
top again from its grid stage on the grid now committed, with ``make`` in
that folder, on the partitions of runs 78 and 79; its detailed route runs
in the saved segments above.

Run 97's global route
---------------------

``make`` built run 97 from its grid stage to its global route on 4 threads,
with the repair rounds in the session that made the first route, as the
stage then did::

    first route      -1,279.9 ps   TNS -284,404.4 ps
    round 1            -959.4 ps   TNS  -89,306.3 ps
    round 2            -887.2 ps   TNS -110,257.5 ps   (kept; gain under a tenth)
    detours            -519.1 ps   TNS  -24,585.7 ps   hold -86.6 ps, no overflow

The worst path runs from ``u_walker/fetch_tag_bank[8]`` to
``u_walker/frag_link_q[40]``: a BUFx6f wire buffer (``u_walker/wire7527``)
drives 101.8 fF into a NOR2x1, whose output then takes 663 ps. That is far
from the timing that detailed routing should start on, and the chain
stopped there. Run 92 had ended the same way (-477.7 ps) with its rounds in
the first route's session, and run 93, with the rounds read from run 92's
saved first route in a new session, at -7.1 ps. The stage now runs that
way at the top (``GLOBAL_ROUTE_FIRST=1`` for the first route, then
``GLOBAL_ROUTE_REUSE=1`` for the rounds, each a session of its own), and
run 97's rounds were run again so from its saved first route (4 threads)::

    round 1            -909.9 ps
    round 2            -788.6 ps
    round 3            -713.9 ps   (kept)
    451 detours        -199.9 ps   TNS -6,674.7 ps   hold -86.6 ps, no overflow

Better than in the first route's session, but not run 93's -7.1 ps, and the
chain again stopped before the detailed route. The worst endpoints are now
in ``u_translator/u_session`` (``passed[3]``, ``request_index[1]``,
``asked_put[0]``, -189.8 to -199.9 ps) from the input ``sess_req_ready``,
whose path carries two hold delay cells (``hold8013``, 106 ps, and
``u_translator/u_session/hold10117``, 179 ps at 148.7 ps of slew into five
loads), timed against a register clocked through a clock gate's copy of
``u_distribute``. It is a port path that hold repair padded, not a long
wire; it was not worked on further here.
