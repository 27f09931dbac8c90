// Self-checking top-level testbench of reasm_top
module reasm_tb;

  import reasm_pkg::*;
  import reasm_ref_pkg::*;
  import reasm_tb_stim::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_FREE_01 = 12'h00C;
  localparam logic [11:0] REG_FREE_23 = 12'h010;
  localparam logic [11:0] REG_PREFIX_HI = 12'h020;
  localparam logic [11:0] REG_PREFIX_MID = 12'h024;
  localparam logic [11:0] REG_PREFIX_LO = 12'h028;
  localparam logic [11:0] REG_HASH_SEED = 12'h030;
  localparam logic [11:0] REG_AGE_TICK = 12'h034;
  localparam logic [11:0] REG_AGE_LIMIT = 12'h038;
  localparam logic [11:0] REG_DROPS = 12'h040;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int OUT_HIGH = 0;
  localparam int OUT_LOW = 1;
  localparam int OUT_RANDOM = 2;

  // Ports of the design

  logic clk;
  logic rst_n;
  logic axi_rst_n;
  logic axi_clk_out;
  logic test_mode;
  logic scan_en;
  logic [25:0] scan_in;
  logic [25:0] scan_out;
  logic in_valid;
  logic in_ready;
  logic [255:0] in_data;
  logic in_sop;
  logic in_eop;
  logic [4:0] in_empty;
  logic out_valid;
  logic out_ready;
  logic [255:0] out_data;
  logic out_sop;
  logic out_eop;
  logic [4:0] out_empty;
  logic sess_req_valid;
  logic sess_req_ready;
  logic [103:0] sess_req_data;
  logic sess_rsp_valid;
  logic [159:0] sess_rsp_data;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;

  reasm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .axi_clk_out(axi_clk_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_empty(in_empty),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_sop(out_sop),
    .out_eop(out_eop),
    .out_empty(out_empty),
    .sess_req_valid(sess_req_valid),
    .sess_req_ready(sess_req_ready),
    .sess_req_data(sess_req_data),
    .sess_rsp_valid(sess_rsp_valid),
    .sess_rsp_data(sess_rsp_data),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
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
    .s_axi_rready(s_axi_rready)
  );

  // Bench state

  real period_ns;
  longint cycle;
  longint watchdog_cycles;
  event tick;
  int errors;
  string test_name;
  int seed;
  bit finished;

  reasm_session_table sessions;
  reasm_ref_model model;
  reasm_stim_random random;
  int next_id;
  int unsent_keys[SETS];

  // Values just before the coming clk edge
  logic s_in_valid;
  logic s_in_ready;
  logic [255:0] s_in_data;
  logic s_in_sop;
  logic s_in_eop;
  logic [4:0] s_in_empty;
  logic s_out_valid;
  logic s_out_ready;
  logic [255:0] s_out_data;
  logic s_out_sop;
  logic s_out_eop;
  logic [4:0] s_out_empty;
  logic s_sess_req_valid;
  logic s_sess_req_ready;
  logic [103:0] s_sess_req_data;
  logic s_sess_rsp_valid;
  logic s_awvalid;
  logic s_awready;
  logic s_wvalid;
  logic s_wready;
  logic s_bvalid;
  logic s_bready;
  logic [1:0] s_bresp;
  logic s_arvalid;
  logic s_arready;
  logic s_rvalid;
  logic s_rready;
  logic [1:0] s_rresp;
  logic [31:0] s_rdata;
  logic s_axi_clk;
  logic s_rst_n;
  logic s_axi_rst_n;
  bit stall_seen;

  // Reporting

  function automatic void fail(string text);
    errors++;
    if (errors <= 60)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors == 60)
      $display("further failures are counted only");
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic void model_problems();
    while (model.problems.size() > 0)
      fail($sformatf("stimulus: %s", model.problems.pop_front()));
  endfunction

  // Clock and the two points of every cycle. Inputs change a quarter period after a rising edge and outputs are
  // sampled a quarter period before the next, so no bench action races the design.

  /* verilator lint_off ZERODLY */
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    cycle = 0;
    forever begin
      #(period_ns * 0.25 * 1ns);
      sample_all();
      #(period_ns * 0.25 * 1ns);
      clk = 1'b1;
      cycle++;
      #(period_ns * 0.25 * 1ns);
      drive_all();
      ->tick;
      #(period_ns * 0.25 * 1ns);
      clk = 1'b0;
    end
  end
  /* verilator lint_on ZERODLY */

  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  // Reset tracking

  longint rst_assert_cycle;
  longint rst_release_cycle;
  bit rst_timing_check;
  bit rst_first_beat_check;
  bit out_quiet_check;
  longint axi_assert_cycle;
  longint axi_release_cycle;
  bit axi_timing_check;
  int axi_rises;
  bit axi_first_check;
  bit axi_first_offered;

  task automatic assert_rst();
    rst_n = 1'b0;
    rst_assert_cycle = cycle;
    rst_timing_check = 1'b0;
  endtask

  task automatic release_rst(bit exact);
    rst_n = 1'b1;
    rst_release_cycle = cycle;
    rst_timing_check = exact;
    rst_first_beat_check = exact;
    out_quiet_check = 1'b1;
  endtask

  task automatic assert_axi_rst();
    axi_rst_n = 1'b0;
    axi_assert_cycle = cycle;
    axi_timing_check = 1'b0;
    axi_abort();
  endtask

  task automatic release_axi_rst(bit exact);
    axi_rst_n = 1'b1;
    axi_release_cycle = cycle;
    axi_rises = 0;
    axi_timing_check = exact;
    axi_first_check = exact;
  endtask

  // axi_clk_out phases: each at least one clk period

  realtime axi_last_change;
  bit axi_change_valid;

  always @(axi_clk_out) begin
    if (axi_change_valid && cycle > 8 && ($realtime - axi_last_change) < 0.999 * period_ns * 1ns)
      fail($sformatf("axi_clk_out phase of %0.3f ns is shorter than a clk period",
                     ($realtime - axi_last_change) / 1ns));
    axi_last_change = $realtime;
    axi_change_valid = !$isunknown(axi_clk_out);
  end

  // Ingress driver and monitor

  reasm_stim_frame in_queue[$];
  reasm_stim_frame in_current;
  int in_beat;
  bit in_presented;
  int in_hold_percent;
  bit in_hold_release;
  bytes_t in_frame_bytes;
  bit in_frame_open;
  longint in_beats;
  longint in_first_offer;
  longint in_last_accept;

  function automatic logic [255:0] noise_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = random.next();
    return value;
  endfunction

  function automatic void ingress_abort();
    in_queue.delete();
    in_current = null;
    in_presented = 1'b0;
    in_frame_open = 1'b0;
    in_frame_bytes.delete();
    in_valid = 1'b0;
    for (int s = 0; s < SETS; s++)
      unsent_keys[s] = 0;
  endfunction

  function automatic void ingress_accept();
    int count;
    in_beats++;
    in_last_accept = cycle;
    if (rst_first_beat_check) begin
      rst_first_beat_check = 1'b0;
      if (cycle - (rst_release_cycle + 1) != READY_CYCLE)
        fail($sformatf("first beat after rst_n accepted at edge %0d, expected edge %0d",
                       cycle - (rst_release_cycle + 1), READY_CYCLE));
    end
    if (s_in_sop) begin
      if (in_frame_open)
        model.fragment(in_frame_bytes, 1'b0, cycle);
      in_frame_bytes.delete();
      in_frame_open = 1'b1;
    end
    if (!in_frame_open)
      return;
    count = s_in_eop ? BEAT_BYTES - int'(s_in_empty) : BEAT_BYTES;
    for (int i = 0; i < count; i++)
      in_frame_bytes.push_back(s_in_data[255 - 8*i -: 8]);
    if (s_in_eop) begin
      model.fragment(in_frame_bytes, 1'b1, cycle);
      in_frame_open = 1'b0;
    end
  endfunction

  function automatic void ingress_drive();
    if (s_in_valid && s_in_ready && s_rst_n && in_current != null) begin
      if (in_beat == 0) begin
        in_current.sop_edge = cycle;
        if (in_current.first_set >= 0)
          unsent_keys[in_current.first_set]--;
      end
      ingress_accept();
      in_presented = 1'b0;
      in_beat++;
      if (in_beat == in_current.beats()) begin
        in_current.eop_edge = cycle;
        in_current = null;
      end
    end
    if (in_current == null && in_queue.size() > 0) begin
      if (in_queue[0].gap > 0) begin
        in_queue[0].gap--;
      end else begin
        in_current = in_queue.pop_front();
        in_beat = 0;
      end
    end
    in_data = noise_beat();
    in_empty = 5'(random.next());
    in_sop = random.next() % 2 == 1;
    in_eop = random.next() % 2 == 1;
    in_valid = 1'b0;
    if (in_current == null)
      return;
    if (!in_presented) begin
      if (in_current.hold_after >= 0 && in_beat > in_current.hold_after && !in_hold_release)
        return;
      if (in_hold_percent > 0 && random.chance(in_hold_percent))
        return;
    end
    in_valid = 1'b1;
    in_presented = 1'b1;
    if (in_current.offer_edge < 0)
      in_current.offer_edge = cycle + 1;
    if (in_first_offer < 0)
      in_first_offer = cycle + 1;
    for (int i = 0; i < BEAT_BYTES; i++) begin
      int at;
      at = in_beat * BEAT_BYTES + i;
      if (at < in_current.bytes.size())
        in_data[255 - 8*i -: 8] = in_current.bytes[at];
    end
    in_sop = in_beat == 0;
    in_eop = in_beat == in_current.beats() - 1 && !in_current.no_eop;
    if (in_eop)
      in_empty = 5'(in_current.beats() * BEAT_BYTES - in_current.bytes.size());
  endfunction

  function automatic bit ingress_idle();
    return in_queue.size() == 0 && in_current == null;
  endfunction

  // Egress monitor and checker

  int out_mode;
  int out_ready_percent;
  bit egress_ignore;
  bytes_t out_bytes;
  bit out_frame_open;
  longint out_sop_cycle;
  int out_frame_beats;
  longint out_beats;
  longint out_frames;
  int out_log_number[$];
  longint out_log_sop[$];
  longint out_log_eop[$];
  int out_log_beats[$];
  int backlog_max;

  function automatic string frame_field(int at, int checksum_at);
    if (at < 2)
      return "version and traffic class";
    if (at < 4)
      return "flow label";
    if (at < 6)
      return "payload length";
    if (at == 6)
      return "next header";
    if (at == 7)
      return "hop limit";
    if (at < 24)
      return "IPv6 source";
    if (at < 40)
      return "IPv6 destination";
    if (at == 42 || at == 43)
      return "L4 destination port";
    if (at == checksum_at || at == checksum_at + 1)
      return "L4 checksum";
    return $sformatf("datagram byte %0d", at - 40);
  endfunction

  function automatic string bytes_text(const ref bytes_t data, input int first, input int count);
    string text;
    text = "";
    for (int i = first; i < first + count && i < data.size(); i++)
      text = {text, $sformatf("%02h", data[i])};
    return text;
  endfunction

  function automatic void check_frame();
    reasm_ref_datagram expected;
    int mismatch;
    if (model.outputs.size() == 0) begin
      fail($sformatf("unexpected output frame of %0d bytes, first bytes %s", out_bytes.size(),
                     bytes_text(out_bytes, 0, 40)));
      return;
    end
    expected = model.outputs.pop_front();
    mismatch = -1;
    for (int i = 0; i < out_bytes.size() && i < expected.frame.size(); i++) begin
      if (i == expected.checksum_at) begin
        if (!same_checksum(get16(out_bytes, i), get16(expected.frame, i))) begin
          mismatch = i;
          break;
        end
        i++;
        continue;
      end
      if (out_bytes[i] != expected.frame[i]) begin
        mismatch = i;
        break;
      end
    end
    if (out_bytes.size() != expected.frame.size())
      fail($sformatf("output of %s is %0d bytes, expected %0d", expected.name(), out_bytes.size(),
                     expected.frame.size()));
    if (mismatch >= 0) begin
      int first;
      first = (mismatch / 8) * 8;
      fail($sformatf("output of %s differs in %s (frame byte %0d, sop at cycle %0d): expected %s seen %s",
                     expected.name(), frame_field(mismatch, expected.checksum_at), mismatch, out_sop_cycle,
                     bytes_text(expected.frame, first, 16), bytes_text(out_bytes, first, 16)));
    end
    if (mismatch < 0 && expected.checksum_checkable && !ipv6_checksum_ok(out_bytes))
      fail($sformatf("L4 checksum of %s does not verify over the IPv6 pseudo-header", expected.name()));
    model.release_at(expected.job, cycle + 32);
    out_frames++;
    out_log_number.push_back(expected.number);
    out_log_sop.push_back(out_sop_cycle);
    out_log_eop.push_back(cycle);
    out_log_beats.push_back(out_frame_beats);
  endfunction

  function automatic void egress_beat();
    int count;
    out_beats++;
    if (s_out_sop) begin
      if (out_frame_open)
        fail($sformatf("out_sop inside a frame after %0d bytes", out_bytes.size()));
      out_bytes.delete();
      out_frame_open = 1'b1;
      out_sop_cycle = cycle;
      out_frame_beats = 0;
    end
    if (!out_frame_open) begin
      fail("output beat without out_sop");
      return;
    end
    out_frame_beats++;
    count = s_out_eop ? BEAT_BYTES - int'(s_out_empty) : BEAT_BYTES;
    for (int i = 0; i < count; i++)
      out_bytes.push_back(s_out_data[255 - 8*i -: 8]);
    if (s_out_eop) begin
      check_frame();
      out_frame_open = 1'b0;
    end
  endfunction

  function automatic void egress_reset();
    out_frame_open = 1'b0;
    out_bytes.delete();
  endfunction

  function automatic void egress_drive();
    if (s_out_valid && s_out_ready && s_rst_n && !egress_ignore)
      egress_beat();
    case (out_mode)
      OUT_LOW: out_ready = 1'b0;
      OUT_RANDOM: out_ready = random.chance(out_ready_percent);
      default: out_ready = 1'b1;
    endcase
    if (model.outputs.size() > backlog_max)
      backlog_max = model.outputs.size();
  endfunction

  // Session block

  int session_latency_min;
  int session_latency_max;
  int session_ready_percent;
  logic [159:0] response_data[$];
  longint response_cycle[$];
  longint last_response_cycle;
  int outstanding;
  int outstanding_max;
  longint session_requests;
  bit session_noise;

  function automatic void session_reset();
    response_data.delete();
    response_cycle.delete();
    outstanding = 0;
    last_response_cycle = cycle;
  endfunction

  function automatic void session_request();
    reasm_ref_datagram expected;
    logic [159:0] answer;
    longint due;
    session_requests++;
    while (model.requests.size() > 0 && model.requests[0].request_optional &&
           model.requests[0].request != s_sess_req_data)
      void'(model.requests.pop_front());
    expected = null;
    if (model.requests.size() == 0) begin
      fail($sformatf("unexpected session request %h", s_sess_req_data));
    end else begin
      expected = model.requests.pop_front();
      if (expected.request != s_sess_req_data)
        fail($sformatf("session request of %s is %h, expected %h (src dst proto sport dport)",
                       expected.name(), s_sess_req_data, expected.request));
    end
    answer = sessions.answer(s_sess_req_data);
    due = cycle + random.range(session_latency_min, session_latency_max);
    if (due <= last_response_cycle)
      due = last_response_cycle + 1;
    last_response_cycle = due;
    response_data.push_back(answer);
    response_cycle.push_back(due);
    if (expected != null && !expected.emits)
      model.release_at(expected.job, due + 32);
    outstanding++;
    if (outstanding > SESSION_SLOTS)
      fail($sformatf("%0d session requests outstanding, at most %0d allowed", outstanding, SESSION_SLOTS));
    if (outstanding > outstanding_max)
      outstanding_max = outstanding;
  endfunction

  function automatic void session_drive();
    if (s_sess_rsp_valid && s_rst_n && outstanding > 0)
      outstanding--;
    if (s_sess_req_valid && s_sess_req_ready && s_rst_n && !egress_ignore)
      session_request();
    sess_rsp_valid = 1'b0;
    sess_rsp_data = {noise_beat()[159:0]};
    if (response_cycle.size() > 0 && response_cycle[0] == cycle + 1) begin
      sess_rsp_valid = 1'b1;
      sess_rsp_data = response_data.pop_front();
      sess_rsp_data[15:1] = 15'(random.next());
      void'(response_cycle.pop_front());
    end else if (session_noise && !rst_n) begin
      sess_rsp_valid = 1'b1;
    end
    sess_req_ready = random.chance(session_ready_percent);
  endfunction

  // AXI4-Lite master on the edges of axi_clk_out

  reasm_stim_axi_op axi_queue[$];
  reasm_stim_axi_op axi_write_op;
  reasm_stim_axi_op axi_read_op;
  int axi_bready_percent;

  function automatic void axi_abort();
    if (axi_write_op != null)
      axi_write_op.lost = 1'b1;
    if (axi_read_op != null)
      axi_read_op.lost = 1'b1;
    axi_write_op = null;
    axi_read_op = null;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endfunction

  function automatic void axi_start(reasm_stim_axi_op op);
    if (op.write) begin
      axi_write_op = op;
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = op.address;
      s_axi_wvalid = !op.address_only;
      s_axi_wdata = op.data;
      s_axi_wstrb = op.strobe;
    end
    if (op.read) begin
      axi_read_op = op;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = op.read_address;
    end
  endfunction

  function automatic void axi_edge();
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    aw_taken = s_awvalid && s_awready;
    w_taken = s_wvalid && s_wready;
    ar_taken = s_arvalid && s_arready;
    axi_rises++;
    if (s_awvalid && s_wvalid && s_awready != s_wready)
      fail("awready and wready differ while a write is offered");
    if (s_awvalid && !s_wvalid && aw_taken)
      fail("write address accepted without its data");
    if (axi_first_check) begin
      if (axi_rises < 3 && (aw_taken || w_taken || ar_taken))
        fail($sformatf("AXI transfer accepted at axi_clk_out edge %0d after release, expected edge 3", axi_rises));
      if (axi_rises == 3) begin
        if (axi_first_offered && !(aw_taken || ar_taken))
          fail("AXI transfer offered from release not accepted at the third axi_clk_out edge");
        axi_first_check = 1'b0;
      end
    end

    // Write
    if (axi_write_op != null) begin
      if (aw_taken) begin
        s_axi_awvalid = 1'b0;
        axi_write_op.write_edge = cycle;
      end
      if (w_taken)
        s_axi_wvalid = 1'b0;
    end
    if (s_bvalid && s_bready) begin
      if (axi_write_op == null || axi_write_op.write_edge < 0 || axi_write_op.write_edge == cycle) begin
        fail("bvalid without a write in progress");
      end else begin
        axi_write_op.bresp = s_bresp;
        axi_write_op.b_edge = cycle;
        axi_write_op.write_done = 1'b1;
        axi_write_op = null;
      end
    end

    // Read
    if (axi_read_op != null && ar_taken) begin
      s_axi_arvalid = 1'b0;
      axi_read_op.read_edge = cycle;
    end
    if (s_rvalid && s_rready) begin
      if (axi_read_op == null || axi_read_op.read_edge < 0 || axi_read_op.read_edge == cycle) begin
        fail("rvalid without a read in progress");
      end else begin
        axi_read_op.rresp = s_rresp;
        axi_read_op.rdata = s_rdata;
        axi_read_op.r_edge = cycle;
        axi_read_op.read_done = 1'b1;
        axi_read_op = null;
      end
    end

    if (axi_write_op == null && axi_read_op == null && axi_queue.size() > 0)
      axi_start(axi_queue.pop_front());
    s_axi_bready = random.chance(axi_bready_percent);
    s_axi_rready = 1'b1;
  endfunction

  task automatic axi_wait(reasm_stim_axi_op op);
    int waited;
    waited = 0;
    while (!op.done()) begin
      @(tick);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("AXI access to %03h got no response", op.write ? op.address : op.read_address));
        op.lost = 1'b1;
        axi_queue.delete();
        axi_abort();
      end
    end
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [1:0] expect_resp);
    reasm_stim_axi_op op;
    op = new();
    op.write = 1'b1;
    op.address = address;
    op.data = data;
    axi_queue.push_back(op);
    axi_wait(op);
    if (!op.lost && op.bresp != expect_resp)
      fail($sformatf("write of %h to %03h answered %0d, expected %0d", data, address, op.bresp, expect_resp));
  endtask

  task automatic axi_read(logic [11:0] address, logic [1:0] expect_resp, output logic [31:0] data);
    reasm_stim_axi_op op;
    op = new();
    op.read = 1'b1;
    op.read_address = address;
    axi_queue.push_back(op);
    axi_wait(op);
    data = op.rdata;
    if (!op.lost && op.rresp != expect_resp)
      fail($sformatf("read of %03h answered %0d, expected %0d", address, op.rresp, expect_resp));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    axi_write(address, data, RESP_OKAY);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    axi_read(address, RESP_OKAY, data);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %03h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // Sampling and driving

  function automatic void sample_all();
    longint edge_index;
    if (stall_seen && s_rst_n && rst_n && !egress_ignore) begin
      if (out_valid !== 1'b1)
        fail("out_valid fell while out_ready was low");
      else if (out_data !== s_out_data || out_sop !== s_out_sop || out_eop !== s_out_eop ||
               out_empty !== s_out_empty)
        fail("egress data or side signals changed while out_ready was low");
    end
    s_in_valid = in_valid;
    s_in_ready = in_ready;
    s_in_data = in_data;
    s_in_sop = in_sop;
    s_in_eop = in_eop;
    s_in_empty = in_empty;
    s_out_valid = out_valid;
    s_out_ready = out_ready;
    s_out_data = out_data;
    s_out_sop = out_sop;
    s_out_eop = out_eop;
    s_out_empty = out_empty;
    s_sess_req_valid = sess_req_valid;
    s_sess_req_ready = sess_req_ready;
    s_sess_req_data = sess_req_data;
    s_sess_rsp_valid = sess_rsp_valid;
    s_awvalid = s_axi_awvalid;
    s_awready = s_axi_awready;
    s_wvalid = s_axi_wvalid;
    s_wready = s_axi_wready;
    s_bvalid = s_axi_bvalid;
    s_bready = s_axi_bready;
    s_bresp = s_axi_bresp;
    s_arvalid = s_axi_arvalid;
    s_arready = s_axi_arready;
    s_rvalid = s_axi_rvalid;
    s_rready = s_axi_rready;
    s_rresp = s_axi_rresp;
    s_rdata = s_axi_rdata;
    s_axi_clk = axi_clk_out;
    s_rst_n = rst_n;
    s_axi_rst_n = axi_rst_n;
    stall_seen = out_valid === 1'b1 && out_ready === 1'b0;

    // clk reset: quiet ports
    if (!rst_n && cycle >= rst_assert_cycle + 3) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0 || sess_req_valid !== 1'b0)
        fail($sformatf("in rst_n: in_ready %b out_valid %b sess_req_valid %b, expected all 0",
                       in_ready, out_valid, sess_req_valid));
    end
    if (rst_n && rst_timing_check) begin
      edge_index = cycle - rst_release_cycle;
      if (edge_index <= READY_CYCLE - 1) begin
        if (in_ready !== 1'b0 || sess_req_valid !== 1'b0)
          fail($sformatf("at edge %0d after rst_n: in_ready %b sess_req_valid %b, expected 0", edge_index,
                         in_ready, sess_req_valid));
      end else begin
        if (in_ready !== 1'b1)
          fail($sformatf("in_ready is %b at edge %0d after rst_n, expected 1", in_ready, edge_index));
        rst_timing_check = 1'b0;
      end
    end
    if (rst_n && out_quiet_check && cycle >= rst_assert_cycle + 3) begin
      if (model.completed_count == 0 && out_valid !== 1'b0)
        fail("out_valid rose before any datagram completed");
    end

    // AXI reset: ready outputs gated and axi_clk_out standing low
    if (!axi_rst_n && cycle > axi_assert_cycle) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
          s_axi_rvalid !== 1'b0)
        fail("AXI ready or response valid high during axi_rst_n");
      if (cycle >= axi_assert_cycle + 3 && axi_clk_out !== 1'b0)
        fail("axi_clk_out high while axi_rst_n is low");
    end
    if (axi_rst_n && axi_timing_check && axi_rises < 2) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
          s_axi_rvalid !== 1'b0)
        fail($sformatf("AXI ready or response valid high before axi_clk_out edge %0d after release", axi_rises + 1));
    end
  endfunction

  function automatic void drive_all();
    bit axi_rose;
    axi_rose = s_axi_clk === 1'b0 && axi_clk_out === 1'b1;
    if (!axi_rst_n && axi_rose && cycle >= axi_assert_cycle + 3)
      fail("axi_clk_out rose while axi_rst_n is low");
    if (axi_rst_n && axi_timing_check && cycle <= axi_release_cycle + 3) begin
      if (cycle < axi_release_cycle + 3 && axi_clk_out !== 1'b0)
        fail($sformatf("axi_clk_out high at clk edge %0d after axi_rst_n release, first rise expected at edge 3",
                       cycle - axi_release_cycle));
      if (cycle == axi_release_cycle + 3 && !axi_rose)
        fail("axi_clk_out did not rise at the third clk edge after axi_rst_n release");
    end
    if (axi_timing_check && axi_rises >= 3)
      axi_timing_check = 1'b0;
    ingress_drive();
    egress_drive();
    session_drive();
    if (axi_rose && axi_rst_n)
      axi_edge();
    model.advance(cycle);
    model_problems();
    if (cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  endfunction

  // Datagrams and frames

  function automatic bit set_has_room(int set, int ways);
    return model.set_occupancy(set) + unsent_keys[set] < ways;
  endfunction

  function automatic void choose_key(reasm_stim_datagram datagram, int ways);
    for (int attempt = 0; attempt < 10000; attempt++) begin
      datagram.source = random.next();
      datagram.destination = random.next();
      datagram.id = 16'(next_id);
      next_id++;
      if (set_has_room(set_hash(datagram.key(), model.seed), ways))
        return;
    end
    fail("no set with a free way for a new key");
  endfunction

  function automatic reasm_stim_datagram make_datagram(logic [7:0] protocol, int length, fill_t pattern,
                                                       bit zero_udp);
    reasm_stim_datagram datagram;
    datagram = new(random);
    datagram.protocol = protocol;
    choose_key(datagram, WAYS);
    datagram.fill(length, pattern, zero_udp);
    unsent_keys[set_hash(datagram.key(), model.seed)]++;
    return datagram;
  endfunction

  function automatic logic [7:0] tcp_or_udp();
    return random.chance(50) ? PROTO_TCP : PROTO_UDP;
  endfunction

  // The first frame sent of a datagram gives up the set claim of make_datagram
  function automatic reasm_stim_frame send_piece(reasm_stim_datagram datagram, reasm_stim_piece piece);
    reasm_stim_frame frame;
    frame = new(datagram.frame(piece));
    frame.no_eop = piece.no_eop;
    if (!datagram.sent_any) begin
      frame.first_set = set_hash(datagram.key(), model.seed);
      datagram.sent_any = 1'b1;
    end
    in_queue.push_back(frame);
    return frame;
  endfunction

  function automatic void send_all(reasm_stim_datagram datagram);
    foreach (datagram.pieces[i])
      void'(send_piece(datagram, datagram.pieces[i]));
  endfunction

  function automatic void send_order(reasm_stim_datagram datagram, int order[$]);
    foreach (order[i])
      void'(send_piece(datagram, datagram.pieces[order[i]]));
  endfunction

  // A frame that the classifier must drop, outside any datagram
  function automatic void send_raw(reasm_stim_datagram datagram, reasm_stim_piece piece);
    reasm_stim_frame frame;
    frame = new(datagram.frame(piece));
    frame.no_eop = piece.no_eop;
    in_queue.push_back(frame);
  endfunction

  task automatic wait_ingress(int limit);
    int waited;
    waited = 0;
    while (!ingress_idle()) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ingress did not take %0d queued frames within %0d cycles (in_ready %b)",
                       in_queue.size() + (in_current != null ? 1 : 0), limit, in_ready));
        ingress_abort();
        return;
      end
    end
  endtask

  task automatic wait_outputs(int limit);
    int waited;
    waited = 0;
    while (model.outputs.size() > 0 || outstanding > 0 || out_frame_open || mandatory_requests() > 0) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d expected datagrams and %0d session requests not seen within %0d cycles",
                       model.outputs.size(), mandatory_requests(), limit));
        if (model.outputs.size() > 0)
          note($sformatf("next expected output: %s", model.outputs[0].name()));
        model.outputs.delete();
        model.requests.delete();
        return;
      end
    end
  endtask

  function automatic int mandatory_requests();
    int count;
    count = 0;
    foreach (model.requests[i])
      if (!model.requests[i].request_optional)
        count++;
    return count;
  endfunction

  // Every count read back from the block equals the model's, once the walker has given everything back
  task automatic settle(string where);
    logic [31:0] free01;
    logic [31:0] free23;
    logic [31:0] status;
    logic [31:0] counts[8];
    int free[4];
    bit match;
    int polls;
    wait_ingress(40000);
    wait_outputs(40000);
    model.requests.delete();
    polls = 0;
    forever begin
      model.advance(cycle);
      model_problems();
      reg_read(REG_FREE_01, free01);
      reg_read(REG_FREE_23, free23);
      reg_read(REG_STATUS, status);
      for (int n = 0; n < 8; n++)
        reg_read(REG_DROPS + 12'(4 * n), counts[n]);
      free[0] = int'(free01[8:0]);
      free[1] = int'(free01[24:16]);
      free[2] = int'(free23[8:0]);
      free[3] = int'(free23[24:16]);
      match = model.uncertain_contexts() == 0 && status[0] == 1'b1 &&
              int'(status[24:16]) == model.open_contexts() && free_cells_match(free);
      for (int n = 0; n < 8; n++)
        if (longint'(counts[n]) != model.drops[n])
          match = 1'b0;
      if (match)
        break;
      polls++;
      if (polls > 60) begin
        fail($sformatf("%s: block does not settle: free cells %0d %0d %0d %0d, contexts %0d, init_done %b",
                       where, free[0], free[1], free[2], free[3], status[24:16], status[0]));
        fail($sformatf("%s: model expects free cells %0d %0d %0d %0d (in some bank rotation), contexts %0d",
                       where, CELLS - model.held_cells[0], CELLS - model.held_cells[1],
                       CELLS - model.held_cells[2], CELLS - model.held_cells[3], model.open_contexts()));
        for (int n = 0; n < 8; n++)
          if (longint'(counts[n]) != model.drops[n])
            fail($sformatf("%s: DROPS_%0d reads %0d, model counts %0d", where, n, counts[n], model.drops[n]));
        break;
      end
      cycles(40);
    end
    model.release_all();
  endtask

  function automatic bit free_cells_match(int free[4]);
    for (int rotation = 0; rotation < BANKS; rotation++) begin
      bit same;
      same = 1'b1;
      for (int b = 0; b < BANKS; b++)
        if (free[b] != CELLS - model.held_cells[(b + rotation) % BANKS])
          same = 1'b0;
      if (same)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Configuration writes, mirrored in the model

  task automatic set_seed(logic [31:0] value);
    reg_write(REG_HASH_SEED, value);
    model.seed = value;
  endtask

  task automatic set_prefix(logic [95:0] value);
    reg_write(REG_PREFIX_HI, value[95:64]);
    reg_write(REG_PREFIX_MID, value[63:32]);
    reg_write(REG_PREFIX_LO, value[31:0]);
    model.prefix = value;
  endtask

  task automatic set_aging(logic [31:0] tick_cycles, logic [7:0] limit);
    reg_write(REG_AGE_TICK, tick_cycles);
    reg_write(REG_AGE_LIMIT, {24'h0, limit});
    model.set_aging(tick_cycles, limit, cycle);
  endtask

  // Start of every run

  task automatic power_on(bit exact, bit offer_axi);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    rst_assert_cycle = 0;
    axi_assert_cycle = 0;
    cycles(8);
    release_axi_rst(exact);
    if (offer_axi) begin
      reasm_stim_axi_op op;
      op = new();
      op.read = 1'b1;
      op.read_address = REG_ID;
      axi_first_offered = 1'b1;
      axi_start(op);
      cycles(10);
      axi_wait(op);
      if (op.rdata != ID_VALUE)
        fail($sformatf("ID reads %h after axi_rst_n release, expected %h", op.rdata, ID_VALUE));
    end
    release_rst(exact);
    model.reset(cycle);
    begin
      int waited;
      waited = 0;
      while (in_ready !== 1'b1) begin
        @(tick);
        waited++;
        if (waited > 400) begin
          fail("in_ready never rose after reset");
          break;
        end
      end
    end
  endtask

  function automatic void finish_run();
    finished = 1'b1;
    model_problems();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d failures", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  `include "reasm_tb_runs.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    errors = 0;
    finished = 1'b0;
    watchdog_cycles = 60000;
    random = new(seed);
    sessions = new();
    model = new(sessions);
    next_id = 1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_data = '0;
    in_sop = 1'b0;
    in_eop = 1'b0;
    in_empty = '0;
    out_ready = 1'b0;
    sess_req_ready = 1'b0;
    sess_rsp_valid = 1'b0;
    sess_rsp_data = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    axi_bready_percent = 100;
    in_first_offer = -1;
    out_mode = OUT_HIGH;
    out_ready_percent = 100;
    session_latency_min = 4;
    session_latency_max = 8;
    session_ready_percent = 100;
    rst_assert_cycle = 0;
    axi_assert_cycle = 0;
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "drops": run_drops();
      "long_short": run_long_short();
      "mtu576": run_mtu576();
      "axi_reset": run_axi_reset();
      "rst_reset": run_rst_reset();
      "aging": run_aging();
      "session": run_session();
      "registers": run_registers();
      "order": run_order();
      "random": run_random();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
