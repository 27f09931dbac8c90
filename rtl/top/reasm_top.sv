// dryas-reasm top level: four cell buffer banks, the context engine, and the
// top's own classifier, distribution, walker, translator and registers. Every
// partition port has a register on the top side at that partition's edge,
// except the walker's bank read requests, which leave from the walker's own
// request registers. The two banks on each side of the context engine share
// one write data register and one read return register.
module reasm_top
  import reasm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  axi_rst_n,
  output logic                  axi_clk_out,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [25:0]           scan_in,
  output logic [25:0]           scan_out,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [BEAT_W-1:0]     in_data,
  input  logic                  in_sop,
  input  logic                  in_eop,
  input  logic [EMPTY_W-1:0]    in_empty,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [BEAT_W-1:0]     out_data,
  output logic                  out_sop,
  output logic                  out_eop,
  output logic [EMPTY_W-1:0]    out_empty,

  output logic                  sess_req_valid,
  input  logic                  sess_req_ready,
  output logic [SESS_REQ_W-1:0] sess_req_data,
  input  logic                  sess_rsp_valid,
  input  logic [SESS_RSP_W-1:0] sess_rsp_data,

  input  logic [AXI_ADDR_W-1:0] s_axi_awaddr,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [AXI_ADDR_W-1:0] s_axi_araddr,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready
);

  localparam int FRAGMENT_SLOTS = 6;

  // Clocks and resets
  logic                               axi_clk;
  logic                               phase;
  logic                               rst_sync_n;
  logic                               core_rst_n;
  logic [4:0]                         part_rst_n;
  // The divider enable is also the asynchronous clear of the AXI synchronizer
  /* verilator lint_off SYNCASYNCNET */
  logic                               divider_run;
  /* verilator lint_on SYNCASYNCNET */
  logic                               axi_run_n;
  logic                               slave_run;
  logic                               session_clear;
  logic                               start_time;
  logic                               start;

  // Configuration and aging
  logic                               cfg_enable;
  logic [95:0]                        cfg_prefix;
  logic [31:0]                        cfg_seed;
  logic [AGE_W-1:0]                   cfg_age_limit;
  logic [AGE_W-1:0]                   age_now;

  // Classifier to distribution
  logic                               entry_valid;
  logic                               entry_drop;
  logic [KEY_W-1:0]                   entry_key;
  logic [UNIT_W-1:0]                  entry_offset;
  logic [UNIT_W-1:0]                  entry_length;
  logic                               entry_mf;
  logic [7:0]                         entry_tos;
  logic [7:0]                         entry_ttl;
  logic [4:0]                         entry_cells;
  logic                               set_valid;
  logic [SET_W-1:0]                   set_index;
  logic                               slot_release;
  logic                               beat_valid;
  logic [BEAT_W-1:0]                  beat_data;
  logic                               beat_first;
  logic                               beat_last;
  logic                               beat_bad;
  logic                               beat_token;
  logic [5:0]                         beat_bytes;
  logic                               beat_pop;
  logic                               drop_malformed;
  logic                               drop_short;
  logic                               drop_no_resource;

  // Bank ports, top side
  logic [BANKS-1:0]                   buf_grant_valid;
  logic [BANKS-1:0][CELL_W-1:0]       buf_grant_cell;
  logic [BANKS-1:0]                   buf_wr_credit;
  logic [BANKS-1:0]                   buf_cell_ack;
  logic [BANKS-1:0]                   buf_init_done;
  logic [BANKS-1:0][BEAT_W-1:0]       buf_rd_data;
  logic [BANKS-1:0][LINK_W-1:0]       buf_link_rd_data;
  logic [BANKS-1:0]                   grant_valid_q;
  logic [BANKS-1:0][CELL_W-1:0]       grant_cell_q;
  logic [BANKS-1:0]                   wr_credit_q;
  logic [BANKS-1:0]                   cell_ack_q;
  logic [BANKS-1:0]                   buf_init_q;
  logic [BANKS-1:0]                   grant_credit;
  logic [BANKS-1:0]                   wr_valid;
  logic [BANKS-1:0][CELL_W-1:0]       wr_cell;
  logic [BANKS-1:0]                   wr_lane;
  logic [BANKS-1:0]                   wr_end;
  logic [BANKS-1:0][BEAT_W-1:0]       wr_data;
  logic [BANKS-1:0][LINK_W-1:0]       wr_link;
  logic [BANKS-1:0]                   free_valid_q;
  logic [BANKS-1:0][CELL_W-1:0]       free_cell_q;
  logic [BANKS-1:0][2:0]              read_delay;
  logic [1:0][BEAT_W-1:0]             side_rd_data;
  logic [BANKS-1:0][LINK_W-1:0]       link_rd_data_q;
  logic [BANKS-1:0][FREE_COUNT_W-1:0] free_cells;

  // Context engine ports, top side
  logic                               frag_valid;
  logic [SET_W-1:0]                   frag_set;
  logic [KEY_W-1:0]                   frag_key;
  logic [UNIT_W-1:0]                  frag_offset;
  logic [LEN_W-1:0]                   frag_length;
  logic                               frag_mf;
  logic [GCELL_W-1:0]                 frag_first_cell;
  logic [7:0]                         frag_tos;
  logic [7:0]                         frag_ttl;
  logic                               frag_bad;
  logic                               ctx_frag_credit;
  logic                               ctx_drop_valid;
  logic [2:0]                         ctx_drop_code;
  logic                               ctx_job_valid;
  logic [1:0]                         ctx_job_kind;
  logic [31:0]                        ctx_job_source;
  logic [31:0]                        ctx_job_destination;
  logic [7:0]                         ctx_job_protocol;
  logic [LEN_W-1:0]                   ctx_job_length;
  logic [GCELL_W-1:0]                 ctx_job_head_cell;
  logic [7:0]                         ctx_job_tos;
  logic [7:0]                         ctx_job_ttl;
  logic                               ctx_desc_valid;
  logic                               ctx_desc_last;
  logic [UNIT_W-1:0]                  ctx_desc_offset;
  logic [LEN_W-1:0]                   ctx_desc_length;
  logic [GCELL_W-1:0]                 ctx_desc_first_cell;
  logic [CONTEXT_COUNT_W-1:0]         ctx_contexts_used;
  logic                               ctx_init_done;
  logic                               frag_credit_q;
  logic                               drop_valid_q;
  logic [2:0]                         drop_code_q;
  logic                               job_valid_q;
  logic [1:0]                         job_kind_q;
  logic [31:0]                        job_source_q;
  logic [31:0]                        job_destination_q;
  logic [7:0]                         job_protocol_q;
  logic [LEN_W-1:0]                   job_length_q;
  logic [GCELL_W-1:0]                 job_head_cell_q;
  logic [7:0]                         job_tos_q;
  logic [7:0]                         job_ttl_q;
  logic                               desc_valid_q;
  logic                               desc_last_q;
  logic [UNIT_W-1:0]                  desc_offset_q;
  logic [LEN_W-1:0]                   desc_length_q;
  logic [GCELL_W-1:0]                 desc_first_cell_q;
  logic [CONTEXT_COUNT_W-1:0]         contexts_used_q;
  logic                               ctx_init_q;
  logic                               job_credit_q;
  logic                               desc_credit_q;
  logic [AGE_W-1:0]                   age_now_q;
  logic [AGE_W-1:0]                   age_limit_q;
  logic                               init_all;

  // Walker and translator
  logic                               job_credit;
  logic                               desc_credit;
  logic [BANKS-1:0]                   bank_rd_valid;
  logic [BANKS-1:0][CELL_W-1:0]       bank_rd_cell;
  logic [BANKS-1:0]                   bank_rd_lane;
  logic [BANKS-1:0]                   bank_link_rd_valid;
  logic [BANKS-1:0][CELL_W-1:0]       bank_link_rd_cell;
  logic [BANKS-1:0]                   bank_free_valid;
  logic [BANKS-1:0][CELL_W-1:0]       bank_free_cell;
  logic                               walk_entry_valid;
  logic [$clog2(WALK_JOBS)-1:0]       walk_entry_index;
  logic                               walk_entry_complete;
  logic [31:0]                        walk_entry_source;
  logic [31:0]                        walk_entry_destination;
  logic [7:0]                         walk_entry_protocol;
  logic [LEN_W-1:0]                   walk_entry_length;
  logic [7:0]                         walk_entry_tos;
  logic [7:0]                         walk_entry_ttl;
  logic                               walk_head_valid;
  logic                               walk_head_side;
  logic [$clog2(WALK_JOBS)-1:0]       walk_head_index;
  logic                               walk_start_valid;
  logic [$clog2(WALK_JOBS)-1:0]       walk_start_index;
  logic                               walk_beat_valid;
  logic                               walk_beat_side;
  logic [1:0]                         walk_beat_words;
  logic                               walk_beat_first;
  logic                               walk_beat_last;
  logic                               walk_beat_checksum;
  logic [1:0]                         walk_beat_checksum_word;
  logic                               walk_beat_udp;
  logic [$clog2(WALK_JOBS)-1:0]       walk_beat_index;
  logic                               walk_verdict_valid;
  logic [$clog2(WALK_JOBS)-1:0]       walk_verdict_index;
  logic                               walk_verdict_drop;
  logic                               walk_entry_release;
  logic                               walk_egress_credit;
  logic                               drop_no_session;

  // The top's own chains are stitched by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]                         scan_in_top;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_top = scan_in[25:18];
  assign scan_out[25:18] = '0;

  // Resets and clocks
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

  // Registers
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
    .s_axi_wstrb(s_axi_wstrb),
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
    .contexts_used(contexts_used_q),
    .free_cells(free_cells),
    .drop_malformed(drop_malformed),
    .drop_short(drop_short),
    .drop_no_resource(drop_no_resource),
    .ctx_drop_valid(drop_valid_q),
    .ctx_drop_code(drop_code_q),
    .drop_no_session(drop_no_session),
    .cfg_enable(cfg_enable),
    .cfg_prefix(cfg_prefix),
    .cfg_seed(cfg_seed),
    .cfg_age_limit(cfg_age_limit),
    .age_now(age_now)
  );

  // Ingress opens at the fixed start time once every partition is initialized
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      init_all <= 1'b0;
    else
      init_all <= (&buf_init_q) && ctx_init_q;
  end

  assign start = start_time && init_all;

  // Classifier and distribution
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
    .grant_valid(grant_valid_q),
    .grant_cell(grant_cell_q),
    .grant_credit(grant_credit),
    .wr_valid(wr_valid),
    .wr_cell(wr_cell),
    .wr_lane(wr_lane),
    .wr_end(wr_end),
    .wr_data(wr_data),
    .wr_link(wr_link),
    .wr_credit(wr_credit_q),
    .cell_ack(cell_ack_q),
    .free_valid(free_valid_q),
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
    .frag_credit(frag_credit_q),
    .free_cells(free_cells),
    .drop_short(drop_short),
    .drop_no_resource(drop_no_resource)
  );

  // Bank edge registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      grant_valid_q <= '0;
      wr_credit_q <= '0;
      cell_ack_q <= '0;
      buf_init_q <= '0;
      free_valid_q <= '0;
    end else begin
      grant_valid_q <= buf_grant_valid;
      wr_credit_q <= buf_wr_credit;
      cell_ack_q <= buf_cell_ack;
      buf_init_q <= buf_init_done;
      free_valid_q <= bank_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_cell_q <= buf_grant_cell;
    free_cell_q <= bank_free_cell;
  end

  // Return registers. The walker never reads both banks of one side in a
  // cycle, so each side register is an AND-OR of its two banks, selected by
  // the read requests delayed to the banks' output registers.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      read_delay[b] <= {read_delay[b][1:0], bank_rd_valid[b]};
    for (int s = 0; s < 2; s++)
      side_rd_data[s] <= (buf_rd_data[2 * s] & {BEAT_W{read_delay[2 * s][2]}})
                       | (buf_rd_data[2 * s + 1] & {BEAT_W{read_delay[2 * s + 1][2]}});
    link_rd_data_q <= buf_link_rd_data;
  end

  // Cell buffer banks
  reasm_buf u_buf0 (
    .clk(clk),
    .rst_n(part_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[2:0]),
    .scan_out(scan_out[2:0]),
    .grant_valid(buf_grant_valid[0]),
    .grant_cell(buf_grant_cell[0]),
    .grant_credit(grant_credit[0]),
    .wr_valid(wr_valid[0]),
    .wr_cell(wr_cell[0]),
    .wr_lane(wr_lane[0]),
    .wr_end(wr_end[0]),
    .wr_data(wr_data[0]),
    .wr_link(wr_link[0]),
    .wr_credit(buf_wr_credit[0]),
    .cell_ack(buf_cell_ack[0]),
    .rd_valid(bank_rd_valid[0]),
    .rd_cell(bank_rd_cell[0]),
    .rd_lane(bank_rd_lane[0]),
    .rd_data(buf_rd_data[0]),
    .link_rd_valid(bank_link_rd_valid[0]),
    .link_rd_cell(bank_link_rd_cell[0]),
    .link_rd_data(buf_link_rd_data[0]),
    .free_valid(free_valid_q[0]),
    .free_cell(free_cell_q[0]),
    .init_done(buf_init_done[0])
  );

  reasm_buf u_buf1 (
    .clk(clk),
    .rst_n(part_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:3]),
    .scan_out(scan_out[5:3]),
    .grant_valid(buf_grant_valid[1]),
    .grant_cell(buf_grant_cell[1]),
    .grant_credit(grant_credit[1]),
    .wr_valid(wr_valid[1]),
    .wr_cell(wr_cell[1]),
    .wr_lane(wr_lane[1]),
    .wr_end(wr_end[1]),
    .wr_data(wr_data[1]),
    .wr_link(wr_link[1]),
    .wr_credit(buf_wr_credit[1]),
    .cell_ack(buf_cell_ack[1]),
    .rd_valid(bank_rd_valid[1]),
    .rd_cell(bank_rd_cell[1]),
    .rd_lane(bank_rd_lane[1]),
    .rd_data(buf_rd_data[1]),
    .link_rd_valid(bank_link_rd_valid[1]),
    .link_rd_cell(bank_link_rd_cell[1]),
    .link_rd_data(buf_link_rd_data[1]),
    .free_valid(free_valid_q[1]),
    .free_cell(free_cell_q[1]),
    .init_done(buf_init_done[1])
  );

  reasm_buf u_buf2 (
    .clk(clk),
    .rst_n(part_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[8:6]),
    .scan_out(scan_out[8:6]),
    .grant_valid(buf_grant_valid[2]),
    .grant_cell(buf_grant_cell[2]),
    .grant_credit(grant_credit[2]),
    .wr_valid(wr_valid[2]),
    .wr_cell(wr_cell[2]),
    .wr_lane(wr_lane[2]),
    .wr_end(wr_end[2]),
    .wr_data(wr_data[2]),
    .wr_link(wr_link[2]),
    .wr_credit(buf_wr_credit[2]),
    .cell_ack(buf_cell_ack[2]),
    .rd_valid(bank_rd_valid[2]),
    .rd_cell(bank_rd_cell[2]),
    .rd_lane(bank_rd_lane[2]),
    .rd_data(buf_rd_data[2]),
    .link_rd_valid(bank_link_rd_valid[2]),
    .link_rd_cell(bank_link_rd_cell[2]),
    .link_rd_data(buf_link_rd_data[2]),
    .free_valid(free_valid_q[2]),
    .free_cell(free_cell_q[2]),
    .init_done(buf_init_done[2])
  );

  reasm_buf u_buf3 (
    .clk(clk),
    .rst_n(part_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:9]),
    .scan_out(scan_out[11:9]),
    .grant_valid(buf_grant_valid[3]),
    .grant_cell(buf_grant_cell[3]),
    .grant_credit(grant_credit[3]),
    .wr_valid(wr_valid[3]),
    .wr_cell(wr_cell[3]),
    .wr_lane(wr_lane[3]),
    .wr_end(wr_end[3]),
    .wr_data(wr_data[3]),
    .wr_link(wr_link[3]),
    .wr_credit(buf_wr_credit[3]),
    .cell_ack(buf_cell_ack[3]),
    .rd_valid(bank_rd_valid[3]),
    .rd_cell(bank_rd_cell[3]),
    .rd_lane(bank_rd_lane[3]),
    .rd_data(buf_rd_data[3]),
    .link_rd_valid(bank_link_rd_valid[3]),
    .link_rd_cell(bank_link_rd_cell[3]),
    .link_rd_data(buf_link_rd_data[3]),
    .free_valid(free_valid_q[3]),
    .free_cell(free_cell_q[3]),
    .init_done(buf_init_done[3])
  );

  // Context engine edge registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frag_credit_q <= 1'b0;
      drop_valid_q <= 1'b0;
      job_valid_q <= 1'b0;
      desc_valid_q <= 1'b0;
      contexts_used_q <= '0;
      ctx_init_q <= 1'b0;
      job_credit_q <= 1'b0;
      desc_credit_q <= 1'b0;
      age_now_q <= '0;
      age_limit_q <= AGE_LIMIT_RESET;
    end else begin
      frag_credit_q <= ctx_frag_credit;
      drop_valid_q <= ctx_drop_valid;
      job_valid_q <= ctx_job_valid;
      desc_valid_q <= ctx_desc_valid;
      contexts_used_q <= ctx_contexts_used;
      ctx_init_q <= ctx_init_done;
      job_credit_q <= job_credit;
      desc_credit_q <= desc_credit;
      age_now_q <= age_now;
      age_limit_q <= cfg_age_limit;
    end
  end

  always_ff @(posedge clk) begin
    drop_code_q <= ctx_drop_code;
    job_kind_q <= ctx_job_kind;
    job_source_q <= ctx_job_source;
    job_destination_q <= ctx_job_destination;
    job_protocol_q <= ctx_job_protocol;
    job_length_q <= ctx_job_length;
    job_head_cell_q <= ctx_job_head_cell;
    job_tos_q <= ctx_job_tos;
    job_ttl_q <= ctx_job_ttl;
    desc_last_q <= ctx_desc_last;
    desc_offset_q <= ctx_desc_offset;
    desc_length_q <= ctx_desc_length;
    desc_first_cell_q <= ctx_desc_first_cell;
  end

  // Context engine
  reasm_ctx u_ctx (
    .clk(clk),
    .rst_n(part_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[17:12]),
    .scan_out(scan_out[17:12]),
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
    .frag_credit(ctx_frag_credit),
    .drop_valid(ctx_drop_valid),
    .drop_code(ctx_drop_code),
    .job_valid(ctx_job_valid),
    .job_kind(ctx_job_kind),
    .job_source(ctx_job_source),
    .job_destination(ctx_job_destination),
    .job_protocol(ctx_job_protocol),
    .job_length(ctx_job_length),
    .job_head_cell(ctx_job_head_cell),
    .job_tos(ctx_job_tos),
    .job_ttl(ctx_job_ttl),
    .job_credit(job_credit_q),
    .desc_valid(ctx_desc_valid),
    .desc_last(ctx_desc_last),
    .desc_offset(ctx_desc_offset),
    .desc_length(ctx_desc_length),
    .desc_first_cell(ctx_desc_first_cell),
    .desc_credit(desc_credit_q),
    .age_now(age_now_q),
    .age_limit(age_limit_q),
    .contexts_used(ctx_contexts_used),
    .init_done(ctx_init_done)
  );

  // Walker
  reasm_walker u_walker (
    .clk(clk),
    .rst_n(core_rst_n),
    .job_valid(job_valid_q),
    .job_kind(job_kind_q),
    .job_source(job_source_q),
    .job_destination(job_destination_q),
    .job_protocol(job_protocol_q),
    .job_length(job_length_q),
    .job_head_cell(job_head_cell_q),
    .job_tos(job_tos_q),
    .job_ttl(job_ttl_q),
    .job_credit(job_credit),
    .desc_valid(desc_valid_q),
    .desc_last(desc_last_q),
    .desc_offset(desc_offset_q),
    .desc_length(desc_length_q),
    .desc_first_cell(desc_first_cell_q),
    .desc_credit(desc_credit),
    .bank_rd_valid(bank_rd_valid),
    .bank_rd_cell(bank_rd_cell),
    .bank_rd_lane(bank_rd_lane),
    .bank_link_rd_valid(bank_link_rd_valid),
    .bank_link_rd_cell(bank_link_rd_cell),
    .bank_link_rd_data(link_rd_data_q),
    .bank_free_valid(bank_free_valid),
    .bank_free_cell(bank_free_cell),
    .entry_valid(walk_entry_valid),
    .entry_index(walk_entry_index),
    .entry_complete(walk_entry_complete),
    .entry_source(walk_entry_source),
    .entry_destination(walk_entry_destination),
    .entry_protocol(walk_entry_protocol),
    .entry_length(walk_entry_length),
    .entry_tos(walk_entry_tos),
    .entry_ttl(walk_entry_ttl),
    .head_valid(walk_head_valid),
    .head_side(walk_head_side),
    .head_index(walk_head_index),
    .start_valid(walk_start_valid),
    .start_index(walk_start_index),
    .beat_valid(walk_beat_valid),
    .beat_side(walk_beat_side),
    .beat_words(walk_beat_words),
    .beat_first(walk_beat_first),
    .beat_last(walk_beat_last),
    .beat_checksum(walk_beat_checksum),
    .beat_checksum_word(walk_beat_checksum_word),
    .beat_udp(walk_beat_udp),
    .beat_index(walk_beat_index),
    .verdict_valid(walk_verdict_valid),
    .verdict_index(walk_verdict_index),
    .verdict_drop(walk_verdict_drop),
    .entry_release(walk_entry_release),
    .egress_credit(walk_egress_credit)
  );

  // Translator
  reasm_translator u_translator (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_enable(rst_sync_n),
    .session_clear(session_clear),
    .test_enable(scan_en),
    .side_rd_data(side_rd_data),
    .entry_valid(walk_entry_valid),
    .entry_index(walk_entry_index),
    .entry_complete(walk_entry_complete),
    .entry_source(walk_entry_source),
    .entry_destination(walk_entry_destination),
    .entry_protocol(walk_entry_protocol),
    .entry_length(walk_entry_length),
    .entry_tos(walk_entry_tos),
    .entry_ttl(walk_entry_ttl),
    .head_valid(walk_head_valid),
    .head_side(walk_head_side),
    .head_index(walk_head_index),
    .start_valid(walk_start_valid),
    .start_index(walk_start_index),
    .beat_valid(walk_beat_valid),
    .beat_side(walk_beat_side),
    .beat_words(walk_beat_words),
    .beat_first(walk_beat_first),
    .beat_last(walk_beat_last),
    .beat_checksum(walk_beat_checksum),
    .beat_checksum_word(walk_beat_checksum_word),
    .beat_udp(walk_beat_udp),
    .beat_index(walk_beat_index),
    .verdict_valid(walk_verdict_valid),
    .verdict_index(walk_verdict_index),
    .verdict_drop(walk_verdict_drop),
    .entry_release(walk_entry_release),
    .egress_credit(walk_egress_credit),
    .sess_req_valid(sess_req_valid),
    .sess_req_ready(sess_req_ready),
    .sess_req_data(sess_req_data),
    .sess_rsp_valid(sess_rsp_valid),
    .sess_rsp_data(sess_rsp_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_sop(out_sop),
    .out_eop(out_eop),
    .out_empty(out_empty),
    .cfg_prefix(cfg_prefix),
    .drop_no_session(drop_no_session)
  );

endmodule
