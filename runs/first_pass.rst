First full pass
===============

Every level was taken from its placed database through the clock tree,
global and detailed routing, the final stage and GDS, and then through a
whole ``signoff run`` in both modes. The pass runs on the trial netlist,
before the RTL cleanup that came with RTL freeze, so the sign-off runs were
made from a checkout of that state (commit ``ae120fd``). That checkout lies
outside the project's parent folder, so the lock check reads N/A in these
runs; it runs in CI.

Detailed routing stops after a fixed number of passes in this pass
(``ROUTE_PASSES`` in ``flow/flow.mk``): the router's ``-droute_end_iter``
counts from its first pass, so 3 gives four passes and 4 gives five.

Bank channels in proportion to the pins
---------------------------------------

The bank's detailed route did not converge (run 26's database, 18,827
violations after three passes). Each cell channel carries 534 SRAM pins in
14.2 um while the list channel carries 150, so run 30 shared the free width
in proportion to the pins (19.76, 19.76 and 5.61 um) and lowered the band's
density from 0.70 to 0.60. Global routing got worse, not better::

    M2   149946   62675   41.80%   2 / 0 / 4973
    M3   295297  186446   63.14%   0 / 1 / 22
    M4   245222   85543   34.88%   4 / 0 / 775
    Total 923070 398745   43.20%   6 / 1 / 5770

M3 in the channels is nearly free of overflow now, but M2 in the band, which
carries the wires between the channels and the logic, overflows more. The
band's horizontal capacity is what binds, and a lower density only spread
the logic's own wires further. The change was reverted, and the first pass's
bank keeps the equal channels. The next attempt has to give the band more
horizontal room (a taller band) or fewer wires across it.

Top trunk balanced to the top's tree
------------------------------------

On run 29's tree the top's registers came at 695.8 ps, later than the
context engine's (609.5 ps with its trunk) and near the banks' (699.4 to
743.4 ps), while the delay chain can only delay the top's own tree. The
trunk now also delays a partition's branch, and the ``axi_clk`` net behind
the bypass mux and the forwarded ``axi_clk_out`` (run 31)::

    clock trunk: u_ctx registers at 680.3 ps, top registers at 695.8 ps
    axi clock: AXI registers at 682.9 ps, clk registers at 695.8 ps
    axi clock: axi_clk_out at 685.1 ps, AXI registers at 682.9 ps

Before this the AXI registers sat at 432.4 ps and every AXI crossing to the
core missed hold by about 260 ps.

.. list-table::
   :header-rows: 1

   * - run
     - top registers (ps)
     - AXI registers (ps)
     - hold buffers
     - setup after repair (ps)
     - hold after repair (ps)
   * - 29
     - 695.8
     - 432.4
     - 9,725
     - -224.3
     - -259.0
   * - 31
     - 695.8
     - 682.9
     - 6,489
     - -175.0
     - -282.7

Before repair 11,721 endpoints missed hold, nearly one for each of the
top's 11,723 flops, with scan inputs the worst. We take the cause to be the
depth of the tree (8 to 9 buffers to a register): the 5% derates on the
branches that two chain neighbours do not share outweigh a flop's
clock-to-output. This was reasoned from the figures, not measured path by
path. The worst hold left, at
``s_axi_arready``, is timed against ``axi_clk_out`` with SS and FF loaded
in one session, where a generated clock's latency mixes the corners, so the
flow's figure there is not trusted. The divider flop sits on its early
branch by design, so its scan successor starts 496 ps short of hold.

The partitions' latency files used by this tree came from their
global-route databases (469.4 ps in a bank, 409.2 ps in the context engine).
From the routed databases the means are 337.3 and 268.9 ps, so on the final
views the partitions' registers come about 130 ps earlier than the top's.

Partitions to GDS and sign-off
------------------------------

Both partitions were detail-routed from their global-route databases (runs
25 and 26), then taken through the final stage, GDS and their views, and run
whole through ``signoff run --record`` (runs 32 and 33). The first final
stage stopped on the bank with ``DPL-0050`` (no fillers for SLVTN), so the
fill and decap cells of every threshold flavour are now placed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``reasm_buf`` (run 32)
     - ``reasm_ctx`` (run 33)
   * - detailed-route violations by pass
     - 39,882, 19,321, 18,827, 13,229
     - 13,719, 2,353, 1,753, 121, 25
   * - setup at SS (sign-off)
     - -107.8 ps, 261 endpoints
     - -29.1 ps, 186 endpoints
   * - hold at FF (sign-off)
     - -24.2 ps, 23 endpoints
     - -2.3 ps, 2 endpoints
   * - register clock latency at SS (final stage)
     - 216.2 to 382.1 ps, mean 337.3
     - 203.5 to 296.1 ps, mean 268.9
   * - static IR drop (limit 1.0%)
     - 2.59% (fail)
     - pass
   * - DRC
     - 10 of 13 rule items fail
     - pass
   * - LVS shorts
     - 119
     - 4
   * - power at the workload
     - 37.7 mW
     - 55.9 mW
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL

The bank's failures all follow from its unfinished route, apart from slew,
slack and IR drop. The context engine fails only on 25 markers at SRAM pins
on M4 and the shorts they make, 92 slew pins, and small setup and hold
misses. The failed items are in ``runs/signoff/reasm_buf_first_pass.txt``
and ``runs/signoff/reasm_ctx_first_pass.txt``, and each stands in
``signoff/pending``.

.. image:: reasm_buf_route.png
   :width: 400

.. image:: reasm_ctx_route.png
   :width: 250

Top
---

The top's global route on run 31 took two hours in its 30 overflow passes
and finished with 536 overflows, 502 of them on M6 (run 34)::

    M6   1164575   398842   34.25%   1 / 0 / 502
    Total overflow 536

Its repair on the global-route parasitics was still running when the
session's time ran out, and the run was stopped. The top has no detailed
route, GDS or sign-off run yet. Its flow was started before the partitions'
final views existed, from views of their global-route databases, and its
tree was balanced to their latencies at that stage. Not run in this pass:
the project's flat timing, clock tree, gate-level and target checks on
final netlists.
