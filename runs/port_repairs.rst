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
    tree              -348.9     -18,652.3    -2.75   (148 hold buffers)

    clock trunk: u_ctx registers at 459.8 ps, top registers at 419.2 ps
    axi clock: AXI registers at 411.8 ps, clk registers at 419.1 ps

The worst paths after the tree end in ``u_translator/u_session``: the
session response register (``address_words[74]`` at -348.9 ps), which
takes ``sess_rsp_data`` from the north edge after its 550 ps input delay,
and the first sum of the checksum difference (``sum1[32]`` at -262.9 ps),
which now selects the old destination among eight entries. In ``axi_clk``
the slave's ``s_axi_bresp[1]`` is at -182.8 ps. The repair rounds at global
route take these next.

The first global route (``GLOBAL_ROUTE_FIRST``), started at the end of the
tree, had not ended after 100 minutes on 4 threads, beside the context
engine's sign-off run, the ECO and a CI run, when this was recorded. Its
repair rounds and detours follow in the same ``make`` call, and the detailed
route is to start from them only with no overflow and setup near zero.

Not done in this run yet: the detailed route, the final stage, the top's
sign-off, flat timing and the clock-tree check, the budget check, and the
top on the ECO's engine (``make eco-top``), which all need the routed
database.
