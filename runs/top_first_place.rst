Top, first placement
====================

The top was synthesized with the partitions as black boxes and placed with
their abstracts (LEF from the placed partition, Liberty at SS from placement
parasitics). Its own logic came to 51,261 cells (12,804 flops, 42 clock
gates, 6 synchronizer flops, 18% SLVT) and 7,301 um\ :sup:`2`, about four
times the estimate of 12,000 cells. The locked limit of the top is 24,000
cells.

Outline too small
-----------------

The context engine had already grown to 930 rows for this top (26.46 um of
spine), and the channels to 11.93 um, with nothing beside the partitions.
Global placement reported::

    [INFO GPL-1002] Placed Cell Area            10449.2874
    [INFO GPL-1003] Available Free Area         11113.7800
    [INFO GPL-1004] Minimum Feasible Density        0.9400 (cell_area / free_area)

and detailed placement failed with 131 cells it could not place, mostly the
port buffers of the stream pins, whose 60 um windows reach past the spine
into the banks::

    [INFO DPL-0035]  output12562
    [INFO DPL-0035]  input12034
    [ERROR DPL-0036] Detailed placement failed.

The spine went to 34.56 um (the context engine to 960 rows), and strips of
top logic now run along the west and east edges, as wide as the 1.5:1
outline allows (7.45 um). The die is 392.74 x 261.90 um (1.4996), and the
top has about 16,600 um\ :sup:`2` of white space.

The first floorplans also stopped earlier on two things that the flow now
handles. ``check_setup`` listed the forwarded clock's port ``axi_clk_out``
and the first stage of the divider's synchronizer, whose only bound is the
reset's ``set_max_delay``, as unconstrained. The stage check now lets
through a clock's own port and an endpoint that a ``set_max_delay`` bounds.
``place_macro`` moved the partitions by a track onto their pin tracks, which
put three of them outside the core, so one row is left at the core edges.

Hold from scan_en
-----------------

The flow's SDC gave ``scan_en`` a multicycle of 10 for setup and 9 for hold.
For the ``axi_clk`` registers the hold count was taken in ``clk`` cycles,
which put their hold check 9 ns after launch::

    9000.00 9000.00   clock axi_clk (rise edge)
            -8890.65   slack (VIOLATED)

The hold multicycle now counts in the capturing clock's cycles (``-end``).

Global placement abort
----------------------

The second floorplan's timing-driven global placement aborted after 18
minutes, in the virtual repair of one of its timing passes::

    /usr/include/c++/14/bits/stl_vector.h:1130: ... [with _Tp = sta::Delay ...]
    Signal 6 received

The top's second placement pass is now routability-driven only, and timing
is left to ``repair_design`` and ``repair_timing`` in detailed placement.

Port buffers without rows
-------------------------

The third attempt placed, and repair in detailed placement brought the
worst slack to +0.6 ps, but legalization failed again, now for 139 port
buffers (85 output and 53 input buffers and one wire buffer). The session
pins stood on the north edge above the north-east bank and the register and
test pins on the south edge below the south-west bank. The banks reach both
edges with no rows beside them, and the nearest rows were farther than the
legalizer's 100 rows. These pins now stand over the east and west channels,
on M5 and M7 at one track spacing, with 36,642 slots for 961 pins.

Placed
------

The fourth attempt placed. Global placement, without timing, left
``scan_en`` (12,851 loads) and the other large nets unbuffered, so its
slack estimate means nothing (-101 ns). Detailed placement buffered 938
ports and 1,208 nets and repaired setup from -435.5 ps to +1.9 ps::

    0*    | ... | -435.509 | -15144.8 | -9974.7 | 133 | u_translator/take_mark[5]
    final | ... |    1.871 | -12250.0 |     0.0 |   0 | u_translator/u_session/passed[3]

Legalization in the crowded spine then cost 40 ps. The worst path is the
session block's address sum, a carry chain of 20 gates after a flop whose
output drives 25 fF::

    u_translator/u_session/address_words[48]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)  163.5
    u_translator/u_session/wire3463/Y (BUFx12f_ASAP7_75t_R)                    126.6
    u_translator/u_session/_07525_/Y (MAJx2_ASAP7_75t_SL)                      104.1
    ... 19 more gates ...
    u_translator/u_session/sum1[34]$_DFF_P_/D                           slack -38.1

The next paths are ``u_translator/beat_delay_bank`` to
``u_translator/in_data`` and ``u_translator/buffer_take`` to
``u_translator/u_packer/out_data``. The AXI read path from ``s_axi_araddr``
through the address decode in ``u_regs`` to ``s_axi_rdata`` has 14 gates in
its 0.9 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 392.74 x 261.90 um (1.4996)
   * - channels
     - 11.95 and 11.99 um
   * - cells after placement
     - 55,094, 16.8% SLVT
   * - WNS, TNS at SS
     - -38.1 ps, -365.6 ps
   * - hold at SS, before repair
     - 11.6 ps
   * - area, partitions included
     - 92,391 um\ :sup:`2`

``flow/check_targets.tcl`` passes the top on everything but the chain
length: 12,804 flops on 8 chains make 1,601 a chain, against about 1,000.

Not checked: routing congestion in the spine, and any corner but SS.
