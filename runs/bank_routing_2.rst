Bank channels by half beat
==========================

The bank's global route after 30 passes (run 26) left 4,003 overflows. Its
congestion report shows where. Of the 5,051 overflow units it lists, 4,285
are horizontal crossings at capacity 0 over the SRAMs, made by 119 nets, and
only 424 lie in the band::

    net:lane_rdata\[67\]   capacity:0 usage:1 overflow:1   (91.77, 101.46) over u_cell_sram3
    net:u_cell_sram3/net7207   capacity:0 usage:1 overflow:1   (82.65, 43.89)

Over an SRAM, M2 and M4 have no capacity, and M5, the top layer, runs north
and south. So every horizontal wire between two channels has to pass along
the band, 27.7 um tall, and a net shown over an SRAM is one that found no
room there.

Cause
-----

Each cell channel held one lane (``u_cell_sram0`` and ``u_cell_sram1`` in
the west channel, ``u_cell_sram2`` and ``u_cell_sram3`` in the middle one).
A staging slot holds a beat of either lane, and each lane's write select
ORs all seven slots straight into its SRAMs' data pins, so every slot bit
feeds both channels. The read register takes each bit from both lanes as
well. In run 26's placement 664 to 697 nets crossed the band between the two
cell channels (x = 41 to 57 um), against roughly 800 horizontal tracks
there on M2 and M4 after the reserves.

The power grid is not the cause. In the band it has the M1 and M2 rails and
the M2 to M5 via stacks under the M5 straps (1,587 per net). The router
derates M4 by 16.7%, of which 15% is the flow's own reserve.

Fix
---

Bit ``i`` of a slot goes to the same bit of both lanes, so the two SRAMs
that hold the same half of a beat now share a channel. ``u_cell_sram0`` and
``u_cell_sram2`` (bits 255 to 128) face each other in the west channel, and
``u_cell_sram1`` and ``u_cell_sram3`` (bits 127 to 0) in the middle one.
The outline, the channel widths, the orientations (pins facing the channel)
and ``flow/reasm_buf/pins.tcl`` are unchanged. The slot flops, both lane
selects and the read mux of a bit now sit under one channel. Between the
cell channels, 142 to 272 nets crossed the band, and the global route
overflow halved::

    M2    148046    52774   35.65%   3 / 0 / 1526
    M4    244327    66105   27.06%   4 / 0 / 321
    Total 919756   343997   37.40%   8 / 6 / 2076

All the overflow left was between x = 80 and 112 um, and the west half was
free of it. There, the low half's logic that was placed east of
``u_cell_sram3`` reached that SRAM's pins and ``u_cell_sram1``'s through
the band, and 49 nets still went over the SRAMs. M4 carries no cell pins
and was 27% used, so the bank's M4 reserve went from 15% to 5%, about 58
more tracks across the band. On the same placement (the cell density of
every bin matched) this gave::

    M2    148046    50219   33.92%   3 / 0 / 738
    M4    269391    70263   26.08%   3 / 0 / 166
    Total 944820   344173   36.43%   7 / 4 / 1036

We also tried the link and free-list pair between the two cell pairs, so
that the staging control below it could reach both halves. The control then
drew both halves toward the middle and behind the backs of their SRAMs, and
global routing got worse (8,189), so that order was dropped.

.. list-table::
   :header-rows: 1

   * - run
     - channels
     - M4 reserve
     - M2
     - M3
     - M4
     - M5
     - total
     - nets over SRAMs
     - wirelength (um)
     - WNS at first route (ps)
   * - 26
     - one lane each
     - 15%
     - 3,155
     - 66
     - 780
     - 2
     - 4,003
     - 119
     - 280,414
     - -335.2
   * - 39
     - one half each
     - 15%
     - 1,526
     - 167
     - 321
     - 62
     - 2,076
     - 49
     - 242,581
     - -240.4
   * - 40
     - one half each
     - 15%
     - 5,883
     - 1,160
     - 762
     - 384
     - 8,189
     - 213
     - 280,760
     - -388.3
   * - 41
     - one half each
     - 5%
     - 738
     - 91
     - 166
     - 41
     - 1,036
     - 22
     - 241,336
     - -366.6

Overflow is the router's table after 30 passes. WNS is at SS on the first
global-route parasitics, before repair. The last run went on through the
stage's repair. Setup then met at +0.9 ps, and hold at FF missed by
52.5 ps against 35.0 ps in run 26, with a design area of 8,862 um\ :sup:`2`
(8,895 in run 26). The incremental route after repair wrote no report, so
the stage records 1,036.

Open
----

The rest of the overflow lies in the band at x = 96 to 120 um and over
``u_cell_sram3`` next to it. There the cell density is 0.84 to 0.86 after
the clock tree, against a placement target of 0.70, while the free rows
under the link and free-list SRAMs are 0.11 to 0.24 full. Hold repair at
the clock tree adds 4,398 buffers (444 um\ :sup:`2`, 19% of the cell area).
They drive the scan inputs of 1,576 slot data flops, and about 1,000 of
them stand in this part of the band. The placer's routability mode does not
help here, because it counts the tiles over the SRAMs (40% of all tiles) as
overflowed. It stopped without inflating any cell::

    [INFO GPL-0042] Number of overflowed tiles: 18163 (40.41%)
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Detailed routing of the last run (four passes in the flow) was started
from its global route. Its first pass left more violations than run 32's,
and the difference is on M4, V4 and M5, while M2 and M3 held about level::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0   2830      0   4435      0
    Short                0   3244    195   3879    288   5455    852   2031
    eolKeepOut           0   3303      0   3787      0   7093      0   4444

.. list-table::
   :header-rows: 1

   * - run
     - first pass
     - M4 eolKeepOut
     - V4 CutSpcTbl
     - M5 eolKeepOut
     - M5 Short
     - wirelength (um)
   * - 32 (run 26's route)
     - 39,882
     - 4,957
     - 1,763
     - 1,092
     - 530
     - 233,830
   * - 41 (run 39 with the 5% M4 reserve)
     - 50,585
     - 7,093
     - 4,435
     - 4,444
     - 2,031
     - 209,720

A first pass says little about the last, but this points at the lower M4
reserve, which leaves less room beside the SRAMs' M4 pins and their vias to
M5. The route was stopped in its second pass to free the machine. The flow
takes the channels by half beat, which stand on the global route alone, and
keeps the 15% reserve on M4.

This was the second of three attempts at the bank's routing, and the bank
still does not route. The third has to work on the crowded east part of the
band and on the hold buffers in front of the slot flops' scan inputs, for
example by ordering the chains so that a link stays under one clock gate.

Not checked: ``place_pins`` follows the placement, so the data pins now
gather under their half's channel (``wr_data[255:128]`` between x = 4 and
57 um), and the top's view of the bank changes with them. Where on the
bank the first pass's M4 and M5 violations lie was not looked at. The final
stage and sign-off were not run.
