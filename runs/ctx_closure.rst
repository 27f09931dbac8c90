Context engine closure, second round
====================================

Run 60 left the context engine open on setup (-72.1 ps), input hold at FF
(-38.3 ps), port skew (51.6 ps against 50), four slew pins and one routing
marker. Runs 63 to 70 take those at their causes, from the global placement
or later stages of run 60's floorplan.

Causes in run 60
----------------

**Way select as a chain.** ``u_merge/done_way[0]`` (``write_way``) selects
the forwarded record for every bit of the four ways' context records, 566
gates over the whole column. Slew repair in the timing-driven global
placement had buffered it as a chain, each buffer feeding the next and up to
44 gates::

    u_merge/done_way[0]$_DFF_P_/QN   379.5
    place5902/Y      BUFx5   28 loads   425.0
    u_merge/place5901/Y   BUFx4f  34   470.7
    ...
    u_merge/place5897/Y   BUFx5   44   1044.3

Nine buffers took 665 ps, where three levels of a tree need about 200.

**Input registers behind a far branch.** The ``frag_key_q`` registers stand
at the west edge beside the ``clk`` pin, but their branch is driven from
``clk_branch_226`` at (51.9, 68.9) um, the middle of the column's lower
half. That net carried 149 fF once routed, and the wire from it to
``clk_branch_215`` above the registers took 130 ps at FF, so the registers
clocked 81 ps after the budgets' reference register at FF::

    clk_branch_226/Y   149.05 fF   84.62   105.87
    clk_branch_215/Y    15.34 fF  130.29   236.16
    frag_key_q[19]$_DFF_P_/CLK             281.85   (reference 200.91)

Hold repair put two buffers on ``frag_key[19]`` and then stopped with
RSZ-0064, although that path had 116 ps of setup slack.

Runs
----

**Run 63** gave the tree repeaters on every wire over 40 um, as the top's
tree has. It took 783 repeaters and put the leaves at 325 to 362 ps on
placement estimates, against 248 to 305 ps without, and was stopped after
its tree stage.

**Run 64** sets a fanout limit of 20 for the repair of the context engine,
from its global placement on. The way select became a tree and the placed
setup margin held. Detailed routing needed 6 passes and left no violation.
Sign-off ran whole: routing, electrical (no slew pin over the limit), clocks
(port skew 28.1 ps at SS, clock slew 29.3 ps), DRC, LVS and IR drop (0.60%)
pass, and only slack is open::

    fail setup/func/SS: -0.039116 ns, u_merge/merge_last[4]$_DFF_P_/QN to u_merge/write_record[82]$_DFF_P_/D; 14 of 12970 endpoints miss
    fail hold/func/FF: -0.011069 ns, frag_key[39] to frag_key_q[39]$_DFF_P_/D; 55 of 12970 endpoints miss

The setup path now runs through the hole logic in ``u_merge``, and its
capture register clocks 75 ps before its launch register. The launch side
passes ``clk_branch_229`` (138 fF) and a wire to ``clk_branch_219`` of
120 ps; the capture side's wire from the same buffer takes 75 ps.

**Run 66** put the 20 tree nets longer than 40 um on a rule of twice the
width and spacing, to cut those wire delays. Detailed routing then took 61
passes and ended with one violation, and on the routed wires setup read
-30.2 ps and hold -40.8 ps before repair, no better than run 64's -24.0 and
-12.7 ps. It was stopped in its repair stage, and the rule stays at the top
only.

**Run 70** is run 64's route with two changes to the repair stage on the
routed wires: a delay cell in front of each hold endpoint that repair
leaves (28 cells), and a setup margin of 50 ps. The repair read +50.2 ps on
its own estimates, and the reroute of every net came back at -29.6 ps on
the same path through ``clk_branch_219``. Hold at FF is +1.4 ps in the
flow's final report. Run 69, the same without the margin, was stopped for
run 70.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ps)
     - hold FF (ps)
     - port skew (ps)
     - slew pins
     - route
     - tree at SS (ps)
   * - 60
     - setup margin in placement and tree
     - -72.1
     - -38.3
     - 51.6
     - 4
     - 1 marker
     - 187.4 to 348.3
   * - 64
     - fanout limit 20
     - -39.1
     - -11.1
     - 28.1
     - 0
     - clean
     - 170.5 to 317.4
   * - 70
     - run 64 with hold cells and repair margin
     - -29.6 (flow)
     - +1.4 (flow)
     -
     - 0 (flow)
     - clean
     - 168.8 to 317.3

Setup, hold and port skew for runs 60 and 64 are sign-off's, and the tree
figures come from ``make clock-tree-reasm_ctx`` on each run's final SPEF.

What is left
------------

Setup is limited by the tree's upper branch wires. Their delay once routed
differs by 45 ps between two wires of one branch buffer, which placement
estimates don't show, and each full reroute in the repair stage moves the
figure again (run 64: +6.3 ps before the reroute, -39.1 ps after; run 70:
+50.2 and -29.6 ps). The tree is also still over the plan's 290 ps, at
317.3 ps in run 70, four attempts in all (runs 53, 60, 64 and 66). A tree
whose upper levels are balanced on extracted wires, or a repair stage that
routes only the nets it changed, is the next step.

.. image:: reasm_ctx_route_run70.png
   :width: 240
   :alt: reasm_ctx after routing, run 70

Run 70's routed engine (``make picture-reasm_ctx``): the context SRAMs on
the west edge, the descriptor SRAMs on the east edge, and the merge logic
between them. The placed and congestion pictures are beside it
(``reasm_ctx_place_run70.png``, ``reasm_ctx_congestion_run70.png``).
