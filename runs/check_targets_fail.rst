Target check on a spoiled bank
==============================

``flow/check_targets.tcl`` was run once on a copy of the placed bank that had
been spoiled on purpose in a scratch session, to see that it fails. Three
things were changed in the copy: ``u_cell_sram0`` was turned from ``MY`` to
``R0`` at the same place, so its pins face the west edge of the core, the
``init_done`` pin was moved from the south edge to the north edge, and the
``SI`` pin of one scan flop (``free_cell_q[0]``) was disconnected.

The check found all three and exited with status 1::

    utilization: starting 0.540, placed 0.561
    threshold voltage: 897 of 8884 cells SLVT (10.1%)
    FAULT pin init_done is on the top edge, not bottom
    FAULT u_cell_sram0/u_macro has its pins against the west edge
    scan: 2622 flops, 3 chains holding 1953
    FAULT 669 scan flops are on no chain
    CHECK FAIL reasm_buf: 3 faults

On the unspoiled database it prints ``scan: 2622 flops, 3 chains holding
2622`` and ``CHECK PASS reasm_buf``.

The check also failed once on a good database: run on the context engine's
global placement, it counted 65 buffers inside SRAM halos. The timing-driven
global placement puts the buffers of its own repair at their drivers, and
only detailed placement moves them out. The keep-out check now looks for
the halo's placement blockage and for rows inside a halo at every stage, and
for cells inside a halo only on a legalized database.

The flow's own stage checks were tried the same way in a scratch session on
the bank's netlist. Reading the clock file without the port delays stopped
with ``632 endpoints are not constrained``, and an extra SDC line naming a
missing port stopped with ``[WARNING STA-0366] port 'no_such_port' not
found``.

A first attempt at the spoiled copy turned the SRAM without moving it back.
odb keeps the instance origin when the orientation changes, so the SRAM
moved 16.7 um east over placed cells, and the check reported 2,620 cells
inside its halo instead of the turned pins. The spoiled copy was then made
with the SRAM put back at its old lower-left corner, which is the case
above.

Not tried on a bad input: the utilization bounds, the routing layer against
the locked limit, and the supply pin layers. The spoiling script is not
kept in the repository.
