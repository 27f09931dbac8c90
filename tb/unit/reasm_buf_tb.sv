// Unit testbench of the cell buffer bank
module reasm_buf_tb;
  import reasm_pkg::*;

  localparam int TRAFFIC_CYCLES = 20000;
  localparam int PHASE_CYCLES = 400;

  // Bench edges from driving a request to sampling its data, and from the
  // reset release to the first sight of init_done and of a grant
  localparam int READ_EDGES = 4;
  localparam int INIT_DONE_EDGES = 65;
  localparam int FIRST_GRANT_EDGES = 68;

  typedef struct {
    int             due;
    int             cell_index;
    int             part;
    bit             check;
    logic [255:0]   data;
  } expect_t;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              grant_valid;
  logic [7:0]        grant_cell;
  logic              grant_credit = 1'b0;
  logic              wr_valid = 1'b0;
  logic [7:0]        wr_cell = '0;
  logic              wr_lane = 1'b0;
  logic              wr_end = 1'b0;
  logic [255:0]      wr_data = '0;
  logic [31:0]       wr_link = '0;
  logic              wr_credit;
  logic              cell_ack;
  logic              rd_valid = 1'b0;
  logic [7:0]        rd_cell = '0;
  logic              rd_lane = 1'b0;
  logic [255:0]      rd_data;
  logic              link_rd_valid = 1'b0;
  logic [7:0]        link_rd_cell = '0;
  logic [31:0]       link_rd_data;
  logic              free_valid = 1'b0;
  logic [7:0]        free_cell = '0;
  logic              init_done;
  logic [2:0]        scan_out;

  reasm_buf dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(3'b000),
    .scan_out(scan_out),
    .grant_valid(grant_valid),
    .grant_cell(grant_cell),
    .grant_credit(grant_credit),
    .wr_valid(wr_valid),
    .wr_cell(wr_cell),
    .wr_lane(wr_lane),
    .wr_end(wr_end),
    .wr_data(wr_data),
    .wr_link(wr_link),
    .wr_credit(wr_credit),
    .cell_ack(cell_ack),
    .rd_valid(rd_valid),
    .rd_cell(rd_cell),
    .rd_lane(rd_lane),
    .rd_data(rd_data),
    .link_rd_valid(link_rd_valid),
    .link_rd_cell(link_rd_cell),
    .link_rd_data(link_rd_data),
    .free_valid(free_valid),
    .free_cell(free_cell),
    .init_done(init_done)
  );

  always #0.5 clk = !clk;

  // Traffic knobs, set by the sequence at falling edges
  int write_percent = 0;
  int read_percent = 0;
  int lane1_percent = 50;
  int link_percent = 0;
  int free_percent = 0;
  bit collect = 1'b0;
  bit in_reset = 1'b1;

  // Bench state
  int           errors = 0;
  int           cycle = 0;
  int           since_release = 0;
  int           wr_credits = STAGE_BEATS;
  int           grant_queue[$];
  int           ack_queue[$];
  int           stored[$];
  int           collected[$];
  expect_t      read_expect[$];
  bit           owned[256];
  bit           closed[256];
  bit           has_lane1[256];
  bit           checked[256][3];
  int           reads_in_flight[256];
  int           grants_per_cell[256];
  int           end_cycle[256];
  logic [255:0] lane_model[256][2];
  logic [31:0]  link_model[256];
  int           open_cell = -1;

  // Coverage and figures
  int cells_written = 0;
  int acks = 0;
  int beats_read = 0;
  int links_read = 0;
  int max_ack_latency = 0;
  int max_busy = 0;
  int full_cycles = 0;
  int blocked_writes = 0;
  int push_pop_meets = 0;
  int spills = 0;
  int fills = 0;

  // Reset-release probes
  int           probe_data_cell = -1;
  int           probe_link_cell = -1;
  int           probe_stale_cell = -1;
  logic [255:0] rd_data_held;

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;

    for (int i = 0; i < 8; i++)
      beat[32*i +: 32] = $urandom;
    return beat;
  endfunction

  function automatic int owned_count();
    int total = 0;

    for (int c = 0; c < 256; c++)
      total += int'(owned[c]);
    return total;
  endfunction

  function automatic bit fully_checked(int c);
    return checked[c][0] && checked[c][2] && (checked[c][1] || !has_lane1[c]);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Clear the model at a reset; every cell goes back to the bank
  task automatic forget_all();
    grant_queue.delete();
    ack_queue.delete();
    stored.delete();
    collected.delete();
    read_expect.delete();
    open_cell = -1;
    wr_credits = STAGE_BEATS;
    for (int c = 0; c < 256; c++) begin
      owned[c] = 1'b0;
      closed[c] = 1'b0;
      reads_in_flight[c] = 0;
      for (int p = 0; p < 3; p++)
        checked[c][p] = 1'b0;
    end
  endtask

  // Observe outputs as the top's registers would, then drive the next requests
  always @(posedge clk) begin
    cycle++;
    since_release++;
    wr_valid <= 1'b0;
    rd_valid <= 1'b0;
    link_rd_valid <= 1'b0;
    free_valid <= 1'b0;
    grant_credit <= 1'b0;

    if (!in_reset) begin
      // Initialization timing
      if (since_release < INIT_DONE_EDGES && init_done)
        fail($sformatf("init_done high %0d edges after release", since_release));
      if (since_release == INIT_DONE_EDGES && !init_done)
        fail("init_done low at its edge");
      if (since_release < FIRST_GRANT_EDGES && grant_valid)
        fail($sformatf("grant %0d edges after release", since_release));
      if (since_release == FIRST_GRANT_EDGES && !grant_valid)
        fail("no grant at the first grant edge");

      // Grants
      if (grant_valid) begin
        if (owned[grant_cell])
          fail($sformatf("cell %0d granted twice", grant_cell));
        owned[grant_cell] = 1'b1;
        grants_per_cell[grant_cell]++;
        grant_queue.push_back(int'(grant_cell));
        if (grant_queue.size() > GRANT_DEPTH)
          fail("grant queue overflow");
      end

      // Write credits
      if (wr_credit) begin
        wr_credits++;
        if (wr_credits > STAGE_BEATS)
          fail("more write credits than staging slots");
      end

      // Acknowledgments, checked against the SRAM contents
      if (cell_ack) begin
        if (ack_queue.size() == 0 || !closed[ack_queue[0]]) begin
          fail("acknowledgment without a complete cell");
        end else begin
          automatic int c = ack_queue.pop_front();

          acks++;
          if (cycle - end_cycle[c] > max_ack_latency)
            max_ack_latency = cycle - end_cycle[c];
          if ({dut.u_cell_sram0.u_macro.mem[c], dut.u_cell_sram1.u_macro.mem[c]} != lane_model[c][0])
            fail($sformatf("cell %0d acknowledged before lane 0 is in SRAM", c));
          if (has_lane1[c] && {dut.u_cell_sram2.u_macro.mem[c], dut.u_cell_sram3.u_macro.mem[c]} != lane_model[c][1])
            fail($sformatf("cell %0d acknowledged before lane 1 is in SRAM", c));
          if (dut.u_link_sram.u_macro.mem[c] != link_model[c])
            fail($sformatf("cell %0d acknowledged before its link entry is in SRAM", c));
          stored.push_back(c);
        end
      end

      // Read data, exactly READ_EDGES after the request
      while (read_expect.size() > 0 && read_expect[0].due == cycle) begin
        automatic expect_t e = read_expect.pop_front();
        automatic logic [255:0] seen = (e.part == 2) ? {224'b0, link_rd_data} : rd_data;

        if (e.check && seen != e.data)
          fail($sformatf("cell %0d part %0d read back wrong", e.cell_index, e.part));
        if (e.check && seen == e.data)
          checked[e.cell_index][e.part] = 1'b1;
        if (e.cell_index >= 0)
          reads_in_flight[e.cell_index]--;
      end

      // Release probes
      if (since_release == READ_EDGES - 2)
        rd_data_held = rd_data;
      if (since_release == READ_EDGES - 1 && probe_stale_cell >= 0 && rd_data != rd_data_held)
        fail("a read sampled with the reset edge was taken");

      if (since_release == 0 && probe_data_cell >= 0) begin
        rd_valid <= 1'b1;
        rd_cell <= 8'(probe_data_cell);
        rd_lane <= 1'b0;
        read_expect.push_back('{cycle + READ_EDGES, probe_data_cell, 0, 1'b1, lane_model[probe_data_cell][0]});
        reads_in_flight[probe_data_cell]++;
        link_rd_valid <= 1'b1;
        link_rd_cell <= 8'(probe_link_cell);
        read_expect.push_back('{cycle + READ_EDGES, probe_link_cell, 2, 1'b1, {224'b0, link_model[probe_link_cell]}});
        reads_in_flight[probe_link_cell]++;
      end

      // Writes
      if (wr_credits > 0 && $urandom_range(99) < write_percent) begin
        if (open_cell >= 0) begin
          lane_model[open_cell][1] = random_beat();
          wr_valid <= 1'b1;
          wr_cell <= 8'(open_cell);
          wr_lane <= 1'b1;
          wr_end <= 1'b1;
          wr_data <= lane_model[open_cell][1];
          closed[open_cell] = 1'b1;
          end_cycle[open_cell] = cycle;
          wr_credits--;
          open_cell = -1;
        end else if (grant_queue.size() > 0) begin
          automatic int c = grant_queue.pop_front();

          grant_credit <= 1'b1;
          lane_model[c][0] = random_beat();
          link_model[c] = $urandom;
          has_lane1[c] = $urandom_range(2) != 0;
          closed[c] = !has_lane1[c];
          end_cycle[c] = cycle;
          for (int p = 0; p < 3; p++)
            checked[c][p] = 1'b0;
          wr_valid <= 1'b1;
          wr_cell <= 8'(c);
          wr_lane <= 1'b0;
          wr_end <= !has_lane1[c];
          wr_data <= lane_model[c][0];
          wr_link <= link_model[c];
          ack_queue.push_back(c);
          cells_written++;
          wr_credits--;
          if (has_lane1[c])
            open_cell = c;
        end
      end

      // Grants taken without writing, to gather every cell
      if (collect && grant_queue.size() > 0) begin
        grant_credit <= 1'b1;
        collected.push_back(grant_queue.pop_front());
      end

      // Beat reads on either lane, checked when the cell holds known data
      if (since_release > 0 && $urandom_range(99) < read_percent) begin
        automatic int lane = ($urandom_range(99) < lane1_percent) ? 1 : 0;
        automatic int c = (stored.size() > 0) ? stored[$urandom_range(stored.size() - 1)] : -1;
        automatic bit known = c >= 0 && (lane == 0 || has_lane1[c]);
        automatic int address = (c >= 0) ? c : int'($urandom_range(255));

        rd_valid <= 1'b1;
        rd_cell <= 8'(address);
        rd_lane <= 1'(lane);
        read_expect.push_back('{cycle + READ_EDGES, c, lane, known, known ? lane_model[c][lane] : '0});
        if (c >= 0)
          reads_in_flight[c]++;
        beats_read++;
      end

      // Link reads
      if (since_release > 0 && stored.size() > 0 && $urandom_range(99) < link_percent) begin
        automatic int c = stored[$urandom_range(stored.size() - 1)];

        link_rd_valid <= 1'b1;
        link_rd_cell <= 8'(c);
        read_expect.push_back('{cycle + READ_EDGES, c, 2, 1'b1, {224'b0, link_model[c]}});
        reads_in_flight[c]++;
        links_read++;
      end

      // Frees of cells that have been read back whole
      if ($urandom_range(99) < free_percent) begin
        for (int i = 0; i < stored.size(); i++) begin
          automatic int c = stored[i];

          if (fully_checked(c) && reads_in_flight[c] == 0) begin
            stored.delete(i);
            owned[c] = 1'b0;
            free_valid <= 1'b1;
            free_cell <= 8'(c);
            break;
          end
        end
      end
    end
  end

  // Cell count: every cell is in the bank, in flight or held by the bench
  always @(negedge clk) begin
    if (!in_reset && since_release > INIT_DONE_EDGES) begin
      automatic int in_bank = 4 * int'(dut.u_free.depth) + int'(dut.u_free.count) + (dut.u_free.filling ? 4 : 0);
      automatic int in_flight = int'(dut.u_free.grant_valid) + int'(dut.free_valid_q) + int'(free_valid);
      automatic int busy = $countones(dut.u_stage.busy);

      if (in_bank + in_flight + owned_count() != 256)
        fail($sformatf("cell count %0d in bank, %0d in flight, %0d held", in_bank, in_flight, owned_count()));
      if (dut.wr_valid_q && busy == STAGE_BEATS)
        fail("beat arrived with every staging slot busy");
      if (busy > max_busy)
        max_busy = busy;
      if (busy == STAGE_BEATS)
        full_cycles++;
      if ((dut.u_stage.lane_head_valid & dut.u_stage.lane_read) != 2'b00)
        blocked_writes++;
      if (dut.u_free.pop && dut.u_free.push_valid)
        push_pop_meets++;
      if (dut.u_free.spill)
        spills++;
      if (dut.u_free.fill)
        fills++;
    end
  end

  // A stalled run fails instead of hanging
  initial begin
    #(100 * TRAFFIC_CYCLES);
    fail($sformatf("watchdog: %0d queued acks, %0d stored, %0d gathered, open cell %0d, %0d write credits",
                   ack_queue.size(), stored.size(), collected.size(), open_cell, wr_credits));
    $fatal(1, "FAIL reasm_buf_tb with %0d errors", errors);
  end

  task automatic release_reset();
    @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    since_release = -1;
  endtask

  task automatic run_traffic(int cycles);
    for (int n = 0; n < cycles; n += PHASE_CYCLES) begin
      @(negedge clk);
      write_percent = 40 + int'($urandom_range(60));
      read_percent = int'($urandom_range(4)) * 25;
      lane1_percent = int'($urandom_range(4)) * 25;
      link_percent = int'($urandom_range(3)) * 30;
      free_percent = 30 + int'($urandom_range(70));
      repeat (PHASE_CYCLES) @(negedge clk);
    end
  endtask

  task automatic stop_traffic();
    write_percent = 0;
    read_percent = 0;
    link_percent = 0;
    free_percent = 0;
  endtask

  initial begin
    // Reset and initialization
    forget_all();
    repeat (5) @(negedge clk);
    release_reset();
    repeat (FIRST_GRANT_EDGES + 2) @(negedge clk);

    run_traffic(TRAFFIC_CYCLES);

    // Reset in mid-traffic, with beats staged and two cells known in SRAM
    write_percent = 100;
    read_percent = 100;
    lane1_percent = 50;
    link_percent = 60;
    free_percent = 50;
    wait (stored.size() >= 2 && $countones(dut.u_stage.busy) >= 2);
    @(negedge clk);
    probe_data_cell = stored[0];
    probe_link_cell = stored[1];
    probe_stale_cell = stored[1];
    rst_n = 1'b0;
    in_reset = 1'b1;
    stop_traffic();
    repeat (3) @(negedge clk);

    // A read driven to meet the release edge must be ignored
    forget_all();
    @(negedge clk);
    rd_valid = 1'b1;
    rd_cell = 8'(probe_stale_cell);
    rd_lane = 1'b0;
    rst_n = 1'b1;
    in_reset = 1'b0;
    since_release = -1;
    repeat (FIRST_GRANT_EDGES + 2) @(negedge clk);
    probe_data_cell = -1;

    run_traffic(TRAFFIC_CYCLES);

    // Drain, then gather every cell from the grants
    @(negedge clk);
    write_percent = 100;
    read_percent = 60;
    lane1_percent = 50;
    link_percent = 60;
    free_percent = 0;
    do
      @(negedge clk);
    while (open_cell >= 0);
    write_percent = 0;
    wait (ack_queue.size() == 0);
    free_percent = 100;
    wait (stored.size() == 0);
    stop_traffic();
    collect = 1'b1;
    wait (collected.size() == 256);
    repeat (10) @(negedge clk);
    if (4 * int'(dut.u_free.depth) + int'(dut.u_free.count) != 0 || grant_valid)
      fail("the bank still holds cells after all 256 were granted");
    collected.sort();
    foreach (collected[i]) begin
      if (collected[i] != i)
        fail($sformatf("cell %0d missing from the gathered set", i));
    end

    // Free every cell again and let the grant queue refill
    collect = 1'b0;
    foreach (collected[i]) begin
      @(negedge clk);
      free_valid = 1'b1;
      free_cell = 8'(collected[i]);
      owned[collected[i]] = 1'b0;
    end
    @(negedge clk);
    free_valid = 1'b0;
    repeat (40) @(negedge clk);
    if (grant_queue.size() != GRANT_DEPTH)
      fail("grant queue not refilled after all cells were freed");
    if (wr_credits != STAGE_BEATS)
      fail("write credits not all returned");
    if (read_expect.size() != 0)
      fail("reads still outstanding");
    for (int c = 0; c < 256; c++) begin
      if (grants_per_cell[c] < 2)
        fail($sformatf("cell %0d granted only %0d times", c, grants_per_cell[c]));
    end

    $display("FIGURE stage_beats %0d", STAGE_BEATS);
    $display("FIGURE cells_written %0d", cells_written);
    $display("FIGURE cells_acknowledged %0d", acks);
    $display("FIGURE beats_read %0d", beats_read);
    $display("FIGURE links_read %0d", links_read);
    $display("FIGURE max_ack_latency %0d", max_ack_latency);
    $display("FIGURE max_busy_slots %0d", max_busy);
    $display("FIGURE staging_full_cycles %0d", full_cycles);
    $display("FIGURE blocked_write_cycles %0d", blocked_writes);
    $display("FIGURE push_pop_meets %0d", push_pop_meets);
    $display("FIGURE spills %0d", spills);
    $display("FIGURE fills %0d", fills);
    if (errors == 0)
      $display("PASS reasm_buf_tb");
    else
      $fatal(1, "FAIL reasm_buf_tb with %0d errors", errors);
    $finish;
  end

endmodule
