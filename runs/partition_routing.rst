Partition routing
=================

Bank channels
-------------

The first global route of the bank after its tree (run 20) was judged from
the router's starting pass, before any rip-up. Of 28,669 overflows, 24,161
were horizontal crossings over the SRAMs, where M2 and M4 have no capacity.
The congestion report named 544 nets, mostly write data driven from buffers
in the wrong channel and the SRAM read data::

    net:u_cell_sram1/net1291  capacity:0 usage:1 overflow:1  (35.91, 72.39) over u_cell_sram1
    ld  u_cell_sram1/u_macro/wd_in[59]       (32.3, 28.3)
    drv u_cell_sram1/place1293/Y BUFx5       (99.3, 61.3)

The staging slots write both lanes and the read path takes both, so logic in
one channel has to reach the other channel's SRAMs, and the only way is
across them or down to the band and back. A full route with 50 passes did
not converge and was stopped.

Three fixes were tried in turn:

- An inclusive region for the staging slots over the band. The global
  placer counted every fixed instance of the core against the region and
  started from a negative utilization, then diverged (``GPL-0305``) at both
  0.40 and 0.65.
- Placement blockages over the channels above the band. Detailed placement
  then failed its row check on 1,560 tap and end cells that stood in the
  blocked rows (``DPL-0004``), and on six more in the row that the SRAMs'
  bottom edge cuts.
- The same blockages from the first row boundary above the SRAMs, with the
  rows inside them removed before taps are placed. This placed, with all
  logic in the band at a target density of 0.70.

.. image:: reasm_buf_place.png
   :width: 400

The starting pass then showed 16,086 overflows (run 24, placed as above). After 30 passes
with the tree's non-default rules taken off (run 26), 4,003 were left, 3,155
of them on M2 in the band::

    M2  148014  60551  40.91%  2 / 0 / 3155
    M4  244327  86800  35.53%  5 / 0 / 780
    Total 919724 393704 42.81% 8 / 2 / 4003

The router's markers of the overflow left (``runs/reasm_buf_congestion.png``)
still lie mostly over the back-to-back SRAMs between the two cell channels
and over ``u_cell_sram3``, with the rest in columns of the band under the
channels. The nets between the lanes still take the straight way across.

.. image:: reasm_buf_congestion.png
   :width: 400

The bank is detail-routed with a bounded number of passes in this pass, and
its violations are recorded.

Non-default rules
-----------------

With the tree's double-spacing rules on, the global router started over each
time it relaxed the rule of one clock net, one net a round of 30 to 50
passes. The bank's run was in its third round after 40 minutes when it was
stopped. The rules are now cleared before global routing.

Context engine
--------------

The context engine's first route (run 21) overflowed vertically in the
middle of its column, 27,030 on M3 and 9,286 on M5 in the starting pass,
where the logic was packed between the SRAM columns. The global placement
density went from 0.60 to 0.50, and the layer adjustments from 0.30 on M3
and 0.20 above to 0.20 and 0.15. The route then converged in five passes
with no overflow (run 25), with 59.6% of M3 in use::

    M3  583263  347546  59.59%  0 / 0 / 0
    Total 1810709 849133 46.90%  0 / 0 / 0

After repair on the global-route parasitics the setup slack was +0.8 ps and
hold -3.9 ps at FF (with the 10 ps repair margin not met everywhere). The
router's own table counts no overflow, but its report and markers hold 24
tiles of one unit each, at capacity 0 beside the south-east descriptor SRAM,
all on the net ``gen_quarter[2].u_desc_sram/net9604``
(``runs/reasm_ctx_congestion.png``). The flow counts overflow from the
table, so this net is left to detailed routing.
