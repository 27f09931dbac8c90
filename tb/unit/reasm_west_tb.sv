// Unit bench of the west side: resets, divider, register slave, classifier and distribution
`timescale 1ns / 1ps

module reasm_west_tb;
  import reasm_pkg::*;

  localparam int FRAGMENT_SLOTS = 6;
  localparam int BANK_INIT_CYCLES = 72;
  localparam int CTX_INIT_CYCLES = 66;
  localparam int CTX_SERVICE = 4;
  localparam logic [31:0] HASH_FACTOR = 32'h9E37_79B1;

  // Clocks, resets and test controls
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = !clk;

  // Ingress
  logic                  in_valid = 1'b0;
  logic                  in_ready;
  logic [BEAT_W-1:0]     in_data = '0;
  logic                  in_sop = 1'b0;
  logic                  in_eop = 1'b0;
  logic [EMPTY_W-1:0]    in_empty = '0;

  // AXI
  logic [AXI_ADDR_W-1:0] s_axi_awaddr = '0;
  logic                  s_axi_awvalid = 1'b0;
  logic                  s_axi_awready;
  logic [31:0]           s_axi_wdata = '0;
  logic                  s_axi_wvalid = 1'b0;
  logic                  s_axi_wready;
  logic [1:0]            s_axi_bresp;
  logic                  s_axi_bvalid;
  logic                  s_axi_bready = 1'b0;
  logic [AXI_ADDR_W-1:0] s_axi_araddr = '0;
  logic                  s_axi_arvalid = 1'b0;
  logic                  s_axi_arready;
  logic [31:0]           s_axi_rdata;
  logic [1:0]            s_axi_rresp;
  logic                  s_axi_rvalid;
  logic                  s_axi_rready = 1'b0;

  // West side wiring, as in the top level
  logic                  axi_clk;
  logic                  axi_clk_out;
  logic                  phase;
  logic                  rst_sync_n;
  logic                  core_rst_n;
  logic [4:0]            part_rst_n;
  logic                  divider_run;
  logic                  axi_run_n;
  logic                  slave_run;
  logic                  start_time;
  logic                  start;
  logic                  init_all;
  logic                  cfg_enable;
  logic [95:0]           cfg_prefix;
  logic [31:0]           cfg_seed;
  logic [AGE_W-1:0]      cfg_age_limit;
  logic [AGE_W-1:0]      age_now;

  logic                  entry_valid;
  logic                  entry_drop;
  logic [KEY_W-1:0]      entry_key;
  logic [UNIT_W-1:0]     entry_offset;
  logic [UNIT_W-1:0]     entry_length;
  logic                  entry_mf;
  logic [7:0]            entry_tos;
  logic [7:0]            entry_ttl;
  logic [4:0]            entry_cells;
  logic                  set_valid;
  logic [SET_W-1:0]      set_index;
  logic                  slot_release;
  logic                  beat_valid;
  logic [BEAT_W-1:0]     beat_data;
  logic                  beat_first;
  logic                  beat_last;
  logic                  beat_bad;
  logic                  beat_token;
  logic [5:0]            beat_bytes;
  logic                  beat_pop;
  logic                  drop_malformed;
  logic                  drop_short;
  logic                  drop_no_resource;

  logic [BANKS-1:0]                   grant_valid = '0;
  logic [BANKS-1:0][CELL_W-1:0]       grant_cell = '0;
  logic [BANKS-1:0]                   grant_credit;
  logic [BANKS-1:0]                   wr_valid;
  logic [BANKS-1:0][CELL_W-1:0]       wr_cell;
  logic [BANKS-1:0]                   wr_lane;
  logic [BANKS-1:0]                   wr_end;
  logic [BANKS-1:0][BEAT_W-1:0]       wr_data;
  logic [BANKS-1:0][LINK_W-1:0]       wr_link;
  logic [BANKS-1:0]                   wr_credit = '0;
  logic [BANKS-1:0]                   cell_ack = '0;
  logic [BANKS-1:0]                   free_valid = '0;
  logic [BANKS-1:0][FREE_COUNT_W-1:0] free_cells;
  logic [BANKS-1:0]                   bank_init = '0;
  logic                               ctx_init = 1'b0;

  logic                  frag_valid;
  logic [SET_W-1:0]      frag_set;
  logic [KEY_W-1:0]      frag_key;
  logic [UNIT_W-1:0]     frag_offset;
  logic [LEN_W-1:0]      frag_length;
  logic                  frag_mf;
  logic [GCELL_W-1:0]    frag_first_cell;
  logic [7:0]            frag_tos;
  logic [7:0]            frag_ttl;
  logic                  frag_bad;
  logic                  frag_credit = 1'b0;
  logic                  ctx_drop_valid = 1'b0;
  logic [2:0]            ctx_drop_code = '0;
  logic                  drop_no_session = 1'b0;

  int errors = 0;

  // The translator's count of owed answers is not modelled here
  /* verilator lint_off UNUSEDSIGNAL */
  logic        session_clear;
  /* verilator lint_on UNUSEDSIGNAL */

  reasm_reset u_reset (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .rst_sync_n(rst_sync_n),
    .core_rst_n(core_rst_n),
    .part_rst_n(part_rst_n),
    .divider_run(divider_run),
    .axi_run_n(axi_run_n),
    .slave_run(slave_run),
    .session_clear(session_clear),
    .start_time(start_time)
  );

  reasm_clock_div u_clock_div (
    .clk(clk),
    .run(divider_run),
    .test_mode(test_mode),
    .axi_clk(axi_clk),
    .axi_clk_out(axi_clk_out),
    .phase(phase)
  );

  reasm_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_sync_n(rst_sync_n),
    .phase(phase),
    .divider_run(divider_run),
    .axi_clk(axi_clk),
    .axi_run_n(axi_run_n),
    .slave_run(slave_run),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wstrb(4'hF),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .init_done(init_all),
    .contexts_used(9'd0),
    .free_cells(free_cells),
    .drop_malformed(drop_malformed),
    .drop_short(drop_short),
    .drop_no_resource(drop_no_resource),
    .ctx_drop_valid(ctx_drop_valid),
    .ctx_drop_code(ctx_drop_code),
    .drop_no_session(drop_no_session),
    .cfg_enable(cfg_enable),
    .cfg_prefix(cfg_prefix),
    .cfg_seed(cfg_seed),
    .cfg_age_limit(cfg_age_limit),
    .age_now(age_now)
  );

  // Start register and partition edge registers of the top level
  logic [BANKS-1:0] bank_init_q;
  logic             ctx_init_q;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      bank_init_q <= '0;
      ctx_init_q <= 1'b0;
      init_all <= 1'b0;
    end else begin
      bank_init_q <= bank_init;
      ctx_init_q <= ctx_init;
      init_all <= (&bank_init_q) && ctx_init_q;
    end
  end

  assign start = start_time && init_all;

  reasm_classifier #(
    .FRAGMENT_SLOTS(FRAGMENT_SLOTS)
  ) u_classifier (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_empty(in_empty),
    .port_enable(rst_sync_n),
    .start(start),
    .cfg_enable(cfg_enable),
    .cfg_seed(cfg_seed),
    .entry_valid(entry_valid),
    .entry_drop(entry_drop),
    .entry_key(entry_key),
    .entry_offset(entry_offset),
    .entry_length(entry_length),
    .entry_mf(entry_mf),
    .entry_tos(entry_tos),
    .entry_ttl(entry_ttl),
    .entry_cells(entry_cells),
    .set_valid(set_valid),
    .set_index(set_index),
    .slot_release(slot_release),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_bad(beat_bad),
    .beat_token(beat_token),
    .beat_bytes(beat_bytes),
    .beat_pop(beat_pop),
    .drop_malformed(drop_malformed)
  );

  reasm_distribute #(
    .FRAGMENT_SLOTS(FRAGMENT_SLOTS)
  ) u_distribute (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .entry_valid(entry_valid),
    .entry_drop(entry_drop),
    .entry_key(entry_key),
    .entry_offset(entry_offset),
    .entry_length(entry_length),
    .entry_mf(entry_mf),
    .entry_tos(entry_tos),
    .entry_ttl(entry_ttl),
    .entry_cells(entry_cells),
    .set_valid(set_valid),
    .set_index(set_index),
    .slot_release(slot_release),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_bad(beat_bad),
    .beat_token(beat_token),
    .beat_bytes(beat_bytes),
    .beat_pop(beat_pop),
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
    .free_valid(free_valid),
    .frag_valid(frag_valid),
    .frag_set(frag_set),
    .frag_key(frag_key),
    .frag_offset(frag_offset),
    .frag_length(frag_length),
    .frag_mf(frag_mf),
    .frag_first_cell(frag_first_cell),
    .frag_tos(frag_tos),
    .frag_ttl(frag_ttl),
    .frag_bad(frag_bad),
    .frag_credit(frag_credit),
    .free_cells(free_cells),
    .drop_short(drop_short),
    .drop_no_resource(drop_no_resource)
  );

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t ns: %s", $realtime, message);
  endtask

  // -------------------------------------------------------------------------
  // Bank models: free list, grants under credit, staging with a random write
  // rate, in-order acknowledgment, and the top's edge register delays
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic [CELL_W-1:0] index;
    logic              lane;
    logic              last;
    logic [BEAT_W-1:0] data;
    logic [LINK_W-1:0] link;
  } staged_t;

  int           bank_free_list[BANKS][$];
  int           bank_grant_credits[BANKS];
  int           bank_init_count[BANKS];
  staged_t      bank_staged[BANKS][$];
  logic [BEAT_W-1:0] bank_memory[BANKS][CELLS][2];
  logic [LINK_W-1:0] bank_links[BANKS][CELLS];
  int           write_percent = 100;
  logic [2:0]   grant_delay_valid[BANKS];
  logic [2:0][CELL_W-1:0] grant_delay_cell[BANKS];
  logic [1:0]   credit_delay[BANKS];
  logic [1:0]   ack_delay[BANKS];
  logic [BANKS-1:0] grant_credit_q;
  logic [BANKS-1:0] wr_valid_q;
  staged_t      wr_q[BANKS];
  int           free_queue[BANKS][$];
  bit           walker_hold = 0;

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      // Bank input registers
      grant_credit_q[b] <= grant_credit[b];
      wr_valid_q[b] <= wr_valid[b];
      wr_q[b] <= '{index: wr_cell[b], lane: wr_lane[b], last: wr_end[b], data: wr_data[b], link: wr_link[b]};

      if (!part_rst_n[b]) begin
        bank_free_list[b].delete();
        for (int c = 0; c < CELLS; c++)
          bank_free_list[b].push_back(c);
        bank_grant_credits[b] = GRANT_DEPTH;
        bank_init_count[b] = 0;
        bank_init[b] <= 1'b0;
        bank_staged[b].delete();
        grant_delay_valid[b] = '0;
        credit_delay[b] = '0;
        ack_delay[b] = '0;
        grant_valid[b] <= 1'b0;
        wr_credit[b] <= 1'b0;
        cell_ack[b] <= 1'b0;
      end else begin
        logic pop;
        logic written;
        logic acked;

        if (bank_init_count[b] < BANK_INIT_CYCLES)
          bank_init_count[b]++;
        bank_init[b] <= bank_init_count[b] == BANK_INIT_CYCLES;

        // Grants, out register and top edge register
        if (grant_credit_q[b])
          bank_grant_credits[b]++;
        pop = bank_init_count[b] == BANK_INIT_CYCLES && bank_grant_credits[b] > 0
           && bank_free_list[b].size() > 0;
        grant_valid[b] <= grant_delay_valid[b][1];
        grant_cell[b] <= grant_delay_cell[b][1];
        grant_delay_valid[b] = {grant_delay_valid[b][1:0], pop};
        grant_delay_cell[b] = {grant_delay_cell[b][1:0], pop ? CELL_W'(bank_free_list[b][0]) : 8'h00};
        if (pop) begin
          void'(bank_free_list[b].pop_front());
          bank_grant_credits[b]--;
        end

        // Staging and writes
        if (wr_valid_q[b])
          bank_staged[b].push_back(wr_q[b]);
        written = 1'b0;
        acked = 1'b0;
        if (bank_staged[b].size() > 0 && $urandom_range(99) < write_percent) begin
          staged_t s;

          s = bank_staged[b].pop_front();
          bank_memory[b][s.index][s.lane] = s.data;
          if (!s.lane)
            bank_links[b][s.index] = s.link;
          written = 1'b1;
          acked = s.last;
        end
        if (bank_staged[b].size() > STAGE_BEATS)
          fail($sformatf("bank %0d staging overflow", b));
        wr_credit[b] <= credit_delay[b][1];
        cell_ack[b] <= ack_delay[b][1];
        credit_delay[b] = {credit_delay[b][0], written};
        ack_delay[b] = {ack_delay[b][0], acked};

        // Grant queue bound
        if (u_distribute.grant_count[b] > GRANT_DEPTH)
          fail($sformatf("bank %0d grant queue overflow", b));
      end
    end
  end

  // Walker model: returns the cells of every fragment handed to the context engine
  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      free_valid[b] <= 1'b0;
      if (!core_rst_n) begin
        free_queue[b].delete();
      end else if (!walker_hold && free_queue[b].size() > 0) begin
        int c;

        c = free_queue[b].pop_front();
        free_valid[b] <= 1'b1;
        bank_free_list[b].push_back(c);
      end
    end
  end

  // Context engine model: credits at its service rate
  // Its input register, credit register and the top's edge register delay
  // each credit by three cycles.
  int         ctx_busy = 0;
  int         ctx_queue = 0;
  int         ctx_init_count = 0;
  logic [2:0] ctx_credit_delay = '0;

  always @(posedge clk) begin
    frag_credit <= ctx_credit_delay[2];
    ctx_credit_delay = {ctx_credit_delay[1:0], 1'b0};
    if (!core_rst_n) begin
      ctx_busy = 0;
      ctx_queue = 0;
      ctx_init_count = 0;
      ctx_init <= 1'b0;
    end else begin
      if (ctx_init_count < CTX_INIT_CYCLES)
        ctx_init_count++;
      ctx_init <= ctx_init_count == CTX_INIT_CYCLES;
      if (frag_valid)
        ctx_queue++;
      if (ctx_queue > FRAG_DEPTH)
        fail("fragment queue toward the context engine overflows");
      if (ctx_busy > 0)
        ctx_busy--;
      if (ctx_busy == 0 && ctx_queue > 0) begin
        ctx_queue--;
        ctx_busy = CTX_SERVICE;
        ctx_credit_delay[0] = 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Reference model of the classifier
  // -------------------------------------------------------------------------
  typedef byte unsigned bytes_t[$];

  typedef struct {
    int          version;
    int          ihl;
    int          total;
    bit          mf;
    int          offset;
    int          payload;
    int          padding;
    int          cut;
    bit          no_eop;
    bit          bad_checksum;
    logic [15:0] id;
    bytes_t      options;
  } spec_t;

  typedef struct {
    logic [KEY_W-1:0] key;
    logic [SET_W-1:0] set;
    int               offset;
    int               length;
    bit               mf;
    logic [7:0]       tos;
    logic [7:0]       ttl;
    bit               bad;
    bit               may_drop;
    bytes_t           payload;
  } expect_t;

  bytes_t    frames[$];
  bytes_t    frame_fill[$];
  bit        frame_no_eop[$];
  expect_t   expected[$];
  bit        expected_entries[$];
  int        expected_malformed = 0;
  int        expected_entry_drops = 0;
  int        expected_short = 0;
  int        seen_entry_drops = 0;
  int        seen_short = 0;
  int        sent_fragments = 0;
  int        seen_fragments = 0;
  int        seen_no_resource = 0;
  int        seen_malformed = 0;
  logic [31:0] seed_value = 32'h0;
  int        next_id = 1;

  function automatic logic [15:0] checksum(bytes_t header);
    logic [31:0] sum;

    sum = 0;
    for (int i = 0; i < header.size(); i += 2)
      sum += {header[i], header[i + 1]};
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // An unexpired loose or strict source route in the options of a header
  function automatic bit source_route(bytes_t header, int header_bytes);
    int at;

    at = 20;
    while (at < header_bytes) begin
      int kind;
      int length;

      kind = int'(header[at]);
      if (kind == 0)
        return 0;
      if (kind == 1) begin
        at++;
        continue;
      end
      if (at + 1 >= header_bytes)
        return 0;
      length = int'(header[at + 1]);
      if (length < 2 || at + length > header_bytes)
        return 0;
      if ((kind == 'h83 || kind == 'h89) && length >= 3 && int'(header[at + 2]) <= length)
        return 1;
      at += length;
    end
    return 0;
  endfunction

  // Builds one frame from its description and records what the block must do with it
  task automatic add_frame(spec_t s, bit may_drop = 0);
    bytes_t      frame;
    bytes_t      fill;
    bytes_t      header;
    logic [31:0] source;
    logic [31:0] destination;
    logic [7:0]  protocol;
    logic [7:0]  tos;
    logic [7:0]  ttl;
    logic [15:0] sum;
    logic [31:0] mixed;
    logic [31:0] product;
    int          header_bytes;
    int          declared;
    int          frame_bytes;
    bit          legal;
    bit          entry_drop;
    expect_t     e;

    source = $urandom();
    destination = $urandom();
    protocol = 8'($urandom_range(255));
    tos = 8'($urandom_range(255));
    ttl = 8'($urandom_range(255));
    header_bytes = 4 * s.ihl;
    declared = s.total;
    header = {};
    header.push_back(8'({4'(s.version), 4'(s.ihl)}));
    header.push_back(tos);
    header.push_back(8'(declared >> 8));
    header.push_back(8'(declared));
    header.push_back(s.id[15:8]);
    header.push_back(s.id[7:0]);
    header.push_back(8'({1'b0, 1'b0, s.mf, 13'(s.offset)} >> 8));
    header.push_back(8'(s.offset));
    header.push_back(ttl);
    header.push_back(protocol);
    header.push_back(8'h00);
    header.push_back(8'h00);
    for (int i = 3; i >= 0; i--)
      header.push_back(8'(source >> (8 * i)));
    for (int i = 3; i >= 0; i--)
      header.push_back(8'(destination >> (8 * i)));
    foreach (s.options[i])
      if (header.size() < header_bytes)
        header.push_back(s.options[i]);
    while (header.size() < header_bytes)
      header.push_back(s.options.size() > 0 ? 8'h00 : 8'($urandom_range(255)));
    sum = checksum(header) ^ (s.bad_checksum ? 16'h0100 : 16'h0000);
    header[10] = sum[15:8];
    header[11] = sum[7:0];

    // The bytes of a cut frame go on past in_empty in its last beat
    frame = header;
    for (int i = 0; i < s.payload + s.padding; i++)
      frame.push_back(8'($urandom_range(255)));
    fill = {};
    if (s.cut > 0) begin
      for (int i = s.cut; i < frame.size(); i++)
        fill.push_back(frame[i]);
      frame = frame[0:s.cut - 1];
    end
    while (s.no_eop && frame.size() % BEAT_BYTES != 0)
      frame.push_back(8'($urandom_range(255)));
    frame_bytes = frame.size();

    legal = s.version == 4 && s.ihl >= 5 && !s.bad_checksum
         && (s.mf || s.offset != 0)
         && declared - header_bytes >= 1 && declared - header_bytes <= MAX_FRAG_BYTES
         && !(s.mf && (declared - header_bytes) % 8 != 0)
         && s.offset * 8 + declared - header_bytes <= 16383;
    entry_drop = !legal || frame_bytes < header_bytes || (s.ihl > 5 && source_route(header, header_bytes));

    mixed = source ^ destination ^ {s.id, protocol, 8'h00} ^ seed_value;
    product = mixed * HASH_FACTOR;
    e.key = {source, destination, s.id, protocol};
    e.set = product[31:26];
    e.offset = s.offset;
    e.mf = s.mf;
    e.tos = tos;
    e.ttl = ttl;
    e.may_drop = may_drop;
    if (entry_drop) begin
      expected_malformed++;
      expected_entry_drops++;
    end else if (frame_bytes >= declared) begin
      e.length = declared - header_bytes;
      e.bad = 0;
      e.payload = frame[header_bytes:declared - 1];
      expected.push_back(e);
    end else begin
      expected_malformed++;
      expected_short++;
      if (frame_bytes > header_bytes) begin
        e.length = frame_bytes - header_bytes;
        e.bad = 1;
        e.payload = frame[header_bytes:frame_bytes - 1];
        expected.push_back(e);
      end
    end
    frames.push_back(frame);
    frame_fill.push_back(fill);
    frame_no_eop.push_back(s.no_eop);
    expected_entries.push_back(entry_drop);
  endtask

  function automatic spec_t legal_spec(int payload);
    spec_t s;

    s.version = 4;
    s.ihl = 5;
    s.payload = payload;
    s.total = 20 + payload;
    s.mf = 1;
    s.offset = $urandom_range(100);
    s.padding = 0;
    s.cut = 0;
    s.no_eop = 0;
    s.bad_checksum = 0;
    s.id = 16'(next_id);
    s.options = {};
    next_id++;
    return s;
  endfunction

  // Ingress driver: frames from the queue, with a gap chance in percent
  int gap_percent = 0;
  bit driver_busy = 0;
  int accepted_beats = 0;
  int first_accept = -1;
  int last_accept = -1;
  int cycle = 0;
  int accepted_sops = 0;
  int sop_cycles[$];
  int sop_ihl[$];
  int last_sop_cycle = -1;
  int sop_gap_min = 0;

  bit take = 0;

  always @(negedge clk) begin
    take = in_valid && in_ready;
  end

  always @(posedge clk) begin
    cycle++;
    if (take) begin
      accepted_beats++;
      if (first_accept < 0)
        first_accept = cycle;
      last_accept = cycle;
      if (in_sop) begin
        accepted_sops++;
        sop_cycles.push_back(cycle);
        sop_ihl.push_back(int'(in_data[251:248]));
        if (last_sop_cycle >= 0 && (sop_gap_min == 0 || cycle - last_sop_cycle < sop_gap_min))
          sop_gap_min = cycle - last_sop_cycle;
        last_sop_cycle = cycle;
      end
    end
  end

  // Table entries in frame order, each checked against the reference's
  // decision, and the cycles from an IHL 5 first beat to its entry
  int ihl5_latency_min = 0;
  int ihl5_latency_max = 0;

  always @(negedge clk) begin
    if (!core_rst_n) begin
      sop_cycles.delete();
      sop_ihl.delete();
    end else begin
      if (entry_valid) begin
        bit drop;
        int latency;
        int ihl;

        if (expected_entries.size() == 0) begin
          fail("table entry without a frame");
        end else begin
          drop = expected_entries.pop_front();
          if (entry_drop !== drop)
            fail($sformatf("entry %h decided with drop %b, %b expected", entry_key, entry_drop, drop));
        end
        if (sop_cycles.size() > 0) begin
          latency = cycle - sop_cycles.pop_front();
          ihl = sop_ihl.pop_front();
          if (ihl == 5) begin
            if (ihl5_latency_min == 0 || latency < ihl5_latency_min)
              ihl5_latency_min = latency;
            if (latency > ihl5_latency_max)
              ihl5_latency_max = latency;
          end
        end
      end
      if (drop_malformed)
        seen_entry_drops++;
      if (drop_short)
        seen_short++;
    end
  end

  task automatic start_driver();
    driver_busy = 1;
    fork
      drive_frames();
    join_none
  endtask

  task automatic drive_frames();
    @(posedge clk);
    #0.1;
    while (frames.size() > 0) begin
      bytes_t frame;
      bytes_t fill;
      bit     no_eop;
      int     beats;

      frame = frames.pop_front();
      fill = frame_fill.pop_front();
      no_eop = frame_no_eop.pop_front();
      beats = (frame.size() + BEAT_BYTES - 1) / BEAT_BYTES;
      for (int i = 0; i < beats; i++) begin
        logic [BEAT_W-1:0] data;

        data = '0;
        for (int j = 0; j < BEAT_BYTES; j++) begin
          if (32 * i + j < frame.size())
            data[BEAT_W - 1 - 8 * j -: 8] = frame[32 * i + j];
          else if (32 * i + j - frame.size() < fill.size())
            data[BEAT_W - 1 - 8 * j -: 8] = fill[32 * i + j - frame.size()];
        end
        while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
          in_valid = 1'b0;
          @(posedge clk);
          #0.1;
        end
        in_valid = 1'b1;
        in_data = data;
        in_sop = i == 0;
        in_eop = i == beats - 1 && !no_eop;
        in_empty = (i == beats - 1 && !no_eop) ? EMPTY_W'(32 * beats - frame.size()) : '0;
        do @(posedge clk); while (!take);
        #0.1;
      end
    end
    in_valid = 1'b0;
    in_sop = 1'b0;
    in_eop = 1'b0;
    driver_busy = 0;
  endtask

  // Fragment checker: rebuilds each fragment from the bank memories by its links
  always @(posedge clk) begin
    if (frag_valid) begin
      expect_t e;
      bit      found;
      int      cells;
      int      bank0;
      int      bank;
      int      cell_of[24];

      seen_fragments++;
      found = 0;
      while (expected.size() > 0 && !found) begin
        e = expected.pop_front();
        if (e.key == frag_key)
          found = 1;
        else if (e.may_drop)
          seen_no_resource++;
        else
          fail($sformatf("fragment %h arrived, %h expected", frag_key, e.key));
      end
      if (!found) begin
        fail("unexpected fragment");
      end else begin
        if (frag_set != e.set || frag_offset != UNIT_W'(e.offset) || frag_length != LEN_W'(e.length)
            || frag_mf != e.mf || frag_tos != e.tos || frag_ttl != e.ttl || frag_bad != e.bad)
          fail($sformatf("fragment %h fields: set %0d/%0d offset %0d/%0d length %0d/%0d bad %0d/%0d",
                         frag_key, frag_set, e.set, frag_offset, e.offset, frag_length, e.length,
                         frag_bad, e.bad));
        cells = (e.length + 63) / 64;
        bank0 = frag_first_cell[9:8];
        for (int i = 0; i < cells; i++) begin
          bank = (bank0 + i) % BANKS;
          if (i == 0)
            cell_of[i] = frag_first_cell[7:0];
          else if (i < BANKS)
            cell_of[i] = bank_links[bank0][cell_of[0]][31 - 8 * i -: 8];
          else
            cell_of[i] = bank_links[bank][cell_of[i - BANKS]][31:24];
          for (int j = 0; j < 64 && 64 * i + j < e.length; j++) begin
            byte unsigned value;

            value = bank_memory[bank][cell_of[i]][j / 32][BEAT_W - 1 - 8 * (j % 32) -: 8];
            if (value !== e.payload[64 * i + j]) begin
              fail($sformatf("fragment %h byte %0d: %h, %h expected", frag_key, 64 * i + j,
                             value, e.payload[64 * i + j]));
              break;
            end
          end
          free_queue[bank].push_back(cell_of[i]);
        end
      end
    end
    if (drop_malformed || drop_short)
      seen_malformed += int'(drop_malformed) + int'(drop_short);
  end

  // -------------------------------------------------------------------------
  // AXI master, sampling the slave's outputs between clk edges
  // -------------------------------------------------------------------------
  logic awready_s;
  logic wready_s;
  logic arready_s;
  logic bvalid_s;
  logic rvalid_s;

  always @(negedge clk) begin
    awready_s <= s_axi_awready;
    wready_s <= s_axi_wready;
    arready_s <= s_axi_arready;
    bvalid_s <= s_axi_bvalid;
    rvalid_s <= s_axi_rvalid;
  end

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, output logic [1:0] resp);
    @(posedge axi_clk_out);
    #0.2;
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wvalid = 1'b1;
    do @(posedge axi_clk_out); while (!(awready_s && wready_s));
    #0.2;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    do @(posedge axi_clk_out); while (!bvalid_s);
    resp = s_axi_bresp;
    #0.2;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(posedge axi_clk_out);
    #0.2;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    do @(posedge axi_clk_out); while (!arready_s);
    #0.2;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do @(posedge axi_clk_out); while (!rvalid_s);
    data = s_axi_rdata;
    resp = s_axi_rresp;
    #0.2;
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, logic [1:0] resp_value, string what);
    logic [31:0] data;
    logic [1:0]  resp;

    axi_read(addr, data, resp);
    if (data !== value || resp !== resp_value)
      fail($sformatf("%s: read %03h gave %h/%0d, %h/%0d expected", what, addr, data, resp, value, resp_value));
  endtask

  task automatic expect_write(logic [11:0] addr, logic [31:0] value, logic [1:0] resp_value, string what);
    logic [1:0] resp;

    axi_write(addr, value, resp);
    if (resp !== resp_value)
      fail($sformatf("%s: write %03h answered %0d, %0d expected", what, addr, resp, resp_value));
  endtask

  // axi_clk_out pulse widths
  realtime rise_time = 0;
  realtime fall_time = 0;
  int      runt_pulses = 0;

  always @(posedge axi_clk_out) begin
    if (fall_time > 0 && $realtime - fall_time < 0.999 && !test_mode)
      runt_pulses++;
    rise_time = $realtime;
  end

  always @(negedge axi_clk_out) begin
    if ($realtime - rise_time < 0.999 || $realtime - rise_time > 1.001)
      runt_pulses++;
    fall_time = $realtime;
  end

  // -------------------------------------------------------------------------
  // Tests
  // -------------------------------------------------------------------------
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit busy();
    foreach (expected[i])
      if (!expected[i].may_drop)
        return 1;
    for (int b = 0; b < BANKS; b++)
      if (free_queue[b].size() > 0)
        return 1;
    return driver_busy || u_distribute.slots_used != 0;
  endfunction

  task automatic drain(int limit);
    int waited;

    waited = 0;
    while (busy() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(40);
  endtask

  task automatic check_free_counts(string what);
    for (int b = 0; b < BANKS; b++) begin
      if (free_cells[b] != FREE_COUNT_W'(CELLS) || bank_free_list[b].size() + u_distribute.grant_count[b] != CELLS)
        fail($sformatf("%s: bank %0d free count %0d, free list %0d", what, b, free_cells[b],
                       bank_free_list[b].size() + u_distribute.grant_count[b]));
    end
  endtask

  task automatic check_counts(string what);
    $display("CHECK %s: %0d fragments to the context engine, %0d malformed", what, seen_fragments,
             seen_malformed);
    if (expected.size() != 0)
      fail($sformatf("%s: %0d fragments never reached the context engine", what, expected.size()));
    if (seen_malformed != expected_malformed)
      fail($sformatf("%s: %0d malformed drops, %0d expected", what, seen_malformed, expected_malformed));
    if (seen_entry_drops != expected_entry_drops || seen_short != expected_short)
      fail($sformatf("%s: %0d drops by the classifier and %0d short, %0d and %0d expected", what,
                     seen_entry_drops, seen_short, expected_entry_drops, expected_short));
    if (expected_entries.size() != 0)
      fail($sformatf("%s: %0d frames without a table entry", what, expected_entries.size()));
    check_free_counts(what);
  endtask

  // Resets to the first accepted beat
  task automatic test_rst_n_timing();
    int edge_count;
    int first_high;
    spec_t s;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(5);
    @(negedge clk);
    axi_rst_n = 1'b1;
    s = legal_spec(200);
    add_frame(s);
    start_driver();
    @(negedge clk);
    rst_n = 1'b1;

    // Edge 0 is the first rising edge with rst_n high
    edge_count = -1;
    first_high = -1;
    while (edge_count < 100) begin
      @(negedge clk);
      edge_count++;
      if (in_ready === 1'bx)
        fail("in_ready unknown after reset");
      if (in_ready && first_high < 0)
        first_high = edge_count + 1;
    end
    if (first_high != READY_CYCLE)
      fail($sformatf("in_ready first sampled high at edge %0d, %0d expected", first_high, READY_CYCLE));
    else
      $display("PASS in_ready low through edge %0d, high from edge %0d", READY_CYCLE - 1, READY_CYCLE);
    drain(5000);
    check_counts("first frame after reset");
  endtask

  task automatic test_axi_reset_timing();
    realtime release_time;
    int      clk_edges;
    int      axi_edges;
    bit      seen;

    // First axi_clk_out edge after release
    @(negedge clk);
    axi_rst_n = 1'b0;
    wait_cycles(4);
    #0.3;
    axi_rst_n = 1'b1;
    release_time = $realtime;
    clk_edges = 0;
    s_axi_araddr = 12'h004;
    s_axi_arvalid = 1'b1;
    seen = 0;
    while (!seen) begin
      @(posedge clk);
      clk_edges++;
      #0.01;
      if (axi_clk_out)
        seen = 1;
    end
    if (clk_edges != 3)
      fail($sformatf("first axi_clk_out edge at clk edge %0d after release, 3 expected", clk_edges));
    else
      $display("PASS first axi_clk_out rising edge at the third clk edge after axi_rst_n rises");

    // First transfer at the third axi_clk_out edge
    axi_edges = 1;
    seen = arready_s;
    if (seen)
      fail("arready high before the first axi_clk_out edge");
    while (!seen && axi_edges < 6) begin
      @(posedge axi_clk_out);
      axi_edges++;
      seen = arready_s && s_axi_arvalid;
    end
    if (axi_edges != 3)
      fail($sformatf("first transfer at axi_clk_out edge %0d, 3 expected", axi_edges));
    else
      $display("PASS first AXI transfer accepted at the third axi_clk_out edge");
    #0.2;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do @(posedge axi_clk_out); while (!rvalid_s);
    #0.2;
    s_axi_rready = 1'b0;

    // No runt pulse whatever the phase of the assertion
    runt_pulses = 0;
    for (int step = 0; step < 20; step++) begin
      @(posedge clk);
      #(0.05 + 0.1 * step);
      axi_rst_n = 1'b0;
      wait_cycles(6);
      if (axi_clk_out !== 1'b0)
        fail("axi_clk_out not low during axi_rst_n");
      #0.37;
      axi_rst_n = 1'b1;
      wait_cycles(7);
    end
    if (runt_pulses != 0)
      fail($sformatf("%0d axi_clk_out pulses of the wrong width", runt_pulses));
    else
      $display("PASS no runt pulse on axi_clk_out for 20 assertion phases");
    wait_cycles(10);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  resp;

    expect_read(12'h000, ID_VALUE, 2'b00, "ID");
    expect_read(12'h004, 32'd1, 2'b00, "CONTROL reset");
    expect_read(12'h008, 32'd1, 2'b00, "STATUS");
    expect_read(12'h00C, {7'd0, 9'd256, 7'd0, 9'd256}, 2'b00, "FREE_CELLS_01");
    expect_read(12'h010, {7'd0, 9'd256, 7'd0, 9'd256}, 2'b00, "FREE_CELLS_23");
    expect_read(12'h020, 32'h0064_FF9B, 2'b00, "PREFIX_HI reset");
    expect_read(12'h034, AGE_TICK_RESET, 2'b00, "AGE_TICK reset");
    expect_read(12'h038, 32'd200, 2'b00, "AGE_LIMIT reset");
    expect_read(12'h014, 32'd0, 2'b10, "unmapped read");
    expect_read(12'h002, 32'd0, 2'b10, "unaligned read");
    expect_read(12'h060, 32'd0, 2'b10, "read past the map");
    expect_write(12'h014, 32'hFFFF_FFFF, 2'b10, "unmapped write");
    expect_write(12'h006, 32'h0, 2'b10, "unaligned write");
    expect_read(12'h004, 32'd1, 2'b00, "CONTROL after an unaligned write");
    expect_write(12'h028, 32'h1234_5678, 2'b00, "PREFIX_LO write");
    expect_read(12'h028, 32'h1234_5678, 2'b00, "PREFIX_LO");
    if (cfg_prefix[31:0] != 32'h1234_5678)
      fail("prefix output");
    expect_write(12'h038, 32'hFFFF_FF17, 2'b00, "AGE_LIMIT write");
    expect_read(12'h038, 32'h17, 2'b00, "AGE_LIMIT keeps 8 bits");
    expect_write(12'h000, 32'h0, 2'b00, "ID write");
    expect_read(12'h000, ID_VALUE, 2'b00, "ID unchanged");

    // A write and a read offered at one edge
    @(posedge axi_clk_out);
    #0.2;
    s_axi_awaddr = 12'h030;
    s_axi_wdata = 32'hCAFE_0001;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = 12'h030;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    begin
      bit w_seen;
      bit a_seen;
      bit b_seen;
      bit r_seen;

      w_seen = 0;
      a_seen = 0;
      b_seen = 0;
      r_seen = 0;
      while (!r_seen) begin
        @(posedge axi_clk_out);
        if (awready_s && wready_s && !w_seen) begin
          w_seen = 1;
          #0.2;
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
        if (arready_s && !a_seen) begin
          a_seen = 1;
          #0.2;
          s_axi_arvalid = 1'b0;
        end
        if (rvalid_s) begin
          r_seen = 1;
          if (!b_seen)
            fail("read response before the write response");
          if (s_axi_rdata !== 32'hCAFE_0001)
            fail($sformatf("read with a write at one edge gave %h", s_axi_rdata));
        end
        if (bvalid_s)
          b_seen = 1;
      end
    end
    #0.2;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    $display("PASS write first when a read and a write meet");
    expect_write(12'h030, 32'h0, 2'b00, "HASH_SEED back to 0");
    axi_read(12'h030, data, resp);
  endtask

  task automatic test_counters();
    logic [31:0] data;
    logic [1:0]  resp;

    // Count, saturate, clear
    expect_write(12'h05C, 32'h0, 2'b00, "clear DROPS_7");
    repeat (3) begin
      @(posedge clk);
      #0.1;
      ctx_drop_valid = 1'b1;
      ctx_drop_code = 3'd7;
      @(posedge clk);
      #0.1;
      ctx_drop_valid = 1'b0;
    end
    wait_cycles(4);
    expect_read(12'h05C, 32'd3, 2'b00, "DROPS_7 after three drops");
    @(negedge clk);
    u_regs.drops[7] = 32'hFFFF_FFFE;
    wait_cycles(1);
    @(posedge clk);
    #0.1;
    ctx_drop_valid = 1'b1;
    ctx_drop_code = 3'd7;
    repeat (4) @(posedge clk);
    #0.1;
    ctx_drop_valid = 1'b0;
    wait_cycles(4);
    expect_read(12'h05C, 32'hFFFF_FFFF, 2'b00, "DROPS_7 saturates");

    // Increment in every cycle around a clear. The clear acts on the clk edge
    // inside the axi_clk cycle after the response and keeps the increments of
    // that edge and of the axi_clk edge before it.
    begin
      int clear_edge;
      int edge_number;
      int after;

      edge_number = 0;
      clear_edge = -1;
      fork
        begin
          logic [1:0] r;

          axi_write(12'h05C, 32'h0, r);
        end
        begin
          for (int i = 0; i < 40; i++) begin
            @(posedge clk);
            edge_number++;
            #0.1;
            ctx_drop_valid = 1'b1;
            ctx_drop_code = 3'd7;
            @(negedge clk);
            if (u_regs.commit && u_regs.commit_word == 10'h017 && clear_edge < 0)
              clear_edge = edge_number + 1;
          end
          @(posedge clk);
          #0.1;
          ctx_drop_valid = 1'b0;
        end
      join
      wait_cycles(4);
      // Pulses are sampled on edges 2 to 41
      after = 41 - clear_edge + 2;
      axi_read(12'h05C, data, resp);
      if (clear_edge < 0 || data != 32'(after))
        fail($sformatf("clear under increments: %0d, %0d expected", data, after));
      else
        $display("PASS counter cleared under increments keeps those of its own axi_clk cycle");
    end

    // A read returns the count before an increment on its address edge
    begin
      int mismatches;

      mismatches = 0;
      for (int k = 0; k < 4; k++) begin
        logic [31:0] earlier;

        axi_read(12'h05C, earlier, resp);
        wait_cycles(4);
        @(posedge axi_clk_out);
        #0.2;
        s_axi_araddr = 12'h05C;
        s_axi_arvalid = 1'b1;
        // The address is taken two clk edges later. Odd k: pulse sampled one
        // edge before it; even k: pulse sampled on it.
        ctx_drop_code = 3'd7;
        ctx_drop_valid = k % 2 == 1;
        #1.0;
        ctx_drop_valid = k % 2 == 0;
        #1.0;
        ctx_drop_valid = 1'b0;
        if (!arready_s)
          fail("read address not taken on the first edge");
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        do @(posedge axi_clk_out); while (!rvalid_s);
        if (s_axi_rdata !== earlier + 32'(k % 2 == 1))
          mismatches++;
        #0.2;
        s_axi_rready = 1'b0;
      end
      if (mismatches != 0)
        fail($sformatf("%0d of 4 reads wrong around an increment on the address edge", mismatches));
      else
        $display("PASS read excludes an increment on its address edge");
    end
  endtask

  // AXI reset in the middle of a write: no response, no change
  task automatic test_axi_reset_mid_write();
    logic [31:0] earlier;
    logic [1:0]  resp;
    int          errors_before;

    errors_before = errors;

    axi_read(12'h024, earlier, resp);
    @(posedge axi_clk_out);
    #0.2;
    s_axi_awaddr = 12'h024;
    s_axi_wdata = ~earlier;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    do @(posedge axi_clk_out); while (!(awready_s && wready_s));
    #0.2;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    #0.6;
    axi_rst_n = 1'b0;
    #0.1;
    if (!s_axi_bvalid)
      fail("bvalid fell before the first clk edge of axi_rst_n");
    @(posedge clk);
    #0.1;
    if (!s_axi_bvalid)
      fail("bvalid fell at edge 1 of axi_rst_n");
    @(posedge clk);
    #0.1;
    if (s_axi_bvalid || s_axi_awready || s_axi_wready || s_axi_arready || s_axi_rvalid)
      fail("AXI outputs high after edge 2 of axi_rst_n");
    wait_cycles(6);
    #0.3;
    axi_rst_n = 1'b1;
    repeat (4) @(posedge axi_clk_out);
    if (bvalid_s)
      fail("write response after axi_rst_n");
    expect_read(12'h024, earlier, 2'b00, "PREFIX_MID after an interrupted write");
    if (errors == errors_before)
      $display("PASS write cut by axi_rst_n leaves no response and no change");
  endtask

  // AXI reset at the edges of its synchronizer. P is a rising edge of axi_clk_out, and axi_rst_n falls at
  // P + delay, so that edge 1 (the first clk edge at which it is low) and edge 2 are P + 1 and P + 2 for a delay
  // below 1 and P + 2 and P + 3 above. Either way P + 2 is the last axi_clk_out edge up to edge 2. A write waits
  // for its response from before P, and bready is high at P + 2 alone (kind 0) or never (kind 1). Kind 2 leaves
  // the slave idle, with its ready outputs high.
  task automatic axi_reset_edge_case(int kind, real delay);
    logic [31:0] earlier;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  resp;
    logic [4:0]  held;
    logic [4:0]  seen;
    int          last_edge;
    int          fall_cycle;
    bit          taken;
    string       what;

    case (kind)
      0: what = "write answered at the last edge";
      1: what = "write cut";
      default: what = "idle slave";
    endcase
    what = $sformatf("%s, axi_rst_n falling %0.2f ns after a rising edge of axi_clk_out", what, delay);
    axi_read(12'h024, earlier, resp);
    value = earlier ^ 32'h00FF_F00F ^ 32'(kind);
    if (kind < 2) begin
      @(posedge axi_clk_out);
      #0.2;
      s_axi_awaddr = 12'h024;
      s_axi_wdata = value;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b0;
      do @(posedge axi_clk_out); while (!(awready_s && wready_s));
      #0.2;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    @(posedge axi_clk_out);
    #0.01;
    last_edge = cycle + 2;
    if (kind == 0)
      s_axi_bready = 1'b1;
    #(delay - 0.01);
    held = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
    axi_rst_n = 1'b0;
    fall_cycle = cycle;
    if (kind < 2 && !held[1])
      fail($sformatf("%s: no response waiting at the fall", what));

    // Held through edge 2, low after it
    taken = held[1];
    while (cycle < fall_cycle + 4) begin
      @(negedge clk);
      #0.01;
      seen = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
      if (kind == 0 && cycle < last_edge)
        taken = seen[1];
      if (cycle < fall_cycle + 2 && !(kind == 0 && cycle >= last_edge) && (seen & held) != held)
        fail($sformatf("%s: awready wready arready bvalid rvalid %b %0d edges after the fall, %b at the fall",
                       what, seen, cycle - fall_cycle, held));
      if (cycle >= fall_cycle + 2 && seen != 5'b0)
        fail($sformatf("%s: awready wready arready bvalid rvalid %b after edge 2", what, seen));
      if (cycle >= fall_cycle + 3 && axi_clk_out !== 1'b0)
        fail($sformatf("%s: axi_clk_out high after edge 3", what));
    end
    if (kind == 0 && !taken)
      fail($sformatf("%s: bvalid low at the last axi_clk_out edge", what));
    s_axi_bready = 1'b0;
    wait_cycles(4);
    #0.3;
    axi_rst_n = 1'b1;

    repeat (4) @(posedge axi_clk_out);
    if (bvalid_s)
      fail($sformatf("%s: write response after axi_rst_n", what));
    axi_read(12'h024, data, resp);
    if (data !== (kind == 0 ? value : earlier))
      fail($sformatf("%s: PREFIX_MID reads %h, %h expected", what, data, kind == 0 ? value : earlier));
  endtask

  task automatic test_axi_reset_edges();
    real delays[6] = '{0.05, 0.3, 0.95, 1.05, 1.3, 1.95};
    int  errors_before;

    errors_before = errors;
    for (int kind = 0; kind < 3; kind++)
      foreach (delays[i])
        axi_reset_edge_case(kind, delays[i]);
    if (errors == errors_before)
      $display("PASS AXI outputs held through edge 2 of axi_rst_n, a write answered up to it lands, a cut one not");
  endtask

  // clk-domain reset seen from the slave
  task automatic test_rst_n_from_axi();
    logic [1:0] resp;

    expect_write(12'h04C, 32'h0, 2'b00, "clear DROPS_3");
    expect_write(12'h028, 32'hAAAA_5555, 2'b00, "PREFIX_LO");
    @(posedge clk);
    #0.1;
    ctx_drop_valid = 1'b1;
    ctx_drop_code = 3'd3;
    @(posedge clk);
    #0.1;
    ctx_drop_valid = 1'b0;
    wait_cycles(4);
    expect_read(12'h04C, 32'd1, 2'b00, "DROPS_3 counts");
    #0.3;
    if (!in_ready)
      fail("in_ready low before rst_n falls");
    rst_n = 1'b0;

    // in_ready is a register behind the reset synchronizer, low from the
    // third edge that samples rst_n low
    repeat (2) @(posedge clk);
    #0.1;
    if (!in_ready)
      fail("in_ready low before the third edge with rst_n low");
    @(posedge clk);
    #0.1;
    if (in_ready)
      fail("in_ready high after the third edge with rst_n low");
    expect_read(12'h04C, 32'd0, 2'b00, "counter while rst_n is low");
    expect_read(12'h028, 32'd0, 2'b00, "PREFIX_LO while rst_n is low");
    expect_read(12'h00C, 32'd0, 2'b00, "FREE_CELLS while rst_n is low");
    expect_read(12'h008, 32'd0, 2'b00, "STATUS while rst_n is low");
    axi_write(12'h028, 32'h1111_2222, resp);
    if (resp != 2'b00)
      fail("write during rst_n not answered OKAY");
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(110);
    expect_read(12'h028, 32'd0, 2'b00, "PREFIX_LO after rst_n");
    expect_read(12'h020, 32'h0064_FF9B, 2'b00, "PREFIX_HI after rst_n");
    $display("PASS clk reset seen from the slave");
  endtask

  // A mix of legal and malformed frames
  task automatic test_mix(int count);
    spec_t s;

    for (int n = 0; n < count; n++) begin
      int kind;

      kind = $urandom_range(15);
      s = legal_spec(8 * $urandom_range(1, 185));
      s.ihl = $urandom_range(5, 15);
      s.total = 4 * s.ihl + s.payload;
      case (kind)
        0: s.bad_checksum = 1;
        1: s.version = 6;
        2: begin s.mf = 0; s.offset = 0; end
        3: begin s.payload = s.payload - 3; s.total = 4 * s.ihl + s.payload; end
        4: s.padding = $urandom_range(1, 80);
        5: s.cut = $urandom_range(1, 4 * s.ihl + s.payload - 1);
        6: begin s.cut = $urandom_range(4 * s.ihl + 1, 4 * s.ihl + s.payload - 1); s.no_eop = 1; end
        7: begin s.mf = 0; s.payload = $urandom_range(1, 1480 - 1); s.total = 4 * s.ihl + s.payload; end
        8: s.offset = 2047;
        9: begin s.ihl = $urandom_range(0, 4); s.total = 20 + s.payload; end
        10: begin s.payload = 8 * $urandom_range(186, 200); s.total = 4 * s.ihl + s.payload; end
        11: s.cut = $urandom_range(1, 4 * s.ihl);
        default: ;
      endcase
      if (s.ihl < 5 && kind != 9)
        s.ihl = 5;
      if (s.cut >= 4 * s.ihl + s.payload + s.padding)
        s.cut = 0;
      add_frame(s);
    end
    s = legal_spec(64);
    add_frame(s);
  endtask

  task automatic test_rates();
    spec_t s;
    int    frames_sent;
    real   rate;

    // 1,480-byte payloads offered in every cycle
    walker_hold = 0;
    write_percent = 100;
    gap_percent = 0;
    for (int n = 0; n < 150; n++) begin
      s = legal_spec(1480);
      add_frame(s);
    end
    accepted_beats = 0;
    first_accept = -1;
    start_driver();
    wait (!driver_busy);
    rate = real'(accepted_beats) / real'(last_accept - first_accept + 1);
    $display("FIGURE in_rate %0.4f", rate);
    if (rate < 0.98)
      fail("in_rate below 0.98");
    drain(20000);
    check_counts("1,480-byte fragments");

    // Back-to-back 4-beat fragments
    frames_sent = 2000;
    for (int n = 0; n < frames_sent; n++) begin
      s = legal_spec(104);
      add_frame(s);
    end
    accepted_sops = 0;
    first_accept = -1;
    start_driver();
    wait (!driver_busy);
    rate = real'(last_accept - first_accept + 1) / real'(accepted_sops);
    $display("FIGURE fragment_cycles %0.3f", rate);
    if (rate > 4.0)
      fail("fragment_cycles above 4.0");
    drain(20000);
    check_counts("4-beat fragments");
  endtask

  task automatic test_no_resource();
    spec_t s;
    int    legal_count;

    walker_hold = 1;
    legal_count = 0;
    for (int n = 0; n < 60; n++) begin
      s = legal_spec(8 * $urandom_range(100, 185));
      add_frame(s, 1);
      legal_count++;
    end
    seen_fragments = 0;
    seen_no_resource = 0;
    begin
      int drops_before;

      drops_before = u_regs.drops[DROP_NO_RESOURCE];
      start_driver();
      wait (!driver_busy);
      wait_cycles(300);
      walker_hold = 0;
      drain(20000);
      while (expected.size() > 0) begin
        void'(expected.pop_front());
        seen_no_resource++;
      end
      if (u_regs.drops[DROP_NO_RESOURCE] - drops_before == 0)
        fail("no fragment was dropped for lack of cells");
      if (seen_fragments + (u_regs.drops[DROP_NO_RESOURCE] - drops_before) != legal_count)
        fail($sformatf("%0d stored and %0d dropped of %0d", seen_fragments,
                       u_regs.drops[DROP_NO_RESOURCE] - drops_before, legal_count));
      else
        $display("PASS %0d fragments stored and %0d dropped as no_resource", seen_fragments,
                 u_regs.drops[DROP_NO_RESOURCE] - drops_before);
    end
    check_free_counts("after no_resource");
  endtask

  task automatic test_enable();
    logic [1:0] resp;
    spec_t      s;
    int         beats_before;

    expect_write(12'h004, 32'h0, 2'b00, "CONTROL.enable 0");
    wait_cycles(4);
    if (in_ready)
      fail("in_ready high with CONTROL.enable at 0");
    s = legal_spec(64);
    add_frame(s);
    beats_before = accepted_beats;
    start_driver();
    wait_cycles(50);
    if (accepted_beats != beats_before)
      fail("a beat was taken with CONTROL.enable at 0");
    axi_write(12'h004, 32'h1, resp);
    drain(5000);
    check_counts("CONTROL.enable");
    $display("PASS CONTROL.enable holds the ingress");
  endtask

  // Frames that end inside their header, with the rest of the header past
  // in_empty. Each is malformed at the classifier and never moves b0, while a
  // frame that holds its whole header and nothing more is admitted.
  task automatic test_short_headers();
    spec_t      s;
    int         admitted;
    logic [1:0] bank_before;
    int         errors_before;
    int         ihl_cut[10][2] = '{
      '{5, 16}, '{7, 24}, '{8, 28}, '{12, 32}, '{9, 32},
      '{12, 40}, '{15, 59}, '{9, 35}, '{5, 20}, '{9, 36}
    };

    errors_before = errors;
    walker_hold = 0;
    write_percent = 100;
    gap_percent = 0;
    drain(5000);
    foreach (ihl_cut[n]) begin
      s = legal_spec(64);
      s.ihl = ihl_cut[n][0];
      s.total = 4 * s.ihl + s.payload;
      s.cut = ihl_cut[n][1];
      // Options of zeros add nothing to the checksum, so the words of beat 0
      // alone pass it when the frame ends there
      for (int i = 20; i < 4 * s.ihl; i++)
        s.options.push_back(8'h00);
      bank_before = u_distribute.next_bank;
      admitted = s.cut >= 4 * s.ihl ? 1 : 0;
      add_frame(s);
      start_driver();
      drain(5000);
      if (u_distribute.next_bank != 2'(bank_before + admitted))
        fail($sformatf("IHL %0d, %0d bytes: b0 from %0d to %0d, %0d admissions expected", s.ihl, s.cut,
                       bank_before, u_distribute.next_bank, admitted));
    end
    check_counts("frames ending inside the header");

    // The same with gaps and slow banks, in every length
    write_percent = 60;
    gap_percent = 20;
    for (int n = 0; n < 120; n++) begin
      s = legal_spec(8 * $urandom_range(1, 20));
      s.ihl = $urandom_range(5, 15);
      s.total = 4 * s.ihl + s.payload;
      s.cut = $urandom_range(1, 4 * s.ihl + 8);
      add_frame(s);
    end
    start_driver();
    drain(50000);
    write_percent = 100;
    gap_percent = 0;
    check_counts("random frames ending near the header's end");
    if (errors == errors_before)
      $display("PASS frames ending inside their header are malformed at the classifier");
  endtask

  // CONTROL.enable at 0 in a stream of frames that end at the next in_sop:
  // the open frame stays open, and its successor's first beat waits at the
  // port. A frame with in_eop completes.
  task automatic test_enable_first_beats();
    spec_t      s;
    logic [1:0] resp;
    int         sops_before;
    int         beats_before;
    int         errors_before;

    errors_before = errors;
    for (int n = 0; n < 60; n++) begin
      s = legal_spec(8 * $urandom_range(10, 60));
      s.no_eop = 1;
      add_frame(s);
    end
    s = legal_spec(64);
    add_frame(s);
    start_driver();
    wait_cycles(20);
    axi_write(12'h004, 32'h0, resp);
    wait_cycles(8);
    sops_before = accepted_sops;
    wait_cycles(200);
    @(negedge clk);
    if (accepted_sops != sops_before)
      fail($sformatf("%0d first beats taken with CONTROL.enable at 0", accepted_sops - sops_before));
    if (frames.size() == 0 || !(in_valid && in_sop && !in_ready))
      fail("no first beat waits at the port with CONTROL.enable at 0");
    axi_write(12'h004, 32'h1, resp);
    drain(20000);
    check_counts("frames ending at the next in_sop with CONTROL.enable at 0");

    // A 47-beat frame with in_eop completes, the next one waits
    s = legal_spec(1480);
    add_frame(s);
    s = legal_spec(64);
    add_frame(s);
    sops_before = accepted_sops;
    beats_before = accepted_beats;
    start_driver();
    wait (accepted_sops != sops_before);
    axi_write(12'h004, 32'h0, resp);
    wait_cycles(80);
    @(negedge clk);
    if (accepted_sops != sops_before + 1 || accepted_beats != beats_before + 47 || in_ready)
      fail($sformatf("CONTROL.enable at 0 in a frame with in_eop: %0d first beats, %0d beats, in_ready %b",
                     accepted_sops - sops_before, accepted_beats - beats_before, in_ready));
    axi_write(12'h004, 32'h1, resp);
    drain(20000);
    check_counts("a frame with in_eop and CONTROL.enable at 0");
    if (errors == errors_before)
      $display("PASS CONTROL.enable at 0 holds first beats and lets open frames end");
  endtask

  // Frame with the given options and a short payload
  task automatic add_options(int ihl, bytes_t options, int route = -1, int payload = 8);
    spec_t  s;
    bytes_t header;

    s = legal_spec(payload);
    s.ihl = ihl;
    s.total = 4 * ihl + payload;
    s.options = options;
    if (route >= 0) begin
      header = {};
      for (int i = 0; i < 20; i++)
        header.push_back(8'h45);
      for (int i = 0; i < 4 * ihl - 20; i++)
        header.push_back(i < options.size() ? options[i] : 8'h00);
      if (source_route(header, 4 * ihl) != route[0])
        fail($sformatf("reference reads the options of an IHL %0d case as route %0d", ihl, !route[0]));
    end
    add_frame(s);
  endtask

  function automatic bytes_t repeat_byte(byte unsigned value, int count);
    bytes_t b;

    for (int i = 0; i < count; i++)
      b.push_back(value);
    return b;
  endfunction

  // Random option list of a given size
  function automatic bytes_t random_options(int room);
    bytes_t o;

    while (o.size() < room) begin
      int left;
      int length;
      int kind;

      left = room - o.size();
      kind = $urandom_range(11);
      case (kind)
        0: o.push_back(8'h00);
        1, 2, 3: o.push_back(8'h01);
        4, 5, 6: begin
          length = $urandom_range(2, left < 3 ? 3 : (left > 39 ? 39 : left));
          o.push_back($urandom_range(1) == 1 ? 8'h83 : 8'h89);
          o.push_back(8'(length));
          if (length > 2)
            o.push_back(8'($urandom_range(1) == 1 ? $urandom_range(0, length) : $urandom_range(length + 1, 255)));
          for (int i = 3; i < length; i++)
            o.push_back(8'($urandom_range(255)));
        end
        7, 8: begin
          length = $urandom_range(2, left < 2 ? 2 : (left > 12 ? 12 : left));
          o.push_back(8'($urandom_range(2, 255)));
          o.push_back(8'(length));
          for (int i = 2; i < length; i++)
            o.push_back(8'($urandom_range(255)));
        end
        9: begin
          o.push_back(8'h07);
          o.push_back(8'($urandom_range(1) == 1 ? $urandom_range(0, 1) : left + $urandom_range(1, 8)));
        end
        10: o.push_back(8'($urandom_range(255)));
        default: begin
          o.push_back($urandom_range(1) == 1 ? 8'h03 : 8'h09);
          o.push_back(8'h03);
          o.push_back(8'h03);
        end
      endcase
    end
    while (o.size() > room)
      void'(o.pop_back());
    return o;
  endfunction

  task automatic test_options();
    spec_t s;
    int    gap_one;
    int    gap_nops;
    int    errors_before;

    errors_before = errors;
    walker_hold = 0;
    write_percent = 100;
    gap_percent = 0;
    drain(5000);

    // One case for each rule of the option walk
    add_options(6, '{8'h83, 8'h03, 8'h04, 8'h00}, 0);
    add_options(6, '{8'h83, 8'h03, 8'h03, 8'h00}, 1);
    add_options(7, '{8'h89, 8'h07, 8'h04, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h00}, 1);
    add_options(7, '{8'h89, 8'h07, 8'h08, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h00}, 0);
    add_options(6, '{8'h01, 8'h01, 8'h01, 8'h00}, 0);
    add_options(6, '{8'h00, 8'h83, 8'h03, 8'h03}, 0);
    add_options(6, '{8'h94, 8'h04, 8'h00, 8'h00}, 0);
    add_options(6, '{8'h07, 8'h01, 8'h83, 8'h03}, 0);
    add_options(6, '{8'h07, 8'h05, 8'h83, 8'h03}, 0);
    add_options(6, '{8'h83, 8'h00, 8'h03, 8'h00}, 0);
    add_options(6, '{8'h03, 8'h03, 8'h03, 8'h00}, 0);
    add_options(6, '{8'h83, 8'h03, 8'hFF, 8'h00}, 0);
    add_options(7, '{8'h83, 8'h02, 8'h83, 8'h05, 8'h04, 8'h00, 8'h00, 8'h00}, 1);
    add_options(7, '{8'h01, 8'h83, 8'h07, 8'h04, 8'h00, 8'h00, 8'h00}, 1);
    add_options(7, '{8'h01, 8'h01, 8'h83, 8'h07, 8'h04, 8'h00}, 0);
    add_options(8, '{8'h44, 8'h0C, 8'h05, 8'h00}, 0);
    add_options(8, {repeat_byte(8'h01, 8), '{8'h83, 8'h03, 8'h03, 8'h00}}, 1);
    add_options(9, {repeat_byte(8'h01, 12), '{8'h83, 8'h03, 8'h03, 8'h00}}, 1);
    add_options(9, {repeat_byte(8'h01, 10), '{8'h83, 8'h06, 8'h04, 8'h00}}, 1);
    add_options(10, '{8'h83, 8'h27, 8'h04}, 0);
    add_options(15, '{8'h83, 8'h28, 8'h04}, 1);
    add_options(15, repeat_byte(8'h01, 40), 0);
    add_options(15, {repeat_byte(8'h01, 39), '{8'h89}}, 0);
    add_options(15, {repeat_byte(8'h01, 36), '{8'h83, 8'h04, 8'h04, 8'h00}}, 1);
    begin
      bytes_t o;

      for (int i = 0; i < 12; i++)
        o = {o, '{8'h07, 8'h03, 8'h00}};
      add_options(15, {o, '{8'h83, 8'h04, 8'h04, 8'h00}}, 1);
    end
    start_driver();
    drain(10000);
    check_counts("option cases");

    // Frames of one beat without in_eop, so the next in_sop ends them. For IHL
    // 9 to 15 the header never completes, and no walk may hold that in_sop.
    for (int n = 0; n < 4; n++) begin
      int ihl_of[4] = '{6, 7, 12, 15};

      s = legal_spec(8);
      s.ihl = ihl_of[n];
      s.total = 4 * s.ihl + s.payload;
      s.options = repeat_byte(8'h01, 4 * s.ihl - 20);
      s.cut = 32;
      s.no_eop = 1;
      add_frame(s);
    end
    s = legal_spec(64);
    add_frame(s);
    start_driver();
    drain(10000);
    check_counts("option frames ended by the next in_sop");

    // First beats behind a frame with options: a single option, then 40 of one byte
    for (int n = 0; n < 20; n++)
      add_options(6, '{8'h94, 8'h04, 8'h00, 8'h00});
    sop_gap_min = 0;
    last_sop_cycle = -1;
    start_driver();
    drain(10000);
    gap_one = sop_gap_min;
    for (int n = 0; n < 20; n++)
      add_options(15, repeat_byte(8'h01, 40));
    sop_gap_min = 0;
    last_sop_cycle = -1;
    start_driver();
    drain(10000);
    gap_nops = sop_gap_min;
    $display("FIGURE first_beat_gap one_option %0d forty_nops %0d", gap_one, gap_nops);
    if (gap_one != 1 || gap_nops != 3)
      fail("first beats wait behind frames with options");
    check_counts("first beats behind options");

    // Random options, one-beat frames back to back among IHL 5 ones, then with
    // gaps and slow banks
    for (int round = 0; round < 2; round++) begin
      write_percent = round == 0 ? 100 : 50;
      gap_percent = round == 0 ? 0 : 20;
      for (int n = 0; n < 400; n++) begin
        int ihl;

        ihl = $urandom_range(3) == 0 ? 5 : ($urandom_range(1) == 1 ? $urandom_range(6, 7) : $urandom_range(8, 15));
        s = legal_spec(8 * $urandom_range(1, 8));
        s.ihl = ihl;
        s.total = 4 * ihl + s.payload;
        if (ihl > 5)
          s.options = random_options(4 * ihl - 20);
        if ($urandom_range(15) == 0)
          s.cut = $urandom_range(1, s.total - 1);
        // Padding of a frame without in_eop must not land in its header
        if ($urandom_range(15) == 0 && (s.cut == 0 || s.cut > 4 * ihl))
          s.no_eop = 1;
        add_frame(s);
      end
      s = legal_spec(64);
      add_frame(s);
      start_driver();
      drain(100000);
      check_counts(round == 0 ? "random options" : "random options with gaps and slow banks");
    end
    write_percent = 100;
    gap_percent = 0;
    if (errors == errors_before)
      $display("PASS source routes in the options are malformed, other options are not");
  endtask

  initial begin
    test_rst_n_timing();
    test_axi_reset_timing();
    test_registers();
    test_counters();
    test_axi_reset_mid_write();
    test_axi_reset_edges();

    // Classifier and distribution
    seed_value = 32'h0;
    test_mix(300);
    start_driver();
    drain(100000);
    check_counts("mixed frames");

    write_percent = 60;
    gap_percent = 20;
    test_mix(300);
    start_driver();
    drain(100000);
    check_counts("mixed frames with gaps and slow banks");

    // New seed for every later fragment
    begin
      logic [1:0] resp;

      axi_write(12'h030, 32'h1357_9BDF, resp);
      seed_value = 32'h1357_9BDF;
      test_mix(50);
      start_driver();
      drain(50000);
      check_counts("hash seed");
    end

    test_rates();
    $display("FIGURE ihl5_entry_latency %0d to %0d", ihl5_latency_min, ihl5_latency_max);
    test_no_resource();
    test_enable();
    test_short_headers();
    test_enable_first_beats();
    ihl5_latency_min = 0;
    ihl5_latency_max = 0;
    test_options();
    $display("FIGURE ihl5_entry_latency_among_options %0d to %0d", ihl5_latency_min, ihl5_latency_max);
    test_rst_n_from_axi();

    if (errors == 0)
      $display("RESULT PASS");
    else
      $fatal(1, "RESULT FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "RESULT FAIL time-out");
  end

endmodule
