Bank clock trunk
================

This is the third attempt at the bank's routing (run 49). The first two
changed the floorplan (sharing the channels by pin count in run 30, pairing
the cell SRAMs by half beat in runs 39 and 43). This one changes the clock
tree, in a second checkout, on run 43's placement.

Cause
-----

In run 43 the tree builder found the nine clock gates and the six SRAMs
as one macro tree::

    [INFO CTS-0011]  Clock net "clk" for macros has 15 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 509 sinks.

Its latency balancing then put 6 to 11 delay buffers in front of every
branch but the read port's gate, whose 256 registers clocked about 140 ps
early. Scan links from them into later branches needed hold delay, and
1,765 hold buffers went into the band at the tree stage, most of them at
its east end, where the route did not converge.

Fix
---

The bank now builds a trunk of its own before the tree
(``flow/reasm_buf/clock_trunk.tcl``), as the top does. A BUFx24 root at the
``clk`` port drives a tap for the ungated registers and one for the gates,
each at the middle of its sinks, and a tap for the SRAMs on the band's top
row. The SRAMs' clock pins are at the top of their channels, which hold no
cells, so each pin gets a buffer of its own below its macro. The builder
grows a tree below the register tap, the gate tap and each gate
(``-clk_nets``), and the top's ``balance_branches`` then brings the eleven
branches together::

    clock trunk: 11 branches from 223.1 to 336.7 ps (u_stage/gen_slot\[4\].u_clock_gate/u_icg), 10 stages added
    clock trunk: 11 branches from 312.8 to 332.5 ps (u_stage/gen_slot\[4\].u_clock_gate/u_icg), 2 stages added
    ...
    clock trunk: 11 branches from 347.1 to 360.1 ps (clk_tap_band_memories), 1 stages added

It stopped after its six rounds with 13 ps between the earliest and the
latest branch. A first try placed the SRAM tap at the middle of their pins,
inside a channel, and the legalizer moved it 85 um, which left the SRAMs
250 ps late. Detailed routing was also freed to run to the router's end,
which stops after eleven passes because the global route kept overflow,
and takes 6 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 43
     - run 49
   * - hold endpoints at the tree stage, before repair
     - 3,276
     - 2,951 (worst -71.8 ps)
   * - hold buffers at the tree stage
     - 1,765
     - 55
   * - setup after the tree (flow, placement parasitics)
     - -39.2 ps
     - -19.2 ps
   * - global route overflow
     - 2,076
     - 79 (M2 63, M4 16)
   * - detailed route violations
     - 18,607 after four passes
     - 727 after eleven
   * - register clock latency at SS on the final SPEF (min, mean, max)
     - 362.2, 507.6, 593.5 ps
     - 348.7, 372.8, 435.9 ps
   * - sign-off verdict
     - SIGNOFF FAIL
     - SIGNOFF OPEN
   * - setup at SS
     - -136.2 ps (100 endpoints)
     - -27.6 ps (9 endpoints)
   * - hold at FF
     - -52.1 ps (144 endpoints)
     - -46.0 ps (219 endpoints)
   * - port-register skew at SS
     - 138.6 ps (349 of 635 over)
     - 60.0 ps (57 of 635 over)
   * - clock slew at TT
     - 63.5 ps on one pin
     - within 60 ps
   * - slew pins over 0.32 ns at SS
     - 83 (worst 0.384 ns)
     - 21 (worst 0.346 ns)
   * - static IR drop, VDD
     - 2.74%
     - 1.28%
   * - LVS shorts
     - 59
     - 42
   * - routing markers in sign-off
     - 24 of 27 items fail
     - 759 markers, 21 of 24 items fail

The detailed route went::

    13185 4608 3913 1650 1257 1140 1124 1054 969 966 727

The sign-off excerpt is ``runs/signoff/reasm_buf_trunk.txt``::

    OPEN  slack        29 of 36 items passed, 69 s
            fail setup/func/SS: -0.027618 ns (at least 0), u_stage/lane_head[13]$_SDFF_PN0_/QN to u_cell_sram3/u_macro/wd_in[28]; 9 of 6521 endpoints miss
            fail hold/func/FF: -0.046023 ns (at least 0), free_cell[1] to free_cell_q[1]$_DFF_P_/D; 219 of 6521 endpoints miss
    OPEN  clocks       7 of 10 items passed, 157 s
            fail port_skew/func/SS/clk: 0.059956 ns (at most 0.05), wr_link_q[1]$_DFF_P_/CLK at 0.407, mean 0.347; 57 of 635 port registers over
    OPEN  ir           1 of 2 items passed, 292 s
            fail drop/VDD: 1.2847 % (at most 1), 8.99 mV at u_cell_sram0/wire6571 (1.134, 27.27)
    SIGNOFF OPEN reasm_buf (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks, electrical

.. image:: reasm_buf_route.png
   :width: 400

.. image:: reasm_buf_congestion.png
   :width: 400

On the final netlist and database of run 49 the four-state reset run and
the scan shift run pass (three chains, the longest 980 flops), and the
target check passes (starting utilization 0.540, 6.0% SLVT).

What is left
------------

Of the 759 routing markers, 534 lie in the band at x = 100 to 120 um, in
the corner east of the read port. The other 225 lie over ``u_cell_sram3``
at y = 40 to 70 um, 216 of them M4 shorts with the macro's own M4 (102)
or with the supply: nets from the open area east of it, below the link and
free-list SRAMs, cross the macro to reach its pins, and a partition has no
horizontal layer above it. The drc item ran on
36 of the die's 156 windows, as sign-off draws them.

The balance holds at placement estimates, not on the routed tree: the link
gate's registers came 60 ps after the mean at SS, so the port skew is still
over 50 ps. The hold misses are on inputs such as ``free_cell``, whose
minimum input delay counts from the mean register, against registers that
land later at FF than at SS. The branches were balanced at SS, and the
chains of delay buffers in front of the ungated registers scale less from
SS to FF than the gates and their trees.

The latencies above were measured with the final SPEF read back. The
final stage's own figures (213.5 to 383.2 ps in run 43, 242.9 to 292.6 ps
here) had no wires, since extraction fills only the database. The stage
and the partition views now read the SPEF back (*First top GDS*).

The top (run 50) was built on run 43's bank, not on this one.
