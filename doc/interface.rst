dryas-reasm interface
=====================

This page gives what is seen at the ports and registers of ``reasm_top``,
fully enough to verify the block from. Cycles are ``clk`` cycles unless an
``axi_clk`` edge is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 1.0 GHz (100 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - south
     - reset of the ``clk`` domain, active low, asynchronous assertion
   * - ``axi_rst_n``
     - in
     - 1
     - south
     - reset of the AXI domain and the divider, active low
   * - ``axi_clk_out``
     - out
     - 1
     - south
     - ``axi_clk`` forwarded; the AXI master's clock
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - south
     - scan controls, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 26, 26
     - south
     - scan chains
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - west
     - ingress handshake; a beat moves when both are high at a ``clk`` edge
   * - ``in_data``
     - in
     - 256
     - west
     - beat data, byte 0 in bits [255:248]
   * - ``in_sop``, ``in_eop``, ``in_empty``
     - in
     - 1, 1, 5
     - west
     - first beat, last beat, unused bytes at the low end of the last beat
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - east
     - egress handshake
   * - ``out_data``, ``out_sop``, ``out_eop``, ``out_empty``
     - out
     - 256, 1, 1, 5
     - east
     - as on the ingress
   * - ``sess_req_valid``, ``sess_req_ready``
     - out, in
     - 1, 1
     - north
     - session request handshake
   * - ``sess_req_data``
     - out
     - 104
     - north
     - IPv4 source [103:72], IPv4 destination [71:40], protocol [39:32],
       source port [31:16], destination port [15:0]
   * - ``sess_rsp_valid``
     - in
     - 1
     - north
     - one response, in request order, no ready
   * - ``sess_rsp_data``
     - in
     - 160
     - north
     - IPv6 destination [159:32], translated destination port [31:16],
       bits [15:1] unused, hit [0]
   * - ``s_axi_*``
     - 
     - 
     - south
     - AXI4-Lite slave on ``axi_clk``: ``awaddr`` and ``araddr`` 12 bits,
       ``wdata`` and ``rdata`` 32, ``wstrb`` 4, ``bresp`` and ``rresp`` 2,
       with ``awvalid``, ``awready``, ``wvalid``, ``wready``, ``bvalid``,
       ``bready``, ``arvalid``, ``arready``, ``rvalid``, ``rready``

Ingress stream
--------------

A frame is one IPv4 fragment starting at the IPv4 header in byte 0 of the
``in_sop`` beat. The block never drops a beat that it has accepted. It drops a
fragment whole, and it drops for lack of cells rather than hold ``in_ready``
low, so a buffer full of incomplete datagrams can always drain. ``in_ready``
can still fall for some cycles while a bank's staging or grant queue refills,
while the fragment queue toward the context engine is full, or while
``CONTROL.enable`` is 0 (at a frame boundary only).

``in_empty`` is read on the ``in_eop`` beat alone. A frame of one beat has
``in_sop`` and ``in_eop`` high together. A beat with ``in_sop`` high inside a
frame ends that frame and starts a new one. The frame that it ends is short
(``malformed``) unless it already holds its total length, in which case it is
a legal fragment whose padding ended early. A frame that ends before the end
of its IPv4 header is ``malformed`` at the classifier and takes no cell.

``in_ready`` is a register, gated at the port: it is low in any cycle in which
``in_sop`` is high while ``CONTROL.enable`` is 0. So the source must not
derive ``in_sop`` from ``in_ready``. Options (IHL above 5) cost no cycle.

Egress stream
-------------

Each datagram leaves as one frame: the 40-byte IPv6 header followed by the
L4 header and data, with no gap between fragments. Datagrams leave in the
order in which they complete. Each fragment's last beat is partial (8 bytes
for a 1,480-byte fragment), and the walker reads one beat a cycle, so
``out_valid`` can fall for a cycle inside a frame. ``out_rate`` bounds the
loss.

Once ``out_valid`` is high, it stays high with its data and side signals
until the beat is taken, except at ``rst_n``.

Session lookup
--------------

The translator sends one request for each complete datagram with TCP or UDP
as its protocol and a TTL of 2 or more. At most four requests are outstanding,
answers still owed from before a reset of ``rst_n`` included. The session
block answers every request, in order, with ``sess_rsp_valid`` high for one
cycle, at any later cycle. A response with hit 0 drops the datagram as
``no_session``. The translator reserves a slot for every request it issues,
so a response is never refused. Once ``sess_req_valid`` is high, it stays
high with its data until the request is taken, except at ``rst_n``.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - bound
   * - ``in_rate``
     - accepted ingress beats per cycle while fragments of 1,480-byte payload
       are offered in every cycle
     - at least 0.98
   * - ``out_rate``
     - egress beats per cycle from the first ``out_sop`` to the last
       ``out_eop`` while datagrams of two or more 1,480-byte fragments drain
       with ``out_ready`` high
     - at least 0.98
   * - ``fragment_cycles``
     - mean cycles between accepted fragments of 4 beats offered back to back
     - at most 4.0

Resets and the first accepted transfer
--------------------------------------

Cycle 0 is the first rising ``clk`` edge at which ``rst_n`` is high after a
low. ``in_ready`` and ``sess_req_valid`` are low through edge 95 and
``in_ready`` is high from edge 96 with ``CONTROL.enable`` at 1, so the first
beat can be accepted at edge 96. ``out_valid`` is low until a datagram
completes.

``rst_n`` is synchronized at assertion too, and it must stay low for at
least three rising ``clk`` edges. With edge 1 the first rising ``clk`` edge
at which ``rst_n`` is low, ``in_ready``, ``out_valid`` and ``sess_req_valid``
are registers that take the synchronizer output at edge 3, so they are low
after edge 3, and the synchronous resets act at edge 4, so no transfer is
taken after edge 3. A read whose address is taken from edge 3 while ``rst_n``
is low returns the reset value of its register, zero for status and
counters. A low pulse of ``rst_n`` that no rising edge samples has no
effect. A frame in progress on
the egress at ``rst_n`` ends without ``out_eop``, and a session request in
progress is withdrawn. The neighbours drop them.

The session block has a reset of its own, and it answers every request that
it took. Every answer owed for a request taken before the reset acted (up to
edge 3) is discarded whenever it comes, during the reset or after it, and
counts toward the four outstanding requests until it comes. Every datagram
after the release gets its own answer. Only ``rst_n`` and ``axi_rst_n`` low
together clear the count of answers owed, so both must be low together at
power-on, and the session block must owe no answer then.

``axi_rst_n`` must stay low for at least four ``clk`` cycles, and it is
synchronized at assertion too. With edge 1 the first rising ``clk`` edge at
which ``axi_rst_n`` is low, every AXI ready output and ``bvalid`` and
``rvalid`` are low after edge 2, and the last transfer is taken at a rising
edge of ``axi_clk_out`` at or before edge 2. ``axi_clk_out`` then stands low
while ``axi_rst_n`` is low, after ending the high phase in progress. After
release, the first rising edge of ``axi_clk_out`` comes at the third rising
``clk`` edge after ``axi_rst_n`` rises. Every AXI ready output and ``bvalid`` and ``rvalid`` are low until the slave is out of
reset, and the first transfer is accepted at the third rising edge of
``axi_clk_out`` after release. A write whose response is taken at or before
edge 2 lands in its register. Any other write or read in progress when
``axi_rst_n`` falls is lost, its response never comes, and no register
changes because of it.

A reset of one domain leaves the other running. An AXI reset alone changes no
configuration and disturbs no traffic. A ``clk`` reset alone returns every
register behind the slave to its reset value, and an AXI write to such a
register while ``rst_n`` is low is answered OKAY and lost.

Registers
---------

The AXI4-Lite slave has a 12-bit address space of 32-bit registers. With
nothing in progress ``awready``, ``wready`` and ``arready`` are high. A write
address that arrives without its data, or data without its address, is taken
and held until the other half comes, as AXI4-Lite allows. ``wstrb`` is ignored
(every write is of the whole word). The slave serves one transfer at a time.
While a write is in progress (address or data taken, response not yet taken)
``arready`` is low, and while read data waits ``awready`` and ``wready`` are
low. A write counts as offered when its address and data are both offered,
so a read taken with a write's address alone returns the value before that
write. When a read and a write are both offered at one edge, both addresses
are taken at that edge, and the read is answered only after the write's
response has been taken, so it returns the written value. The write lands in
its register at the first ``clk`` edge after the ``axi_clk`` edge that takes
its response, so a write cut by ``axi_rst_n`` changes nothing. An address not
in the table answers SLVERR on read and write and changes nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5245_4153
     - constant
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - [0] ``enable``: 0 holds ``in_ready`` low from the next frame boundary.
       With enable at 0 a beat with ``in_sop`` is not taken, so a frame that
       ends at the next ``in_sop`` stays open until enable is 1
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``init_done``; [24:16] contexts in use, queued ones included
   * - 0x00C
     - ``FREE_CELLS_01``
     - RO
     - 0
     - [8:0] free cells in bank 0; [24:16] in bank 1
   * - 0x010
     - ``FREE_CELLS_23``
     - RO
     - 0
     - [8:0] free cells in bank 2; [24:16] in bank 3
   * - 0x020
     - ``PREFIX_HI``
     - RW
     - 0x0064_FF9B
     - prefix bits [95:64]
   * - 0x024
     - ``PREFIX_MID``
     - RW
     - 0
     - prefix bits [63:32]
   * - 0x028
     - ``PREFIX_LO``
     - RW
     - 0
     - prefix bits [31:0]
   * - 0x030
     - ``HASH_SEED``
     - RW
     - 0
     - seed of the set hash
   * - 0x034
     - ``AGE_TICK``
     - RW
     - 0x0800_0000
     - cycles per step of the age counter; 0 stops the counter
   * - 0x038
     - ``AGE_LIMIT``
     - RW
     - 0x0000_00C8
     - [7:0] the age past which a context is dropped
   * - 0x040 + 4n
     - ``DROPS_n``
     - RW
     - 0
     - drops of code ``n`` (0 to 7), saturating at 0xFFFF_FFFF; a write of
       any value clears it

Bits that a row does not name read as zero, and writes to them are ignored.

The code ``n`` of ``DROPS_n`` is the drop code of *dryas-reasm design plan*,
Drop codes. ``DROPS_7`` (0x05C) counts ``overlap_datagram``, one for each
context that the overlap rule of the ECO build drops. A datagram can count
more than once, because a copy that arrives after the drop opens a new context
of the same datagram. A fragment sent four times into a set with room counts
two, since the third copy opens a context and the fourth drops it. In the
frozen build ``DROPS_7`` stays at 0. The fragment that triggers a datagram
drop leaves through its own drop job and is not counted again.

Free cells counts the cells of a bank that are on its free list or in the
distribution's grant queue, not those reserved by a fragment being written.
It reads 256 for every bank once the block is idle.

A counter that is incremented in the cycle of a clear reads 1 afterwards. A
read returns the counter as it stood at the ``clk`` edge on which the read
address was taken, and an increment at that edge is not included. Writes to
``HASH_SEED`` and ``AGE_LIMIT`` take effect on the next fragment that the
classifier or the context engine sees, and ``AGE_LIMIT`` is used by the aging
scanner from its next visit. A fragment already past the classifier keeps its
set. A changed seed therefore splits datagrams in
flight.

Each write of ``PREFIX_HI``, ``PREFIX_MID`` or ``PREFIX_LO`` is a change of
its own. The translator takes a new prefix at the first ``clk`` edge, from
the second after the write lands, that follows a cycle in which no datagram whose session
request has been taken is waiting for its response, streaming or being
walked. Every datagram whose session request is taken at that edge or later
uses the new prefix, in its IPv6 source and in its L4 checksum alike. A
complete datagram whose request has not been taken yet never delays the
change, even with its request standing on the port while ``sess_req_ready``
is low, and no new request is put on the port while a change waits.

Set hash
--------

With the key ``k`` (source [87:56], destination [55:24], identification
[23:8], protocol [7:0]) and the seed ``s``::

    x   = k[87:56] ^ k[55:24] ^ {k[23:0], 8'h00} ^ s
    set = (x * 32'h9E37_79B1)[31:26]

where the product keeps its low 32 bits.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two fragments of one context back to back
     - the second sees the record that the first produced and merges into it
       while the context is open. When the first completed the context or
       dropped it (``too_many_holes``, or ``overlap_datagram`` in the ECO
       build), the second finds it queued, so it opens a new context or is
       dropped as ``table_full`` and is never an overlap
   * - a fragment inside a hole and the aging scanner on one context past
       ``AGE_LIMIT``
     - whichever the context engine issues first decides, and the order is
       free. With the fragment first, it merges and refreshes the stamp, and
       the scanner sees the new stamp. With the scan first, the context is
       dropped as ``aged``, and the fragment finds it queued, so it opens a
       new context or is dropped as ``table_full``
   * - a fragment and received data of its open context (not inside one
       hole)
     - in the frozen build the fragment is dropped alone as ``overlap``. In
       the ECO build the datagram is dropped as ``overlap_datagram``, its
       cells and the fragment's come back, and nothing of it leaves
   * - an overlapping fragment and the aging scanner on one context past
       ``AGE_LIMIT`` (ECO build)
     - whichever the context engine issues first decides, and the order is
       free. With the fragment first, the datagram is dropped as
       ``overlap_datagram`` and the scanner skips it. With the scan first,
       the datagram is dropped as ``aged``, and the fragment finds it queued,
       so it opens a new context or is dropped as ``table_full``. Either way
       the old context counts once, in ``DROPS_7`` or in ``DROPS_5``. A
       context that the fragment opens is a new one, which is dropped as
       ``aged`` in time unless the rest of the datagram is sent again
   * - a fragment and a context of its key that is complete, dropped or aged
       but not yet freed
     - in both builds the fragment skips that context and opens a new one, or
       is dropped as ``table_full``, and is never an overlap
   * - a push and a pop on one free list in one cycle
     - both take effect; the pushed cell may be the one granted
   * - a read and a write on one bank lane
     - the read wins; the write waits in the staging buffer
   * - an AXI read and write offered at one edge
     - the write first, then the read, which returns the new value
   * - a counter increment during its read
     - the read returns the count before the increment
   * - a counter increment during its clear
     - the counter reads 1
   * - a fragment in flight at ``rst_n``
     - lost with every other fragment, context, job and cell; no output
       follows from it
   * - a transfer in flight at ``axi_rst_n``
     - completed if its last handshake comes at or before edge 2 of the
       reset, otherwise lost, with no response and no register change
