Top global route and repair
===========================

Run 59's top kept setup at -1,300.2 ps on global-route parasitics, although
its repair had met timing on placement parasitics. The worst path ended in
a wire buffer that drove 155 fF, about 880 um of wire, for a net whose pins
lie about 200 um apart. These runs read where such wires come from and try
the router's other modes on run 59's tree-stage database, without a new
placement. Each session ran with 4 threads.

Detours across the context engine
---------------------------------

The guides of the route with critical nets (below) were read with a short
script. Of 56,915 nets, 1,679 are longer than 100 um and take 473,000 um of
the 989,000 um in all. 815 nets span the context engine from the west
channel to the east one, with 330,000 um, 405 um a net on average against
boxes of 110 to 250 um. Their extra length is vertical, on M7 over the
context engine and the banks::

    u_translator/net2129   len 725  box 225  x 137-253  y 143-252  M7 567  M6 105
    net1449                len 834  box 284  x 140-251  y  76-249  M7 682  M6 108
    buf_cell_ack[2]        len 804  box 274  x 141-311  y 146-251  M7 618  M6 172

Over the engine as a whole, M6 is not crowded. M6 segments over the context engine's
middle (x = 196 um) are spread evenly over its height, 27 to 58 in each
10 um band of y against about 156 tracks, and the router's final report
gives M6 25% and M7 15% of their capacity. Its resource table shows no
reduction on M6 and M7 for the top's M5 to M8 supply stacks.

The detours come from the floorplan. The west spine (classifier,
distribution, registers) and the east spine (walker, return registers,
translator) meet the context engine only in the band between its banks,
34.56 um high. Over the engine, M6 is the only horizontal layer, and the
router gives each of its gcell edges there 4 tracks a 0.57 um gcell, about
7 a micron (run 67's overflow report), so the band holds about 240
crossings in the router's count against 815 nets that cross. The router
therefore spreads the crossings over the engine's whole height, and each
net that crosses outside the band runs up or down on M7, over the engine
or a bank, and back. Such a net can only be buffered in the spine, the
channels or the edge strips, so its repair has to be done on the routed
length.

Router modes
------------

.. list-table::
   :header-rows: 1

   * - session
     - route
     - overflow
     - time
     - setup before repair (ps)
     - after repair (ps)
   * - run 59 (flow of ``a415abb``)
     - FastRoute, 30 congestion passes
     - 1
     - 52 min
     - -1,302.4
     - -1,300.2, repaired on placement parasitics
   * - CUGR
     - ``global_route -use_cugr``
     - 2,303 on wires, 19,306 nets
     - 19 s
     - -1,368.6
     - not repaired
   * - critical nets
     - FastRoute, ``-critical_nets_percentage 30``
     - 0
     - 39 min
     - -1,131.9
     - -30.2, repaired on global-route parasitics

CUGR is fast but leaves thousands of overflows, so it can't replace the
stock router here. With 30% of the nets taken first as critical, FastRoute
routes without overflow in less time, and repair on its parasitics, which
had not ended in 40 minutes on run 45's route with overflow, finished.
repair_design took 36 minutes for 1,787
buffers on 949 nets and 206 resized cells, and repair_timing 4 minutes.
Setup went from -361.8 ps after repair_design to -30.2 ps (TNS -369.7 ps,
20 endpoints, worst at ``u_walker/frag_link_q[51]``). 33 pins stay over the
slew limit, most of them the test-enable pins of the clock gate copies of
``u_distribute/gen_side[1]`` (up to 476 ps), which the repair did not reach,
and one register input at 696 ps.

Reading the guides back into a fresh session is no substitute. repair_design
on parasitics from ``read_guides`` stopped at once with RSZ-0074 (a route
that reaches one pin of two).

Flow change
-----------

``flow/global_route.tcl`` now gives the top ``-critical_nets_percentage 30``
and repairs it on global-route parasitics like the partitions, and the nets
that legalization moves are routed again (commit ``43b2d2a``). The
partitions' route is unchanged.

Run 67
------

Run 67 builds the top from its floorplan on the bank of run 61 and the
context engine of run 64, in one build folder with both partitions' whole
sign-off runs. Its tree puts the 65 tree nets over 40 um on a rule of twice
the width and spacing (commit ``9168c45``), and lands the top's registers
at 421.8 ps and the partitions' at 381.0 to 445.5 ps on placement
estimates. Setup after the tree stage is -180.3 ps and hold -39.1 ps.

Global routing with the critical nets first took about 43 minutes and kept
2 overflows, both on M6 over the context engine where a gcell edge holds 4
tracks::

    violation type: Horizontal congestion
      srcs: net:bank_link_rd_valid[0] net:net1544 net:u_translator/u_session/net1806 ...
      comment: capacity:4 usage:5 overflow:1
      bbox = (199.5000, 53.0100) - (200.0700, 53.5800)

Setup on its parasitics before repair is -1,380.8 ps (TNS -252,005.5 ps)
and hold -75.1 ps. The repair on those parasitics was still running after
an hour, where the same repair on the route without overflow took 36
minutes, and it had not ended when this record was written. Whether two
overflows bring back the slow incremental reroutes of run 45, or the wide
clock rule costs the M6 tracks that run 59's placement had, was not read.
The top has not been routed in detail since run 50.

Run 72
------

Run 72 repeats run 67 from its tree stage with two changes. The wide clock
rule keeps the default width and spacing on M6, the only horizontal layer
over the partitions, and the top's global route gets 60 congestion passes
instead of 30, since run 67 had used all 30 and kept 2 overflows. The
route ended without overflow in about 45 minutes. Setup on its parasitics
before repair is -1,432.7 ps (TNS -252,564.3 ps) and hold -40.8 ps.

Its repair on those parasitics had not ended after more than two hours.
A stack of the running session shows why::

    grt::FastRouteCore::mazeRouteMSMD
    grt::FastRouteCore::run()
    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*)
    rsz::Resizer::resizeToTargetSlew(sta::Pin const*)
    rsz::RepairDesign::makeRepeater(...)

Every repeater that repair_design places makes the global router route its
dirty nets again, maze stage included, before the repeater is sized. Repair
on global-route parasitics therefore costs a router run for each of the
thousands of repeaters that the long crossings need, with or without
overflow.


Repair on the route's parasitics, written out
---------------------------------------------

A probe wrote run 72's global-route parasitics to SPEF
(``estimate_parasitics -global_routing -spef_file``, one file per corner),
and a new session on the same database set the placement estimate and read
the two files back. The router then is never called during repair: the
routed nets are timed on their routes and the nets that repair changes on
the estimate. Setup read -1,414.9 ps after the read (-1,432.7 ps in the
routing session), and the whole repair took three minutes::

    repair_design    1,218 slew and 39 load violations, 580 buffers in 1,167 nets, 34 s   setup -751.5 ps
    repair_timing    11 buffers, 7 pin swaps, 80 s                                         setup -8.0 ps
    hold repair      917 endpoints, 2 hold buffers                                         hold -39.1 ps
    repair_design    572 slew violations                                                   setup -7.4 ps

These figures count the repaired nets on the placement estimate, which the
long crossings will not keep once they are routed. The top's global-route
stage now repairs this way in two rounds, each followed by an incremental
route of the changed nets and a fresh write of the parasitics, so that the
second round sees the first round's nets on their routes.

Run 82 runs the committed stage on run 72's tree stage, in a scratch
folder. The route took 43 minutes and kept no overflow. Its first round
repaired in minutes (580 buffers in 1,167 nets, 11 more for setup, 2 hold
buffers, then 78 buffers in 904 nets for slew), and the incremental route
of the changed nets took about 17 minutes. On that route the round read
setup -1,121.4 ps (TNS -102,461.1 ps) and hold -35.6 ps: the repeaters'
nets, estimated straight, came out with the crossings' detours again. The
second round, on those routes, stopped the session in repair_timing::

    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*)
     3# odb::dbNet::destroy(odb::dbNet*)
     4# odb::dbNet::mergeNet(odb::dbNet*)
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

Removing a buffer merges its two nets, and the router, which follows every
change during an incremental route, crashed on the merged net.

Run 81 builds the top afresh on run 79's bank and run 78's engine, both
signed off, in one build folder with their whole sign-off runs (the
floorplan to the tree as committed at ``ae2e2b2``). Its global route took 56
minutes and kept no overflow; setup on its parasitics before repair was
-1,779.2 ps (TNS -306,641.7 ps) and hold -42.5 ps. The session ended with the
work session, in the incremental route of its first round.

Run 83: rounds with the buffers kept
------------------------------------

The stage now keeps buffers in the top's repair (``repair_timing
-skip_buffer_removal``), runs up to four rounds and stops when a round gains
less than a tenth of the setup miss, and can restart the repair alone from
the saved route (``GLOBAL_ROUTE_REUSE=1``, which make never sets). Run 83
restarted run 81's repair that way, on 4 threads; the three rounds took 10
minutes in all, at 3.2 GB::

    first route    setup -1,779.2 ps   TNS -306,641.7 ps   hold -42.5 ps
    round 1        setup   -355.1 ps   TNS  -12,788.5 ps   hold -38.4 ps
    round 2        setup   -292.2 ps   TNS   -7,124.9 ps   hold -38.4 ps
    round 3        setup   -310.3 ps   TNS   -5,332.3 ps   hold -38.4 ps

Overflow stayed at 0. The worst endpoints after round 3 are the walker's
``frag_link_q`` bits (-310.3 to -222.3 ps), its request registers for the
west banks (``bank_rd_lane[1]`` -213.9 ps, ``bank_link_rd_cell[13]`` -211.4 ps),
``u_translator/u_session/sum2[18]`` (-143.5 ps) and the distribution's
east-side data (``gen_side[1].side_data[39]``, -128.6 ps). The worst path
runs from ``u_walker/fetch_tag_bank[8]`` in the east spine over the context
engine to a NAND2 of the link-entry select in the west, beside the west
banks' return registers, and back to ``frag_link_q`` in the east::

    u_walker/wire1412/Y (BUFx16f)    95.27 fF    50.85    857.18
    u_walker/_4692_/Y (NAND2x2)       4.44 fF   521.24   1378.43   (west of the engine)
    ...
    u_walker/frag_link_q[96]/D                             1700.33   slack -310.27

Run 81's placement has 26.2 um\ :sup:`2` of the walker's cells west of the
engine, among them 53 INVx1, 23 NAND2x1 and 20 OA211x2 of the select logic
and 31 of its request registers (the top's global placement is not
timing-driven, since its timer aborts there), so that the select crosses
the engine and its result crosses back in the same cycle.

Run 86: the walker's cells moved east
-------------------------------------

Run 86 starts from run 81's scan stage (same floorplan, grid and chains) in
another build folder. A fence for the walker in global placement stopped
the placer at once::

    [INFO GPL-0033] ---- Initialize Nesterov Region: walker_fence
    [WARNING GPL-0302] Target density 0.7500 is too low for the available free area.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

so run 86's global placement instead moved the walker's cells that landed
west of the context engine to the spine's rows at its east edge, keeping
their height and their distance from the engine (the probe script
``runs/probes/walker_east.tcl``, sourced after the top's last global
placement pass); 143 cells moved, and detailed placement legalized them. The route again kept
no overflow (50 minutes), and the four repair rounds (the stage's limit) took
18 minutes::

    first route    setup   -985.3 ps   TNS -212,436.3 ps   hold -42.9 ps
    round 1        setup   -858.7 ps   TNS  -23,792.5 ps
    round 2        setup   -730.1 ps   TNS   -9,433.4 ps
    round 3        setup   -526.5 ps   TNS  -11,826.2 ps
    round 4        setup   -434.5 ps   TNS   -9,578.4 ps   hold -44.5 ps

The first route is 794 ps better than run 81's, but the rounds end worse
than run 83's (-310.3 ps). The link-entry select no longer crosses the
engine twice; ``frag_link_q[106]`` still misses by 385.8 ps, now on one
crossing from the return register ``link_rd_data_q[42]`` west of the engine,
whose wire buffer drives 139.0 fF with 930.8 ps of wire to the walker. The
worst endpoint is ``u_distribute/gen_side[1].side_link[17]`` (-434.5 ps),
where ``wire952`` drives 152.1 fF and the wire to ``wire951`` takes
1,059.9 ps. Both wires cross the context engine once and are several times
longer than the crossing itself (about 100 um): the router still detours
crossings far above or below the spine, and repair, which buffers on the
placement's Steiner trees, does not see those detours as long wires and
cannot place repeaters over the engine. Moving the walker removed the double
crossing but gained nothing once repaired, so it stays a probe and the flow
places the top as before; the detours of the crossings are the next cause to
work on. Run 85 routes run 83's route in detail meanwhile.

Crossings on run 83's route, read
---------------------------------

A short script read the guides of run 83's final global route (after its
three rounds). 809 signal nets have pins on both sides of the context
engine. Their guides leave the pins' own band of heights by a median of
50.1 um, by 99.8 um at the 90th percentile and by up to 117 um (the die's
edge); 240 nets leave it by more than 60 um. Counting each guide box's
length, the guides are 2.3 times the nets' half-perimeter at the median
and 4.1 times at the 90th percentile. The longest are two-pin nets whose
pins lie within 1 um of height of each other in the spine::

    net            pins   half-perimeter   guides   M6        M7        guide heights
    net1136        2      130.7 um         758.1    119.7     577.4     30.2 to 224.0 um (pins at 136)
    net1122        2      109.8 um         733.6    111.7     593.4     45.0 to 205.8 um (pins at 137)
    net1184        2      128.7 um         721.6    120.3     567.2     98.6 to 226.9 um (pins at 138)

Such a net crosses the engine once on M6 (about 120 um) and then runs
almost 600 um up and down on M7, below and above its pins. The spine's M6
band holds only about a third of the 809 crossings, so most must cross
higher or lower, but packed as closely as the band allows they would leave
it by about 30 um at the median. The router spreads them twice as far and
winds some of them up and down the engine's height. Rerouting the longest
of these nets once the route has settled, and planning the crossings'
repeaters at the engine's edges, are the next things to try.

Run 85: run 83's route in detail, stopped
-----------------------------------------

Run 85 routed run 83's global route in detail to the router's end, on 10
threads (peak 12.7 GB). Its passes took 5 to 13 minutes each::

    68,741  27,569  24,895  10,789  7,187  5,487  4,769  4,166  3,511
     3,051   2,019   1,420     951    761    602    561    464

It was stopped in its seventeenth pass, after about three hours, once the
detours above were found and routing them again had taken setup on the
route's parasitics from -310.3 ps to -11.8 ps: a detailed route of the
detoured nets would only have fixed their length in copper.

Routing the detours again
-------------------------

A probe loaded run 83's route after its three rounds, started an incremental
route, and moved the pins of each signal net of at least 50 um of
half-perimeter whose guides were over 2.5 times that to a net made inside
the incremental route, so that the router took it as new (a pin taken off
and put back, tried first, left every net as it was: setup stayed at
-310.27 ps). 453 nets were routed again, all with guides, at about their
box::

    _0590_   guides 293.6 um -> 108.3 um   (half-perimeter 108.5 um)
    _0736_   guides 353.9 um -> 103.2 um   (102.8 um)
    _0752_   guides 438.3 um -> 111.2 um   (111.2 um)

and setup on the route's parasitics went from -310.3 ps (TNS -5,332.3 ps)
to -11.8 ps (TNS -58.8 ps), the worst now a logic path inside the session
table (``u_translator/u_session/sum1[34]``, -4.95 ps among the clock's
endpoints, 17 cells deep), with hold unchanged at -38.4 ps.

Run 88 put the same reroute into the stage after the first route and after
every round. It routed 857 nets again after the first route (setup
-1,779.2 to -998.7 ps) and 539 after round 1, but round 1 ended at
-815.3 ps: a crossing that its repair had made (``wire2513``, 140.9 fF,
1,093 ps) came back as long, since the straightened nets had taken the
spine's band. Its incremental routes also took 17 minutes a round, against
3 in run 83. It was stopped.

Run 89 routed the detours again once, after the rounds, in the same
session. Its rounds repeated run 83's to the hundredth of a picosecond
(-355.10, -292.16 and -310.27 ps), and the reroute took the same 453 nets,
but setup went to -586.5 ps (TNS -24,807.6 ps): in the session that had
routed and repaired, the router did not route them as it did from the saved
route. It was stopped before its detailed route had done anything. The
reroute is now a stage script of its own (``flow/global_route_detours.tcl``),
which reads the route saved after the rounds (``global_route_rounds.odb``)
in a new session, as the probe did. Run 90 runs it on run 83's saved route,
which is what the rounds of the committed stage write (run 89 repeated them
exactly), and goes on to the detailed route.

Run 90 repeated the probe's figures in the stage script: 453 nets routed
again, no overflow, setup -11.8 ps (TNS -58.8 ps) and hold -38.4 ps on the
route's parasitics. Its detailed route, to the router's end on 10 threads,
started at once and was running when this was written, at 73,230, 34,717
and 30,266 violations after its first three passes (about 28, 25 and 15
minutes); the top's repair on the routed wires, final stage and GDS follow
it in the same chain.

Run 90's placement (the same as run 81's) and its global route, drawn by
``flow/picture.tcl`` with the global router's markers (none, since no
overflow is left):

.. image:: reasm_top_place_run90.png
   :width: 500

.. image:: reasm_top_congestion_run90.png
   :width: 500

Run 90's detailed route, stopped
--------------------------------

Run 90's first detailed route ended after its fourth pass, when all of the
machine's runs were stopped. It was started again from the same global route on 12 threads: the
first four passes repeated to the marker, and the router went on::

    pass      0       1       2       3       4      5      6      7
    markers   73,230  34,717  30,266  15,090  11,927 9,734  8,732  7,994
    pass      8       9       10      11      12     13     14     15
    markers   7,250   6,232   4,192   2,498   1,664  1,190  864    869

After its fourteenth pass each pass took 14 to 17 minutes for under 900
markers (about 50 minutes of processor time, three cores' worth), most of
them on M2 to M4 (at the fourteenth pass: 846 end-of-line keep-outs and 823
shorts on M2, 571 keep-outs on M3, 718 on M4, and 417 rect-only markers on
M4 and M5). It was stopped in its sixteenth pass, at 4 h 10 min, without a
routed database, for two reasons: at that rate it would not have ended, nor
its repair, final stage and sign-off followed, in the time left; and run
90 keeps the old grid, whose drop the top misses in its own cells (*Top
grid, compared*). Run 93, on the new grid, took its place.

Run 93: the rounds keep their best
----------------------------------

Run 92's third repair round lost (-433.9 to -736.1 ps), as run 83's had
(-292.2 to -310.3 ps). The stage now writes each round's database and goes
on from the best round. Run 93 ran the rounds again from run 92's saved first
route (``GLOBAL_ROUTE_REUSE=1``, 3 threads) and the detours after them::

    first route      -1,820.6 ps
    round 1            -493.2 ps   TNS -16,258.2 ps
    round 2            -431.7 ps   TNS -16,624.1 ps
    round 3            -403.9 ps   TNS  -9,187.6 ps   (kept)
    535 detours          -7.1 ps   TNS      -68.3 ps   hold -81.4 ps, no overflow

Its rounds did not repeat run 92's (-627.0, -433.9, -736.1 ps), although
both ran on 3 threads: run 92 repaired in the session that had made the
first route, run 93 from that route saved and read again, and the router's
state differs between the two. Here the third round was the best, so the
new rule changed nothing; the gain came from the rounds themselves. The
worst endpoints are now ``u_regs/u_axi/s_axi_rdata[6]`` and two more
``axi_clk`` read-data bits, at -7.1 to -4.6 ps. Run 93's detailed route, on
14 threads to the router's end, was started at once: 84,379 markers after
its first pass (run 90: 73,230), most of them shorts on M2 to M4 (7,717,
5,689 and 6,489) and rect-only markers on M4 and M5 (416 and 287). Since
run 90 had not ended in over four hours, it was stopped in its second pass
and started again with eleven passes (``ROUTE_PASSES=11``), so that its
database is saved with the markers' places (``reports/route_drc.rpt``) and a
later run can go on from it. That run was going at this writing.

Run 93's placement (run 92's, on the new grid) and its global route after
the detours, drawn by ``flow/picture.tcl``. The one marker, at the north end
of the west channel (134.5, 146.5 um), is the first route's congestion
report's only entry (a horizontal edge with 24 wires for 23 tracks); the
router's own table counts no overflow there, nor after the rounds and the
detours:

.. image:: reasm_top_place_run93.png
   :width: 500

.. image:: reasm_top_congestion_run93.png
   :width: 500
