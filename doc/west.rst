West side, registers, clocks and resets
=======================================

The west side takes IPv4 fragments from the ingress stream, checks and hashes
their headers, strips the headers and writes the payload as 64-byte cells into
the four banks. Once every cell of a fragment is in SRAM, it hands the fragment
to the context engine. Beside it sit the register slave, the clock divider and
the reset synchronizers, and ``reasm_top`` ties all of this to the partitions.
The rules that a fragment must meet and the port and register behaviour are
those of *dryas-reasm design plan* and *dryas-reasm interface*. This page
explains how the RTL implements them.

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``reasm_classifier``
     - input register, header checks and set hash, payload shift, beat queue
   * - ``reasm_distribute``
     - fragment table, admission, striping and link entries, bank write
       registers (one for each side of the context engine), acknowledgments,
       hand-off to the context engine
   * - ``reasm_regs``, ``reasm_west_axi``
     - register map, drop counters, age counter, and the AXI4-Lite handshake
   * - ``reasm_clock_div``
     - ``axi_clk`` from ``clk``, the scan bypass and ``axi_clk_out``
   * - ``reasm_reset``
     - the three synchronizers, the reset registers and the ingress start time
   * - ``reasm_west_fifo``
     - the beat queue, one clock gate for each entry
   * - ``reasm_top``
     - partitions, walker, translator, edge and return registers

Classifier
----------

Every accepted beat lands in the input register. A first beat (``in_sop``)
starts a frame, and its header feeds two pipelines that run side by side: the
header pipeline, which decides whether the fragment is legal and computes its
key and set, and the payload path, which shifts the data into place.

Header pipeline
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - fields of beat 0, the header words of the beat reduced to three
       carry-save vectors, and the hash input
       ``x = source ^ destination ^ {identification, protocol, 8'h00} ^ seed``
   * - 2
     - word sum of the beat from its three vectors, plus the beat 0 sum when
       this is beat 1 of a header longer than 32 bytes, the length and offset
       rules, and the 19 shifted copies of ``x`` reduced to two vectors
   * - decision
     - checksum fold and compare, the entry for the fragment table
   * - set
     - the final hash add, one cycle after the entry

When IHL is 8 or more, the entry waits in stage 2 for beat 1's words, unless
``in_eop`` came at beat 0 (above 8 the header ends in beat 1). If the next
frame starts first, the waiting frame is decided as malformed. So a frame of
IHL 8 that holds only its 32-byte header and ends at the next ``in_sop`` is
malformed here and leaves ``b0`` where it was, while the same frame ended by
``in_eop`` is admitted and then counted as short. A frame whose bytes end
before its header does, with ``in_eop`` in beat 0 or in beat 1, is malformed
too, whatever the bytes past ``in_empty`` hold. Every frame that starts with ``in_sop`` produces exactly
one table entry, marked as a drop when a rule fails, and every drop decided
here counts once as ``malformed``.

The 16 header words of a beat pass a carry-save adder tree that is too deep
for one cycle after the word masks. Stage 1 therefore stops at three vectors
(five levels), and stage 2 adds the beat 0 sum and finishes the tree in two
levels before its carry-propagate add. Stage 2 gets the smaller share because
of that add.
The word mask of a second header beat is registered with the first beat, so
only a first beat decodes its mask in front of the tree.

Options (IHL above 5) cost no cycle. Type 0 ends the list, type 1 is one
byte, and any other type has its length in the next byte, where a length below
2 or one that reaches past the header ends the walk. An unexpired loose or
strict source route (type 0x83 or 0x89, length at least 3, pointer at most the
length) clears the header flag, so the fragment is malformed. Options after
the end of the walk are not read.

Instead of following the options one at a time, we decode all 40 option
positions (header bytes 20 to 59) at once. For each position we know where
the walk goes next, as a one-hot set that is empty where the walk ends, and
whether it holds a source route that fits in the header. The positions are
grouped in blocks. Inside a block we build the walk from every entry position,
right to left, which gives the positions it reaches inside and the first
position past the block that it reaches, if any. The blocks are then chained
from position 0, each exit selecting the walk of the block it enters, and a
long option can skip whole blocks. A route counts when it lies on a position
that the walk reaches. As an example, in an IHL 7 header with the options
``01 01 83 03 03 00 00 00`` the walk goes from position 0 to 1 and 2, finds a
route of length 3 with pointer 3 at 2, and the fragment is malformed.

The work is spread over the cycles in which the header bytes are held in
flip-flops, so every step reads registers.

.. list-table::
   :header-rows: 1

   * - cycle
     - positions walked
     - bytes from
   * - first beat in the input register
     - 0 to 4, from position 0
     - input register
   * - stage 1 holds the first beat
     - 5 to 9, from the exit of 0 to 4. The route bit joins the first-beat
       rules into ``c2_header_ok``, and the exit past position 9 is kept
     - previous-beat register
   * - beat 1 in the input register
     - 10 to 39 from every entry, in four blocks of eight (the last of six),
       each joined from two halves. The route bit of every position is kept
       apart
     - previous-beat register for positions 10 and 11, input register for
       the rest
   * - stage 1 holds beat 1 (``c1_second``)
     - route bits gathered over each walk, the four blocks chained from the
       exit past position 9, and the result into ``c2_header_ok``
     - registers

So a header with options is decided in the same cycle as the same header
without them, and the next frame's first beat is taken at once. With IHL 8 the
walk can still reach positions 10 and 11 (header bytes 30 and 31), but no
source route fits there, so the walk is ended before them and beat 1 adds
nothing. The exit past position 9 is loaded only for IHL 8 to 15, and the
blocks of beat 1 only for IHL 9 to 15, each behind a clock gate.

The set hash only needs the top six bits of ``x * 32'h9E37_79B1``, but those
bits depend on every lower carry. We therefore add all 19 shifted copies of
``x`` in carry-save form in stage 2 and propagate the carry once, in a stage of
its own. The set is only needed when the fragment leaves for the context
engine, so it is written into its table entry a cycle after the entry itself.

Payload path
~~~~~~~~~~~~

The header is 20 to 60 bytes, a multiple of 4. With ``H`` the header length,
output beat ``j`` holds frame bytes ``H + 32j`` to ``H + 32j + 31``. For a
header of ``h`` bytes within a beat (``h = H mod 32``), it takes bytes ``h``
to 31 of one input beat followed by bytes 0 to ``h-1`` of the next. The shifter
is a funnel over the previous beat and the current one, with eight positions
of 4 bytes. It is built as an AND-OR of the eight alignments, selected by a
one-hot copy of the header length taken at the frame's first beat, because
that maps to about 1,000 fewer cells than a binary barrel shifter. As an
example, with a 20-byte header, output beat 0 is bytes 20 to 31 of beat 0 and
bytes 0 to 19 of beat 1, and is written when beat 1 arrives.

The last output beat is marked when it reaches the total length, and later
beats of the frame are padding and are consumed without output. At the end of
a frame, one more beat may be due from the tail of the last input beat. It
leaves in the following cycle, which is the cycle of the next frame's first
beat, and that beat produces no output. A fragment therefore never costs an
extra input cycle, and a 1,500-byte frame of 47 beats leaves 47 beats (23 full
cells and one cell of 8 bytes).

A frame ends short when ``in_eop`` comes before the total length, or when a new
``in_sop`` arrives inside it. Its last output beat is then marked bad and
carries the number of valid bytes, so the distribution knows the length that
was written. A frame that ends before its first payload byte leaves a single
token entry without data, so every table entry is matched by at least one
queue entry.

Beat queue and ``in_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue between the classifier and the distribution holds five beats. A
first beat waits there about two cycles for its fragment's admission. When the
queue is full, a registered hold flag stops the input register and the
shifter. The same flag is computed into ``in_ready``, so ``in_ready`` is high
only when the input register will be free at the next edge, and no skid buffer
is needed. The flag counts the queue as if nothing were popped in the current
cycle, because the pop is the end of the distribution's longest decision and
would otherwise run on into ``in_ready``. Counting the pop an edge late costs
one entry, so the queue has five entries where four would do with the pop
counted at once. The queue also keeps its valid flag and the
control bits of its head entry (first, last, bad, token and byte count) in
registers of their own, so the distribution's decision on the head starts
from flip-flops and not from the read multiplexer.

``in_ready`` also needs a free slot in the fragment table for a frame that
might start, the start time after reset, and ``CONTROL.enable`` at 1.
``CONTROL.enable`` at 0 lowers ``in_ready`` once the frame in progress has
ended with ``in_eop``. A frame that is ended by the next ``in_sop`` has no
such end, so the port gates ``in_ready`` with one gate: it is the register
ANDed with the inverse of ``in_sop`` and a registered ``block_sop``, which is
set while ``CONTROL.enable`` is 0. The other beats of an open frame are still
taken. The input register's clock gate runs from the register, so ``in_sop``
never reaches a clock gate's enable.

Distribution
------------

The fragment table has six slots, in ingress order. A slot is taken when the
classifier decides a frame, and it is released when the fragment has gone to
the context engine or has been dropped. Six slots cover fragments of four
beats arriving every four cycles, including the acknowledgment and credit
round trips. The bench needs five.

Admission
~~~~~~~~~

Admission works one fragment ahead of the beats. For the next slot it computes
how many cells the fragment takes in each bank. A fragment of ``n`` cells
starting in bank ``b0`` takes ``(n + 3 - p) / 4`` cells in the bank at position
``p = (b - b0) mod 4`` (rounded down), for example 6, 6, 6 and 6 for 24 cells,
or 1, 1, 0 and 0 for 2 cells. If every bank has that many free cells, the
fragment is admitted, its cells are reserved and ``b0`` advances by one.
Otherwise the fragment is dropped whole as ``no_resource`` and its beats are
consumed without writing. A fragment that passes the classifier moves ``b0``
at its admission, even when its frame then ends short. Fragments that the
classifier decides as malformed, and those refused for cells, never move it.

Striping and link entries
~~~~~~~~~~~~~~~~~~~~~~~~~

Output beat ``k`` of a fragment is lane ``k mod 2`` of cell ``i = k / 2``, and
cell ``i`` goes to bank ``(b0 + i) mod 4``. A lane 0 beat takes the head of
that bank's grant queue as its cell. Since only the distribution takes cells
and it writes one fragment at a time, the next cell of the fragment in the
same bank is the queue's second entry, and the first cells in the other banks
are their queue heads. The link entry is built from these, so a lane 0 beat
waits until every entry that it names is in its queue.

.. list-table::
   :header-rows: 1

   * - a lane 0 beat of cell ``i`` needs
     - when
   * - the head of its own bank's grant queue
     - always
   * - the second entry of that queue
     - a cell ``i + 4`` exists
   * - the head of the grant queue of bank ``b0 + p``
     - ``i`` is 0 and a cell ``p`` exists (``p`` from 1 to 3)
   * - a staging credit of its bank
     - always, also for lane 1

Entries of the link that the fragment does not use are written as zero.

Only one bank takes a beat in a cycle, so the two banks on each side of the
context engine share one write register set (cell, lane, end, data and link),
placed in the spine between them, and only ``wr_valid`` is per bank. The data
register for ``u_buf2`` and ``u_buf3`` sits on the east side, across the
context engine from the distribution. Each bank also has a ``grant_credit``
pulse for every cell taken from its grant queue.

The decision to send the head beat must close in one cycle, because it pops
the classifier's queue. Its inputs are therefore worked out a cycle ahead: the
bank and the grant entries of a first beat at the admission, and those of
every later beat with the beat before it. The decision itself compares these
registers with the grant counts and the staging credits.

Acknowledgment and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank acknowledges its cells in write order, so a counter of unconsumed
acknowledgments per bank is enough. The oldest finished slot leaves when every
bank has acknowledged that slot's cells and the context engine has a free
fragment slot (``FRAG_DEPTH`` credits). A short fragment leaves with
``frag_bad`` and the written length, so the context engine queues a
one-fragment drop job that frees its cells. A short fragment that wrote no
cell, a malformed fragment and a ``no_resource`` fragment release their slot
without reaching the context engine.

Free-count bookkeeping
~~~~~~~~~~~~~~~~~~~~~~

The distribution keeps a free count for each bank. It counts the cells that are
on the bank's free list or in the grant queue, and not the cells reserved by an
admitted fragment.

.. list-table::
   :header-rows: 1

   * - event
     - change of the count
   * - reset
     - set to 256
   * - admission of a fragment
     - minus its cells in that bank, one edge after the admission
   * - a cell pushed back by the walker
     - plus 1, from the edge register of ``free_valid``
   * - a short fragment ends
     - plus its reserved cells in that bank that were not written

A cell taken from the grant queue changes nothing, because it was reserved
already. As an example, a 1,480-byte fragment starting in bank 2 takes 6 cells
in every bank, so each count drops by 6 at admission. The walker later frees
the 24 cells one by one, and every count is back at 256. ``FREE_CELLS_01`` and
``FREE_CELLS_23`` show these counts, which are zero until every partition has
finished its initialization.

The reservation may land one edge after the admission, because the next
admission can come at the earliest two edges later. Admission compares against
the counts without the frees of the current cycle, which can only delay a
fragment, never let one in without cells.

Drops
~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - counted as
     - by
   * - a rule of the header fails, including a header that never completes
     - ``malformed``
     - classifier, at the decision
   * - a legal header, frame ends short
     - ``malformed``
     - distribution, at the last beat
   * - not enough free cells in a bank
     - ``no_resource``
     - distribution, at admission

A fragment counts once. A ``no_resource`` fragment that also ends short is not
counted again. The context engine does not count ``frag_bad``.

Registers
---------

Every register behind the slave is a ``clk`` domain register reset by
``rst_n`` only. The AXI handshake runs on ``axi_clk`` and is reset by
``axi_rst_n`` only. The two clocks come from one source and are timed together,
so values pass between them as plain synchronous paths. The only rule is that a
value that the slave reads must not change on an ``axi_clk`` edge. Every
readable register therefore changes only on the ``clk`` edge in the middle of
an ``axi_clk`` cycle, which we call the update edge. While the divider is
stopped there is no ``axi_clk`` edge, and every edge is an update edge.

Writes
~~~~~~

With nothing in progress, ``awready``, ``wready`` and ``arready`` are all high.
A write whose address and data come together is taken on one edge, and its
response follows with ``bvalid`` from that edge. The write is committed to its
register on the update edge after the response has been taken. A write cut by
``axi_rst_n`` before its response is therefore lost and changes nothing. An
address that arrives without its data, or the reverse, is held until the other
half comes.

When a read and a write are offered on one edge, both addresses are taken on
that edge. The read is answered only after the write's response has been taken
and the write committed, so it returns the written value and its response
follows the write's.

An address outside the map answers SLVERR and changes nothing. A write to
``ID``, ``STATUS`` or ``FREE_CELLS_*`` answers OKAY and changes nothing.
``wstrb`` is ignored.

Reads
~~~~~

A read captures its data on the edge that takes its address, from the port's
address directly, so a counter reads as it stood before that edge. While
``rst_n`` is low, every register reads its reset value (counters, status and
free counts zero) once the synchronizer output has fallen, which is two edges
before the synchronous resets act.

Counters
~~~~~~~~

A drop seen on an ``axi_clk`` edge is held and added on the following update
edge, so a counter adds up to six in one step and saturates at all ones. A
write clears the counter on its commit edge and keeps the drops of that edge
and of the ``axi_clk`` edge before it, so a single increment in the cycle of the
clear reads 1.

Age counter
~~~~~~~~~~~

``age_now`` advances once every ``AGE_TICK`` cycles. A down counter reloads
from ``AGE_TICK`` at each step, and a write of ``AGE_TICK`` restarts it at
once. With ``AGE_TICK`` at 0 the counter stops.

Clocks
------

``reasm_clock_div`` divides ``clk`` by 2 with one flip-flop. ``axi_clk`` rises
on every other ``clk`` edge, and ``axi_clk_out`` is the same net on the south
edge. In scan shift (``test_mode`` at 1), a multiplexer passes ``clk`` instead.
The multiplexer is plain logic in the RTL for now and belongs behind a cell
wrapper like the clock gate.

The divider runs only while its enable, ``axi_rst_n`` synchronized to ``clk``
at both edges, is high. When the enable falls, the flip-flop is cleared on the
next edge. A high phase in progress then ends on time and the clock stays low,
so no pulse is shorter than one ``clk`` period, whatever the phase of the reset.

Resets
------

``rst_n`` goes through a two-stage synchronizer at assertion as well as at
release, so it reaches the data input of no flip-flop before a ``clk`` edge
has sampled it. The synchronizer output selects the reset values in the read
data of the slave. It also feeds the port registers of ``in_ready``,
``out_valid`` and ``sess_req_valid``, so with edge 1 the first edge at which
``rst_n`` is sampled low, the synchronizer output falls at edge 2 and those
outputs at edge 3. The synchronizer output is registered once for the top's
logic and once beside each partition, and each partition registers it again.
The core reset register falls at edge 3, so the synchronous resets act at
edge 4, one edge after the port outputs fell, and no port takes a transfer
while the logic behind it is in reset.

One register beside the synchronizers is high while both resets are low. It
alone clears the translator's count of session answers owed, which a reset of
``rst_n`` alone keeps.

``axi_rst_n`` is taken into the ``clk`` domain by a two-stage synchronizer
that passes a clean level in both directions. Its output, the divider
enable, does three things. It runs the divider. It clears a second
synchronizer on ``axi_clk``, whose output gates every AXI ready output and
``bvalid`` and ``rvalid`` and rises two ``axi_clk`` edges after the divider
starts. And, delayed by four ``clk`` registers, it is the synchronous reset
of the slave's handshake flip-flops. Four and not three, so that the reset
is released on an update edge, like every other value that the slave reads
from the ``clk`` domain.

With edge 1 the first rising ``clk`` edge that samples ``axi_rst_n`` low, the
divider enable falls at edge 2 and the AXI outputs are low just after it.
The divider stops at edge 3, so no ``axi_clk`` edge comes after edge 2, and
the handshake flip-flops keep their state while the clock stands. Their
reset reaches them as a plain ``clk`` to ``axi_clk`` path and acts on the
first two ``axi_clk`` edges after the release. So no flip-flop takes the
assertion on its data input before a clock edge has sampled it, and none
(``commit_valid`` among them) can see it change inside its setup window.
The output gates are the only logic behind the clear of the ``axi_clk``
synchronizer, because timing does not follow a clear to the output.

In exchange the slave goes on working until edge 2. A transfer taken at an
``axi_clk`` edge up to edge 2 completes, and a write whose response is taken
there is committed on the next update edge, at edge 3 at the latest. Any
write or read not finished by edge 2 is lost and changes nothing, because a
commit needs ``phase`` and the divider's last high phase ends by edge 3. A
low pulse of ``axi_rst_n`` that no rising ``clk`` edge samples has no effect.
At power-on the AXI outputs are unknown until edge 2, so ``clk`` must run
while ``axi_rst_n`` is low.

Timeline after ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~

Edge 0 is the first rising ``clk`` edge at which ``rst_n`` is high.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - the first synchronizer stage takes 1
   * - 1
     - the synchronizer output rises, the output gates open
   * - 2
     - the core reset register and the partition reset registers rise
   * - 3
     - the top's logic runs, the start counter reads 1 after this edge, and
       each partition's own reset register rises
   * - about 70
     - the banks and the context engine report ``init_done`` (their own
       timing, through the edge registers)
   * - 94
     - the start counter has reached 91 and the start time is set
   * - 95
     - ``in_ready`` is registered high
   * - 96
     - the first beat can be accepted

If a partition's ``init_done`` rises later than edge 92, ``in_ready`` is
registered high on the third edge after it instead.

Timeline after ``axi_rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Here ``A1`` is the first rising ``clk`` edge after ``axi_rst_n`` rises, and
``X1`` is the first rising edge of ``axi_clk_out``.

.. list-table::
   :header-rows: 1

   * - ``clk`` edge
     - ``axi_clk`` edge
     - event
   * - A1
     - 
     - the ``clk`` synchronizer's first stage takes 1
   * - A2
     - 
     - the divider enable rises
   * - A3
     - X1
     - the divider rises, the AXI synchronizer's first stage takes 1, and the
       AXI flip-flops see their reset
   * - A5
     - X2
     - the AXI synchronizer output rises, and ready outputs are high after
       this edge; the AXI flip-flops see their reset for the last time
   * - A6
     -
     - the slave reset rises, on an update edge
   * - A7
     - X3
     - the first transfer is accepted

When ``axi_rst_n`` falls, the slave stops as follows, with edge 1 the first
rising ``clk`` edge that samples it low.

.. list-table::
   :header-rows: 1

   * - ``clk`` edge
     - event
   * - 1
     - the ``clk`` synchronizer's first stage takes 0, and the slave still
       runs
   * - 2
     - the last ``axi_clk`` edge can come here and take a transfer, the
       divider enable falls and clears the AXI synchronizer, and the AXI
       outputs are low just after this edge
   * - 3
     - the divider ends its high phase or stays low, and a write whose
       response was taken at edge 2 is committed

Top level
---------

``reasm_top`` holds ``u_buf0`` to ``u_buf3``, ``u_ctx``, ``u_walker``,
``u_translator`` and the west modules. The walker and the translator are
described in *East side: walker and translator*. Every partition port has a
register on the top side, placed at that partition's edge, so a signal between
the top's logic and a partition crosses two register stages. The distribution's write
ports, ``grant_credit`` and fragment port are those registers. The walker's
bank read and link read requests are its own request registers and go to the
banks directly. The link data of each bank pass one return register and go
to the walker. The read data of the two banks on a side share one return
register, an AND-OR of the two banks enabled by their delayed read requests,
and go to the translator. The walker's cell frees pass
the bank's edge register and feed both the bank and the free counts. The
context engine's drop port and the translator's ``no_session`` pulse go to the
drop counters.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - chains of
   * - 0 to 11
     - bank ``n`` on bits ``3n`` to ``3n+2``
   * - 12 to 17
     - the context engine
   * - 18 to 25
     - the top's own logic, ``scan_out`` tied low until scan insertion

Verification
------------

``tb/unit/reasm_west_tb.sv`` is a unit bench for the west modules, wired as in
the top, with behavioural models of the four banks, the context engine and the
walker. It builds with ``verilator --binary --timing -Wno-fatal``. The bank models hand out
grants under credit, write staged beats at a random rate and acknowledge cells
in order, and the top's edge register delays are modelled. The context engine
model takes one fragment every four cycles and returns credits three cycles
later. A reference model in the bench builds each frame, decides its fate by
the fragment rules, and checks every fragment that reaches the context engine
by rebuilding its payload from the bank memories through the link entries.

.. list-table::
   :header-rows: 1

   * - test
     - checks
   * - reset timing
     - ``in_ready`` low through edge 95 and high at edge 96, first frame stored
   * - AXI reset timing
     - first ``axi_clk_out`` edge at A3, first transfer at X3, no runt pulse
       for 20 phases of the assertion
   * - registers
     - reset values, SLVERR, read and write on one edge, writes to read-only
       registers
   * - counters
     - increments, saturation, clear under increments, a read against an
       increment on its address edge and on the edge before
   * - AXI reset in a write
     - no response and no change
   * - mixed frames
     - 650 frames of every malformed kind, short, padded and without
       ``in_eop``, with slow banks and input gaps in part, and a changed seed
   * - rates
     - ``in_rate`` for 1,480-byte payloads, ``fragment_cycles`` for 4-beat
       fragments
   * - no cells
     - ``no_resource`` drops with the walker held, all cells back after
   * - enable and ``rst_n``
     - ``CONTROL.enable`` at 0, ``in_ready`` low from the third edge that
       samples ``rst_n`` low, registers and counters while ``rst_n`` is low
   * - short headers
     - frames that end inside their header in beat 0 or beat 1 with a legal
       header past ``in_empty``, frames that hold exactly their header, and
       120 random cuts: each is malformed and ``b0`` stays
   * - enable and ``in_sop``
     - frames ended by the next ``in_sop`` with ``CONTROL.enable`` set to 0
       among them: no first beat is taken, the open frame stays open, and a
       frame with ``in_eop`` still ends
   * - options
     - 25 option lists for each reading rule, frames with options ended by
       the next ``in_sop``, the first-beat gap behind one option and behind 40
       NOPs, and 800 random option frames

.. list-table::
   :header-rows: 1

   * - figure
     - bench result
     - bound
   * - ``in_rate``
     - 1.000
     - at least 0.98
   * - ``fragment_cycles``
     - 4.000
     - at most 4.0

These figures come from the bench's models, not from the real partitions. The
top-level bench and sign-off measure the block itself.
