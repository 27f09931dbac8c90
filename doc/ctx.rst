Context engine
==============

The context engine ``reasm_ctx`` holds the 256 reassembly contexts and the
1,024 descriptors. It merges every fragment into the hole list of its
context, links a descriptor for the fragment into the context's chain in
offset order, and hands complete and dropped datagrams to the walker as jobs
followed by their descriptors. Its ports are those of the context engine in
*dryas-reasm design plan*, Partition interfaces, with ``clk``, ``rst_n``,
``scan_en``, six ``scan_in`` bits and six ``scan_out`` bits. ``scan_out`` is
tied low in the RTL because the chains are inserted later.

Every input port is sampled by a register at the edge, and every output port
is driven by a register. The reset ``rst_n`` is registered once more inside
the engine, and all other flip-flops reset synchronously from that register.

Blocks
------

.. list-table::
   :header-rows: 1

   * - block
     - file
     - job
   * - top
     - ``reasm_ctx.sv``
     - port registers, reset register, initialization, SRAM port multiplexing
   * - fragment queue
     - ``reasm_ctx_frag_queue.sv``
     - four fragments (``FRAG_DEPTH``) behind the port register, which
       passes straight to the pipeline when the queue is empty, and the
       ``frag_credit`` return
   * - merge pipeline
     - ``reasm_ctx_merge.sv``
     - issue, lookup, merge and write stages, the aging scanner's pass, the
       predecessor update and forwarding
   * - hole merge
     - ``reasm_ctx_holes.sv``
     - the fragment rules on one record, combinational
   * - descriptor bitmap
     - ``reasm_ctx_bitmap.sv``
     - 1,024 flags in four quarters and one free descriptor held ready in
       each quarter
   * - completion queue
     - ``reasm_ctx_done_queue.sv``
     - 256 entries of set and way, each entry behind its own clock gate
   * - drop queue
     - ``reasm_ctx_drop_queue.sv``
     - four one-fragment drops waiting for the job engine
   * - job engine
     - ``reasm_ctx_job.sv``
     - builds every job in the job port registers, frees contexts, feeds
       the chain queue
   * - chain reader
     - ``reasm_ctx_chain.sv``
     - the chain queue (four jobs) and the descriptor stream to the walker

The engine uses four context SRAMs (``reasm_sram_64x256``, way ``w`` in SRAM
``w``, addressed by set) and four descriptor SRAMs (``reasm_sram_256x64``,
descriptors ``q*256`` to ``q*256+255`` in SRAM ``q``). We call SRAM ``q`` the
quarter ``q`` of the descriptors. The record and descriptor layouts are
``context_t`` and ``descriptor_t`` of ``reasm_pkg``.

Schedule
--------

The engine runs on a two-cycle beat, which starts at the end of
initialization. In an even cycle the merge pipeline may issue one operation
that reads all four ways of one set. In an odd cycle the context SRAMs take
at most one record write from the pipeline and one access of the job engine
on another way. The descriptor SRAMs are read by the chain reader and the job
engine in even cycles and are used by the pipeline in odd cycles. Because
every user of an SRAM owns its cycles, no arbitration delays the pipeline.

An operation of the pipeline is either a fragment or a scan of one set by the
aging scanner. A fragment issues in an even cycle at least four cycles after
the fragment before it, so the pipeline accepts one fragment every four
cycles. The scanner issues in every other even cycle. Under a full fragment
load the scanner therefore gets one even cycle in two and visits every set
once in 256 cycles, and with fewer fragments it visits them faster.

An operation issued in cycle ``t`` runs through these stages.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - fragment
     - scan
   * - ``t``
     - issue
     - read the set in all four ways
     - read the set in all four ways
   * - ``t+1``
     - lookup
     - compare the four keys, choose the hit way or the first free way
     - check the four stamps, choose the first aged way
   * - ``t+2``
     - merge
     - apply the fragment rules, choose the new descriptor
     - set ``queued`` in the chosen record
   * - ``t+3``
     - write
     - write the record, mark the descriptor used, read the predecessor
       descriptor, push the completion and drop queues, report the drop
     - write the record, push the completion queue, report ``aged``
   * - ``t+4``
     - link
     - take the predecessor's ``next`` and ``more`` for the new descriptor
     -
   * - ``t+5``
     - link write
     - write the predecessor with ``next`` set to the new descriptor and
       ``more`` set, and
       write the new descriptor
     -

The key compare and the way choice sit in the cycle in which the SRAM data
arrives (about 220 ps after the edge in the macro's timing model). The lookup
stage keeps only the chosen record and a few flags, so the 1,024 bits that
the four ways return are never registered. When no way matches, the chosen
record is a new context built from the fragment's key, and the free way is
kept for the write. The lookup stage also computes the fragment's last
unit, the units just outside it and its end in bytes from the registered
offset and length, so the merge stage starts from registers.

An issue slot goes to a fragment when one is waiting, the slot before went to
the scanner and the drop queue has room. Every other slot goes to the
scanner, which steps through the sets in order.

The SRAMs are used as follows, for a fragment issued in cycle 0 and a scan
issued in cycle 2. The cycles repeat every four cycles under a full load.

.. list-table::
   :header-rows: 1

   * - cycle
     - context ways
     - descriptor quarters
   * - 0
     - fragment read, all ways
     - job engine head read, chain reader read on another quarter
   * - 1
     - write of the scan issued in cycle -2, job access on another way
     - predecessor write and new descriptor write of the fragment issued in
       cycle -4
   * - 2
     - scan read, all ways
     - job engine head read, chain reader read on another quarter
   * - 3
     - fragment write, job access on another way
     - predecessor read of the fragment

Descriptor allocation takes the new descriptor from a quarter other than the
predecessor's, so the two writes of cycle 5 (cycle 1 of the next frame) always
go to two different SRAMs.

The job engine reads a context and frees it in a single access, a write
whose data has ``valid``, ``last_seen`` and ``queued`` clear. The SRAM
returns the old word, so the engine gets the key, length, head and hole count
of the record while the way becomes free. The other bits of a free way are
never looked at, so the write takes them from the write stage's record
instead of a constant, which saves a gate for each of the 1,024 data bits.
In a four-state simulation these bits stay unknown after initialization
until a way is first written, and every use of them is gated by ``valid``.
The addresses, protocol, length and kind go straight into the job port
registers, and the engine keeps only the head until the job leaves. The
identification is not sent, because nothing after the lookup uses it.

Forwarding
----------

A record write lands at the edge after the write stage. The operation issued
two cycles after a writing operation has read its set one cycle too early, so
the lookup stage takes that way's record from the write stage instead of the
SRAM. This is the only forwarding path for records:

* a fragment and the scan that follows it forward in both directions (scan
  after fragment sees the new stamp, fragment after scan sees ``queued``);
* a fragment four cycles after another fragment finds its write in the SRAM,
  since the write lands one edge before the read;
* every write of an operation issued four or more cycles earlier is in the
  SRAM.

The forwarded record is compared with the key like the SRAM data. The key
compare of the forwarded way is prepared in the issue cycle from the record
in the merge stage, whose key cannot change in the merge stage.

The free written by the job engine is not forwarded. An operation that read
its set before the free still sees the context as valid and queued, and
lookups and the scanner skip queued contexts, so the only visible effect is a
``table_full`` decision in a set whose way was freed one cycle after the read.

Descriptors need no forwarding. The predecessor read of a fragment (cycle 3)
comes after the link writes of the fragment before it (cycle 1). A chain is
read only after its context was queued. Its last link writes land at cycle 6
of the queuing fragment, and the job engine's head read comes no earlier than
cycle 8. The write stage marks a newly taken descriptor used at the edge
after cycle 3, and the ready register of its quarter is refreshed at the edge
after cycle 4, so the next fragment, whose merge stage is cycle 6, is never
offered it. A descriptor freed by the chain reader was read two cycles
before it can be offered again, so it is never written before it is read.

Every SRAM output is used in the cycle right after its access, because the
macro does not hold its output through a cycle without one.

Fragment rules
--------------

The merge stage decides one outcome for each fragment, in this order.

.. list-table::
   :header-rows: 1

   * - condition
     - outcome
     - drop code
   * - ``frag_bad``
     - one-fragment drop job only, no context is changed
     - none
   * - no way matches and no way is free
     - one-fragment drop job
     - 2 (``table_full``)
   * - a fragment that is not bad finds an open context of its key and lies
       in no hole of it (the overlap rule, ECO build only)
     - datagram drop request and one-fragment drop job
     - 7 (``overlap_datagram``)
   * - rule 1 or 2 fails (the decision ``overlap``), rule 1 alone in the
       ECO build
     - one-fragment drop job
     - 1 (``overlap``)
   * - rule 3 would make a fifth hole
     - datagram drop request and one-fragment drop job
     - 4 (``too_many_holes``)
   * - no free descriptor in a quarter other than the predecessor's
     - one-fragment drop job, the context is neither created nor changed
     - 3 (``no_resource``)
   * - otherwise
     - the record is written, the descriptor is linked, and the context is
       queued if no hole remains
     - none

Once last-seen is set, no hole ends at unit 2,047, so the test that a
fragment with MF clear lies in the hole ending at 2,047 also covers the
last-seen half of rule 1, and the RTL checks only the hole.

A new context starts with ``key`` from the fragment, ``holes`` at 1, hole 0
covering units 0 to 2,047, ``total`` at 0 and ``valid`` set. Its ``head`` and
``hole_pred`` fields are zero and are not used until the first merge writes
them. A merge stores ``age_now`` as the stamp.

The predecessor of the fragment is ``hole_pred`` of the hole that holds it,
except in a hole that starts at unit 0, which has no predecessor. Holes are
kept in offset order, so only hole 0 can start at unit 0 and the RTL tests
that hole alone. The part of the hole before the fragment keeps the
predecessor, and the part after the fragment gets the new descriptor as its
predecessor. The new descriptor is linked in one of three ways.

.. list-table::
   :header-rows: 1

   * - case
     - new descriptor
     - predecessor
   * - no predecessor, new context
     - becomes ``head`` with ``more`` clear
     - none
   * - no predecessor, existing context
     - becomes ``head`` with ``next`` equal to the old ``head`` and ``more``
       set
     - none
   * - predecessor
     - takes ``next`` and ``more`` of the predecessor
     - ``next`` set to the new descriptor, ``more`` set

A fragment appended at the tail is the last case with a predecessor whose
``more`` is clear, so the new descriptor ends the chain. An existing context
always has a chain, because a context is created only by a fragment that gets
a descriptor.

A datagram drop request sets ``queued`` in the record, leaves the rest of the
record as it is, pushes the set and way to the completion queue, and reports
its code. The aging scanner uses the same request with code 5 (``aged``). A
context is aged when it is valid, not queued, and ``(age_now - stamp) mod 256
> age_limit``.

The new descriptor comes from the quarters ``P+1``, ``P+2`` and ``P+3``
(modulo 4), in that order, where ``P`` is the predecessor's quarter. A
fragment without a predecessor tries quarters 0, 1, 2 and 3. A fragment is
therefore dropped as ``no_resource`` also when free descriptors are left only
in its predecessor's quarter. In the reassembly engine this needs at least
768 descriptors in use, because every descriptor holds at least one of the
1,024 cells.

Every one of the 1,024 descriptors can be handed out, since a chain ends on
``more`` and no index is kept for "none". For example, one datagram sent in
order as 8-byte fragments takes quarters 0, 1, 2, 3, 0 and so on, and its
1,025th fragment is dropped as ``no_resource``.

The row with code 7 belongs to the ECO build, which follows *dryas-reasm
design plan*, Fragment rules, Overlap rule of the ECO build. The frozen build
has no such row. It keeps rules 1 and 2 as the ``overlap`` decision and never
raises code 7. The ECO build splits that decision in two. A fragment in no
hole holds received data or data past the end, and it drops its datagram
through the same drop request as ``too_many_holes`` and the aging scanner,
while the fragment leaves by its own drop job. A fragment with MF clear that
lies in a hole not ending at unit 2,047 touches no received data, so it stays
a one-fragment drop with code 1 and the datagram can still complete. For
example, with units 0 to 184 (MF set) and 370 to 554 (MF clear) received, a
false last fragment at units 185 to 369 is dropped alone as ``overlap``, and
the same units with MF set then complete the datagram.

The overlap rule is gated like ``too_many_holes``, by a fragment that is not
bad and has found an open context of its key. A fragment without a way
reaches the merge stage with an all-zero record whose ``holes`` is 0, so it
fails every hole test. Without the gate it would write that record with
``queued`` set over the live context in way 0. The change touches only the
merge stage's outcome decision, and *Overlap rule change* gives the details.

Queues and credits
------------------

.. list-table::
   :header-rows: 1

   * - queue
     - entries
     - filled by
     - emptied by
     - when full
   * - fragment queue
     - 4 (``FRAG_DEPTH``)
     - ``frag_valid``
     - fragment issue, which returns ``frag_credit``
     - cannot overflow, the top holds the credits
   * - drop queue
     - 4
     - write stage (first cell, length, offset)
     - job engine
     - no fragment issues, so no ``frag_credit`` returns
   * - completion queue
     - 256
     - write stage (set and way)
     - job engine
     - cannot overflow, a context is queued once while it is valid
   * - chain queue
     - 4
     - job engine, one entry per job
     - chain reader
     - the job engine waits
   * - job credits
     - 4 (``JOB_DEPTH``)
     - ``job_credit``
     - every job
     - the job engine waits
   * - descriptor credits
     - 4 (``DESC_DEPTH``)
     - ``desc_credit``
     - every descriptor sent
     - the chain reader waits

A fragment issues only while the drop queue has a free entry, which is enough
because at most one fragment is between issue and write. When the walker
stops taking drop jobs, the drop queue fills, fragments stop issuing, the
fragment queue stays full and the top runs out of ``frag_credit``.

Jobs and descriptors
--------------------

The job engine takes its next job from the completion queue or the drop
queue, alternately when both hold entries, and only when it holds a job
credit and the chain queue has room. A fragment drop leaves in the next
cycle. For a completion queue entry it reads and frees the context in the
first odd cycle in which the pipeline does not write that way, takes the
record from the SRAM in the even cycle after, and reads the head descriptor
in the even cycle after that, where it has priority over the chain reader on
that quarter. The job leaves with kind 0 when the record has no hole left and
kind 1 otherwise, two cycles after the head read.

.. list-table::
   :header-rows: 1

   * - job field
     - kind 0 (complete) and 1 (datagram drop)
     - kind 2 (fragment drop)
   * - ``job_source``, ``job_destination``, ``job_protocol``
     - the record's key, bits [87:56], [55:24] and [7:0]
     - 0
   * - ``job_length``
     - the record's ``total`` (0 for a drop before the last fragment)
     - the fragment's length
   * - ``job_head_cell``, ``job_tos``, ``job_ttl``
     - from the head descriptor
     - the fragment's first cell, with TOS and TTL at 0

The chain reader serves the chain queue in order. For a chain it reads one
descriptor in each even cycle that gives it the SRAM, when it holds a
descriptor credit, sends the descriptor one cycle after the data arrives, and
clears the descriptor's bit in the bitmap as it sends it. ``desc_last`` is set
on the descriptor whose ``more`` is clear. A fragment drop sends its one
descriptor from the chain queue without reading an SRAM. The descriptors of a
job therefore all leave before those of the next job, and jobs leave in the
order of the job engine's choices.

A context is created only by a fragment that gets a descriptor, so a job of
kind 0 or 1 has at least one descriptor.

Initialization
--------------

After reset the engine writes all four ways of every set with the flags
clear, one set a cycle, then raises ``init_done``. The bitmap, queues and
counters are cleared by the reset itself. The writes take cycles 0 to 63,
where edge 0 is the first edge at which ``rst_n`` is high at the port, and
``init_done`` is high from edge 65. Nothing issues before ``init_done``, and
the top sends no fragment before it sees ``init_done``.

``contexts_used`` counts valid contexts. It rises when a new context is
written and falls when the job engine frees one, so a queued context still
counts.

Example
-------

Fragments A (units 0 to 184, MF set) and B (units 185 to 369, MF clear) of a
new datagram reach the engine in an empty pipeline, A in cycle 0 and B in
cycle 8.

* A issues in cycle 0. In cycle 1 no way matches and way 0 is free. In cycle
  2 the merge makes a new context with one hole, units 185 to 2,047, whose
  predecessor is the new descriptor 0 (quarter 0, since A has no
  predecessor). In cycle 3 the record is written to way 0, and in cycle 5
  descriptor 0 is written with ``more`` clear.
* Scans issue in cycles 2, 4 and 6 and find nothing aged.
* B issues in cycle 8 and hits way 0. Its hole ends at 2,047 and it has MF
  clear, so the part after it is removed, ``total`` becomes 2,960, no hole
  remains and the record is written with ``queued`` set in cycle 11, when the
  set and way enter the completion queue. B's predecessor is descriptor 0,
  so B gets descriptor 256 from quarter 1. Descriptor 0 is read in cycle 11,
  and in cycle 13 it is written with ``next`` 256 and ``more`` set while
  descriptor 256 is written with ``more`` clear.
* The job engine takes the entry in cycle 12, reads and frees way 0 in cycle
  13, reads descriptor 0 in cycle 16 and sends the job of kind 0 in cycle
  18. The chain reader reads descriptors 0 and 256 in cycles 18 and 20 and
  sends them in cycles 20 and 22, the second with ``desc_last``.

Model
-----

``model/murphi/pipeline.m`` models the pipeline cycle by cycle, with the
SRAMs, forwarding, bitmap and ready registers, all queues and credits, the
job engine, the chain reader and a walker that takes jobs and descriptors at
any time. It keeps the schedule above and adds no stall or bypass of its own.
It keeps ages rather than stamps, runs at an ``AGE_LIMIT`` of 0 and a fixed set
of four-fragment sequences, as *Reassembly models* explains. The
walker checks that every job's descriptors are those of the
fragments merged into that datagram, in offset order, that a complete
datagram covers every unit up to its end, and that every cell is freed once.
The model checks that the lookup stage sees the set exactly as a sequential
engine would, that no descriptor is taken twice, and that from every state
the engine can drain to an empty table with every cell and descriptor free.

Unit testbench
--------------

``tb/unit/reasm_ctx_tb.sv`` drives the engine's ports alone. It plays the
top's side of every credit interface, acts as the walker's job queue and
descriptor FIFO, and pairs each group of descriptors, closed by
``desc_last``, with the oldest job received. Context jobs and fragment drop
jobs are each checked in order against the expected lists, since the order
between the two kinds is free. After each case the bench waits until the
ports have been quiet for 300 cycles and then compares the drops of every
code and ``contexts_used``. It also checks that ``init_done`` rises at edge
65. It runs in Verilator::

    verilator --binary --timing -Wno-fatal -j 2 --top reasm_ctx_tb tb/models/fakeram7_64x256.sv \
        tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv rtl/reasm_pkg.sv \
        rtl/common/reasm_sram_64x256.sv rtl/common/reasm_sram_256x64.sv \
        rtl/common/reasm_clock_gate.sv rtl/ctx/*.sv tb/unit/reasm_ctx_tb.sv
    obj_dir/Vreasm_ctx_tb

and passes when its last line is ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected outcome
   * - ``in_order``
     - three fragments in offset order
     - one job of kind 0, three descriptors in order
   * - ``out_of_order``
     - last fragment first, and middle fragment first
     - jobs of kind 0 with the descriptors in offset order
   * - ``duplicate``
     - a fragment sent twice
     - ``overlap`` and a fragment drop job for the copy
   * - ``table_full``
     - five keys in one set
     - ``table_full`` for the fifth, the four others complete
   * - ``too_many_holes``
     - 8-byte fragments at units 1, 3, 5 and 7
     - ``too_many_holes``, a job of kind 1 with three descriptors and a
       fragment drop job for unit 7
   * - ``last_in_full_hole_list``
     - units 1, 3 and 5, then units 10 to 11 with MF clear, then the gaps
     - no drop, 96 bytes in eight descriptors
   * - ``false_last``
     - both false last fragment cases of *Reassembly models*,
       Counterexamples as testbench cases, and a fragment with MF clear in
       an inner hole
     - ``overlap`` for each, and the genuine datagrams complete
   * - ``bad_frame``
     - a fragment with ``frag_bad``
     - a fragment drop job and no drop report
   * - ``aging``
     - job credits held, one fragment left to age for 1,000 cycles, then a
       fragment of the same key
     - one ``aged`` drop while queued, a new context beside the queued one,
       both leave as jobs of kind 1
   * - ``drop_queue_full``
     - job credits held, 16 bad frames
     - ``frag_credit`` stops, then every drop job leaves in order
   * - ``no_descriptor``
     - one datagram of 1,025 8-byte fragments in order, except that units
       1,022 and 1,023 are swapped, then aged
     - ``no_resource`` for the last fragment, then a job of kind 1 with
       1,024 descriptors, descriptor 1023 among them
   * - ``stream``
     - 700 two-fragment datagrams back to back, the age counter stepping
       every cycle with ``age_limit`` at 4
     - no drop, and ``FIGURE fragment_cycles`` at most 4.0

The bench was seen to fail on scratch copies of the RTL with one rule broken
each: record forwarding, the final-hole test, the ``queued`` skip, the
triggering fragment's own drop job, the drop queue's room rule, the spacing
of fragment issue, descriptor 1023 held back from the bitmap, and each of
the three ``more`` bits that linking writes (the predecessor's, a new
head's and an inserted descriptor's).
