// Context engine. It looks every fragment up in the four ways of its set,
// merges it into the context's holes and links its descriptor in offset order,
// and hands complete and dropped datagrams to the walker as jobs followed by
// their descriptors. All of this runs on a fixed two-cycle beat, so every SRAM
// user owns its cycles. After reset every set is cleared before init_done.
module reasm_ctx
  import reasm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  // Scan chains are stitched by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]                 scan_out,

  input  logic                       frag_valid,
  input  logic [SET_W-1:0]           frag_set,
  input  logic [KEY_W-1:0]           frag_key,
  input  logic [UNIT_W-1:0]          frag_offset,
  input  logic [LEN_W-1:0]           frag_length,
  input  logic                       frag_mf,
  input  logic [GCELL_W-1:0]         frag_first_cell,
  input  logic [7:0]                 frag_tos,
  input  logic [7:0]                 frag_ttl,
  input  logic                       frag_bad,
  output logic                       frag_credit,

  output logic                       drop_valid,
  output logic [2:0]                 drop_code,

  output logic                       job_valid,
  output logic [1:0]                 job_kind,
  output logic [31:0]                job_source,
  output logic [31:0]                job_destination,
  output logic [7:0]                 job_protocol,
  output logic [LEN_W-1:0]           job_length,
  output logic [GCELL_W-1:0]         job_head_cell,
  output logic [7:0]                 job_tos,
  output logic [7:0]                 job_ttl,
  input  logic                       job_credit,

  output logic                       desc_valid,
  output logic                       desc_last,
  output logic [UNIT_W-1:0]          desc_offset,
  output logic [LEN_W-1:0]           desc_length,
  output logic [GCELL_W-1:0]         desc_first_cell,
  input  logic                       desc_credit,

  input  logic [AGE_W-1:0]           age_now,
  input  logic [AGE_W-1:0]           age_limit,
  output logic [CONTEXT_COUNT_W-1:0] contexts_used,
  output logic                       init_done
);

  localparam int SLOT_W = DESC_W - BANK_W;

  logic                          rst_n_q;

  logic                          frag_valid_q;
  logic [SET_W-1:0]              frag_set_q;
  logic [KEY_W-1:0]              frag_key_q;
  logic [UNIT_W-1:0]             frag_offset_q;
  logic [LEN_W-1:0]              frag_length_q;
  logic                          frag_mf_q;
  logic [GCELL_W-1:0]            frag_first_cell_q;
  logic [7:0]                    frag_tos_q;
  logic [7:0]                    frag_ttl_q;
  logic                          frag_bad_q;
  logic                          job_credit_q;
  logic                          desc_credit_q;
  logic [AGE_W-1:0]              age_now_q;
  logic [AGE_W-1:0]              age_limit_q;

  logic                          running;
  logic [SET_W-1:0]              init_set;
  logic                          even;
  logic                          slot;

  // Fragment queue head
  logic                          head_valid;
  logic [SET_W-1:0]              head_set;
  logic [KEY_W-1:0]              head_key;
  logic [UNIT_W-1:0]             head_offset;
  logic [LEN_W-1:0]              head_length;
  logic                          head_mf;
  logic [GCELL_W-1:0]            head_first_cell;
  logic [7:0]                    head_tos;
  logic [7:0]                    head_ttl;
  logic                          head_bad;
  logic                          head_pop;

  // Merge pipeline
  logic                          pipe_read;
  logic [SET_W-1:0]              pipe_read_set;
  logic                          pipe_write;
  logic [SET_W-1:0]              pipe_write_set;
  logic [WAY_W-1:0]              pipe_write_way;
  context_t                      pipe_write_record;
  logic                          pred_read_valid;
  logic [DESC_W-1:0]             pred_read_desc;
  logic                          new_write_valid;
  logic [DESC_W-1:0]             new_write_desc;
  descriptor_t                   new_write_data;
  logic                          pred_write_valid;
  logic [DESC_W-1:0]             pred_write_desc;
  descriptor_t                   pred_write_data;
  logic                          take_valid;
  logic [DESC_W-1:0]             take_desc;
  logic                          report_valid;
  logic [2:0]                    report_code;
  logic                          new_context;

  // Bitmap
  logic [BANKS-1:0]              ready_valid;
  logic [BANKS-1:0][SLOT_W-1:0]  ready_slot;

  // Queues
  logic                          done_push;
  logic [SET_W-1:0]              done_push_set;
  logic [WAY_W-1:0]              done_push_way;
  logic                          done_pop;
  logic                          done_valid;
  logic [SET_W-1:0]              done_set;
  logic [WAY_W-1:0]              done_way;
  logic                          drop_push;
  logic [UNIT_W-1:0]             drop_push_offset;
  logic [LEN_W-1:0]              drop_push_length;
  logic [GCELL_W-1:0]            drop_push_first_cell;
  logic                          drop_pop;
  logic                          drop_waiting;
  logic [UNIT_W-1:0]             drop_offset;
  logic [LEN_W-1:0]              drop_length;
  logic [GCELL_W-1:0]            drop_first_cell;
  logic                          drop_room;

  // Job engine and chain reader
  logic                          free_valid;
  logic [SET_W-1:0]              free_set;
  logic [WAY_W-1:0]              free_way;
  logic                          head_read_valid;
  logic [DESC_W-1:0]             head_read_desc;
  logic                          chain_room;
  logic                          chain_push;
  logic                          chain_single;
  logic [DESC_W-1:0]             chain_head;
  logic [UNIT_W-1:0]             chain_offset;
  logic [LEN_W-1:0]              chain_length;
  logic [GCELL_W-1:0]            chain_first_cell;
  logic                          chain_read_valid;
  logic [DESC_W-1:0]             chain_read_desc;
  logic                          chain_free_valid;
  logic [DESC_W-1:0]             chain_free_desc;

  // SRAMs
  context_t [WAYS-1:0]           ctx_rdata;
  descriptor_t [BANKS-1:0]       desc_rdata;

  assign scan_out = '0;

  // Edge registers
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      frag_valid_q <= 1'b0;
      job_credit_q <= 1'b0;
      desc_credit_q <= 1'b0;
    end else begin
      frag_valid_q <= frag_valid;
      job_credit_q <= job_credit;
      desc_credit_q <= desc_credit;
    end
  end

  always_ff @(posedge clk) begin
    frag_set_q <= frag_set;
    frag_key_q <= frag_key;
    frag_offset_q <= frag_offset;
    frag_length_q <= frag_length;
    frag_mf_q <= frag_mf;
    frag_first_cell_q <= frag_first_cell;
    frag_tos_q <= frag_tos;
    frag_ttl_q <= frag_ttl;
    frag_bad_q <= frag_bad;
    age_now_q <= age_now;
    age_limit_q <= age_limit;
  end

  // Initialization and beat
  // Sets are cleared in cycles 0 to 63 after reset. The beat starts with an
  // even cycle right after, and only even cycles are issue slots.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      running <= 1'b0;
      init_set <= '0;
      even <= 1'b1;
      init_done <= 1'b0;
    end else begin
      init_set <= init_set + SET_W'(!running);
      if (init_set == SET_W'(SETS - 1))
        running <= 1'b1;
      even <= !running || !even;
      init_done <= running;
    end
  end

  assign slot = running && even;

  // Port registers toward the counters and the status register
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      drop_valid <= 1'b0;
      contexts_used <= '0;
    end else begin
      drop_valid <= report_valid;
      contexts_used <= contexts_used + CONTEXT_COUNT_W'(new_context) - CONTEXT_COUNT_W'(free_valid);
    end
  end

  always_ff @(posedge clk) begin
    drop_code <= report_code;
  end

  reasm_ctx_frag_queue u_frag_queue (
    .clk(clk),
    .rst_n(rst_n_q),
    .test_enable(scan_en),
    .in_valid(frag_valid_q),
    .in_set(frag_set_q),
    .in_key(frag_key_q),
    .in_offset(frag_offset_q),
    .in_length(frag_length_q),
    .in_mf(frag_mf_q),
    .in_first_cell(frag_first_cell_q),
    .in_tos(frag_tos_q),
    .in_ttl(frag_ttl_q),
    .in_bad(frag_bad_q),
    .pop(head_pop),
    .head_valid(head_valid),
    .head_set(head_set),
    .head_key(head_key),
    .head_offset(head_offset),
    .head_length(head_length),
    .head_mf(head_mf),
    .head_first_cell(head_first_cell),
    .head_tos(head_tos),
    .head_ttl(head_ttl),
    .head_bad(head_bad),
    .credit(frag_credit)
  );

  reasm_ctx_merge u_merge (
    .clk(clk),
    .rst_n(rst_n_q),
    .slot(slot),
    .age_now(age_now_q),
    .age_limit(age_limit_q),
    .head_valid(head_valid),
    .head_set(head_set),
    .head_key(head_key),
    .head_offset(head_offset),
    .head_length(head_length),
    .head_mf(head_mf),
    .head_first_cell(head_first_cell),
    .head_tos(head_tos),
    .head_ttl(head_ttl),
    .head_bad(head_bad),
    .pop(head_pop),
    .drop_room(drop_room),
    .read_enable(pipe_read),
    .read_set(pipe_read_set),
    .ctx_rdata(ctx_rdata),
    .write_valid(pipe_write),
    .write_set(pipe_write_set),
    .write_way(pipe_write_way),
    .write_record(pipe_write_record),
    .ready_valid(ready_valid),
    .ready_slot(ready_slot),
    .take_valid(take_valid),
    .take_desc(take_desc),
    .pred_read_valid(pred_read_valid),
    .pred_read_desc(pred_read_desc),
    .desc_rdata(desc_rdata),
    .new_write_valid(new_write_valid),
    .new_write_desc(new_write_desc),
    .new_write_data(new_write_data),
    .pred_write_valid(pred_write_valid),
    .pred_write_desc(pred_write_desc),
    .pred_write_data(pred_write_data),
    .done_push(done_push),
    .done_set(done_push_set),
    .done_way(done_push_way),
    .drop_push(drop_push),
    .drop_offset(drop_push_offset),
    .drop_length(drop_push_length),
    .drop_first_cell(drop_push_first_cell),
    .report_valid(report_valid),
    .report_code(report_code),
    .new_context(new_context)
  );

  reasm_ctx_bitmap u_bitmap (
    .clk(clk),
    .rst_n(rst_n_q),
    .take_valid(take_valid),
    .take_desc(take_desc),
    .free_valid(chain_free_valid),
    .free_desc(chain_free_desc),
    .ready_valid(ready_valid),
    .ready_slot(ready_slot)
  );

  reasm_ctx_done_queue u_done_queue (
    .clk(clk),
    .rst_n(rst_n_q),
    .test_enable(scan_en),
    .push(done_push),
    .push_set(done_push_set),
    .push_way(done_push_way),
    .pop(done_pop),
    .head_valid(done_valid),
    .head_set(done_set),
    .head_way(done_way)
  );

  reasm_ctx_drop_queue u_drop_queue (
    .clk(clk),
    .rst_n(rst_n_q),
    .push(drop_push),
    .push_offset(drop_push_offset),
    .push_length(drop_push_length),
    .push_first_cell(drop_push_first_cell),
    .pop(drop_pop),
    .head_valid(drop_waiting),
    .head_offset(drop_offset),
    .head_length(drop_length),
    .head_first_cell(drop_first_cell),
    .room(drop_room)
  );

  reasm_ctx_job u_job (
    .clk(clk),
    .rst_n(rst_n_q),
    .even(even),
    .done_valid(done_valid),
    .done_set(done_set),
    .done_way(done_way),
    .done_pop(done_pop),
    .drop_valid(drop_waiting),
    .drop_offset(drop_offset),
    .drop_length(drop_length),
    .drop_first_cell(drop_first_cell),
    .drop_pop(drop_pop),
    .pipe_write_valid(pipe_write),
    .pipe_write_way(pipe_write_way),
    .free_valid(free_valid),
    .free_set(free_set),
    .free_way(free_way),
    .ctx_rdata(ctx_rdata),
    .head_read_valid(head_read_valid),
    .head_read_desc(head_read_desc),
    .desc_rdata(desc_rdata),
    .chain_room(chain_room),
    .chain_push(chain_push),
    .chain_single(chain_single),
    .chain_head(chain_head),
    .chain_offset(chain_offset),
    .chain_length(chain_length),
    .chain_first_cell(chain_first_cell),
    .job_credit(job_credit_q),
    .job_valid(job_valid),
    .job_kind(job_kind),
    .job_source(job_source),
    .job_destination(job_destination),
    .job_protocol(job_protocol),
    .job_length(job_length),
    .job_head_cell(job_head_cell),
    .job_tos(job_tos),
    .job_ttl(job_ttl)
  );

  reasm_ctx_chain u_chain (
    .clk(clk),
    .rst_n(rst_n_q),
    .even(even),
    .push(chain_push),
    .push_single(chain_single),
    .push_head(chain_head),
    .push_offset(chain_offset),
    .push_length(chain_length),
    .push_first_cell(chain_first_cell),
    .room(chain_room),
    .head_read_valid(head_read_valid),
    .head_read_quarter(head_read_desc[DESC_W-1 -: BANK_W]),
    .read_valid(chain_read_valid),
    .read_desc(chain_read_desc),
    .desc_rdata(desc_rdata),
    .free_valid(chain_free_valid),
    .free_desc(chain_free_desc),
    .desc_credit(desc_credit_q),
    .desc_valid(desc_valid),
    .desc_last(desc_last),
    .desc_offset(desc_offset),
    .desc_length(desc_length),
    .desc_first_cell(desc_first_cell)
  );

  // Context SRAMs, way w in SRAM w
  // Reads of the pipeline come in even cycles, its writes and the job
  // engine's free in odd cycles, and the job engine never takes the way that
  // the pipeline writes.
  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    logic             pipe_here;
    logic             free_here;
    logic [SET_W-1:0] address;
    context_t         wdata;

    assign pipe_here = pipe_write && pipe_write_way == WAY_W'(w);
    assign free_here = free_valid && free_way == WAY_W'(w);

    // Initialization and the job engine's free only need the flags clear, so
    // they write whatever record the write stage holds with its flags cleared.
    always_comb begin
      wdata = pipe_write_record;
      wdata.valid = pipe_here && pipe_write_record.valid;
      wdata.last_seen = pipe_here && pipe_write_record.last_seen;
      wdata.queued = pipe_here && pipe_write_record.queued;
    end

    always_comb begin
      if (!running)
        address = init_set;
      else if (pipe_read)
        address = pipe_read_set;
      else if (pipe_here)
        address = pipe_write_set;
      else
        address = free_set;
    end

    reasm_sram_64x256 u_ctx_sram (
      .clk(clk),
      .ce(!running || pipe_read || pipe_here || free_here),
      .we(!running || pipe_here || free_here),
      .addr(address),
      .wdata(wdata),
      .rdata(ctx_rdata[w])
    );
  end

  // Descriptor SRAMs, quarter q in SRAM q
  // Odd cycles carry the pipeline's predecessor read or its two link writes,
  // which always fall in two quarters. Even cycles carry the job engine's
  // head read and a chain read of another quarter.
  for (genvar q = 0; q < BANKS; q++) begin : gen_quarter
    logic              pred_read_here;
    logic              new_here;
    logic              pred_write_here;
    logic              head_here;
    logic              chain_here;
    logic [SLOT_W-1:0] address;

    assign pred_read_here = pred_read_valid && pred_read_desc[DESC_W-1 -: BANK_W] == BANK_W'(q);
    assign new_here = new_write_valid && new_write_desc[DESC_W-1 -: BANK_W] == BANK_W'(q);
    assign pred_write_here = pred_write_valid && pred_write_desc[DESC_W-1 -: BANK_W] == BANK_W'(q);
    assign head_here = head_read_valid && head_read_desc[DESC_W-1 -: BANK_W] == BANK_W'(q);
    assign chain_here = chain_read_valid && chain_read_desc[DESC_W-1 -: BANK_W] == BANK_W'(q);

    always_comb begin
      if (head_here)
        address = head_read_desc[SLOT_W-1:0];
      else if (chain_here)
        address = chain_read_desc[SLOT_W-1:0];
      else if (pred_read_here)
        address = pred_read_desc[SLOT_W-1:0];
      else if (new_here)
        address = new_write_desc[SLOT_W-1:0];
      else
        address = pred_write_desc[SLOT_W-1:0];
    end

    reasm_sram_256x64 u_desc_sram (
      .clk(clk),
      .ce(head_here || chain_here || pred_read_here || new_here || pred_write_here),
      .we(new_here || pred_write_here),
      .addr(address),
      .wdata(new_here ? new_write_data : pred_write_data),
      .rdata(desc_rdata[q])
    );
  end

endmodule
