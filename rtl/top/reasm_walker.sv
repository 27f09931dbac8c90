// Egress walker. Jobs and descriptors from the context engine are taken in
// order, and every fragment's cells are read in offset order at one beat per
// cycle and pushed back to their banks' free lists. A complete job's first cell
// is read as soon as the job is queued, so the translator can look the datagram
// up early, and its data streams once the translator's verdict is in. Drop jobs
// walk the same cells through their link entries without reading data. The
// translator keeps the job fields in its own entry of the same index and
// frees the entry. The queue holds more jobs than the context engine has
// credits, so a credit goes back early while the queue has room for every job
// the engine could still send. The two banks on one side of
// the context engine share a return register, so a header read waits while
// the stream reads that side.
module reasm_walker
  import reasm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             job_valid,
  input  logic [1:0]                       job_kind,
  input  logic [31:0]                      job_source,
  input  logic [31:0]                      job_destination,
  input  logic [7:0]                       job_protocol,
  input  logic [LEN_W-1:0]                 job_length,
  input  logic [GCELL_W-1:0]               job_head_cell,
  input  logic [7:0]                       job_tos,
  input  logic [7:0]                       job_ttl,
  output logic                             job_credit,

  input  logic                             desc_valid,
  input  logic                             desc_last,
  input  logic [UNIT_W-1:0]                desc_offset,
  input  logic [LEN_W-1:0]                 desc_length,
  input  logic [GCELL_W-1:0]               desc_first_cell,
  output logic                             desc_credit,

  output logic [BANKS-1:0]                 bank_rd_valid,
  output logic [BANKS-1:0][CELL_W-1:0]     bank_rd_cell,
  output logic [BANKS-1:0]                 bank_rd_lane,
  output logic [BANKS-1:0]                 bank_link_rd_valid,
  output logic [BANKS-1:0][CELL_W-1:0]     bank_link_rd_cell,
  input  logic [BANKS-1:0][LINK_W-1:0]     bank_link_rd_data,
  output logic [BANKS-1:0]                 bank_free_valid,
  output logic [BANKS-1:0][CELL_W-1:0]     bank_free_cell,

  output logic                             entry_valid,
  output logic [$clog2(WALK_JOBS)-1:0]     entry_index,
  output logic                             entry_complete,
  output logic [31:0]                      entry_source,
  output logic [31:0]                      entry_destination,
  output logic [7:0]                       entry_protocol,
  output logic [LEN_W-1:0]                 entry_length,
  output logic [7:0]                       entry_tos,
  output logic [7:0]                       entry_ttl,

  output logic                             head_valid,
  output logic                             head_side,
  output logic [$clog2(WALK_JOBS)-1:0]     head_index,

  output logic                             start_valid,
  output logic [$clog2(WALK_JOBS)-1:0]     start_index,

  output logic                             beat_valid,
  output logic                             beat_side,
  output logic [1:0]                       beat_words,
  output logic                             beat_first,
  output logic                             beat_last,
  output logic                             beat_checksum,
  output logic [1:0]                       beat_checksum_word,
  output logic                             beat_udp,
  output logic [$clog2(WALK_JOBS)-1:0]     beat_index,

  input  logic                             verdict_valid,
  input  logic [$clog2(WALK_JOBS)-1:0]     verdict_index,
  input  logic                             verdict_drop,
  input  logic                             entry_release,
  input  logic                             egress_credit
);

  localparam int JOB_INDEX_W = $clog2(WALK_JOBS);
  localparam int HELD_W = $clog2(JOB_DEPTH + 1);
  localparam int USED_W = $clog2(WALK_JOBS + 1);
  localparam int ROOM_W = USED_W + 1;
  localparam int FRAG_INDEX_W = $clog2(DESC_DEPTH);
  localparam int EGRESS_COUNT_W = $clog2(EGRESS_BEATS + 1);
  localparam int LINK_STAGES = 5;
  localparam logic [7:0] PROTOCOL_TCP = 8'd6;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;
  localparam logic [LEN_W-1:0] BEAT_LENGTH = LEN_W'(BEAT_BYTES);
  localparam logic [LEN_W-1:0] CELL_LENGTH = LEN_W'(2 * BEAT_BYTES);
  localparam logic [LEN_W-1:0] FOUR_CELLS = LEN_W'(8 * BEAT_BYTES);

  // Job queue; the other job fields wait in the translator's entries
  logic [WALK_JOBS-1:0]                job_complete_q;
  logic [WALK_JOBS-1:0]                job_tcp_q;
  logic [WALK_JOBS-1:0]                job_udp_q;
  logic [WALK_JOBS-1:0][GCELL_W-1:0]   job_cell_q;
  logic [JOB_INDEX_W:0]                job_put;
  logic [JOB_INDEX_W:0]                job_look;
  logic [JOB_INDEX_W:0]                job_take;

  // Entries in use and credits held back from the context engine
  logic [USED_W-1:0]                   jobs_used;
  logic [USED_W-1:0]                   jobs_used_next;
  logic [HELD_W-1:0]                   credits_held;
  logic [HELD_W-1:0]                   held_now;
  logic                                credit_go;

  // Descriptor FIFO with each fragment's first link entry
  logic [DESC_DEPTH-1:0]               frag_last_q;
  logic [DESC_DEPTH-1:0][UNIT_W-1:0]   frag_offset_q;
  logic [DESC_DEPTH-1:0][LEN_W-1:0]    frag_length_q;
  logic [DESC_DEPTH-1:0][GCELL_W-1:0]  frag_cell_q;
  logic [DESC_DEPTH-1:0][LINK_W-1:0]   frag_link_q;
  logic [DESC_DEPTH-1:0]               frag_link_ok;
  logic [FRAG_INDEX_W:0]               frag_put;
  logic [FRAG_INDEX_W:0]               frag_fetch;
  logic [FRAG_INDEX_W:0]               frag_take;

  // Stream state
  logic                                frag_active;
  logic                                frag_is_last;
  logic                                job_active;
  logic                                drop_mode;
  logic                                job_tcp;
  logic                                job_udp;
  logic                                lane;
  logic [LEN_W-1:0]                    remaining;
  logic [BANK_W-1:0]                   bank_cell;
  logic [BANK_W-1:0]                   bank_now;
  logic [CELL_W-1:0]                   cell_now;
  logic [BANKS-1:0][CELL_W-1:0]        next_cell;
  logic [BANKS-1:0]                    next_ok;
  logic [JOB_INDEX_W-1:0]              job_index;

  // Egress credits and verdicts
  logic [EGRESS_COUNT_W-1:0]           egress_count;
  logic [WALK_JOBS-1:0]                verdict_ok;
  logic [WALK_JOBS-1:0]                verdict_drop_q;

  // Link return tags, stage 0 beside the request registers
  logic [LINK_STAGES-1:0]                    chain_tag_valid;
  logic [LINK_STAGES-1:0][BANK_W-1:0]        chain_tag_bank;
  logic [LINK_STAGES-1:0]                    fetch_tag_valid;
  logic [LINK_STAGES-1:0][BANK_W-1:0]        fetch_tag_bank;
  logic [LINK_STAGES-1:0][FRAG_INDEX_W-1:0]  fetch_tag_index;

  // Queue heads
  logic [JOB_INDEX_W-1:0]   look_index;
  logic                     look_pending;
  logic                     look_complete;
  logic [BANK_W-1:0]        look_bank;
  logic [CELL_W-1:0]        look_cell;
  logic                     head_go;
  logic                     look_advance;
  logic [JOB_INDEX_W-1:0]   take_index;
  logic                     take_pending;
  logic                     take_complete;
  logic                     take_drop;
  logic                     job_ready;
  logic [FRAG_INDEX_W-1:0]  fetch_index;
  logic                     fetch_pending;
  logic                     fetch_needed;
  logic [BANK_W-1:0]        fetch_bank;
  logic [CELL_W-1:0]        fetch_cell;
  logic                     fetch_go;
  logic                     fetch_advance;
  logic [FRAG_INDEX_W-1:0]  head_frag;
  logic                     frag_ready;

  assign look_index = job_look[JOB_INDEX_W-1:0];
  assign look_pending = job_look != job_put;
  assign look_complete = job_complete_q[look_index];
  assign look_bank = job_cell_q[look_index][GCELL_W-1:CELL_W];
  assign look_cell = job_cell_q[look_index][CELL_W-1:0];

  assign take_index = job_take[JOB_INDEX_W-1:0];
  assign take_pending = job_take != job_look;
  assign take_complete = job_complete_q[take_index];
  assign take_drop = !take_complete || verdict_drop_q[take_index];
  assign job_ready = take_pending && (!take_complete || verdict_ok[take_index]);

  assign fetch_index = frag_fetch[FRAG_INDEX_W-1:0];
  assign fetch_pending = frag_fetch != frag_put;
  assign fetch_needed = frag_length_q[fetch_index] > CELL_LENGTH;
  assign fetch_bank = frag_cell_q[fetch_index][GCELL_W-1:CELL_W];
  assign fetch_cell = frag_cell_q[fetch_index][CELL_W-1:0];

  assign head_frag = frag_take[FRAG_INDEX_W-1:0];
  assign frag_ready = frag_take != frag_put && frag_link_ok[head_frag];

  // Next step, from the fragment in progress or from the FIFO head
  logic                     step_ready;
  logic                     step_drop;
  logic [BANK_W-1:0]        step_bank;
  logic [CELL_W-1:0]        step_cell;
  logic [LEN_W-1:0]         step_remaining;
  logic                     step_lane;
  logic                     step_go;
  logic                     step_data;
  logic                     step_short;
  logic                     step_cell_end;
  logic                     step_frag_end;
  logic                     step_chain;
  logic                     step_job_start;
  logic                     step_frag_last;
  logic [1:0]               step_words;
  logic                     step_tcp;
  logic                     step_udp;
  logic [UNIT_W-1:0]        step_offset;
  logic                     step_checksum;
  logic [1:0]               step_checksum_word;
  logic [LINK_W-1:0]        step_link;
  logic [BANKS-1:0][CELL_W-1:0] link_cells;

  always_comb begin
    if (frag_active) begin
      step_ready = lane || next_ok[bank_cell];
      step_drop = drop_mode;
      step_bank = lane ? bank_now : bank_cell;
      step_cell = lane ? cell_now : next_cell[bank_cell];
      step_remaining = remaining;
    end else begin
      step_ready = frag_ready && (job_active || job_ready);
      step_drop = job_active ? drop_mode : take_drop;
      step_bank = frag_cell_q[head_frag][GCELL_W-1:CELL_W];
      step_cell = frag_cell_q[head_frag][CELL_W-1:0];
      step_remaining = frag_length_q[head_frag];
    end
  end

  assign step_lane = frag_active && lane;
  assign step_go = step_ready && (step_drop || egress_count != '0);
  assign step_data = step_go && !step_drop;
  assign step_short = step_remaining <= BEAT_LENGTH;
  assign step_cell_end = step_drop || step_lane || step_short;
  assign step_frag_end = step_drop ? step_remaining <= CELL_LENGTH : step_short;
  assign step_chain = step_go && frag_active && !lane && step_remaining > FOUR_CELLS;
  assign step_job_start = step_go && !frag_active && !job_active;
  assign step_frag_last = frag_active ? frag_is_last : frag_last_q[head_frag];
  assign step_link = frag_link_q[head_frag];

  // Checksum position for the translator, counted in 8-byte words
  assign step_words = step_short ? 2'((step_remaining - 1'b1) >> 3) : 2'd3;
  assign step_tcp = job_active ? job_tcp : job_tcp_q[take_index];
  assign step_udp = job_active ? job_udp : job_udp_q[take_index];
  assign step_offset = frag_offset_q[head_frag];

  always_comb begin
    step_checksum = 1'b0;
    step_checksum_word = 2'd0;
    if (!frag_active) begin
      // A TCP datagram too short to hold both checksum bytes is left alone
      if (step_tcp && step_offset <= UNIT_W'(2)) begin
        step_checksum_word = 2'd2 - step_offset[1:0];
        step_checksum = step_checksum_word <= step_words
                        && step_remaining >= LEN_W'({step_checksum_word, 3'b010});
      end
      if (step_udp && step_offset == '0)
        step_checksum = 1'b1;
    end
  end

  // Header reads share a side's return register with the stream, which wins
  assign head_go = look_pending && look_complete && !(step_data && step_bank[1] == look_bank[1]);
  assign look_advance = look_pending && (!look_complete || head_go);

  // First link entries share a bank's link port with the stream, which wins
  assign fetch_go = fetch_pending && fetch_needed
                    && !(step_chain && step_bank == fetch_bank);
  assign fetch_advance = fetch_pending && (!fetch_needed || fetch_go);

  // Job queue
  always_ff @(posedge clk) begin
    if (job_valid) begin
      job_complete_q[job_put[JOB_INDEX_W-1:0]] <= job_kind == JOB_COMPLETE;
      job_tcp_q[job_put[JOB_INDEX_W-1:0]] <= job_protocol == PROTOCOL_TCP;
      job_udp_q[job_put[JOB_INDEX_W-1:0]] <= job_protocol == PROTOCOL_UDP;
      job_cell_q[job_put[JOB_INDEX_W-1:0]] <= job_head_cell;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_put <= '0;
      job_look <= '0;
      job_take <= '0;
      start_valid <= 1'b0;
    end else begin
      if (job_valid)
        job_put <= job_put + 1'b1;
      if (look_advance)
        job_look <= job_look + 1'b1;
      if (step_job_start)
        job_take <= job_take + 1'b1;
      start_valid <= step_job_start;
    end
  end

  // Job credits. Each arriving job holds its credit back until the entries in
  // use, plus every job the engine could still send on the credits it has
  // (counting those in flight both ways), fit in the queue. One credit goes
  // back a cycle, which is enough, since at most one job arrives and one entry
  // is freed in a cycle.
  assign jobs_used_next = jobs_used + USED_W'(job_valid) - USED_W'(entry_release);
  assign held_now = credits_held + HELD_W'(job_valid);
  assign credit_go = held_now != '0
                     && ROOM_W'(jobs_used_next) + ROOM_W'(JOB_DEPTH + 1) <= ROOM_W'(WALK_JOBS) + ROOM_W'(held_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jobs_used <= '0;
      credits_held <= '0;
      job_credit <= 1'b0;
    end else begin
      jobs_used <= jobs_used_next;
      credits_held <= held_now - HELD_W'(credit_go);
      job_credit <= credit_go;
    end
  end

  always_ff @(posedge clk) begin
    if (step_job_start)
      start_index <= take_index;
  end

  // The translator takes the job fields into its entry of the same index
  assign entry_valid = job_valid;
  assign entry_index = job_put[JOB_INDEX_W-1:0];
  assign entry_complete = job_kind == JOB_COMPLETE;
  assign entry_source = job_source;
  assign entry_destination = job_destination;
  assign entry_protocol = job_protocol;
  assign entry_length = job_length;
  assign entry_tos = job_tos;
  assign entry_ttl = job_ttl;

  // Descriptor FIFO
  always_ff @(posedge clk) begin
    if (desc_valid) begin
      frag_last_q[frag_put[FRAG_INDEX_W-1:0]] <= desc_last;
      frag_offset_q[frag_put[FRAG_INDEX_W-1:0]] <= desc_offset;
      frag_length_q[frag_put[FRAG_INDEX_W-1:0]] <= desc_length;
      frag_cell_q[frag_put[FRAG_INDEX_W-1:0]] <= desc_first_cell;
    end
    if (fetch_tag_valid[LINK_STAGES-1])
      frag_link_q[fetch_tag_index[LINK_STAGES-1]] <= bank_link_rd_data[fetch_tag_bank[LINK_STAGES-1]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_put <= '0;
      frag_fetch <= '0;
      frag_take <= '0;
      frag_link_ok <= '0;
      desc_credit <= 1'b0;
    end else begin
      if (desc_valid) begin
        frag_put <= frag_put + 1'b1;
        frag_link_ok[frag_put[FRAG_INDEX_W-1:0]] <= 1'b0;
      end
      if (fetch_advance) begin
        frag_fetch <= frag_fetch + 1'b1;
        if (!fetch_needed)
          frag_link_ok[fetch_index] <= 1'b1;
      end
      if (fetch_tag_valid[LINK_STAGES-1])
        frag_link_ok[fetch_tag_index[LINK_STAGES-1]] <= 1'b1;
      if (step_go && !frag_active)
        frag_take <= frag_take + 1'b1;
      desc_credit <= step_go && !frag_active;
    end
  end

  // Stream state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_active <= 1'b0;
      job_active <= 1'b0;
      lane <= 1'b0;
    end else if (step_go) begin
      frag_active <= !step_frag_end;
      job_active <= !(step_frag_end && step_frag_last);
      lane <= !step_drop && !step_cell_end;
    end
  end

  always_ff @(posedge clk) begin
    if (step_go) begin
      remaining <= step_remaining - (step_drop ? CELL_LENGTH : BEAT_LENGTH);
      if (!step_lane) begin
        cell_now <= step_cell;
        bank_now <= step_bank;
        bank_cell <= step_bank + 1'b1;
      end
      if (!frag_active)
        frag_is_last <= frag_last_q[head_frag];
    end
    if (step_job_start) begin
      drop_mode <= take_drop;
      job_tcp <= job_tcp_q[take_index];
      job_udp <= job_udp_q[take_index];
      job_index <= take_index;
    end
  end

  // Next cell of each bank. A fragment's first link entry names its cells
  // 1 to 4; every later cell's entry names the cell four places on.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [BANK_W-1:0] distance;
      distance = BANK_W'(b) - step_bank;
      link_cells[b] = step_link[LINK_W-1-CELL_W*int'(distance) -: CELL_W];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (step_go && !frag_active)
        next_cell[b] <= link_cells[b];
      if (chain_tag_valid[LINK_STAGES-1] && chain_tag_bank[LINK_STAGES-1] == BANK_W'(b))
        next_cell[b] <= bank_link_rd_data[b][LINK_W-1 -: CELL_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_ok <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (step_go && !frag_active)
          next_ok[b] <= 1'b1;
        if (step_chain && step_bank == BANK_W'(b))
          next_ok[b] <= 1'b0;
        if (chain_tag_valid[LINK_STAGES-1] && chain_tag_bank[LINK_STAGES-1] == BANK_W'(b))
          next_ok[b] <= 1'b1;
      end
    end
  end

  // Egress credits and verdicts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_count <= EGRESS_COUNT_W'(EGRESS_BEATS);
      verdict_ok <= '0;
    end else begin
      egress_count <= egress_count - EGRESS_COUNT_W'(step_data) + EGRESS_COUNT_W'(egress_credit);
      if (step_job_start)
        verdict_ok[take_index] <= 1'b0;
      if (verdict_valid)
        verdict_ok[verdict_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_valid)
      verdict_drop_q[verdict_index] <= verdict_drop;
  end

  // Bank requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_rd_valid <= '0;
      bank_link_rd_valid <= '0;
      bank_free_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_rd_valid[b] <= (step_data && step_bank == BANK_W'(b)) || (head_go && look_bank == BANK_W'(b));
        bank_link_rd_valid[b] <= (step_chain && step_bank == BANK_W'(b)) || (fetch_go && fetch_bank == BANK_W'(b));
        bank_free_valid[b] <= step_go && step_cell_end && step_bank == BANK_W'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (step_bank == BANK_W'(b)) begin
        bank_rd_cell[b] <= step_data ? step_cell : look_cell;
        bank_rd_lane[b] <= step_data && step_lane;
        bank_link_rd_cell[b] <= step_chain ? step_cell : fetch_cell;
      end else begin
        bank_rd_cell[b] <= look_cell;
        bank_rd_lane[b] <= 1'b0;
        bank_link_rd_cell[b] <= fetch_cell;
      end
      bank_free_cell[b] <= step_cell;
    end
  end

  // Link return tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_tag_valid <= '0;
      fetch_tag_valid <= '0;
    end else begin
      chain_tag_valid <= {chain_tag_valid[LINK_STAGES-2:0], step_chain};
      fetch_tag_valid <= {fetch_tag_valid[LINK_STAGES-2:0], fetch_go};
    end
  end

  always_ff @(posedge clk) begin
    chain_tag_bank <= {chain_tag_bank[LINK_STAGES-2:0], step_bank};
    fetch_tag_bank <= {fetch_tag_bank[LINK_STAGES-2:0], fetch_bank};
    fetch_tag_index <= {fetch_tag_index[LINK_STAGES-2:0], fetch_index};
  end

  // Beat marks for the translator, in step with the request registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= step_data;
  end

  always_ff @(posedge clk) begin
    beat_side <= step_bank[1];
    beat_words <= step_words;
    beat_first <= !frag_active && !job_active;
    beat_last <= step_frag_end && step_frag_last;
    beat_checksum <= step_checksum;
    beat_checksum_word <= step_checksum_word;
    beat_udp <= step_udp;
    beat_index <= job_active ? job_index : take_index;
  end

  // Header reads
  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else
      head_valid <= head_go;
  end

  always_ff @(posedge clk) begin
    if (head_go) begin
      head_side <= look_bank[1];
      head_index <= look_index;
    end
  end

endmodule
