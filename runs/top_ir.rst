Top IR drop, read
=================

Run 50's ir item gave 10.2% on VDD and 16.0% on VSS at the middle of the
context engine. This record reads that item's own output files
(``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv``) and the top's grid in
run 50's final database. Nothing was changed.

What the item computes
----------------------

The item gives each partition its whole power (the context engine 56.2 mW,
each bank 37.2 mW) and the solver puts it on one node at the instance's
middle::

    u_ctx,VDD,M1,194.3800,130.9560,0.628586
    u_buf2,VDD,M1,320.3160,204.6600,0.646270
    u_buf0,VDD,M1,69.0360,204.6600,0.646714
    u_buf3,VDD,M1,320.3160,57.2400,0.663156
    u_buf1,VDD,M1,69.0360,57.2400,0.663250

From that node the current enters the context engine's own M5 straps (its
supply pins, 0.12 um wide every 5.4 um) on the row of the node, y = 130.956
um, and runs along them to the nearest via stacks, 2.7 um lower::

    M5,202.4800,128.2470,M5,202.4800,130.9560,4.710e-03
    M5,197.0800,128.2470,M5,197.0800,130.9560,4.695e-03
    M5,191.6800,128.2470,M5,191.6800,130.9560,3.847e-03

At the M5 layer's 0.463 ohm a square, 2.7 um of a 0.12 um strap is about
10 ohm, so 4.7 mA drops about 49 mV of the 71.4 mV there. The banks show
the same pattern at 37 to 54 mV (5.3 to 7.7%), below the context engine
only because their power is lower.

The top's grid
--------------

The top's M8 straps (1.6 um every 24 um for each net) reach the partitions
through M5 to M8 stacks at every crossing with a partition's straps, each
with 20 cuts on V5 and V6 and 21 on V7. Run 50's database has 198 stacks
on each net over the context engine and 120 over each bank, as many as the
crossings allow, so every supply pin of every partition is reached.

What is left
------------

The figure is set by where the item puts a partition's current, one node at
its middle, and by the partition's own narrow straps next to that node, not
by the top's mesh. In a partition's own run its current is spread over its
cells and SRAMs, and it passes its own 1.0% (the context engine) or misses
it narrowly (the bank, 1.17% in run 52). The pending row for the top's drop
stays, with this reading. Wider partition straps or a denser M8 would lower
the figure, but each costs routing tracks on M5 (the bank's channels) or M6
(the only horizontal layer over the partitions), and neither was tried.

OpenROAD's own solver on the same database
------------------------------------------

To see whether the figure is the item's way of placing a partition's
current, a probe (``runs/probes/top_ir_psm.tcl``) ran OpenROAD's PDNSim on
run 50's final database, with each partition given its own run's power
(37.2 mW a bank, 56.2 mW the context engine), the standard cells' power
from the timer, and bumps on PDNSim's own grid of 48 um with 16 um pads
(close to, but not the same as, the bump map that the item reads)::

    VDD   worst 54.7 mV (7.82%)   average 10.1 mV
    VSS   worst 86.3 mV (12.33%)  average 11.9 mV

PDNSim too puts each partition's current on one node at its middle (its
worst node is u_ctx at 194.19, 130.96 um on both nets), so it is no
independent check of the partitions' share. But the top's own cells, whose
current it spreads over their own rails, drop by up to 45 mV (6.4%) on VDD
in the west strip (``u_classifier`` at x = 16 um) and 53.5 mV (7.6%) on
VSS at x = 25 um, and 8,387 cells drop more than 5% on VSS. So the top
misses its 2.0% in its own logic as well, and the pending row stays a miss
of the design, not a fault of the command. The top's rails and its path
from the M8 and M9 mesh down to them are the next thing to read: in the
spine and the strips a cell's current reaches the mesh only along the top's
own M5 straps (0.12 um wide, a pair every 5.4 um) to the nearest M8 strap of
its net, up to 12 um away, since each net's M8 straps are 24 um apart; the
figures are from run 50's database, whose route was unfinished, and were not
taken again on a later build.

On run 81's placement (``runs/probes/top_grid_psm.tcl``, committed grid,
no wires), PDNSim with the same settings reads 22.2% on VDD and 26.0% on
VSS for 422 mW in all (the standard cells' power from the timer's default
activity, which is higher than sign-off's simulated workload), the worst
cells at the top of the west spine beside the west channel
(``u_distribute/acks[3]`` at 123.1, 146.6 um and ``link_rd_data_q[20]`` at
116.9, 146.9 um). Grids with each net's M8 straps 12 um apart, or with M5
straps of 0.312 um, were tried by rebuilding the grid on that placed
database, and each session stopped after the grid with ORD-2008 (unknown
master term type) before any analysis; the comparison has to be made from
the grid stage, and was not.
