// Translator. Data beats from the banks pass an input register and a stage
// that patches the port and checksum, neither of which stalls, then wait in
// the egress buffer, where the walker has reserved a place for each of them.
// The packer puts the IPv6 header in front and closes the gaps between
// fragments. The job entries look every complete datagram up and decide
// whether it is sent.
module reasm_translator
  import reasm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             port_enable,
  input  logic                             session_clear,
  input  logic                             test_enable,

  input  logic [1:0][BEAT_W-1:0]           side_rd_data,

  input  logic                             entry_valid,
  input  logic [$clog2(WALK_JOBS)-1:0]     entry_index,
  input  logic                             entry_complete,
  input  logic [31:0]                      entry_source,
  input  logic [31:0]                      entry_destination,
  input  logic [7:0]                       entry_protocol,
  input  logic [LEN_W-1:0]                 entry_length,
  input  logic [7:0]                       entry_tos,
  input  logic [7:0]                       entry_ttl,

  input  logic                             head_valid,
  input  logic                             head_side,
  input  logic [$clog2(WALK_JOBS)-1:0]     head_index,

  input  logic                             start_valid,
  input  logic [$clog2(WALK_JOBS)-1:0]     start_index,

  input  logic                             beat_valid,
  input  logic                             beat_side,
  input  logic [1:0]                       beat_words,
  input  logic                             beat_first,
  input  logic                             beat_last,
  input  logic                             beat_checksum,
  input  logic [1:0]                       beat_checksum_word,
  input  logic                             beat_udp,
  input  logic [$clog2(WALK_JOBS)-1:0]     beat_index,

  output logic                             verdict_valid,
  output logic [$clog2(WALK_JOBS)-1:0]     verdict_index,
  output logic                             verdict_drop,
  output logic                             entry_release,
  output logic                             egress_credit,

  output logic                             sess_req_valid,
  input  logic                             sess_req_ready,
  output logic [SESS_REQ_W-1:0]            sess_req_data,
  input  logic                             sess_rsp_valid,
  input  logic [SESS_RSP_W-1:0]            sess_rsp_data,

  output logic                             out_valid,
  input  logic                             out_ready,
  output logic [BEAT_W-1:0]                out_data,
  output logic                             out_sop,
  output logic                             out_eop,
  output logic [EMPTY_W-1:0]               out_empty,

  input  logic [95:0]                      cfg_prefix,
  output logic                             drop_no_session
);

  localparam int INDEX_W = $clog2(WALK_JOBS);
  localparam int BUFFER_INDEX_W = $clog2(EGRESS_BEATS);
  localparam int MARK_DELAY = 4;

  // Marks from the walker wait for their data, which arrives in the cycle
  // after the fourth edge behind the request register
  typedef struct packed {
    logic [1:0]         words;
    logic               first;
    logic               last;
    logic               checksum;
    logic [1:0]         checksum_word;
    logic               udp;
    logic [INDEX_W-1:0]  index;
  } beat_mark_t;

  typedef struct packed {
    logic [1:0]         select;
    logic [INDEX_W-1:0]  index;
  } head_mark_t;

  logic [MARK_DELAY-1:0]               beat_delay_valid;
  logic [MARK_DELAY-1:0][1:0]          beat_delay_select;
  beat_mark_t [MARK_DELAY-1:0]         beat_delay;
  logic [MARK_DELAY-1:0]               head_delay_valid;
  head_mark_t [MARK_DELAY-1:0]         head_delay;

  beat_mark_t                          beat_mark;
  logic [1:0]                          beat_select;
  logic [1:0]                          head_select;
  logic [31:0]                         arrive_ports;
  logic [15:0]                         arrive_udp_checksum;
  beat_mark_t                          arrive_mark;
  head_mark_t                          arrive_head;

  assign beat_mark = '{words: beat_words, first: beat_first, last: beat_last,
                       checksum: beat_checksum, checksum_word: beat_checksum_word,
                       udp: beat_udp, index: beat_index};

  // Return register selects, one-hot, so that the side multiplexers are
  // AND-OR gates
  assign beat_select = {beat_valid && beat_side, beat_valid && !beat_side};
  assign head_select = {head_valid && head_side, head_valid && !head_side};
  assign arrive_mark = beat_delay[MARK_DELAY-1];
  assign arrive_head = head_delay[MARK_DELAY-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_delay_valid <= '0;
      head_delay_valid <= '0;
    end else begin
      beat_delay_valid <= {beat_delay_valid[MARK_DELAY-2:0], beat_valid};
      head_delay_valid <= {head_delay_valid[MARK_DELAY-2:0], head_valid};
    end
  end

  always_ff @(posedge clk) begin
    beat_delay <= {beat_delay[MARK_DELAY-2:0], beat_mark};
    beat_delay_select <= {beat_delay_select[MARK_DELAY-2:0], beat_select};
    head_delay <= {head_delay[MARK_DELAY-2:0], head_mark_t'{select: head_select, index: head_index}};
  end

  // Input register, the sixth stage of the bank read. The old checksum is
  // picked out here: bytes 0 and 1 of its word for TCP, 6 and 7 for UDP.
  logic [BEAT_W-1:0]  arrive_data;
  logic [15:0]        arrive_checksum;

  logic               in_valid;
  logic [BEAT_W-1:0]  in_data;
  beat_mark_t         in_mark;
  logic [15:0]        in_checksum;
  logic [15:0]        in_diff;
  logic [15:0]        diff_value;

  assign arrive_data = (side_rd_data[0] & {BEAT_W{beat_delay_select[MARK_DELAY-1][0]}})
                     | (side_rd_data[1] & {BEAT_W{beat_delay_select[MARK_DELAY-1][1]}});
  assign arrive_ports = (side_rd_data[0][255:224] & {32{arrive_head.select[0]}})
                      | (side_rd_data[1][255:224] & {32{arrive_head.select[1]}});
  assign arrive_udp_checksum = (side_rd_data[0][207:192] & {16{arrive_head.select[0]}})
                             | (side_rd_data[1][207:192] & {16{arrive_head.select[1]}});

  // Field select decoded one stage early: TCP words 0 to 3, then UDP
  logic [4:0] field_select;

  always_ff @(posedge clk) begin
    field_select <= '0;
    if (beat_delay[MARK_DELAY-2].udp)
      field_select[4] <= 1'b1;
    else
      field_select[{1'b0, beat_delay[MARK_DELAY-2].checksum_word}] <= 1'b1;
  end

  always_comb begin
    arrive_checksum = arrive_data[207:192] & {16{field_select[4]}};
    for (int k = 0; k < 4; k++)
      arrive_checksum = arrive_checksum | (arrive_data[BEAT_W-1-64*k -: 16] & {16{field_select[k]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= beat_delay_valid[MARK_DELAY-1];
  end

  always_ff @(posedge clk) begin
    in_data <= arrive_data;
    in_mark <= arrive_mark;
    in_checksum <= arrive_checksum;
    in_diff <= diff_value;
  end

  // Checksum and patch stage: ~old + difference with the end-around carry
  // taken by a carry select, so the sum is one adder deep. A UDP checksum
  // that comes out as zero is sent as all ones, because zero means no
  // checksum. That sum is all ones exactly when the difference equals the
  // old checksum, or when the old checksum is 0 and the difference all ones,
  // so the test runs beside the adder.
  logic [15:0]        old_inverse;
  logic [16:0]        plain_sum;
  logic [15:0]        carried_sum;
  logic [15:0]        checksum_sum;
  logic               sum_all_ones;
  logic [15:0]        new_checksum;
  logic [15:0]        port_value;
  logic [BEAT_W-1:0]  patched;

  assign old_inverse = ~in_checksum;
  assign plain_sum = 17'(old_inverse) + 17'(in_diff);
  assign carried_sum = old_inverse + in_diff + 16'd1;
  assign checksum_sum = plain_sum[16] ? carried_sum : plain_sum[15:0];
  assign sum_all_ones = in_diff == in_checksum || (in_checksum == '0 && &in_diff);
  assign new_checksum = (in_mark.udp && sum_all_ones) ? 16'hFFFF : ~checksum_sum;

  always_comb begin
    patched = in_data;
    if (in_mark.first)
      patched[239:224] = port_value;
    if (in_mark.checksum && in_mark.udp)
      patched[207:192] = new_checksum;

    // TCP checksum, one fixed slice for each word. We keep the position out
    // of the part-select because synthesis turns a variable one into a shift
    // past the vector's ends, which a simulator can read as all unknown.
    for (int k = 0; k < 4; k++) begin
      if (in_mark.checksum && !in_mark.udp && in_mark.checksum_word == 2'(k))
        patched[BEAT_W-1-64*k -: 16] = new_checksum;
    end
  end

  // Egress buffer
  typedef struct packed {
    logic [1:0]         words;
    logic               first;
    logic               last;
    logic [INDEX_W-1:0]  index;
  } stored_mark_t;

  logic [EGRESS_BEATS-1:0][BEAT_W-1:0]  buffer_data;
  stored_mark_t [EGRESS_BEATS-1:0]      buffer_mark;
  logic [BUFFER_INDEX_W:0]              buffer_put;
  logic [BUFFER_INDEX_W:0]              buffer_take;
  logic [EGRESS_BEATS-1:0]              take_select;
  logic                                 buffer_pop;
  stored_mark_t                         take_mark;
  stored_mark_t                         next_mark;
  stored_mark_t                         in_stored;
  logic [BUFFER_INDEX_W-1:0]            take_next;
  logic [BEAT_W-1:0]                    take_data;

  assign in_stored = '{words: in_mark.words, first: in_mark.first,
                       last: in_mark.last, index: in_mark.index};

  // One clock gate for each entry, because an enable multiplexer on every
  // stored bit would cost more than the flops
  for (genvar i = 0; i < EGRESS_BEATS; i++) begin : gen_buffer
    logic entry_clk;

    reasm_clock_gate u_gate (
      .clk(clk),
      .enable(in_valid && buffer_put[BUFFER_INDEX_W-1:0] == BUFFER_INDEX_W'(i)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    logic [BEAT_W-1:0] data_q;
    stored_mark_t mark_q;

    always_ff @(posedge entry_clk) begin
      data_q <= patched;
      mark_q <= in_stored;
    end

    assign buffer_data[i] = data_q;
    assign buffer_mark[i] = mark_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_put <= '0;
      buffer_take <= '0;
      take_select <= EGRESS_BEATS'(1);
    end else begin
      if (in_valid)
        buffer_put <= buffer_put + 1'b1;
      if (buffer_pop) begin
        buffer_take <= buffer_take + 1'b1;
        take_select <= {take_select[EGRESS_BEATS-2:0], take_select[EGRESS_BEATS-1]};
      end
    end
  end

  // The head entry's mark is kept in a register, and the head data is read
  // through a one-hot select, so the packer's decisions start from flops
  assign take_next = buffer_take[BUFFER_INDEX_W-1:0] + 1'b1;

  always_comb begin
    next_mark = buffer_mark[buffer_take[BUFFER_INDEX_W-1:0]];
    if (buffer_pop)
      next_mark = buffer_mark[take_next];
    if (in_valid && buffer_put[BUFFER_INDEX_W-1:0] == (buffer_pop ? take_next : buffer_take[BUFFER_INDEX_W-1:0]))
      next_mark = in_stored;
  end

  always_ff @(posedge clk)
    take_mark <= next_mark;

  always_comb begin
    take_data = '0;
    for (int i = 0; i < EGRESS_BEATS; i++)
      take_data = take_data | (buffer_data[i] & {BEAT_W{take_select[i]}});
  end

  // The credit goes back in the cycle of the pop, which keeps the walker's
  // loop at eight cycles, the depth of the buffer
  assign egress_credit = buffer_pop;

  // Packer and session slots
  logic [5*64-1:0]     header_words;
  logic [EMPTY_W-1:0]  header_empty;
  logic                frame_open;
  logic [INDEX_W-1:0]  frame_index;

  reasm_xlat_packer u_packer (
    .clk(clk),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .test_enable(test_enable),
    .head_valid(buffer_put != buffer_take),
    .head_data(take_data),
    .head_words(take_mark.words),
    .head_first(take_mark.first),
    .head_last(take_mark.last),
    .head_index(take_mark.index),
    .pop(buffer_pop),
    .header_words(header_words),
    .header_empty(header_empty),
    .frame_open(frame_open),
    .frame_index(frame_index),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_sop(out_sop),
    .out_eop(out_eop),
    .out_empty(out_empty)
  );

  reasm_xlat_session u_session (
    .clk(clk),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .session_clear(session_clear),
    .test_enable(test_enable),
    .entry_valid(entry_valid),
    .entry_index(entry_index),
    .entry_complete(entry_complete),
    .entry_source(entry_source),
    .entry_destination(entry_destination),
    .entry_protocol(entry_protocol),
    .entry_length(entry_length),
    .entry_tos(entry_tos),
    .entry_ttl(entry_ttl),
    .ports_valid(head_delay_valid[MARK_DELAY-1]),
    .ports_index(arrive_head.index),
    .ports_data(arrive_ports),
    .ports_udp_checksum(arrive_udp_checksum),
    .start_valid(start_valid),
    .start_index(start_index),
    .sess_req_valid(sess_req_valid),
    .sess_req_ready(sess_req_ready),
    .sess_req_data(sess_req_data),
    .sess_rsp_valid(sess_rsp_valid),
    .sess_rsp_data(sess_rsp_data),
    .cfg_prefix(cfg_prefix),
    .verdict_valid(verdict_valid),
    .verdict_index(verdict_index),
    .verdict_drop(verdict_drop),
    .entry_release(entry_release),
    .drop_no_session(drop_no_session),
    .diff_index(arrive_mark.index),
    .diff_value(diff_value),
    .port_index(in_mark.index),
    .port_value(port_value),
    .header_index(take_mark.index),
    .header_words(header_words),
    .header_empty(header_empty),
    .frame_open(frame_open),
    .frame_open_index(frame_index),
    .frame_passed(in_valid && in_mark.last),
    .frame_passed_index(in_mark.index)
  );

endmodule
