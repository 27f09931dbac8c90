dryas-reasm verification
========================

The top-level testbench ``reasm_tb`` (``tb/reasm_tb.sv``) drives ``reasm_top``
as ``dut`` through its ports only and checks everything it sees against a
reference model of the whole function (``tb/reasm_ref_pkg.sv``). Both were
written from *dryas-reasm design plan* and *dryas-reasm interface* alone. The
bench uses no DPI, writes no files, overrides no parameter and never looks
inside the design.

Bench structure
---------------

Every ``clk`` cycle has two bench points. A quarter period after a rising edge
the bench drives new inputs, and a quarter period before the next edge it
samples every output. A transfer at an edge is decided from the values sampled
just before it, so no bench action races the design. The AXI4-Lite master acts
only at rising edges of ``axi_clk_out``, which it detects from the same two
points. It can offer either half of a write some edges ahead of the other. A
half that is not offered yet, or was already taken, carries noise on its
address or data, and so does ``araddr`` once the read address was taken.

The ingress driver sends frames from a queue as 256-bit beats, with noise on
``in_data``, ``in_empty``, ``in_sop`` and ``in_eop`` whenever ``in_valid`` is
low and on ``in_empty`` of every beat but the last. An ingress monitor rebuilds
each frame from the accepted beats and hands it to the model, so the model
judges what the design actually took. The egress monitor collects frames and
compares them with the model's next expected datagram. The session block is
played by the bench. It answers every request in order after a latency drawn
per run, with noise in the unused response bits, and its answer is a fixed
function of the request, so the model knows it in advance. Misses are chosen
per datagram.

The model follows the fragment rules in their stated order, keeps contexts in
sets of four ways, and holds the cells of every fragment by bank, relative to
the starting bank of the first fragment. It builds the expected IPv6 frame
with the RFC 1624 update of the L4 checksum. Every output checksum is also
recomputed in full over the IPv6 pseudo-header whenever the input checksum was
correct.

Some outcomes depend on timing that the ports do not show, for example whether
the walker has already freed a queued context or returned the cells of a drop
job. The model tracks such resources as pending until the bench has seen them
come back, and it reports stimulus that would make an outcome depend on that
timing. Such a report fails the run, because it means the bench itself is
wrong. The runs are built so that this never happens.

A run settles at chosen points. It waits until ingress is idle and every
expected datagram and session request has been seen, then polls
``FREE_CELLS_01``, ``FREE_CELLS_23``, ``STATUS`` and all eight ``DROPS_n``
until they equal the model (free cells in some rotation of the banks) on two
polls in a row. A single agreeing poll is not enough, because a fragment can
still be on its way to the context engine when the first registers are read.
A block that does not settle within about 8,000 cycles fails with both sets of
values printed.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - failure reported
   * - every output frame equals the model's, byte by byte, in completion order
     - datagram, field, frame offset and 16 bytes expected and seen
   * - L4 checksum of every output verifies over the IPv6 pseudo-header
     - datagram
   * - ``out_sop`` opens and ``out_eop`` closes every frame
     - beat without ``out_sop``, ``out_sop`` inside a frame
   * - egress data and side signals hold while ``out_ready`` is low
     - cycle of the change
   * - session requests match the model's, in completion order
     - request seen and expected
   * - at most four session requests outstanding
     - count
   * - ``awready``, ``wready`` and ``arready`` high at every ``axi_clk_out``
       edge with no access in progress, from the third edge after release
     - cycle and the three values
   * - no write response before both the address and the data of its write
       were taken, no read response before its address was taken
     - cycle
   * - the read offered with a write answered only after the write's
       response was taken
     - cycle and address
   * - every ``axi_clk_out`` phase lasts at least one ``clk`` period
     - phase width
   * - counters, free cells, contexts in use and ``init_done`` at each settle
     - values read and expected
   * - watchdog on the run's cycle budget
     - run name and budget

Runs
----

Each run is one entry of the bench's plusargs. The runner adds
``+period_ns``, which sets the ``clk`` period. The last column names the
cases of *dryas-reasm design review* that the run covers. ``+trace`` prints every drop
that the model decides, and ``+seed`` changes the bench's own generator.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it does and checks
     - review case
   * - ``+test=workload``
     - Fragments of 1,480 bytes offered in every cycle (``in_rate``). Eight
       datagrams of two or three such fragments complete behind a low
       ``out_ready`` and then drain (``out_rate``). Then 20,400 cycles of
       4-beat fragments back to back in datagrams of 4 to 8 fragments
       (``fragment_cycles``), failing if more than 12 completed datagrams
       ever wait for egress, and no drop in the whole run. The session
       latency is 8 cycles. This is also the run for power.
     - R1, R3
   * - ``+test=drops``
     - Duplicates, straddling fragments, a duplicate last fragment, data past
       the end, and a datagram sent again after it completed. Fifty
       duplicates of a 1,480-byte fragment with a settle after each 25. Five
       keys of one set under a non-zero seed. Every malformed case of the
       fragment rules, frames cut short by ``in_eop`` and by ``in_sop``, a
       header cut short, and legal frames with options and padding. Frames
       of a 128-byte fragment that end short on ``in_eop`` after every
       payload length from 33 to 96 bytes, under IHL 5, 6, 7, 8 and 15, so
       that the cells written are one or two and the last beat's
       ``in_empty`` takes every value, with a settle after each IHL. 42
       fragments of 24 cells then leave 4 cells a bank (``FREE_CELLS`` reads
       4), a 1,480-byte fragment and a 5-cell fragment are dropped as
       ``no_resource``, and the held datagrams complete. After the first of
       them, a datagram of two 1,480-byte fragments takes cell 0 in three
       banks. A free list gives out cell 0 last, so this is where its link
       entry is written and read back by the walker. A frame of 2,420
       bytes (malformed, payload over 1,480) and a 124-byte fragment padded
       to 67 beats take the classifier past its 64th beat. Then drop jobs
       queue up behind a stalled egress, as in the drop queue full case
       below.
       Then 1,024
       fragments of one cell are held in four contexts with no drop (every
       cell and descriptor in use), one more is dropped, and aging clears
       them. Last, a fifth hole drops a datagram of 103 fragments and eight
       fragment drops follow it (see Context engine cases below).

       Then frames that end inside their IPv4 header: 18 one-beat and
       two-beat frames (1 to 31 bytes, IHL 5 to 15, ended by ``in_eop`` in
       beat 0 or beat 1) whose bytes past ``in_empty`` complete a legal
       header. After each, the free cells of a one-cell fragment show that
       the starting bank did not move, ``DROPS_0`` counts it and
       ``DROPS_3`` stays 0. The 18 are sent again with 4 cells left in every
       bank. Then source route options: 14 headers with an unexpired loose or
       strict source route (after NOPs and other options, in the second
       header beat, pointer equal to the length) must be malformed, and 6
       whose option is expired, follows an end of list, or is cut by a bad
       length must be translated.
     - R2
   * - ``+test=long_short``
     - A 16,000-byte datagram, 60 short datagrams, a 16,383-byte datagram sent
       last fragment first, and 30 more short ones. Then all 256 contexts
       complete behind a stalled egress, twice (see Context engine cases
       below). Then minimum datagrams: two 4-beat fragments each (104 bytes
       at offsets 0 and 13 units), offered in every cycle for 20,400 cycles
       with keys over all 64 sets and every lookup a hit, and again at 96
       bytes (offsets 0 and 12). Each stretch has four quarters at session
       latencies of 1, 8, 16 and 1 to 16 cycles. It fails on any drop and on
       ``fragment_cycles_104`` or ``fragment_cycles_96`` above 4.000.

       Then headers with options, in four stretches of 400 fragments of
       exactly 4 beats offered in every cycle, two to a datagram, TCP and
       UDP, with every lookup a hit and a session latency of 2 cycles: IHL 6
       with one router alert option (type 0x94, length 4) and 104 bytes, IHL
       8 with three and 96 bytes, IHL 15 with ten and 64 bytes, and IHL 15
       with 40 NOPs and 64 bytes. Each fails above 4.000 in its own
       ``fragment_cycles`` figure. Last, four bursts of short fragments with
       options (1, 1 and 1 beats, 1, 2 and 1, 2 and 2, 2, 1 and 2), each sent
       to an idle block after a twin burst whose headers are of IHL 5 and
       padded to the same bytes. Every fragment of both must be taken right
       after the one before it, so options cost no cycle.
     - R4, R1
   * - ``+test=mtu576``
     - An 8,200-byte datagram in fragments of 552 bytes and six more at that
       MTU. Its egress rate is printed as ``out_rate_mtu576``, not bounded.
     - R5
   * - ``+test=axi_reset``
     - ``axi_rst_n`` pulses under moderate traffic. Pulses with a write and a
       read offered from the cycle of release, and pulses that cut three
       writes: one whose address was taken and held without data, one whose
       data was taken and held without an address (followed at release by an
       address alone, which must get no response), and one whose response is
       held off by ``bready``. Each cut write must leave its register as it
       was, and the write after it must land at its own address with its own
       data. Four pulses of 4 to 40 cycles follow at random points, and
       then ten pulses asserted at 0.05, 0.3, 0.6, 0.7 and 0.8 of a
       ``clk`` period after the bench's drive point (the last just after a
       ``clk`` edge), each with ``axi_clk_out`` high and with it low, and a
       read of ``ID`` offered at every release. Checks the timing below,
       every phase width of ``axi_clk_out``, that no register changed, and
       that all traffic completes unchanged.

       Then 24 pulses that fall while a write or a read of ``HASH_SEED``
       waits for its response, at 0.3, 0.7 and 0.8 of a period after the
       drive point, with ``axi_clk_out`` high and low. In half of them
       ``bready`` or ``rready`` is high at the last ``axi_clk_out`` edge up
       to edge 2 of the reset alone, and the write must land or the read
       return the register. In the other half it stays low, and the access
       must be lost with the register unchanged.
     - R6, R9, S5
   * - ``+test=rst_reset``
     - A fragment offered from cycle 0 after power-on. ``rst_n`` then falls
       while both streams are inside a frame, with a read of ``PREFIX_HI``
       taken at the first ``axi_clk_out`` edge of the reset. During the
       reset, status and counters read 0, every configuration register
       reads its reset value (that first read included), a write is
       answered OKAY and lost, and the session block's answers owed from
       before the reset are discarded. After
       release, with a fragment offered from cycle 0, configuration reads its
       reset values, fragments of four old keys open new contexts only, and
       the datagrams complete once their missing fragments come.

       Then answers owed across ``rst_n``, in seven cases: an old answer due
       450 cycles later, during the reset, and during the partitions'
       initialization, requests taken at edges 1, 2 and 3 of the reset, and
       four answers owed at once. Four new datagrams follow each reset at
       once, and each must leave with its own answer. Last, eight ``rst_n``
       pulses with egress stalled, falling just before and just after an
       edge, in mid-cycle and at the bench's drive point: the port outputs
       hold through edge 3 and are low after it, reads taken at edge 3 return reset
       values, and a read is offered in the first cycle after release.
     - R8
   * - ``+test=aging``
     - ``AGE_TICK`` 64 and ``AGE_LIMIT`` 3. Six incomplete datagrams age out.
       Fragments 100 cycles apart keep a datagram alive. A context ages
       while its drop job waits behind a datagram stalled on ``out_ready``,
       its key then opens and ages a second context, and eight completed
       datagrams wait past the limit without aging. A datagram of units 0 to
       2,039 whose fragment with MF set at unit 2,040 is malformed ages out.
       Four keys of one set with ``AGE_TICK`` 32 and ``AGE_LIMIT`` 3, where
       one key gets 350 fragments of 8 bytes back to back while the
       other three age, so that every scan of the set that drops a context
       runs between two fragments of the live key. Each of the four keys is
       the live one in turn, because the ports do not show which way a key
       was given.
       ``AGE_LIMIT`` 255 and ``AGE_TICK`` 0 age nothing. Last, with
       ``AGE_TICK`` 1 and ``AGE_LIMIT`` 4, a datagram of 250 fragments of 8
       bytes sent back to back must come out whole (see Context engine
       cases below).
     - S3
   * - ``+test=session``
     - Latency 1 to 24 cycles with ``sess_req_ready`` low a third of the
       time. Misses, other protocols, UDP checksum 0, TCP datagrams whose
       first fragment has 8 or 16 bytes so that the checksum lies in a later
       fragment, and a burst of tiny datagrams against a 60-cycle latency,
       which must keep four requests outstanding at some point. Then four
       rounds of a prefix write under traffic, as in Prefix changes below.
       Last, a datagram of protocol 38 and one of protocol 49, which differ
       from TCP and UDP in bit 5 alone. Neither may send a session request,
       and both are dropped as ``no_session``.

       Then TTLs of 0, 1, 2, 3, 64 and 255 in the first fragment, for TCP
       and UDP, beside a UDP checksum of 0, a miss and protocol 47: TTL 0
       and 1 send no request and count in ``DROPS_6``, and the others leave
       with a hop limit of TTL minus 1. Then prefix changes with requests
       held on the port, below.
     - S1, R3
   * - ``+test=registers``
     - Reset values, four patterns through every writable register, writes
       with partial strobes, writes to read-only registers, SLVERR on twelve
       unmapped addresses, each counter cleared alone and counting again,
       ``CONTROL.enable`` falling inside a frame, and contexts in use. Four
       split writes in a row, with the address 3 and 1 edges ahead of the
       data and the data 4 and 2 edges ahead of the address, then a plain
       write, and each register reads back its own value, so a half held
       over from one write would show in the next. The first half must be
       taken at the edge it is offered. Three writes with a read of the same
       register offered at one edge, with ``bready`` held low for 0, 3 and 6
       edges, where both addresses must be taken at that edge and the read
       must return the new value after the write's response.

       Then six rounds of frames ended by the next ``in_sop`` (1, 4, 7 and 47
       beats, with input pauses, half of them mixed with frames ended by
       ``in_eop``), with ``CONTROL`` written 0 among them: from the fifth
       edge after the write's response no beat with ``in_sop`` is taken, a
       frame with ``in_eop`` in progress is taken to its end, and after
       ``CONTROL`` is written 1 every datagram comes out.
     -
   * - ``+test=order``
     - All 24 orders of four fragments, the first four cases of the table
       below at their stated units, a middle-first order that opens four
       holes, more false last fragments, a fifth hole followed by the same key
       again, 64 one-beat fragments of one datagram in each direction, 40
       back-to-back 4-beat fragments, two contexts of one set alternating,
       and cells, descriptors and context records written with all ones
       (data, TOS, TTL and most key bits) and then reused with sparse values.
     - R10, S2, S4
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Nine batches of 6 to 16 datagrams at moderate load, interleaved, with
       random sizes, orders, protocols, misses, duplicates, damaged copies,
       frames cut short and fifth holes, random ``in_valid``, ``out_ready``
       and session timing, and a new seed or prefix between batches.
     -
   * - ``+test=ident``, also the second half of ``+test=order``
     - Datagrams of one flow whose keys differ only in the identification,
       all in one set (see Keys that differ in the identification below).
       Two UDP keys send five fragments each in four orders: alternating, the
       second key completed between fragments of the first, last fragments
       first, and each key filling the other's gaps. Then 15 one-beat
       fragments of each, one key in order and the other last fragment first.
       Four keys fill the set with their fragments interleaved, and a fifth
       key of the set is dropped as ``table_full`` before any of them
       completes and is then sent whole. Last, two TCP keys under a non-zero
       seed, with the checksum in the second fragment. Every datagram must
       come out whole and no other drop may occur.
     -

Cases of the message model
--------------------------

Each counterexample case of *Reassembly models* is sent with the stimulus that
it states, and the model predicts the outcome from the fragment rules.

.. list-table::
   :header-rows: 1

   * - case
     - run
   * - false last fragment
     - ``order``
   * - false last fragment before its predecessor
     - ``order``, then completed with the two missing fragments, so the
       output shows the total of 4,440 bytes
   * - fragment that makes a fifth hole
     - ``order``
   * - last fragment in a full hole list
     - ``order``
   * - aged context visited again
     - ``aging``, with ``AGE_TICK`` 64 and ``AGE_LIMIT`` 3 instead of 1 and
       1, because the bench cannot predict an aging window shorter than a
       scanner round
   * - drop queue full
     - ``drops``, where ``in_ready`` must fall at least once
   * - fragment with MF set reaching the last unit
     - ``aging``

Prefix changes
--------------

In each round of ``session`` a 3,000-byte datagram completes and its session
request is taken. The bench then writes a new prefix to ``PREFIX_HI``,
``PREFIX_MID`` and ``PREFIX_LO`` while the response is held back (100 cycles)
and ``out_ready`` is low. A 200-byte datagram completes behind it, and 200
cycles later ``out_ready`` rises. Once both are out, a 600-byte datagram is
sent. The bench decides each datagram's prefix from the cycle in which its
request was first seen valid:

.. list-table::
   :header-rows: 1

   * - request first seen
     - expected prefix
   * - before the first prefix write was offered
     - old
   * - 8 cycles or more after the last write response, with every datagram
       requested earlier already out
     - new
   * - otherwise
     - either, but the same one in the IPv6 source and in the L4 checksum

A round in which no datagram is held to the old prefix or none to the new one
fails as a stimulus fault. The cycle that counts is the one that takes the
request (``sess_req_valid`` and ``sess_req_ready`` high). Every round takes three translator entries, so over
the four rounds the held datagram and the waiting one each meet all four
entries. On the RTL the waiting datagram and the last one were both held to
the new prefix in every round.

Two more cases run at the end of ``session``. In the first, one to eight
complete datagrams wait behind ``sess_req_ready`` held low, the first one's
request standing on the port, while all three prefix words are written.
``sess_req_ready`` rises at least 8 cycles after the last write response, and
every one of them must carry the new prefix. In the second, one prefix word
is written and a request standing on the port is taken 0 to 10 cycles after
the write response, with a session latency of 1. Each such datagram must
carry one prefix in its source and its checksum, and from 8 cycles on the new
one.

Context engine cases
--------------------

Three cases at the ends of ``long_short``, ``drops`` and ``aging`` take the
context engine's completion queue, chain queue and record forwarding to their
limits (*Context engine*, Queues and credits, and Forwarding). The sign-off
command allows twelve runs at most, so they extend existing runs instead of
adding new ones, and everything before them is sent as before.

**Every context in the completion queue** (``long_short``). With
``out_ready`` held low, 256 UDP datagrams of two 8-byte fragments complete,
one in every way of every set. The walker holds four jobs, so up to 252
contexts wait in the completion queue at once. The first four entries of a
round leave the queue as soon as they are written and the last is followed
by no write, so eight more datagrams complete before a second round. Between
the two rounds every one of the 256 entries holds a waiting context while a
later entry is written. The datagrams must come out in completion order once
``out_ready`` rises.

**Fragment drops behind a long chain** (``drops``). A datagram gets 100
fragments of 8 bytes in order, then fragments at units 101, 103, 105 and 107.
The last makes a fifth hole, so the datagram is dropped as
``too_many_holes`` with a chain of 103 descriptors, which leaves at one
descriptor every two cycles. The walker releases a drop job's entry, and with
it the job credit, as soon as it starts the job. Eight copies of the held
first fragment of another key follow, each dropped as ``overlap``. The job
engine then holds a credit while the chain queue holds the long chain and
three fragment drops, and it must wait for room. The run settles with every
cell and descriptor back and with one more ``too_many_holes`` and eight more
``overlap`` drops.

**Scans right behind fragments** (``aging``). With ``AGE_TICK`` 1 the age
counter steps every cycle. A datagram fed one fragment every four cycles is
one step old at the scan that follows each fragment, and would be five steps
old to a scan that read the stamp of the fragment before (*dryas-reasm
interface*, Where requests meet, says the scanner sees the new stamp).
``AGE_LIMIT`` 4 lies between the two. The datagram has 250 fragments of 8
bytes, sent back to back, and the scanner passes its set once in every 256
cycles of full load, so about four times. It must come out whole with
nothing aged. The model cannot time a window of a few cycles, so the bench
tells it that the counter is stopped while this datagram is the only context
open. Note that the case rests on the engine issuing a fragment every four
cycles. Should the scanner reach the set three slots after a fragment, that
is in a pause of four cycles or more, the datagram would age on a correct
design too and the run would fail.

The cases answer survivors of the mutant check on ``reasm_ctx``. Each was
seen to fail on a scratch copy of the RTL with its mutant applied by hand, and
to pass without it.

.. list-table::
   :header-rows: 1

   * - mutant in ``reasm_ctx``
     - run
     - failure seen
   * - completion queue entry 192 written at every push (its clock gate
       enable reduced to ``push``)
     - ``long_short``
     - datagram 193, in the first round, got the session request and frame
       of another datagram (cycle 5,996), and the round did not settle
   * - the same for entry 136
     - ``long_short``
     - datagram 137, as above (cycle 5,474)
   * - ``merge_valid`` inverted in the forwarding select of the lookup stage,
       so no record is ever forwarded
     - ``aging``
     - the 250-fragment datagram came out with 56 bytes against 2,040
       (cycle 21,480), and the block did not settle
   * - chain queue ``room`` held at 1
     - ``drops``
     - the held key's datagram came out with 824 bytes against 56 (cycle
       24,606), and one cell was never freed

A fifth survivor of that check takes away the reset of the fragment port
register ``frag_valid_q``, which then follows ``frag_valid`` while the
engine's own reset register is low. It is equivalent at every legal input.
The fragment queue and the pipeline are held in reset by the same register,
so only the value taken at the last edge of that reset can matter, and only
if ``frag_valid`` was high then. The top drives ``frag_valid`` from a register
reset by ``core_rst_n``, which falls and rises at the same edges as the
engine's ``rst_n`` and so one edge ahead of its reset register, and it sends
no fragment before it sees ``init_done``, 65 edges after release. With this
mutant applied, ``rst_reset`` and ``axi_reset`` pass.

Keys that differ in the identification
--------------------------------------

The keys of consecutive datagrams of one flow usually differ in nothing but
the identification, and the context engine must still keep them apart when
they share a set. Every datagram of ``ident`` has source 192.0.2.1
(0xC000_0201), destination 198.51.100.2 (0xC633_6402), the ports, TOS and TTL
of its protocol's flow and its own data. The identifications were chosen with
the set hash of *dryas-reasm interface*, Set hash. With these addresses
``x = 0x0633_6603 ^ {id, protocol, 8'h00} ^ seed``, and the set is bits 31 to
26 of ``x * 0x9E37_79B1``.

.. list-table::
   :header-rows: 1

   * - identification
     - protocol
     - seed
     - ``x``
     - product
     - set
   * - 0x1234
     - UDP
     - 0
     - 0x1407_7703
     - 0xCC0E_B413
     - 51
   * - 0x125F
     - UDP
     - 0
     - 0x146C_7703
     - 0xCEE3_B413
     - 51
   * - 0x6334
     - UDP
     - 0
     - 0x6507_7703
     - 0xCD0E_B413
     - 51
   * - 0xB034
     - UDP
     - 0
     - 0xB607_7703
     - 0xCE0E_B413
     - 51
   * - 0x12D5 (fifth key)
     - UDP
     - 0
     - 0x14E6_7703
     - 0xCD3D_B413
     - 51
   * - 0xFFFF
     - TCP
     - 0xC3A5_5A3C
     - 0x3A69_3A3F
     - 0x84D2_0C8F
     - 33
   * - 0x7FEB
     - TCP
     - 0xC3A5_5A3C
     - 0xBA7D_3A3F
     - 0x86A6_0C8F
     - 33

0x125F and 0x12D5 differ from 0x1234 in the low byte only, and 0x6334 and
0xB034 in the high byte only, so a key compare that lost either byte would
merge them. Each UDP key is three to five bits from 0x1234, and the TCP keys
are three bits apart. No two identifications one bit apart share a set,
because a single bit of the identification always moves the top six bits of
the product. The bench checks each key against its set with its own copy of
the hash and fails the run as a stimulus fault if they disagree.

The ports do not show a set, so the fifth key is what shows that the design
places these keys in one set. A design that hashed them apart would open a
context for it in a free way, and the settle after the four keys would fail
on ``DROPS_2``, the contexts in use and the free cells.

Each change below was applied to a scratch copy of the bench or the RTL and
run through ``ident`` and the twelve runs of the design's bench. Every one of
the twelve passed with every change.

.. list-table::
   :header-rows: 1

   * - change
     - ``ident``
   * - the model's lookup compares keys without the identification
     - fails, the design completes the first key's datagram and sends its
       session request, which the model does not expect (cycle 196)
   * - ``reasm_ctx_merge`` compares a stored record's key without the
       identification
     - fails, the datagram of 0x125F never comes out (cycle 3,226) and the
       settle reads ``DROPS_1`` as 4 against 0
   * - the same compare without the low byte of the identification
     - fails as the line above
   * - the same compare without the high byte of the identification
     - fails in the four-key round, the datagram of 0xB034 comes out with
       another datagram's data (cycle 1,837)
   * - the compare of a record forwarded from the write stage without the
       identification
     - passes

The last change cannot show at the ports. A fragment issues only in a slot
that follows a scan (*Context engine*, Schedule), so the record forwarded to
its lookup is a scan's, and a scan writes only a context that it drops, which
is queued and never hit.

The sign-off command takes twelve runs at most, and the design's bench
already has twelve, so ``order`` goes on with the ``ident`` sequence after
its own cases. ``+test=ident`` runs the sequence alone.

Reset timing
------------

``rst_reset`` checks that ``in_ready`` and ``sess_req_valid`` are low through
edge 95, that ``in_ready`` is high at edge 96, and that the fragment offered
from cycle 0 is taken at edge 96. While ``rst_n`` is low, ``in_ready``,
``out_valid`` and ``sess_req_valid`` must be low from the third ``clk`` edge
that samples it low, and must hold their values before that, so an egress
beat that waits on ``out_ready`` keeps ``out_valid`` high through edge 2.

``axi_rst_n`` is synchronized at assertion as well. With edge 1 the first
rising ``clk`` edge at which it is low, ``axi_reset`` checks on every pulse
that each of the AXI ready outputs, ``bvalid`` and ``rvalid`` that was high
when ``axi_rst_n`` fell is still high at every sample up to edge 2, unless a
transfer at edge 1 moved it, and that all five are low from the sample after
edge 2 until the second ``axi_clk_out`` edge after release. The AXI master
goes on with an access in progress through edge 2 and gives it up after that
edge, so a response can be taken at the last ``axi_clk_out`` edge up to edge
2 and none later. It also checks that ``axi_clk_out`` is low from edge 3,
that its first rising edge is the third ``clk`` edge after release, and that
the access offered at release is taken at the third ``axi_clk_out`` edge.
Every pulse is at least four ``clk`` periods long. Every phase of ``axi_clk_out`` must
last at least one ``clk`` period, which is how a runt pulse shows. These exact checks are not made at power-on,
because a flop that starts from a random value in a gate-level run sees no
edge on a reset that is held from time 0.

Figures
-------

.. list-table::
   :header-rows: 1

   * - line
     - run
     - meaning
   * - ``FIGURE in_rate``
     - workload
     - accepted beats over the cycles from the first offered beat to the last
       accepted one
   * - ``FIGURE out_rate``
     - workload
     - egress beats over the cycles from the first ``out_sop`` to the last
       ``out_eop`` of the drained datagrams
   * - ``FIGURE fragment_cycles``
     - workload
     - cycles between the first and last accepted 4-beat fragment, over the
       fragment count less one
   * - ``FIGURE steady_start_ns``, ``FIGURE steady_end_ns``
     - workload
     - the window of steady 4-beat traffic, for the power activity
   * - ``FIGURE out_rate_mtu576``
     - mtu576
     - egress rate of the 8,200-byte datagram
   * - ``FIGURE fragment_cycles_104``, ``FIGURE fragment_cycles_96``
     - long_short
     - cycles between the first and last accepted fragment of the minimum
       datagrams, over the fragment count less one
   * - ``FIGURE fragment_cycles_ihl6``, ``_ihl8``, ``_ihl15``,
       ``_ihl15_nop``
     - long_short
     - the same for the fragments with options
   * - ``FIGURE cycles``
     - every run
     - cycles to the end of the run

The back-to-back fragments of the workload carry 96 bytes each. Such a
fragment is 4 beats on the ingress and takes 3 read beats in the walker, so
the run measures the context engine and the descriptor chain at one fragment
every four cycles. A 104-byte fragment would need four read beats and leave
the walker no cycle for the change of datagram, which the specification does
not promise to hide.

Rules the bench assumes
-----------------------

Where the specification leaves a choice, the bench takes the reading below.
The runs avoid the cases in which the choice would change the outcome, unless
noted.

* A fragment reaches the context engine in ingress order, so datagrams
  complete in the order in which their last fragments were accepted.
* The starting bank advances for every fragment that passed the checks at
  beat 0, including one that later ends short. A frame shorter than its own
  header takes no cell and leaves it where it was.
* A frame that ends short, or is cut by ``in_sop``, counts once as
  ``malformed``.
* A fragment discarded alone does not refresh its context's stamp.
* A write to ``AGE_TICK`` makes the age counter step within the new number of
  cycles, whatever the cycle count was.
* A write to a read-only register in the table answers OKAY and changes
  nothing.
* The L4 checksum is compared up to the sign of zero (0x0000 and 0xFFFF).
* A UDP datagram with checksum 0 may or may not send a session request.
* A datagram's prefix is decided by the edge that takes its request, and a
  prefix write reaches the translator within 8 cycles after its write
  response.
* A register read whose address is taken while ``rst_n`` is low returns the
  reset value from edge 3 of the reset. Reads taken at edges 1 and 2 are not
  checked.
* A beat with ``in_sop`` may still be taken up to the fourth edge after the
  response of a write of 0 to ``CONTROL``.
* A source route option of length 3 with pointer 3 counts, and one of length
  2 is skipped and the reading goes on.
* A last fragment removes the hole after it before the holes are counted, as
  *Reassembly models* decides, so it never makes a fifth hole.

What is not covered
-------------------

* A counter incremented in the cycle of its clear or of its read, because the
  bench cannot place a drop on a given cycle from the ports.
* A ``no_resource`` drop for lack of a descriptor at the top level. The
  descriptor quarter rule can raise it with fewer than 1,024 descriptors in
  use, but the bench cannot place fragments in given quarters from the ports.
  The context engine's unit bench covers it.
* Counter saturation at 0xFFFF_FFFF.
* Scan, ``test_mode`` and the ``shift`` mode.
* Aging during the random runs, whose timing the ports do not fix.
* A cut frame without ``in_eop`` is taken in whole beats, so ``random`` cuts
  it at least one beat short of its total length.
* A read offered while a write is already in progress, or a write while a
  read is. The slave serves one transfer at a time (*dryas-reasm interface*,
  Registers), and the bench never offers them apart.
* Unused bits of ``CONTROL``, ``STATUS`` and ``AGE_LIMIT``, which read as
  zero.

Results
-------

The runs below were made on the RTL with Verilator 5.046 at a 1.0 ns period
by the bench check of ``signoff run signoff/reasm_ctx.toml --only
lock,design,bench,mutants,coverage -j 3``, which reported 12.2 s of simulation
for the twelve runs together. The bench check of ``signoff run
signoff/reasm_top.toml --only lock,design,bench -j 3`` passed the same runs
with the same cycle counts in 10.7 s of simulation. ``ident`` was first run
alone, with the binary that the bench check of ``signoff run
signoff/reasm_top.toml --only bench`` built, on the same RTL. It was then
added to ``order``, whose cycle count is from the bench check of ``signoff
run signoff/reasm_top.toml --only bench -j 3`` on that RTL (15 of 15 items
passed). Before, ``order`` alone ran 11,077 cycles in 0.7 s. The datagrams
of protocols 38 and 49 were then added to the end of ``session``, and its
cycle count is from the same bench check on the frozen RTL (15 of 15 items
passed). Before, ``session`` ran 6,975 cycles in 0.6 s.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - wall time
     - result
   * - ``workload``
     - 27,769
     - 2.2 s
     - pass
   * - ``drops``
     - 24,783
     - 3.1 s
     - pass
   * - ``long_short``
     - 12,741
     - 1.2 s
     - pass
   * - ``mtu576``
     - 1,421
     - 0.1 s
     - pass
   * - ``axi_reset``
     - 3,712
     - 0.3 s
     - pass
   * - ``rst_reset``
     - 4,039
     - 0.3 s
     - pass
   * - ``aging``
     - 22,283
     - 1.6 s
     - pass
   * - ``session``
     - 7,295
     -
     - pass
   * - ``registers``
     - 3,735
     - 0.2 s
     - pass
   * - ``order``, with ``ident`` after it
     - 14,060
     -
     - pass
   * - ``random +seed=1``
     - 10,631
     - 0.8 s
     - pass
   * - ``random +seed=2``
     - 13,043
     - 0.9 s
     - pass
   * - ``ident``
     - 2,977
     - 0.2 s
     - pass

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - bound
   * - ``in_rate``
     - 1.0000 (4,136 beats in 4,136 cycles)
     - at least 0.98
   * - ``out_rate``
     - 0.9957 (936 beats in 940 cycles)
     - at least 0.98
   * - ``fragment_cycles``
     - 4.000 (5,110 fragments in 20,436 cycles, no drop)
     - at most 4.0
   * - ``out_rate_mtu576``
     - 0.9627 (258 beats in 268 cycles)
     - none
   * - ``fragment_cycles_ihl6``, ``_ihl8``, ``_ihl15``, ``_ihl15_nop``
     - 4.000 each (400 fragments a shape, no drop)
     - at most 4.0

The four figures with options come from ``long_short`` (61,356 cycles) in a
bench built by Verilator 5.046 alone, on the RTL with the option walk in
parallel blocks.

Four cases were added for mutants of the design that no run caught. Each was
seen to fail with its mutant applied to a scratch copy of the RTL and to pass
without it.

.. list-table::
   :header-rows: 1

   * - mutant
     - behaviour at the ports
     - run and failure seen
   * - bit 3 of the last beat's unused bytes inverted where the classifier
       counts the bytes written by a frame that ends short
     - a frame that ends short on ``in_eop`` gives back exactly the cells it
       wrote
     - ``drops``, at the settle after the IHL 5 frames the free cells read
       257, 255, 257 and 257 against 256
   * - bit 0 of the write stage's way held at 0 where the lookup takes a
       record from the write stage
     - a fragment issued right after a scan that dropped a context of its set
       sees that context as queued (*Context engine*, Forwarding)
     - ``aging``, with the first key live one of its fragments was dropped as
       ``table_full``, its datagram never came out and ``DROPS_5`` read 10
       against 9
   * - the link write of the staging buffer enabled in every cycle
       (``link_head_valid`` held at 1 after reset)
     - with no link entry waiting, the bank writes zero into the link entry
       of cell 0, and a fragment that leaves cell 0 for a later cell of the
       same bank reads the wrong cells
     - ``drops``, the datagram on cell 0 came out wrong from datagram byte
       192 (cycle 15,011)
   * - bit 5 of the job's protocol held at 0 in the register that takes the
       context engine's job fields
     - a datagram of protocol 38 or 49 is taken for TCP or UDP, so it sends
       a session request and comes out translated instead of being dropped
     - ``session``, unexpected session requests with protocol 6 and 17
       (cycles 7,030 and 7,052), two unexpected output frames, and
       ``DROPS_6`` read 21 against 23

A fragment never takes its record from another fragment's write stage,
because a fragment issues only in a slot that follows a scan (*Context
engine*, Schedule). The second case therefore feeds one key of a full set
while the others age, and every scan of that set then sits between two of its
fragments.

A third mutant marks a translator entry as looked up as soon as its job
arrives (``looked`` set at the entry's arrival instead of cleared). *dryas-reasm
interface*, Registers, now says when a new prefix takes effect, and that a
complete datagram whose request has not been sent never delays the change.
With the mutant such a datagram holds the change off, while its own request
waits for the change, so the translator stops. The prefix rounds of
``session`` were run on scratch copies of the RTL with this mutant and with
three more faults of the same flag. Each failed, and the clean RTL passed.

.. list-table::
   :header-rows: 1

   * - change in ``reasm_xlat_session``
     - failure seen in ``session``
   * - ``looked`` set when the job arrives
     - round 0, the waiting datagram's request never came (cycle 6,188,
       nothing moved for 2,000 cycles)
   * - ``looked`` never set by a request
     - round 0, the held datagram came out with the new prefix in its IPv6
       source (cycle 4,187)
   * - ``looked`` of entry 0 ignored by the prefix switch
     - as the line above, the held datagram was in entry 0
   * - ``looked`` of entry 2 taken as 1 by the prefix switch
     - round 3, the waiting datagram was in entry 2 and its request never
       came (cycle 8,492)

The other protocols of ``session`` (1, 47, 50, 58 and 132) cannot show the
protocol mutant of the table. Protocols 47 and 50 have bit 5 set, but
without it they read 15 and 18, which are dropped as ``no_session`` too.
Only 38 and 49 turn into TCP and UDP when bit 5 is lost.

The read of ``PREFIX_HI`` at the first edge of ``rst_n`` in ``rst_reset`` was
seen to fail on a scratch copy of the RTL whose read path returns the live
``PREFIX_HI`` while ``rst_n`` is low. It returned the prefix written before
the reset (0xEFE2_2693 against 0x0064_FF9B).

With these cases in, the sign-off command's mutant check on ``reasm_top``
caught 30 of the 30 mutants drawn over all modules and 20 of the 20 in control
logic. ``session`` catches the translator mutant above. One mutant of the
draw (the end of a fragment in the distribution taken in every cycle) was
replaced as proved to change no output.

The context engine now gives out all 1,024 descriptors, as *dryas-reasm
design plan*, Record layouts, states. In ``drops`` the 1,024 fragments of one
cell are held in four contexts with no drop, and the settle after them agrees
with the model (cycle 20,555). Only the fragment after them is dropped as
``no_resource``, and aging then clears the four contexts::

    cycle 20555: settled after 1,024 fragments held: 4 contexts open, drops 338 65 1 2 0 0 0 0
    cycle 20729: settled after no cell left: 4 contexts open, drops 338 65 1 3 0 0 0 0
    cycle 23677: settled after aged out: 0 contexts open, drops 338 65 1 3 0 4 0 0

The slave follows the new text of *dryas-reasm interface*, Registers. In
``registers`` the first half of every split write is taken at the edge it is
offered and held until the other half comes, each split write is answered
once with OKAY, and every register reads back its own value afterwards. The
read offered with a write is taken at the same edge and answered after the
write's response, with ``bready`` held low for up to 6 edges. In
``axi_reset`` the held address, the held data and the write waiting on
``bready`` are each cut by a pulse and leave their registers as they were, and
an address offered alone after the held data was cut gets no response.

``random +seed=2`` used to cut a frame by ``in_sop`` after its last beat had
already carried its whole total length, because a frame without ``in_eop`` is
taken in whole beats. Its own model reported this as a stimulus fault. The
stimulus now cuts such a frame at least one beat short, and the cut frames
remain in both ``random`` runs (two in seed 1 and three in seed 2).

Every check added for the new register and reset text was seen to fail in a scratch
copy of the bench that alters the AXI and reset signals between the bench and
the design, one fault per run.

.. list-table::
   :header-rows: 1

   * - fault put between bench and design
     - checks that failed
   * - write address taken only with its data, and the reverse
     - ready with no access in progress, held address and held data not
       taken, split write halves taken together
   * - ``awready`` low for one edge after each write response
     - ready with no access in progress
   * - every data beat taken twice, or only data that came first
     - write response before its write was taken, written values,
       registers after split writes and after the following plain write
   * - a held write address kept after use
     - write response before its write was taken, written values
   * - ``bready`` ignored
     - read answered before the write's response, the write cut while it
       waited on ``bready`` changed its register
   * - read address taken only after the write address
     - read not taken at the edge of the write offered with it
   * - write taken only while ``bready`` is high
     - the write to be cut was not taken
   * - address acknowledged alone but read with the data, and the mirror
       case for data
     - SLVERR on split writes, registers after split writes
   * - ``rst_n`` reaching the design one edge late
     - ports quiet from the first edge of ``rst_n``

The checks kept from before were seen to fail earlier on a one-byte change of
an output frame, a drop count that the model did not expect, a 0.3 ns pulse
added to ``axi_clk_out`` and a context engine that never answers. Beyond the
list, ``random`` also passed with seeds 3 to 10, and every other run passed
with seeds 2 to 4 (``drops`` and ``aging`` again after the cases above were
added). No run was made on a netlist or with four-state values.

Coverage
--------

The sign-off command's coverage check counts all twelve runs together. The
context engine's configuration uses the same top-level bench and observes
``dut.u_ctx``, and the bank's uses its own port bench (*Bank port bench*).
The figures come from ``signoff run
signoff/reasm_top.toml --only design,bench,mutants,coverage`` and the same
checks on ``signoff/reasm_buf.toml`` and ``signoff/reasm_ctx.toml``, all on
the RTL. The ``reasm_ctx`` row is from ``signoff run signoff/reasm_ctx.toml
--only lock,design,bench,mutants,coverage -j 3`` with the cases of Context
engine cases in, which took 12 min 40 s. Before them the same check caught
28 of 30 and 17 of 20. The mutant figures of ``reasm_top`` are from
``signoff run signoff/reasm_top.toml --only mutants -j 3`` on the frozen RTL
with the datagrams of protocols 38 and 49 in ``session``, which took 6 min
30 s and set aside one mutant as equivalent. Before them the check caught 29
of 30, and the survivor was bit 5 of the job's protocol held at 0. Lines and
branches were not measured again.

.. list-table::
   :header-rows: 1

   * - configuration
     - lines
     - branches
     - mutants caught (all, control)
   * - ``reasm_top``
     - 1,713 of 1,713 (100%)
     - 665 of 667 (99.7%)
     - 30 of 30, 20 of 20
   * - ``reasm_buf``, top bench alone
     - 139 of 139 (100%)
     - 37 of 37 (100%)
     - 21 of 30 (fails, at least 26), 17 of 20
   * - ``reasm_buf``, with its own bench (the bank port bench)
     - 139 of 139 (100%)
     - 37 of 37 (100%)
     - 30 of 30, 20 of 20
   * - ``reasm_ctx``
     - 431 of 431 (100%)
     - 140 of 140 (100%)
     - 30 of 30, 19 of 20

The context engine's configuration builds the top-level bench only when its
bench file list names the banks' macro models (``tb/models/fakeram_256x128.sv``
and ``tb/models/fakeram7_256x32.sv``). Without them the check stops on a
missing module.

Before the stimulus in the table below was added, ``reasm_top`` stood at
1,701 of 1,707 lines (99.6%) and 657 of 667 branches (98.5%).

.. list-table::
   :header-rows: 1

   * - missed before
     - reached now by
   * - classifier beat count held at 63, and the end beat of a frame whose
       total length is over 2,048 bytes
     - ``drops``, the 2,420-byte frame and the fragment padded to 67 beats
   * - reset values of ``CONTROL``, ``PREFIX_*``, ``AGE_TICK`` and
       ``AGE_LIMIT`` read while ``rst_n`` is low
     - ``rst_reset``, reads during the reset and at its first edge

The two branches left are the scan bypass of ``reasm_clock_div``
(``test_mode`` is 0 in every run) and the saturation of a drop counter, which
takes 2\ :sup:`32` drops. Both are listed in What is not covered, and no
exclusion is configured.

With the top-level bench alone the mutant check on ``reasm_buf`` fails, and
no stimulus at the top's ports can make it pass. The bank port bench below
catches every one of these survivors. Every survivor over all modules shows at the ports
only with a beat in slot 3 or above of the write staging buffer
(``reasm_buf_stage``), or with three beats waiting at once for one lane or for
the link SRAM. They are a slot's clock gate held off, the arrival order
between slots, the oldest-entry select of a lane and of the link SRAM, and a
bit of slot 4's link entry. The top never fills the buffer
that far. A bank takes one read per cycle, so at most one of its lanes is
blocked in any cycle, and the walker reads lane 0 of one bank for only a few
cycles in a row (its descriptor FIFO of four one-beat fragments, drained
after an egress stall). Meanwhile the distribution sends a bank one cell in
about every 8 beats at full rate, so a waiting beat is written long before
the next cell arrives.

We measured this with a probe bound to ``reasm_buf_stage`` in a scratch copy
of the bench, which is not part of the repository. It counted the busy slots
of every bank in every cycle of the twelve runs.

.. list-table::
   :header-rows: 1

   * - runs
     - most slots busy in one bank
     - beats that took slot 2, per bank
     - beats that took slot 3 or above
     - longest run of lane-0 reads
   * - ``workload``
     - 3
     - 41 to 56
     - 0
     - 3 cycles
   * - the other eleven
     - 2
     - 0 to 2
     - 0
     - 3 cycles

A run made for the purpose, with three datagrams of 8-byte fragments kept in
one bank each and ``out_ready`` high 30% of the time, read lane 0 of a bank
for 4 cycles in a row and still filled only 2 slots. Only a bench at the
bank's own ports can starve a lane for long. The bank's unit testbench does,
but it reads state inside the design, which a bench of the sign-off command
must not do.

The three control survivors change only when ``cell_ack`` and ``wr_credit``
pulse. A credit returned in every cycle, or every cycle counted as the end of
a cell, never shows at the ports, because the distribution never finds a
staging buffer full and every cell is in SRAM long before the walker reads
it. The link write enabled in every cycle was a fourth control survivor until
``drops`` put cell 0 into a long fragment (see the mutant table above).

The survivors of ``reasm_ctx`` were two done-queue entry enables, the merge's
forwarding select, the chain reader's room and the reset of the fragment
input register. The cases in Context engine cases catch the first four. The
last one is left, because no legal input shows it (see the same section).

Bank port bench
---------------

The bank port bench ``reasm_buf_port_tb`` (``tb/buf/reasm_buf_port_tb.sv``)
is the bank's own testbench in its sign-off configuration. It drives one
``reasm_buf`` as ``dut`` through its ports alone and plays the top.
The top-level bench reaches a bank only through the distribution and the
walker, which never keep more than three staging slots busy. This bench can
hold a lane or the link SRAM with reads for as long as it likes while beats
arrive back to back, so all seven slots fill and free in every order. It keeps
to *dryas-reasm cell buffer bank, Rules for the top* and never looks inside the
design. Like ``reasm_tb`` it types in the sizes it needs (``STAGE_BEATS`` = 7,
``GRANT_DEPTH`` = 8) instead of importing ``reasm_pkg``.

The bench acts once in every cycle, a quarter period after the rising edge. It
compares the outputs of that edge with its model, takes grants, write credits
and acknowledgments as the top would, drives the next requests and then steps
the model by one edge with the requests now on the pins. We leave out the top's
port registers, so the bench answers a grant, a credit or an acknowledgment one
cycle sooner than the top can. The credit rules hold for any loop latency, and
the tighter loop is what fills the buffer fastest.

Reference model
~~~~~~~~~~~~~~~

The model is written from *dryas-reasm cell buffer bank* and *dryas-reasm
design plan, Cell buffer bank*. It predicts every output in every cycle, and a
difference fails the run.

.. list-table::
   :header-rows: 1

   * - output
     - expected
   * - ``rd_data``, ``link_rd_data``
     - the word that the SRAM held when the request reached the input
       register, two edges after that, and the last returned word between
       reads
   * - ``wr_credit``
     - high at the edge after any cycle that begins with owed credits. A slot
       adds one owed credit at the edge at which its last part is written.
   * - ``cell_ack``
     - high at the edge after a cycle in which the oldest unacknowledged cell
       is complete and no staged beat belongs to it
   * - ``grant_valid``, ``grant_cell``
     - a pop in every cycle with ``init_done``, a grant credit and a free
       cell, the top of the stack or the cell pushed in that cycle
   * - ``init_done``
     - high from edge 64

The model keeps the staged beats as a list in arrival order, not in slots. In
each cycle a lane that is not read writes its oldest waiting beat, and the link
SRAM writes its oldest waiting entry unless it is read. Slot numbers never show
at the ports, so a wrong slot, a wrong arrival order or a wrong oldest-entry
select shows only as a ``cell_ack`` or ``wr_credit`` in another cycle or as a
wrong word read back. That is why both pulses are checked in the exact cycle.

The free list is a stack with cell 255 on top after reset. The head cache is
not modelled. It holds cells from edge 66 and keeps up with one pop per cycle,
so from then on only an empty stack or a lack of grant credits stops a grant.

The model also tracks which SRAM words it knows. Reset clears neither the cell
nor the link SRAMs, so stored cells are still checked after a reset, while the
words of beats that were staged at the reset become unknown. A read of an
unknown word is not checked, and neither is ``rd_data`` until the next known
word returns.

Besides the model, the bench fails on a cell granted while it holds it, a grant
beyond ``GRANT_DEPTH``, a write credit beyond ``STAGE_BEATS``, a ``cell_ack``
with no cell written and a beat that arrives with every slot busy. Inputs that
are not valid carry random values. Reads go to the cells the bench holds or to
any cell that has no write staged. Every run ends with a drain: the open cells
are finished and freed, grants are taken until the bank has none left, the 256
gathered cells must be 0 to 255, and after all are freed again the grant queue
must refill to 8 and all 7 write credits must be back.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - cycles
   * - ``fill``
     - Lane 0, lane 1, the link SRAM or two of them are held for 60 cycles
       while cells arrive back to back, so the buffer fills and writes stop
       under credit. A short release and a second hold then put new beats in
       low slots below older ones.
     - 3,643
   * - ``order``
     - short random holds on both lanes and the link SRAM, so slots free out
       of order
     - 8,676
   * - ``credits``
     - A full grant queue with no credit returned, write bursts started only
       with all 7 credits back, every cell taken and freed at one a cycle
       (pushes meet pops), then slow grant returns.
     - 3,916
   * - ``reset``
     - ``rst_n`` pulsed four times with at least four beats staged and
       requests of every kind offered during reset, once during
       initialization. A read at the release edge must be dropped, and a
       read and a link read at edge 1 return a cell stored before the reset.
     - 2,597
   * - ``random +seed=N``
     - 60 phases of 150 cycles with random loads, holds and bursts
     - about 9,700

Every run reaches 7 busy slots. A run takes well under 0.1 s.

Sign-off
~~~~~~~~

The port bench is the bench of ``designs/reasm_buf.json``::

    "bench": {"top": "reasm_buf_port_tb", "files": ["tb/buf/reasm_buf_port_tb.sv"],
              "inc": [], "data": [], "seconds": 5,
              "plusargs": ["+test=fill", "+test=order", "+test=credits", "+test=reset",
                           "+test=random +seed=1", "+test=random +seed=2"]},
    "model": "tb/buf/reasm_buf_port_tb.sv",

The design's model is the bench file, because the reference model lives
inside it. The SRAM models come from the ``[[macro]]`` entries of
``signoff/reasm_buf.toml`` and the clock gate from the kit, so the bench names
no other file. There is no ``instance`` key. The sign-off command takes it only
for a block tested in the bench of the level above, and with ``"dut"`` it
stopped the bench check with ``the bench's "instance" is for a block in
designs/NAME.json, and reads "dut.u_block"``. The six runs take 0.35 s of
simulation together.

The top-level bench is not an extra bench of the bank. Its twelve runs already
reach all four banks as RTL under ``signoff/reasm_top.toml``. Kept as an extra
bench of the bank, it caught no mutant that the port bench missed and made
every run of the bank's configuration about five minutes longer, most of it
spent building the whole design. An extra bench does not count at a release
either.

The figures below come from ``signoff run --only
lock,design,bench,mutants,coverage -j 3`` on the RTL. The first row is the
earlier configuration, in which the top-level bench through ``u_buf0`` was
the bank's bench, judged by that bench alone as at a release.

.. list-table::
   :header-rows: 1

   * - bank's benches
     - mutants (all, control)
     - lines
     - branches
     - run time
   * - ``reasm_tb`` alone
     - 21 of 30 (fails), 17 of 20
     - 139 of 139
     - 37 of 37
     - not recorded
   * - port bench, with ``reasm_tb`` as an extra bench
     - 30 of 30, 20 of 20
     - 139 of 139
     - 37 of 37
     - 6 min 36 s
   * - port bench alone (``signoff/reasm_buf.toml``)
     - 30 of 30, 20 of 20
     - 139 of 139
     - 37 of 37
     - 1 min 26 s
   * - port bench alone, second draw (``--seed 2``, mutants only)
     - 29 of 30, 20 of 20
     - not run
     - not run
     - 1 min 10 s

In the first draw one control mutant was set aside by the command's rule for
RAM pins and redrawn, and in the second draw two were. The survivor of the
second draw inverts the clock of the free-list SRAM. Its address and data are
stable from the rising edge, so a zero-delay simulation cannot tell the two
edges apart.

Each hand-made mutation below was applied to a scratch copy of the RTL and run
through the seven runs (``random`` with seeds 1 to 3).

.. list-table::
   :header-rows: 1

   * - mutation
     - runs that fail
     - first failure
   * - slot 3 never loads (its clock gate enable held low)
     - all seven
     - ``cell_ack`` in the wrong cycle, later a wrong ``rd_data``
   * - arrival order of slots 1 and 6 inverted
     - six, all but ``credits``
     - ``cell_ack`` late
   * - ``wr_credit`` stuck at 1
     - all seven
     - ``wr_credit`` high right after reset, too many credits
   * - every beat counted as the end of a cell
     - all seven
     - ``cell_ack`` with no cell written
   * - a read at the release edge is taken
     - ``reset``
     - wrong ``rd_data``
   * - a push meeting a pop grants the cache top
     - all seven
     - wrong ``grant_cell``, then a cell granted twice

What the bench does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` is held at 0 and ``scan_out`` is not checked. ``grant_cell``
between grants is not checked. The model follows the stated timing exactly, so
a change of ``cell_ack`` or ``wr_credit`` timing that the top would accept
still fails the bench, and its sizes must follow ``STAGE_BEATS`` by hand.

The six runs also passed on the synthesized netlist of the bank in the sign-off
command's gate simulation, from three random starts and from all ones, in a
run made before the port bench became the bank's bench. The gate simulation
was not repeated with ``signoff/reasm_buf.toml``. No run was made on the final
netlist, which has not been built yet.

Running
-------

The bench types in the few sizes and reset values it needs instead of
importing ``reasm_pkg``, so the same files also run against a netlist. It
needs the design's sources, the macro models in ``tb/models`` and Verilator 5
with ``--binary --timing``::

    verilator --binary --timing -j 3 --top reasm_tb tb/models/*.sv rtl/reasm_pkg.sv \
        rtl/common/*.sv rtl/buf/*.sv rtl/ctx/*.sv rtl/top/*.sv tb/reasm_ref_pkg.sv tb/reasm_tb.sv
    obj_dir/Vreasm_tb +test=workload +period_ns=1

A run passes when its last bench line is ``BENCH PASS``. Every failure prints
a ``BENCH FAIL`` line with its cycle, and the run ends with ``BENCH FAIL``.
