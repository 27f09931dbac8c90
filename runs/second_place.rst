Second placements
=================

Two changes came after the first placements. ``STAGE_BEATS`` went from 6 to
7, because the flow's synthesis of the bank gives 7,796 cells at 6 and 8,794
at 7, and 7 is the value in range nearest the 20,000 estimate. The top's RTL
was cut down: the two banks on each side of the context engine now share one
write register set and one return register, and wide selects are AND-OR with
one-hot selects. The bank and the top were placed again with
``make place-reasm_top``. The context engine's views were kept, because its
RTL did not change and ``STAGE_BEATS`` does not reach it.

Bank at ``STAGE_BEATS`` = 7
---------------------------

Synthesis gave 8,800 instances, 8,794 of them cells and six SRAMs. The
outline stays 127.39 x 112.86 um at 54.0% start, and detailed placement
ended at 57%::

    worst slack max 96.55
    tns max 0.00
    Design area 8221 um^2 57% utilization.

Top with the smaller RTL
------------------------

The top's own logic went from 51,261 to 46,215 cells at synthesis, with
11,723 flops, still far above the specification's limit of 36,000 (1.5 times
24,000). Placement with the new bank views ended at -33.3 ps. The worst path
is the synchronous reset of the walker, from the reset register through
three buffers across the spine::

    u_reset/part_rst_n[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    88.22
    wire1717/Y (BUFx16f_ASAP7_75t_R)                         188.48
    u_walker/_5572_/Y (AOI21x1_ASAP7_75t_SL)                 894.76
    u_walker/bank_rd_valid[1]$_SDFF_PN0_/D                   942.10
    slack (VIOLATED)                                         -33.27

A reset register in each unit, fed from the synchronizer, would take this
path off the spine. The floorplan and scan check passes on everything but the
chains::

    utilization: starting 0.890, placed 0.905
    threshold voltage: 10035 of 49127 cells SLVT (20.4%)
    FAULT chain 18 has 1466 flops, more than 1000
    CHECK FAIL reasm_top: 8 faults

The chain length and the cell count are listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - placed WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - ``reasm_buf`` at 6 (run 3)
     - 7,796
     - 76.3
     - 0
     - 12.0
   * - ``reasm_buf`` at 7 (run 14)
     - 8,794
     - 96.6
     - 0
     - 10.9
   * - ``reasm_top``, first RTL (run 13)
     - 51,261
     - -38.1
     - -365.6
     - 11.6
   * - ``reasm_top``, reduced RTL (run 15)
     - 46,215
     - -33.3
     - -70.6
     - 11.8

Not checked: routing (a trial global route of the bank at 6 ended with
14,782 overflows, mostly on M2 between the SRAM pairs), clock trees, the FF
corner, and any view beyond placement parasitics. The SRAMs have only a
typical timing view, so every figure here is an estimate.
