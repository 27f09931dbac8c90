Top clock tree latency
======================

In the first pass the top's own registers came out at a mean clock latency
of about 700 ps at SS, and the trunk then delayed the partitions' branches
and the ``axi_clk`` tree to match, so every level landed far over the
specification's 595 ps. We traced the clock path of every register in the
run 31 tree database back to the ``clk`` port and summed the cell and wire
delay of each stage (SS, parasitics estimated from placement, clock wires on
M5). The figures below are for the 11,628 ``clk`` registers of the top,
without the partitions and the divider flop.

Where the 700 ps went
---------------------

.. list-table:: Mean delay per register, run 31 tree
   :header-rows: 1

   * - stage
     - ungated registers (ps)
     - gated registers (ps)
   * - root buffer and port wire
     - 43
     - 43
   * - delay buffers of the builder's latency balancing
     - 234 (8 stages)
     - 281 (10.3 stages)
   * - register tree root and H-tree
     - 342 (9 stages)
     - 211 (4.4 stages)
   * - clock gate
     - none
     - 42
   * - repair buffers and their wires
     - 20
     - 69
   * - leaf buffer and leaf wire
     - 46
     - 75
   * - total
     - 686
     - 707

About a third of the latency was padding. The tree builder balances every
branch to its slowest one, and two branches were slow for reasons of their
own:

- The divider's scan bypass input (``u_clock_div/_6_/A1``) stayed on the
  tree. The builder balanced the ``axi_clk`` tree behind it and put 31 delay
  buffers in front of the bypass and about 135 ps in front of every other
  branch.
- The distribution's ``gen_side[1]`` clock gate sits in the west spine, but
  231 of its 298 registers follow the east banks' pins. Its one subtree
  crosses the context engine and reached 700 ps without any padding.

The rest was depth. The builder's root for the 4,821 ungated registers
landed in the east channel, so the west half's clock went from the port up
to the spine, across to the east channel, down and back across the context
engine (four stages more than the east half). The synthesized ICGx1 RVT gates
took up to 70 ps, and the wire from the port to the tree was repaired with
BUFx6f SLVT buffers of about 30 ps each.

Fix
---

``flow/cts.tcl`` and ``flow/reasm_top/clock_trunk.tcl`` now build the top's
trunk themselves and let the builder grow only the trees below it:

- The bypass input joins the partitions and the divider flop as an early
  sink on a buffer of its own at the root.
- The clock gates are sized to ICGx4 LVT before the tree, and a gate whose
  registers lie on both sides of the context engine gets a copy on the far
  side (only ``gen_side[1]`` today).
- A BUFx24 root at the port drives a BUFx24 on the spine in the port's
  channel. From there one tap drives each side's ungated registers and one
  each side's clock gates, placed at the middle of their sinks.
- The builder runs with ``-clk_nets`` on the four taps, the 41 gated nets
  and ``axi_clk``, with BUFx16f and BUFx24 allowed, leaf clusters of 30
  within 60 um and a buffer every 60 um.
- The builder then balances nothing across those nets, so
  ``balance_branches`` brings each gate's registers and each side's ungated
  registers to within 13 ps of the latest branch with BUFx12 stages in front
  of the gate or the tap.
- Delay stages in front of a partition's clock pin now go beside the pin
  net's driver. Beside the port, they drove the bank's whole clock wire
  unbuffered, and ``u_buf2``'s pin came 190 ps later than measured.

Results
-------

Cut-down runs of the tree stage from the run 31 placement, SS, placement
parasitics, top ``clk`` registers. The first six rows stop after the tree
and the root buffers, without the trunk's delay stages.

.. list-table::
   :header-rows: 1

   * - tree
     - mean (ps)
     - min (ps)
     - max (ps)
   * - run 31 (database, after the trunk)
     - 698.3
     - 605.6
     - 765.4
   * - run 31 settings again, before clock net repair
     - 733.3
     - 618.7
     - 852.5
   * - bypass input off the tree
     - 596.0
     - 503.0
     - 700.4
   * - and leaf clusters of 30, repair inside the builder
     - 576.4
     - 508.9
     - 654.4
   * - and ICGx4 LVT gates, BUFx16f and BUFx24
     - 497.6
     - 425.3
     - 584.8
   * - and a buffer every 60 um
     - 488.8
     - 442.7
     - 577.9
   * - own trunk and taps, nothing balanced
     - 410.4
     - 371.4
     - 469.4
   * - the flow as changed, to the end of the trunk
     - 499.1
     - 467.7
     - 527.6

With the whole change the top's ``clk`` registers span 60 ps, and the
``axi_clk`` registers land at 497.4 ps (496.9 to 498.2) after the trunk's
stages on ``axi_clk``. The partitions' registers come to 504.5 ps (context
engine, after six stages in front of its pin) and 504.8 to 538.3 ps (banks,
pins at 167.5 to 201.0 ps), so the banks now sit up to 39 ps after the top.
The trunk's log::

    clock trunk: 43 branches from 380.2 to 454.5 ps (u_translator/u_session/gen_entry\[0\].u_answer_gate/u_icg), 56 stages added
    clock trunk: 43 branches from 479.2 to 500.0 ps (u_translator/u_session/gen_entry\[0\].u_ports_gate/u_icg), 20 stages added
    clock trunk: top registers at 498.5 ps, target 363.1 ps
    axi clock: AXI registers at 497.4 ps, clk registers at 498.5 ps

The own trees alone left the registers at 410 ps. The branch balancing
spent 169 stages in six rounds and raised the mean by about 90 ps, because
every stage in front of a gate loads its tap's tree a little more than the
gate did, so the latest branch moved up by about 10 ps a round.

``-delay_buffer_derate 0`` left the run 31 tree unchanged. Taps under the
builder's own balancing (without ``-clk_nets``) gave a spread of 63 ps but a
mean of 590 ps, because the builder put the fork of the two taps in the east
channel again.

On the frozen netlist
---------------------

The top was then placed again from the frozen RTL (run 36, setup -64.7 ps
after detailed placement) and its tree built twice from that placement, on
the context engine's views of run 35. With the run 31 settings (run 36) the
top's registers came at 549.6 ps, and with the tree as changed (run 37) at
511.9 ps. The figures after repair are from the flow's session with SS and
FF loaded together::

    clock trunk: top registers at 511.9 ps, target 352.6 ps
    clock trunk: u_buf0 registers at 523.8 ps, top registers at 511.9 ps
    clock trunk: u_buf2 registers at 536.4 ps, top registers at 511.9 ps
    clock trunk: u_ctx registers at 479.0 ps, top registers at 511.9 ps
    axi clock: axi_clk_out at 543.5 ps, AXI registers at 542.4 ps

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - top registers (ps)
     - setup after repair (ps)
     - TNS (ps)
     - hold after repair (ps)
     - hold buffers
   * - 36
     - run 31 settings
     - 549.6
     - -272.3
     - -5,332
     - -130.6
     - 186
   * - 37
     - as changed
     - 511.9
     - -142.9
     - -5,152
     - -101.2
     - 1

In run 36 the worst setup paths end at the banks' write ports
(``u_buf1/wr_cell[4]``, -272.3 ps). In run 37 the ``clk`` paths miss by at
most 6.7 ps (``u_translator/u_session/request_index[1]``), and the worst
paths are on the AXI side, into ``u_regs/u_axi/w_held`` (-142.9 ps) and out
at ``s_axi_awready`` (-67.8 ps). There, as for both hold figures, the
two-corner session mixes the corners' latencies of the generated clock, so
these figures are not trusted until a single-corner run reads them. The tree stage took 16 minutes in
each run, against 1 hour 45 minutes in run 31, where hold repair inserted
6,489 buffers.

Not checked
-----------

None of these trees went through setup and hold repair, legalization,
global routing or extraction, so the hold buffer count and the skew after
routing are not known. The latencies are from placement estimates on the
partitions' routed views (mean 337.3 ps in a bank, 268.9 ps in the context
engine). The copied clock gate has not been through the equivalence, scan
and crossing checks of ``signoff``. The shift mode, in which ``axi_clk``
comes through the bypass, was not timed.
