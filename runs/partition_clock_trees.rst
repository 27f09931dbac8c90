Partition clock trees
=====================

The partitions' trees were built on the placed databases of runs 6 and 14,
with SS and FF loaded in one session, setup repaired at SS and hold at FF.

SRAM clock pins
---------------

The first tree left the SRAMs' clock pins off the tree builder and hung each
on the nearest register leaf afterwards. A ``fakeram``'s clock pin is at the
top corner of its pin edge, 84 um above the leaves in the band, so the SRAMs
were clocked late and every write-data pin missed hold at FF::

    0 |  0 |    0 | 0 | +0.0% | -152.174 | -80129.070 | u_cell_sram1/u_macro/wd_in[113]
    [ERROR RSZ-0060] Max buffer count reached.

With the tree builder's own macro tree and its latency balancing, the same
pin had 14.4 ps of hold before any repair, so the SRAMs stay on it.

Scan links and hold buffers
---------------------------

Hold repair then found 3,109 endpoints, almost all ``SI`` pins of scan flops
fed straight from a neighbour's ``QN`` on another gated branch. With buffers
alone it stopped at the buffer limit with -42.2 ps left. The platform's hold
delay cells (``HB*xp67``) are barred in synthesis and placement, and are now
freed for hold repair alone, with the limit at 50% of the cells. The bank
then closed with 2,102 cells and the context engine with far fewer.

A balancing pass of our own was also tried: a delay buffer in front of every
subtree that ended more than 20 ps early, measured again each round. It did
not converge. Each round's buffers loaded the nets above them, and in 20
rounds the bank's latency moved from 402 to 500 ps up to 883 to 981 ps with
over 2,000 buffers. It was dropped.

Results
-------

Latency is the late arrival at SS at the register clock pins after the tree
and repair, as ``flow/final.tcl`` also writes it.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - latency at SS (ps)
   * - ``reasm_buf``, cells in the channels
     - 18
     - 4.7
     - 0
     - 7.2
     -
   * - ``reasm_ctx``
     - 19
     - -2.8
     - -2.8
     - 3.2
     - 348 to 432
   * - ``reasm_buf``, empty channels
     - 24
     - -25.1
     - -50.9
     - -0.7
     - 346 to 511

Both partitions are over the plan's 290 ps inside a partition, and the
bank's spread of 165 ps is over the 100 ps skew target on its own. The
gated branches of the staging slots run about 100 ps behind the free
registers, and the clock port's own input transition (the port budget's
``BUFx2`` driver, 194 ps at SS) adds about 80 ps. Neither was worked on in
this pass.
