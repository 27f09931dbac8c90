Rebuild on the frozen RTL
=========================

The RTL cleanup at freeze changed the context engine's job port and the
top, so both were synthesized again at commit ``1a595f7``. The context
engine came to 31,340 cells at synthesis and the top's own logic to 46,247
with 11,713 flops. The bank's RTL did not change, and its first-pass build
(run 32) stands.

Context engine
--------------

Its floorplan is 97.90 x 260.28 um at 52%, 0.32 um narrower than before.
The two stages changed since the first pass both helped. Global routing
converged with no overflow, and repair with the new slew margin left setup
at +0.3 ps and hold at -1.3 ps on the global route's parasitics. Detailed
routing on 8 threads took 33 minutes for its five bounded passes (run 35)::

    Number of violations = 11141.
    Number of violations = 2029.
    Number of violations = 1396.
    Number of violations = 129.
    Number of violations = 36.

Sign-off of that database failed on 33 routing markers, 6 LVS shorts and
one V4 spacing marker in DRC, all at the unfinished route. The same global
route was then routed to the router's own end, 64 passes in 74 minutes
(run 38), which left four M4 spacing markers. Each lies between the lowest
read-data pin of an SRAM and the macro's own M4, the same pins as in run 33::

    ctx_rdata[0] and inst:gen_way[1].u_ctx_sram/u_macro at 33.772 212.952 um
    ctx_rdata[512] and inst:gen_way[3].u_ctx_sram/u_macro at 33.772 47.400 um

.. list-table::
   :header-rows: 1

   * - sign-off item
     - run 33 (trial netlist)
     - run 35
     - run 38
   * - routing markers
     - 25
     - 33
     - 4
   * - LVS shorts
     - 4
     - 6
     - 0
   * - DRC
     - pass
     - 1 V4 spacing
     - pass
   * - setup at SS (ps)
     - -29.1
     - -42.4
     - -44.8
   * - hold at FF (ps)
     - -2.3
     - -9.1
     - -9.1
   * - slew pins over 0.32 ns
     - 92
     - 16
     - 16
   * - IR drop
     - pass
     - pass
     - pass

The worst setup path still runs from ``gen_way[3]`` read data into the hole
merge's ``u_merge/held``, and the hold misses are two scan inputs. The
routed tree spans 132 to 280 ps (mean 248 ps). The flow's own final report
read +51.7 ps of setup and -46.0 ps of hold, the latter in the session that
loads both corners. ``runs/signoff/reasm_ctx_frozen.txt`` holds the sign-off
lines of run 38.

.. image:: reasm_ctx_route.png
   :width: 200

Top
---

The top was placed on the context engine's views written from run 35's
clock tree database, since its final one did not exist yet. Its pins and
outline are those of the final abstract. Detailed placement met -64.7 ps
of setup at SS (run 36). The target check found the channel east of the
context engine 12.01 um wide, over the 12 um limit::

    FAULT channel of 12.01 um between u_ctx and u_buf2

With the narrower context engine, place_macro moved the partitions on both
sides of that channel apart. The floorplan now draws the channels at
11.80 um, which takes effect when the top is placed again. The chain check
still fails on eight chains of 1,459 to 1,464 flops.

.. image:: reasm_top_place.png
   :width: 500

The tree stage of the top is in *Top clock tree latency*. On run 37's tree
the top's global route took 2 hours 50 minutes for its 30 passes and kept
more overflow than run 34's (536), nearly all of it on M6 (run 42)::

    M6   1217377   436324   35.84%   2 / 0 / 1354
    Total 5785384 1996612   34.51%   8 / 1 / 1475

M6 is derated by 20% although its reserve at the top is 5%, so most of its
loss is blockage that was not traced, and its overflow is local, since the
layer is only 36% used on average. Run 36's global route on the old tree was
stopped in its 19th pass. Repair on run 42's route was still running when
these records were written, and detailed routing (bounded to eleven passes
by the overflow) is to follow on that database.

Not run: the top's detailed route, GDS and sign-off, and the project's flat
timing, clock-tree and gate-level checks on final netlists.
