East side: walker and translator
================================

The east side turns the context engine's jobs into egress frames. The walker
(``reasm_walker``) takes jobs and descriptors, reads every fragment's cells
from the banks in offset order and returns each cell to its bank's free list.
The translator (``reasm_translator``, with ``reasm_xlat_session`` and
``reasm_xlat_packer``) looks each complete datagram up in the session block,
patches the L4 port and checksum as the data passes, and packs the stream
behind a new IPv6 header. The rules that this page implements are those of
*dryas-reasm design plan*, Walker, translator and egress, and the port
behaviour is that of *dryas-reasm interface*.

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``reasm_walker``
     - job queue, descriptor FIFO, link fetches, header reads, bank read and
       free requests, egress credits
   * - ``reasm_translator``
     - beat marks, input register, checksum and patch stage, egress buffer
   * - ``reasm_xlat_session``
     - one entry for each job, session requests and responses, checksum
       difference, verdicts, the IPv6 header fields
   * - ``reasm_xlat_packer``
     - header insertion, word packing and the egress port register

Walker
------

Jobs arrive from the context engine's edge registers into a queue of
``WALK_JOBS`` = 8 entries. The queue has three pointers. The put pointer
takes new jobs, the look pointer starts the header read of each complete job,
and the take pointer starts the walk. The job's source, destination,
protocol, length, TOS and TTL go straight into the translator's entry of the
same index, so the walker keeps only the kind, the protocol and the head cell.
The context engine does not send the identification, which only selects the
context. The entry is freed by the translator.

The context engine holds ``JOB_DEPTH`` = 4 job credits, fewer than the
queue's entries. The walker keeps each arriving job's credit back only while
the entries in use, plus every job that the engine could still send on the
credits it holds or has on its way, would not fit in the queue. Otherwise the
credit goes back at once, one a cycle. The eight entries let a datagram of two
minimum fragments leave every eight cycles, although each one holds its entry
from its job's arrival, through the header read and the lookup, until its last
beat is patched.

Descriptors arrive into a four-entry FIFO under ``DESC_DEPTH`` credits. A
fragment of more than one cell needs the link entry of its first cell before
it can start, because that entry names its cells in the other three banks. The
walker fetches it as soon as the descriptor is in the FIFO, on the link port of
the fragment's first bank, so the fetch overlaps the fragment before. The
link entry of every later cell names the fragment's next cell in the same
bank, four places on, and the walker reads it with the cell's lane 0 beat
whenever that next cell exists.

Each cycle the walker takes one step, which is lane 0 or lane 1 of a cell,
or a whole cell in drop mode. A step of a complete datagram needs a free place in the
egress buffer, and a step of a drop job needs nothing, because drop mode
reads no data. A cell is pushed back to its bank's free list with its last
step. A descriptor credit is returned when a fragment starts.

Header reads share the return register of a side with the stream, and link
fetches share a bank's link port. The stream always wins, so the read latency
never changes. A header read waits for a cycle in which the stream reads
neither bank on its side of the context engine, and a link fetch waits for a
cycle in which its bank's link port is free.

The checksum position is found here, because only the walker knows each
fragment's offset. The TCP checksum is in bytes 16 and 17 of the L4 header and
the UDP checksum in bytes 6 and 7. The walker marks the first beat of the
fragment whose offset covers that word, with the word's index inside the beat.
For example, a TCP datagram whose first fragment holds 8 payload bytes has its
checksum in the second fragment, at offset 1, word 1 of its first beat.

Bank read pipeline
~~~~~~~~~~~~~~~~~~

A bank read takes 6 register stages from the walker's request register to the
translator's input register. Beat marks (words, first, last, checksum position,
job index) leave the walker in step with the request and are delayed by four
registers in the translator, so they meet their data at the return register.

The two banks on one side of the context engine (``u_buf0`` and ``u_buf1`` on
the west, ``u_buf2`` and ``u_buf3`` on the east) share one 256-bit return
register in the spine between them. It is an AND-OR of the two banks' read
data, and each bank's term is enabled by its read request delayed by three
registers to the bank's output register. The walker never reads both banks of
one side in a cycle, so one term at most is enabled. The translator selects
the side for its input register with a one-hot select carried with the beat
marks, and the header read takes the L4 ports from its side in the same way.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - where
   * - 0
     - walker request register
     - top spine, beside the bank
   * - 1
     - bank input register
     - ``reasm_buf``
   * - 2
     - SRAM output
     - ``reasm_buf``
   * - 3
     - bank output register
     - ``reasm_buf``
   * - 4
     - return register of the bank's side
     - top spine, between the two banks of a side
   * - 5
     - translator input register
     - translator
   * - 6
     - egress buffer entry
     - translator

Egress credits
~~~~~~~~~~~~~~

Reads cannot stall, so the walker holds one credit for each place in the
egress buffer and spends one with every data step. The translator returns a
credit in the cycle it pops a beat. A beat requested at edge 0 is written into
the buffer at edge 6 and popped at edge 7 at the earliest, and the credit is
seen by the walker's next step at edge 8. The loop is therefore 8 cycles, and
``EGRESS_BEATS`` = 8 credits are the fewest that keep one beat in every cycle
moving. Every stage added to the loop would cost a 256-bit buffer entry, so
the checksum update and the port patch share a single stage.

Translator
----------

Job entries
~~~~~~~~~~~

``reasm_xlat_session`` keeps one entry for each job index. An entry takes the
job fields when the job arrives and the L4 ports from the header read. For a
TCP or UDP datagram it then sends a session request with the IPv4 source,
destination, protocol and both ports. Requests, responses, verdicts and
releases all run in job order. A request is put on the port only while the
answers owed and the request already on the port leave one of the four
session slots, so at most four requests are outstanding. An entry counts as
looked up from the edge that takes its request.

The translator counts the answers that the session block owes it, and this
count is cleared only when ``rst_n`` and ``axi_rst_n`` are low together. At a
reset of ``rst_n`` every owed answer becomes stale, and stale answers are
dropped as they arrive, before any answer to a new request.

The response register feeds a short pipeline that computes the checksum
difference, the one's complement sum of the new destination address, the new
port and the prefix, plus the complements of the old destination and port.
The IPv4 source is in both pseudo-headers and cancels. Its thirteen words are
summed in a tree of two-operand adds, one level a cycle, and the 20-bit total
is folded into 16 bits. The difference is ready five cycles after the
response, at least one cycle before the first beat of the datagram can reach
the input register.

The verdict is a drop (``no_session``) when the response has hit 0, when the
protocol is neither TCP nor UDP, when a UDP checksum is zero, or when the TTL
is 0 or 1, which needs no lookup. A dropped job is walked in drop mode. A
prefix write waits until no looked-up datagram is in flight, and no request is
put on the port meanwhile. The switch loads the prefix and its one's
complement sum at one edge, the sum through three levels of full adders and
one carry-propagate adder, so an answer that comes right after the switch
never meets a partial sum.

Checksum and patch stage
~~~~~~~~~~~~~~~~~~~~~~~~

The old checksum is picked out of the returning beat by a select decoded one
stage early, and the job's difference is taken at the same edge. The next
stage adds the two with the end-around carry and writes the beat, with the new
port and checksum in place, into the egress buffer. The new checksum is
``~(~old + difference)``, following RFC 1624. A UDP result of zero is sent as
all ones.

Packer
~~~~~~

The packer appends each buffered beat's 8-byte words to an accumulator of up
to five words and sends full 32-byte beats. At a datagram's first beat it
loads the five words of the IPv6 header, so the header takes no cycle of its
own. Every fragment but the last is a multiple of 8 bytes, so fragments land
on word boundaries and the shifter selects among four word positions. Words
left after the last full beat leave in one flush cycle. The port register is
the only register of the egress beat, and ``out_ready`` gates the packer
directly.

Resets
------

Control registers of the east side are reset synchronously by the core
reset, and data registers have no reset. The port registers of ``out_valid``
and ``sess_req_valid`` also take the synchronizer output, which falls one edge
before the core reset, so they fall one edge before the synchronous resets
act. The count of owed session answers is not reset by the core reset.

Verification
------------

``tb/unit/reasm_east_tb.sv`` is a unit bench for the walker and translator. It
builds with ``verilator --binary --timing -Wno-fatal`` from the package, the wrappers and
models, the four east modules and the bench. Bank models answer reads at the
plan's latency through a return register for each side, check that no free
cell is read or freed again, and fail when both banks of one side are read in
one cycle.
The context engine model sends jobs and descriptors under credits, and the
session model answers in order after a random latency. A reference model
builds every egress frame, recomputes the L4 checksum in full, and checks
each output beat and the hold of a beat while ``out_ready`` is low.

.. list-table::
   :header-rows: 1

   * - test
     - checks
   * - mixed
     - 76 datagrams of TCP, UDP and ICMP, first fragments of 8 bytes,
       checksums in a later fragment, session misses, UDP checksums of zero
       and results of zero, TTLs of 0 and 1, drop jobs, with ``out_ready``
       and the session ready at 70%
   * - stream
     - ``out_rate`` for datagrams of two and three 1,480-byte fragments
   * - short fragments
     - data and rate for fragments of 576 and 104 bytes
   * - reset
     - ``rst_n`` in mid-traffic with answers owed that come 300 cycles later,
       after the release, then traffic at once after release
   * - prefix
     - a prefix write with datagrams in flight, each frame with one prefix
   * - idle
     - after every test, all cells free and all credits back

.. list-table::
   :header-rows: 1

   * - figure
     - bench result
     - bound
   * - ``out_rate``
     - 0.997
     - at least 0.98
   * - ``out_rate`` at 576-byte fragments
     - 1.000
     - none
   * - ``out_rate`` at 104-byte fragments
     - 0.964
     - none

The figures come from the bench's models of the banks, the context engine and
the session block. The top-level bench measures the block itself. The rate at
104-byte fragments is below the others because those datagrams are a single
cell each, and their header reads wait while the stream reads the other bank
of their side.
