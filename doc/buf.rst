dryas-reasm cell buffer bank
============================

The cell buffer bank ``reasm_buf`` stores payload cells for the top. It is
placed four times (``u_buf0`` to ``u_buf3``), and each copy holds 256 cells of
64 bytes. A cell lives at one address of four ``reasm_sram_256x128`` macros.
SRAMs 0 and 1 hold lane 0, the cell's first 32 bytes (bits 255:128 and 127:0
of the beat), and SRAMs 2 and 3 hold lane 1. One ``reasm_sram_256x32`` holds
the link entry of every cell and a second one holds the free list.

The ports are those of the cell buffer bank table in *dryas-reasm design plan,
Partition interfaces*, together with ``clk``, ``rst_n``, ``scan_en``,
``scan_in[2:0]`` and ``scan_out[2:0]``. Every input port except the scan
controls goes into a register at the edge, and every output port comes from a
register. ``rst_n`` is registered once at the edge as well, and all logic in
the bank is reset from that copy.

The RTL is split into three modules.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``reasm_buf``
     - edge registers, the six SRAMs, the read path and its output registers
   * - ``reasm_buf_stage``
     - staging slots, lane and link arbitration, write credits, cell
       acknowledgment
   * - ``reasm_buf_free``
     - free-list stack with its head cache, initialization, grants

Read path
---------

A read is never delayed. When the input register samples ``rd_valid`` at edge
``k``, the SRAMs of lane ``rd_lane`` are addressed during the following cycle
and sample the read at edge ``k+1``. Their output is loaded into ``rd_data``
at edge ``k+2``, so the beat is on the output pins in the cycle after edge
``k+2`` and the top's return register takes it at edge ``k+3``. Link reads take
the same path through the link SRAM into ``link_rd_data``. A beat read and a
link read can be issued in the same cycle, and so can a read of one lane and a
write of the other.

The output registers are clocked through a ``reasm_clock_gate`` that opens only
when a read returns, because the macro's output is not guaranteed to hold
through a cycle without an access. ``rd_data`` and ``link_rd_data`` therefore
keep the last returned value between reads.

Write staging and lane arbitration
----------------------------------

Each beat from the top waits in one of ``STAGE_BEATS`` staging slots. A slot
holds the beat, its cell index and lane, and for a lane-0 beat the link entry
that came with it. The beat in the input register takes the lowest free slot
at the next edge.

Each lane writes its oldest waiting beat in every cycle in which the lane is
not read. The choice is made a cycle ahead and kept in a one-hot head register
per lane, so the path into the SRAM is only the read-or-write address mux and
a one-hot select over the slots. Age is kept as one bit for each pair of
slots, set when a slot is filled, and a newly arrived beat heads its lane only
when nothing of that lane is waiting. The two lanes are independent. A cell's
lane-1 beat can be written before its lane-0 beat when lane 0 is busy with
reads.

Link writes
-----------

The link entry arrives with the lane-0 beat (``wr_link``) and waits in the same
slot. The link SRAM has its own head register and writes the oldest waiting
entry in every cycle without a link read. A lane-0 slot is freed only when both
its data and its link entry are written, so the link entries waiting never
outnumber the slots.

Write credits and the staging bound
-----------------------------------

The top starts with ``STAGE_BEATS`` write credits and spends one on each beat
it sends. The bank returns one ``wr_credit`` pulse for each slot it frees.
Up to three slots can be freed in one cycle (one by each lane and one by the
link SRAM), while ``wr_credit`` carries one pulse per cycle, so freed slots are
counted in an owed-credit counter that is paid back one a cycle.

The staging buffer never overflows. At every edge the following sum equals
``STAGE_BEATS``: the top's credit count, the beats in the top's write register
and in the bank's input register, the busy slots, the owed credits, and the
credit pulses in ``wr_credit`` and in the top's input register. A credit is
counted as owed only after its slot is free, so when a beat reaches the input
register at most ``STAGE_BEATS - 1`` slots are busy, and a free slot is always
there at the next edge. The unit testbench checks this sum indirectly by
failing if a beat ever arrives with every slot busy.

Acknowledgment order
--------------------

``cell_ack`` answers every cell in the order in which its lane-0 beat arrived.
The bank keeps no queue of cells for this. Each cell gets a 9-bit sequence
number when its first beat arrives (``closed_sequence``, which counts the
cells whose last beat has arrived), and every staged part carries it. The
oldest unacknowledged cell (``ack_sequence``) is acknowledged when its last
beat has arrived and no busy slot carries its number. This takes one cycle
after its last SRAM write at the earliest, and at most one cell is
acknowledged in each cycle.

The sequence number has one bit more than a cell index, because up to 256
cells can wait for acknowledgment at once when one lane is starved by reads.
With eight bits, 256 waiting cells would look like none.

Free list and head cache
------------------------

Free cells form a stack, four 8-bit indices to a word of the free-list SRAM.
The top eight entries of the stack live in a head cache of flops, arranged as
two word slots, with a top pointer, a count of entries present, and a pointer
to the bottom word. Pushes and pops work on the top of the cache at one entry
a cycle, and the SRAM only ever exchanges whole words with the bottom of the
cache.

.. list-table::
   :header-rows: 1

   * - operation
     - when
     - effect
   * - push
     - ``free_valid`` sampled, no pop in the same cycle
     - the cell is written at the top of the cache
   * - pop
     - ``init_done``, a grant credit left, and the cache not empty or a push
       in the same cycle
     - ``grant_valid`` and ``grant_cell`` at the next edge
   * - push and pop together
     - both in one cycle
     - the pushed cell goes straight to ``grant_cell`` and the cache is
       unchanged
   * - spill
     - the cache holds 8 entries and no fill is in flight
     - the bottom word is written to the SRAM at the stack pointer
   * - fill
     - the cache holds 2 entries or fewer, the SRAM is not empty and no fill
       is in flight
     - the word below the stack pointer is read and lands in the cache one
       cycle after the SRAM samples the read

Eight entries are enough, so a push is never refused. A full cache spills in
the same cycle even if a push comes, which leaves at most 5 entries. A fill
starts only with 2 entries or fewer and no spill or fill starts while its word
is in flight, so with a push in each of those two cycles at most 4 entries are
present when the word lands, and the count reaches 8 at most. A spill never
finds the SRAM full, because 8 cached cells leave at most 248 in the SRAM.

The cache also keeps up with one pop per cycle. A fill starts when the count
falls to 2, one entry remains for the pop in the cycle the word is in flight,
and the word lands in time for the pop after that. Grants are limited by
credits as well. The bank starts with ``GRANT_DEPTH`` grant credits, sends one
grant per credit while it has a free cell, and gets one credit back on each
``grant_credit`` pulse.

Initialization
--------------

Cycles here are counted from edge 0, the first edge at which the bank samples
``rst_n`` high. The stack pointer counts the initialization writes. From edge
1 to edge 64 the free-list SRAM is written with word ``w`` holding cells
``4w+3``, ``4w+2``, ``4w+1`` and ``4w`` (from bit 31 down), and then the stack
holds all 256 cells.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - ``rst_n`` sampled high, the bank leaves reset
   * - 1
     - first request taken by the input registers, first free-list word written
   * - 64
     - last free-list word written, ``init_done`` high
   * - 65
     - first fill read sampled by the free-list SRAM
   * - 66
     - four cells in the head cache
   * - 67
     - first ``grant_valid``

A request at the ports sampled at edge 0 or earlier is dropped, so no port
takes a transfer while the bank is in reset. Reads of cells and link entries
work from edge 1, during initialization too. Reset clears the staging slots,
the owed credits, the acknowledgment sequence, the free list and the grant
credits. It does not clear the cell or link SRAMs. Wide data registers (the
write data and link input registers, the slot contents, ``rd_data``,
``link_rd_data`` and the head cache entries) have no reset, because a valid or
count register always qualifies them.

Rules for the top
-----------------

The bank relies on these rules. The unit testbench follows them, and the top's
testbench must check them at the bank ports.

* The beats of a cell come lane 0 first, with ``wr_link``, and then lane 1 with
  ``wr_end``. A lane-0 beat with ``wr_end`` is a cell of lane 0 alone. The next
  cell starts only after ``wr_end``.
* A beat is sent only with a write credit.
* A cell's data and link entry are read only after its ``cell_ack``.
* A cell is freed only after it was granted, and after its ``cell_ack`` if it
  was written. Nothing is freed before ``init_done``.
* ``grant_credit`` pulses once for each grant taken from the grant queue.

Example
-------

The top writes cell 17 with both lanes while it reads lane 0 of cell 5. Edge
``E`` is the edge at which the lane-0 beat of cell 17 is in the input register.

.. list-table::
   :header-rows: 1

   * - edge
     - input register
     - staging and SRAMs in the following cycle
     - outputs after the edge
   * - ``E``
     - lane-0 beat of cell 17 with its link entry
     - the beat goes to slot 0
     -
   * - ``E+1``
     - lane-1 beat of cell 17, read of cell 5 lane 0
     - lane 0 is read, so the lane-0 write waits. The link entry of cell 17
       is written. The lane-1 beat goes to slot 1.
     -
   * - ``E+2``
     -
     - lane 0 writes cell 17 from slot 0, lane 1 writes it from slot 1
     -
   * - ``E+3``
     -
     - both slots are free, two credits are owed
     - ``rd_data`` holds cell 5 lane 0
   * - ``E+4``
     -
     -
     - ``cell_ack`` for cell 17, ``wr_credit``
   * - ``E+5``
     -
     -
     - ``wr_credit``

Verification
------------

The unit testbench ``tb/unit/reasm_buf_tb.sv`` acts as the top. It takes
grants into a grant queue of ``GRANT_DEPTH``, writes cells of one or two lanes
under write credits, and runs random beat and link reads on both lanes in
phases of different read load, some of which starve a lane for hundreds of
cycles. Every acknowledged cell is read back whole and then freed. The
testbench checks the read latency on every read, the order of ``cell_ack``
against the write order and the SRAM contents at each acknowledgment, the
write and grant credit counts, unique grants, the initialization edges, and,
in every cycle, that the 256 cells are all accounted for between the stack,
the head cache, a grant or push in flight and the cells the testbench holds.
It resets the bank in mid-traffic with beats staged, checks that a read
sampled at the release edge is ignored and that a read and a link read at the
first edge after it return the stored data, and at the end gathers all 256
cells from the grants and frees them again. It is built with::

    verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal \
      rtl/reasm_pkg.sv rtl/common/reasm_clock_gate.sv \
      rtl/common/reasm_sram_256x128.sv rtl/common/reasm_sram_256x32.sv \
      rtl/buf/*.sv tb/models/*.sv tb/unit/reasm_buf_tb.sv \
      --top-module reasm_buf_tb

and prints ``PASS reasm_buf_tb`` and a few ``FIGURE`` lines (maximum
acknowledgment latency, staging occupancy, push and pop meetings, spills and
fills). On a failure it stops with ``FAIL`` and an error count and exits
non-zero. The installed Verilator stops a build on lint warnings, hence
``-Wno-fatal``.

Size
----

Cell counts are from Yosys with ``read_slang``, mapped to the ASAP7 RVT
library at the slow corner, with the SRAMs as black boxes. They are before
placement, so buffering and timing repair will add to them.

.. list-table::
   :header-rows: 1

   * - ``STAGE_BEATS``
     - cells
     - flip-flops
     - clock gates
   * - 4
     - 4,524
     - 1,991
     - 6
   * - 5
     - 5,450
     - 2,306
     - 7
   * - 6
     - 5,830
     - 2,622
     - 8
   * - 7
     - 6,801
     - 2,939
     - 9

Each staging slot costs about 316 flip-flops and a 256-bit one-hot select
input on each lane, which is why ``STAGE_BEATS`` moves the size most.
