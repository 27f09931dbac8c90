# dryas-reasm

dryas-reasm is the IPv4 fragment reassembly engine of a NAT64 gateway. It
takes fragments on a 256-bit stream, stores their payload as 64-byte cells in
four buffer banks, merges each fragment into a context of up to four holes,
and sends every complete datagram out translated to IPv6. It is built in ASAP7
at 1.0 GHz as a top level (`reasm_top`) with four hardened cell buffer banks
(`reasm_buf`) and one hardened context engine (`reasm_ctx`), 32 SRAMs in all.

<img src="runs/reasm_top_place.png" width="420" alt="reasm_top after detailed placement">

**Status: not signed off.** The partitions have been through the first full
pass to GDS and a whole `signoff run` each (runs 32 and 33, both SIGNOFF
FAIL, misses in `signoff/pending`). The top has been taken through its
clock tree and global routing only (runs 31 and 34). RTL freeze is declared
at commit `fcc74f9` (below). Figures that rest on the typical-only SRAM
view are estimates.

## Targets and results

| target | specification | measured (run) |
|---|---|---|
| clock | 1.0 GHz core, 500 MHz AXI4-Lite | constrained at 1.0 GHz in every run |
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | sign-off: bank -107.8 ps (32), context engine -29.1 ps (33); top after its tree -175.0 ps (31) |
| hold at FF, 8 ps uncertainty | slack >= 0 | sign-off: bank -24.2 ps (32), context engine -2.3 ps (33); top after its tree -282.7 ps (31) |
| clock insertion | <= 595 ps (`clk`), <= 714 ps (`axi_clk`), skew <= 100 ps | inside the partitions alone at SS: bank 346 to 513 ps, context engine 348 to 432 ps (25, 26); top not measured on routed views |
| SLVT share | <= 35% of cells | bank 6.2% (26), context engine 20.5% (25), top 20.4% (15) |
| outline | rectangle, 1.5:1 | top 392.74 x 261.90 um (1.4996) |
| starting utilization | 54% buf, 52% ctx | 54.0%, 52.0% |
| top channels | <= 12 um | 11.97 and 11.99 um |
| routing layers | partitions M1-M5, top M1-M7, power M8-M9 | partitions globally routed on M2-M5: bank 4,003 overflows (26), context engine none (25); detailed routing not finished |
| static IR drop | 1.0% per partition, 2.0% top | bank 2.59% (miss), context engine within 1.0% (32, 33); top not run |
| `in_rate` | >= 0.98 | 1.000 (bench, RTL) |
| `out_rate` | >= 0.98 | 0.9957 (bench, RTL) |
| `fragment_cycles` | <= 4.0 | 4.000 (bench, RTL) |
| coverage | >= 90% of lines and branches | top 100% and 99.7% (sign-off coverage check, RTL) |
| size at synthesis | 20,000 a bank, 22,000 ctx, 12,000 top (estimates); top at most 36,000 | bank 8,794 at `STAGE_BEATS` 7; context engine 31,968; top's own logic 46,215 (miss) |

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

- The top's first pass: its global route (536 overflows, run 34) was
  stopped in repair, so it has no detailed route, GDS or whole sign-off run,
  and the project's flat timing, clock tree, gate-level and target checks
  have not run on final netlists.
- Bank routing: detailed routing of the bank does not converge (13,229
  violations after four passes, run 32), because the band under the SRAMs
  lacks horizontal capacity; sharing the channels by pin count made global
  routing worse (run 30). Its LVS, DRC, slew and IR drop (2.59%) fail.
- Context engine: 25 routing markers at SRAM pins, 4 LVS shorts, 92 slew
  pins and small setup and hold misses (run 33).
- Clock trees: the top's own tree is about 700 ps at SS, over the 595 ps
  limit, and every branch is delayed to it; the partitions' trees came out
  at 216 to 382 ps (bank) and 204 to 296 ps (context engine) once routed.
- The top's size: 46,215 cells at synthesis against at most 36,000, and
  eight chains of about 1,466 flops against about 1,000 (`signoff/pending`).
- The bank port bench's model was written after the staging RTL had been
  read, so it is not independent of it. One context engine mutant
  (`frag_valid_q` without reset) survives and is argued equivalent in
  `doc/verification.rst`.
- The first pass ran on the trial netlist; every level is to be rebuilt on
  the frozen RTL.

RTL freeze: the RTL of commit `fcc74f9` is frozen. Later RTL changes need a
reason from a report, a review or a failing test, written in the commit.
