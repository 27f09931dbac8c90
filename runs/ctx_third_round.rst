Context engine closure, third round
===================================

Run 70 left the context engine open on slack alone: setup -29.6 ps and
hold -7.3 ps at FF, with every other item of its whole sign-off run
passing. Its repair stage on the routed wires (``flow/route_repair.tcl``)
had read +50.2 ps on its own estimate, and the reroute lost 80 ps. These
runs find where that loss came from and close the rest in the same stage.
Each starts from run 64's detailed route (``route.odb``), so only the
repair stage and what follows change.

Repaired nets counted as free wires
-----------------------------------

The stage extracts the route, reads the SPEF at SS and FF, and repairs.
A net that repair splits, buffers or clones is no longer in the SPEF, and
with no estimate set the timer gave it no wire at all. ``report_net`` on the
nets of run 64's repair, in the stage as committed::

    Net u_merge/net9874
     Pin capacitance: 0.390-0.442
     Wire capacitance: 0.000

With ``estimate_parasitics -placement`` set before the SPEF is read, the
SPEF still replaces every net it names (setup and hold read -24.00 and
-12.65 ps both ways) and the same net carries 14.186 fF. Repair had been
counting every wire it split or drove as free. The stage and the ECO's
route stage (``flow/eco_route.tcl``, whose patch nets are not routed when
it repairs) now set the estimate first.

Hold cells and margins
----------------------

Run 71 is run 70 with that fix: setup +50.5 ps on the estimate and -4.8 ps
once routed, a loss of 55 ps against 80. What remained was at the input
registers. ``frag_key_q[11]`` kept -9.7 ps of hold with 88.2 ps of setup
slack, just under the 90 ps at which the stage adds a hold cell, because a
hold buffer takes three times its FF delay at SS (``HB4xp67``: 41 and
116 ps on ``frag_key[11]``). The stage now adds a ``BUFx2`` where the setup
slack is 45 to 90 ps.

The input window is narrow because the engine's tree spreads its registers
over about 150 ps. The port budgets count from a register near the mean
arrival, and ``frag_key_q`` clocks about 50 ps after it at FF, so its path
from the pin needs about 65 ps at FF and may take no more than about 260 ps
at SS.

Run 73 raised the engine's setup margin from 50 to 80 ps: the repair
reached +80 ps, hold repair and the hold cells then took it to +15.0 ps,
and the reroute to -2.8 ps (sign-off -1.3 ps on three input registers,
hold -1.7 ps on five). Hold repair had put a 114 ps ``HB4xp67`` on
``frag_tos[1]``, which left it 2.7 ps of setup, and ``frag_key_q[51]``
lost 6.7 ps of hold in the reroute with no cell of its own.

Run 74 kept 20 ps of setup in hold repair and padded endpoints up to 5 ps
of hold, the hold repair's own margin. Sign-off's hold passed at +5.1 ps,
and setup read -2.5 ps on ``frag_tos[6]`` behind another ``HB4xp67`` (four
endpoints, two of them ``write_record`` bits at -0.6 ps).

Run 76 allowed hold repair only the weaker ``HB1xp67`` and ``HB2xp67``, to
take smaller steps. It put two of them on a path at the crowded west edge,
whose routed wires came out at 3 to 5 fF where the estimate had about
1 fF, and setup fell from +30.5 ps on the estimate to -65.8 ps
(``frag_key[65]`` to ``frag_key_q[65]``, 86 and 91 ps in the two cells).
It was stopped before sign-off.

Run 78 goes back to every hold buffer and keeps 40 ps of setup in hold
repair. The estimate read +28.3 ps and +5.1 ps, and the reroute came back
at +7.5 ps and +3.0 ps. The whole sign-off run passes every item of the
engine, slack included::

    figures: ... cell_area_um2=4984 wire_length_um=4.9123e+05 power_mw=58.145
      period_ns=1 setup_slack_ns=0.00749 hold_slack_ns=0.003517 ...

Its first run failed only on the pending row for slack, which had nothing
left to hold, and on the recorded figures, which were run 44's. The row
was removed and the run repeated with ``--record``. The engine's tree is
169.6 to 315.4 ps at SS (``make clock-tree-reasm_ctx``), still over the
plan's 290 ps.

Rerouting only the changed nets
-------------------------------

Each run routes every net again after repair, because an earlier attempt
that kept the other nets' wires broke nets. Two probes on run 64's route
found why. With the other wires kept and the extraction done in the same
session, the router reported 5,782 nets with pins its wires did not reach
and 921 broken nets (``checkConnectivity break``), because extraction drops
the router's patches from the wires it reads. With the SPEF written by a
session of its own and only the 1,035 changed nets' wires removed, the
router started from 4,053 violations and ended at none, and timing came
out as with a full reroute (setup -2.9 ps and hold -1.8 ps against -2.8
and -2.1 ps), so the loss is in the repaired nets themselves. The stage
still reroutes everything; the top, whose full route takes hours, is where
the incremental route would pay.

.. list-table::
   :header-rows: 1

   * - run
     - change in the repair stage
     - estimate before reroute (ps)
     - setup, flow (ps)
     - hold FF, flow (ps)
     - sign-off setup / hold (ps)
   * - 70
     - hold cells, 50 ps margin
     - +50.2
     - -29.6
     - +1.4
     - -29.6 / -7.3
   * - 71
     - estimated wires on repaired nets
     - +50.5
     - -4.8
     - -9.7
     - -4.8 / -8.9
   * - 73
     - ``BUFx2`` pads, 80 ps margin
     - +15.0
     - -2.8
     - -2.1
     - -1.3 / -1.7
   * - 74
     - hold repair keeps 20 ps, pads to 5 ps
     -
     - -4.4
     - +3.8
     - -2.5 / +5.1
   * - 76
     - hold repair with ``HB1xp67`` and ``HB2xp67`` only
     - +30.5
     - -65.8
     - +3.7
     - not run
   * - 78
     - hold repair keeps 40 ps, every hold buffer
     - +28.3
     - +7.5
     - +3.0
     - +7.5 / +3.5

The estimate column of run 73 comes from the probe with the same repair;
the stage prints its own from run 76 on.

The bank
--------

The bank's repair stage changed with these runs too. Runs 75, 77 and 79
rebuilt it from run 61's route with the stage of runs 74, 76 and 78. Its
repair changes 10 cells and adds no hold cell, and each whole sign-off run
says SIGNOFF PASS, with setup +40.3, +40.0 and +40.3 ps and hold +5.5,
+5.1 and +5.5 ps.

The whole run with ``--record`` is in ``signoff/reasm_ctx_run78.txt``.

.. image:: reasm_ctx_route_run78.png
   :width: 240
   :alt: reasm_ctx after routing, run 78

Run 78's routed engine (``make picture-reasm_ctx``), with the placed and
congestion pictures beside it (``reasm_ctx_place_run78.png``,
``reasm_ctx_congestion_run78.png``).
