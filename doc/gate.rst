dryas-reasm gate-level checks
=============================

We run two short simulations on the final netlist of every level
(``build/LEVEL/final.v``). The four-state reset run starts every flop and SRAM
output unknown, resets the level and requires that no control output is
unknown afterwards. The scan shift run pushes a pattern through every scan
chain and requires it back at ``scan_out`` after exactly the chain's length,
with the polarity that the chain's inverting stages give. Both run in Icarus
Verilog. The top is simulated flat, with the netlists of its partitions in
place of the ``reasm_buf`` and ``reasm_ctx`` cells.

Running
-------

.. list-table::
   :header-rows: 1

   * - target
     - run
   * - ``gate-reset-LEVEL``
     - four-state reset run of one level
   * - ``gate-scan-LEVEL``
     - chain trace and scan shift run of one level
   * - ``gate``
     - both runs on all three levels

``LEVEL`` is ``reasm_buf``, ``reasm_ctx`` or ``reasm_top``. The netlists are
read from ``NETLIST_DIR`` (``build`` by default) and every output goes to
``build/gate/LEVEL``. A run passes when the simulator exits with 0 and its log
ends with ``GATE RESET PASS`` or ``GATE SCAN PASS``. A missing netlist, a
compile error or a chain that can't be traced fails the target. Icarus runs
on one thread.

Cell models
-----------

The PDK ships Verilog models of its RVT cells only. ``tb/gate/cells.tcl``
reads them from the platform directory and writes ``build/gate/cells.v``, in
which the same bodies are compiled again under the LVT and SLVT names, because
the three thresholds share their functions. Flops start unknown because the
kit's UDPs have no initial value. The SRAMs and the clock gate use the
project's own models in ``tb/models``, whose read data also starts unknown.

Every flop output gets a 10 ps delay in ``cells.v``. The models have no cell
delays, but each clock buffer still costs a delta cycle, so without the delay
a flop near the root of a built clock tree can change before a flop further
down samples. In a scan chain that shows as a lost bit that the silicon would
not have.

Four-state reset run
--------------------

``rst_n`` (and at the top ``axi_rst_n``) is low from time 0 for 32 ``clk``
cycles at 1.0 ns. The longest path from ``rst_n`` to a synchronous reset is
the synchronizer, the top's reset register and the partition's input register,
so 32 cycles leave a wide margin. Both resets are released together a quarter
period after an edge, as *dryas-reasm interface*, Resets and the first
accepted transfer, allows. The run then idles for 300 cycles at the top and
200 in a partition, long enough for ``in_ready`` and every ``init_done`` to
rise. Outputs are sampled at every falling ``clk`` edge from the release on.

Inputs stay at rest. Every valid is low, every ready is high, and the data
that a low valid qualifies is unknown, so an input that leaks past its valid
shows as well. ``scan_en`` and ``test_mode`` are 0 and ``scan_in`` is unknown.
In a partition ``age_limit`` is 0xC8 and ``age_now`` is 0, which is what the
top sends after reset.

A control output must be known in every sample. A data output must be known
whenever its valid is high or unknown.

.. list-table::
   :header-rows: 1

   * - level
     - control outputs
     - data outputs, under their valid
     - not checked
   * - ``reasm_top``
     - ``axi_clk_out``, ``in_ready``, ``out_valid``, ``sess_req_valid``,
       ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready``, ``s_axi_rvalid``
     - ``out_data``, ``out_sop``, ``out_eop`` and ``out_empty`` under
       ``out_valid``, ``sess_req_data`` under ``sess_req_valid``,
       ``s_axi_bresp`` under ``s_axi_bvalid``, ``s_axi_rdata`` and
       ``s_axi_rresp`` under ``s_axi_rvalid``
     - ``scan_out``
   * - ``reasm_buf``
     - ``grant_valid``, ``wr_credit``, ``cell_ack``, ``init_done``
     - ``grant_cell`` under ``grant_valid``
     - ``rd_data``, ``link_rd_data``, ``scan_out``
   * - ``reasm_ctx``
     - ``frag_credit``, ``drop_valid``, ``job_valid``, ``desc_valid``,
       ``contexts_used``, ``init_done``
     - ``drop_code`` under ``drop_valid``, the ``job_*`` fields under
       ``job_valid``, the ``desc_*`` fields under ``desc_valid``
     - ``scan_out``

``scan_out`` follows the last flop of a chain, which may hold data without a
reset, and it means something only while shifting. The bank's ``rd_data`` and
``link_rd_data`` have no valid of their own. They return two edges after a
read request, and the idle run makes none. ``contexts_used`` is a count, but
status reads it, so we treat it as control.

A failure prints the output, its value and the time of its first unknown
sample, for example::

    GATE RESET FAIL: init_done is x at 32.00 ns

Scan shift run
--------------

``tb/gate/chains.tcl`` reads the netlists and traces every chain backwards,
from ``scan_out[b]`` to the ``scan_in`` bit that feeds it. The trace steps from
a scan flop's ``QN`` to its ``SI``, through buffers, the platform's hold
delay cells (``HB*xp67``, buffers in function), lockup latches (``DLL*``,
from ``Q`` to ``D``, no shift stage) and inverters, through
``assign`` aliases, and at the top into a partition's netlist from its
``scan_out`` pin to its ``scan_in`` pin. The chain length is the number of scan
flops passed. Every ``SDFH`` flop and every inverter is an inverting stage, so
a chain returns the pattern inverted when their count is odd. The trace fails
when a chain ends on another ``scan_in`` bit, meets a net with no driver or
with two, meets an unconnected ``SI`` or a cell that is not a scan flop, lockup
latch, buffer or inverter, loops, or leaves a scan flop on no chain or on two. The
synchronizer flops (``DFFASRHQN``) are not scan flops and are not counted.

The testbench then holds ``scan_en`` and ``test_mode`` at 1 and the resets
inactive, leaves every functional input unconnected and shifts at 100 MHz.
Every chain gets the same 32-bit pattern (0011 0101, then a one walking
through zeros and a zero walking through ones), rotated by the chain's bit
number so that two chains of equal length can't stand in for each other. All
chains shift together. Bit ``i`` is driven in cycle ``i`` and must appear at
``scan_out[b]`` in cycle ``i + L``, where ``L`` is the traced length, with the
traced polarity. All 32 samples of every chain must match, and an unknown
never does. A chain of 980 flops, for example, must return bit 0 in cycle 980.

These are the chains of netlists written from the placed databases.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops per chain
     - polarity
   * - ``reasm_buf``
     - 0 to 2
     - 980, 980, 979
     - true, true, inverted
   * - ``reasm_ctx``
     - 0 to 5
     - 927 (chains 0 to 4), 923
     - inverted
   * - ``reasm_top``
     - 0 to 11, through ``u_buf0`` to ``u_buf3`` in turn
     - as ``reasm_buf``
     - as ``reasm_buf``
   * - ``reasm_top``
     - 12 to 17, through ``u_ctx``
     - as ``reasm_ctx``
     - inverted
   * - ``reasm_top``
     - 18 to 25, the top's own
     - 1,466 (chains 18 to 24), 1,461
     - true, chain 25 inverted

The top holds 29,037 scan flops in all, 11,723 of them its own. No chain
contains a buffer or inverter yet.

On the partitions' final netlists (runs 43 and 44), hold repair has put
delay cells on scan links. Both partitions' reset and scan runs pass there:
the bank's chains hold 980, 980 and 979 flops (true, true, inverted), the
context engine's 924 (chains 0 to 4) and 922, all true. The top has no
final netlist yet (*First top route* in ``runs/``).

Runs so far
-----------

No final netlist exists yet, so every run was made on netlists written from
``build/LEVEL/place.odb`` with OpenROAD's ``write_verilog``.

.. list-table::
   :header-rows: 1

   * - run
     - netlist of ``reasm_ctx`` as written
     - with four ``reasm_ctx`` nets renamed
     - wall time, renamed
   * - ``gate-reset-reasm_buf``
     - pass
     - pass
     - 7 s, with the cell library
   * - ``gate-scan-reasm_buf``
     - pass
     - pass
     - 23 s
   * - ``gate-reset-reasm_ctx``
     - pass
     - pass
     - 17 s
   * - ``gate-scan-reasm_ctx``
     - fail, trace of chain 2
     - pass
     - 36 s
   * - ``gate-reset-reasm_top``
     - pass
     - pass
     - 78 s
   * - ``gate-scan-reasm_top``
     - fail, trace of chain 14
     - pass
     - 285 s, 1 GB

``reasm_buf`` has no such net, so its two columns are the same run.

The ``reasm_ctx`` netlist as written fails the trace with::

    GATE SCAN FAIL: scan_out[2]: net scan_out[2] has 2 drivers (assign {scan_out[2]7102}, {u_bitmap/used[957]$_SDFF_PN0_} QN)

In the database the port ``scan_out[2]`` sits on the output buffer's net
``scan_out[2]7102``, while the last flop of the chain drives an internal net
that kept the name ``scan_out[2]``. ``write_verilog`` prints that name without
escaping, so in Verilog it is the port bit itself and the flop's output is
shorted through two buffers to its own copy. The same holds for
``scan_out[3]`` to ``scan_out[5]``. In simulation the loop stays unknown, and
without the trace chains 2 to 5 of ``reasm_ctx`` (14 to 17 at the top) return
``x``. When every net that carries a port's name but is not on that port is
renamed before ``write_verilog``, the trace and all six chains pass. If the
final netlist is written the same way, the scan check will fail on it until
the flow renames such nets first.

Checks seen to fail
-------------------

Each check was run once on a netlist spoiled on purpose.

.. list-table::
   :header-rows: 1

   * - netlist change
     - target
     - printed
   * - in ``reasm_buf``, the inverter that carries the buffered ``rst_n_q``
       into the free list's reset logic (``u_free/_1122_``) takes a constant 1
     - ``gate-reset-reasm_buf``
     - ``init_done is x at 32.00 ns``, ``grant_valid is x at 34.00 ns``,
       ``grant_cell is xx at 34.00 ns``, ``3 outputs unknown after reset``
   * - in ``reasm_buf``, the ``SI`` pins of ``free_cell_q[0]`` and the next
       flop on its chain swapped
     - ``gate-scan-reasm_buf``
     - ``1 of 2939 scan flops are on no chain, first free_cell_q[0]$_DFF_P_``
   * - the same netlist, simulated with the good netlist's chain lengths
     - scan testbench alone
     - ``chain 2, bit 0 of the pattern after 979 cycles: scan_out 1,
       expected 0``
   * - in ``reasm_buf``, ``SI`` of ``free_cell_q[0]`` left unconnected
     - ``gate-scan-reasm_buf``
     - ``an input of free_cell_q[0]$_DFF_P_ is unconnected``, and ``scan_out
       x`` on chain 2 in the testbench alone
   * - good ``reasm_buf`` netlist, chain 0 given one flop too many and chain 1
       the wrong polarity
     - scan testbench alone
     - ``chain 0, bit 1 of the pattern after 982 cycles``, ``chain 1, bit 0
       of the pattern after 980 cycles``

A first try at the reset fault tied the reset input of the ``grant_valid``
flop's reset gate to 1, and the run passed. That flop's data comes only from
flops that are reset, so it was known again before the release.

Limits
------

* Cells have no delay, so the runs say nothing about timing. Transfers from
  ``clk`` to ``axi_clk`` race in the functional run, because the divider's
  output changes with the same 10 ps as every other flop.
* Checking starts at the release. A flop whose own reset is missing but
  whose data comes from reset flops is known again by then and is not seen.
* Only the shift is simulated. Capture cycles with ``scan_en`` low are not.
* The bank's read data outputs are not checked, because the idle run reads
  nothing.
