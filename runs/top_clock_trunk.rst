Top clock trunk
===============

The top was placed again with its chains in the new order, the ``clk``
flops first and the ``axi_clk`` flops last, which put one lockup latch on
chain 25 (run 28)::

    scan chain 25 changes clock at u_regs/u_axi/commit_data\[29\]$_DFFE_PP_, lockup latch added

Its worst path, -24.5 ps at SS, now runs in the translator from
``u_session/address_words[48]`` into the checksum sum ``sum1[33]``.

Its tree was then tried on the views of the placed partitions, while the
partitions were still being routed (run 27).

The first trunk put each partition's and the divider's root buffer beside
its clock pin. The ``clk`` port's driver then drove the whole star of long
root wires to those buffers and to the tree builder's root, and the top's
registers came out at a mean latency of 1,034 ps at SS, with ``u_ctx/clk``
at 1,530 ps. A root buffer at the port, with the partition buffers beside it,
brought the mean down to 722 ps, still over the 499 ps target (the
partitions' mean latency plus 60 ps) and over the 595 ps limit::

    clock trunk: top registers at 722.5 ps, target 499.2 ps

Timing was then meaningless: -7,436 ps of setup slack and -8,168 ps of hold
at ``u_ctx/frag_set[2]``, with 11,955 hold buffers inserted. The view of a
placed partition has no tree, so its clock pin carries the input capacitance
of every register clock pin::

    pin("clk") {
      clock : true;
      capacitance : 2398.5732;

The views are now written from the routed partition with the propagated
tree, where the same pin has 17.5 fF, and the run was stopped. The top's own
tree latency of about 720 ps, before any delay chain, is the figure to work
on. It was not worked on in this pass.

Views from the partitions' trees
--------------------------------

While the partitions were in detailed routing, the top was placed and its
tree built again on views written from the partitions' global-route
databases, which carry their trees (run 29). The top's global placement
diverged at a target density of 0.75 (``GPL-0305``, after the overflow had
come down to 0.20 and the wirelength then jumped thirtyfold), although the
same density had placed the top in run 28. It placed at 0.85, filling the
spine and part of the channels beside the context engine.

.. image:: reasm_top_place.png
   :width: 500

With the root buffer at the port, the top's own tree still came out far
above the partitions::

    clock trunk: top registers at 695.8 ps, target 499.3 ps

The delay chain can only add delay, so it added none. The top's registers
then sit about 165 ps behind the partitions' (469 ps in a bank, 409 ps in the
context engine, plus the trunk), which shows as setup misses into the
partitions and hold misses out of them. Repair left -224.3 ps of setup and
-259.0 ps of hold at FF after 9,725 hold buffers. The top's tree latency,
about 700 ps at SS for 11,700 registers spread over the spine, the channels
and the strips, is the first thing to fix at the top.
Its global route, started on that tree, was still removing overflow after
eight passes when it was stopped to free the machine for the partitions'
detailed routing.
