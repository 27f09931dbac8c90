# dryas-reasm

dryas-reasm is the IPv4 fragment reassembly engine of a NAT64 gateway. It
takes fragments on a 256-bit stream, stores their payload as 64-byte cells in
four buffer banks, merges each fragment into a context of up to four holes,
and sends every complete datagram out translated to IPv6. It is built in ASAP7
at 1.0 GHz as a top level (`reasm_top`) with four hardened cell buffer banks
(`reasm_buf`) and one hardened context engine (`reasm_ctx`), 32 SRAMs in all.

<img src="runs/reasm_top_place.png" width="420" alt="reasm_top after detailed placement">

**Status: not signed off.** The context engine is built on the frozen RTL
to GDS with a whole `signoff run` (run 38, repeated exactly in run 44:
SIGNOFF OPEN on routing, slack and slew). The bank is built with its cell
SRAMs paired by half beat to GDS with a whole `signoff run` (run 43,
SIGNOFF FAIL on its clock port skew, with routing, LVS, DRC, slack, slew
and IR drop open). The top is built on both partitions' final views
through global routing, with 65 overflows (run 48), and has no detailed
route, GDS or sign-off run yet. Misses stand in `signoff/pending`.
RTL freeze is declared at commit `fcc74f9` (below). Figures that rest on the
typical-only SRAM view are estimates.

## Targets and results

| target | specification | measured (run) |
|---|---|---|
| clock | 1.0 GHz core, 500 MHz AXI4-Lite | constrained at 1.0 GHz in every run |
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | sign-off: bank -136.2 ps (43), context engine -44.8 ps (38, again in 44); top after its tree -157.3 ps (48, flow's two-corner estimate), on the global route's parasitics after repair -1,073.8 ps (48) |
| hold at FF, 8 ps uncertainty | slack >= 0 | sign-off: bank -52.1 ps (43), context engine -9.1 ps (38, again in 44); top after its tree's hold repair -131.9 ps at `s_axi_bvalid` (48, flow's two-corner estimate, not trusted), -361.8 ps on the global route's parasitics (48) |
| clock insertion | <= 595 ps (`clk`), <= 714 ps (`axi_clk`), skew <= 100 ps | routed partitions alone at SS: bank 214 to 383 ps, with port-register skew of 138.6 ps against sign-off's 50 (43), context engine 132 to 280 ps (38); top's own registers at a mean of 518.3 ps after its tree, the context engine's at 501.9 ps (48, placement estimates), 893 ps at one register of the east branch on the global route's parasitics (48); not measured through both levels on routed views |
| SLVT share | <= 35% of cells | final netlists: bank 5.7% (43), context engine 18.6% (44); top 20.6% placed (36) |
| outline | rectangle, 1.5:1 | top 392.85 x 261.90 um (1.5000, run 36) |
| starting utilization | 54% buf, 52% ctx | 54.0%, 52.0% |
| top channels | <= 12 um | drawn at 11.80 um; the target check finds none over 12 um on run 48's placement (run 36 had 12.01 um) |
| routing layers | partitions M1-M5, top M1-M7, power M8-M9 | context engine routed on M2-M5 with 4 markers (38); bank with channels by half beat 18,607 violations after four passes (43); top global route 65 overflows, 51 on M6 (48), no detailed route |
| static IR drop | 1.0% per partition, 2.0% top | bank 2.74% (43, miss), context engine within 1.0% (38); top not run |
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
  (`doc/flat.rst`), and the floorplan and scan target check. The reset and
  scan shift runs and the target check pass on the partitions' final
  netlists and databases (runs 43 and 44); on the top they have run on
  placed netlists only.
- `make signoff`: every level to GDS, the whole sign-off run of each, and
  those checks.
- CI: the function checks with mutants and coverage, the context engine
  through global placement with its floorplan and scan check, and
  `signoff run --early` on every level.

Open:

- The top's first pass: built on the partitions' final views through
  global routing (run 48). With no reserve on M6 and M7 (the router took a
  whole track, 20% of M6, for any reserve), the overflow fell from 1,475
  (run 42) to 65, 51 of them on M6, over the context engine and the east
  banks. Repair now runs on placement parasitics, and on the global
  route's parasitics setup stays at -1,073.8 ps and hold at -361.8 ps, on a
  walker path whose last net crosses the die; the east register branch's
  clock reached 893 ps at one register (*First top route* in `runs/`). Its detailed route,
  bounded to four passes, left 99,803 violations after the first (37
  minutes on 8 threads) and was running at landing. The top has no GDS or
  whole sign-off run, so the project's flat timing, clock tree, gate-level
  and target checks have not run on a final top netlist.
- Bank routing: detailed routing of the bank does not converge. Rebuilt
  with the cell SRAMs paired by half beat (run 43), it kept 18,607
  violations after four passes, nearly all in the band's east part around
  `u_cell_sram3`, against 13,229 on the earlier floorplan (run 32). Two of
  three attempts are made (sharing the channels by pin count, run 30;
  pairing by half beat, runs 39 and 43). The third is to balance the bank's
  clock tree: the tree builder delays every branch but the read port's gate
  by 150 to 275 ps, so those 256 registers clock about 140 ps early and the
  scan links from them take 1,765 hold buffers in the band (*First top
  route* in `runs/`). The bank's sign-off run (run 43) fails on its clock
  port skew (138.6 ps against 50) and has routing, LVS, DRC, slack, slew
  and IR drop (2.74%) open.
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
