Bank, first placements
======================

The bank was the first level taken through the flow on this machine, at
``STAGE_BEATS`` = 6. Synthesis gave 7,796 cells (2,622 flops, 8 clock gates,
18% SLVT), against the estimate of 20,000. A copy of the RTL at
``STAGE_BEATS`` = 7 was synthesized the same way in a scratch folder, for
the count only (see the table at the end).

Scan enable without a tree
--------------------------

The first run read the functional SDC in every stage, with ``scan_en`` held
at 0 by case analysis. It placed with 103.5 ps of slack, but the timer skips
a net that carries a constant, so neither the placer nor repair buffered
``scan_en``::

    [WARNING GRT-0281] Net scan_en has a large fanout of 2631 terminals.
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
        final |     +0.0% |       0 |       0 |             0 |         0

The flow's stages now read ``constraints/partition.flow.sdc``, the
functional clock with ``scan_en`` free and ten cycles for it, and detailed
placement buffers the ports before ``repair_design``. Sign-off still reads
the ``func`` and ``shift`` files.

Weak buffers at the ports
-------------------------

``buffer_ports`` then chose ``HB3xp67`` for all 635 port buffers, because the
synthesis list of cells not to use is not seen by OpenROAD. An input buffer
took 170 ps into a 16 fF wire and the placed slack fell to -7.2 ps::

    1   16.52  312.93  169.93  875.94 ^ input1985/Y (HB3xp67_ASAP7_75t_L)

Every stage now sets the same cells as not to use (``*x1p*``, ``*xp*`` and
``DFFHQx4``), and the ports get ``BUFx2``.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - start
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - area (um\ :sup:`2`)
   * - first, functional SDC
     - 125.06 x 112.86
     - 55.0%
     - 103.5
     - 0
     - -7.7
     - 7,906
   * - ``scan_en`` free, weak port buffers
     - 127.39 x 112.86
     - 54.0%
     - -7.2
     - -7.2
     - 40.9
     - 7,975
   * - not-to-use cells in every stage
     - 127.39 x 112.86
     - 54.0%
     - 76.3
     - 0
     - 12.0
     - 7,967

Slack is at SS with ideal clocks, 5% derates and 30 ps setup uncertainty,
from placement parasitics. The worst path of the last run is the output
``grant_cell[4]`` from the free list's grant register, whose 700 ps outside
budget leaves 270 ps.

Channel congestion
------------------

A trial global route of the third run (M2 to M5, 0.25 adjustment, not part
of the flow) ran all 50 extra rounds and ended with 16,329 overflows, 12,000
of them on M2. The logic gathers in the 14 um channels between the SRAM
pairs, where the SRAM pins are, while the logic band along the south edge
stays nearly empty (see ``reasm_buf_place.png``). The global placement
target density was then lowered from 0.60 to 0.40 for the bank. The same
trial route of that placement gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              205308        107407           52.32%             5 /  0 / 10944
    M3              274898        169789           61.76%             0 /  7 / 2377
    Total           892533        354539           39.72%             7 / 12 / 14782

.. list-table::
   :header-rows: 1

   * - density
     - WNS (ps)
     - hold (ps)
     - area (um\ :sup:`2`)
     - trial route overflow
   * - 0.60
     - 76.3
     - 12.0
     - 7,967
     - 16,329
   * - 0.40
     - 85.6
     - 11.7
     - 7,988
     - 14,782

The lower density helped little, so the bank is not yet routable as placed.
The channels take four SRAM pin edges of 128 data bits each way. What is
left to try is wider channels, which at 54% means a taller bank, or soft
blockages that keep the staging logic out of the channels.

Size against ``STAGE_BEATS``
----------------------------

.. list-table::
   :header-rows: 1

   * - ``STAGE_BEATS``
     - cells
     - flops
     - clock gates
     - SLVT
   * - 6
     - 7,796
     - 2,622
     - 8
     - 18.1%
   * - 7
     - 8,794
     - 2,939
     - 9
     - 14.5%

Both are far below 20,000, so the largest accepted value, 7, comes nearest.
Placement adds 635 port buffers and about 330 more cells.
