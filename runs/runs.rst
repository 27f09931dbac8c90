Runs
====

Every run of the flow on this machine that decided something. Slack is at
SS with 5% derates and 30 ps setup uncertainty. Up to run 15 it comes from
placement parasitics with ideal clocks, and hold is the same estimate at SS
with 8 ps uncertainty, before any hold repair. From run 16 on, clocks are
propagated, hold is at FF after repair, and the parasitics are those of the
stage reached (placement up to the tree, then global route). Overflow is the
global router's total, at the start where the route was stopped. Area is the
design area of cells and macros. The spoiled-database test of the target check
is in *Target check on a spoiled bank*.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um\ :sup:`2`)
     - record
   * - 1
     - ``reasm_buf``
     - detailed placement
     - 103.5
     - 0
     - -7.7
     -
     -
     - 7,906
     - *Bank, first placements*
   * - 2
     - ``reasm_buf``
     - detailed placement
     - -7.2
     - -7.2
     - 40.9
     -
     -
     - 7,975
     - *Bank, first placements*
   * - 3
     - ``reasm_buf``
     - detailed placement
     - 76.3
     - 0
     - 12.0
     - 16,329
     -
     - 7,967
     - *Bank, first placements*
   * - 4
     - ``reasm_ctx``
     - detailed placement
     - -41.0
     - -6,361
     - 11.2
     -
     -
     - 13,711
     - *Context engine, first placements*
   * - 5
     - ``reasm_ctx``
     - detailed placement
     - -84.8
     - -5,953
     - 11.1
     -
     -
     - 13,722
     - *Context engine, first placements*
   * - 6
     - ``reasm_ctx``
     - detailed placement
     - -3.2
     - -28.9
     - 11.0
     -
     -
     - 13,603
     - *Context engine, first placements*
   * - 7
     - ``reasm_buf``
     - detailed placement
     - 85.6
     - 0
     - 11.7
     - 14,782
     -
     - 7,988
     - *Bank, first placements*
   * - 8
     - ``reasm_ctx``
     - detailed placement
     - 4.5
     - 0
     - 11.2
     -
     -
     - 13,612
     - *Context engine, first placements*
   * - 9
     - ``reasm_top``
     - floorplan, stopped (partitions outside the core)
     -
     -
     -
     -
     -
     -
     - *Top, first placement*
   * - 10
     - ``reasm_top``
     - global placement, detailed placement failed
     - -195.7
     - -10,246
     - -8,891
     -
     -
     -
     - *Top, first placement*
   * - 11
     - ``reasm_top``
     - global placement aborted
     -
     -
     -
     -
     -
     -
     - *Top, first placement*
   * - 12
     - ``reasm_top``
     - detailed placement failed (port buffers)
     -
     -
     -
     -
     -
     -
     - *Top, first placement*
   * - 13
     - ``reasm_top``
     - detailed placement
     - -38.1
     - -365.6
     - 11.6
     -
     -
     - 92,391
     - *Top, first placement*
   * - 14
     - ``reasm_buf``
     - detailed placement
     - 96.6
     - 0
     - 10.9
     -
     -
     - 8,221
     - *Second placements*
   * - 15
     - ``reasm_top``
     - detailed placement
     - -33.3
     - -70.6
     - 11.8
     -
     -
     - 92,652
     - *Second placements*
   * - 16
     - ``reasm_buf``
     - clock tree, stopped at the hold buffer limit (SRAMs on register leaves)
     -
     -
     - -152.2
     -
     -
     -
     - *Partition clock trees*
   * - 17
     - ``reasm_buf``
     - clock tree, stopped at the hold buffer limit (buffers only)
     -
     -
     - -42.2
     -
     -
     -
     - *Partition clock trees*
   * - 18
     - ``reasm_buf``
     - clock tree
     - 4.7
     - 0
     - 7.2
     -
     -
     - 8,617
     - *Partition clock trees*
   * - 19
     - ``reasm_ctx``
     - clock tree
     - -2.8
     - -2.8
     - 3.2
     -
     -
     - 14,255
     - *Partition clock trees*
   * - 20
     - ``reasm_buf``
     - global route, stopped (did not converge)
     -
     -
     -
     - 28,669 at the start
     -
     -
     - *Partition routing*
   * - 21
     - ``reasm_ctx``
     - global route, stopped (did not converge)
     -
     -
     -
     - 39,000 at the start
     -
     -
     - *Partition routing*
   * - 22
     - ``reasm_buf``
     - global placement failed (region, ``GPL-0305``)
     -
     -
     -
     -
     -
     -
     - *Partition routing*
   * - 23
     - ``reasm_buf``
     - detailed placement failed (cells in blocked rows)
     -
     -
     -
     -
     -
     -
     - *Partition routing*
   * - 24
     - ``reasm_buf``
     - clock tree, channels empty
     - -25.1
     - -50.9
     - -0.7
     - 16,086 at the start
     -
     -
     - *Partition routing*
   * - 25
     - ``reasm_ctx``
     - global route, density 0.50, new adjustments
     - 0.8
     - 0
     - -3.9
     - 0
     -
     -
     - *Partition routing*
   * - 26
     - ``reasm_buf``
     - global route, no non-default rules
     - 0.0
     - 0
     - -35.0
     - 4,003
     -
     - 8,895
     - *Partition routing*
   * - 27
     - ``reasm_top``
     - clock tree on unrouted partition views, stopped
     - -7,436
     -
     - -8,168
     -
     -
     -
     - *Top clock trunk*
   * - 28
     - ``reasm_top``
     - detailed placement, chains with a lockup latch
     - -24.5
     - -48.7
     - 11.7
     -
     -
     - 92,650
     - *Top clock trunk*
   * - 29
     - ``reasm_top``
     - clock tree on global-route views of the partitions
     - -224.3
     - -18,000
     - -259.0
     -
     -
     -
     - *Top clock trunk*
   * - 30
     - ``reasm_buf``
     - global route, channels by pins, density 0.60 (reverted)
     -
     -
     -
     - 5,770
     -
     -
     - *First full pass*
   * - 31
     - ``reasm_top``
     - clock tree, partitions and axi_clk delayed to the top's tree
     - -175.0
     - -2,755
     - -282.7
     -
     -
     - 94,096
     - *First full pass*
   * - 32
     - ``reasm_buf``
     - GDS and whole sign-off (FAIL)
     - -107.8
     -
     - -24.2
     - 4,003
     - 13,229
     - 8,895
     - *First full pass*
   * - 33
     - ``reasm_ctx``
     - GDS and whole sign-off (FAIL)
     - -29.1
     -
     - -2.3
     - 0
     - 25
     - 14,415
     - *First full pass*
   * - 34
     - ``reasm_top``
     - global route on run 31, stopped in repair
     -
     -
     -
     - 536
     -
     -
     - *First full pass*
   * - 35
     - ``reasm_ctx``
     - frozen RTL, GDS and whole sign-off (FAIL), five route passes
     - -42.4
     -
     - -9.1
     - 0
     - 36
     - 14,394
     - *Rebuild on the frozen RTL*
   * - 36
     - ``reasm_top``
     - frozen RTL, clock tree with the first-pass trunk, global route stopped
     - -272.3
     - -5,332
     - -130.6
     -
     -
     - 94,157
     - *Top clock tree latency*
   * - 37
     - ``reasm_top``
     - clock tree with the own trunk
     - -142.9
     - -5,152
     - -101.2
     -
     -
     - 93,905
     - *Top clock tree latency*
   * - 38
     - ``reasm_ctx``
     - route to the router's end, GDS and whole sign-off (FAIL)
     - -44.8
     -
     - -9.1
     - 0
     - 4
     - 14,394
     - *Rebuild on the frozen RTL*
   * - 39
     - ``reasm_buf``
     - global route, channels by half beat
     -
     -
     -
     - 2,076
     -
     -
     - *Bank channels by half beat*
   * - 40
     - ``reasm_buf``
     - global route, list SRAMs in the middle (dropped)
     -
     -
     -
     - 8,189
     -
     -
     - *Bank channels by half beat*
   * - 41
     - ``reasm_buf``
     - run 39 with a 5% M4 reserve, first route pass (dropped)
     - 0.9
     -
     - -52.5
     - 1,036
     - 50,585
     - 8,862
     - *Bank channels by half beat*
   * - 42
     - ``reasm_top``
     - global route on run 37, 30 passes, repair running at landing
     -
     -
     -
     - 1,475
     -
     -
     - *Rebuild on the frozen RTL*
   * - 43
     - ``reasm_buf``
     - sign-off, channels by half beat, four route passes
     - -136.2
     -
     - -52.1
     - 2,076
     - 18,607
     -
     - *First top route*
   * - 44
     - ``reasm_ctx``
     - sign-off, rebuilt as run 38
     - -44.8
     -
     - -9.1
     - 0
     - 4
     -
     - *First top route*
   * - 45
     - ``reasm_top``
     - global route, no M6 and M7 reserve, partitions' tree-stage views (stopped in repair)
     - -1,258.6
     - -321,241
     - -674.8
     - 19
     -
     -
     - *First top route*
   * - 46
     - ``reasm_buf``
     - tree probe, ``-no_insertion_delay``
     -
     -
     -
     -
     -
     -
     - *First top route*
   * - 47
     - ``reasm_buf``
     - tree probe, run 46 with ICGx4 LVT gates
     -
     -
     -
     -
     -
     -
     - *First top route*
   * - 48
     - ``reasm_top``
     - global route on the final partition views, after repair; first detailed pass
     - -1,073.8
     - -228,423
     - -361.8
     - 65
     - 99,803
     -
     - *First top route*
   * - 49
     - ``reasm_buf``
     - sign-off, own clock trunk, route to the router's end (eleven passes)
     - -27.6
     - -120.4
     - -46.0
     - 79
     - 727
     - 8,754
     - *Bank clock trunk*
   * - 50
     - ``reasm_top``
     - GDS after four bounded detailed-route passes, sign-off in parts
     - -1,046.4
     - -335,300
     - -394.8
     - 65
     - 25,870
     - 93,960
     - *First top GDS*
   * - 51
     - ``reasm_top``
     - tree, on views with wires and run 49's bank; global route's overflow
     - -180.0
     - -3,587.8
     - -134.0
     - 70
     -
     - 93,833
     - *First top GDS*
   * - 52
     - ``reasm_buf``
     - final, levels tree, clock pin in the middle, area east of ``u_cell_sram3`` closed; sign-off whole (not recorded)
     - -60.3
     - -497.9
     - -8.3
     - 0
     - 96
     - 8,642
     - *Partition trees built by level*
   * - 52
     - ``reasm_ctx``
     - final, levels tree with LVT buffers
     - -46.4
     - -3,715.2
     -
     - 0
     - 4
     - 14,353
     - *Partition trees built by level*
   * - 53
     - ``reasm_ctx``
     - final, gate copies of 24, clock nets on M4 and M5
     - -40.6
     - -2,041.0
     -
     - 0
     - 4
     - 14,271
     - *Partition trees built by level*
   * - 54
     - ``reasm_ctx``
     - stopped at global route (SRAMs a level higher)
     -
     -
     -
     -
     -
     -
     - *Partition trees built by level*
   * - 55
     - ``reasm_ctx``
     - final, SLVT tree; sign-off whole (not recorded)
     - -41.4
     - -2,454.4
     - -22.0
     - 0
     - 4
     - 14,090
     - *Partition trees built by level*
   * - 56
     - ``reasm_buf``
     - stopped in detailed routing (flow changed under it)
     -
     -
     -
     - 0
     -
     -
     - *Partition trees built by level*
   * - 56
     - ``reasm_ctx``
     - final, gate copies of 12, slew repair after hold repair
     - -41.8
     - -1,074.3
     -
     - 0
     - 4
     -
     - *Partition trees built by level*
   * - 56
     - ``reasm_top``
     - global route, levels tree, on run 52's bank and run 55's context engine
     - -1,598.7
     - -736,466.9
     -
     - 45
     -
     - 93,775
     - *Partition trees built by level*
   * - 57
     - ``reasm_buf``
     - final, padding to the median, 30 detailed-route passes; sign-off whole (not recorded)
     - -22.6
     - -34.1
     - 0.0 (passes)
     - 0
     - 105
     - 8,521
     - *Partition trees built by level*
   * - 57
     - ``reasm_ctx``
     - final, padding to the median; sign-off whole (not recorded)
     - -32.8
     - -2,284.5
     - -22.4
     - 0
     - 4
     - 14,114
     - *Partition trees built by level*
   * - 58
     - ``reasm_buf``
     - final with repair on the routed wires; sign-off whole: SIGNOFF PASS (recorded)
     - 40.8
     - 0.0
     - 5.2
     - 0
     - 0
     - 8,494
     - *Partition closure*
   * - 58
     - ``reasm_ctx``
     - final with repair on the routed wires; sign-off whole (not recorded)
     - -116.5
     - -4,425.9
     - -33.7
     - 0
     - 0
     - 14,003
     - *Partition closure*
   * - 59
     - ``reasm_top``
     - global route on run 56's placement, tree with repeaters
     - -1,300.2
     - -128,461.9
     - -72.1
     - 1
     -
     - 93,647
     - *Partition closure*
   * - 61
     - ``reasm_buf``
     - run 58 again from the repair stage, constraints read again after extraction; SIGNOFF PASS (recorded)
     - 40.8
     - 0.0
     - 5.2
     - 0
     - 0
     - 8,494
     - *Partition closure*
   * - 62
     - ``reasm_ctx``
     - physical ECO (overlap rule) on run 57's routed database
     - -192.7
     - -10,739
     - -8.5
     - 0
     - 5
     -
     - *First physical ECO*
   * - 60
     - ``reasm_ctx``
     - final, 100 ps setup margin in placement and tree repair; sign-off whole (not recorded)
     - -72.1
     - -2,379.6
     - -38.3
     - 0
     - 1
     - 14,103
     - *Partition closure*
   * - 63
     - ``reasm_ctx``
     - tree stage, repeaters on tree wires over 40 um (stopped)
     - -0.5
     - -0.5
     - 4.7
     -
     -
     -
     - *Context engine closure, second round*
   * - 64
     - ``reasm_ctx``
     - final, fanout limit 20 in repair; sign-off whole (not recorded)
     - -39.1
     - -499.1
     - -11.1
     - 0
     - 0
     - 13,990
     - *Context engine closure, second round*
   * - 66
     - ``reasm_ctx``
     - repair on the routed wires, wide rule on 20 tree nets (stopped)
     - -30.2
     -
     - -40.8
     - 0
     - 1
     -
     - *Context engine closure, second round*
   * - 70
     - ``reasm_ctx``
     - run 64 again from its repair stage, hold cells and 50 ps repair margin; sign-off whole (not recorded)
     - -29.6
     - -368.0
     - -7.3
     - 0
     - 0
     -
     - *Context engine closure, second round*
   * - 67
     - ``reasm_top``
     - global route on runs 61 and 64, critical nets first (repair unfinished)
     - -1,380.8
     - -252,005.5
     - -75.1
     - 2
     -
     - 93,551
     - *Top global route and repair*
   * - 68
     - ``reasm_ctx``
     - physical ECO, whole chain, on run 64; ECO sign-off whole
     - -74.5
     - -1,341.3
     - -11.1
     - 0
     - 2
     -
     - *Physical ECO, end to end*
   * - 71
     - ``reasm_ctx``
     - run 64's route, repair with estimated wires on repaired nets; sign-off whole
     - -4.8
     -
     - -9.7
     - 0
     - 0
     -
     - *Context engine closure, third round*
   * - 72
     - ``reasm_top``
     - global route on runs 61 and 64, M6 on the default rule, 60 congestion passes (repair unfinished)
     - -1,432.7
     - -252,564.3
     - -40.8
     - 0
     -
     -
     - *Top global route and repair*
   * - 73
     - ``reasm_ctx``
     - run 71 with BUFx2 hold cells and an 80 ps repair margin; sign-off whole
     - -2.8
     -
     - -2.1
     - 0
     - 0
     -
     - *Context engine closure, third round*
   * - 74
     - ``reasm_ctx``
     - run 73 with 20 ps of setup kept in hold repair; sign-off whole
     - -4.4
     -
     - +3.8
     - 0
     - 0
     -
     - *Context engine closure, third round*
   * - 75
     - ``reasm_buf``
     - run 61's route, repair stage of run 74; sign-off whole, pass
     - +40.4
     - 0
     - +5.5
     - 0
     - 0
     -
     - *Context engine closure, third round*
   * - 76
     - ``reasm_ctx``
     - run 74 with HB1xp67 and HB2xp67 only in hold repair (stopped before sign-off)
     - -65.8
     -
     - +3.7
     - 0
     - 0
     -
     - *Context engine closure, third round*
   * - 77
     - ``reasm_buf``
     - run 61's route, repair stage of run 76; sign-off whole, pass
     - +40.0
     - 0
     - +5.1
     - 0
     - 0
     -
     - *Context engine closure, third round*
   * - 78
     - ``reasm_ctx``
     - run 74 with 40 ps of setup kept in hold repair; sign-off whole, pass, recorded
     - +7.5
     - 0
     - +3.0
     - 0
     - 0
     -
     - *Context engine closure, third round*
   * - 79
     - ``reasm_buf``
     - run 61's route, repair stage of run 78; sign-off whole, pass
     - +40.4
     - 0
     - +5.5
     - 0
     - 0
     -
     - *Context engine closure, third round*
   * - 80
     - ``reasm_ctx``
     - physical ECO, whole chain, on run 78; ECO sign-off whole
     - -26.7
     - -30.5
     - -2.6
     - 0
     - 0
     -
     - *Physical ECO, end to end*
   * - 81
     - ``reasm_top``
     - afresh on run 79's bank and run 78's engine, both signed off, one build folder; global route before repair (session ended in repair)
     - -1,779.2
     - -306,641.7
     - -42.5
     - 0
     -
     -
     - *Top global route and repair*
   * - 82
     - ``reasm_top``
     - run 72's tree stage, two repair rounds on written-out route parasitics; first round, second crashed (signal 11 in the router)
     - -1,121.4
     - -102,461.1
     - -35.6
     - 0
     -
     -
     - *Top global route and repair*
   * - 83
     - ``reasm_top``
     - run 81's route, repair rounds with buffers kept (round 2 best: -292.2 ps, TNS -7,124.9 ps); figures after round 3
     - -310.3
     - -5,332.3
     - -38.4
     - 0
     -
     -
     - *Top global route and repair*
   * - 84
     - ``reasm_ctx``
     - ECO on run 78 with both repair rounds routing only changed nets; final stage
     - -206.6
     - -31,614.7
     - +5.8
     - 0
     - 0
     -
     - *Physical ECO, end to end*
   * - 85
     - ``reasm_top``
     - run 83's global route in detail, to the router's end on 10 threads; stopped at its 17th pass (464 violations), once run 83's detours were found; slack is run 83's, at global route
     - -310.3
     - -5,332.3
     - -38.4
     - 0
     - 464
     -
     - *Top global route and repair*
   * - 86
     - ``reasm_top``
     - run 81's scan stage, the walker's cells moved east of the engine after global placement; four repair rounds at global route
     - -434.5
     - -9,578.4
     - -44.5
     - 0
     -
     -
     - *Top global route and repair*
   * - 87
     - ``reasm_ctx``
     - ECO on run 78 in three repair rounds (whole new route but the clocks, changed nets only, threshold-voltage swaps); ECO sign-off whole, pass, recorded
     - +5.3
     - 0
     - +5.8
     - 0
     - 0
     -
     - *Physical ECO, end to end*
   * - 88
     - ``reasm_top``
     - run 81's route, detours routed again after the first route and after every repair round; stopped after round 1
     - -815.3
     - -51,349.1
     - -37.9
     - 0
     -
     -
     - *Top global route and repair*
   * - 89
     - ``reasm_top``
     - run 81's route, run 83's rounds again, then the detours routed again in the same session; stopped
     - -586.5
     - -24,807.6
     - -38.4
     - 0
     -
     -
     - *Top global route and repair*
   * - 90
     - ``reasm_top``
     - run 83's route after its rounds, 453 detours routed again in a session of their own; detailed route stopped in its sixteenth pass (864 markers after the fourteenth, 869 after the fifteenth)
     - -11.8
     - -58.8
     - -38.4
     - 0
     -
     -
     - *Top global route and repair*
   * - 91
     - ``reasm_top``
     - run 81's floorplan with a new grid (narrow M8 straps every 6 um); first global route, stopped for the comparison of grids
     - -1,180.8
     - -166,286.1
     - -54.2
     - 0
     -
     -
     - *Top grid, compared*
   * - 92
     - ``reasm_top``
     - run 81's floorplan with the grid now committed (M8 and M9 every 12 um a net, M5 straps of 0.216 um); global route, three repair rounds and 894 detours routed again; not routed in detail
     - -477.7
     - -27,168.3
     - -82.1
     - 0
     -
     -
     - *Top grid, compared*
   * - 93
     - ``reasm_top``
     - run 92's first route, three repair rounds read from the saved route (the best kept), 535 detours routed again; detailed route stopped after its seventh pass at 17,800 markers (run 90: 8,732), most of them beside the M5 straps' via stacks
     - -7.1
     - -68.3
     - -81.4
     - 0
     -
     -
     - *Top global route and repair*
   * - 94
     - ``reasm_buf``
     - run 79's global route: three detailed-route passes saved, then one more run from the saved database (684 markers after its first pass, not a first pass's 4,514)
     -
     -
     -
     - 0
     - 684
     -
     - *Top detailed route*
   * - 95
     - ``reasm_buf``
     - ``flow/route_cleanup.tcl`` on run 94's database: the 432 nets that the markers name routed again, every other wire kept; clean after eight passes
     -
     -
     -
     - 0
     - 0
     -
     - *Top detailed route*
   * - 96
     - ``reasm_top``
     - run 81's floorplan, the grid with two-cut stacks from M2 to M5 under the V4 bar, built again from the grid stage; stopped in its first repair round at global route, once the stacks were found to give the router nothing
     -
     -
     -
     -
     -
     -
     - *Top detailed route*
   * - 97
     - ``reasm_top``
     - run 81's floorplan, 0.312 um M5 straps with stacks of two of the technology's vias a layer, built again from the grid stage; the rounds in the first route's session and 938 detours left -519.1 ps; run again from the saved first route, three rounds and 451 detours left -199.9 ps (TNS -6,674.7 ps) on an input path that hold repair padded; not routed in detail
     - -199.9
     - -6,674.7
     - -86.6
     - 0
     -
     -
     - *Top detailed route*
   * - 98
     - ``reasm_buf``
     - built again from a clean build folder on a new machine, RTL unchanged by the port repairs; GDS, views and the whole sign-off run: SIGNOFF PASS with run 79's figures
     - +40.3
     - 0
     - +5.5
     -
     - 0
     - 14,651
     - *Port repairs and the rebuild*
   * - 99
     - ``reasm_ctx``
     - built again from a clean build folder, RTL unchanged; routed clean, GDS and views; the whole sign-off run repeats run 78's figures and fails only its record item, on two bench figures without a row in ``runs/signoff.csv``; repeated with the rows written: SIGNOFF PASS
     - +7.5
     - 0
     - +3.5
     -
     - 0
     -
     - *Port repairs and the rebuild*
   * - 100
     - ``reasm_top``
     - the repaired RTL (53,371 cells) on runs 98 and 99: placed (-122.0 ps) and through the tree, on placement parasitics, with 6,792 hold cells (4,821 at scan inputs); first global route stopped in its twentieth of 60 passes; route probe 26,360 overflows, 17,629 of them on M6
     - -348.9
     - -18,652.3
     - -2.75
     - 26,360 (probe)
     -
     -
     - *Port repairs and the rebuild*
   * - 101
     - ``reasm_top``
     - run 100 from global placement, scan links by clock net in 20 um tiles: 3,635 hold cells (2,034 at scan inputs); the sums of the checksum difference at -590.5 ps after the tree; first global route stopped in its eighteenth pass
     - -590.5
     - -23,798.5
     - +5.66
     - 11,401 (probe)
     -
     -
     - *Port repairs and the rebuild*
   * - 102
     - ``reasm_top``
     - the checksum difference as a tree of two-operand adds (53,360 cells), built from synthesis; worst on the AXI inputs that hold repair padded; first global route stopped in its tenth pass for run 103
     - -178.8
     - -4,115.7
     - -21.0
     - 12,273 (probe)
     -
     - 94,896
     - *Port repairs and the rebuild*
   * - 103
     - ``reasm_top``
     - run 102 from its tree stage, the divided clock's hold repaired with FF alone: the AXI paths meet setup; hold at FF alone +10.0 ps; global route started
     - -76.6
     - -2,255.3
     - +10.0
     - 12,283 (probe)
     -
     - 94,849
     - *Port repairs and the rebuild*
   * - 104
     - ``reasm_ctx``
     - ECO of run 99's engine (``make eco-ctx``); the first whole sign-off run failed its bench-based items on a stale copy of the top's sources, every physical item passed; repeated on a fresh copy: SIGNOFF PASS, 30 items
     - +5.3
     - 0
     - +5.8
     -
     - 0
     -
     - *Port repairs and the rebuild*
   * - 105
     - ``reasm_top``
     - run 103 from global placement at a density of 0.80: 185 session flops west of the context engine (360 in run 103); first global route without overflow in 2 h 2 min (-1,280.9 ps before repair), first repair round -554.4 ps with 289 congested gcells that the stage recorded as no overflow, second round stopped; detours routed again on the first round (-485.1 ps); a detailed-route probe on it: 106,718, 77,537, 77,943, 59,979 and 53,872 markers after passes 0 to 4 (run 93: 84,379 to 21,100), 84% east of the context engine, stopped
     - -68.1
     - -1,329.1
     - +10.0
     - 11,926 (probe)
     -
     - 94,892
     - *Port repairs and the rebuild*
   * - 106
     - ``reasm_top``
     - the RTL with the option walk in parallel and the three-register slave reset (57,195 cells), built from synthesis through its tree; stopped in its first global route when the slave reset took a fourth register
     - -175.3
     - -3,505.7
     - +10.0
     -
     -
     -
     - *Port repairs and the rebuild*
   * - 107
     - ``reasm_top``
     - the RTL with every repair (57,197 cells), built from synthesis through its tree; the target check fails only on the scan chains (1,701 to 1,706 flops); first global route stopped with its session in pass 24, then all 60 passes in 4 h 8 min: 197 overflows on M6, -1,052.4 ps before repair; first repair round stopped with its session in its incremental route
     - -90.6
     - -662.2
     - +10.0
     -
     -
     - 95,336
     - *Port repairs and the rebuild*
   * - 108
     - ``reasm_top``
     - run 105's first repair round again from its saved first route, timed: the repair takes 8 minutes and the incremental route the rest, on 24,711 nets that the legalization of all cells moved; with the unchanged cells locked, 8,786 nets in 15 s and no overflow
     - -525.7
     - -80,189.5
     -
     - 0
     -
     -
     - *Port repairs and the rebuild*
   * - 109
     - ``reasm_top``
     - run 107's synthesis and floorplan, the session pins on M7 along the north edge from the context engine to the east corner, from global placement through the tree (3,070 + 177 hold cells against run 107's 1,877 + 24); first global route stopped with its session in pass 36 of 60; route probe 11,103 overflows with the partitions as blocks, 45 as plain masters
     - -348.9
     - -30,939.7
     - +10.0
     -
     -
     - 95,352
     - *Port repairs and the rebuild*
   * - 110
     - ``reasm_top``
     - run 109's tree stage, global route with the partitions counted as plain masters by the router: first route without overflow in 2 min 48 s (-300.0 ps before repair), first repair round kept, one detour; ten detailed-route passes in 1 h 44 min on 10 threads: 41,835 to 505 markers, 492 in the strip east of the north-east bank; the clean-up round stopped on DRT-1231
     - -173.3
     - -3,014.2
     -
     - 0
     - 505
     - 95,500
     - *Port repairs and the rebuild*
   * - 111
     - ``reasm_top``
     - run 109's scan stage from global placement with the buffers that synthesis left on module ports removed (5,537), through its tree (-331.8 ps) and global route without overflow (first route 2 min 26 s, -406.7 ps before repair); the change was reverted
     - -325.3
     - -25,226.8
     -
     - 0
     -
     - 95,577
     - *Port repairs and the rebuild*
   * - 112
     - ``reasm_top``
     - run 109's scan stage placed again with the partitions counted as plain masters in the placer's routability pass (not committed); global route without overflow, north-east strip 96%
     - -97.2
     - -10,328.5
     -
     - 0
     -
     - 95,562
     - *Port repairs and the rebuild*
   * - 113
     - ``reasm_top``
     - run 112 with the north-east strip filled to half at most during that pass; global route without overflow, the strip at 64% (-247.2 ps before repair)
     - -163.4
     - -3,524.8
     -
     - 0
     -
     - 95,485
     - *Port repairs and the rebuild*
   * - 114
     - ``reasm_buf``
     - built again from a clean build folder on another machine; GDS, views and the whole sign-off run: SIGNOFF PASS with run 98's figures
     - +40.3
     - 0
     - +5.5
     -
     - 0
     - 14,651
     - *Port repairs and the rebuild*
   * - 115
     - ``reasm_ctx``
     - built again from a clean build folder; routed clean, GDS and views; the whole sign-off run: SIGNOFF PASS with run 99's figures
     - +7.5
     - 0
     - +3.5
     -
     - 0
     -
     - *Port repairs and the rebuild*
   * - 116
     - ``reasm_top``
     - the RTL with every repair (57,197 cells) from synthesis on runs 114 and 115; global route without overflow, one repair round kept; four detailed-route passes (50,596 to 8,934 markers), -157.6 ps on the route's extraction; the route repair's route from the guides at 760 markers after fifteen passes when recorded, no final database
     - -106.0
     - -2,323.6
     -
     - 0
     - 8,934
     -
     - *Port repairs and the rebuild*
   * - 117
     - ``reasm_ctx`` ECO
     - ``make eco-ctx`` on run 115's engine; the three rounds end as run 104's (setup +5.27 ps, hold +4.82 ps, no slew or capacitance violator); GDS and views; the whole sign-off run says SIGNOFF PASS with run 104's figures (30 items)
     - +5.3
     - 0
     - +5.8
     -
     - 0
     -
     - *Port repairs and the rebuild*
   * - 118
     - ``reasm_top``
     - run 116's placement with the leaves padded to the 90th percentile of their arrivals, up to four stages (not committed); 2,810 hold cells at the tree, global route without overflow; not taken
     - -95.7
     -
     -
     - 0
     -
     -
     - *Port repairs and the rebuild*
   * - 119
     - ``reasm_top``
     - run 116's placement with every scan input short of hold on a shared net given a delay cell of its own before the tree's hold repair (636 cells); global route without overflow, round 1 kept; taken into the flow
     - -83.1
     - -2,042.5
     -
     - 0
     -
     -
     - *Port repairs and the rebuild*
   * - 120
     - ``reasm_top``
     - run 116's scan stage placed again with the east spine north of the north-east bank's south edge filled to half at most during the routability pass (not committed); -634.5 ps at detailed placement, -493.8 ps after the tree, -341.4 ps on the first global route without overflow, whose repair round lost; not taken
     - -341.4
     -
     -
     - 0
     -
     -
     - *Port repairs and the rebuild*

Flow commits
------------

Runs 1 to 57 were not tagged with the commit of their flow. Each one's row
and record came with the commit that recorded it, and run 50's with
``3b66024``. Runs 63 to 77, 80 to 82, 84 to 86, 88, 89 and 91 were not
tagged either. The others were built by these commits:

.. list-table::
   :header-rows: 1

   * - runs
     - flow
   * - 58, 59
     - ``a415abb``
   * - 60, 61
     - ``34cc3ae``
   * - 62 (the physical ECO)
     - ``e0af8b2``
   * - 78, 79, 83, 87, 94 to 97
     - the commit that records them
   * - 90
     - ``7036bbc``
   * - 92
     - ``b4c58e8``
   * - 93
     - ``ebcb0d1``
   * - 98 to 100
     - ``9b0d73c``
   * - 101
     - ``07d5da1``
   * - 102
     - ``0252e62``
   * - 103, 104
     - ``7bfe092``
   * - 105
     - ``46e623e`` to its tree stage, and the stage script of ``d851465`` for its later global routes
   * - 106
     - ``e9d60b6``
   * - 107
     - ``ae7062b`` to its tree stage, and ``6ae46f9`` for its global route
   * - 108
     - ``d851465`` with the steps timed, and ``6ae46f9``
   * - 109
     - ``38988ce``
   * - 110
     - ``38988ce`` to its tree stage (run 109's), and ``f988bb5`` from its global route
   * - 111
     - ``e70d391`` (reverted since)
   * - 112
     - ``066ab0a`` with an uncommitted change
   * - 113
     - ``066ab0a`` with the change that ``8011d09`` commits
   * - 114 to 117
     - ``74d2120``
   * - 118, 119
     - ``74d2120`` with an uncommitted change (119's is committed by ``654bc79``)
   * - 120
     - ``654bc79`` with an uncommitted change
