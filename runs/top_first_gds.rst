First top GDS
=============

Run 50 is run 48 carried on from its global route: the top on run 43's
bank and run 44's context engine, detailed routing bounded to four passes
on 8 threads, the final stage and the GDS. It was started again from the
saved global route, since the first detailed route was cut off in its
second pass.

Detailed route
--------------

::

    pass 0   99,803 violations   25 min
    pass 1   49,953              32 min
    pass 2   48,552              19 min
    pass 3   25,870              25 min
    Total wire length = 1206418 um.
    Total number of vias = 1114896.

The routed layout is densest over the context engine and the east banks,
where the global route's overflow was.

.. image:: reasm_top_route.png
   :width: 500

Sign-off
--------

The whole ``signoff run --record`` (``-j 6``) was killed by the kernel after
its coverage item, when its own process held 45 GB of the machine's 48::

    Out of memory: Killed process 7589 (python3) total-vm:49627316kB, anon-rss:44909080kB

Run alone with ``--only lvs -j 1``, the lvs item grew to 30 GB in four
minutes and was killed the same way. The other items were then run in
groups, each with its own ``--out`` (excerpt in
``runs/signoff/reasm_top_first_gds.txt``). ``structure`` and ``crossings``
failed in the whole run on ports that the interface leaves unused and on the
resets and scan inputs. With those listed in ``signoff/reasm_top.toml``
they pass. The results::

    FAIL  routing      3 of 40 items passed: 25,188 markers, 21,434 at x = 250 to 350 um
    FAIL  drc          3 of 23 items passed: 5,386 markers on 216 of the die's 1,080 windows
    FAIL  slack        setup -1,046.4 ps at SS, hold -394.8 ps at FF
    FAIL  electrical   3,717 slew pins at SS (worst 1.531 ns), 124 capacitance pins
    FAIL  clocks       port skew 238.4 ps at SS, clock slew 448.4 ps at TT on 381 pins
    FAIL  ir           drop/VDD 10.202 %, drop/VSS 15.984 % (at most 2), at u_ctx (194.38, 130.956)
    FAIL  levels       the bank's run 43 says FAIL, the context engine's OPEN
    OPEN  size         41,734 cells (at most 36,000)
    PASS  lock, placement, grid, design, equiv, structure, crossings, macros, bench,
          parasitics, corners, coverage, constrained, exceptions, sdc, rtl, gatesim,
          mutants, power

The record item did not run, so ``runs/signoff.csv`` has no figures of the
top from this run.

Project checks on the final netlists
------------------------------------

The top's four-state reset run and its scan shift run pass on the final
netlist with the partitions' netlists (26 chains, the longest 1,464 flops).
The chain tracer first stopped at the lockup latch of chain 25 and now
passes through it. The target check fails on the top's eight chains of
1,459 to 1,464 flops, as before, and reads 17.4% SLVT. Flat timing through
both levels, with each partition copy's SPEF::

    func_SS   clk setup -1,046.4 ps, 2,412 endpoints; hold -255.7 ps, 2,429 endpoints
    func_FF   clk setup -388.9 ps; hold -311.3 ps, 3,633 endpoints
    shift_SS  hold -192.2 ps, 1,114 endpoints
    shift_FF  hold -244.2 ps, 1,827 endpoints

and the clock trees at SS::

    clk at SS: 28942 sinks, insertion 485.0 to 1107.6 ps, skew 622.6 ps (limits 595 and 100 ps)
      u_buf0..3   485.0 to 742.9 ps
      u_ctx       623.7 to 733.7 ps
      top         560.9 to 1107.6 ps
    axi_clk at SS: 101 sinks, insertion 483.8 to 491.0 ps, skew 7.3 ps (limits 714 and 100 ps)

Diagnosis
---------

The worst setup path shows both halves of the problem. Its clock goes from
the spine buffer to the east register tap with a slew of 407 ps at the
repeater that repair put on the trunk, and a tree net of 113 fF reaches
584 ps of slew, so the launching register clocks at 948 ps. Its data then
crosses a BUFx2 driving 110 fF with 614 ps of slew. Repair at the top ran on
placement parasitics, and the routed wires are longer and slower than that
estimate.

The flow's own final report gave the top +88.8 ps of setup against
sign-off's -1,046.4 ps. ``extract_parasitics`` fills only the database, not
the timer, so the final stage's report and register latencies, and the
partitions' Liberty views, had no wires. On run 49's bank, reading the SPEF
back moved the flow's setup from +83.1 to -27.6 ps (sign-off's figure), the
mean register latency from 260.0 to 372.8 ps and the clock-to-output of
``rd_data[0]`` at SS from 325.8 to 430.1 ps. The top was therefore balanced
to partition latencies about 110 ps short and timed against views about
100 ps fast. The final stage and ``flow/abstract.tcl`` now read the SPEF
back, so the top's next build starts from correct views.

The IR drop peaks at the middle of the context engine on both rails. How
the top's grid feeds the engine's M5 supply pins there was not read in this
run.

Top tree on corrected views (run 51)
------------------------------------

In a second build folder the context engine's final stage and views were
written again with the SPEF read back, and the top was rebuilt through its
tree on them and on run 49's bank. The partitions' mean register latency
now reads 372.8 ps in the bank and 410.0 ps in the context engine, against
340.3 and 248.0 ps in the files that run 48 used. From the tree stage's log (SS, placement
parasitics)::

    clock trunk: top registers at 517.2 ps, target 451.4 ps
    clock trunk: u_buf0 registers at 570.7 ps, top registers at 517.2 ps
    clock trunk: u_buf3 registers at 543.3 ps, top registers at 517.2 ps
    clock trunk: u_ctx registers at 602.5 ps, top registers at 517.2 ps

In run 48 the same lines gave the banks 510.3 to 537.6 ps and the context
engine 501.9 ps, all counted without the partitions' wires. Now every
partition lands 26 to 85 ps after the top's own registers, and the context
engine's registers are over the 595 ps limit already at this stage. The
trunk can only delay, so the partitions' own insertion (about 370 and
410 ps against the 290 ps that the plan gives them) has to come down
first. After the tree's repair, setup is -180.0 ps and hold -134.0 ps at
``s_axi_bvalid`` (60 hold buffers), against -157.3 ps and 30 in run 48.

Its global route kept 70 overflows after 30 passes, against 65 in run 48::

    M2              308206        134912           43.77%             1 /  0 /  4
    M4              562491        270345           48.06%             1 /  0 / 25
    M6             1528048        429051           28.08%             1 /  0 / 41
    Total          6424618       1916666           29.83%             3 /  0 / 70

Its repair and the rest of the stage were still running when this record
was written.

What was not run
----------------

The lvs item has no result at the top (out of memory twice). Nothing stands
in for it beyond the router's own count of violations and sign-off's
routing item, which traces opens and shorts on the database.
