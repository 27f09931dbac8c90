// Job entries of the translator, one for each entry of the walker's job queue
// and with the same index. An entry takes the job fields when the job arrives,
// the L4 ports of the first cell, and the session response with its checksum
// difference. Requests, responses, verdicts and the freeing of entries all run
// in job order. The session block answers every request it took, also across
// a reset of rst_n alone, so the answers still owed from before such a reset
// are counted and discarded as they come.
module reasm_xlat_session
  import reasm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             port_enable,
  input  logic                             session_clear,
  input  logic                             test_enable,

  input  logic                             entry_valid,
  input  logic [$clog2(WALK_JOBS)-1:0]     entry_index,
  input  logic                             entry_complete,
  input  logic [31:0]                      entry_source,
  input  logic [31:0]                      entry_destination,
  input  logic [7:0]                       entry_protocol,
  input  logic [LEN_W-1:0]                 entry_length,
  input  logic [7:0]                       entry_tos,
  input  logic [7:0]                       entry_ttl,

  input  logic                             ports_valid,
  input  logic [$clog2(WALK_JOBS)-1:0]     ports_index,
  input  logic [31:0]                      ports_data,
  input  logic [15:0]                      ports_udp_checksum,

  input  logic                             start_valid,
  input  logic [$clog2(WALK_JOBS)-1:0]     start_index,

  output logic                             sess_req_valid,
  input  logic                             sess_req_ready,
  output logic [SESS_REQ_W-1:0]            sess_req_data,
  input  logic                             sess_rsp_valid,
  input  logic [SESS_RSP_W-1:0]            sess_rsp_data,
  input  logic [95:0]                      cfg_prefix,

  output logic                             verdict_valid,
  output logic [$clog2(WALK_JOBS)-1:0]     verdict_index,
  output logic                             verdict_drop,
  output logic                             entry_release,
  output logic                             drop_no_session,

  input  logic [$clog2(WALK_JOBS)-1:0]     diff_index,
  output logic [15:0]                      diff_value,
  input  logic [$clog2(WALK_JOBS)-1:0]     port_index,
  output logic [15:0]                      port_value,
  input  logic [$clog2(WALK_JOBS)-1:0]     header_index,
  output logic [5*64-1:0]                  header_words,
  output logic [EMPTY_W-1:0]               header_empty,

  input  logic                             frame_open,
  input  logic [$clog2(WALK_JOBS)-1:0]     frame_open_index,
  input  logic                             frame_passed,
  input  logic [$clog2(WALK_JOBS)-1:0]     frame_passed_index
);

  localparam int INDEX_W = $clog2(WALK_JOBS);
  localparam logic [7:0] PROTOCOL_TCP = 8'd6;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;
  localparam int OWED_W = $clog2(SESSION_SLOTS + 1);

  // Unused response bits
  logic unused_bits;
  assign unused_bits = ^sess_rsp_data[15:1];

  // Entry fields
  logic [WALK_JOBS-1:0][31:0]         source_q;
  logic [WALK_JOBS-1:0][31:0]         destination_q;
  logic [WALK_JOBS-1:0][7:0]          protocol_q;
  logic [WALK_JOBS-1:0][LEN_W-1:0]    length_q;
  logic [WALK_JOBS-1:0][7:0]          tos_q;
  logic [WALK_JOBS-1:0][7:0]          hop_q;
  logic [WALK_JOBS-1:0][EMPTY_W-1:0]  empty_q;
  logic [WALK_JOBS-1:0]               complete_q;
  logic [WALK_JOBS-1:0]               lookup_q;
  logic [WALK_JOBS-1:0]               udp_q;
  logic [WALK_JOBS-1:0][15:0]         source_port_q;
  logic [WALK_JOBS-1:0][15:0]         destination_port_q;
  logic [WALK_JOBS-1:0]               udp_zero_q;
  logic [WALK_JOBS-1:0][127:0]        address_q;
  logic [WALK_JOBS-1:0][15:0]         new_port_q;
  logic [WALK_JOBS-1:0]               hit_q;
  logic [WALK_JOBS-1:0][15:0]         diff_q;

  // Entry flags
  logic [WALK_JOBS-1:0]               busy;
  logic [WALK_JOBS-1:0]               ports_ok;
  logic [WALK_JOBS-1:0]               passed;
  logic [WALK_JOBS-1:0]               looked;
  logic [WALK_JOBS-1:0]               answer_ok;
  logic [WALK_JOBS-1:0]               judged;
  logic [WALK_JOBS-1:0]               dropped;
  logic [WALK_JOBS-1:0]               started;
  logic [WALK_JOBS-1:0]               opened;
  logic [WALK_JOBS-1:0]               streamed;

  logic [INDEX_W-1:0]                 request_index;
  logic [INDEX_W-1:0]                 judge_index;
  logic [INDEX_W-1:0]                 release_index;

  // Entries waiting for a response, in request order
  localparam int ASKED_W = $clog2(SESSION_SLOTS);

  logic [SESSION_SLOTS-1:0][INDEX_W-1:0] asked_index;
  logic [ASKED_W:0]                   asked_put;
  logic [ASKED_W:0]                   asked_take;
  logic [INDEX_W-1:0]                 request_entry;

  // Answers owed by the session block, and those of them that belong to
  // requests taken before the last reset
  logic                               taken;
  logic                               answered;
  logic [OWED_W-1:0]                  owed;
  logic [OWED_W-1:0]                  owed_next;
  logic [OWED_W-1:0]                  stale;
  logic                               request_room;

  // Prefix in use and its one's complement sum
  logic [95:0]                        prefix_q;
  logic [15:0]                        prefix_sum;
  logic                               prefix_stale;
  logic                               prefix_switch;
  logic [1:0][18:0]                   prefix_terms;
  logic [18:0]                        prefix_total;
  logic [16:0]                        prefix_fold;

  // Response register and checksum difference pipeline
  logic                               response_take;
  logic                               response_valid;
  logic [INDEX_W-1:0]                 response_index;
  logic [127:0]                       response_address;
  logic [15:0]                        response_port;
  logic                               response_hit;
  logic [INDEX_W-1:0]                 sum1_index;
  logic                               sum1_valid;
  logic [6:0][16:0]                   sum1;
  logic [INDEX_W-1:0]                 sum2_index;
  logic                               sum2_valid;
  logic [3:0][17:0]                   sum2;
  logic [INDEX_W-1:0]                 sum3_index;
  logic                               sum3_valid;
  logic [1:0][18:0]                   sum3;
  logic [INDEX_W-1:0]                 sum4_index;
  logic                               sum4_valid;
  logic [19:0]                        sum4;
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

  // The six prefix words reduced to two vectors by three levels of full
  // adders, so the sum fits the cycle that switches the prefix
  function automatic logic [1:0][18:0] carry_save_words(logic [95:0] prefix);
    logic [5:0][18:0] words;
    logic [18:0]      sum_high;
    logic [18:0]      carry_high;
    logic [18:0]      sum_low;
    logic [18:0]      carry_low;
    logic [18:0]      sum_mixed;
    logic [18:0]      carry_mixed;

    for (int k = 0; k < 6; k++)
      words[k] = 19'(prefix[95-16*k -: 16]);
    sum_high = words[0] ^ words[1] ^ words[2];
    carry_high = ((words[0] & words[1]) | (words[0] & words[2]) | (words[1] & words[2])) << 1;
    sum_low = words[3] ^ words[4] ^ words[5];
    carry_low = ((words[3] & words[4]) | (words[3] & words[5]) | (words[4] & words[5])) << 1;
    sum_mixed = sum_high ^ carry_high ^ sum_low;
    carry_mixed = ((sum_high & carry_high) | (sum_high & sum_low) | (carry_high & sum_low)) << 1;
    return {sum_mixed ^ carry_mixed ^ carry_low,
            ((sum_mixed & carry_mixed) | (sum_mixed & carry_low) | (carry_mixed & carry_low)) << 1};
  endfunction

  // Requests in job order. Entries without a lookup (drop jobs, protocols
  // other than TCP and UDP, a TTL of 0 or 1) are passed over.
  assign request_ready = busy[request_index] && !passed[request_index]
                         && (!complete_q[request_index] || ports_ok[request_index]);
  assign request_go = request_ready && lookup_q[request_index] && !prefix_stale && request_room
                      && (!sess_req_valid || sess_req_ready);
  assign request_skip = request_ready && !lookup_q[request_index];

  // Verdicts in job order, for complete jobs only. A verdict may be given in
  // the cycle its response arrives: the checksum difference follows five
  // cycles later, still one cycle before the datagram's first beat can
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

  for (genvar i = 0; i < WALK_JOBS; i++) begin : gen_entry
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
      .enable(sum4_valid && sum4_index == INDEX_W'(i)),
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

    // A datagram whose TTL would expire is dropped without a lookup
    always_ff @(posedge job_clk) begin
      source <= entry_source;
      destination <= entry_destination;
      protocol <= entry_protocol;
      length <= entry_length;
      tos <= entry_tos;
      hop <= hop_next;
      empty <= empty_next;
      complete <= entry_complete;
      lookup <= entry_complete && (entry_protocol == PROTOCOL_TCP || entry_protocol == PROTOCOL_UDP)
                && entry_ttl > 8'd1;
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
      if (taken)
        looked[request_entry] <= 1'b1;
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

  // Session request. port_enable falls an edge before the core reset does, so
  // the request is withdrawn before the synchronous resets act.
  assign taken = sess_req_valid && sess_req_ready;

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
      if (response_take)
        asked_take <= asked_take + 1'b1;
    end
  end

  // The request register loads whenever it is free, so that the request
  // decision stays out of its enable
  always_ff @(posedge clk) begin
    if (!sess_req_valid || sess_req_ready)
      sess_req_data <= {source_q[request_index], destination_q[request_index], protocol_q[request_index],
                        source_port_q[request_index], destination_port_q[request_index]};
    if (request_go) begin
      asked_index[asked_put[ASKED_W-1:0]] <= request_index;
      request_entry <= request_index;
    end
  end

  // Answers owed. The session block sees at most SESSION_SLOTS requests
  // outstanding, old ones included, so a request loads only while the owed
  // answers and the one on the port leave a slot. At the reset every owed
  // answer becomes stale, and stale answers are dropped as they come, since
  // they always come first. Only a reset of both domains clears the counts.
  assign answered = sess_rsp_valid && owed != '0;
  assign owed_next = owed + OWED_W'(taken) - OWED_W'(answered);
  assign request_room = owed + OWED_W'(sess_req_valid) < OWED_W'(SESSION_SLOTS);
  assign response_take = answered && stale == '0 && rst_n;

  always_ff @(posedge clk) begin
    if (session_clear) begin
      owed <= '0;
      stale <= '0;
    end else begin
      owed <= owed_next;
      if (!rst_n)
        stale <= owed_next;
      else if (answered && stale != '0)
        stale <= stale - 1'b1;
    end
  end

  // Response register
  always_ff @(posedge clk) begin
    if (!rst_n)
      response_valid <= 1'b0;
    else
      response_valid <= response_take;
  end

  always_ff @(posedge clk) begin
    response_index <= asked_index[asked_take[ASKED_W-1:0]];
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
      sum4_valid <= 1'b0;
    end else begin
      sum1_valid <= response_valid;
      sum2_valid <= sum1_valid;
      sum3_valid <= sum2_valid;
      sum4_valid <= sum3_valid;
    end
  end

  // Thirteen words in a tree of two-operand adds, one level a cycle. A sum
  // of three words in one cycle took about 1.3 ns at SS once placed (run 101).
  always_ff @(posedge clk) begin
    sum1[0] <= 17'(address_words[7]) + 17'(address_words[6]);
    sum1[1] <= 17'(address_words[5]) + 17'(address_words[4]);
    sum1[2] <= 17'(address_words[3]) + 17'(address_words[2]);
    sum1[3] <= 17'(address_words[1]) + 17'(address_words[0]);
    sum1[4] <= 17'(response_port) + 17'(prefix_sum);
    sum1[5] <= 17'(inverse_high) + 17'(inverse_low);
    sum1[6] <= 17'(inverse_port);
    sum1_index <= response_index;
    sum2[0] <= 18'(sum1[0]) + 18'(sum1[1]);
    sum2[1] <= 18'(sum1[2]) + 18'(sum1[3]);
    sum2[2] <= 18'(sum1[4]) + 18'(sum1[5]);
    sum2[3] <= 18'(sum1[6]);
    sum2_index <= sum1_index;
    sum3[0] <= 19'(sum2[0]) + 19'(sum2[1]);
    sum3[1] <= 19'(sum2[2]) + 19'(sum2[3]);
    sum3_index <= sum2_index;
    sum4 <= 20'(sum3[0]) + 20'(sum3[1]);
    sum4_index <= sum3_index;
  end

  // End-around fold of the 20-bit sum; the second carry cannot carry again
  assign fold = 17'(sum4[15:0]) + 17'(sum4[19:16]);
  assign folded = fold[15:0] + 16'(fold[16]);

  // Prefix. A change waits until no datagram whose request was taken is in
  // flight, so a datagram's header and checksum always use one prefix, and no
  // request loads while it waits. The new sum is ready at the edge that
  // switches the prefix, so an answer that comes right after never meets a
  // partial sum.
  assign prefix_switch = prefix_stale && !(|(busy & looked));
  assign prefix_terms = carry_save_words(cfg_prefix);
  assign prefix_total = prefix_terms[0] + prefix_terms[1];
  assign prefix_fold = 17'(prefix_total[15:0]) + 17'(prefix_total[18:16]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefix_q <= '0;
      prefix_sum <= '0;
      prefix_stale <= 1'b0;
    end else begin
      prefix_stale <= cfg_prefix != prefix_q;
      if (prefix_switch) begin
        prefix_q <= cfg_prefix;
        prefix_sum <= prefix_fold[15:0] + 16'(prefix_fold[16]);
        prefix_stale <= 1'b0;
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
