# dryas-reasm

dryas-reasm is the IPv4 fragment reassembly engine of a NAT64 gateway. It
takes fragments on a 256-bit stream, stores their payload as 64-byte cells in
four buffer banks, merges each fragment into a context of up to four holes,
and sends every complete datagram out translated to IPv6. It is built in ASAP7
at 1.0 GHz as a top level (`reasm_top`) with four hardened cell buffer banks
(`reasm_buf`) and one hardened context engine (`reasm_ctx`), 32 SRAMs in all.

<img src="runs/reasm_top_place.png" width="420" alt="reasm_top after detailed placement">

**Status: not signed off.** The bank (run 114), the context engine (run
115) and the context engine's ECO (run 117) say SIGNOFF PASS. The top's
RTL was repaired after the freeze for faults seen at its ports, each with
a bench case that fails on the frozen RTL (*Port repairs and the rebuild*
in `runs/`). The top on that RTL has not reached a final database. The
last finished layout of the top is run 50, recorded in `3b66024`, on the
frozen RTL of `fcc74f9`. It holds none of the repairs, and its sign-off
fails on routing, DRC, slack, slew, port skew and IR drop. Misses stand in
`signoff/pending`. Figures that rest on the typical-only SRAM view are
estimates. `runs/runs.rst` names the flow commit of every run from run 58
on that was tagged with one.

The top on the RTL with every repair is run 116, built from synthesis
(57,197 cells) on the bank of run 114 and the engine of run 115. Its
global route has no overflow, and setup on the route's parasitics is
-106.0 ps (TNS -2,323.6 ps) after one repair round, worst in the session
unit's checksum difference. Four detailed-route passes left 8,934 markers,
70% of them at the north end of the east spine, between the context
engine and the north-east bank, whose rows hold 95% in cells, four
fifths of them the session unit's.
The route repair stage read setup at -157.6 ps on that route's extraction
and routes every net again. That route had 760 markers after its fifteenth
pass and was still running when this was written, so run 116 has no final
database. The tree stage now gives scan inputs that share a net with
functional logic a hold cell of their own, which took the same placement
to -83.1 ps at global route (run 119).

## Targets and results

| target | specification | measured (run) |
|---|---|---|
| clock | 1.0 GHz core, 500 MHz AXI4-Lite | constrained so in every run |
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | sign-off: bank +40.3 ps (114), context engine +7.5 ps (115), its ECO +5.3 ps (117); top not signed off: -106.0 ps at global route (116; -83.1 ps in 119) and -157.6 ps on the four-pass route's wires before route repair (116); last finished top -1,046.4 ps (50, frozen RTL) |
| hold at FF, 8 ps uncertainty | slack >= 0 | sign-off: bank +5.5 ps (114), context engine +3.5 ps (115), its ECO +5.8 ps (117); last finished top -394.8 ps (50) |
| clock insertion | <= 595 ps (`clk`), <= 714 ps (`axi_clk`), skew <= 100 ps | flat through both levels at SS on the last finished top (50): `clk` 485.0 to 1,107.6 ps, skew 622.6 ps; `axi_clk` 483.8 to 491.0 ps. Partitions alone at SS against the plan's 290 ps: bank 158.2 to 216.4 ps (58), context engine 169.6 to 315.4 ps (78, miss) |
| SLVT share | <= 35% of cells | bank 6.0% (49) and context engine 18.6% (44) on their final netlists; top 20.9% at placement (116) |
| outline | rectangle, 1.5:1; at most 14,720 um² (bank), 25,610 (context engine), 103,400 (top) | bank 129.82 x 112.86 um (14,651 um²), context engine 97.90 x 260.28 um (25,482 um²), top 392.80 x 261.90 um (102,874 um²) |
| starting utilization | 54% bank, 52% context engine | 54.0%, 52.0% |
| top channels | <= 12 um | 11.80 um as drawn |
| routing layers | partitions M1-M5, top M1-M7, power M8-M9 | partitions routed clean (114, 115); top: no overflow at global route, 8,934 markers after four detailed-route passes and 760 after fifteen passes of the route repair's route, still running (116); last finished top 25,188 markers (50) |
| static IR drop | 1.0% per partition, 2.0% top | bank 0.79% (58), context engine 0.60% (78); last finished top 10.2% on VDD and 16.0% on VSS at the context engine (50, miss) |
| `in_rate`, `out_rate` | >= 0.98 | 1.000 and 0.9957 (bench, RTL) |
| `fragment_cycles` | <= 4.0 | 4.000 (bench, RTL), also for two-fragment datagrams of 104 and 96 bytes at session latencies of 1 to 16 cycles and for 4-beat fragments with IPv4 options |
| coverage | >= 90% of lines and branches | 100% of 1,879 lines and 99.7% of 683 branches (RTL with every repair) |
| size at synthesis | 9,000 a bank, 32,000 context engine, 42,000 top's own logic; sign-off allows 1.5 times | bank 8,794, context engine 31,332, top's own logic 57,197 (RTL with every repair) |
| scan chains | 8 at the top, at most 1,500 flops each | 8 chains of 1,701 to 1,706 flops (13,643 flops, miss) |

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

- Specification, interface and review table (`doc/`).
- The RTL (`rtl/`), lint clean with Verilator `-Wall`, with the top's port
  repairs. The partitions' RTL is that of the freeze.
- The top-level bench and reference model (`tb/`): 15 bench items, 30 of
  30 and 20 of 20 mutants, coverage as above, in CI. The bench's C++ takes
  about ten minutes to compile, and a local CI run takes 34 to 55 minutes,
  well over the 20-minute aim.
- The bank and the context engine, signed off on this machine (runs 114
  and 115), and the context engine's ECO (run 117).
- Scan stitching with lockup latches, and the project's own checks, each
  seen to fail on a bad input: the four-state reset and scan shift
  simulations (`tb/gate`), flat timing and clock tree across both levels,
  and the floorplan and scan target check.
- The ECO build's function (`eco/`, `doc/eco_overlap.rst`) in CI.

Open:

- The top on the RTL with every repair (run 116, above): its route repair,
  final stage, GDS and sign-off. The session unit crowds the north end of
  the east spine, where most markers lie, and its checksum difference
  misses setup by about 100 ps at global route.
- The top on the ECO's engine (`make eco-top`), its sign-off, flat timing,
  the clock-tree check, the budget check and the hand-off views all wait
  for a final top.
- The context engine's own tree reaches 315.4 ps against the plan's 290 ps
  (`signoff/pending`).
- The top's 8 scan chains hold 1,701 to 1,706 flops against 1,500, because
  the repairs took the top to 13,643 flops and the plan fixes the chains
  and their ports.
- The top's lvs item has no result: it ran out of memory on run 50, and no
  top GDS of the repaired RTL exists yet (`tool:` row).
- The bank port bench's model was written after the staging RTL had been
  read, so it is not independent of it. One context engine mutant
  (`frag_valid_q` without reset) survives and is argued equivalent in
  `doc/verification.rst`.

RTL freeze: the RTL of commit `fcc74f9` is frozen. Later RTL changes need a
reason from a report, a review or a failing test, written in the commit.
