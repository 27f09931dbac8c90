# dryas-reasm

dryas-reasm is the IPv4 fragment reassembly engine of a NAT64 gateway. It
takes fragments on a 256-bit stream, stores their payload as 64-byte cells in
four buffer banks, merges each fragment into a context of up to four holes,
and sends every complete datagram out translated to IPv6. It is built in ASAP7
at 1.0 GHz as a top level (`reasm_top`) with four hardened cell buffer banks
(`reasm_buf`) and one hardened context engine (`reasm_ctx`), 32 SRAMs in all.

<img src="runs/reasm_top_place.png" width="420" alt="reasm_top after detailed placement">

**Status: not signed off.** The top's RTL was repaired after the freeze for
faults shown at its ports, each with a bench case that fails on the frozen
RTL: minimum datagrams at one fragment every four cycles (the walker's and
translator's job entries went from four to eight), session answers owed
across `rst_n`, a prefix change with a request standing on the port, frames
that end inside their IPv4 header, `CONTROL.enable` at 0 with frames ended
by `in_sop`, RFC 7915's expired TTL and source route options, the
assertion of `rst_n` and of `axi_rst_n`, which are now synchronized on
`clk` before they reach any flip-flop's data input, and IPv4 options,
which are now read in parallel and cost no cycle (4-beat fragments with
one, three and ten options or 40 NOPs ran at 4.0, 5.0, 13.0 and 43.0
cycles a fragment). For timing, the checksum
difference now adds its words two at a time over one more cycle. The
partitions' RTL and netlists did not change. Both partitions were rebuilt
from the committed flow on a new machine and say SIGNOFF PASS in whole
runs again: the bank (run 98) with run 79's figures and the context engine
(run 99) with run 78's (setup +7.49 ps, hold +3.52 ps). The top on the
RTL with every repair (57,197 cells at synthesis) is routed in detail for
the first time (run 110), with 505 markers left after ten passes, 492 of
them in the strip east of the north-east bank, whose rows hold 96% in
cells. Its route repair stopped on flops' scan enable pins that the kept
wires left without access, so it has no final database, and placement now
fills that strip to half at most (run 113). The global router kept under half of M6's
tracks over a hardened block, although the partitions leave M6 free, so
every route of the top had crowded the wires that cross the context engine
into that half: routes took hours, ended with overflow or detours, and
read setup at -485 to -1,052 ps. The top's global routes now count the
partitions as plain masters while the router runs, and run 110 (run
109's tree stage) routed without overflow in 2 min 48 s, with setup at
-173.3 ps (TNS -3,014.2 ps) on the route's parasitics after one repair
round. Earlier changes that runs 100 to 109 found: scan links grouped by
clock net (6,792 hold cells in run 100, 3,635 in run 101), the checksum
tree, hold repair of the divided AXI clock with the fast corner alone, a
placement density of 0.80, the session pins along the north edge, and
repair rounds that legalize only the cells that they add or resize. The top's
earlier layouts (runs 50 to 97) were of the frozen RTL. Misses stand in
`signoff/pending`. Figures that rest on the typical-only SRAM view are
estimates.

## Targets and results

| target | specification | measured (run) |
|---|---|---|
| clock | 1.0 GHz core, 500 MHz AXI4-Lite | constrained at 1.0 GHz in every run |
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | sign-off: bank +40.8 ps (58 and 61, pass; +40.3 ps in 79 and 98), context engine +7.5 ps (78, pass; +7.5 ps in 99, pass; -29.6 ps in 70), top -1,046.4 ps on partition views without wires (50); flat through both levels -1,046.4 ps (50); top at global route on the route's parasitics, not sign-off: -11.8 ps (90), -7.1 ps (93), -199.9 ps (97), all on the frozen RTL; on the repaired RTL after the tree, on placement parasitics: -348.9 ps (100), -76.6 ps (103), -90.6 ps (107, every repair), -348.9 ps (109); at global route after one repair round: -554.4 ps (105), -525.7 ps (108, the round with unchanged cells locked), -485.1 ps after the detours (105), and -173.3 ps (110, the partitions counted as plain masters by the router) |
| hold at FF, 8 ps uncertainty | slack >= 0 | sign-off: bank +5.2 ps (58 and 61, pass; +5.5 ps in 79 and 98), context engine +3.5 ps (78, pass; +3.5 ps in 99, pass; -7.3 ps in 70), top -394.8 ps (50); flat through both levels -311.3 ps (50); top on the repaired RTL after the tree, FF alone, placement parasitics: +10.0 ps (103 and 107) |
| clock insertion | <= 595 ps (`clk`), <= 714 ps (`axi_clk`), skew <= 100 ps | flat through both levels at SS (50): `clk` 485.0 to 1,107.6 ps, skew 622.6 ps; `axi_clk` 483.8 to 491.0 ps, skew 7.3 ps. Partitions alone at SS on their final SPEF, against the plan's 290 ps: bank 158.2 to 216.4 ps, port skew 10.7 ps (58, pass); context engine 169.6 to 315.4 ps (78), port skew 28.9 ps (78, pass) |
| SLVT share | <= 35% of cells | final netlists: bank 6.0% (49), context engine 18.6% (44), top 17.4% (50); not measured again since |
| outline | rectangle, 1.5:1; die area at most 14,720 um² (bank), 25,610 (context engine), 103,400 (top) | top 392.80 x 261.90 um (102,874 um², 1.4998, run 67's floorplan); bank 129.82 x 112.86 um (14,651 um², run 61), context engine 97.90 x 260.28 um (25,482 um², run 64), from sign-off's die figures and the abstracts |
| starting utilization | 54% buf, 52% ctx | 54.0%, 52.0% |
| top channels | <= 12 um | drawn at 11.80 um; the target check finds none over 12 um on run 48's placement, the placement of run 50 (run 36 had 12.01 um) |
| routing layers | partitions M1-M5, top M1-M7, power M8-M9 | bank routed clean, sign-off's routing, DRC and LVS pass (58, 61); context engine clean (64, 70 and 78, sign-off's routing, DRC and LVS pass); top 25,870 after four bounded passes, 25,188 sign-off markers (50); run 90 stopped in its sixteenth pass at 869 markers; run 93 stopped after its seventh at 17,800; run 97 at global route (-199.9 ps); on the repaired RTL, run 110's global route has no overflow, and its detailed route left 505 markers after ten passes (41,835 after the first), 492 of them in the strip east of the north-east bank |
| static IR drop | 1.0% per partition, 2.0% top | bank 0.79% (58), context engine 0.60% (64 and 78); top 10.2% on VDD and 16.0% on VSS at the context engine (50, miss), the top's own worst cell 5.2% and 6.5% (50); on the new grid, PDNSim estimate on run 81's placement, not sign-off: own cells 1.8% and 1.9%, the context engine's node 6.8% and 11.0% (*Top grid, compared*); on run 97's grid (narrower via stacks, 0.312 um M5 straps), on run 93's placement, 1.86% and 1.92% (*Top detailed route*) |
| `in_rate` | >= 0.98 | 1.000 (bench, RTL) |
| `out_rate` | >= 0.98 | 0.9957 (bench, RTL) |
| `fragment_cycles` | <= 4.0 | 4.000 (bench, RTL), and 4.000 for datagrams of two 104-byte or two 96-byte fragments at session latencies of 1 to 16 cycles, and for 4-beat fragments with IPv4 options (IHL 6, 8 and 15, and 15 with 40 NOPs) |
| coverage | >= 90% of lines and branches | top 100% of 1,879 lines and 99.7% of 683 branches (sign-off coverage check, RTL with every repair) |
| size at synthesis | 9,000 a bank, 32,000 ctx, 42,000 top's own logic (planned, the measured sizes of the frozen RTL); sign-off allows 1.5 times | bank 8,794 at `STAGE_BEATS` 7; context engine 31,332; top's own logic 57,197 on the RTL with every repair (run 107; 53,360 with the checksum tree, run 102; 53,371 in run 100; 46,247 on the frozen RTL, where sign-off's size item counted 46,242 and passed, on run 50) |

Runs 58 and 59 were built by the flow of commit `a415abb`, runs 60 and 61
by that of `34cc3ae`, runs 78 and 79 by that of the commit that records
them (the repair stage of *Context engine closure, third round*), run 62 (the physical ECO) by that of `e0af8b2`, runs 83 and 87 (the top's repair rounds at global route, the ECO's three rounds) by that of the commit that records them, run 90 by that of `7036bbc`, run 92 by that of `b4c58e8` (the new grid), run 93 by that of `ebcb0d1` (the best repair round kept), runs 94 to 97 by that of the commit that records them, runs 98 to 100 by that of `9b0d73c`, run 101 by that of `07d5da1`, run 102 by that of `0252e62`, runs 103 and 104 by that of `7bfe092`, run 105 by that of `46e623e` to its tree stage and, for its later global routes, with the stage script of `d851465`, run 106 by that of `e9d60b6`, run 107 by that of `ae7062b` to its tree stage and, for its global route, by that of `6ae46f9`, run 108 by that of `d851465` with the steps timed and by that of `6ae46f9`, run 109 by that of `38988ce`, run 110 by that of `38988ce` to its tree stage (run 109's) and of `f988bb5` from its global route, run 111 by that of `e70d391` (reverted since), run 112 by that of `066ab0a` with an uncommitted change, run 113 by that of `066ab0a` with the change that `8011d09` commits, and
run 50 and earlier by the commits named in `runs/runs.rst`.

## Documents

- `doc/plan.rst`: the specification (function, fragment rules, memories and
  record layouts, partition interfaces, resets).
- `doc/interface.rst`: ports, streams, register map, reset timing and the
  outcome wherever requests meet.
- `doc/design_review.rst`: the review cases and what covers each.
- `doc/ctx.rst`, `doc/buf.rst`, `doc/west.rst`, `doc/east.rst`: the units.
- `doc/flow.rst`: floorplan, power grid, clocking, the stages from the
  clock tree to GDS, and the derived sizes.
- `doc/verification.rst`, `doc/model.rst`: the bench and the Murphi models.
- `doc/gate.rst`, `doc/flat.rst`: the gate-level simulations, and flat
  timing and clock tree across both levels.
- `runs/runs.rst`: every flow run that decided something, with records.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses Verilator, Yosys (with
`read_slang`), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
KLayout for the GDS, Icarus Verilog for the gate-level runs, OpenSTA for
flat timing, and `rumur` from Debian for the Murphi models (`make model`,
outside CI).

## Test command

```
bash .ci/run
```

It runs `make -j4 ci`: the lock check,
`signoff run signoff/reasm_top.toml --only lock,design,bench,mutants,coverage`,
and `make ci-flow`, which takes the context engine through global placement,
runs `flow/check_targets.tcl` on it and `signoff run --early` on every level
(the bank and the top on their synthesized netlists), and the ECO build's
function checks: `make eco-src` applies the patches in `eco/` to a copy,
`eco-lint` lints it, `eco-unit` runs the context engine's patched unit
testbench, and `eco-function` runs
`signoff run signoff/reasm_top_eco.toml --only lock,design,bench,mutants,coverage`.
Items that fail stand in `signoff/pending` with their figure.

Outside CI, `make gds-LEVEL` builds a level to GDS (the top needs both
partitions' GDS and views), `make signoff` runs every level to GDS and then
the whole sign-off and the project's checks, and `make picture-LEVEL`
writes the layout pictures (it needs ImageMagick's `convert`).

## What is closed and open

Closed:

- Specification, interface and review table (`doc/`), with the second
  review's cases S1 to S5 built and covered by bench runs. The interface
  now states the egress gaps inside a frame, when a header of IHL 8 is
  decided, the starting bank after a frame that ends short, unused register
  bits, one AXI transfer at a time, a short TCP datagram's checksum, the
  aging scanner's limit, prefix words as separate changes, the shortest
  `axi_rst_n` and `rst_n` pulses, transfers cut by `rst_n` (none is taken
  after edge 3 of the reset), and valid signals held until taken.
- The whole RTL (`rtl/`): lint clean with Verilator `-Wall`; unit benches
  of the bank, the context engine and both sides of the top pass. The
  top's RTL carries the port repairs listed under Status, each with its
  case in the top bench (`drops`, `long_short`, `rst_reset`, `session`,
  `registers` and `axi_reset` runs) and in the west or east unit bench. The partitions' RTL
  is that of the freeze.
- The top-level bench and reference model (`tb/`, `doc/verification.rst`):
  all 12 runs pass in CI, the mutant check catches 30 of 30 over all
  modules and 20 of 20 in control logic (the `session` run now sends
  protocols 38 and 49, which catch bit 5 of the job's protocol held at 0),
  and coverage of the RTL is 100% of
  lines and 99.7% of branches (in CI). The bench's C++ takes about ten
  minutes to compile, most of it one file, and a local CI run took 52
  minutes on the loaded machine, well over the 20-minute aim. The `order` run goes on with
  datagrams whose keys differ only in the identification, interleaved and
  in one hash set (`doc/verification.rst`). A bench at the bank's own ports
  (`tb/buf`) fills every staging slot.
- `make model` (outside CI): the message model and the cut-down pipeline
  model pass (`doc/model.rst`).
- Constraints by mode and the flow through detailed placement at every
  level, and the stages from the clock tree to GDS (`flow/`,
  `doc/flow.rst`), with the bank's channels kept free of cells and the
  context engine globally routed without overflow.
- Scan stitching by location with a lockup latch where a top chain changes
  clock (at the top, the flops of one clock net are linked first inside
  tiles 20 um tall, which halved the tree stage's hold cells in run 101),
  and the project's own checks, each seen to fail on a bad input:
  the four-state reset and scan shift simulations (`tb/gate`,
  `doc/gate.rst`), flat timing and clock tree across both levels
  (`doc/flat.rst`), and the floorplan and scan target check. The reset and
  scan shift runs pass on the final netlists of every level (runs 44, 49
  and 50), and the target check passes on the final databases of the partitions
  (runs 44 and 49) and of the top (run 50, with the plan's chain length of
  at most 1,500 flops balanced within 2%: 1,459 to 1,464).
- The context engine, signed off (run 78, *Context engine closure, third
  round* in `runs/`, and again as run 99, built from a clean folder on a
  new machine, whose repeated whole run says SIGNOFF PASS with the same
  figures): SIGNOFF PASS, with setup +7.5 ps, hold +3.5 ps at FF,
  port skew 28.9 ps, clock slew 28.8 ps, IR drop 0.60%, and routing, DRC
  and LVS clean, recorded in `runs/signoff.csv`. The repair stage on the
  routed wires now gives the nets it repairs an estimated wire (they had
  none, so repair counted them as free), pads hold with cells sized to the
  setup slack, and keeps setup margins for the reroute.
- The bank, signed off (runs 58 and 61, and again as run 98 from a clean
  folder on a new machine): SIGNOFF PASS, with setup +40.8 ps,
  hold +5.2 ps, clock slew 28.9 ps, port skew 10.7 ps, IR drop 0.79%, and
  routing, DRC and LVS clean (*Partition closure* in `runs/`). The repair
  stage on the routed wires (`flow/route_repair.tcl`) closed its last setup
  and slew misses. The reset and scan shift runs and the target check pass
  on its final netlist and database (3 chains, longest 980 flops, 9.2%
  SLVT).
- The ECO build's function: the overlap rule as `eco/rtl.patch`, with the
  unit testbench and the top testbench and model patched to it. In CI, the
  patched unit testbench passes, and the patched top passes all 15 bench
  runs, 30 of 30 and 20 of 20 mutants, and 100% of lines
  (`doc/eco_overlap.rst`, The ECO build).
- The physical ECO of the context engine, signed off (run 87, *Physical
  ECO, end to end* in `runs/`): `make eco` patches the overlap rule into run
  78's routed database (326 cells of the patch, with only they placed and
  the rest locked) and repairs in three rounds, the first routing every net
  but the clocks again, the second only the nets that changed, the third by
  threshold-voltage swaps alone (`doc/eco_physical.rst`). The whole run of
  `signoff/reasm_ctx_eco.toml` says SIGNOFF PASS (setup +5.3 ps, hold +5.8 ps
  at FF, frozen outline, pins and clock tree, 592 cells added and 8 removed),
  recorded in `runs/signoff.csv`. The same ECO of run 99's engine (run
  104, *Port repairs and the rebuild*) says SIGNOFF PASS in a whole run on
  a copy of the sources with the repaired top (30 items, setup +5.27 ps,
  hold +5.79 ps).
- `make signoff`: every level to GDS, the whole sign-off run of each, and
  those checks.
- CI: the function checks with mutants and coverage, of the frozen build
  and of the ECO build, the context engine through global placement with
  its floorplan and scan check, and `signoff run --early` on every level.

Open:

- The top on the RTL with every repair (runs 100 to 113, *Port repairs and
  the rebuild* in `runs/`), on the bank of run 98 and the engine of run
  99. Run 110 (run 109's tree stage: the session pins along the north
  edge) routed globally without overflow once the router counted the
  partitions as plain masters, and ended the stage at -173.3 ps (TNS
  -3,014.2 ps) on the route's parasitics. Its detailed route fell from
  41,835 markers after the first pass to 505 after the tenth (1 h 44 min
  on 10 threads), 492 of them in the 5.3 um strip east of the north-east
  bank from y 180 um up, whose rows the session ports' buffers and the
  session unit fill to 96%; the clean-up round then stopped on a pin
  without access point (DRT-1231), and the ten-pass route went on to
  route repair. That stage's incremental route stopped three times on a
  flop's scan enable pin whose access points the kept wires block
  (DRT-1231), each time at another flop after the wires around the last
  were taken out, and was stopped, so run 110 has no final database. The
  placer's routability pass now fills that strip to half at most, and run
  113, run 109 placed again so, held it at 64% at global route with setup
  at -163.4 ps (TNS -3,524.8 ps); its detailed route was started when this
  was written. The paths that miss are in the session unit. The
  worst input paths from `sess_rsp_data` carry hold delay cells, because
  at FF the session registers are clocked 104 ps after the register that
  the port delays count from (3 ps at SS): the tree's branch to the east
  spine runs through repeaters on long wires, whose delay hardly falls at
  FF, and sign-off holds port registers to 30 ps of the mean at every
  corner. Run 111, run 109 from global placement with the buffers that
  synthesis left on module ports removed, routed globally without overflow
  but at -325.3 ps, and the flow keeps them. The route
  repair stage's hold repair leaves the divided clock's checks out and has
  no pass with FF alone yet. The target check (`make check-reasm_top`)
  fails on run 107's placement on the scan chains alone: 8 chains of up to
  1,706 flops against the plan's 1,500, since the repairs took the top to
  13,643 flops. The top's sign-off, the flat timing and clock-tree checks,
  the budget check and the top on the ECO's engine all wait for its routed
  database.
- The top on the frozen RTL, from its first pass (run 50, *First top GDS*
  in `runs/`) to run 97. Run 50 was routed with four bounded detailed-route passes on run 43's bank, 25,870 violations
  left, GDS written. Sign-off fails on routing (25,188 markers, most in the
  east spine), DRC (5,386 markers on a fifth of the die), slack (setup -1,046.4 ps, hold -394.8 ps at FF), slew (3,717
  pins at SS) and IR drop (10.2% and 16.0% at the context engine). Its
  lvs item ran out of the machine's 48 GB twice and has no result
  (`tool:` row in `signoff/pending`), so the whole run was taken in parts.
  It has not been tried again with the installed sign-off (1.6d), because
  no GDS of the top has been built on this machine yet.
  Flat timing and the clock-tree check fail (`clk` insertion up to
  1,107.6 ps, skew 622.6 ps). The top was balanced to partition latencies
  and timed on partition views that had no wires, which the flow now fixes
  by reading the SPEF back. Rebuilt through its tree on the corrected views
  and run 49's bank (run 51), the partitions land 26 to 85 ps after the
  top's registers and the context engine's at 602.5 ps, because the
  partitions' own insertion (372.8 and 410.0 ps mean at SS) is well over
  the plan's 290 ps. Its global route kept 70 overflows (65 in run 48).
  Rebuilt on the level-by-level trees (run 56, on run 52's bank and run
  55's context engine), its registers land at 444.0 ps and the partitions'
  at 414.0 to 461.7 ps on placement estimates, with 45 overflows at global
  route, but setup on global-route parasitics is -1,598.7 ps: one branch
  buffer of the top's tree drives eight loads over up to 320 um (106 fF).
  In run 59 the top's tree got repeaters on every wire over 60 um, and
  global routing kept one overflow, but setup on global-route parasitics
  is still -1,300.2 ps, now on long data wires between the top's west and
  east halves, which cross the context engine on M6 (one wire buffer there
  drives 155 fF with 1,467 ps). Those wires detour on M7 over the
  context engine, up to five times their box. With 30% of the nets routed
  first as critical ones, run 59's tree stage routed without overflow, and
  repair on that route's parasitics took setup to -30.2 ps. Run 67 rebuilt
  the top on the bank of run 61 and the engine of run 64 with that flow:
  its global route kept 2 overflows, and setup was -1,380.8 ps before
  repair. Run 72 (the default rule on M6 and 60 congestion passes) routed
  without overflow, but its repair on the global route's parasitics had
  not ended after more than two hours: every repeater makes the router
  route its dirty nets again (*Top global route and repair* in `runs/`).
  The top's stage now writes the route's parasitics out and repairs on them
  read back, which takes minutes, in up to four rounds each followed by an
  incremental route, with the buffers kept (removing one crashed the router
  in run 82). Run 81 rebuilt the top on the signed-off bank of run 79 and
  engine of run 78 in one build folder; its route has no overflow, and the
  rounds (run 83) took setup from -1,779.2 ps to -310.3 ps (TNS -5,332.3 ps,
  hold -38.4 ps). What is left is on wires that cross the context engine:
  the router detours crossings far above or below the spine (one wire
  buffer drives 139 to 152 fF, about 750 um, for a crossing of about
  100 um), and repair, buffering on the placement's Steiner trees, does not
  see them as long. Moving the walker's cells that the placer had put west
  of the engine removed a double crossing but ended worse after the rounds
  (run 86, -434.5 ps), so it stays a probe. The cause was the router's:
  two-pin crossings whose pins lie at one height ran up to 600 um on M7,
  and routed again once the rounds had settled the route, in a session of
  their own, 453 such nets came back at about their box and setup on the
  route's parasitics went to -11.8 ps (TNS -58.8 ps, hold -38.4 ps; run 90).
  Run 85 had routed run 83's detoured route in detail (464 violations at its
  seventeenth pass) and was stopped for it. Run 90's detailed route, to the
  router's end, was stopped in its sixteenth pass (864 and 869 markers after
  passes 14 and 15, 4 h 10 min on 12 threads); the top's repair stage on the
  routed wires now routes only the nets that it changes, on wires extracted
  in a session of their own, and the final stage and GDS follow in the same
  chain. The top's IR drop misses in its own logic too, not only where the
  ir item puts a partition's current: OpenROAD's PDNSim on run 50's final
  top puts up to 6.4% (VDD) and 7.6% (VSS) on the top's own cells in the
  west strip (*Top IR drop, read*). Grids compared on run 81's placement
  with PDNSim, fed at the bumps and with the kit's M8 and M9 resistance, put
  the top's own worst cell at 5.6% and 6.4% on the old grid (sign-off read
  5.2% and 6.5% in run 50) and at 1.8% and 1.9% with each net's M8 and M9
  straps 12 um apart and 0.216 um M5 straps (*Top grid, compared*; the
  straps are now 0.312 um, below). Run 90 keeps the old grid. Run 92, the top again from
  its grid stage on the new one, routes globally without overflow, but its
  setup after the repair rounds and detours is -477.7 ps (run 90: -11.8 ps),
  on a few long reset fan-out wires; it is not routed in detail. The rounds
  now keep the best round's route, and run 93, the rounds again from run
  92's saved first route, reached -7.1 ps (TNS -68.3 ps, hold -81.4 ps, no
  overflow) after 535 detours. Its detailed route was stopped after seven
  passes at 17,800 markers, twice run 90's, 64% of them beside the M5
  straps, whose via stacks had M4 pads as wide as the straps; the stacks
  are now two of the technology's cuts a layer on 0.312 um straps, and run
  97 builds the top again on them (*Top detailed route*). The
  ir item's node for the context engine's whole current stays above 2% on
  every grid tried (3.7% to 11.0% in the probe).
- The context engine's tree: its latest register is at 315.4 ps at SS
  against the plan's 290 ps (run 78), after four attempts on the tree
  (`signoff/pending`, `clock_tree_reasm_ctx`).
- The late change (overlap rule, drop code 7 `overlap_datagram`) is
  specified for the ECO build in `doc/plan.rst`, `doc/interface.rst` and
  `doc/eco_overlap.rst`, and both Murphi models check it beside today's
  rule (`make model`, four runs, no error). A paper review of the rule
  found eight faults (T1 to T8 in `doc/design_review.rst`), each fixed in
  the documents. The RTL, unit testbench and top testbench changes are
  patches in `eco/`, and the context engine's physical ECO is signed off
  (both closed, above). The control mutant that survived in run 68 (a
  no-descriptor drop reported as code 1 instead of 3) is caught by a
  no-descriptor case in the ECO build's `drops` run; the other survivor,
  `frag_valid_q` without reset, is equivalent at every legal input and is
  listed in `doc/eco_overlap.rst`. The top on the ECO's engine is
  `make eco-top` (`flow/eco_top.tcl`): the frozen top's database, netlist
  and wires kept, timed on the ECO engine's views once its abstract is
  checked to have the frozen engine's size and pins, and streamed with the
  ECO engine's GDS; `signoff/reasm_top_eco.toml` now has its physical part
  (a `[frozen]` table on the frozen top's final database, goals of nothing
  added, moved or routed again) and takes the top's common settings from
  `signoff/reasm_top.common.toml`. Neither has run on a routed top yet.
  Still to come: release 1.0.
  `make signoff` runs the ECO and its sign-off after the frozen levels.
  Open questions are listed in `doc/eco_overlap.rst` (Choices made in the
  rule), and the ECO build's test gaps in its section The ECO build.
- Hand-off and budgets: `make handoff` writes every level's views with a
  manifest and refuses views that their sign-off run did not judge (the
  context engine and the top go out as the ECO build); it was
  run on run 61's bank only, since the ECO's engine and the top are not
  signed off. `make view-check-reasm_buf`, `view-check-reasm_ctx` and
  `budget-check`, which `make signoff` now runs, compare the partitions' views with timing of their final
  netlists (bank of run 61 and engine of run 60 within 3.0 ps at SS and
  FF) and the top's timing at every partition pin with the partitions' own
  budgets, which fails on run 59's global route at both corners, most of
  it on output hold (`doc/flat.rst`, Views and budgets). `doc/integration.rst`
  gives the chip team's notes, with the top's figures from unfinished runs.
- The bank port bench's model was written after the staging RTL had been
  read, so it is not independent of it. One context engine mutant
  (`frag_valid_q` without reset) survives and is argued equivalent in
  `doc/verification.rst`.

RTL freeze: the RTL of commit `fcc74f9` is frozen. Later RTL changes need a
reason from a report, a review or a failing test, written in the commit.
