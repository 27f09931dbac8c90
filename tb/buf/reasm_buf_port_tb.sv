// Port-level testbench of the cell buffer bank
module reasm_buf_port_tb;

  // Sizes typed in rather than imported from the package
  localparam int STAGE_BEATS = 7;
  localparam int GRANT_DEPTH = 8;
  localparam int CELLS = 256;
  localparam int SEQUENCES = 512;

  // Edges counted from the first edge at which the bank sees rst_n high
  localparam int INIT_DONE_EDGE = 64;
  localparam int CACHE_READY_EDGE = 66;

  localparam int ERROR_LIMIT = 5;

  typedef struct {
    bit           rst_n;
    bit           wr_valid;
    int           wr_cell;
    bit           wr_lane;
    bit           wr_end;
    logic [255:0] wr_data;
    logic [31:0]  wr_link;
    bit           rd_valid;
    int           rd_cell;
    bit           rd_lane;
    bit           link_valid;
    int           link_cell;
    bit           free_valid;
    int           free_cell;
    bit           grant_credit;
  } request_t;

  typedef struct {
    int           number;
    int           cell_index;
    bit           lane;
    logic [255:0] data;
    logic [31:0]  link;
    bit           data_pending;
    bit           link_pending;
  } staged_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         grant_valid;
  logic [7:0]   grant_cell;
  logic         grant_credit = 1'b0;
  logic         wr_valid = 1'b0;
  logic [7:0]   wr_cell = '0;
  logic         wr_lane = 1'b0;
  logic         wr_end = 1'b0;
  logic [255:0] wr_data = '0;
  logic [31:0]  wr_link = '0;
  logic         wr_credit;
  logic         cell_ack;
  logic         rd_valid = 1'b0;
  logic [7:0]   rd_cell = '0;
  logic         rd_lane = 1'b0;
  logic [255:0] rd_data;
  logic         link_rd_valid = 1'b0;
  logic [7:0]   link_rd_cell = '0;
  logic [31:0]  link_rd_data;
  logic         free_valid = 1'b0;
  logic [7:0]   free_cell = '0;
  logic         init_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]   scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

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

  real   period_ns;
  int    cycle = 0;
  int    errors = 0;
  int    watchdog_cycles = 20000;
  string test_name;
  event  tick;

  // Generator

  logic [63:0] random_state;

  function automatic void seed_random(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;

    for (int i = 0; i < 8; i++)
      beat[32*i +: 32] = random_word();
    return beat;
  endfunction

  // Reporting

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s after %0d errors", test_name, errors);
      $fatal(1, "stopped at the error limit");
    end
  endfunction

  // Reference model of the bank, holding the values of the last edge

  bit           model_live = 1'b0;
  bit           reset_seen = 1'b0;
  int           age = 0;
  request_t     taken;
  staged_t      staged[$];
  int           owed = 0;
  int           closed_sequence = 0;
  int           ack_sequence = 0;
  bit           return_valid = 1'b0;
  bit           return_known = 1'b0;
  logic [255:0] return_value;
  bit           link_return_valid = 1'b0;
  bit           link_return_known = 1'b0;
  logic [31:0]  link_return_value;
  int           stack[$];
  int           grant_credits = GRANT_DEPTH;

  bit           expect_grant_valid = 1'b0;
  int           expect_grant_cell = 0;
  bit           expect_credit = 1'b0;
  bit           expect_ack = 1'b0;
  bit           expect_init_done = 1'b0;
  bit           expect_rd_known = 1'b0;
  logic [255:0] expect_rd_data;
  bit           expect_link_known = 1'b0;
  bit           rd_fresh = 1'b0;
  bit           link_fresh = 1'b0;
  logic [31:0]  expect_link_data;

  logic [255:0] lane_word [2][CELLS];
  bit           lane_known [2][CELLS];
  logic [31:0]  link_word [CELLS];
  bit           link_known [CELLS];

  // Figures
  int max_staged = 0;
  int full_cycles = 0;
  int beats_sent = 0;
  int cells_acknowledged = 0;
  int reads_checked = 0;
  int links_checked = 0;
  int out_of_slot_order = 0;

  function automatic request_t requests_on_pins();
    request_t r;

    r.rst_n = rst_n;
    r.wr_valid = wr_valid;
    r.wr_cell = int'(wr_cell);
    r.wr_lane = wr_lane;
    r.wr_end = wr_end;
    r.wr_data = wr_data;
    r.wr_link = wr_link;
    r.rd_valid = rd_valid;
    r.rd_cell = int'(rd_cell);
    r.rd_lane = rd_lane;
    r.link_valid = link_rd_valid;
    r.link_cell = int'(link_rd_cell);
    r.free_valid = free_valid;
    r.free_cell = int'(free_cell);
    r.grant_credit = grant_credit;
    return r;
  endfunction

  function automatic request_t no_request();
    request_t r;

    r.rst_n = 1'b0;
    r.wr_valid = 1'b0;
    r.rd_valid = 1'b0;
    r.link_valid = 1'b0;
    r.free_valid = 1'b0;
    r.grant_credit = 1'b0;
    return r;
  endfunction

  function automatic bit number_staged(int number);
    foreach (staged[i]) begin
      if (staged[i].number == number)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void reset_model();
    foreach (staged[i]) begin
      if (staged[i].data_pending)
        lane_known[staged[i].lane][staged[i].cell_index] = 1'b0;
      if (staged[i].link_pending)
        link_known[staged[i].cell_index] = 1'b0;
    end
    staged.delete();
    owed = 0;
    closed_sequence = 0;
    ack_sequence = 0;
    expect_credit = 1'b0;
    expect_ack = 1'b0;
    expect_grant_valid = 1'b0;
    grant_credits = GRANT_DEPTH;
    stack.delete();
    for (int c = 0; c < CELLS; c++)
      stack.push_back(c);
  endfunction

  // One edge of the bank, from the input registers of the last edge
  function automatic void model_edge(request_t next);
    bit running = taken.rst_n;
    bit [1:0] lane_read;
    bit acknowledge;
    bit pop;
    bit cache_ready;
    int busy;
    int freed;
    int oldest_slot;

    // Read returns
    rd_fresh = return_valid;
    link_fresh = link_return_valid;
    if (return_valid) begin
      expect_rd_known = return_known;
      expect_rd_data = return_value;
    end
    if (link_return_valid) begin
      expect_link_known = link_return_known;
      expect_link_data = link_return_value;
    end
    return_valid = running && taken.rd_valid;
    if (taken.rd_valid) begin
      return_known = lane_known[taken.rd_lane][taken.rd_cell];
      return_value = lane_word[taken.rd_lane][taken.rd_cell];
    end
    link_return_valid = running && taken.link_valid;
    if (taken.link_valid) begin
      link_return_known = link_known[taken.link_cell];
      link_return_value = link_word[taken.link_cell];
    end

    if (!running) begin
      reset_model();
      reset_seen = 1'b1;
      age = 0;
    end else begin
      // Staged writes, oldest first on each lane and on the link SRAM
      lane_read[0] = taken.rd_valid && !taken.rd_lane;
      lane_read[1] = taken.rd_valid && taken.rd_lane;
      busy = staged.size();
      acknowledge = ack_sequence != closed_sequence && !number_staged(ack_sequence);

      for (int lane = 0; lane < 2; lane++) begin
        if (!lane_read[lane]) begin
          oldest_slot = -1;
          foreach (staged[i]) begin
            if (oldest_slot < 0 && staged[i].data_pending && staged[i].lane == 1'(lane))
              oldest_slot = i;
          end
          if (oldest_slot >= 0) begin
            lane_word[lane][staged[oldest_slot].cell_index] = staged[oldest_slot].data;
            lane_known[lane][staged[oldest_slot].cell_index] = 1'b1;
            staged[oldest_slot].data_pending = 1'b0;
          end
        end
      end

      if (!taken.link_valid) begin
        oldest_slot = -1;
        foreach (staged[i]) begin
          if (oldest_slot < 0 && staged[i].link_pending)
            oldest_slot = i;
        end
        if (oldest_slot >= 0) begin
          link_word[staged[oldest_slot].cell_index] = staged[oldest_slot].link;
          link_known[staged[oldest_slot].cell_index] = 1'b1;
          staged[oldest_slot].link_pending = 1'b0;
        end
      end

      freed = 0;
      for (int i = staged.size() - 1; i >= 0; i--) begin
        if (!staged[i].data_pending && !staged[i].link_pending) begin
          if (i != 0)
            out_of_slot_order++;
          staged.delete(i);
          freed++;
        end
      end

      // Arrival
      if (taken.wr_valid) begin
        if (busy == STAGE_BEATS)
          fail("a beat arrived with every staging slot busy");
        staged.push_back('{closed_sequence, taken.wr_cell, taken.wr_lane, taken.wr_data, taken.wr_link,
                           1'b1, !taken.wr_lane});
      end
      if (staged.size() > max_staged)
        max_staged = staged.size();
      if (staged.size() == STAGE_BEATS)
        full_cycles++;

      // Credits and acknowledgments
      expect_credit = owed != 0;
      owed = owed + freed - int'(owed != 0);
      expect_ack = acknowledge;
      ack_sequence = (ack_sequence + int'(acknowledge)) % SEQUENCES;
      closed_sequence = (closed_sequence + int'(taken.wr_valid && taken.wr_end)) % SEQUENCES;

      // Free list
      // The head cache holds cells from the first fill on and keeps up with a
      // pop in every cycle, so from then on only an empty stack stops a grant.
      cache_ready = age >= CACHE_READY_EDGE && stack.size() > 0;
      pop = age >= INIT_DONE_EDGE && grant_credits != 0 && (cache_ready || taken.free_valid);
      expect_grant_valid = pop;
      if (pop)
        expect_grant_cell = taken.free_valid ? taken.free_cell : stack[$];
      if (taken.free_valid && !pop)
        stack.push_back(taken.free_cell);
      if (pop && !taken.free_valid)
        void'(stack.pop_back());
      grant_credits = grant_credits - int'(pop) + int'(taken.grant_credit);
      age++;
    end

    expect_init_done = age >= INIT_DONE_EDGE;
    model_live = reset_seen;

    // Input registers
    taken = running ? next : no_request();
    taken.rst_n = next.rst_n;
  endfunction

  function automatic void check_outputs();
    if (!model_live)
      return;
    if (init_done !== expect_init_done)
      fail($sformatf("init_done %b, expected %b at edge %0d", init_done, expect_init_done, age));
    if (grant_valid !== expect_grant_valid)
      fail($sformatf("grant_valid %b, expected %b", grant_valid, expect_grant_valid));
    else if (expect_grant_valid && int'(grant_cell) != expect_grant_cell)
      fail($sformatf("grant of cell %0d, expected %0d", grant_cell, expect_grant_cell));
    if (wr_credit !== expect_credit)
      fail($sformatf("wr_credit %b, expected %b", wr_credit, expect_credit));
    if (cell_ack !== expect_ack)
      fail($sformatf("cell_ack %b, expected %b", cell_ack, expect_ack));
    if (expect_rd_known) begin
      if (rd_data !== expect_rd_data)
        fail($sformatf("rd_data %h, expected %h", rd_data, expect_rd_data));
      else if (rd_fresh)
        reads_checked++;
    end
    if (expect_link_known) begin
      if (link_rd_data !== expect_link_data)
        fail($sformatf("link_rd_data %h, expected %h", link_rd_data, expect_link_data));
      else if (link_fresh)
        links_checked++;
    end
  endfunction

  // The bench acting as the top

  // Knobs, set by the test sequences
  bit reset_request = 1'b1;
  bit reset_noise = 1'b0;
  bit new_cells = 1'b1;
  bit burst_writes = 1'b0;
  bit release_collected = 1'b0;
  int write_percent = 0;
  int two_lane_percent = 50;
  int read_percent = 0;
  int lane1_percent = 50;
  int link_percent = 0;
  int free_percent = 0;
  int collect_percent = 0;
  int hold_percent [3] = '{0, 0, 0};
  int hold_run = 4;
  int probe_cell = -1;

  // Bench state
  bit bench_live = 1'b0;
  int grant_queue[$];
  int write_credits = STAGE_BEATS;
  int ack_queue[$];
  int stored[$];
  int collected[$];
  int open_cell = -1;
  bit bursting = 1'b0;
  bit held [CELLS];
  bit unacked [CELLS];
  bit hold [3];
  int hold_left [3];

  function automatic void forget_cells();
    grant_queue.delete();
    ack_queue.delete();
    stored.delete();
    collected.delete();
    open_cell = -1;
    write_credits = STAGE_BEATS;
    bursting = 1'b0;
    for (int c = 0; c < CELLS; c++) begin
      held[c] = 1'b0;
      unacked[c] = 1'b0;
    end
  endfunction

  function automatic void observe();
    if (!bench_live)
      return;
    if (grant_valid) begin
      if (held[grant_cell])
        fail($sformatf("cell %0d granted while the bench holds it", grant_cell));
      held[grant_cell] = 1'b1;
      grant_queue.push_back(int'(grant_cell));
      if (grant_queue.size() > GRANT_DEPTH)
        fail("more grants than grant credits");
    end
    if (wr_credit) begin
      write_credits++;
      if (write_credits > STAGE_BEATS)
        fail("more write credits than staging slots");
    end
    if (cell_ack) begin
      if (ack_queue.size() == 0) begin
        fail("cell_ack with no cell written");
      end else begin
        automatic int c = ack_queue.pop_front();

        unacked[c] = 1'b0;
        stored.push_back(c);
        cells_acknowledged++;
      end
    end
  endfunction

  // A cell that no staged write will change, taken from the stored cells when possible
  function automatic int read_target();
    int c;

    if (probe_cell >= 0)
      return probe_cell;
    if (stored.size() > 0 && chance(80))
      return stored[random_below(stored.size())];
    for (int tries = 0; tries < 8; tries++) begin
      c = random_below(CELLS);
      if (!unacked[c])
        return c;
    end
    return -1;
  endfunction

  function automatic void update_holds();
    for (int i = 0; i < 3; i++) begin
      if (hold_left[i] <= 0) begin
        hold[i] = chance(hold_percent[i]);
        hold_left[i] = 1 + random_below(2 * hold_run);
      end
      hold_left[i]--;
    end
  endfunction

  function automatic void drive_noise();
    wr_valid = 1'b0;
    wr_cell = 8'(random_word());
    wr_lane = random_word() % 2 == 1;
    wr_end = random_word() % 2 == 1;
    wr_data = random_beat();
    wr_link = random_word();
    rd_valid = 1'b0;
    rd_cell = 8'(random_word());
    rd_lane = random_word() % 2 == 1;
    link_rd_valid = 1'b0;
    link_rd_cell = 8'(random_word());
    free_valid = 1'b0;
    free_cell = 8'(random_word());
    grant_credit = 1'b0;
  endfunction

  function automatic void send_beat(logic [7:0] c, bit lane, bit last, logic [255:0] data, logic [31:0] link);
    wr_valid = 1'b1;
    wr_cell = c;
    wr_lane = lane;
    wr_end = last;
    wr_data = data;
    if (!lane)
      wr_link = link;
    write_credits--;
    beats_sent++;
  endfunction

  function automatic void drive_writes();
    if (burst_writes) begin
      if (write_credits == STAGE_BEATS)
        bursting = 1'b1;
      if (write_credits == 0)
        bursting = 1'b0;
      if (!bursting)
        return;
    end
    if (write_credits == 0 || !chance(write_percent))
      return;

    if (open_cell >= 0) begin
      send_beat(8'(open_cell), 1'b1, 1'b1, random_beat(), '0);
      open_cell = -1;
    end else if (new_cells && grant_queue.size() > 0) begin
      automatic int c = grant_queue.pop_front();
      automatic bit two_lanes = chance(two_lane_percent);

      grant_credit = 1'b1;
      send_beat(8'(c), 1'b0, !two_lanes, random_beat(), random_word());
      ack_queue.push_back(c);
      unacked[c] = 1'b1;
      if (two_lanes)
        open_cell = c;
    end
  endfunction

  function automatic void drive_reads();
    int lane = -1;
    int c;

    if (hold[0] && hold[1])
      lane = random_below(2);
    else if (hold[0])
      lane = 0;
    else if (hold[1])
      lane = 1;
    else if (chance(read_percent))
      lane = chance(lane1_percent) ? 1 : 0;
    c = read_target();
    if (lane >= 0 && c >= 0) begin
      rd_valid = 1'b1;
      rd_cell = 8'(c);
      rd_lane = lane == 1;
    end

    c = read_target();
    if ((hold[2] || chance(link_percent)) && c >= 0) begin
      link_rd_valid = 1'b1;
      link_rd_cell = 8'(c);
    end
  endfunction

  function automatic void drive_frees();
    int index;

    if (release_collected && collected.size() > 0) begin
      index = random_below(collected.size());
      free_valid = 1'b1;
      free_cell = 8'(collected[index]);
      held[collected[index]] = 1'b0;
      collected.delete(index);
    end else if (stored.size() > 0 && chance(free_percent)) begin
      index = random_below(stored.size());
      free_valid = 1'b1;
      free_cell = 8'(stored[index]);
      held[stored[index]] = 1'b0;
      stored.delete(index);
    end
  endfunction

  function automatic void drive_collect();
    if (grant_credit || grant_queue.size() == 0 || !chance(collect_percent))
      return;
    grant_credit = 1'b1;
    collected.push_back(grant_queue.pop_front());
  endfunction

  function automatic void drive_requests();
    drive_noise();
    rst_n = !reset_request;
    if (reset_request) begin
      if (reset_noise) begin
        wr_valid = chance(50);
        rd_valid = chance(50);
        link_rd_valid = chance(50);
        free_valid = chance(50);
        grant_credit = chance(50);
      end
      return;
    end
    update_holds();
    drive_writes();
    drive_reads();
    drive_frees();
    drive_collect();
  endfunction

  // Clock and the one bench point of each cycle, a quarter period after the
  // rising edge: check the outputs of that edge, react as the top, then step
  // the model with the requests now on the pins.
  /* verilator lint_off ZERODLY */
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = 1'b1;
      cycle++;
      #(period_ns * 0.25 * 1ns);
      check_outputs();
      observe();
      drive_requests();
      model_edge(requests_on_pins());
      ->tick;
      #(period_ns * 0.25 * 1ns);
      clk = 1'b0;
    end
  end
  /* verilator lint_on ZERODLY */

  always @(tick) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: %s passed %0d cycles with %0d cells awaiting cell_ack, %0d stored, %0d collected",
               test_name, watchdog_cycles, ack_queue.size(), stored.size(), collected.size());
      $fatal(1, "watchdog");
    end
  end

  // Sequence steps

  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic hold_lanes(int lane0, int lane1, int link, int run);
    hold_percent = '{lane0, lane1, link};
    hold_run = run;
    for (int i = 0; i < 3; i++)
      hold_left[i] = 0;
  endtask

  task automatic quiet();
    write_percent = 0;
    read_percent = 0;
    link_percent = 0;
    free_percent = 0;
    collect_percent = 0;
    burst_writes = 1'b0;
    new_cells = 1'b1;
    release_collected = 1'b0;
    hold_lanes(0, 0, 0, 1);
  endtask

  task automatic reset_bank(int length);
    reset_request = 1'b1;
    bench_live = 1'b0;
    forget_cells();
    cycles(length);
    reset_request = 1'b0;
    bench_live = 1'b1;
  endtask

  // Wait past the first grant after a release
  task automatic wait_first_grant();
    cycles(CACHE_READY_EDGE + 6);
    if (grant_queue.size() == 0)
      fail("no grant after initialization");
  endtask

  task automatic wait_for(string what, int limit);
    int waited = 0;

    while (waited < limit) begin
      if (what == "acks" && ack_queue.size() == 0 && open_cell < 0)
        return;
      if (what == "stored" && stored.size() == 0)
        return;
      if (what == "collected" && collected.size() == CELLS)
        return;
      if (what == "released" && collected.size() == 0)
        return;
      cycles(1);
      waited++;
    end
    fail($sformatf("timed out waiting for %s", what));
  endtask

  // Bring every cell home: finish the written cells, free them, take every
  // grant until the bank is empty, then free all 256 again.
  task automatic drain();
    quiet();
    new_cells = 1'b0;
    write_percent = 100;
    read_percent = 50;
    link_percent = 50;
    wait_for("acks", 2000);
    quiet();
    free_percent = 100;
    wait_for("stored", 2000);
    collect_percent = 100;
    wait_for("collected", 2000);
    cycles(20);
    if (grant_queue.size() != 0)
      fail("a grant came after all cells were taken");
    collected.sort();
    foreach (collected[i]) begin
      if (collected[i] != i) begin
        fail($sformatf("cell %0d missing from the gathered cells", i));
        break;
      end
    end
    collect_percent = 0;
    release_collected = 1'b1;
    wait_for("released", 2000);
    release_collected = 1'b0;
    cycles(40);
    if (grant_queue.size() != GRANT_DEPTH)
      fail($sformatf("grant queue holds %0d cells after all were freed", grant_queue.size()));
    if (write_credits != STAGE_BEATS)
      fail($sformatf("%0d write credits after the drain", write_credits));
  endtask

  // Tests

  // Hold one lane or the link SRAM with reads while cells arrive back to
  // back, so the staging slots fill, then let them drain
  task automatic test_fill();
    wait_first_grant();
    for (int round = 0; round < 30; round++) begin
      quiet();
      write_percent = 100;
      two_lane_percent = (round % 3) * 50;
      free_percent = 60;
      case (round % 6)
        0: hold_lanes(100, 0, 0, 1000);
        1: hold_lanes(0, 100, 100, 1000);
        2: hold_lanes(100, 0, 100, 1000);
        3: hold_lanes(0, 0, 100, 1000);
        4: hold_lanes(0, 100, 0, 1000);
        default: hold_lanes(70, 30, 70, 6);
      endcase
      cycles(60);
      hold_lanes(0, 0, 0, 1);
      read_percent = 20;
      cycles(1 + random_below(12));
      hold_lanes(100, 0, 100, 1000);
      cycles(1 + random_below(4));
      hold_lanes(0, 0, 0, 1);
      cycles(30);
    end
    drain();
  endtask

  // Short, frequent holds on both lanes and the link SRAM, so slots free out
  // of order and new beats land below older ones
  task automatic test_order();
    wait_first_grant();
    for (int round = 0; round < 40; round++) begin
      quiet();
      write_percent = 80 + random_below(21);
      two_lane_percent = random_below(101);
      free_percent = 50;
      hold_lanes(50 + random_below(45), 20 + random_below(60), 40 + random_below(55), 1 + random_below(5));
      cycles(200);
    end
    drain();
  endtask

  // Handshakes at their limits: write bursts on all credits, a full grant
  // queue, every cell taken and freed back to back, pushes meeting pops
  task automatic test_credits();
    wait_first_grant();

    // Grant queue full, no credit returned
    cycles(30);
    if (grant_queue.size() != GRANT_DEPTH)
      fail($sformatf("grant queue holds %0d cells, expected %0d", grant_queue.size(), GRANT_DEPTH));

    // Bursts of STAGE_BEATS beats on a held lane
    for (int round = 0; round < 6; round++) begin
      quiet();
      write_percent = 100;
      burst_writes = 1'b1;
      two_lane_percent = 50;
      free_percent = 80;
      hold_lanes(round % 2 == 0 ? 100 : 0, 0, round % 3 == 0 ? 100 : 40, 8);
      cycles(80);
    end

    // Take every cell, then free and retake them at one a cycle
    quiet();
    drain();
    for (int round = 0; round < 3; round++) begin
      collect_percent = 100;
      wait_for("collected", 2000);
      collect_percent = round == 1 ? 50 : 0;
      release_collected = 1'b1;
      wait_for("released", 2000);
      release_collected = 1'b0;
      collect_percent = 100;
      cycles(10);
    end
    quiet();

    // Slow grant returns with pushes in every cycle
    collect_percent = 30;
    write_percent = 100;
    free_percent = 100;
    read_percent = 50;
    cycles(400);
    drain();
  endtask

  // Resets in mid-traffic and during initialization, with requests offered
  // while the bank is in reset and at the release edge
  task automatic test_reset();
    int probe;
    int probe_lane;

    wait_first_grant();
    quiet();
    write_percent = 100;
    two_lane_percent = 100;
    free_percent = 10;
    read_percent = 30;
    link_percent = 30;
    cycles(400);

    for (int round = 0; round < 4; round++) begin
      free_percent = 0;
      hold_lanes(100, 0, 100, 1000);
      while (staged.size() < 4 || stored.size() == 0)
        cycles(1);
      probe = stored[0];
      probe_lane = round % 2;
      reset_noise = 1'b1;
      reset_request = 1'b1;
      bench_live = 1'b0;
      forget_cells();
      cycles(3 + round);
      reset_noise = 1'b0;

      // A read at the release edge is dropped, one at the first edge is taken
      quiet();
      probe_cell = probe;
      read_percent = 100;
      lane1_percent = probe_lane * 100;
      link_percent = 100;
      reset_request = 1'b0;
      bench_live = 1'b1;
      cycles(2);
      probe_cell = -1;
      read_percent = 50;
      link_percent = 50;

      // Second reset during initialization
      if (round == 2) begin
        cycles(30);
        reset_bank(2);
      end
      wait_first_grant();
      write_percent = 100;
      free_percent = 30;
      cycles(200 + random_below(200));
    end
    drain();
  endtask

  // Random mixes of all of the above
  task automatic test_random();
    wait_first_grant();
    for (int round = 0; round < 60; round++) begin
      quiet();
      write_percent = random_below(101);
      two_lane_percent = random_below(101);
      read_percent = random_below(101);
      lane1_percent = random_below(101);
      link_percent = random_below(101);
      free_percent = random_below(101);
      burst_writes = chance(20);
      if (chance(40))
        hold_lanes(random_below(101), random_below(101), random_below(101), 1 + random_below(30));
      cycles(150);
    end
    drain();
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    forget_cells();
    for (int c = 0; c < CELLS; c++) begin
      lane_known[0][c] = 1'b0;
      lane_known[1][c] = 1'b0;
      link_known[c] = 1'b0;
    end
    taken = no_request();

    reset_bank(4);
    case (test_name)
      "fill": test_fill();
      "order": test_order();
      "credits": test_credits();
      "reset": test_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE run_cycles %0d", cycle);
    $display("FIGURE beats_sent %0d", beats_sent);
    $display("FIGURE cells_acknowledged %0d", cells_acknowledged);
    $display("FIGURE reads_checked %0d", reads_checked);
    $display("FIGURE links_checked %0d", links_checked);
    $display("FIGURE max_staged %0d", max_staged);
    $display("FIGURE full_staging_cycles %0d", full_cycles);
    $display("FIGURE slots_freed_out_of_order %0d", out_of_slot_order);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s with %0d errors", test_name, errors);
    $finish;
  end

endmodule
