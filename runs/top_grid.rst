Top grid, compared
==================

*Top IR drop, read* found that the top misses its 2.0% in its own cells, not
only where the ir item puts a partition's current. This record compares
grids for the top on run 81's placement with OpenROAD's PDNSim, picks one,
and starts the top again from its grid stage with it (run 92). Run 90, on
the old grid, goes on to sign-off as it is.

How the grids were judged
-------------------------

``runs/probes/top_grid_variants.tcl`` rebuilds the top's grid on run 81's
placed database in a session without timing (``STEP=grid``), then runs
PDNSim in a session of its own (``STEP=ir``). Its settings for this record:

- ``PADS``: the M9 straps are plain wires and the supply enters at bump
  pads only, each the 16 um of strap under a bump, on the plan of
  ``flow/bumps.py`` (each rail's bumps 48 um apart both ways, VSS half a
  pitch off in both). Fed at every strap instead, the drops were lower by a
  quarter, since the current then never runs along M9.
- ``KIT_RC``: M8 and M9 at 0.401 ohm a square, the figure sign-off counts
  (*signoff help closing*: M9 is thin), not the extraction rules' 8.4e-3.
  The lower layers keep the technology LEF's.
- Each partition draws its own run's power at one node, as the ir item does
  (37.2 mW a bank, 56.2 mW the context engine); the top's own cells draw the
  timer's default activity, 217 mW, about six times sign-off's workload
  (37.3 mW of 242.5 mW in run 50's power item).
- ``OWN``: the same run with the partitions at zero. The grid is linear, so
  ``runs/probes/top_grid_drop.py`` takes the partitions' share at each node
  as the difference of the two runs and adds the top's own share scaled by
  0.172 (37.3 / 217), for the drop at sign-off's workload.

Check of the method: on the committed grid it reads 5.6% (VDD) and 6.4%
(VSS) for the top's worst own cell, where sign-off's run 50 read 5.2% and
6.5% on its final database (``ir/VDD.voltage.csv`` and ``VSS.voltage.csv``
of that run, the cells that are not partitions). Its partition nodes read
14.1% and 15.7% for the context engine, against sign-off's 10.2% and 16.0%.
The rebuilt committed grid has 16 VDD straps on M9 where the database of
run 81 has 17, so its VDD figure at the die's east edge is a little high.

Grids compared
--------------

M5 straps (width at a 5.4 um pair pitch, or 0.12 um at 2.7 um), each net's
M8 straps (width and pitch), each net's M9 straps (1.6 um at the pitch
given; "pairs" keeps VSS and VDD 1.6 um apart, as the committed grid does,
so that the bump map keeps its places), and the most rows of cuts in a via
stack from M5 to M8 (top / partitions; all = as many as fit). Drops at
sign-off's workload, in % of 0.7 V:

.. list-table::
   :header-rows: 1

   * - grid
     - M5
     - M8
     - M9
     - rows
     - own VDD
     - own VSS
     - context engine VDD / VSS
   * - base (committed)
     - 0.12
     - 1.6 at 24
     - 24
     - all / all
     - 5.62
     - 6.41
     - 14.1 / 15.7
   * - n6m9w
     - 0.216
     - 0.4 at 6
     - 12
     - all / all
     - 2.84
     - 2.59
     - 8.1 / 6.7
   * - m8x2m9w
     - 0.216
     - 1.6 at 12
     - 12
     - all / all
     - 2.23
     - 1.93
     - 3.6 / 9.1
   * - f12
     - 0.216
     - 1.6 at 12
     - 12, pairs
     - all / all
     - 1.84
     - 1.93
     - 3.7 / 9.1
   * - f6
     - 0.216
     - 0.8 at 6
     - 12, pairs
     - all / all
     - 1.54
     - 2.04
     - 6.5 / 4.6
   * - f12x
     - 0.12 at 2.7
     - 1.6 at 12
     - 12, pairs
     - all / all
     - 1.70
     - 1.77
     - 3.7 / 9.1
   * - f6x
     - 0.12 at 2.7
     - 0.8 at 6
     - 12, pairs
     - all / all
     - 1.41
     - 1.98
     - 6.5 / 4.6
   * - g2
     - 0.216
     - 1.6 at 12
     - 12, pairs
     - 2 / all
     - 2.21
     - 2.27
     - 3.7 / 9.1
   * - g2p
     - 0.216
     - 1.6 at 12
     - 12, pairs
     - 2 / 4
     - 2.22
     - 2.26
     - 6.8 / 11.0
   * - f12p4 (run 92)
     - 0.216
     - 1.6 at 12
     - 12, pairs
     - all / 4
     - 1.83
     - 1.92
     - 6.8 / 11.0
   * - f12r8p4
     - 0.216
     - 1.6 at 12
     - 12, pairs
     - 8 / 4
     - 1.93
     - 2.00
     - 6.8 / 11.0

What the figures say:

- The committed grid's drop is in the M5 straps and the M8 between M9
  straps: each net's M8 straps 12 um apart and its M9 straps 12 um apart
  take the top's own worst from 5.6% to under 2%. Narrow M8 straps (0.4 um
  at 6 um, n6m9w) are too resistive at 0.4 ohm a square.
- M9 in pairs (as committed) beats M9 evenly spaced: the bumps stay on the
  straps of the committed plan, 45 on VDD and 40 on VSS, with a column at
  each of the die's east and west edges, which the evenly spaced straps lost.
- Every grid leaves the worst own cells in the channels beside a partition's
  edge (``init_all`` at 144.4, 127.4 um beside the context engine, and
  ``free_cell_q[6]`` at 137.5, 149.9 um by the north-west bank), where the
  top's M5 straps end at the partition's halo.
- The context engine's node is where the ir item puts its whole 80 mA. No
  grid here brings it near 2%: the node lies on the engine's own 0.12 um M5
  straps, and a VDD and a VSS strap on M8 cannot both cross its row. The
  partitions' own runs, with their current spread over their cells, pass
  their 1.0% (*Context engine closure, third round*, *Partition closure*).

Routing cost: each stack from M5 to M8 puts a pad on M6 and M7 as tall as
the M8 strap, and the top's horizontal tracks over the partitions are on M6.
In the grid databases, f12 has 1,242 stacks a net on the partitions' pins
with M6 pads 1.5 um tall (twice as many as the committed grid); with four
rows (f12p4) they are 0.27 to 0.29 um tall, which blocks less M6 over the
partitions than the committed grid did. Over the top's own cells the 252
stacks a net keep their full height, since two rows there (g2) cost 0.4
points of drop. Limiting the partitions' stacks raises their one-node
figure (the context engine from 3.7 / 9.1% to 6.8 / 11.0%), which the ir
item reads either way above 2%; the current of a real partition spreads
over 1,242 stacks a net of 4 cuts on each via layer.

Runs
----

- Run 91: run 81's floorplan with grid n6m9w (before the kit's M8 and M9
  resistance was used), through its first global route: no overflow, setup
  -1,180.8 ps, hold -54.2 ps on the route's parasitics (run 81: -1,779.2 ps).
  Stopped at the first repair round once the comparison above favoured wide
  M8 straps.
- Run 92: run 81's floorplan with grid f12p4 (``flow/reasm_top/pdn.tcl``
  as now committed), through global route, repair rounds and the detours,
  with 3 threads beside run 90's detailed route. The route has no overflow,
  but setup on its parasitics is far from run 90's::

      first route     -1,820.6 ps   TNS -269,232.1 ps   hold -84.8 ps
      round 1           -627.0 ps   TNS  -78,079.8 ps
      round 2           -433.9 ps   TNS  -31,876.9 ps
      round 3           -736.1 ps   TNS  -39,667.3 ps
      894 detours       -477.7 ps   TNS  -27,168.3 ps   hold -82.1 ps

  (run 90 on the old grid: -1,779.2, -355.1, -292.2, -310.3, then -11.8 ps
  after 453 detours). Twice as many nets came out detoured. The worst paths
  all start at ``u_reset/part_rst_n[0]`` and run through a few wires of the
  reset's fan-out: one buffer's input wire takes 518.9 ps for a 1.5 fF load
  (``wire1683``), another 722.5 ps (``wire983``), and five AND gates behind
  ``wire1626`` (53 fF) take 265 to 290 ps each. These are wires the detour
  step leaves (under 2.5 times their box, or shorter than 50 um) on a route
  whose M6 has less room over the top's own cells, where the grid's stacks
  from M5 to M8 now stand 12 um apart at their full 1.6 um height. Whether
  the stacks or the detour threshold is the cause is not yet read. The
  global router does not count the stacks at all: its resource table gives
  M6 and M7 no reduction on either grid, and M3 and M5 3.5% and 3.0% less
  than run 86's (the wider M5 straps). A probe of the detour step with a
  lower bar (guides over 2.0 times the box, boxes from 30 um) on run 92's
  rounds routed 1,233 nets again and gave -421.1 ps (TNS -17,865.2 ps), so
  the threshold is not the main cause either: net8226, which the worst paths
  cross, has 8 pins and guides 2.8 times its box after the detours. Run 92
  is not routed in detail, and its grid is not yet shown to route.

The bump map does not change: ``flow/bumps.py`` now reads 33 straps a rail
at a 12 um pitch and puts a bump on every fourth, and writes the same feed
points into ``signoff/reasm_top.toml`` as before.
