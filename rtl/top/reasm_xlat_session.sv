// Job entries of the translator, one for each entry of the walker's job queue
// and with the same index. An entry takes the job fields when the job arrives,
// the L4 ports of the first cell, and the session response with its checksum
// difference. Requests, responses, verdicts and the freeing of entries all run
// in job order.
module reasm_xlat_session
  import reasm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             port_enable,
  input  logic                             test_enable,

  input  logic                             entry_valid,
  input  logic [$clog2(JOB_DEPTH)-1:0]     entry_index,
  input  logic                             entry_complete,
  input  logic [31:0]                      entry_source,
  input  logic [31:0]                      entry_destination,
  input  logic [7:0]                       entry_protocol,
  input  logic [LEN_W-1:0]                 entry_length,
  input  logic [7:0]                       entry_tos,
  input  logic [7:0]                       entry_ttl,

  input  logic                             ports_valid,
  input  logic [$clog2(JOB_DEPTH)-1:0]     ports_index,
  input  logic [31:0]                      ports_data,
  input  logic [15:0]                      ports_udp_checksum,

  input  logic                             start_valid,
  input  logic [$clog2(JOB_DEPTH)-1:0]     start_index,

  output logic                             sess_req_valid,
  input  logic                             sess_req_ready,
  output logic [SESS_REQ_W-1:0]            sess_req_data,
  input  logic                             sess_rsp_valid,
  input  logic [SESS_RSP_W-1:0]            sess_rsp_data,
  input  logic [95:0]                      cfg_prefix,

  output logic                             verdict_valid,
  output logic [$clog2(JOB_DEPTH)-1:0]     verdict_index,
  output logic                             verdict_drop,
  output logic                             entry_release,
  output logic                             drop_no_session,

  input  logic [$clog2(JOB_DEPTH)-1:0]     diff_index,
  output logic [15:0]                      diff_value,
  input  logic [$clog2(JOB_DEPTH)-1:0]     port_index,
  output logic [15:0]                      port_value,
  input  logic [$clog2(JOB_DEPTH)-1:0]     header_index,
  output logic [5*64-1:0]                  header_words,
  output logic [EMPTY_W-1:0]               header_empty,

  input  logic                             frame_open,
  input  logic [$clog2(JOB_DEPTH)-1:0]     frame_open_index,
  input  logic                             frame_passed,
  input  logic [$clog2(JOB_DEPTH)-1:0]     frame_passed_index
);

  localparam int INDEX_W = $clog2(JOB_DEPTH);
  localparam logic [7:0] PROTOCOL_TCP = 8'd6;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;
  localparam int PREFIX_STEPS = 8;
  localparam int STEP_W = $clog2(PREFIX_STEPS + 1);

  // Unused response bits
  logic unused_bits;
  assign unused_bits = ^sess_rsp_data[15:1];

  // Entry fields
  logic [JOB_DEPTH-1:0][31:0]         source_q;
  logic [JOB_DEPTH-1:0][31:0]         destination_q;
  logic [JOB_DEPTH-1:0][7:0]          protocol_q;
  logic [JOB_DEPTH-1:0][LEN_W-1:0]    length_q;
  logic [JOB_DEPTH-1:0][7:0]          tos_q;
  logic [JOB_DEPTH-1:0][7:0]          hop_q;
  logic [JOB_DEPTH-1:0][EMPTY_W-1:0]  empty_q;
  logic [JOB_DEPTH-1:0]               complete_q;
  logic [JOB_DEPTH-1:0]               lookup_q;
  logic [JOB_DEPTH-1:0]               udp_q;
  logic [JOB_DEPTH-1:0][15:0]         source_port_q;
  logic [JOB_DEPTH-1:0][15:0]         destination_port_q;
  logic [JOB_DEPTH-1:0]               udp_zero_q;
  logic [JOB_DEPTH-1:0][127:0]        address_q;
  logic [JOB_DEPTH-1:0][15:0]         new_port_q;
  logic [JOB_DEPTH-1:0]               hit_q;
  logic [JOB_DEPTH-1:0][15:0]         diff_q;

  // Entry flags
  logic [JOB_DEPTH-1:0]               busy;
  logic [JOB_DEPTH-1:0]               ports_ok;
  logic [JOB_DEPTH-1:0]               passed;
  logic [JOB_DEPTH-1:0]               looked;
  logic [JOB_DEPTH-1:0]               answer_ok;
  logic [JOB_DEPTH-1:0]               judged;
  logic [JOB_DEPTH-1:0]               dropped;
  logic [JOB_DEPTH-1:0]               started;
  logic [JOB_DEPTH-1:0]               opened;
  logic [JOB_DEPTH-1:0]               streamed;

  logic [INDEX_W-1:0]                 request_index;
  logic [INDEX_W-1:0]                 judge_index;
  logic [INDEX_W-1:0]                 release_index;

  // Entries waiting for a response, in request order
  logic [JOB_DEPTH-1:0][INDEX_W-1:0]  asked_index;
  logic [INDEX_W:0]                   asked_put;
  logic [INDEX_W:0]                   asked_take;

  // Prefix in use and its one's complement sum
  logic [95:0]                        prefix_q;
  logic [15:0]                        prefix_sum;
  logic                               prefix_carry;
  logic                               prefix_stale;
  logic [STEP_W-1:0]                  prefix_step;
  logic [15:0]                        prefix_word;
  logic                               prefix_busy;
  logic                               prefix_switch;

  // Response register and checksum difference pipeline
  logic                               response_valid;
  logic [INDEX_W-1:0]                 response_index;
  logic [127:0]                       response_address;
  logic [15:0]                        response_port;
  logic                               response_hit;
  logic [INDEX_W-1:0]                 sum1_index;
  logic                               sum1_valid;
  logic [4:0][17:0]                   sum1;
  logic [INDEX_W-1:0]                 sum2_index;
  logic                               sum2_valid;
  logic [1:0][19:0]                   sum2;
  logic [INDEX_W-1:0]                 sum3_index;
  logic                               sum3_valid;
  logic [19:0]                        sum3;
  logic [16:0]                        fold;
  logic [15:0]                        folded;

  // Ordering
  logic                               request_ready;
  logic                               request_go;
  logic                               request_skip;
  logic                               judge_ready;
  logic                               judge_go;
  logic                               judge_skip;
  logic                               judge_answer;
  logic                               judge_hit;
  logic                               judge_miss;
  logic                               release_go;

  // Requests in job order. Entries of drop jobs, and of protocols other than
  // TCP and UDP, are passed over.
  assign request_ready = busy[request_index] && !passed[request_index]
                         && (!complete_q[request_index] || ports_ok[request_index]);
  assign request_go = request_ready && lookup_q[request_index] && !prefix_stale && !prefix_busy
                      && (!sess_req_valid || sess_req_ready);
  assign request_skip = request_ready && !lookup_q[request_index];

  // Verdicts in job order, for complete jobs only. A verdict may be given in
  // the cycle its response arrives: the checksum difference follows four
  // cycles later, still two cycles before the datagram's first beat can
  // reach the translator's input register, where the difference is taken.
  assign judge_ready = busy[judge_index] && !judged[judge_index]
                       && (!complete_q[judge_index] || ports_ok[judge_index]);
  assign judge_answer = response_valid && response_index == judge_index;
  assign judge_go = judge_ready && complete_q[judge_index]
                    && (!lookup_q[judge_index] || answer_ok[judge_index] || judge_answer);
  assign judge_skip = judge_ready && !complete_q[judge_index];
  assign judge_hit = answer_ok[judge_index] ? hit_q[judge_index] : response_hit;
  assign judge_miss = !lookup_q[judge_index] || !judge_hit
                      || (udp_q[judge_index] && udp_zero_q[judge_index]);

  // Entries are freed in job order: a drop once the walker has started it,
  // a sent datagram once its first beat is packed, which takes the header, and
  // its last beat is patched
  assign release_go = busy[release_index]
                      && ((started[release_index] && (!complete_q[release_index] || dropped[release_index]))
                          || (opened[release_index] && streamed[release_index]));

  // Entry fields, each group behind its own clock gate
  logic [7:0] hop_next;
  logic [EMPTY_W-1:0] empty_next;

  assign hop_next = entry_ttl - 1'b1;
  assign empty_next = EMPTY_W'(24) - entry_length[EMPTY_W-1:0];

  for (genvar i = 0; i < JOB_DEPTH; i++) begin : gen_entry
    logic job_clk;
    logic ports_clk;
    logic answer_clk;
    logic diff_clk;

    reasm_clock_gate u_job_gate (
      .clk(clk),
      .enable(entry_valid && entry_index == INDEX_W'(i)),
      .test_enable(test_enable),
      .gated_clk(job_clk)
    );

    reasm_clock_gate u_ports_gate (
      .clk(clk),
      .enable(ports_valid && ports_index == INDEX_W'(i)),
      .test_enable(test_enable),
      .gated_clk(ports_clk)
    );

    reasm_clock_gate u_answer_gate (
      .clk(clk),
      .enable(response_valid && response_index == INDEX_W'(i)),
      .test_enable(test_enable),
      .gated_clk(answer_clk)
    );

    reasm_clock_gate u_diff_gate (
      .clk(clk),
      .enable(sum3_valid && sum3_index == INDEX_W'(i)),
      .test_enable(test_enable),
      .gated_clk(diff_clk)
    );

    logic [31:0]         source;
    logic [31:0]         destination;
    logic [7:0]          protocol;
    logic [LEN_W-1:0]    length;
    logic [7:0]          tos;
    logic [7:0]          hop;
    logic [EMPTY_W-1:0]  empty;
    logic                complete;
    logic                lookup;
    logic                udp;
    logic [15:0]         source_port;
    logic [15:0]         destination_port;
    logic                udp_zero;
    logic [127:0]        address;
    logic [15:0]         new_port;
    logic                hit;
    logic [15:0]         diff;

    always_ff @(posedge job_clk) begin
      source <= entry_source;
      destination <= entry_destination;
      protocol <= entry_protocol;
      length <= entry_length;
      tos <= entry_tos;
      hop <= hop_next;
      empty <= empty_next;
      complete <= entry_complete;
      lookup <= entry_complete && (entry_protocol == PROTOCOL_TCP || entry_protocol == PROTOCOL_UDP);
      udp <= entry_protocol == PROTOCOL_UDP;
    end

    always_ff @(posedge ports_clk) begin
      source_port <= ports_data[31:16];
      destination_port <= ports_data[15:0];
      udp_zero <= ports_udp_checksum == '0;
    end

    always_ff @(posedge answer_clk) begin
      address <= response_address;
      new_port <= response_port;
      hit <= response_hit;
    end

    always_ff @(posedge diff_clk)
      diff <= folded;

    assign source_q[i] = source;
    assign destination_q[i] = destination;
    assign protocol_q[i] = protocol;
    assign length_q[i] = length;
    assign tos_q[i] = tos;
    assign hop_q[i] = hop;
    assign empty_q[i] = empty;
    assign complete_q[i] = complete;
    assign lookup_q[i] = lookup;
    assign udp_q[i] = udp;
    assign source_port_q[i] = source_port;
    assign destination_port_q[i] = destination_port;
    assign udp_zero_q[i] = udp_zero;
    assign address_q[i] = address;
    assign new_port_q[i] = new_port;
    assign hit_q[i] = hit;
    assign diff_q[i] = diff;
  end

  // Entry flags and order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      ports_ok <= '0;
      passed <= '0;
      looked <= '0;
      answer_ok <= '0;
      judged <= '0;
      dropped <= '0;
      started <= '0;
      opened <= '0;
      streamed <= '0;
      request_index <= '0;
      judge_index <= '0;
      release_index <= '0;
      drop_no_session <= 1'b0;
    end else begin
      drop_no_session <= judge_go && judge_miss;

      if (entry_valid) begin
        busy[entry_index] <= 1'b1;
        ports_ok[entry_index] <= 1'b0;
        passed[entry_index] <= 1'b0;
        looked[entry_index] <= 1'b0;
        answer_ok[entry_index] <= 1'b0;
        judged[entry_index] <= 1'b0;
        dropped[entry_index] <= 1'b0;
        started[entry_index] <= 1'b0;
        opened[entry_index] <= 1'b0;
        streamed[entry_index] <= 1'b0;
      end
      if (ports_valid)
        ports_ok[ports_index] <= 1'b1;

      if (request_go || request_skip) begin
        request_index <= request_index + 1'b1;
        passed[request_index] <= 1'b1;
      end
      if (request_go)
        looked[request_index] <= 1'b1;
      if (response_valid)
        answer_ok[response_index] <= 1'b1;

      if (judge_go || judge_skip) begin
        judge_index <= judge_index + 1'b1;
        judged[judge_index] <= 1'b1;
      end
      if (judge_go)
        dropped[judge_index] <= judge_miss;

      if (start_valid)
        started[start_index] <= 1'b1;
      if (frame_open)
        opened[frame_open_index] <= 1'b1;
      if (frame_passed)
        streamed[frame_passed_index] <= 1'b1;

      if (release_go) begin
        busy[release_index] <= 1'b0;
        release_index <= release_index + 1'b1;
      end
    end
  end

  // Verdicts and releases go to the walker's registers in the same cycle
  assign verdict_valid = judge_go;
  assign verdict_index = judge_index;
  assign verdict_drop = judge_miss;
  assign entry_release = release_go;

  // Session request. port_enable falls with rst_n, so the request is
  // withdrawn from the first edge after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sess_req_valid <= 1'b0;
      asked_put <= '0;
      asked_take <= '0;
    end else begin
      if (!port_enable)
        sess_req_valid <= 1'b0;
      else if (request_go)
        sess_req_valid <= 1'b1;
      else if (sess_req_ready)
        sess_req_valid <= 1'b0;
      if (request_go)
        asked_put <= asked_put + 1'b1;
      if (sess_rsp_valid && asked_put != asked_take)
        asked_take <= asked_take + 1'b1;
    end
  end

  // The request register loads whenever it is free, so that the request
  // decision stays out of its enable
  always_ff @(posedge clk) begin
    if (!sess_req_valid || sess_req_ready)
      sess_req_data <= {source_q[request_index], destination_q[request_index], protocol_q[request_index],
                        source_port_q[request_index], destination_port_q[request_index]};
    if (request_go)
      asked_index[asked_put[INDEX_W-1:0]] <= request_index;
  end

  // Response register; a response with no request outstanding is dropped
  always_ff @(posedge clk) begin
    if (!rst_n)
      response_valid <= 1'b0;
    else
      response_valid <= sess_rsp_valid && asked_put != asked_take;
  end

  always_ff @(posedge clk) begin
    response_index <= asked_index[asked_take[INDEX_W-1:0]];
    response_address <= sess_rsp_data[159:32];
    response_port <= sess_rsp_data[31:16];
    response_hit <= sess_rsp_data[0];
  end

  // Checksum difference: the new pseudo-header words and port, plus the
  // complements of the old destination and port. The IPv4 source appears in
  // both headers and cancels.
  logic [7:0][15:0] address_words;
  logic [15:0]      inverse_high;
  logic [15:0]      inverse_low;
  logic [15:0]      inverse_port;

  assign address_words = response_address;
  assign inverse_high = ~destination_q[response_index][31:16];
  assign inverse_low = ~destination_q[response_index][15:0];
  assign inverse_port = ~destination_port_q[response_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum1_valid <= 1'b0;
      sum2_valid <= 1'b0;
      sum3_valid <= 1'b0;
    end else begin
      sum1_valid <= response_valid;
      sum2_valid <= sum1_valid;
      sum3_valid <= sum2_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum1[0] <= 18'(address_words[7]) + 18'(address_words[6]) + 18'(address_words[5]);
    sum1[1] <= 18'(address_words[4]) + 18'(address_words[3]) + 18'(address_words[2]);
    sum1[2] <= 18'(address_words[1]) + 18'(address_words[0]) + 18'(response_port);
    sum1[3] <= 18'(prefix_sum) + 18'(inverse_high);
    sum1[4] <= 18'(inverse_low) + 18'(inverse_port);
    sum1_index <= response_index;
    sum2[0] <= 20'(sum1[0]) + 20'(sum1[1]) + 20'(sum1[2]);
    sum2[1] <= 20'(sum1[3]) + 20'(sum1[4]);
    sum2_index <= sum1_index;
    sum3 <= sum2[0] + sum2[1];
    sum3_index <= sum2_index;
  end

  // End-around fold of the 20-bit sum; the second carry cannot carry again
  assign fold = 17'(sum3[15:0]) + 17'(sum3[19:16]);
  assign folded = fold[15:0] + 16'(fold[16]);

  // Prefix. A change waits until no looked-up datagram is in flight, so a
  // datagram's header and checksum always use one prefix. The sum is then
  // built one word a cycle with the carry deferred, and two more steps add
  // the last carries.
  assign prefix_busy = prefix_step != '0;
  assign prefix_switch = prefix_stale && !(|(busy & looked)) && !prefix_busy;

  always_comb begin
    prefix_word = '0;
    for (int k = 0; k < 6; k++) begin
      if (prefix_step == STEP_W'(PREFIX_STEPS - k))
        prefix_word = prefix_q[95-16*k -: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefix_q <= '0;
      prefix_sum <= '0;
      prefix_carry <= 1'b0;
      prefix_stale <= 1'b0;
      prefix_step <= '0;
    end else begin
      prefix_stale <= cfg_prefix != prefix_q;
      if (prefix_switch) begin
        prefix_q <= cfg_prefix;
        prefix_sum <= '0;
        prefix_carry <= 1'b0;
        prefix_step <= STEP_W'(PREFIX_STEPS);
        prefix_stale <= 1'b0;
      end else if (prefix_busy) begin
        {prefix_carry, prefix_sum} <= 17'(prefix_sum) + 17'(prefix_word) + 17'(prefix_carry);
        prefix_step <= prefix_step - 1'b1;
      end
    end
  end

  // Lookups by the datapath
  assign diff_value = diff_q[diff_index];
  assign port_value = new_port_q[port_index];
  assign header_empty = empty_q[header_index];
  assign header_words = {4'h6, tos_q[header_index], 20'h0, 2'b00, length_q[header_index],
                         protocol_q[header_index], hop_q[header_index],
                         prefix_q, source_q[header_index], address_q[header_index]};

endmodule
