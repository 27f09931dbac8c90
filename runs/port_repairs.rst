Port repairs and the rebuild
============================

The top's RTL was changed after the freeze for faults that a simulation at
the top's ports showed, and the build folder was lost with the machine that
held it. This record gives the function checks of the repaired RTL and the
three runs that rebuilt the levels from the committed files: the bank (run
98) and the context engine (run 99), whose RTL did not change, and the top
on the repaired RTL (run 100).

Function of the repaired RTL
----------------------------

Each repair has a case in the top bench that was run on the frozen RTL
first and failed there. The top bench keeps sign-off's limit of twelve
runs, so the cases run at the end of five of them::

    run           cases added               failure on the frozen RTL
    long_short    minimum datagrams         104-byte fragments were taken 5.407
                                            cycles apart, at most 4.0 (96 bytes:
                                            5.263), with table_full drops
    rst_reset     answers owed at rst_n,    5 session requests outstanding; the
                  port outputs at edge 3    first new datagram differs in its
                                            IPv6 destination; out_valid fell at
                                            edge 1
    session       TTL 0 and 1, prefix       unexpected session request, hop limit
                  with requests held        ff and 00; the held datagram's IPv6
                                            source 0064ff9b...
    drops         short headers, source     after a 16-byte frame of IHL 5 the
                  routes                    starting bank moved; DROPS_0 reads 0,
                                            model counts 32
    registers     CONTROL.enable with       a beat with in_sop was taken with
                  frames ended by in_sop    CONTROL.enable at 0

On the repaired RTL, ``signoff run signoff/reasm_top.toml --only
lock,design,bench,mutants,coverage`` passed: 15 of 15 bench items, 30 of 30
and 20 of 20 mutants, 100% of 1,800 lines and 99.7% of 694 branches
(the two left are the scan clock bypass and counter saturation). The ECO
build's function checks passed as well, once its bench patch had its
context regenerated. The figures ``fragment_cycles_104`` and
``fragment_cycles_96`` print 4.000.

The bench's C++ now takes about ten minutes to compile on a loaded machine,
most of it in one file that holds the initial block's coroutine with every
run's tasks inlined, and each of the bench, coverage and mutant items
compiles it. The function checks took 34 minutes here.

The walker hands the context engine's four job credits back early, so the
engine's RTL and netlist are those of the freeze. With eight entries the
top's synthesized netlist grew from 46,247 to 53,371 cells, 12,696 of them
in ``reasm_xlat_session``; the option walker adds about 1,270 cells to the
classifier.

Runs 98 and 99: the partitions again
------------------------------------

Both were built by ``make`` from a clean build folder at ``60dbd77``, whose
flow for the partitions is the one committed now, with 4 threads for the
stages and 6 for detailed routing.

The bank took 50 minutes to GDS and routed clean after its 30 passes. Its
whole sign-off run says SIGNOFF PASS with the figures of run 79::

    run 98: setup_slack_ns=0.040295 hold_slack_ns=0.005539 synth_cells=8794
            die_area_um2=14651 power_mw=36.753
            SIGNOFF PASS reasm_buf: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

The context engine took two hours to its abstracts, an hour of it in the
repair stage, which routes every net again. The stage ended as in run 78::

    route repair, route_repair_estimate: setup 28.26 ps, hold 5.13 ps
    route repair: 566 cells added or resized, 0 removed
    route repair, route_repair_after: setup 7.49 ps, hold 3.02 ps, 0 slew or
    capacitance violators

Its whole sign-off run, started after the top bench of the repaired RTL was
in place (the context engine's coverage and bench items run the top bench,
through ``reasm_tb.dut.u_ctx``), passed 28 items and failed one, the record
item, in two hours on a loaded machine::

    FAIL  record       20 of 21 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes
            them): bench_fragment_cycles_104, bench_fragment_cycles_96
    SIGNOFF FAIL reasm_ctx (not signed off): 28 passed; failed: record

Its setup (+7.49 ps), hold (+3.52 ps) and every other recorded figure lie
within 2% of run 78's. The two new figures of the top bench, which the
context engine's run reads too, had no row in ``runs/signoff.csv``. Their
rows are now written by hand for ``reasm_ctx`` and ``reasm_ctx_eco`` with the
value these runs printed, 4 (the ECO build's function run printed the same),
and the run is to be repeated so that the verdict stands. A first start of
it had read the top bench of the frozen RTL, failed its coverage item on the
repaired RTL's reset edge (``in rst_n: in_ready 1 out_valid 1
sess_req_valid 0, expected all 0``), and was stopped.

The physical ECO of the overlap rule (``make eco-ctx``) was running on run
99's routed database when this was recorded.

Run 100: the top on the repaired RTL
------------------------------------

The top was synthesized on the repaired RTL (53,371 cells) and built from
its floorplan on the partitions of runs 98 and 99 in a build folder whose
partition folders are links to theirs, with the committed flow. Its
placement has the spines of earlier runs (``runs/reasm_top_place.png``).
On placement and tree parasitics::

    stage             WNS (ps)   TNS (ps)     hold (ps)
    placement         -122.0     -4,534.7
    tree              -348.9     -18,652.3    -2.75   (6,792 hold cells)

    clock trunk: u_ctx registers at 459.8 ps, top registers at 419.2 ps
    axi clock: AXI registers at 411.8 ps, clk registers at 419.1 ps

The worst paths after the tree end in ``u_translator/u_session``: the
session response register (``address_words[74]`` at -348.9 ps), which
takes ``sess_rsp_data`` from the north edge after its 550 ps input delay,
and the first sum of the checksum difference (``sum1[32]`` at -262.9 ps),
which now selects the old destination among eight entries. In ``axi_clk``
the slave's ``s_axi_bresp[1]`` is at -182.8 ps. The repair rounds at global
route take these next.

The repair's own message counts 148 hold buffers; the database holds 6,792
cells that hold repair added at the tree stage (6,785 ``HB4xp67`` delay
cells), 4,821 of them in front of a scan flop's ``SI`` pin. The tree stage
found 6,403 hold endpoints, the worst -231.7 ps at FF. A scan link from a
flop on a gated branch to one on a free branch is where they go: the gated
branches arrive about 70 ps early at FF (``gen_entry[6].address[5]`` at
251.6 ps, ``u_walker/bank_link_rd_cell[25]`` at 319.5 ps), and the chains,
stitched in bands 10 um wide, changed clock net on 8,594 of their 13,298
links.

The first global route was started twice, and stopped by hand the second
time after 75 minutes, in its twentieth of 60 congestion passes, which then
took four minutes each. A probe of the same tree stage with three passes, with the
settings that ``flow/route_probe.tcl`` (``make route-probe-reasm_top``) now
holds, left 26,360 overflows (M6 17,629, M4
2,201, M3 2,182, M5 1,461, M2 1,104, M7 1,783) in three places
(``runs/reasm_top_congestion_run100.png``):

* M6 over the context engine, from 90 to 175 um high, where the spines'
  traffic crosses it; M6 is the only horizontal layer there, four tracks to
  a routing cell. 1,121 nets cross the engine, 762 of them in that band.
* The east end of the east spine (x 330 to 392 um), on every layer: the
  translator's 256-bit paths and the stream pins, and M6 over the east
  banks next to it.
* The north end of the east channel, at the session pins.

The east side holds more than its rows take at the placement's density of
0.75: its cells take about 6,400 um2 of about 7,900, and the placer put
466 um2 of the translator west of the context engine, 380 entry address
flops and 37 of the response register's among them, 100 um from the
session pins. With 59 wide clock nets on the tree, the router, where
overflow is left after its passes, relaxes one net's rule and starts its
passes again (the probe saw it five times in 15 minutes), so a first route
that does not converge does not end either. The probe clears every
non-default rule for that reason.

Run 101: scan links by clock net
--------------------------------

Run 101 is run 100 from global placement with the chains stitched by clock
net inside 20 um tiles of each band (``flow/scan_chains.tcl``, at the top
only; the partitions keep the bands that their signed-off runs were built
with). On run 100's placement that leaves 1,328 links that change net, for
16,000 um more chain wire::

    stage             WNS (ps)   TNS (ps)     hold (ps)   hold cells
    placement         -231.2     -5,723.4     10.98
    tree              -590.5     -23,798.5    5.66        3,635 (2,034 at SI)

    hold endpoints before repair: 3,147 (run 100: 6,403), TNS -46.6 ns
    (run 100: -91.9 ns)
    route probe: 11,401 overflows (M6 10,123, M4 892, M2 214, M3 63, M5 57,
    M7 52); demand 1,705,386 against 2,107,834 in run 100

Half the hold cells went, and the probe's overflow fell to 43%, most of it
off the lower layers. Setup after the tree is worse: the first and second
sums of the checksum difference (``sum1[35]`` -590.5 ps, ``sum2[14]``
-257.9 ps). Each adds three 16-bit words in one cycle; ``sum1[35]`` runs
from the response register through 17 gates, about 1.3 ns at SS with its
wires, so no repair of a placement closes it. Run 100 had the same logic at
-262.9 ps on another placement. The placer still put 360 entry flops west
of the context engine.

Run 102: the checksum difference as a tree of two-operand adds
---------------------------------------------------------------

The difference's thirteen words are now added two at a time, one level a
cycle (``rtl/top/reasm_xlat_session.sv``), and the difference is ready five
cycles after the response instead of four, still a cycle before the
datagram's first beat can reach the translator's input register. On that
RTL, ``signoff run signoff/reasm_top.toml --only
lock,design,bench,mutants,coverage`` passed: 15 of 15 bench items, 30 of
30 and 20 of 20 mutants, 100% of 1,809 lines and 99.7% of 694 branches.

Run 102 is the top synthesized again on it (53,360 cells) and built from
its floorplan with run 101's chains::

    stage             WNS (ps)   TNS (ps)     hold (ps)   hold cells
    placement         -164.9     -2,671.4     11.58
    tree              -178.8     -4,115.7     -21.01      3,639 (2,161 at SI)

    clk: worst -76.6 ps at sum4[19], then the response register
    (address_words, -65.1 to -48.2 ps) and u_packer/flush (-65.5 ps)
    axi_clk: s_axi_bresp[1] -178.8 ps; axi_clk_out: s_axi_awready -124.8 ps
    route probe: 12,273 overflows (M6 11,683, M4 542, M2 20, M3 18, M5 4,
    M7 6)

The sums are off the list of misses, and the probe's overflow on the lower
layers is gone: what is left is on M6 over the context engine, where the
spines' traffic crosses it (``runs/reasm_top_congestion_run103.png`` is
run 103's, on the same placement). The worst paths are now the AXI slave's.
``s_axi_bresp[1]`` comes from the input ``s_axi_awvalid`` through three
delay cells (131, 139 and 143 ps) that hold repair put there.

That padding was not needed. With SS and FF loaded in one session, the tree
up to the clock divider kept its SS delay at FF: on run 102's tree stage,
the divider's register was clocked at 110.5 ps at FF as the capture of a
hold check, against 71.1 ps with FF alone, and ``s_axi_awvalid`` read 74.7
ps of hold slack against 219.9 ps. The flow's hold repair now leaves out
the checks captured by ``axi_clk`` and ``axi_clk_out`` wherever both
corners are loaded at the top, and the tree stage repairs hold once more in
a session with FF alone (``flow/hold_fast.tcl``), as sign-off reads it.

Run 103: the divided clock's hold with FF alone
-----------------------------------------------

Run 103 is run 102 from its tree stage with that change::

    stage             WNS (ps)   TNS (ps)     hold (ps)
    tree              -76.6      -2,255.3     +10.0 at FF alone
                                              (4 delay cells in that pass)

    axi_clk: worst +1.98 ps (s_axi_rdata[24]); axi_clk_out: worst +604.4 ps
    clock trunk: top registers at 403.4 ps, target 411.7 ps
    axi clock: axi_clk_out at 419.0 ps, AXI registers at 396.8 ps
    route probe: 12,283 overflows (M6 11,544, M4 680, M3 18, M2 15, M5 14,
    M7 12)

The AXI paths meet setup, and the worst ``clk`` paths are the last sum of
the difference, the response register after its input delay, and the
packer's ``flush``, within 77 ps. The tree stage's own report still reads
the divided clock's hold as the two-corner session sees it (-197.4 ps);
the pass with FF alone reads -28.5 ps before its repair, on
``u_translator/u_packer/out_valid``, which the two-corner repair had left
short (RSZ-0064), and +10.0 ps after it. The hold repair of the route
repair stage has the same exclusion but no pass with FF alone yet, so the
divided clock's hold after detailed routing rests on sign-off's own check.

The target check on its placement (``make check-reasm_top``) fails on the
scan chains alone: each of the 8 chains holds 1,688 to 1,694 flops against
the plan's 1,500, since the top now has 13,546 flops (11,713 on the frozen
RTL); more chains need more scan ports at the top.

Its global route, from the stage's first route of up to 60 passes, was
started from this tree stage; the probe's M6 overflow over the context
engine is what its passes have to spread, over the engine's full height.

The context engine's whole run, repeated
----------------------------------------

The whole sign-off run of run 99's context engine was repeated with the
rows of the two new bench figures written, on the top bench of the port
repairs (before the checksum tree above): SIGNOFF PASS, 29 items passed
(setup +7.49 ps, hold +3.52 ps, 31,332 cells, 58.1 mW), in 1 h 50 min with
4 cores.

Run 104: the ECO of run 99's engine
-----------------------------------

``make eco-ctx`` patched the overlap rule into run 99's routed database as
in run 87 (326 cells of the patch) and wrote its GDS and views. Its first
whole sign-off run failed the bench, coverage, mutants, gate-level and
record items on the ``rst_reset`` bench case (``in rst_n: in_ready 1
out_valid 1``): the ECO's patched copy of the sources (``make eco-src``,
under the build folder) had been made before the top's repaired reset was
in the working copy, so its bench ran the frozen top against the repaired
bench. Every physical item passed, with setup +5.27 ps and hold +5.79 ps,
as in run 87. The copy was made again from the RTL of the checksum tree and
the run repeated. It ended in 3 h 32 min with 4 cores::

    PASS  bench        15 of 15 items passed, 8214 s
    PASS  gatesim      24 of 24 items passed, 12310 s
    PASS  drc          3 of 3 items passed, 12574 s
    PASS  mutants      2 of 2 items passed, 12688 s
            note: survivor 104 (control): ... reasm_ctx.sv:168: rst_n_q stuck at 1 in 'if (!rst_n_q) begin', in the logic of frag_valid_q
    SIGNOFF PASS reasm_ctx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The survivor is the fragment port register without its reset, the
equivalent mutant listed in *dryas-reasm verification* beside the engine's
other survivors.

Run 105: placement density 0.80
--------------------------------

The east side's cells need more than its rows hold at the placement density
of 0.75, and the placer put the rest west of the context engine, while the
probes of runs 102 and 103 found the layers below M6 nearly clean. Run 105
is run 103 from global placement with the top's density at 0.80
(``flow/global_place.tcl``)::

    stage             WNS (ps)   TNS (ps)     hold (ps)   hold cells
    placement         -100.5     -1,313.2     11.38
    tree              -68.1      -1,329.1     +10.0 at FF alone   3,414

    worst: the response register (address_words[79] -68.1 ps, then
    [96], [98], [112], [92]); axi_clk_out +591.5 ps
    clock trunk: top registers at 415.2 ps, target 412.8 ps
    route probe: 11,926 overflows (M6 11,647, M4 238, M2 36, M3 4, M7 1,
    M5 0); demand 1,494,432 against 1,565,046 in run 103
    (runs/reasm_top_congestion_run105.png; runs/reasm_top_place.png is
    its placement)

185 of the session's flops stay west of the context engine (360 in run
103), and the translator and walker there take 246 um2 (466 um2 in run
100). In ``axi_clk`` the worst setup endpoint, -9.9 ps, is the scan input
of ``u_regs/u_axi/commit_data[18]``: the flow's constraints leave
``scan_en`` free so that shift paths get hold repair, and sign-off's
functional mode holds it at 0, where this path is not timed. The response
register is the worst: ``sess_rsp_data[111]`` reaches ``address_words[79]``
through two delay cells that hold repair put there (179 and 161 ps at SS)
and the port buffer (65 ps). The port's budgets count from the register
that the SDC picks nearest the mean clock arrival at SS,
``u_classifier/u_queue/gen_entry[0].entry[157]`` (409.4 ps), which sits
behind a clock gate, and gated branches arrive about 70 ps early at FF, so
the input's hold check at FF asks for that delay. Balancing the gated
branches at FF as well as at SS would take it and most of the scan links'
delay cells off; that is not done. The density is now 0.80 at the top, and
run 105's global route was started.

Run 105's global route
----------------------

Run 105's first global route was started with the stage as committed then,
which kept the top's wide rule on 59 tree nets. Probes of its tree stage
with every non-default rule off, with more congestion passes than the
committed probe's three, show how far the passes take the route::

    passes    overflows   M6     M4    M2    demand      time
    3         11,926      11,647 238   36    1,494,432   3 min
    10        299         255    36    8     1,592,494   14 min
    20        47          25     19    3     1,688,223   43 min

The passes move the crossings off the spine's height onto detours (M7's
demand went from 131,838 to 256,374), and converge, slowly. The probe reads no
constraints, so the stage's option that routes the 30% most critical nets
first has nothing to rank them by there: a probe of 10 passes without it
left the same 299 overflows. The stage's first route keeps going until no
overflow is left or its 60 passes are spent, and where overflow is left the
router relaxes one wide net's rule and starts all its passes again, so the
rule could keep a first route from ending. Global routing now clears every
non-default rule (``flow/global_route.tcl``), and run 105's first route was
stopped in its 24th pass and started again so, from the same tree stage
(``make`` with that stage; the tree stage itself still sets the rule).

The restart was first made in the build folder whose partition folders are
links to those of runs 98 and 99, and ``make`` took the changed stage script
as a reason to route the bank again: it ran the bank's global route (the
same settings as before, since the bank has no wide rule) and was stopped
in its detailed route before it wrote anything further. The bank's route,
final database, GDS and views are those of run 98; only its global route
database and two logs were written again.

Run 103's first route, with the wide rule, and run 105's, without it, were
both ended with the session that ran them. Run 105's was started once
more from its tree stage (``make`` of its global route, the stage script of
``d851465``). That first route ended without overflow::

    [INFO GRT-0096] Final congestion report:
    M6             1529961        427480           27.94%             0 /  0 /  0
    M7             2801822        382446           13.65%             0 /  0 /  0
    Total          6395264       1816876           28.41%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1231664 um
    [INFO GRT-0303] Global routing runtime = 02:01:57
    worst slack max -1280.87
    tns max -133783.73

On its parasitics, before any repair, the worst paths end at the walker's
``frag_link_q``: ``fetch_tag_bank[8]`` drives 87 fF through a ``BUFx2``
(358 ps of slew), and an ``OA211x2`` drives 106 fF, its ``NOR2x1`` load
taking 1,116 ps. These are wires that the passes took onto detours. The
first repair round's slew repair inserted 596 buffers, and its setup repair
took the worst slack from -584.5 to -187.0 ps, where the worst endpoint is
the scan input of ``u_regs/u_axi/commit_data[18]``, which the flow's
constraints time with ``scan_en`` free and sign-off's functional mode does
not. Its hold repair of the two-corner session inserted 94 buffers and left
-107.7 ps. The round's incremental global route then took 1 h 55 min on one
core, and the round ended 2 h 1 min after it began at -554.4 ps on the
new route's parasitics (``u_distribute/gen_side[1].side_link[26]``,
then ``u_translator/u_session/address_words[73]`` at -485.1 ps). The router
printed that it finished with congestion, and it left 289 congested gcells
(144 horizontal, 145 vertical) as markers in the round's database, but the
stage then read overflow only from a congestion report, which the
incremental route does not write, and recorded none (Run 108 below). The
second round was stopped with the session that ran it. At about two hours a
round, the stage with its up to four rounds and the detours took longer
than the first route itself.

Options and the AXI reset
-------------------------

Two more repairs of the top's RTL followed, each with cases in the top bench
that fail on the RTL before them (``e08a393``):

* IPv4 options are walked in parallel. Each of the 40 option positions is
  decoded at once into its next position (one-hot) and a route bit, walks
  from every entry are built inside blocks of four to eight positions, and
  the blocks are chained: positions 0 to 9 over the first beat's two
  cycles, 10 to 39 while beat 1 is in the input register and in the next
  cycle. The port no longer holds a first beat behind a header with
  options.
* ``axi_rst_n`` now clears the AXI synchronizer from the ``clk``
  synchronizer's output, and the slave's flip-flops take their reset from
  that output delayed by four ``clk`` registers, so the assertion reaches no
  data input before two ``clk`` edges have sampled it, and each path behind
  it is timed. A first version with three registers released the slave
  reset on the edge of X2, where the slave's flip-flops took the new value
  in simulation and a transfer one edge early (``AXI transfer offered from
  release not accepted at the third axi_clk_out edge``).

::

    run / check                  before (e08a393)            after
    long_short, IHL 6, 8, 15,    fragment_cycles 4.0, 5.0,   4.000 each, no drop
    15 with 40 NOPs              13.0, 43.0
    long_short, short bursts     burst 2 2: fragment 1       every fragment taken
    with options                 taken 39 cycles after the   after the one before
                                 first, expected 2
    axi_reset                    104 failures (outputs low   pass
                                 before edge 1)
    unit bench, first-beat gap   3 and 43 cycles             1 and 3 (the frame's
    behind options                                           own length)

The classifier alone, synthesized and timed without wires at SS, has its
new paths at +239.9 to +341.3 ps, and grew from 1,858 to 2,277 um2 (2,742
to 2,835 flops). Local CI on ``ae7062b`` ran the function checks of the
repaired RTL: bench 15 of 15, mutants 30 of 30 and 20 of 20 (control),
coverage 100% of 1,879 lines and 99.7% of 683 branches. The west unit
bench, built with ``verilator --binary --timing -Wno-fatal`` on the same
RTL, ends with ``RESULT PASS``. The east unit bench, whose modules did not
change, and the gate-level runs, which need the top's final netlist, were
not run.

Runs 106 and 107: the top with every repair
-------------------------------------------

Run 106 built the top from synthesis on the RTL with the option walk and
the three-register slave reset (``e9d60b6``): 57,195 cells (53,360 in run
105), setup -156.2 ps after placement and -175.3 ps after the tree (TNS
-3,505.7 ps), hold +10.0 ps at FF alone. It was stopped in its first
global route once the slave reset took its fourth register. Run 107 is the
same build on ``ae7062b``: 57,197 cells, setup -245.0 ps after placement
(TNS -3,484.1 ps), worst at ``u_translator/u_session/sum2[17]`` and
``u_regs/drops[89]``, both with loads of about 25 fF on single-size cells
before the tree stage's repair. ``runs/reasm_top_place.png`` is its
placement. Its tree stage repaired both::

    stage       WNS (ps)   TNS (ps)    hold (ps)            hold cells
    placement   -245.0     -3,484.1    11.36
    tree        -90.6      -662.2      +10.0 at FF alone    1,877 + 24

    worst: u_translator/u_session/sum2[17] -90.6 ps, then u_regs/drops[76],
    [78], [80], [67] and sum2[16], -58.4 to -47.6 ps

The target check on its placement fails only on the scan chains, eight of
1,701 to 1,706 flops (13,643 flops). Its first global route was started
from the tree stage and was running when this was recorded.



Run 108: a repair round, timed
------------------------------

Run 108 ran run 105's first repair round again from its saved first route
(``GLOBAL_ROUTE_REUSE=1``, 4 threads), in sessions whose copy of the stage
script printed the time after each step. With the stage as committed then
(``flow/global_route.tcl`` of ``d851465``)::

    00:33:00  round starts, the route's parasitics written
    00:33:59  parasitics read back
    00:34:02  slew repair: 596 buffers in 797 nets, 273 cells resized
    00:34:36  setup repair: -584.5 to -187.0 ps, 5 buffers, 161 resized
    00:35:54  hold repair, two corners: 94 buffers, -107.7 ps left
    00:41:28  legalization done (every cell; 47,777 um moved in all)
              incremental route: "rerouting 24,711 nets"
    02:12     stopped by hand, still in the incremental route

The repair takes eight minutes; the incremental route takes the rest of
the two hours that run 105's round took. A second session that gave the
incremental route 5 congestion passes in place of 50 was still in its
first routing of the 24,711 nets after 38 minutes and was stopped, so the
time goes to routing that many nets again, not to the passes. They are
that many because the legalization of all cells moves thousands of cells
that repair did not touch by a fraction of a micron to make room for the
new ones, and every net of a moved cell is routed again.

A third session locked every cell whose master repair had not changed
(62,178 of 66,988) and legalized only the rest, as the route repair stage
already does::

    02:06:02  repair done (the same steps and counts as above)
    02:07:59  legalization of 4,810 cells (32,148.7 um moved, at most 92 um)
              incremental route: "rerouting 8,786 nets", 15 s
              overflow 0 (its table), no congested gcell left
    02:09:03  setup -525.65 ps (TNS -80,189.5 ps), against run 105's
              round: -554.4 ps (TNS -133,923.0 ps) and 289 congested gcells

That round took 13 minutes in place of two hours. The repair
rounds lock the unchanged cells (``flow/global_route.tcl``), and every
incremental route of the stage (rounds, detours, the partitions' stage)
prints the router's table, whose total is read as at the first route,
and counts the congested gcells that the router leaves as markers; the
larger is recorded (``global_route_incremental_counted`` in
``flow/common.tcl``). The count of markers read 289 on run 105's round
database, where the stage had recorded no overflow.

The worst endpoint after the locked round is
``u_translator/u_session/prefix_sum[1]``, from ``u_regs/cfg_prefix[43]``
west of the context engine: two hold delay cells, then a ``BUFx12f``
(``wire2392``) driving 104.3 fF, the next buffer's output 535.7 ps later,
a crossing of the engine.

Crossings of the context engine
-------------------------------

``runs/probes/top_crossings.tcl`` counts the signal nets with pins on both
sides of the context engine. On run 107's tree stage there are 976 (815 on
the frozen RTL's run 59), and most of them run within one unit that the
placer cut across the engine::

    277  u_translator to u_translator      93  top's own cells to u_distribute
    222  top's own cells to top's own      61  u_classifier to u_distribute
    138  u_regs to u_regs                  58  u_walker to u_walker

The cells' area by side on the same database, in um2 (the rows on each
side hold about 7,930 um2)::

    unit           west    east
    u_translator    106   4,193
    u_walker         23     501
    u_regs          489     104
    u_distribute  1,315     150
    u_classifier  2,477       0
    top's own       896     984
    all           5,318   5,933   (67% and 75% of the rows)

The east side holds 75% of its rows in cells before the route's repair
adds any, and the translator's session logic spreads over the whole east
channel and the strip beside the east edge (run 107: 4,543 of its cells in
the channel north of the spine, 1,857 south of it, 1,398 in the north-east
strip, 4,817 in the spine). ``runs/probes/top_sides.tcl`` tried to keep each
unit on its side in global placement with two placement regions, one a
side, every cell in one of them. The placer counted every fixed instance of
the die in each region's area (86,312 um2 against 38,617 um2), set a
negative target density and diverged, so the flow does not use it.

Run 105's detours and a detailed-route probe
--------------------------------------------

Run 105's second repair round was stopped with the session that ran it.
Its first round's database was taken as the rounds' result, and the
detours were routed again in a session of their own (8 minutes): 322 nets,
setup -554.4 to -485.1 ps (TNS -71,396.9 ps). The worst path enters at
``sess_rsp_data[105]``: a hold buffer, the port buffer ``input363``
driving 62.8 fF at 277 ps of slew, and a hold delay cell
(``HB4xp67``) that takes 716.7 ps on that slew, into
``u_translator/u_session/address_words[73]``.

Its detailed route was run as a probe, 10 threads, with the markers after
every pass (``ROUTE_PASSES=9``)::

    pass       0        1        2        3        4
    run 105  106,718   77,537   77,943   59,979   53,872
    run 93    84,379   45,704   40,012   24,935   21,100

Each pass took about 30 minutes, and the probe was stopped after the
fifth, at two and a half times run 93's count. After the third pass
(``route_part1_drc.rpt-2.rpt``; ``runs/probes/route_markers.py`` lists
43,012, the report keeps 10,000 a rule) 36,121 of the markers lie east
of the context engine and 6,769 west of it: 17,645 over the east channel,
10,159 of them in its column (x 240 to 260 um) from y 180 um to the north
edge and 5,964 in the 20 um bin at the session pins, and 17,823 in the
east spine's band east of the channel. The supply nets are named in
6,797.

Run 109: the session pins along the north edge
----------------------------------------------

The 267 session pins stood in the 10.6 um of the north edge over the east
channel, 213 of them on M5, above the densest markers of run 105's probe.
``flow/reasm_top/pins.tcl`` (``38988ce``) now places them first on M7
alone, over the channel and the north-east bank, which uses M1 to M5 (run
109: x 246.1 to 391.7 um), keeps them, and places the other pins again as
before. Run 109 is run 107 from global placement with that script, on the
same synthesis, floorplan and grid::

    stage        run 107                     run 109
    placement    -245.0 ps, TNS -3,484.1 ps  -476.6 ps, TNS -11,005.3 ps
    tree         -90.6 ps, TNS -662.2 ps     -348.9 ps, TNS -30,939.7 ps
    hold cells   1,877, then 24 at FF alone  3,070, then 177 at FF alone
    hold at FF   +10.0 ps                    +10.0 ps

The worst path after its tree is the session's ``sum1`` to ``sum2`` add,
whose cells lie far apart: four wires of 24 to 43 fF within it, one
``OA31x2`` taking 196.4 ps on 43.3 fF. The session logic spread further
south in the channel (2,325 cells south of the spine against 1,857) and
into the north-east strip (1,697 against 1,398), toward buffers of ports
that now stand along the bank. Timing on placement is worse; whether the
channel's detailed route gains is for its route to show. Its first global
route was started after the tree.

Run 107's global route
----------------------

Run 107's first global route, stopped with its session in the 24th pass,
was started again from its tree stage (4 threads). It ran all 60 passes in
4 h 8 min and ended with 197 overflows, all on M6, where run 105's, on the
RTL before the option and AXI reset repairs, had ended clean after 33::

    M6             1529961        447791           29.27%             1 /  0 / 197
    Total          6394879       1992075           31.15%             1 /  0 / 197
    [INFO GRT-0018] Total wirelength: 1349600 um      (run 105: 1,231,664 um)
    [INFO GRT-0303] Global routing runtime = 04:08:24
    worst slack max -1052.40
    tns max -559137.38

``runs/reasm_top_congestion_run107.png`` draws the route with the
router's congested gcells: they stand in five bands across the context
engine, at a few heights only, and three beside its east edge. Whether
those heights are where the grid's stacks reach the engine's supply pins
through M6 was not checked. ``runs/reasm_top_place_run109.png`` is run
109's placement.

Its repair rounds run with the stage of ``6ae46f9`` (the unchanged cells
locked). In the first, slew repair inserted 838 buffers in 981 nets, and
setup repair took the worst slack from -780.3 to -569.8 ps on the read-back
parasitics (202 buffers, 2,387 cells resized). The two-corner hold repair
found 5,172 endpoints, worst -502.8 ps at
``u_translator/u_session/response_port[7]``, and inserted one buffer
(-465.5 ps left at ``u_translator/u_packer/acc[180]``), so the hold of
this session is not yet read. With 64,531 cells locked, the legalization
and the incremental route followed; the router took 20,169 nets again
(8,786 in run 108), since far more cells were resized, and was still
routing when this was recorded.

Runs 107 and 109 stopped
------------------------

Both sessions ended with the machine's session. Run 107's first repair
round was in its incremental route: its legalization had moved 13,215
cells, up to 89.8 um, and raised the half-perimeter wirelength by 24%.
Run 109's first global route was in its 36th pass of 60, so it too kept
overflow. Neither was started again, because of the cause below.

The router's M6 over the partitions
-----------------------------------

The router's resource table gives M6 just over half of M7's track edges,
although both have a 0.064 um pitch and M6 has no pins at the top. Each
experiment below is a route of run 109's tree stage with no congestion
pass (17 s), changed in one way before the route (``M6`` column: the
router's original resources)::

    as built                                      1,529,961
    top's power grid removed                      1,553,810
    partitions' obstructions or pins removed      1,529,961
    context engine removed                        1,913,433
    every partition removed                       2,789,941
    partitions typed as plain masters (CORE)      2,789,941
    M7 in every case                              2,801,822 to 2,810,746

So the router keeps about 45% of M6's tracks over a hardened block of its
own accord, about four of nine on each 0.57 um gcell edge, whatever the
block's obstructions and pins. With the partitions typed as plain masters
their abstracts' obstructions still block M1 to M5 (M2 to M5 resources
within 2.5% of the figures as built) and M6 is whole. The
congested gcells of run 107's route (``runs/reasm_top_congestion_run107.png``)
were in bands over the context engine, where M6 is the only horizontal
layer: in a three-pass probe of run 109, 5,323 of the 5,779 overflowing
gcell edges over the engine outside the spine's height had a capacity of
4.

``flow/common.tcl`` of ``f988bb5`` wraps every global route of the top in
``route_globally``, which types the partitions as plain masters for the
call and restores them after it. The three-pass probe of run 109::

                    before       after
    M4 overflow      1,899           5
    M6 overflow      9,094          39
    total           11,103          45
    time             220 s        86 s

The global placer's routability mode runs the router inside the placer and
still sees the partitions as blocks.

Run 110: global route with the partitions as plain masters
----------------------------------------------------------

Run 110 is run 109's tree stage routed by the stage of ``f988bb5`` (4
threads)::

    [INFO GRT-0018] Total wirelength: 1094319 um     (run 107: 1,349,600 um)
    [INFO GRT-0303] Global routing runtime = 00:02:48  (run 107: 04:08:24)
    worst slack max -299.99                        (run 107: -1,052.40)
    tns max -24286.10                              (run 107: -559,137.38)

with no overflow on any layer. The first repair round took setup to
-173.3 ps with 325 hold buffers and its incremental route to no overflow;
the second lost (-192.7 ps), so the first was kept. The detours found one
net. The stage ended at -173.3 ps (TNS -3,014.2 ps) and 95,500 um2, 21
minutes after it started. Run 105's first route had taken 2 h 2 min and
its first round 2 h 1 min, and run 107's first route 4 h 8 min.

The paths that miss are in the session unit, most of them at -50 to -90
ps. The worst before repair, -300.0 ps, came from ``sess_rsp_data[49]``
through three hold delay cells (658 ps at SS, one at 365 ps of slew). The
port's delays count from the registers' mean clock arrival, for which the
constraints name ``u_distribute/grant_count[15]``. At SS that register
and the session register ``address_words[17]`` are clocked 3 ps apart
(381.6 and 384.6 ps), but at FF 104 ps apart (227.8 and 332.3 ps): the
branch to the east spine runs through repeaters on long wires
(``clk_repeater_551``, 53 ps at both corners) whose delay hardly falls at
FF. Hold at FF therefore needs about 110 ps on those inputs, and the path
kept 152.7 ps of hold slack at FF with the delay cells in place. Sign-off
holds the registers on port paths to 30 ps of the mean at every corner, so
the tree's east branch is to be balanced at FF too.

Detailed routing of run 110 took ten passes from this route in 1 h 44 min
on 10 threads (peak 10.4 GB)::

    pass          0       1       2       3       4      5      6    7    8    9
    run 110  41,835  19,105  17,093   4,972   2,493  1,712  1,250  951  712  505
    run 105 106,718  77,537  77,943  59,979  53,872  (stopped)

(run 93, on the frozen RTL: 84,379 after pass 0, 21,100 after pass 4 and
17,800 after pass 6).

Of the 505 markers left, 492 lie in the strip east of the north-east bank,
from y 180 to 261.4 um (shorts and end-of-line keep-outs on M3, the only
vertical layer below M5 in a strip 5.3 um wide); the other 13 are in the
west spine. That strip's rows (342 um2 north of y 180) hold 328 um2 of
cells, 96%: 238 um2 of the session unit and the buffers of the session
ports at the east end of the north edge, with their hold and wire buffers.
``runs/reasm_top_route_run110.png`` draws the route with the markers of
the tenth pass.

The clean-up segment took the wires out of the 251 signal nets at the
markers and routed them again, and the router stopped in its first pass
with ``[ERROR DRT-1231] Pin side_rd_data\[418\]$_DFF_P_/SE does not have
access point``, on a net that it had not changed. The ten-pass route was
taken as the route, and the route repair, final and GDS stages followed.

On the route's extraction the route repair stage read setup at -260.3 ps,
two-corner hold at -168.4 ps and 500 slew or capacitance violators, and
after its repair -183.8 ps and 9 violators on the estimate (763 cells added
or resized, 1,502 nets to route again). Its incremental detailed route
stopped on the same DRT-1231 at ``side_rd_data[418]``'s scan enable. With
``detailed_route_clearing_access`` (``flow/common.tcl`` of ``8f8659a``),
which takes the wires out of the pin's net and the signal nets on the
cells within 2 um and routes again, the route went on and stopped the same
way at two other flops' scan enables, ``u_translator/gen_buffer[2].data_q[204]``
(174 nets taken out) and ``u_distribute/frag_key[73]``, each after about a
quarter of an hour of pin access, and the third attempt read 15,768 to
18,671 violations halfway through its first pass. It was stopped by hand
there. All three pins are the scan enable of an ``SDFHx1`` whose access
points the kept wires of other nets block once the route is incremental;
the full route from the guides found access to each of them.

While run 111 was started, a make in its checkout took the changed flow
scripts as newer than the bank's stages, which its build folder shares,
and built the bank again from global placement to global route (with the
flow of ``e70d391``, in which the bank's steps did not change). It was
stopped as its detailed route started. The bank's routed, repaired and
final databases, its GDS and its views were not written.

Run 111: the synthesis buffers removed
--------------------------------------

Synthesis leaves a buffer on every port bit that a module passes through
or shares, 4,926 in the top's netlist. Run 111 is run 109's scan stage
placed again with them removed at the start of global placement
(``remove_buffers``, 5,537 buffers, the one between the ``axi_clk`` net and
``axi_clk_out`` kept because the constraints find that net by name; flow of
``e70d391``), and routed by the stage of run 110::

                              run 110 (109)   run 111
    global placement area        11,818 um2   11,206 um2
    design area after the tree   95,352 um2   95,414 um2
    setup after the tree          -348.9 ps    -331.8 ps
    first route wirelength     1,094,319 um 1,007,573 um
    setup before repair           -300.0 ps    -406.7 ps
    setup after the rounds        -173.3 ps    -325.3 ps
    TNS after the rounds        -3,014.2 ps -25,226.8 ps

The area came back in detailed placement and the tree, whose repair
buffered the nets that the removal had merged, and the session unit's
paths (``sum1``, ``sess_req_data``, ``asked_index``) read 150 to 250 ps
worse at global route. The change was reverted, and the flow keeps the
buffers.

Run 112: the placer's congestion with the partitions as plain masters
---------------------------------------------------------------------

The global placer's routability pass runs the global router inside the
placer, which still counted the partitions as blocks. Run 112 is run 109's
scan stage placed again with the partitions typed as plain masters for
that pass (a change that was not committed), then built through the stage
of ``066ab0a``::

                              run 110 (109)    run 112
    setup after the tree          -348.9 ps   -290.0 ps
    first route                 2 min 48 s  3 min 10 s
    first route wirelength     1,094,319 um 1,096,154 um
    setup before repair           -300.0 ps   -309.8 ps
    setup after the rounds        -173.3 ps    -97.2 ps
    TNS after the rounds        -3,014.2 ps -10,328.5 ps
    NE strip's rows in cells          96%          96%

Both passes of the placer still ended by reverting to an earlier iteration
(overflow 0.226 and 0.233), as in run 109, and the routability pass still
reported that it could not reach its target. The worst slack gained 76 ps
and the total lost 7.3 ns, all in the session unit (``sess_req_data``,
``take_mark``), so the change stays out of the flow.

Run 113: the north-east strip filled to half at most
----------------------------------------------------

The strip east of the north-east bank holds the buffers of the session
ports at the east end of the north edge, and in runs 110 and 112 the
session unit's logic followed them: at global route its rows north of
y 180 um (342 um2) held 327 to 328 um2 of cells, and 492 of the 505
markers of run 110's detailed route lay there. Run 113 is run 112 with a
partial placement blockage of 50% over the strip, from the bank's east
edge to the core's and from the bank's south edge to the core's north
edge, during the placer's routability pass. The legalizer takes a partial
blockage as a full one (1,556 cells failed to legalize with it in place on
run 110's placement), so the blockage is removed once the pass ends::

                                  run 110   run 112   run 113
    cells in the strip after
      global placement (um2)        178       176        69
      global route (um2)            328       327       218
    setup after the tree (ps)    -348.9    -290.0    -223.8
    setup before repair (ps)     -300.0    -309.8    -247.2
    setup after the rounds (ps)  -173.3     -97.2    -163.4
    TNS after the rounds (ps)  -3,014.2 -10,328.5  -3,524.8
    overflow                          0         0         0

The strip ends at 64% of its rows, the rest of the buffers and hold cells
of the session ports having come in detailed placement and the tree, and
setup is where run 110's was. The flow takes both changes
(``flow/global_place.tcl`` of the commit that records this run, which
finds the north-east bank by its place where run 113's copy named
``u_buf2``; the strip's box is the same, 387.000 to 392.256 um by 148.230
to 261.360 um). Run 113's detailed route was started (10 threads) when
this was recorded.

Runs 114 to 116: the rebuild on another machine
-----------------------------------------------

The build folder was lost with the machine a second time, run 113's
detailed route with it, before its result was read. On the new machine
``make`` built every level again from a clean build folder, with the flow
of ``74d2120``, whose partition steps are those of runs 98 and 99.

The bank (run 114) took 23 minutes to its views, and its whole sign-off
run says SIGNOFF PASS with run 98's figures::

    run 114: setup_slack_ns=0.040295 hold_slack_ns=0.005539 synth_cells=8794
             die_area_um2=14651 power_mw=36.753
             SIGNOFF PASS reasm_buf: 29 passed; not applicable: frozen,
             antenna, rebuilt, levels, faults

The context engine (run 115) took 56 minutes to its views, and its route
repair stage ended as in runs 78 and 99::

    route repair, route_repair_estimate: setup 28.26 ps, hold 5.13 ps
    route repair: 566 cells added or resized, 0 removed
    route repair, route_repair_after: setup 7.49 ps, hold 3.02 ps, 0 slew or
    capacitance violators
