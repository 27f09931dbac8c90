// Egress packer. Beats from the egress buffer carry one to four 8-byte words,
// which are appended to an accumulator of up to five words and leave as full
// 32-byte beats. At a datagram's first beat the accumulator is loaded with the
// five words of the IPv6 header, so the header costs no cycle of its own; the
// fragments, all multiples of 8 bytes but the last, then land on word bounds.
module reasm_xlat_packer
  import reasm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             port_enable,
  input  logic                             test_enable,

  input  logic                             head_valid,
  input  logic [BEAT_W-1:0]                head_data,
  input  logic [1:0]                       head_words,
  input  logic                             head_first,
  input  logic                             head_last,
  input  logic [$clog2(WALK_JOBS)-1:0]     head_index,
  output logic                             pop,

  input  logic [5*64-1:0]                  header_words,
  input  logic [EMPTY_W-1:0]               header_empty,
  output logic                             frame_open,
  output logic [$clog2(WALK_JOBS)-1:0]     frame_index,

  output logic                             out_valid,
  input  logic                             out_ready,
  output logic [BEAT_W-1:0]                out_data,
  output logic                             out_sop,
  output logic                             out_eop,
  output logic [EMPTY_W-1:0]               out_empty
);

  // Accumulator, by word in stream order
  logic [4:0][63:0]    acc;
  logic [2:0]          count;
  logic [2:0]          count_next;
  logic [3:0]          count_select;
  logic                flush;
  logic [EMPTY_W-1:0]  frame_empty;

  logic                can_emit;
  logic                use_header;
  logic                consume;
  logic [4:0][63:0]    acc_now;
  logic [2:0]          count_now;
  logic [3:0]          shift_select;
  logic [3:0][63:0]    in_words;
  logic [3:0][63:0]    rotated;
  logic [3:0][63:0]    merged;
  logic [3:0]          total;
  logic [BEAT_W-1:0]   emit_data;
  logic                emit;
  logic                emit_sop;
  logic                emit_eop;
  logic [EMPTY_W-1:0]  emit_empty;

  // out_ready gates the packer itself, so the port register is the only
  // register of the egress beat
  assign can_emit = !out_valid || out_ready;
  assign use_header = head_valid && head_first && !flush;
  assign consume = can_emit && head_valid && !flush;
  assign pop = consume;

  always_comb begin
    for (int k = 0; k < 5; k++)
      acc_now[k] = use_header ? header_words[319-64*k -: 64] : acc[k];
  end

  assign count_now = use_header ? 3'd5 : count;
  assign shift_select = use_header ? 4'b0010 : count_select;
  assign total = 4'(count_now) + 4'(head_words) + 4'd1;

  // Rotate the incoming words behind the ones already held, as an AND-OR
  // with a one-hot copy of the word count
  always_comb begin
    for (int k = 0; k < 4; k++)
      in_words[k] = head_data[BEAT_W-1-64*k -: 64];
    for (int k = 0; k < 4; k++) begin
      rotated[k] = '0;
      for (int s = 0; s < 4; s++)
        rotated[k] |= in_words[(k - s) & 3] & {64{shift_select[s]}};
    end
    for (int k = 0; k < 4; k++)
      merged[k] = 3'(k) < count_now ? acc_now[k] : rotated[k];
    for (int k = 0; k < 4; k++)
      emit_data[BEAT_W-1-64*k -: 64] = merged[k];
  end

  // A datagram's words past the last full beat leave in a flush cycle
  // before the next datagram's first beat is taken
  assign emit = flush ? can_emit : consume && (total >= 4'd4 || head_last);
  assign emit_sop = consume && use_header;
  assign emit_eop = flush ? count <= 3'd4 : consume && head_last && total <= 4'd4;
  assign emit_empty = frame_empty;

  always_comb begin
    count_next = count;
    if (flush && can_emit)
      count_next = count > 3'd4 ? count - 3'd4 : 3'd0;
    if (consume) begin
      if (total >= 4'd4)
        count_next = 3'(total - 4'd4);
      else
        count_next = head_last ? 3'd0 : 3'(total);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      count_select <= 4'b0001;
      flush <= 1'b0;
      frame_open <= 1'b0;
    end else begin
      frame_open <= consume && head_first;
      count <= count_next;
      count_select <= 4'b0001 << count_next[1:0];
      if (flush && can_emit)
        flush <= count > 3'd4;
      if (consume && total >= 4'd4)
        flush <= head_last && total > 4'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (flush && can_emit)
      acc[0] <= acc[4];
    if (consume) begin
      if (total >= 4'd4) begin
        acc[0] <= count_now == 3'd5 ? acc_now[4] : rotated[0];
        acc[1] <= rotated[1];
        acc[2] <= rotated[2];
        acc[3] <= rotated[3];
        acc[4] <= rotated[0];
      end else begin
        acc[0] <= merged[0];
        acc[1] <= merged[1];
        acc[2] <= merged[2];
        acc[3] <= merged[3];
      end
    end
    if (consume && head_first) begin
      frame_empty <= header_empty;
      frame_index <= head_index;
    end
  end

  // Port register. port_enable falls an edge before the core reset does, so
  // out_valid is low before the synchronous resets act.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_empty <= '0;
    end else if (!port_enable) begin
      out_valid <= 1'b0;
    end else if (can_emit) begin
      out_valid <= emit;
      if (emit) begin
        out_sop <= emit_sop;
        out_eop <= emit_eop;
        out_empty <= emit_eop ? emit_empty : '0;
      end
    end
  end

  logic data_clk;

  reasm_clock_gate u_data_gate (
    .clk(clk),
    .enable(can_emit && emit),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk)
    out_data <= emit_data;

endmodule
