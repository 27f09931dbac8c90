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
       no drop, ``fragment_cycles`` printed; bench ``long_short``: 20,400
       cycles each of datagrams of two 104-byte and two 96-byte fragments at
       session latencies of 1 to 16 cycles, no drop and
       ``fragment_cycles`` at most 4.0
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
     - The divider starts first at release, and the AXI domain stays in
       reset for two more ``axi_clk`` edges. The ready outputs are gated by
       a synchronizer on ``axi_clk`` that the ``clk`` synchronizer clears.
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

Overlap rule of the ECO build
-----------------------------

The late overlap rule (*dryas-reasm design plan*, Overlap rule of the ECO
build, and *Overlap rule change*) was read in the same way, against the plan,
*dryas-reasm interface*, *Context engine* and *Reassembly models*, by working
each case through the merge pipeline cycle by cycle. Cases T1 to T8 are the
faults found. A fix marked open is still to be made in the document named.
T1 must be closed before the merge patch of the ECO is written, and T3 and T4
before its bench is. None of the ECO bench cases below exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - T1
     - *Context engine*, Fragment rules, turns the whole ``overlap``
       decision (rules 1 and 2) into a datagram drop with code 7, while the
       plan keeps rule 1 as a one-fragment drop with code 1. Take units 0 to
       184 with MF set, units 370 to 554 with MF clear, a false last fragment
       at units 185 to 369 with MF clear, then units 185 to 369 with MF set.
       Built from *Context engine*, the false last fragment drops the
       datagram (``DROPS_7`` is 1) and nothing leaves. The plan wants
       ``DROPS_1`` at 1 and the datagram out with 4,440 bytes. The engine's
       decision table has no row for the new rule either.
     - high
     - *Context engine*, Fragment rules, gets a row after ``table_full``,
       in which a fragment in no hole of an existing context raises a
       datagram drop request and a one-fragment drop job with code 7. The
       closing paragraph says that a fragment with MF clear in a hole that
       does not end at unit 2,047 stays a one-fragment drop with code 1.
       Applied in *Context engine*.
     - unit case ``false_last`` on the ECO build with its frozen outcomes,
       and the case "false last fragment in a hole" of *Overlap rule
       change* (to be written in the ECO bench)
   * - T2
     - *Overlap rule change* called the hole test the whole overlap
       decision. The fifth key of a full set (unit case ``table_full``)
       reaches the merge stage with an all-zero record whose ``holes`` is 0,
       so it lies in no hole. Taken alone, the test would write that record
       with ``queued`` set over the live context in way 0 and queue it, and
       the job engine would build a job from the empty record, while the
       drop port still reported ``table_full``. A frame that ends short with
       the key of an open context can carry any offset and length, and
       would drop that datagram.
     - medium
     - The rule is taken only for a fragment that is not bad and has found
       an open context, the gate of ``too_many_holes``. Applied in the plan
       and in *Overlap rule change* (What the merge compares, and the
       outcome table).
     - unit cases ``table_full`` and ``bad_frame`` on the ECO build, and a
       unit case in which a frame that ends short carries the key and units
       of a received fragment and the datagram still completes (to be
       written in the ECO bench). The ECO pipeline model checks that a
       fragment in no hole has found an existing context.
   * - T3
     - *dryas-reasm interface*, Where requests meet, says that an
       overlapping fragment is taken before the aging scanner on one
       context. The issue slots decide. A scan issued in cycle 0 finds the
       context past ``AGE_LIMIT``, and the fragment issues in cycle 2. In
       cycle 3 its lookup takes the record from the scan's write stage with
       ``queued`` set, so it opens a new context or is dropped as
       ``table_full``. ``DROPS_5`` counts the datagram, ``DROPS_7`` stays 0,
       and the new context ages later and counts again. A fragment held by a
       full drop queue behind a held egress leaves the scanner every slot,
       which makes this order likely. The frozen row has the same fault.
     - medium
     - The row says that whichever issues first decides and that the order
       is free. A fragment first drops the datagram as ``overlap_datagram`` and
       the scanner skips it. A scan first drops it as ``aged``, and the
       fragment opens a new context or is dropped as ``table_full``. The
       datagram counts once either way. The frozen row reads the same with
       the fragment merging. Applied in the plan and in *dryas-reasm
       interface*.
     - ECO pipeline model, sequences 5 and 7, where the scanner may age the
       context ahead of the overlap at ``AGE_LIMIT`` 0 (lookup, cell
       ownership and drain). The ECO bench keeps overlapping fragments clear
       of ``AGE_LIMIT``, as its rule on timing-dependent outcomes requires.
   * - T4
     - The drop queue full case of *Reassembly models* in the ECO build.
       With the walker's job queue full, copies 2, 4, 6 and 8 drop the
       contexts that copies 1, 3, 5 and 7 opened, which then hold all four
       ways of the set, and the drop queue is full. When ``out_ready`` rises
       the job engine alternates between its queues, so copy 9 either finds
       a freed way and opens a context that copy 10 drops, or is dropped as
       ``table_full`` and copy 10 opens a context that the last fragment
       completes. ``DROPS_7`` is 5 or 4, and the datagram leaves or not. The
       eight copies behind the long chain in the ``drops`` run meet the same
       race. *Overlap rule change* listed both cases as changed but gave no
       ECO outcome.
     - medium
     - *Overlap rule change*, Cases in the ECO build, gives a drop queue
       full case whose outcome does not depend on the free order (the copy
       comes right behind the first fragment, and twelve frames that end
       short fill the queues), and replaces the eight copies with one copy,
       seven frames that end short and the datagram sent again. The random
       runs must keep fewer queued contexts in a set than it has free ways
       while the walker is held. Applied in *Overlap rule change*.
     - ECO bench ``drops`` with both cases (to be written in the ECO bench)
   * - T5
     - *dryas-reasm interface*, Where requests meet, says that of two
       fragments of one context back to back, the second merges into the
       record that the first produced. When the first drops the context
       (``overlap_datagram``, or ``too_many_holes`` in both builds) or
       completes it, the second reads the record from the SRAM four or more
       cycles later, with ``queued`` set. It opens a new context or is
       dropped as ``table_full``, and it is never an overlap.
     - low
     - The row says that the second sees the record that the first
       produced, merges into it while it is open, and otherwise follows the
       row for a queued context of its key. Applied in *dryas-reasm
       interface*.
     - pipeline model sequence 3 and ECO pipeline model sequence 7 (lookup),
       and the case "four copies" of *Overlap rule change* (to be written in
       the ECO bench)
   * - T6
     - ``DROPS_7`` was said to count each dropped datagram. A fragment sent
       four times into a set with room counts two, because the third copy
       opens a new context of the same datagram and the fourth drops it. A
       bench that counts datagrams expects one.
     - low
     - ``DROPS_7`` counts each context that the rule drops. Applied in the
       plan, with the case "four copies" in *Overlap rule change*, and in
       the sentence on ``DROPS_7`` in *dryas-reasm interface*, Registers.
     - case "four copies" (to be written in the ECO bench)
   * - T7
     - The exact duplicate case of *Overlap rule change* expects an ``aged``
       drop but gave no aging settings. At the reset values the context ages
       only after more than 200 steps of 2\ :sup:`27` cycles, which no bench
       run reaches.
     - low
     - The cases run with ``AGE_TICK`` 64 and ``AGE_LIMIT`` 3, as the
       ``aging`` run does. Applied in *Overlap rule change*.
     - the cases of *Overlap rule change* that end in an ``aged`` drop (to
       be written in the ECO bench)
   * - T8
     - With ``AGE_LIMIT`` at 255, a datagram sent as units 0 to 184 twice,
       then units 185 to 369 with MF clear, completes in the frozen build.
       In the ECO build the copy drops the context, and the last fragment
       opens one that never completes or ages, so it keeps a way and its
       cells until a reset.
       After 42 such datagrams of 1,480-byte fragments, every full-size
       fragment is dropped as ``no_resource``.
     - low
     - None in hardware, because stopped aging already keeps every
       incomplete datagram. The plan states that only aging clears a
       context opened after an overlap drop. Applied in the plan.
     - case "exact duplicate" once more with ``AGE_LIMIT`` 255, where
       ``STATUS`` shows one context in use after draining (to be written in
       the ECO bench)

These cases were worked through as well and showed no fault.

* A fragment in no hole of a context with four holes would also split a
  hole, but the overlap rule comes first, so it reports code 7 alone. Both
  rules drop the datagram, and the trigger leaves by its own job.
* A false last fragment inside a hole, sent before or after the genuine
  last fragment, stays ``overlap`` with code 1. The final-hole test still
  covers the last-seen half of rule 1.
* A scan issued two cycles after an overlapping fragment takes the record
  from the fragment's write stage with ``queued`` set and skips it, so the
  datagram is queued once. The write, the completion and drop queue pushes
  and the report share the write stage of ``too_many_holes``, so the SRAM
  schedule and forwarding are unchanged.
* ``rst_n`` during a drop loses the drop whole. Every part of it is taken
  at one edge, and initialization clears the sets, the bitmap and the
  queues. A report still on its way is cleared in the top's edge register,
  which enters reset one cycle before the engine.
* An overlap on a chain of 1,024 descriptors reads no descriptor and takes
  none, so it works with the bitmap empty, and the chain was fully linked
  before the job engine's head read.
* The drop queue's room rule covers the trigger's own job, a context is
  still queued once, and the trigger's job reports nothing, so ``DROPS_7``
  counts once for each context.
* The change needs no new pin. The hole merge's in-a-hole flag is kept
  apart from its final-hole flag, and the code select takes code 7, both
  inside ``reasm_ctx``. ``DROPS_7`` already decodes code 7 in the top,
  which is synthesized with the engine as a black box.
