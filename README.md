# dryas-reasm

dryas-reasm is the IPv4 fragment reassembly engine of a NAT64 gateway. It
takes fragments on a 256-bit stream, stores their payload as 64-byte cells in
four buffer banks, merges each fragment into a context of up to four holes,
and sends every complete datagram out translated to IPv6. It is built in ASAP7
at 1.0 GHz as a top level (`reasm_top`) with four hardened cell buffer banks
(`reasm_buf`) and one hardened context engine (`reasm_ctx`), 32 SRAMs in all.

<img src="runs/reasm_top_place.png" width="420" alt="reasm_top after detailed placement">

**Status: not signed off.** The context engine has been rebuilt on the
frozen RTL to GDS and a whole `signoff run` (run 38, SIGNOFF FAIL on four
routing markers, setup, hold and slew). The bank, whose RTL did not change
at freeze, has its first-pass GDS and sign-off run (run 32, SIGNOFF FAIL).
The top has been rebuilt on the frozen RTL through its clock tree (run 37)
and globally routed with 1,475 overflows (run 42). Misses stand in `signoff/pending`.
RTL freeze is declared at commit `fcc74f9` (below). Figures that rest on the
typical-only SRAM view are estimates.

## Targets and results

| target | specification | measured (run) |
|---|---|---|
| clock | 1.0 GHz core, 500 MHz AXI4-Lite | constrained at 1.0 GHz in every run |
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | sign-off: bank -107.8 ps (32), context engine -44.8 ps (38); top after its tree -6.7 ps on `clk` and -142.9 ps on `axi_clk` (37, flow's estimate) |
| hold at FF, 8 ps uncertainty | slack >= 0 | sign-off: bank -24.2 ps (32), context engine -9.1 ps (38); top after its tree -101.2 ps on the AXI side (37, flow's two-corner estimate, not trusted) |
| clock insertion | <= 595 ps (`clk`), <= 714 ps (`axi_clk`), skew <= 100 ps | routed partitions alone at SS: bank 216 to 382 ps (32), context engine 132 to 280 ps (38); top's own registers at a mean of 511.9 ps after its tree, partitions' registers 479 to 536 ps (37, placement estimates); not measured through both levels on routed views |
| SLVT share | <= 35% of cells | bank 6.2% (26), context engine 20.5% (25), top 20.6% (36) |
| outline | rectangle, 1.5:1 | top 392.85 x 261.90 um (1.5000, run 36) |
| starting utilization | 54% buf, 52% ctx | 54.0%, 52.0% |
| top channels | <= 12 um | 12.01 um east of the context engine (36, miss; the floorplan now draws 11.80 um) |
| routing layers | partitions M1-M5, top M1-M7, power M8-M9 | context engine routed on M2-M5 with 4 markers (38); bank 13,229 violations after four passes (32), global route 2,076 overflows with channels by half beat (39); top not routed |
| static IR drop | 1.0% per partition, 2.0% top | bank 2.59% (32, miss), context engine within 1.0% (38); top not run |
| `in_rate` | >= 0.98 | 1.000 (bench, RTL) |
| `out_rate` | >= 0.98 | 0.9957 (bench, RTL) |
| `fragment_cycles` | <= 4.0 | 4.000 (bench, RTL) |
| coverage | >= 90% of lines and branches | top 100% and 99.7% (sign-off coverage check, RTL) |
| size at synthesis | 20,000 a bank, 22,000 ctx, 12,000 top (estimates); top at most 36,000 | bank 8,794 at `STAGE_BEATS` 7; context engine 31,332; top's own logic 46,247 (miss) |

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
(the bank and the top on their synthesized netlists). Items that fail stand
in `signoff/pending` with their figure.

Outside CI, `make gds-LEVEL` builds a level to GDS (the top needs both
partitions' GDS and views), `make signoff` runs every level to GDS and then
the whole sign-off and the project's checks, and `make picture-LEVEL`
writes the layout pictures (it needs ImageMagick's `convert`).

## What is closed and open

Closed:

- Specification, interface and review table (`doc/`), with the second
  review's cases S1 to S5 built and covered by bench runs.
- The whole RTL (`rtl/`): lint clean with Verilator `-Wall`; unit benches
  of the bank, the context engine and both sides of the top pass.
- The top-level bench and reference model (`tb/`, `doc/verification.rst`):
  all 12 runs pass in CI, the mutant check catches 30 of 30 over all
  modules and 20 of 20 in control logic, and coverage of the RTL is 100% of
  lines and 99.7% of branches (in CI). A bench at the bank's own ports
  (`tb/buf`) fills every staging slot.
- `make model` (outside CI): the message model and the cut-down pipeline
  model pass (`doc/model.rst`).
- Constraints by mode and the flow through detailed placement at every
  level, and the stages from the clock tree to GDS (`flow/`,
  `doc/flow.rst`), with the bank's channels kept free of cells and the
  context engine globally routed without overflow.
- Scan stitching by location with a lockup latch where a top chain changes
  clock, and the project's own checks, each seen to fail on a bad input:
  the four-state reset and scan shift simulations (`tb/gate`,
  `doc/gate.rst`), flat timing and clock tree across both levels
  (`doc/flat.rst`), and the floorplan and scan target check. So far they
  have run on netlists written from placed databases only.
- `make signoff`: every level to GDS, the whole sign-off run of each, and
  those checks.
- CI: the function checks with mutants and coverage, the context engine
  through global placement with its floorplan and scan check, and
  `signoff run --early` on every level.

Open:

- The top's first pass: rebuilt on the frozen RTL through its clock tree
  (run 37). Its global route kept 1,475 overflows, 1,354 of them on M6,
  after 30 passes (run 42), and its repair was running when this was
  written. It has
  no detailed route, GDS or whole sign-off run, so the project's flat
  timing, clock tree, gate-level and target checks have not run on final
  netlists. Its placement (run 36) has a 12.01 um channel east of the
  context engine; the floorplan now draws 11.80 um channels, so the top is
  to be placed again.
- Bank routing: detailed routing of the bank does not converge (13,229
  violations after four passes, run 32). Two of three attempts are made.
  Sharing the channels by pin count made global routing worse (run 30).
  Pairing the cell SRAMs by half beat halved the global route's overflow to
  2,076 (run 39) and is now the bank's floorplan, but the bank has not been
  rebuilt with it, so its GDS and sign-off run (run 32) are still of the
  earlier floorplan, and the top's view of the bank will change. The rest
  sits in the east part of the band, beside 4,398 hold buffers in front of
  the staging flops' scan inputs. The bank's LVS, DRC, slew and IR drop
  (2.59%) fail.
- Context engine: four routing markers, each at the lowest read-data pin of
  an SRAM, setup -44.8 ps into the hole merge, hold -9.1 ps on a scan input
  and 16 slew pins (run 38).
- Clock trees: the top now builds its own trunk and taps (run 37, top
  registers at 511.9 ps on placement estimates). The insertion through both
  levels on routed views, and skew, are not measured yet. The copied clock
  gate of the new trunk has not been through sign-off.
- The top's size: 46,247 cells at synthesis against at most 36,000, and
  eight chains of about 1,464 flops against about 1,000 (`signoff/pending`).
- The bank port bench's model was written after the staging RTL had been
  read, so it is not independent of it. One context engine mutant
  (`frag_valid_q` without reset) survives and is argued equivalent in
  `doc/verification.rst`.
- No bench case sends two datagrams whose keys differ only in the
  identification.

RTL freeze: the RTL of commit `fcc74f9` is frozen. Later RTL changes need a
reason from a report, a review or a failing test, written in the commit.
