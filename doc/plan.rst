dryas-reasm design plan
=======================

dryas-reasm reassembles IPv4 fragments for one packet pipeline of a NAT64
gateway and sends every complete datagram, translated to IPv6, to the egress.
It runs at 1.0 GHz in ASAP7. The top level ``reasm_top`` holds four hardened
cell buffer banks (``reasm_buf``, instances ``u_buf0`` to ``u_buf3``) and one
hardened context engine (``reasm_ctx``, instance ``u_ctx``), with the
classifier, bank distribution, walker, translator and registers in the top's
own logic.

This plan is the specification. The ports and registers seen from outside are
in *dryas-reasm interface*. The floorplan, clocking, power and budgets are in
*dryas-reasm physical plan*. The review of this plan is kept in
*dryas-reasm design review*.

Datagram flow
-------------

A fragment enters on the west edge as a stream of 256-bit beats. The
classifier checks the IPv4 header, extracts the key (source, destination,
identification and protocol, 88 bits), the offset, the payload length and MF,
and hashes the key to one of 64 sets. It strips the header, so the payload of
every fragment starts at byte 0 of a new 64-byte cell.

The distribution stripes the cells of a fragment over the four banks. Cell
``i`` of a fragment goes to bank ``(b0 + i) mod 4``, where the starting bank
``b0`` advances by one for every fragment that is stored. At the first beat the
distribution checks that every bank has enough free cells for the whole
fragment, so a fragment is stored whole or not at all. Once every cell of the
fragment is acknowledged by its bank, the fragment is handed to the context
engine.

The context engine looks the key up in the four ways of its set, merges the
fragment into the hole list of the context and links a new descriptor into the
context's chain in offset order. When the last hole closes, the context is
queued for the walker. The walker reads the fragments of a datagram in offset
order, one beat per cycle, and returns every cell and descriptor to its free
pool. The translator builds the IPv6 header from the session lookup, adjusts
the L4 checksum and sends the datagram out on the east edge.

Fragment rules
--------------

Offsets and hole bounds are in 8-byte units. A datagram is at most 16,383
bytes, so the last unit is 2,047.

A fragment is legal when all of these hold, and is dropped as ``malformed``
otherwise:

* version 4, IHL of 5 to 15, header checksum correct;
* MF set or the offset non-zero (an unfragmented packet is not for this block);
* payload length (total length minus header) of 1 to 1,480 bytes, a multiple
  of 8 when MF is set;
* offset times 8 plus payload length at most 16,383;
* no unexpired loose or strict source route option (types 0x83 and 0x89, RFC
  7915, section 4.1). The options are read from byte 20 to the end of the
  header. Type 0 ends the list, type 1 is one byte, and any other type has a
  length byte, where a length below 2 or one that reaches past the header
  ends the reading. A source route option counts when its length is at least
  3 and its pointer is at most its length;
* the frame holds at least total length bytes. Bytes past total length are
  padding and are discarded.

The first three rules are decided at beat 0 (or beat 1 when IHL is 8 or
more, unless ``in_eop`` came at beat 0), and the options once the header is
read. A frame that ends
before the end of its header (IHL times 4 bytes) is malformed at the
classifier too. Otherwise the frame length is known only at ``in_eop``. A
fragment that ends short has some cells written already, so it goes to the
context engine flagged bad, and the context engine returns its cells through a
one-fragment drop job without touching any context.

A context holds up to four holes. A new context starts with one hole covering
units 0 to 2,047. A fragment with MF clear sets last-seen and fixes the total
length. Merging follows these rules, checked in this order:

1. A fragment with MF clear is accepted only if last-seen is clear and the
   fragment lies wholly in the hole that ends at unit 2,047. Otherwise it is
   discarded alone as ``overlap``. This stops a false last fragment from
   completing a datagram with data missing.
2. Any other fragment must lie wholly inside one hole, or it is discarded
   alone as ``overlap``. After last-seen the final hole ends at the last unit
   of the datagram, so data past the end is an overlap too.
3. The hole is split into the parts before and after the fragment. An empty
   part vanishes. If the split would make a fifth hole, the whole datagram is
   dropped as ``too_many_holes`` and the fragment itself is queued as a
   one-fragment drop job.
4. When last-seen is set, the hole after the last fragment is removed.
5. When no hole remains, the context is complete.

A one-fragment drop job is queued for every fragment that the context engine
discards alone (``overlap``, ``table_full``, ``no_resource`` for lack of a
descriptor, and a bad fragment) and for the fragment that triggers a datagram
drop (``too_many_holes``, and ``overlap_datagram`` in the ECO build). The
walker frees its cells and nothing else.

A context that is complete or is dropped sets its ``queued`` flag. Lookups and
the aging scanner skip a queued context, so a context is queued once only and
the completion queue (256 entries of set and way) can never overflow. The
context engine's job engine reads the record as it builds the walker's job and
frees the context in the same access. From then on the chain belongs to the
job, and the way can take a new context at once.

The context engine decides each fragment in a fixed order: a bad frame first,
then ``table_full``, then rules 1 and 2 (``overlap``), rule 3
(``too_many_holes``), and last ``no_resource`` for lack of a descriptor. The
ECO build checks its overlap rule between ``table_full`` and rule 1. A
fragment that would make a fifth hole drops its datagram even when no
descriptor is free. A new context is written only when its first fragment gets
a descriptor, so ``no_resource`` never leaves an empty context behind. A
datagram drop leaves the record as it was, without the triggering fragment.

One-fragment drops wait in a drop queue of four entries, apart from the
completion queue, and the context engine takes a fragment only while that
queue has a free entry. A one-fragment drop takes no descriptor from the
bitmap: its single descriptor is made from the fragment's first cell and
length. The order between a one-fragment drop job and the context jobs around
it is free, and context jobs keep their order. A job's kind comes from the
record: a queued context with no hole left was queued by completion (kind 0),
any other by a datagram drop (kind 1).

Only a fragment with MF clear can close the final hole. With MF set the length
is a multiple of 8 and the fragment ends by byte 16,383, so its last unit is
2,046 at most and unit 2,047 stays in a hole.

Overlap rule of the ECO build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the late change. It applies to the ECO build only, and the frozen
build keeps rules 1 to 5 as they stand above, with code 7 never raised. How
the context engine makes the decision is described in *Overlap rule change*.

In the ECO build a fragment that overlaps data already received drops its
whole datagram. The overlap rule is checked after ``table_full`` and before
rule 1. A fragment that does not lie wholly inside one hole of its context
drops the datagram as ``overlap_datagram`` (code 7). The datagram is dropped
through the same drop request as an aged context, and the fragment itself is
queued as a one-fragment drop job.

The holes of a context are exactly the units that have not been received,
up to unit 2,047 or, after last-seen, up to the last unit of the datagram.
Two holes never touch, because the unit between them was received. A
fragment that is not inside one hole therefore holds at least one unit that
was received or lies past a received last fragment, and the rule needs no
other test. These fragments all count as overlapping:

* a partial overlap, part in a hole and part on received data;
* an exact duplicate of a fragment already merged. The record keeps the
  holes and not the bounds of each fragment, so a duplicate cannot be told
  apart from any other overlap;
* a fragment over one that closed an inner hole. That hole has left the list
  and the record keeps no trace of it, but its units are received data;
* a fragment over the last fragment, with MF set or clear. A second copy of
  the last fragment is an exact duplicate;
* a fragment that reaches past a received last fragment, partly or wholly.
  It touches no received data, but it contradicts the datagram's length and
  the frozen build already calls it an overlap (rule 2), so the ECO build
  drops the datagram for it too.

Take a datagram of which units 0 to 184 (MF set) and 370 to 554 (MF clear,
total 4,440 bytes) have arrived, so that one hole is left, units 185 to 369.
Units 300 to 484, units 0 to 184 again, units 370 to 554 again and units 555
to 739 each drop the datagram as ``overlap_datagram``. Units 185 to 369 with
MF set complete it. Units 185 to 369 with MF clear lie in the hole, so they
overlap nothing. Rule 1 discards them alone as ``overlap`` (code 1), and the
datagram can still complete. A false last fragment is thus the only fragment
that the ECO build still discards as ``overlap``, and rule 2 refuses nothing
that the overlap rule has not already taken.

Only a fragment that the context engine merges against an open context of
its key is tested. A frame that ends short is looked up like any fragment, but
the context engine discards it without using the record that it finds, and a
fragment dropped as ``table_full`` has no record and would pass no hole test.
Neither raises the overlap rule, which is gated exactly like
``too_many_holes``. A frame that ends short, a fragment dropped as
``malformed`` by the classifier and one refused by the distribution as
``no_resource`` for lack of cells therefore leave their datagram open even
when they overlap it.

The overlap rule comes before rule 1 so that a fragment with MF clear that
overlaps data (a copy of the last fragment, for example) drops its datagram
like any other overlap. It comes before rule 3 because a fragment that is in
no hole splits no hole. The decision order of the ECO build is thus a bad
frame, ``table_full``, the overlap rule (``overlap_datagram``), rule 1
(``overlap``), rule 3 (``too_many_holes``) and ``no_resource``.

A fragment that opens a context cannot overlap, because the new context's
one hole covers every legal fragment. The dropped datagram is therefore an
existing context with a chain, and it still has a hole, since an open
context with no hole would have been queued. Its job has kind 1. The record
is left as it was, without the triggering fragment and without a new stamp.
As for ``too_many_holes``, the triggering fragment's cells come back only
through its own drop job (*dryas-reasm design review*, case S2). ``DROPS_7``
counts one event for each context that the rule drops, and the fragment's own
job adds nothing to any counter. Copies that arrive after the drop open a new
context, as below, so a fragment sent four times into a set with room counts
two.

Lookups skip a queued context. A fragment whose datagram is complete, has
been dropped (for any reason, aging included) or waits for the job engine
therefore finds no context of its key. It opens a new context, or is dropped
as ``table_full``, as in the frozen build, and it never counts as an overlap.
A copy of a fragment that arrives after its datagram completed opens a
context of its own, which is dropped as ``aged`` in time unless the rest of
the datagram is sent again. Fragments that arrive after their datagram was
dropped for an overlap do the same, and their new context lacks the data
already dropped. Unless the whole datagram is sent again, only aging clears
such a context. With aging stopped (``AGE_LIMIT`` at 255 or ``AGE_TICK`` at 0)
it keeps its way and its cells until a reset, so a duplicate followed by the
rest of its datagram, which the frozen build completes, leaves a context
behind in the ECO build.

A context past ``AGE_LIMIT`` that the scanner has not yet visited is still
open. A fragment that merges into it refreshes its stamp, and a fragment that
overlaps it drops it as ``overlap_datagram``, after which the scanner skips
it. When the scanner's issue slot comes first, the context is dropped as
``aged`` and the overlapping fragment finds it queued, so it opens a new
context or is dropped as ``table_full``. Which of the two comes first is
free, and either way the old context counts once. A new context that the
fragment opens is dropped as ``aged`` in its turn unless the rest of the
datagram is sent again.

Aging
-----

The top counts clock cycles and advances an 8-bit age counter every
``AGE_TICK`` cycles. A context takes the counter's value as its stamp when it
is created and when a fragment merges into it. The scanner visits one set in
every free slot of the context schedule, so every set is visited at least once
every 256 cycles. A context that is valid and not queued, with
``(now - stamp) mod 256 > AGE_LIMIT``, is dropped as ``aged``. With
``AGE_LIMIT`` at 255 nothing ages.

A stale context is certain to age only when ``(255 - AGE_LIMIT) * AGE_TICK``
is at least 256 cycles, so that the scanner visits its set while the 8-bit
difference is still above the limit. With smaller values a context under full
load can be missed until the difference wraps. The reset values (``AGE_TICK``
2^27, ``AGE_LIMIT`` 200) meet this, and software must keep to it.

Drop codes
----------

A counter for each code counts events: a fragment discarded alone counts once,
and so does a datagram dropped whole.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - raised by
     - what is dropped
   * - 0
     - ``malformed``
     - classifier
     - the fragment
   * - 1
     - ``overlap``
     - context engine, rules 1 and 2 (rule 1 alone in the ECO build)
     - the fragment
   * - 2
     - ``table_full``
     - context engine, no free way in the set for a new key
     - the fragment
   * - 3
     - ``no_resource``
     - distribution (cells) or context engine (descriptor)
     - the fragment
   * - 4
     - ``too_many_holes``
     - context engine
     - the datagram, and the fragment by its own job
   * - 5
     - ``aged``
     - aging scanner
     - the datagram
   * - 6
     - ``no_session``
     - translator: session miss, protocol other than TCP or UDP, UDP
       checksum of zero, TTL of 0 or 1
     - the datagram
   * - 7
     - ``overlap_datagram``
     - context engine, overlap rule of the ECO build; never raised in the
       frozen build
     - the datagram, and the fragment by its own job

The ECO build needs no new port or register. The overlap decision, the drop
request that the aging path takes, code 7 on the context engine's drop port
and its counter ``DROPS_7`` all exist in the frozen build.

Memories
--------

Every SRAM is a single-port macro with a registered read (data valid after the
clock edge that follows the address) and sits behind a wrapper. A read in the
cycle of a write to the same address returns the old word. The kit's models
are not used: ``fakeram7_64x256`` has only a stub and the others OR each write
into the old word, so the project has its own model of each macro in
``tb/models``.

.. list-table::
   :header-rows: 1

   * - macro
     - wrapper
     - where
     - count
     - use
   * - ``fakeram_256x128``
     - ``reasm_sram_256x128``
     - ``reasm_buf``
     - 4 a bank
     - cell data, SRAMs 0 and 1 lane 0, SRAMs 2 and 3 lane 1
   * - ``fakeram7_256x32``
     - ``reasm_sram_256x32``
     - ``reasm_buf``
     - 2 a bank
     - link list and free list
   * - ``fakeram7_64x256``
     - ``reasm_sram_64x256``
     - ``reasm_ctx``
     - 4
     - context records, one way each
   * - ``fakeram_256x64``
     - ``reasm_sram_256x64``
     - ``reasm_ctx``
     - 4
     - descriptors, one quarter of the 1,024 each

Record layouts
~~~~~~~~~~~~~~

The context record (256 bits), from bit 255 down:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``key``
     - 88
     - source (32), destination (32), identification (16), protocol (8)
   * - ``hole_first[4]``, ``hole_last[4]``
     - 4 x 22
     - hole bounds in 8-byte units, hole 0 at the lowest offset
   * - ``hole_pred[4]``
     - 4 x 10
     - descriptor that precedes each hole, meaningful only when the hole
       starts after unit 0
   * - ``head``
     - 10
     - first descriptor of the chain
   * - ``total``
     - 14
     - datagram length in bytes, valid with last-seen
   * - ``stamp``
     - 8
     - age stamp
   * - ``holes``
     - 3
     - number of holes in use, 0 to 4
   * - ``valid``, ``last_seen``, ``queued``
     - 3
     - flags

The three flags and the hole count use the record's spare bits.

The descriptor (64 bits): ``next`` (10), ``offset`` (11, in 8-byte units),
``length`` (14, bytes), ``first_cell`` (10, bank in the top two bits), ``tos``
(8), ``ttl`` (8), ``more`` (1) and 2 spare bits. ``next`` is meaningful only
when ``more`` is set, and the descriptor with ``more`` clear ends the chain.
All 1,024 descriptor indices are usable, so no index stands for "none". A hole
that starts at unit 0 has no preceding descriptor, and any other hole has one,
because the unit before its start holds data.

The link entry (32 bits) of a cell holds the next cell of the same fragment in
the same bank in bits [31:24]. For a fragment's first cell, bits [23:0] hold
the first cells of the fragment in banks ``b0+1``, ``b0+2`` and ``b0+3`` (in
that order, from bit 23). The walker reads the link entry of every cell it
streams.

The free list is a stack of cell indices, four to a 32-bit word, with a head
cache in flops so that a push and a pop can meet in one cycle.

Partition interfaces
--------------------

Every partition port is driven by or feeds a register beside the partition
edge, and so is every top port to a partition. A signal between a partition
and the top logic therefore takes two register stages. Flow control between
the top and a partition is by credits: the sender holds a count of free slots
at the receiver, starting at the slot count from ``reasm_pkg``, and the
receiver returns one credit pulse for each slot that it frees. No credit
interface has a ready signal.

All partitions take ``clk``, the synchronized reset ``rst_n`` (a synchronous
reset, active low, registered in the top and again at the partition edge) and
``scan_en``, with their own ``scan_in`` and ``scan_out`` bits.

Cell buffer bank
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``grant_valid``, ``grant_cell``
     - out
     - 1, 8
     - a free cell handed to the distribution's grant queue
   * - ``grant_credit``
     - in
     - 1
     - the distribution took a cell from its grant queue (queue depth
       ``GRANT_DEPTH`` = 8)
   * - ``wr_valid``, ``wr_cell``, ``wr_lane``, ``wr_end``, ``wr_data``
     - in
     - 1, 8, 1, 1, 256
     - one beat of a cell: lane 0 is the cell's first 32 bytes; ``wr_end``
       marks the cell's last beat (a cell may have lane 0 only)
   * - ``wr_link``
     - in
     - 32
     - the link entry of the cell, with its lane 0 beat
   * - ``wr_credit``
     - out
     - 1
     - a beat left the staging buffer (``STAGE_BEATS`` slots)
   * - ``cell_ack``
     - out
     - 1
     - the oldest unacknowledged cell is wholly in SRAM, link entry included.
       Acknowledgments come in write order.
   * - ``rd_valid``, ``rd_cell``, ``rd_lane``
     - in
     - 1, 8, 1
     - read one beat
   * - ``rd_data``
     - out
     - 256
     - the beat, valid in the third cycle after the request is at the port
   * - ``link_rd_valid``, ``link_rd_cell``
     - in
     - 1, 8
     - read one link entry
   * - ``link_rd_data``
     - out
     - 32
     - the entry, with the same latency as ``rd_data``
   * - ``free_valid``, ``free_cell``
     - in
     - 1, 8
     - push a cell back onto the free list, in any cycle
   * - ``init_done``
     - out
     - 1
     - the free list holds cells 0 to 255
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3, 3
     - scan chains

Read latency: a request sampled by the bank's input register at edge ``k``
addresses the SRAM at edge ``k+1`` and is in the bank's output register at edge
``k+2``, where the top's return register samples it at edge ``k+3``. Reads
always win a lane or the link SRAM. Staged writes go to a lane in any cycle in
which that lane is not read.

The distribution sends a cell's beats in order: lane 0 with ``wr_link``
first, then lane 1 with ``wr_end`` if the cell has one. A cell is read only
after its ``cell_ack``, and no cell is pushed with ``free_valid`` before
``init_done``. The bank drops a request at the first edge after its reset is
released, raises ``init_done`` 64 cycles later (edge 64) and sends its first
grant at edge 67. The scan ports are exempt from the edge-register rule.

Context engine
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``frag_valid``
     - in
     - 1
     - one fragment, all of its cells acknowledged
   * - ``frag_set``, ``frag_key``
     - in
     - 6, 88
     - set index and key
   * - ``frag_offset``, ``frag_length``, ``frag_mf``
     - in
     - 11, 14, 1
     - offset in 8-byte units, payload bytes written, MF
   * - ``frag_first_cell``, ``frag_tos``, ``frag_ttl``
     - in
     - 10, 8, 8
     - first cell (bank in the top bits), TOS and TTL of the fragment
   * - ``frag_bad``
     - in
     - 1
     - the frame ended short: queue a one-fragment drop job only
   * - ``frag_credit``
     - out
     - 1
     - a slot of the fragment queue is free (``FRAG_DEPTH`` = 4)
   * - ``drop_valid``, ``drop_code``
     - out
     - 1, 3
     - a drop that the context engine decided, for the counters
   * - ``job_valid``, ``job_kind``
     - out
     - 1, 2
     - a job for the walker: 0 complete, 1 datagram drop, 2 fragment drop
   * - ``job_source``, ``job_destination``, ``job_protocol``
     - out
     - 32, 32, 8
     - the key without its identification
   * - ``job_length``
     - out
     - 14
     - datagram length in bytes (fragment length for kind 2)
   * - ``job_head_cell``, ``job_tos``, ``job_ttl``
     - out
     - 10, 8, 8
     - first cell, TOS and TTL of the head descriptor (kind 0)
   * - ``job_credit``
     - in
     - 1
     - a job credit back (``JOB_DEPTH`` = 4 credits). The walker's queue has
       ``WALK_JOBS`` = 8 entries and returns a credit as soon as the entries
       in use and every job that the engine could still send fit in it
   * - ``desc_valid``, ``desc_last``
     - out
     - 1, 1
     - one descriptor of the oldest job not yet fully sent; ``desc_last``
       marks the job's last one
   * - ``desc_offset``, ``desc_length``, ``desc_first_cell``
     - out
     - 11, 14, 10
     - as in the descriptor
   * - ``desc_credit``
     - in
     - 1
     - the walker took a descriptor from its FIFO (``DESC_DEPTH`` = 4)
   * - ``age_now``, ``age_limit``
     - in
     - 8, 8
     - age counter and limit from the top
   * - ``contexts_used``
     - out
     - 9
     - valid contexts, queued ones included
   * - ``init_done``
     - out
     - 1
     - every set written with its flags clear and the bitmap cleared
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     - scan chains

Jobs leave in the order in which contexts complete or are dropped. The
descriptors of job ``n`` all leave before those of job ``n+1``. A one-fragment
drop job has exactly one descriptor, with ``desc_first_cell`` and
``desc_length`` of the fragment. The chain reader frees each descriptor in the
bitmap as it moves it into the descriptor FIFO, since the walker needs only
the copy.

Walker, translator and egress
-----------------------------

The walker takes jobs in order into a queue of eight. As soon as a job
arrives, it reads lane 0 of the job's head cell into the translator's entry
for the job, so the translator can look up the datagram while the ones before
it stream. A datagram holds its entry from its job's arrival through the header
read, the session lookup and the checksum difference until its last beat is
patched. Eight entries keep datagrams of two minimum fragments, one every
eight cycles, moving at session latencies of up to 16 cycles. For each descriptor it
reads the fragment's cells in offset order, one beat per cycle, and reads each
cell's link entry early enough to know the next cell of that bank. It pushes
each cell back to its bank's free list after its last beat is read. For a drop
job it frees the cells without reading their data.

The bank read takes 6 register stages: the walker's request register, the
bank's input register, the SRAM, the bank's output register, the return
register in the top spine, and the translator's input register. The two banks
on one side of the context engine share one return register, which ORs their
data under a select delayed from the walker's requests, so the walker never
reads both banks of one side in the same cycle. They also share one write
register set from the distribution, with a write valid for each bank. Reads
cannot stall, so the walker issues a read only when the egress buffer has room
for every beat in flight. The egress buffer holds 8 beats, enough for the
8-cycle credit loop from the walker's request to a beat leaving the buffer.

The translator builds the 40-byte IPv6 header: version 6, traffic class from
TOS, flow label 0, payload length equal to the datagram length, next header
equal to the IPv4 protocol, hop limit TTL minus 1 (the TTL of the fragment at
offset 0), source equal to the 96-bit
prefix followed by the IPv4 source, destination from the session response. It
replaces the L4 destination port with the response's port. The L4 checksum is
updated by the one's complement difference of the pseudo-header and the port
(RFC 1624), applied as the checksum field passes in the payload stream,
whichever fragment holds it (bytes 16 and 17 of the L4 header for TCP, 6 and 7
for UDP). A TCP datagram shorter than 18 bytes keeps the checksum bytes that
it holds unchanged. The header is 40 bytes and every fragment but the last is a multiple
of 8 bytes, so each fragment lands on an 8-byte boundary of the output beat
and the payload shifter selects among four 64-bit alignments.

A session miss, a protocol other than TCP or UDP, a UDP checksum of zero or a
TTL of 0 or 1 drops the datagram as ``no_session``. A datagram with such a TTL
would leave with its hop limit spent (RFC 7915, section 4.1), so it is dropped
without a session request. Its cells are freed as for any drop.

Resets
------

Both resets are active low and asynchronous at the ports. Each is taken into
the ``clk`` domain by a two-stage synchronizer at assertion and at release,
so neither reaches a flip-flop's data input before a ``clk`` edge has
sampled it. Flip-flops other than the synchronizers use a synchronous reset,
because no ASAP7 scan flip-flop has an asynchronous one.

``rst_n`` resets the ``clk`` domain: every partition, the classifier, the
distribution, the walker, the translator, the configuration registers, the
status and the counters. After release, every bank fills its free list (64
word writes) and the context engine clears every set and the bitmap (64
cycles, four ways together). ``in_ready`` rises only when these are done, at
a fixed cycle given in *dryas-reasm interface*. Any fragment, job or cell in
flight at the reset is lost, and no old context survives it. The session
block has its own reset and answers every request that it took, so the
translator counts the answers that it is owed. At the reset every one of them
becomes stale, and stale answers, which come before any new one, are
discarded as they arrive. Only a reset of both domains together, as at
power-on, clears that count.

``axi_rst_n`` resets the AXI handshake and the clock divider. Its synchronizer
works on ``clk`` at both assertion and release, so the divider flip-flop never
sees a reset change inside its setup window. At assertion the divider finishes
the high phase in progress and then holds ``axi_clk`` low, so no runt pulse
reaches the slave or ``axi_clk_out``. The synchronizer's output clears a second
synchronizer, clocked by ``axi_clk``, which gates the ready outputs and the
response valids. Four ``clk`` edges later it resets the slave's flip-flops
through a plain synchronous path, and at release that reset holds them for
the first two ``axi_clk`` edges after the divider starts, so no flip-flop
sees the reset change inside its setup window. The configuration
is held in ``clk``-domain registers, so an AXI reset alone never changes it.
