# dryas-reasm

dryas-reasm is the IPv4 fragment reassembly engine of a NAT64 gateway. It
takes fragments on a 256-bit stream, stores their payload as 64-byte cells in
four buffer banks, merges each fragment into a context of up to four holes,
and sends every complete datagram out translated to IPv6. It is built in ASAP7
at 1.0 GHz as a top level (`reasm_top`) with four hardened cell buffer banks
(`reasm_buf`) and one hardened context engine (`reasm_ctx`), 32 SRAMs in all.

<img src="runs/reasm_top_place.png" width="420" alt="reasm_top after detailed placement">

**Status: not signed off.** Every level is synthesized and placed at full
size (runs 6, 14 and 15 in `runs/runs.rst`). Nothing is routed yet. The
figures below are from placement parasitics at SS with ideal clocks and a
typical-only SRAM view, so they are estimates.

## Targets and results

| target | specification | measured (run) |
|---|---|---|
| clock | 1.0 GHz core, 500 MHz AXI4-Lite | constrained at 1.0 GHz in every run |
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | placed WNS: bank +96.6 ps (14), context engine +4.5 ps (6), top -33.3 ps (15) |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | SS before repair: +10.9, +11.0, +11.8 ps; FF not run |
| clock insertion | <= 595 ps (`clk`), <= 714 ps (`axi_clk`), skew <= 100 ps | no clock tree yet |
| SLVT share | <= 35% of cells | bank 18%, context engine 20.6%, top 20.4% |
| outline | rectangle, 1.5:1 | top 392.74 x 261.90 um (1.4996) |
| starting utilization | 54% buf, 52% ctx | 54.0%, 52.0% |
| top channels | <= 12 um | 11.95 and 11.99 um |
| routing layers | partitions M1-M5, top M1-M7, power M8-M9 | set in the flow; not routed |
| static IR drop | 1.0% per partition, 2.0% top | not run |
| `in_rate` | >= 0.98 | 1.000 (bench, RTL) |
| `out_rate` | >= 0.98 | 0.9957 (bench, RTL) |
| `fragment_cycles` | <= 4.0 | 4.000 (bench, RTL) |
| size at synthesis | 20,000 a bank, 22,000 ctx, 12,000 top (estimates); top at most 36,000 | bank 8,794 at `STAGE_BEATS` 7; context engine 31,968; top's own logic 46,215 (miss) |

## Documents

- `doc/plan.rst`: the specification (function, fragment rules, memories and
  record layouts, partition interfaces, resets).
- `doc/interface.rst`: ports, streams, register map, reset timing and the
  outcome wherever requests meet.
- `doc/design_review.rst`: the review cases and what covers each.
- `doc/ctx.rst`, `doc/buf.rst`, `doc/west.rst`, `doc/east.rst`: the units.
- `doc/flow.rst`: floorplan, power grid, clocking and the derived sizes.
- `doc/verification.rst`, `doc/model.rst`: the bench and the Murphi models.
- `runs/runs.rst`: every flow run that decided something, with records.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses Verilator, Yosys (with
`read_slang`), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
and
`rumur` from Debian for the Murphi models (`make model`, outside CI).

## Test command

```
bash .ci/run
```

It runs `make -j4 ci`: the lock check,
`signoff run signoff/reasm_top.toml --only lock,design,bench,mutants`, and
`make ci-flow`, which takes the context engine through global placement,
runs `flow/check_targets.tcl` on it and `signoff run --early` on every level
(the bank and the top on their synthesized netlists). Items that fail stand
in `signoff/pending` with their figure. The placed bank and top come from
`make place-reasm_top` outside CI. The layout pictures come from
`make picture-LEVEL`, which needs ImageMagick's `convert`.

## What is closed and open

Closed:

- Specification, interface and review table (`doc/`), with the second
  review's cases S1 to S5 built and covered by bench runs.
- The whole RTL (`rtl/`): lint clean with Verilator `-Wall`; unit benches
  of the bank, the context engine and both sides of the top pass.
- The top-level bench and reference model (`tb/`, `doc/verification.rst`):
  all 12 runs pass in CI in about 15 s of simulation, and the mutant check
  passes (29 of 30 caught over all modules, 20 of 20 in control logic).
- `make model` (outside CI): the message model and the cut-down pipeline
  model pass (`doc/model.rst`).
- Constraints by mode and the flow through detailed placement at every
  level (`constraints/`, `flow/`, `doc/flow.rst`, `runs/`), with
  `STAGE_BEATS` set to 7 from the measured counts.
- CI: the function checks with mutants, the context engine through global
  placement with its floorplan and scan check, and `signoff run --early` on
  every level (about 16 minutes).

Open:

- The top's size: 46,215 cells at synthesis against at most 36,000, and
  11,723 scan flops, which make eight chains of 1,466 against about 1,000
  (both in `signoff/pending`).
- The bank does not route as placed: a trial global route at `STAGE_BEATS`
  6 ended with 14,782 overflows, mostly on M2 between the SRAM pairs.
- The one remaining mutant survivor (a session entry's `looked` flag) needs
  the prefix rule that the interface now states; no test for it yet.
- Everything of the first full pass: scan stitching and the shift
  simulation, clock trees, routing, GDS, power and IR drop, flat timing,
  coverage, and a whole `signoff run` on each level.
