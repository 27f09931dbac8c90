Partition trees built by level
==============================

Runs 52 to 56 rebuild both partitions' clock trees, and run 52 also moves
the bank's clock pin and closes the area east of ``u_cell_sram3``. Each
tree is measured with ``flow/partition_clock_tree.tcl`` on the partition's
final SPEF at SS, from its ``clk`` pin, without derates, against the plan's
290 ps.

Cause
-----

On the first full pass the script read 332.1 to 415.2 ps in the bank
(run 49) and 317.4 to 422.2 ps in the context engine (run 44)::

    reasm_buf at SS: 2945 sinks, insertion 332.1 to 415.2 ps, mean 355.0 ps (limit 290 ps)
    reasm_ctx at SS: 5550 sinks, insertion 317.4 to 422.2 ps, mean 390.4 ps (limit 290 ps)

Read stage by stage, the bank's path to a slot register was the root at the
port (42 ps), a root wire of 37 ps with 114 ps of slew (the ``clk`` pin was
at the west corner), one or two balancing stages (50 ps), a tap and the
builder's own root buffer back to back (52 ps), the ICGx1 RVT gate (30 ps)
and three levels under it (110 ps). The ungated registers had the tap and
the builder's two top stages in front of the same three levels. In the
context engine the builder's binary tree took eight levels over the
ungated registers, and the fragment queue's four gates each had two levels
of their own over 150 registers spread along the column, which made them
the latest sinks.

Fix
---

``flow/level_tree.tcl`` builds every partition's tree, and the top's, level
by level, without the tree builder:

- leaves of at most 24 registers within 20 um, each on a BUFx16f;
- branch buffers (BUFx24) of at most 8 loads, in a box that doubles at
  each level from 40 um;
- a clock gate whose registers fill more than one group of 12 gets a copy
  for each further group, so a gated register is a leaf's load as an
  ungated one is;
- the SRAMs one level above the leaves, so they clock early;
- the early leaves padded to the 90th percentile, and the few far ones
  moved up a level.

Clock nets route on M4 and above. The bank's ``clk`` pin is now in the
middle of its edge, and the area east of ``u_cell_sram3`` under the link
and free-list SRAMs is a placement blockage.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - level
     - change
     - insertion at SS (min, mean, max)
     - result
   * - 52
     - bank
     - levels, LVT buffers, clock pin in the middle, area east of
       ``u_cell_sram3`` closed
     - 204.0, 241.8, 261.3 ps (pass)
     - global route 0 overflows (79 in run 49), detailed route 96
       violations after 64 passes (727)
   * - 52
     - context engine
     - levels, LVT buffers
     - 207.8, 305.9, 356.3 ps
     - setup -46.4 ps in the flow
   * - 53
     - context engine
     - gate copies of 24, clock nets on M4 and M5
     - 200.0, 299.6, 330.4 ps
     - setup -40.6 ps in the flow
   * - 54
     - context engine
     - SRAMs a level higher, late leaves moved up
     - stopped at global route
     - leaves landed 15 ps later on placement estimates than in run 53
   * - 55
     - context engine
     - SLVT buffers and gates
     - 179.5, 306.9, 342.9 ps
     - sign-off: clock slew 126.6 ps at TT on the gate copies (60 ps limit)
   * - 56
     - context engine
     - gate copies of 12, slew repair after hold repair (the bank's run 56
       was stopped)
     - 187.4, 342.1, 400.5 ps
     - the latest sinks are leaves padded by two or three stages
   * - 57
     - bank
     - padding to the median, two stages at most, 30 detailed-route passes
     - 154.1, 173.9, 217.9 ps (pass)
     - 105 violations; sign-off: hold passes, setup -22.6 ps, clock slew
       89.0 ps at TT behind the read gate's copies
   * - 57
     - context engine
     - padding to the median, two stages at most
     - 205.7, 324.1, 362.0 ps
     - sign-off: clock slew 91.9 ps at TT, setup -32.8 ps, hold -22.4 ps

The bank's detailed route went::

    8349 1227 1068 197 156 153 ... 109 103 100 96

Run 57 is the build that the committed flow makes, and the one that the
pending rows give. Sign-off of run 57's bank passes hold at every corner
(-46.0 ps in run 49), DRC and the port skew, and leaves setup -22.6 ps into
``u_cell_sram0`` write data, 10 slew pins on hold buffers that drive the
channel wires, clock slew of 89.0 ps at TT behind the gate copies, IR drop
1.27%, one LVS short and 135 M4 shorts at the cell SRAMs' pins. Sign-off of
run 57's context engine passes DRC, LVS, IR drop, the mutants and the
gate-level simulation, and fails on clock slew (91.9 ps at TT on 44 pins),
setup -32.8 ps, output setup -29.5 ps at ``scan_out[0]``, hold -22.4 ps at
FF and 18 slew pins. Routing keeps the four M4 spacing markers at the
SRAMs' lowest read-data pins.

Sign-off of run 52's bank (whole run, not recorded) passes ``clocks`` and
``drc`` for the first time, both pending before. It leaves 121 M4 shorts and
36 supply shorts, all where wires reach the cell SRAMs' pins and run into
the macro by 1 to 4 um, one LVS short, setup -60.3 ps into ``u_cell_sram0``
write data, hold -8.3 ps at FF (-46.0 ps in run 49), 22 slew pins (worst
0.421 ns on a hold buffer that drives the channel wire up to an SRAM pin)
and IR drop 1.17% (1.28%)::

    fail setup/func/SS: -0.0603 ns (at least 0), u_stage/lane_head[3]$_SDFF_PN0_/QN to u_cell_sram0/u_macro/wd_in[92]; 18 of 6521 endpoints miss
    fail hold/func/FF: -0.008293 ns (at least 0), wr_data[53] to wr_data_q[53]$_DFF_P_/D; 65 of 6521 endpoints miss
    fail drop/VDD: 1.1739 % (at most 1), 8.22 mV at u_cell_sram2/wire5472 (61.938, 27.27)

Sign-off of run 55's context engine (whole run, not recorded) passes LVS,
IR drop and DRC as before and fails, beside the clock slew, on setup
-41.4 ps into ``u_merge/held``, hold -22.0 ps at FF from ``scan_in[0]``,
output setup -14.5 ps at ``scan_out[0]``, 12 slew pins (worst 0.333 ns) and
the four M4 markers at the SRAMs' lowest read-data pins.

The top on the new trees
------------------------

Run 56 built the top through global routing on run 52's bank and run 55's
context engine, with the same tree for its own registers. At the tree stage
on placement estimates the top's registers landed at 444.0 ps, the
partitions' registers at 414.0 to 461.7 ps and the AXI registers at
447.3 ps (run 51: 517.2 ps, 543 to 602.5 ps). Setup after the tree was
-159.7 ps (run 51: -180.0 ps), with 55 hold buffers. Global routing kept 45
overflows (70). On global-route parasitics, though, setup is -1,598.7 ps,
because one branch buffer of the top's tree drives eight loads over a box
of up to 320 um, and its star of wires comes to 106 fF::

     8  105.78  148.38  810.34 2028.74 ^ clk_branch_380/Y (BUFx24_ASAP7_75t_SL)
     2   17.32   78.94  378.62 2407.36 ^ clk_branch_362/Y (BUFx24_ASAP7_75t_SL)

The partitions are at most 260 um across, and their upper boxes stay small
enough. The top's upper levels need repeaters between a branch buffer and
its loads, or boxes that stop growing at about 80 um. This was not changed
before the landing, and the top went no further than global routing.

What is left
------------

The context engine's tree is over 290 ps after three different attempts
(runs 52, 53 and 55, best 330.4 ps in run 53; 362.0 ps in run 57). The latest sinks are padded
leaves and gate copies behind a repeater that repair put on the root wire to
the far half of the column, where the routed wires came out slower than the
placement estimate that the padding was set on. The padding is not redone on
routed wires. Gate copies driving 12 or 24 registers give clock slew over
the 60 ps limit at TT in both partitions (runs 55 and 57), where run 52's
bank, without copies, passed. Run 55's SLVT buffers gave 282 ps against 320 ps on placement
estimates but no gain after routing.
