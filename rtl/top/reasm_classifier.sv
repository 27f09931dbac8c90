// Ingress classifier. Each frame's IPv4 header is checked and hashed in a
// pipeline beside the payload path, which ends in one entry for the fragment
// table. The payload is shifted by the header length so that it starts at byte
// 0 of a beat, cut at the total length, and queued for the distribution. Every
// frame leaves at least one queue entry, the last one marked, and a frame that
// ends before its first payload byte leaves a single token entry. When the
// queue is full the input register and the shifter hold, and in_ready is low.
// IPv4 options are walked in parallel, in blocks of positions whose results
// are chained a cycle later, so a header with options costs no cycle.
module reasm_classifier
  import reasm_pkg::*;
#(
  parameter int FRAGMENT_SLOTS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [BEAT_W-1:0]     in_data,
  input  logic                  in_sop,
  input  logic                  in_eop,
  input  logic [EMPTY_W-1:0]    in_empty,

  input  logic                  port_enable,
  input  logic                  start,
  input  logic                  cfg_enable,
  input  logic [31:0]           cfg_seed,

  output logic                  entry_valid,
  output logic                  entry_drop,
  output logic [KEY_W-1:0]      entry_key,
  output logic [UNIT_W-1:0]     entry_offset,
  output logic [UNIT_W-1:0]     entry_length,
  output logic                  entry_mf,
  output logic [7:0]            entry_tos,
  output logic [7:0]            entry_ttl,
  output logic [4:0]            entry_cells,
  output logic                  set_valid,
  output logic [SET_W-1:0]      set_index,
  input  logic                  slot_release,

  output logic                  beat_valid,
  output logic [BEAT_W-1:0]     beat_data,
  output logic                  beat_first,
  output logic                  beat_last,
  output logic                  beat_bad,
  output logic                  beat_token,
  output logic [5:0]            beat_bytes,
  input  logic                  beat_pop,

  output logic                  drop_malformed
);

  // A first beat waits two cycles in the queue for its admission, and the
  // hold flag counts a pop only an edge late, so five entries keep one beat
  // in each cycle moving.
  localparam int QUEUE_DEPTH = 5;
  localparam int QUEUE_MARK_W = 10;
  localparam int QUEUE_W = BEAT_W + QUEUE_MARK_W;
  localparam int QUEUE_COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int SLOT_W = $clog2(FRAGMENT_SLOTS + 1);
  localparam logic [15:0] MAX_PAYLOAD = 16'(MAX_FRAG_BYTES);
  localparam logic [31:0] HASH_FACTOR = 32'h9E37_79B1;
  localparam int HASH_TERMS = $countones(HASH_FACTOR);
  localparam int OPTION_BYTES = 40;
  localparam int HEAD_WALK = 5;
  localparam int FIRST_WALK = 10;
  localparam int FIRST_BEAT_OPTIONS = 12;
  localparam int ROUTE_BIT = OPTION_BYTES;

  // Input register
  logic                      input_clk;
  logic                      ir_valid;
  logic [BEAT_W-1:0]         ir_data;
  logic                      ir_sop;
  logic                      ir_eop;
  logic [EMPTY_W-1:0]        ir_empty;

  // Ingress flow control
  logic                      accept;
  logic                      in_frame;
  logic                      in_frame_next;
  logic [SLOT_W-1:0]         slots_used;
  logic [SLOT_W-1:0]         slots_next;
  logic [QUEUE_COUNT_W-1:0]  queue_count;
  logic [QUEUE_COUNT_W-1:0]  queue_next;
  logic                      hold;
  logic                      hold_next;
  logic                      ready;
  logic                      ready_next;
  logic                      block_sop;

  // Frame in the payload path
  logic                      frame_open;
  logic [5:0]                frame_beat;
  logic                      frame_long;
  logic [2:0]                frame_shift;
  logic [7:0]                frame_shift_select;
  logic                      frame_emit;
  logic [5:0]                frame_last;
  logic [5:0]                frame_end_beat;
  logic [5:0]                frame_end_bytes;
  logic [5:0]                frame_count;
  logic                      frame_done;
  logic                      end_pending;
  logic [EMPTY_W-1:0]        end_empty;
  logic                      previous_clk;
  logic [BEAT_W-1:0]         previous;

  // Fields of a first beat in the input register
  logic [3:0]                head_version;
  logic [3:0]                head_ihl;
  logic [15:0]               head_total;
  logic [16:0]               head_payload_minus_one;
  logic [15:0]               head_total_minus_one;
  logic                      head_emit;
  logic                      head_cut;

  // Payload step
  logic                      step;
  logic                      continuing;
  logic [5:0]                beat_index;
  logic [5:0]                header_bytes;
  logic                      emit_beat;
  logic                      beat_tail;
  logic                      beat_short;
  logic                      end_now;
  logic [EMPTY_W-1:0]        end_unused;
  logic                      end_tail;
  logic                      end_flush;
  logic                      end_token;
  logic                      end_short;
  logic                      push;
  logic [BEAT_W-1:0]         shifted;
  logic                      push_first;
  logic                      push_last;
  logic                      push_bad;
  logic [5:0]                push_bytes;
  logic [QUEUE_W-1:0]        queue_head;

  // Header pipeline, first stage
  logic                      header_beat1;
  logic [15:0]               head_mask;
  logic [15:0]               frame_mask;
  logic [15:0]               word_mask;
  logic [3:0][31:0]          header_words;
  logic                      c1_first;
  logic                      c1_second;
  logic                      c1_ended;
  logic                      c1_cut;
  logic                      second_cut;
  logic [2:0][19:0]          c1_words;
  logic                      c1_version_ok;
  logic [3:0]                c1_ihl;
  logic [15:0]               c1_payload;
  logic                      c1_mf;
  logic [12:0]               c1_offset;
  logic [KEY_W-1:0]          c1_key;
  logic [7:0]                c1_tos;
  logic [7:0]                c1_ttl;
  logic [31:0]               c1_mixed;

  // Header pipeline, second stage
  logic [16:0]               fragment_end;
  logic                      c1_rules_ok;
  logic [18:0][31:0]         checksum_operands;
  logic [3:0][31:0]          checksum_terms;
  logic [20:0]               checksum_sum;
  logic                      c2_valid;
  logic                      c2_waiting;
  logic [20:0]               c2_sum;
  logic                      c2_header_ok;
  logic                      c2_rules_ok;
  logic [KEY_W-1:0]          c2_key;
  logic [UNIT_W-1:0]         c2_offset;
  logic [UNIT_W-1:0]         c2_length;
  logic                      c2_mf;
  logic [7:0]                c2_tos;
  logic [7:0]                c2_ttl;
  logic [4:0]                c2_cells;
  logic [3:0][31:0]          hash_vectors;
  logic [1:0][31:0]          c2_hash;

  // Option walk
  logic                      options_first;
  logic                      options_second;
  logic                      options_first_clk;
  logic                      options_second_clk;
  logic [3:0]                tail_ihl;
  logic [OPTION_BYTES-1:0]   head_open;
  logic [OPTION_BYTES:0]     head_fits;
  logic [OPTION_BYTES-1:0]   first_open;
  logic [OPTION_BYTES:0]     first_fits;
  logic [OPTION_BYTES-1:0]   tail_open;
  logic [OPTION_BYTES:0]     tail_fits;
  logic [OPTION_BYTES-1:0][7:0] head_bytes;
  logic [OPTION_BYTES-1:0][7:0] first_bytes;
  logic [OPTION_BYTES-1:0][7:0] tail_bytes;
  logic [OPTION_BYTES-1:0][OPTION_BYTES:0] head_steps;
  logic [OPTION_BYTES-1:0][OPTION_BYTES:0] first_steps;
  logic [OPTION_BYTES-1:0][OPTION_BYTES:0] tail_steps;
  logic [OPTION_BYTES:0]     head_walk;
  logic [OPTION_BYTES:0]     c1_walk;
  logic [OPTION_BYTES:0]     first_walk;
  logic [OPTION_BYTES-1:0][OPTION_BYTES:0] tail_blocks;
  logic [OPTION_BYTES-1:0]   option_exit;
  logic [OPTION_BYTES-1:0][OPTION_BYTES:0] option_blocks;
  logic [OPTION_BYTES-1:0]   option_routes;
  logic                      tail_route;

  // Decision
  logic                      decide;
  logic [16:0]               checksum_fold;
  logic                      legal;

  function automatic logic [15:0] header_word(logic [BEAT_W-1:0] data, int w);
    return data[BEAT_W-1-16*w -: 16];
  endfunction

  // Carry-save reduction of up to 19 operands to at most four vectors,
  // without carry propagation
  function automatic logic [3:0][31:0] carry_save(logic [18:0][31:0] operands, int count, int target);
    logic [18:0][31:0] terms;
    int                left;

    terms = operands;
    left = count;
    while (left > target) begin
      int groups;

      groups = left / 3;
      for (int g = 0; g < groups; g++) begin
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;

        a = terms[3 * g];
        b = terms[3 * g + 1];
        c = terms[3 * g + 2];
        terms[2 * g] = a ^ b ^ c;
        terms[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int r = 0; r < left - 3 * groups; r++)
        terms[2 * groups + r] = terms[3 * groups + r];
      left = left - groups;
    end
    for (int r = left; r < 4; r++)
      terms[r] = '0;
    return {terms[3], terms[2], terms[1], terms[0]};
  endfunction

  // Header words below a limit
  function automatic logic [15:0] limit_mask(logic [4:0] limit);
    logic [15:0] mask;

    for (int w = 0; w < 16; w++)
      mask[w] = 5'(w) < limit;
    return mask;
  endfunction

  // Header words of one beat, masked to the header length
  function automatic logic [18:0][31:0] masked_words(logic [BEAT_W-1:0] data, logic [15:0] mask);
    logic [18:0][31:0] words;

    words = '0;
    for (int w = 0; w < 16; w++) begin
      if (mask[w])
        words[w] = 32'(data[BEAT_W-1-16*w -: 16]);
    end
    return words;
  endfunction

  // x times HASH_FACTOR, low 32 bits, as one shifted copy of x for each set bit
  function automatic logic [18:0][31:0] hash_terms(logic [31:0] x);
    logic [18:0][31:0] terms;
    int                n;

    terms = '0;
    n = 0;
    for (int i = 0; i < 32; i++) begin
      if (HASH_FACTOR[i]) begin
        terms[n] = x << i;
        n++;
      end
    end
    return terms;
  endfunction

  // Option positions below the header's end, where the walk can go on
  function automatic logic [OPTION_BYTES-1:0] option_open(logic [3:0] ihl);
    logic [OPTION_BYTES-1:0] open;

    for (int k = 0; k < OPTION_BYTES; k++)
      open[k] = 6'(k + 20) < {ihl, 2'b00};
    return open;
  endfunction

  // Ends of an option that still fit in the header
  function automatic logic [OPTION_BYTES:0] option_fits(logic [3:0] ihl);
    logic [OPTION_BYTES:0] fits;

    for (int k = 0; k <= OPTION_BYTES; k++)
      fits[k] = 6'(k + 20) <= {ihl, 2'b00};
    return fits;
  endfunction

  // One walk step from position i: the next position as a one-hot set, empty
  // where the walk ends, and the route bit for an unexpired loose or strict
  // source route that fits in the header. Type 0 ends the list, type 1 is one
  // byte, and any other type has its length in the next byte.
  // A route that fits makes the frame malformed whatever follows, so the step
  // past it is left in, which keeps the pointer compare off the walk.
  function automatic logic [OPTION_BYTES:0] option_step(logic [OPTION_BYTES-1:0][7:0] bytes, int i,
                                                        logic [OPTION_BYTES-1:0] open,
                                                        logic [OPTION_BYTES:0] fits);
    logic [7:0]            kind;
    logic [7:0]            length;
    logic [7:0]            pointer;
    logic                  source_route;
    logic [OPTION_BYTES:0] result;

    kind = bytes[i];
    length = i + 1 < OPTION_BYTES ? bytes[i + 1] : 8'd0;
    pointer = i + 2 < OPTION_BYTES ? bytes[i + 2] : 8'd0;
    source_route = kind == 8'h83 || kind == 8'h89;

    result = '0;
    for (int k = i + 1; k < OPTION_BYTES; k++) begin
      if (k == i + 1)
        result[k] = kind == 8'd1 && open[k];
      else
        result[k] = kind[7:1] != '0 && length == 8'(k - i) && open[k];
    end
    for (int k = i + 3; k <= OPTION_BYTES; k++)
      result[ROUTE_BIT] |= source_route && length == 8'(k - i) && pointer <= 8'(k - i) && fits[k];
    return result;
  endfunction

  // Walks of one block of positions, one from each entry in it, built right
  // to left. Inside the block a walk holds the positions that it reaches, and
  // past the block the first position that it reaches, none when it ends
  // inside. The route bit is added apart, because it comes late.
  function automatic logic [OPTION_BYTES-1:0][OPTION_BYTES:0] block_walk(
      logic [OPTION_BYTES-1:0][OPTION_BYTES:0] steps, int first, int last);
    logic [OPTION_BYTES-1:0][OPTION_BYTES:0] walks;

    walks = '0;
    for (int j = last; j >= first; j--) begin
      walks[j][j] = 1'b1;
      for (int k = last + 1; k < OPTION_BYTES; k++)
        walks[j][k] = steps[j][k];
      for (int m = j + 1; m <= last; m++)
        walks[j] |= walks[m] & {(OPTION_BYTES + 1){steps[j][m]}};
    end
    return walks;
  endfunction

  // Route bit of each walk of a block, over the positions that it reaches
  function automatic logic [OPTION_BYTES-1:0][OPTION_BYTES:0] block_found(
      logic [OPTION_BYTES-1:0][OPTION_BYTES:0] walks, logic [OPTION_BYTES-1:0] routes, int first, int last);
    logic [OPTION_BYTES-1:0][OPTION_BYTES:0] found;

    found = walks;
    for (int j = first; j <= last; j++) begin
      for (int m = j; m <= last; m++)
        found[j][ROUTE_BIT] |= walks[j][m] && routes[m];
    end
    return found;
  endfunction

  // Two adjacent blocks joined into one, for every entry of the first
  function automatic logic [OPTION_BYTES-1:0][OPTION_BYTES:0] block_join(
      logic [OPTION_BYTES-1:0][OPTION_BYTES:0] walks, int first, int middle, int last);
    logic [OPTION_BYTES-1:0][OPTION_BYTES:0] joined;

    joined = walks;
    for (int j = first; j < middle; j++) begin
      for (int e = middle; e <= last; e++)
        joined[j][e] = 1'b0;
      for (int e = middle; e <= last; e++)
        joined[j] |= walks[e] & {(OPTION_BYTES + 1){walks[j][e]}};
    end
    return joined;
  endfunction

  // The walk's position carried across one block, through one-hot selects
  function automatic logic [OPTION_BYTES:0] block_chain(logic [OPTION_BYTES:0] walk,
      logic [OPTION_BYTES-1:0][OPTION_BYTES:0] walks, int first, int last);
    logic [OPTION_BYTES:0] next;

    next = walk;
    for (int j = first; j <= last; j++)
      next |= walks[j] & {(OPTION_BYTES + 1){walk[j]}};
    for (int j = first; j <= last; j++)
      next[j] = 1'b0;
    return next;
  endfunction

  // Route bits of the steps
  function automatic logic [OPTION_BYTES-1:0] step_routes(logic [OPTION_BYTES-1:0][OPTION_BYTES:0] steps);
    logic [OPTION_BYTES-1:0] routes;

    for (int i = 0; i < OPTION_BYTES; i++)
      routes[i] = steps[i][ROUTE_BIT];
    return routes;
  endfunction

  // Input register
  // The register takes a beat only with in_ready high, so it keeps a beat that
  // is held by a full queue. A first beat refused by block_sop is clocked in
  // as well but left invalid, which keeps in_sop out of the clock gate enable.
  assign in_ready = ready && !(in_sop && block_sop);
  assign accept = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ir_valid <= 1'b0;
    else if (ready)
      ir_valid <= accept;
    else if (!hold)
      ir_valid <= 1'b0;
  end

  reasm_clock_gate u_input_gate (
    .clk(clk),
    .enable(ready),
    .test_enable(test_enable),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    ir_data <= in_data;
    ir_sop <= in_sop;
    ir_eop <= in_eop;
    ir_empty <= in_empty;
  end

  // Ingress flow control
  // A frame may start only with a free fragment slot. The payload path holds
  // while the queue is full, and the same flag keeps in_ready low, so the input
  // register is free whenever in_ready is high. CONTROL.enable acts at frame
  // boundaries. port_enable falls an edge before the core reset does, so
  // in_ready is low one edge before the synchronous resets act.
  // A frame ended by the next in_sop leaves in_frame set, so the boundary is
  // kept by block_sop instead: the port refuses a first beat while it is set.
  // The hold flag leaves out the distribution's pop of the same cycle. The
  // pop ends a long decision in the distribution, and taking it here as well
  // made a path of about 24 gates into in_ready.
  assign queue_next = queue_count + QUEUE_COUNT_W'(push);
  assign hold_next = queue_next == QUEUE_COUNT_W'(QUEUE_DEPTH);
  assign in_frame_next = accept ? ((in_sop || in_frame) && !in_eop) : in_frame;
  assign slots_next = slots_used + SLOT_W'(accept && in_sop) - SLOT_W'(slot_release);
  assign ready_next = start
                   && (cfg_enable || in_frame_next)
                   && slots_next < SLOT_W'(FRAGMENT_SLOTS)
                   && !hold_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      slots_used <= '0;
      hold <= 1'b0;
      ready <= 1'b0;
      block_sop <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      slots_used <= slots_next;
      hold <= hold_next;
      ready <= ready_next && port_enable;
      block_sop <= !cfg_enable;
    end
  end

  // First beat fields
  assign head_version = ir_data[255:252];
  assign head_ihl = ir_data[251:248];
  assign head_total = ir_data[239:224];
  assign head_payload_minus_one = {1'b0, head_total} - {11'd0, head_ihl, 2'b00} - 17'd1;
  assign head_total_minus_one = head_total - 16'd1;
  assign head_emit = head_version == 4'd4
                  && head_ihl >= 4'd5
                  && !head_payload_minus_one[16]
                  && head_payload_minus_one[15:0] < MAX_PAYLOAD;

  // Frame ends inside its header
  assign head_cut = ir_eop && 6'd32 - 6'(ir_empty) < {head_ihl, 2'b00};

  // Payload step
  assign step = ir_valid && !hold;
  assign continuing = step && !ir_sop && frame_open;
  assign beat_index = frame_beat == 6'd63 ? frame_beat : frame_beat + 6'd1;
  assign header_bytes = {1'b0, frame_shift, 2'b00};
  assign emit_beat = continuing && frame_emit && !frame_done && beat_index > 6'(frame_long);
  assign beat_tail = 6'd32 - 6'(ir_empty) > header_bytes;
  assign beat_short = beat_index < frame_end_beat
                   || (beat_index == frame_end_beat && 6'd32 - 6'(ir_empty) < frame_end_bytes);

  // End of frame, a cycle after its last beat or with the first beat of the
  // next frame when in_eop was missing
  assign end_now = !hold && (end_pending || (step && ir_sop && frame_open));
  assign end_unused = end_pending ? end_empty : '0;
  assign end_tail = 6'd32 - 6'(end_unused) > header_bytes;
  assign end_flush = frame_emit && !frame_done && frame_beat >= 6'(frame_long) && end_tail;
  assign end_token = !end_flush && frame_count == '0;
  assign end_short = frame_beat < frame_end_beat
                  || (frame_beat == frame_end_beat && 6'd32 - 6'(end_unused) < frame_end_bytes);

  // Queue entry
  // Payload shifter, an AND-OR of the eight word alignments
  always_comb begin
    shifted = '0;
    for (int k = 0; k < 8; k++) begin
      for (int w = 0; w < 8; w++) begin
        if (k + w < 8)
          shifted[BEAT_W-1-32*k -: 32] |= previous[BEAT_W-1-32*(k+w) -: 32] & {32{frame_shift_select[w]}};
        else
          shifted[BEAT_W-1-32*k -: 32] |= ir_data[BEAT_W-1-32*(k+w-8) -: 32] & {32{frame_shift_select[w]}};
      end
    end
  end
  assign push = emit_beat || (end_now && (end_flush || end_token));
  assign push_first = frame_count == '0;
  assign push_last = emit_beat ? frame_count == frame_last || (ir_eop && !beat_tail) : 1'b1;
  assign push_bad = emit_beat ? ir_eop && !beat_tail && beat_short : end_token || end_short;

  // Valid bytes of a last beat, used only when the frame ended short
  always_comb begin
    if (emit_beat)
      push_bytes = 6'(7'd64 - 7'(ir_empty) - 7'(header_bytes));
    else if (end_token)
      push_bytes = '0;
    else
      push_bytes = 6'd32 - 6'(end_unused) - header_bytes;
  end

  // Frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      end_pending <= 1'b0;
    end else if (step && ir_sop) begin
      frame_open <= !ir_eop;
      end_pending <= ir_eop;
    end else if (continuing) begin
      frame_open <= !ir_eop;
      end_pending <= ir_eop;
    end else if (!hold) begin
      end_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step && ir_sop) begin
      frame_beat <= '0;
      frame_long <= head_ihl[3];
      frame_shift <= head_ihl[2:0];
      frame_shift_select <= 8'b1 << head_ihl[2:0];
      frame_mask <= limit_mask({1'b0, head_ihl[2:0], 1'b0});
      frame_emit <= head_emit;
      frame_last <= head_payload_minus_one[10:5];
      frame_end_beat <= |head_total_minus_one[15:11] ? 6'd63 : head_total_minus_one[10:5];
      frame_end_bytes <= 6'(head_total_minus_one[4:0]) + 6'd1;
      frame_count <= '0;
      frame_done <= 1'b0;
      end_empty <= ir_empty;
    end else if (continuing) begin
      frame_beat <= beat_index;
      frame_count <= frame_count + 6'(emit_beat);
      frame_done <= frame_done || (emit_beat && frame_count == frame_last);
      end_empty <= ir_empty;
    end
  end

  // Previous beat
  reasm_clock_gate u_previous_gate (
    .clk(clk),
    .enable(step),
    .test_enable(test_enable),
    .gated_clk(previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous <= ir_data;
  end

  // Queue toward the distribution
  reasm_west_fifo #(
    .WIDTH(QUEUE_W),
    .DEPTH(QUEUE_DEPTH),
    .MARK_W(QUEUE_MARK_W)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push(push),
    .push_data({shifted, push_first, push_last, push_bad, end_token && !emit_beat, push_bytes}),
    .pop(beat_pop),
    .head_valid(beat_valid),
    .head_data(queue_head),
    .count(queue_count)
  );

  assign {beat_data, beat_first, beat_last, beat_bad, beat_token, beat_bytes} = queue_head;

  // Header words of the first beat, or of the second beat when IHL is above 8
  assign header_beat1 = continuing && frame_beat == '0 && frame_long;
  assign second_cut = ir_eop && 6'd32 - 6'(ir_empty) < header_bytes;

  // The mask of a second header beat is kept from the first, so that only
  // a first beat decodes its mask in front of the adder tree.
  assign head_mask = limit_mask(head_ihl[3] ? 5'd16 : {1'b0, head_ihl[2:0], 1'b0});
  assign word_mask = ir_sop ? head_mask : frame_mask;

  // The 16 words are reduced to three vectors here and to two in stage 2,
  // which leaves stage 2, with its carry-propagate adder, the shorter half.
  assign header_words = carry_save(masked_words(ir_data, word_mask), 16, 3);

  // Header stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_first <= 1'b0;
      c1_second <= 1'b0;
    end else begin
      c1_first <= step && ir_sop;
      c1_second <= header_beat1;
    end
  end

  always_ff @(posedge clk) begin
    if ((step && ir_sop) || header_beat1)
      c1_words <= {header_words[2][19:0], header_words[1][19:0], header_words[0][19:0]};
    if (step && ir_sop)
      c1_cut <= head_cut;
    else if (header_beat1)
      c1_cut <= second_cut;
    if (step && ir_sop) begin
      c1_ended <= ir_eop;
      c1_version_ok <= head_version == 4'd4;
      c1_ihl <= head_ihl;
      c1_payload <= head_total - {10'd0, head_ihl, 2'b00};
      c1_mf <= ir_data[205];
      c1_offset <= ir_data[204:192];
      c1_key <= {ir_data[159:128], ir_data[127:96], ir_data[223:208], ir_data[183:176]};
      c1_tos <= ir_data[247:240];
      c1_ttl <= ir_data[191:184];
      c1_walk <= head_walk;
      c1_mixed <= ir_data[159:128] ^ ir_data[127:96] ^ {ir_data[223:208], ir_data[183:176], 8'h00} ^ cfg_seed;
    end
  end

  // Fragment rules on the header fields
  assign fragment_end = {1'b0, c1_offset, 3'b000} + {1'b0, c1_payload};
  assign c1_rules_ok = c1_payload != '0
                    && c1_payload <= MAX_PAYLOAD
                    && !(c1_mf && c1_payload[2:0] != 3'd0)
                    && (c1_mf || c1_offset != '0)
                    && fragment_end <= 17'd16383;

  // Checksum of the header words so far
  always_comb begin
    checksum_operands = '0;
    for (int k = 0; k < 3; k++)
      checksum_operands[k] = 32'(c1_words[k]);
    checksum_operands[3] = c1_second ? 32'(c2_sum) : 32'd0;
  end

  assign checksum_terms = carry_save(checksum_operands, 4, 2);
  assign checksum_sum = 21'(checksum_terms[0]) + 21'(checksum_terms[1]);

  assign hash_vectors = carry_save(hash_terms(c1_mixed), HASH_TERMS, 2);

  // Reductions leave the upper vectors at zero
  logic unused_vectors;
  assign unused_vectors = ^{header_words[3], checksum_terms[3:2], hash_vectors[3:2]};

  // Header stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c2_waiting <= 1'b0;
    end else if (c1_first) begin
      c2_valid <= 1'b1;
      c2_waiting <= c1_ihl[3] && !c1_ended;
    end else if (c1_second) begin
      c2_valid <= 1'b1;
      c2_waiting <= 1'b0;
    end else if (decide) begin
      c2_valid <= 1'b0;
      c2_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_first || c1_second)
      c2_sum <= checksum_sum;
    if (c1_first)
      c2_header_ok <= c1_version_ok && c1_ihl >= 4'd5 && !c1_cut && !first_walk[ROUTE_BIT];
    else if (c1_second)
      c2_header_ok <= c2_header_ok && !c1_cut && !tail_route;
    if (c1_first) begin
      c2_rules_ok <= c1_rules_ok;
      c2_key <= c1_key;
      c2_offset <= c1_offset[UNIT_W-1:0];
      c2_length <= c1_payload[UNIT_W-1:0];
      c2_mf <= c1_mf;
      c2_tos <= c1_tos;
      c2_ttl <= c1_ttl;
      c2_cells <= 5'((c1_payload[UNIT_W-1:0] + 11'd63) >> 6);
      c2_hash <= hash_vectors[1:0];
    end
  end

  // Option walk, first beat
  // Positions 0 to 4 (header bytes 20 to 24) are walked while the first beat
  // is in the input register, and positions 5 to 9 in the next cycle from the
  // previous-beat register. The exit past position 9 is kept for beat 1. With
  // IHL 8 the walk can reach positions 10 and 11, but no route fits there, so
  // the walk is ended before them and beat 1 adds nothing.
  assign head_open = option_open(head_ihl) & {{(OPTION_BYTES - FIRST_WALK){head_ihl > 4'd8}}, {FIRST_WALK{1'b1}}};
  assign head_fits = option_fits(head_ihl);

  always_comb begin
    head_bytes = '0;
    for (int p = 0; p < HEAD_WALK + 2; p++)
      head_bytes[p] = ir_data[BEAT_W-1-8*(20+p) -: 8];
  end

  always_comb begin
    head_steps = '0;
    for (int i = 0; i < HEAD_WALK; i++)
      head_steps[i] = option_step(head_bytes, i, head_open, head_fits);
  end

  assign head_walk = block_chain({1'b0, OPTION_BYTES'(1)},
                                 block_found(block_walk(head_steps, 0, HEAD_WALK - 1),
                                             step_routes(head_steps), 0, HEAD_WALK - 1),
                                 0, HEAD_WALK - 1);

  assign first_open = option_open(c1_ihl) & {{(OPTION_BYTES - FIRST_WALK){c1_ihl > 4'd8}}, {FIRST_WALK{1'b1}}};
  assign first_fits = option_fits(c1_ihl);

  always_comb begin
    first_bytes = '0;
    for (int p = HEAD_WALK; p < FIRST_WALK + 2; p++)
      first_bytes[p] = previous[BEAT_W-1-8*(20+p) -: 8];
  end

  always_comb begin
    first_steps = '0;
    for (int i = HEAD_WALK; i < FIRST_WALK; i++)
      first_steps[i] = option_step(first_bytes, i, first_open, first_fits);
  end

  assign first_walk = block_chain(c1_walk,
                                  block_found(block_walk(first_steps, HEAD_WALK, FIRST_WALK - 1),
                                              step_routes(first_steps), HEAD_WALK, FIRST_WALK - 1),
                                  HEAD_WALK, FIRST_WALK - 1);

  // Only IHL 9 to 15 go on into beat 1, and IHL 8 loads an empty exit
  assign options_first = c1_first && c1_ihl[3];

  reasm_clock_gate u_options_first_gate (
    .clk(clk),
    .enable(options_first),
    .test_enable(test_enable),
    .gated_clk(options_first_clk)
  );

  always_ff @(posedge options_first_clk) begin
    option_exit <= first_walk[OPTION_BYTES-1:0];
  end

  // Option walk, beat 1
  // Positions 10 to 39 are walked from every entry while beat 1 is in the
  // input register, in blocks of eight joined from two halves, with positions
  // 10 and 11 taken from the first beat in the previous-beat register. The
  // route bit of every position is kept apart. When stage 1 holds beat 1, the
  // route bits are gathered over each walk and the blocks are chained from
  // the exit of the first beat, in time for stage 2.
  assign tail_ihl = {frame_long, frame_shift};
  assign options_second = header_beat1 && frame_shift != '0;
  assign tail_open = option_open(tail_ihl);
  assign tail_fits = option_fits(tail_ihl);

  always_comb begin
    tail_bytes = '0;
    for (int p = FIRST_WALK; p < FIRST_BEAT_OPTIONS; p++)
      tail_bytes[p] = previous[BEAT_W-1-8*(20+p) -: 8];
    for (int p = FIRST_BEAT_OPTIONS; p < OPTION_BYTES; p++)
      tail_bytes[p] = ir_data[BEAT_W-1-8*(p-FIRST_BEAT_OPTIONS) -: 8];
  end

  always_comb begin
    tail_steps = '0;
    for (int i = FIRST_WALK; i < OPTION_BYTES; i++)
      tail_steps[i] = option_step(tail_bytes, i, tail_open, tail_fits);
  end

  always_comb begin
    logic [OPTION_BYTES-1:0][OPTION_BYTES:0] halves;

    halves = block_walk(tail_steps, 10, 13) | block_walk(tail_steps, 14, 17)
           | block_walk(tail_steps, 18, 21) | block_walk(tail_steps, 22, 25)
           | block_walk(tail_steps, 26, 29) | block_walk(tail_steps, 30, 33)
           | block_walk(tail_steps, 34, 36) | block_walk(tail_steps, 37, 39);
    halves = block_join(halves, 10, 14, 17);
    halves = block_join(halves, 18, 22, 25);
    halves = block_join(halves, 26, 30, 33);
    tail_blocks = block_join(halves, 34, 37, 39);
  end

  reasm_clock_gate u_options_second_gate (
    .clk(clk),
    .enable(options_second),
    .test_enable(test_enable),
    .gated_clk(options_second_clk)
  );

  always_ff @(posedge options_second_clk) begin
    option_blocks <= tail_blocks;
    option_routes <= step_routes(tail_steps);
  end

  always_comb begin
    logic [OPTION_BYTES-1:0][OPTION_BYTES:0] blocks;
    logic [OPTION_BYTES:0]                   walk;

    blocks = block_found(option_blocks, option_routes, 10, 17);
    blocks = block_found(blocks, option_routes, 18, 25);
    blocks = block_found(blocks, option_routes, 26, 33);
    blocks = block_found(blocks, option_routes, 34, 39);
    walk = block_chain({1'b0, option_exit}, blocks, 10, 17);
    walk = block_chain(walk, blocks, 18, 25);
    walk = block_chain(walk, blocks, 26, 33);
    walk = block_chain(walk, blocks, 34, 39);
    tail_route = walk[ROUTE_BIT];
  end

  // Decision
  // A frame with IHL 8 or more waits here for its second header beat. A new
  // first beat behind it means that the frame ended without beat 1.
  assign decide = c2_valid && (c1_first || !c2_waiting);
  assign checksum_fold = 17'(c2_sum[15:0]) + 17'(c2_sum[20:16]);
  assign legal = c2_header_ok && c2_rules_ok && !c2_waiting && checksum_fold == 17'h0FFFF;

  assign entry_valid = decide;
  assign entry_drop = !legal;
  assign entry_key = c2_key;

  assign entry_offset = c2_offset;
  assign entry_length = c2_length;
  assign entry_mf = c2_mf;
  assign entry_tos = c2_tos;
  assign entry_ttl = c2_ttl;
  assign entry_cells = c2_cells;

  // The set index follows its table entry by one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_malformed <= 1'b0;
      set_valid <= 1'b0;
    end else begin
      drop_malformed <= decide && !legal;
      set_valid <= decide;
    end
  end

  always_ff @(posedge clk) begin
    if (decide)
      set_index <= SET_W'((c2_hash[0] + c2_hash[1]) >> (32 - SET_W));
  end

endmodule
