# dryas-reasm

dryas-reasm is the IPv4 fragment reassembly engine of a NAT64 gateway. It
takes fragments on a 256-bit stream, stores their payload as 64-byte cells in
four buffer banks, merges each fragment into a context of up to four holes,
and sends every complete datagram out translated to IPv6. It is built in ASAP7
at 1.0 GHz as a top level (`reasm_top`) with four hardened cell buffer banks
(`reasm_buf`) and one hardened context engine (`reasm_ctx`), 32 SRAMs in all.

**Status: not signed off.** The design is at its specification stage. No
level has been synthesized or placed yet, so there is no layout picture and no
measured figure.

## Targets and results

| target | specification | measured |
|---|---|---|
| clock | 1.0 GHz core, 500 MHz AXI4-Lite | not built |
| setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | not built |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | not built |
| clock insertion | <= 595 ps (`clk`), <= 714 ps (`axi_clk`), skew <= 100 ps | not built |
| SLVT share | <= 35% of cells | not built |
| outline | rectangle, 1.5:1 | not built |
| starting utilization | 54% buf, 52% ctx | not built |
| top channels | <= 12 um | not built |
| routing layers | partitions M1-M5, top M1-M7, power M8-M9 | not built |
| static IR drop | 1.0% per partition, 2.0% top | not built |
| `in_rate` | >= 0.98 | not built |
| `out_rate` | >= 0.98 | not built |
| `fragment_cycles` | <= 4.0 | not built |
| size (estimate) | 20,000 cells a bank, 22,000 ctx, 12,000 top | not built |

## Documents

- `doc/plan.rst`: the specification (function, fragment rules, memories and
  record layouts, partition interfaces, resets).
- `doc/interface.rst`: ports, streams, register map, reset timing and the
  outcome wherever requests meet.
- `doc/design_review.rst`: the review cases and what covers each.
- `doc/ctx.rst`: the context engine's merge pipeline and SRAM schedule.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses Verilator, Yosys (with
`read_slang`), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, and
`rumur` from Debian for the Murphi models (`make model`, outside CI).

## Test command

```
bash .ci/run
```

It runs `make ci`: the lock check and
`signoff run signoff/reasm_top.toml --only lock,design,bench,mutants`. Items that fail
stand in `signoff/pending` with their reason.

## What is closed and open

Closed:

- Specification, interface and review table (`doc/`), with the second
  review's cases S1 to S5 settled in the specification.
- Shared package, SRAM wrappers, clock gate and synchronizer wrappers, and the
  project's own models of the four SRAM types.
- The specification's limits copied in `signoff/` and included by
  `signoff/reasm_top.toml`.

Open (the trial netlist, in progress):

- The whole RTL is written and `reasm_top` lints clean with Verilator
  `-Wall`. Unit benches pass: bank (`tb/unit/reasm_buf_tb.sv`, 40 seeds at
  each `STAGE_BEATS` from 4 to 7), context engine (`tb/unit/reasm_ctx_tb.sv`,
  13 cases), west and east sides of the top (`tb/unit/reasm_west_tb.sv`,
  `tb/unit/reasm_east_tb.sv`).
- Top-level bench (`tb/reasm_tb.sv`, model `tb/reasm_ref_pkg.sv`,
  `doc/verification.rst`): all 12 runs pass on the RTL in CI, in about 12 s of
  simulation. The workload run gives `in_rate` 1.000, `out_rate` 0.9957 and
  `fragment_cycles` 4.000 (CI run of commit "Bench follows the interface's
  AXI4-Lite rules", RTL only). Mutants run in CI: 27 of 30 caught over all
  modules (26 needed) and 20 of 20 in control logic (14 needed); the three
  survivors are listed below.
- Mutant survivors, each to get a better test: an inverted bit of
  `end_unused` in the classifier's byte count (`reasm_classifier.sv`), the
  same-context forwarding's way compare on ways 1 and 3
  (`reasm_ctx_merge.sv`), and a session entry's `looked` flag set on entry
  (`reasm_xlat_session.sv`).
- Size, from trial Yosys mappings to ASAP7 RVT (SRAMs as black boxes, not the
  flow's synthesis): context engine 23,354 cells; top's own logic 34,614
  cells with 11,688 flops, under the specification's 36,000-cell limit for
  the top but far above the 12,000 estimate (the egress buffer, the
  classifier's beat queue, the session slots and the fragment table hold most
  of the flops). Bank: see below.
- The bank's trial mapping gave 5,830 cells at `STAGE_BEATS` = 6 (4,524 at
  4, 6,801 at 7) against the 20,000 estimate.
- `make model` (outside CI) passes: the message model in about 106 to 135 s
  and the cut-down pipeline model (1,005,256 states) in about 45 s, each on 2
  threads, and `make -C model counterexamples` shows each rule needed
  (`doc/model.rst`).
- Constraints (`constraints/`) and flow scripts (`flow/`) are being brought up
  level by level (first bank placements in `runs/`, not yet final).
  Placement at every level, the floorplan and scan check script in CI,
  `signoff run --early` in CI.
- Sign-off configurations of `reasm_buf` and `reasm_ctx`.
- Everything of the first full pass: scan, clock trees, routing, GDS, power,
  flat timing, coverage and mutants.
