Context engine, first placements
================================

The context engine was synthesized as soon as its RTL linted. It came to
31,830 cells (5,553 flops, 260 clock gates, 24% SLVT) against the estimate
of 22,000, and 13,096 um\ :sup:`2` with its eight SRAMs.

Height
------

The first run used a core of 908 rows, the height of two banks and a spine of
about 20 um. The top's first synthesis then gave 50,981 cells of its own,
about four times its estimate, and the spine had to grow. The context
engine's core is now 930 rows (251.1 um), which gives a 26.5 um spine and
keeps the die at 1.5:1. Its width follows from 52% (100.39 um). The third run
also took the RTL as it then stood, with a changed descriptor record and
merge stage.

Merge path
----------

Both runs miss at the same place, the hole merge. The worst path starts at
the merge stage's registers (``u_merge/merge_last``, later ``u_merge/held``),
goes through the hole compare and select in ``u_merge/u_holes``, two
``OR4`` gates and an inverter into a select with a fanout of 68, and ends
at ``u_merge/write_record``. It has 17 to 19 gates between flops, against
the 12 to 15 that 1.0 GHz allows in ASAP7::

    u_merge/held[152]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)       79.5
    u_merge/u_holes/_1478_/Y (XNOR2x2_ASAP7_75t_R)          79.3
    ...
    u_merge/_07730_/Y (INVx1_ASAP7_75t_R)                    75.4
    u_merge/place3742/Y (BUFx6f_ASAP7_75t_L)                 56.4
    u_merge/place3740/Y (BUFx5_ASAP7_75t_L)                  95.5
    u_merge/write_record[159]$_DFF_P_/D                     -102.8 slack

The fix belongs in the RTL: the merge's hole select should be registered
before the record mux, or the compare split over two cycles of the
two-cycle schedule. Until then, detailed placement now runs
``repair_timing -setup`` after ``repair_design``. It resized 149 cells
(96 by threshold voltage) and cloned 6::

    0*  | ... | -102.816 | -5078.2 | -19091.2 | 295 | u_merge/write_record[159]
    final | ... |   0.778 |     0.0 |      0.0 |   0 | job_key[3]

The slack after legalization is -3.2 ps.

.. list-table::
   :header-rows: 1

   * - run
     - core (um)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - area (um\ :sup:`2`)
   * - 908 rows
     - 102.82 x 245.16
     - -41.0
     - -6,361
     - 11.2
     - 13,711
   * - 930 rows
     - 100.39 x 251.10
     - -84.8
     - -5,953
     - 11.1
     - 13,722
   * - 930 rows, new RTL, setup repair
     - 100.39 x 251.10
     - -3.2
     - -28.9
     - 11.0
     - 13,603
   * - 960 rows, newer RTL, setup repair
     - 97.15 x 259.20
     - 4.5
     - 0
     - 11.2
     - 13,612

The global placement of the third run had -102.8 ps before repair, so the
repair, not the RTL change, made the difference. Repair took about 8 of the
run's 21 minutes.

The fourth run followed the top's first placement, which had too little
room for the top's logic (see *Top, first placement*). The spine grew to
34.56 um, and the context engine with it to 960 rows (259.2 um). That run
also took the RTL as it then stood (31,968 cells, 28% SLVT at synthesis). Its
global placement had -76.9 ps, again from ``u_merge/merge_first`` to
``u_merge/write_record``. After repair the worst path is the SRAM read into
the key compare and way select::

    gen_way[1].u_ctx_sram/u_macro/rd_out[249] (fakeram7_64x256)   239.8
    u_merge/_08940_/Y (XNOR2x2_ASAP7_75t_SL)                         32.8
    u_merge/_08941_/Y (OR4x1_ASAP7_75t_R)                            64.0
    ... 10 more gates ...
    u_merge/held[162]$_DFF_P_/D                                  slack 4.5

That is the one-cycle SRAM path that the specification names as a risk,
with 13 gates after a 240 ps SRAM read and 5 ps to spare before the clock
tree and the SRAM's hold buffers.

Not checked
-----------

Routing congestion around the context SRAMs was not tried. The repair
used the SS view alone, so the swap to faster cells is not yet weighed
against hold at FF.
