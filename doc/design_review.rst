dryas-reasm design review
=========================

The plan was read against the requirements by reviewers who had no part in
it, and each fault below was shown with a concrete case. Cases R1 to R12 come
from the first reading of the architecture and S1 to S5 from a second reading
of the plan. The plan was fixed for each one before the units were written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Back-to-back 4-beat fragments. A descriptor round trip from the
       walker through the context engine takes 5 cycles against one fragment
       every 4, so the backlog grows and after about 10,000 cycles one
       fragment in five is dropped.
     - high
     - A chain reader beside the descriptor SRAMs follows the next pointers
       in its own slot and keeps a four-entry descriptor FIFO filled toward
       the walker.
     - bench ``workload``: at least 20,000 cycles of minimum fragments with
       no drop, ``fragment_cycles`` printed
   * - R2
     - A duplicate 1,480-byte fragment, or a fifth key in a set, is
       discarded and its 24 cells are never freed. About 43 such losses empty
       the free lists. A fragment that runs out of cells half-way leaves its
       first cells owned by nothing.
     - high
     - Every fragment that the context engine discards alone becomes a
       one-fragment drop job. The distribution checks every bank's free
       count at the first beat, so a fragment is stored whole or not at all.
     - bench ``drops``: all 1,024 cells and descriptors free after draining
   * - R3
     - Datagrams of two 1,480-byte fragments. The session lookup waits for
       the next datagram's first cell, costing three or more idle egress
       cycles each, for an egress rate of 0.969.
     - high
     - The walker reads lane 0 of a queued datagram's first cell into a
       four-entry header queue, so the lookup overlaps the datagram before.
     - bench ``workload``: ``out_rate`` with a session latency of several
       cycles
   * - R4
     - With the context freed at completion, the key, length and head must
       ride in the completion queue. A 16 KB datagram streaming while small
       ones complete needs 64 entries, about 6,000 flops.
     - medium
     - A completed context stays valid and queued until the job engine has
       read it, so the queue holds only set and way.
     - bench ``long_short``
   * - R5
     - Fragments much shorter than 1,480 bytes. Each fragment's last beat is
       partial, so an 8,200-byte datagram at a 576-byte MTU leaves at 0.966.
     - low
     - None in hardware. ``out_rate`` is defined on 1,480-byte fragments and
       *dryas-reasm interface* states the cost of short ones.
     - bench ``mtu576`` prints its rate
   * - R6
     - ``axi_rst_n`` falls while a write waits for its data. The divider
       stops, no ``axi_clk`` edge reaches the domain's synchronous resets,
       and after release the next write lands on the stale address.
     - high
     - The divider starts first at release and a synchronizer on
       ``axi_clk`` holds the AXI domain in reset for two more edges. The
       ready outputs are gated by the asynchronously asserted reset.
     - bench ``axi_reset``
   * - R7
     - Without the divided clock at the boundary, an AXI master on ``clk``
       cannot tell the ``axi_clk`` edges apart, and launching on the wrong
       one leaves none of the 1.0 ns budget.
     - medium
     - ``axi_clk_out`` is forwarded on the south edge and the AXI port
       delays count from it.
     - sign-off timing in ``func``
   * - R8
     - ``rst_n`` pulses while a datagram is half merged. Free lists and the
       bitmap restart but the context stays valid, and its last fragment
       later streams another fragment's cells.
     - high
     - Initialization clears every context set and the bitmap before
       ``in_ready`` rises, at a fixed cycle.
     - bench ``rst_reset``
   * - R9
     - ``axi_rst_n`` pulses under traffic. Seed, prefix and age limit return
       to their defaults, the next fragment of a datagram hashes elsewhere,
       and a zero limit ages every context.
     - medium
     - The configuration is held in ``clk``-domain registers reset by
       ``rst_n`` only.
     - bench ``axi_reset``
   * - R10
     - The kit's SRAM models OR a write into the old word, so a reused
       descriptor whose next field goes from 5 to 2 reads back 7.
     - medium
     - The project has its own model of all four SRAM types, named under
       the sign-off configuration's macros.
     - bench ``order``: rewrites with fewer ones, and reuse in every run
   * - R11
     - With the divider at the end of a tree balanced to 560 ps, the
       ``axi_clk`` registers land at about 784 ps against 714, and the
       crossing paths need about 150 ps of hold buffering each.
     - high
     - The divider hangs on an early branch (at most 250 ps) and the
       ``axi_clk`` tree is sized to land near the ``clk`` registers. The
       insertion budget is 240 ps to a partition pin and 290 ps inside.
     - insertion and skew script after clock tree synthesis (not built yet)
   * - R12
     - The top's own registers come to about 5,500 flops, about 1,370 on
       each of four chains.
     - low
     - Three chains in each bank, six in the context engine and eight in the
       top, 26 in all.
     - ``flow/check_targets.tcl`` on the placed top, which fails: the top
       has 11,723 scan flops, 1,466 on each of its eight chains (listed in
       ``signoff/pending``); the scan shift simulation is not built yet
   * - S1
     - A TCP first fragment of 8 bytes leaves the checksum (L4 bytes 16 and
       17) in the second fragment's cell, so updating it from the header
       queue's cell changes unused bytes and the real checksum stays stale.
     - high
     - The translator computes only the checksum difference from the lookup
       and applies it as the field passes in the payload stream, whichever
       fragment holds it.
     - bench ``session``: output checksum recomputed in full
   * - S2
     - The fragment that makes a fifth hole has its cells written, but only
       the datagram's chain is freed, so its own cells are lost. After 42
       such events every full-size fragment is dropped. The late overlap
       rule repeats the fault.
     - high
     - The fragment that triggers a datagram drop is also queued as a
       one-fragment drop job, for ``too_many_holes`` and for the late
       overlap rule.
     - bench ``order`` and the message model
   * - S3
     - An aged context waits in the walker queue behind a datagram stalled
       on ``out_ready``. The scanner finds it again and queues it twice, and
       the second job frees cells and descriptors that are in use again.
     - high
     - A ``queued`` flag is set when a context completes or is dropped.
       Lookups and the scanner skip a queued context until it is freed.
     - bench ``aging`` and the message model
   * - S4
     - A last fragment (MF clear) that lies inside a hole while later data is
       held closes the datagram with units missing, so its chain is shorter
       than its length.
     - high
     - A fragment with MF clear is accepted only if last-seen is clear and
       it lies in the hole that ends at unit 2,047. Any other is discarded
       as ``overlap``.
     - bench ``order`` and the message model
   * - S5
     - ``axi_rst_n`` asserts at any phase of ``clk``. The divider flop's
       synchronous reset can change inside its setup window, and a runt
       pulse reaches the slave and ``axi_clk_out``.
     - high
     - ``axi_rst_n`` is synchronized to ``clk`` at assertion and release
       before the divider sees it, and the divider stops only after a full
       high phase.
     - bench ``axi_reset`` checks every phase of ``axi_clk_out``
