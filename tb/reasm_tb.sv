// Self-checking top-level testbench of reasm_top
module reasm_tb;

  import reasm_ref_pkg::*;

  // Datagrams, fragments, frames and register accesses

  typedef enum int {FILL_RANDOM, FILL_ONES, FILL_SPARSE, FILL_COUNT} fill_t;

  // Own generator, so that a seed gives the same stimulus in every simulator
  class reasm_stim_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [7:0] byte_value();
      return 8'(next() >> 24);
    endfunction
  endclass

  // One fragment as it is to be sent
  class reasm_stim_piece;
    int offset;
    int length;
    bit mf;
    logic [7:0] tos;
    logic [7:0] ttl;
    int ihl;
    int padding;
    logic [3:0] version;
    bit bad_checksum;
    int total_adjust;
    int cut;
    bit no_eop;
    bit has_override;
    bytes_t override_data;
    bytes_t options;

    function new(int offset_units, int length_bytes, bit more);
      offset = offset_units;
      length = length_bytes;
      mf = more;
      ihl = 5;
      version = 4'd4;
      cut = -1;
    endfunction
  endclass

  class reasm_stim_datagram;
    logic [31:0] source;
    logic [31:0] destination;
    logic [15:0] id;
    logic [7:0] protocol;
    logic [7:0] tos;
    logic [7:0] ttl;
    bytes_t payload;
    reasm_stim_piece pieces[$];
    reasm_stim_random random;
    bit sent_any;

    function new(reasm_stim_random generator);
      random = generator;
      tos = generator.byte_value();
      ttl = 8'(generator.range(2, 255));
    endfunction

    function logic [KEY_W-1:0] key();
      return {source, destination, id, protocol};
    endfunction

    function logic [SESS_REQ_W-1:0] request();
      return {source, destination, protocol, get16(payload, 0), get16(payload, 2)};
    endfunction

    // L4 header and data with a correct checksum over the IPv4 pseudo-header
    function void fill(int length, fill_t pattern, bit zero_udp_checksum);
      int at;
      payload.delete();
      for (int i = 0; i < length; i++) begin
        case (pattern)
          FILL_ONES: payload.push_back(8'hFF);
          FILL_SPARSE: payload.push_back((i % 5 == 0) ? 8'(1 << (i % 8)) : 8'h00);
          FILL_COUNT: payload.push_back(8'(i));
          default: payload.push_back(random.byte_value());
        endcase
      end
      at = checksum_offset(protocol);
      if (at < 0 || length < at + 2)
        return;
      if (pattern != FILL_ONES) begin
        payload[0] = random.byte_value();
        payload[1] = random.byte_value();
        payload[2] = random.byte_value();
        payload[3] = random.byte_value();
      end
      if (protocol == PROTO_TCP && length >= 20 && pattern != FILL_ONES) begin
        payload[12] = 8'h50;
        payload[13] = 8'h18;
      end
      if (protocol == PROTO_UDP) begin
        payload[4] = 8'(length >> 8);
        payload[5] = 8'(length);
      end
      seal(zero_udp_checksum);
    endfunction

    // L4 checksum of the payload as it stands
    function void seal(bit zero_udp_checksum);
      logic [31:0] sum;
      logic [15:0] checksum;
      int at;
      at = checksum_offset(protocol);
      if (at < 0 || payload.size() < at + 2)
        return;
      payload[at] = 8'h00;
      payload[at + 1] = 8'h00;
      sum = {16'h0, 8'h00, protocol};
      sum = add_word32(sum, source);
      sum = add_word32(sum, destination);
      sum = add16(sum, 16'(payload.size()));
      sum = add_bytes(sum, payload, 0, payload.size());
      checksum = ~fold(sum);
      if (protocol == PROTO_UDP && checksum == 16'h0000)
        checksum = 16'hFFFF;
      if (zero_udp_checksum)
        checksum = 16'h0000;
      payload[at] = checksum[15:8];
      payload[at + 1] = checksum[7:0];
    endfunction

    function reasm_stim_piece piece(int offset_bytes, int length, bit mf);
      reasm_stim_piece made;
      made = new(offset_bytes / 8, length, mf);
      made.tos = tos;
      made.ttl = ttl;
      return made;
    endfunction

    // Fragments of at most size bytes in offset order, size a multiple of 8
    function void split(int size);
      int at;
      pieces.delete();
      at = 0;
      while (at < payload.size()) begin
        int length;
        length = (payload.size() - at > size) ? size : payload.size() - at;
        pieces.push_back(piece(at, length, at + length < payload.size()));
        at += length;
      end
    endfunction

    // Fragments of the given lengths in offset order, the rest in the last one
    function void split_lengths(int lengths[$]);
      int at;
      pieces.delete();
      at = 0;
      foreach (lengths[i]) begin
        if (at + lengths[i] >= payload.size())
          break;
        pieces.push_back(piece(at, lengths[i], 1'b1));
        at += lengths[i];
      end
      pieces.push_back(piece(at, payload.size() - at, 1'b0));
    endfunction

    // Most holes open at once under an order of the pieces, or -1 on an overlap
    function int order_holes(int order[$]);
      int hole_first[$];
      int hole_last[$];
      int most;
      hole_first.push_back(0);
      hole_last.push_back(2047);
      most = 1;
      foreach (order[i]) begin
        reasm_stim_piece made;
        int first;
        int last;
        int hole;
        made = pieces[order[i]];
        first = made.offset;
        last = made.offset + (made.length + 7) / 8 - 1;
        hole = -1;
        foreach (hole_first[h])
          if (hole_first[h] <= first && last <= hole_last[h])
            hole = h;
        if (hole < 0)
          return -1;
        begin
          int old_first;
          int old_last;
          old_first = hole_first[hole];
          old_last = hole_last[hole];
          hole_first.delete(hole);
          hole_last.delete(hole);
          if (last < old_last && made.mf) begin
            hole_first.insert(hole, last + 1);
            hole_last.insert(hole, old_last);
          end
          if (first > old_first) begin
            hole_first.insert(hole, old_first);
            hole_last.insert(hole, first - 1);
          end
        end
        if (hole_first.size() > most)
          most = hole_first.size();
      end
      return most;
    endfunction

    // A random order that never opens more than four holes
    function void random_order(ref int order[$]);
      order.delete();
      foreach (pieces[i])
        order.push_back(i);
      for (int attempt = 0; attempt < 20; attempt++) begin
        for (int i = order.size() - 1; i > 0; i--) begin
          int j;
          int swap;
          j = random.range(0, i);
          swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
        if (order_holes(order) >= 0 && order_holes(order) <= HOLES)
          return;
      end
      if (random.chance(50)) begin
        foreach (order[i])
          order[i] = i;
      end else begin
        foreach (order[i])
          order[i] = order.size() - 1 - i;
      end
    endfunction

    function bytes_t frame(reasm_stim_piece made);
      bytes_t bytes;
      int header;
      int total;
      logic [15:0] flags;
      logic [31:0] sum;
      logic [15:0] checksum;
      header = 4 * made.ihl;
      total = header + made.length + made.total_adjust;
      flags = {2'b00, made.mf, 13'(made.offset)};
      bytes.push_back({made.version, 4'(made.ihl)});
      bytes.push_back(made.tos);
      bytes.push_back(8'(total >> 8));
      bytes.push_back(8'(total));
      bytes.push_back(id[15:8]);
      bytes.push_back(id[7:0]);
      bytes.push_back(flags[15:8]);
      bytes.push_back(flags[7:0]);
      bytes.push_back(made.ttl);
      bytes.push_back(protocol);
      bytes.push_back(8'h00);
      bytes.push_back(8'h00);
      for (int i = 3; i >= 0; i--)
        bytes.push_back(source[8*i +: 8]);
      for (int i = 3; i >= 0; i--)
        bytes.push_back(destination[8*i +: 8]);
      for (int i = 20; i < header; i++)
        bytes.push_back(i - 20 < made.options.size() ? made.options[i - 20] : 8'h01);
      sum = add_bytes(32'h0, bytes, 0, header);
      checksum = ~fold(sum);
      if (made.bad_checksum)
        checksum ^= 16'h0101;
      bytes[10] = checksum[15:8];
      bytes[11] = checksum[7:0];
      for (int i = 0; i < made.length; i++) begin
        int at;
        at = made.offset * 8 + i;
        if (made.has_override && i < made.override_data.size())
          bytes.push_back(made.override_data[i]);
        else if (at < payload.size())
          bytes.push_back(payload[at]);
        else
          bytes.push_back(random.byte_value());
      end
      for (int i = 0; i < made.padding; i++)
        bytes.push_back(random.byte_value());
      if (made.cut >= 0)
        while (bytes.size() > made.cut)
          void'(bytes.pop_back());
      return bytes;
    endfunction
  endclass

  // One frame in the ingress queue, with what the bench saw of it
  class reasm_stim_frame;
    bytes_t bytes;
    bytes_t tail;
    bit no_eop;
    int gap;
    int hold_after;
    int first_set;
    longint offer_edge;
    longint sop_edge;
    longint eop_edge;

    function new(bytes_t data);
      bytes = data;
      hold_after = -1;
      first_set = -1;
      offer_edge = -1;
      sop_edge = -1;
      eop_edge = -1;
    endfunction

    function int beats();
      return (bytes.size() + BEAT_BYTES - 1) / BEAT_BYTES;
    endfunction
  endclass

  // One register access; a write and a read together are offered at one edge
  class reasm_stim_axi_op;
    bit write;
    bit read;
    int address_delay;
    int data_delay;
    int b_hold;
    logic [AXI_ADDR_W-1:0] address;
    logic [AXI_ADDR_W-1:0] read_address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit write_done;
    bit read_done;
    bit lost;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    int edges;
    longint address_edge;
    longint data_edge;
    longint read_edge;
    longint b_edge;
    longint r_edge;
    longint start_cycle;

    // A delay of -1 never offers that half
    function new();
      strobe = 4'hF;
      address_edge = -1;
      data_edge = -1;
      read_edge = -1;
      b_edge = -1;
      r_edge = -1;
    endfunction

    function bit write_started();
      return write && (address_edge >= 0 || data_edge >= 0);
    endfunction

    function bit write_taken(longint limit);
      return write && address_edge >= 0 && address_edge < limit && data_edge >= 0 && data_edge < limit;
    endfunction

    function bit done();
      return lost || ((!write || write_done) && (!read || read_done));
    endfunction
  endclass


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
  int key_ways;
  bit background_on;
  bit background_pause;
  int background_max_length;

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
    while (model.events.size() > 0)
      note(model.events.pop_front());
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
  longint rst_quiet_cycle;
  bit rst_edges_check;
  longint rst_release_cycle;
  bit rst_timing_check;
  bit rst_first_beat_check;
  bit out_quiet_check;
  longint axi_assert_cycle;
  longint axi_release_cycle;
  bit axi_timing_check;
  int axi_rises;
  int axi_ready_edge;
  bit axi_first_check;
  bit axi_first_offered;
  bit axi_gate_check;
  longint axi_last_edge;
  logic [4:0] axi_held;
  bit axi_moved;

  // rst_n passes a two-stage synchronizer at assertion too. Edge 1 is the first edge that samples it low, and the
  // port registers clear at edge 3.
  task automatic assert_rst();
    rst_n = 1'b0;
    rst_assert_cycle = cycle;
    rst_quiet_cycle = cycle + 3;
    rst_timing_check = 1'b0;
    rst_edges_check = 1'b1;
  endtask

  task automatic release_rst(bit exact);
    rst_n = 1'b1;
    rst_release_cycle = cycle;
    rst_timing_check = exact;
    rst_first_beat_check = exact && !ingress_idle();
    out_quiet_check = 1'b1;
  endtask

  // rst_n alone, the session block running on
  task automatic clk_reset_begin();
    assert_rst();
    ingress_abort();
    egress_ignore = 1'b1;
    egress_reset();
    session_reset();
    model.reset(cycle);
  endtask

  task automatic clk_reset_end();
    egress_ignore = 1'b0;
    release_rst(1'b1);
    model.reset(cycle);
  endtask

  function automatic logic [4:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
  endfunction

  // axi_rst_n is synchronized at assertion too. With edge 1 the first clk edge that samples it low, the slave can
  // still take a transfer at an axi_clk_out edge up to edge 2, so the master gives up its access only after edge 2.
  task automatic assert_axi_rst();
    axi_held = axi_outputs();
    axi_rst_n = 1'b0;
    axi_gate_check = 1'b1;
    axi_assert_cycle = cycle;
    axi_last_edge = cycle + 2;
    axi_moved = 1'b0;
    axi_timing_check = 1'b0;
  endtask

  task automatic release_axi_rst(bit exact);
    axi_rst_n = 1'b1;
    axi_release_cycle = cycle;
    axi_rises = 0;
    // After power-on the ready check starts a few edges late, because the exact timing is not checked there
    axi_ready_edge = exact ? 3 : 6;
    axi_timing_check = exact;
    axi_first_check = exact;
    axi_first_offered = 1'b0;
  endtask

  // Phase widths of axi_clk_out

  realtime axi_last_change;
  bit axi_change_valid;
  longint axi_phases;

  always @(axi_clk_out) begin
    if (axi_change_valid && cycle > 8 && ($realtime - axi_last_change) < 0.999 * period_ns * 1ns)
      fail($sformatf("axi_clk_out phase of %0.3f ns is shorter than a clk period",
                     ($realtime - axi_last_change) / 1ns));
    if (axi_change_valid && cycle > 8)
      axi_phases++;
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
  longint in_stalls;
  bit control_enable_low;
  longint control_low_cycle;
  int control_sop_taken;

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
      if (cycle - (rst_release_cycle + 1) != longint'(READY_CYCLE))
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
    if (s_in_valid && !s_in_ready && s_rst_n)
      in_stalls++;
    if (s_in_valid && s_in_ready && s_rst_n && in_current != null) begin
      if (in_beat == 0) begin
        in_current.sop_edge = cycle;
        if (control_enable_low && cycle >= control_low_cycle) begin
          if (control_sop_taken == 0)
            fail($sformatf("a beat with in_sop was taken with CONTROL.enable at 0 (written 0 by cycle %0d)",
                           control_low_cycle - 5));
          control_sop_taken++;
        end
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
      else if (at - in_current.bytes.size() < in_current.tail.size())
        in_data[255 - 8*i -: 8] = in_current.tail[at - in_current.bytes.size()];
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

  function automatic string bytes_text(bytes_t data, int first, int count);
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
    if (requests_open > 0)
      requests_open--;
    if (expected.other_frame.size() > 0 && out_bytes.size() >= 20) begin
      bit other;
      other = 1'b1;
      for (int i = 8; i < 20; i++)
        if (out_bytes[i] != expected.other_frame[i])
          other = 1'b0;
      if (other)
        expected.frame = expected.other_frame;
    end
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

  // The session block has a reset of its own. It answers every request it took, in order, whatever rst_n does, and
  // only a reset of both domains together clears what it owes.
  int session_latency_min;
  int session_latency_max;
  int session_ready_percent;
  logic [159:0] response_data[$];
  longint response_cycle[$];
  bit response_owed[$];
  longint last_response_cycle;
  int outstanding;
  int outstanding_max;
  longint session_requests;
  longint session_take_cycle;
  int owed_at_reset;
  int owed_taken;
  int owed_in_reset;
  int owed_after_reset;

  // Requests of emitting datagrams whose frame has not come out yet
  int requests_open;

  // A prefix write under traffic. A datagram whose request was taken before
  // the first write must carry the old prefix. Once the writes have landed
  // and no datagram with a request taken is left in the block, every request
  // taken after that must carry the new one. In between either is allowed.
  bit prefix_watch;
  bit prefix_unsure;
  bit prefix_switched;
  logic [95:0] prefix_before;
  longint prefix_offer_cycle;
  longint prefix_land_cycle;
  int prefix_old_checked;
  int prefix_new_checked;
  int prefix_either_checked;

  // Answers owed at rst_n
  function automatic void session_reset();
    foreach (response_owed[i]) begin
      owed_at_reset += int'(!response_owed[i]);
      response_owed[i] = 1'b1;
    end
    requests_open = 0;
    prefix_watch = 1'b0;
  endfunction

  function automatic void session_block_reset();
    response_data.delete();
    response_cycle.delete();
    response_owed.delete();
    outstanding = 0;
    last_response_cycle = cycle;
  endfunction

  function automatic void choose_prefix(reasm_ref_datagram datagram, longint taken);
    datagram.other_frame.delete();
    if (taken < prefix_offer_cycle) begin
      model.retranslate(datagram, prefix_before);
      prefix_old_checked++;
    end else if (prefix_switched) begin
      model.retranslate(datagram, model.prefix);
      prefix_new_checked++;
    end else begin
      model.retranslate(datagram, prefix_before);
      datagram.other_frame = datagram.frame;
      model.retranslate(datagram, model.prefix);
      prefix_either_checked++;
    end
  endfunction

  function automatic void session_answer(bit owed);
    longint due;
    due = cycle + longint'(random.range(session_latency_min, session_latency_max));
    if (due <= last_response_cycle)
      due = last_response_cycle + 1;
    last_response_cycle = due;
    response_data.push_back(sessions.answer(s_sess_req_data));
    response_cycle.push_back(due);
    response_owed.push_back(owed);
    session_take_cycle = cycle;
    outstanding++;
    if (outstanding > SESSION_SLOTS)
      fail($sformatf("%0d session requests outstanding (taken less answered, across rst_n), at most %0d allowed",
                     outstanding, SESSION_SLOTS));
    if (outstanding > outstanding_max)
      outstanding_max = outstanding;
  endfunction

  function automatic void session_request();
    reasm_ref_datagram expected;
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
    if (expected != null && expected.emits) begin
      if (prefix_watch)
        choose_prefix(expected, cycle);
      requests_open++;
    end else if (prefix_watch) begin
      prefix_unsure = 1'b1;
    end
    session_answer(1'b0);
    if (expected != null && !expected.emits)
      model.release_at(expected.job, last_response_cycle + 32);
  endfunction

  function automatic void session_drive();
    logic [255:0] noise;
    if (s_sess_rsp_valid && outstanding > 0)
      outstanding--;

    // A request taken at an edge of rst_n belongs to a datagram that the reset lost. While both resets are low the
    // session block is held in reset too.
    if (s_sess_req_valid && s_sess_req_ready) begin
      if (s_rst_n && !egress_ignore) begin
        session_request();
      end else if (s_rst_n || axi_rst_n) begin
        owed_taken++;
        session_answer(1'b1);
      end
    end
    if (prefix_watch && !prefix_switched && !prefix_unsure && requests_open == 0 && cycle + 1 >= prefix_land_cycle)
      prefix_switched = 1'b1;

    noise = noise_beat();
    sess_rsp_valid = 1'b0;
    sess_rsp_data = noise[159:0];
    if (response_cycle.size() > 0 && response_cycle[0] == cycle + 1) begin
      sess_rsp_valid = 1'b1;
      sess_rsp_data = response_data.pop_front();
      sess_rsp_data[15:1] = 15'(random.next());
      void'(response_cycle.pop_front());
      if (response_owed.pop_front()) begin
        if (rst_n)
          owed_after_reset++;
        else
          owed_in_reset++;
      end
    end
    sess_req_ready = random.chance(session_ready_percent);
  endfunction

  // AXI4-Lite master on the edges of axi_clk_out

  reasm_stim_axi_op axi_queue[$];
  reasm_stim_axi_op axi_write_op;
  reasm_stim_axi_op axi_read_op;
  int axi_bready_percent;
  longint axi_b_cycle;
  longint axi_response_edge;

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

  // A half of a write that is not offered, or already taken, carries noise
  function automatic void axi_offer_write(reasm_stim_axi_op op);
    if (!s_axi_awvalid) begin
      s_axi_awvalid = op.address_edge < 0 && op.address_delay >= 0 && op.edges >= op.address_delay;
      s_axi_awaddr = s_axi_awvalid ? op.address : AXI_ADDR_W'(random.next());
    end
    if (!s_axi_wvalid) begin
      s_axi_wvalid = op.data_edge < 0 && op.data_delay >= 0 && op.edges >= op.data_delay;
      s_axi_wdata = s_axi_wvalid ? op.data : random.next();
      s_axi_wstrb = s_axi_wvalid ? op.strobe : 4'(random.next());
    end
  endfunction

  function automatic void axi_start(reasm_stim_axi_op op);
    op.start_cycle = cycle;
    op.edges = 0;
    if (op.write) begin
      axi_write_op = op;
      axi_offer_write(op);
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
    bit write_busy;
    bit read_busy;
    bit answered;
    aw_taken = s_awvalid && s_awready;
    w_taken = s_wvalid && s_wready;
    ar_taken = s_arvalid && s_arready;
    write_busy = 1'b0;
    read_busy = 1'b0;
    if (axi_write_op != null)
      write_busy = axi_write_op.write_started();
    if (axi_read_op != null)
      read_busy = axi_read_op.read_edge >= 0;
    if (!axi_rst_n && (aw_taken || w_taken || ar_taken || (s_bvalid && s_bready) || (s_rvalid && s_rready)))
      axi_moved = 1'b1;
    axi_rises++;
    if (axi_first_check) begin
      if (axi_rises < 3 && (aw_taken || w_taken || ar_taken))
        fail($sformatf("AXI transfer accepted at axi_clk_out edge %0d after release, expected edge 3", axi_rises));
      if (axi_rises == 3) begin
        if (axi_first_offered && !(aw_taken || w_taken || ar_taken))
          fail("AXI transfer offered from release not accepted at the third axi_clk_out edge");
        axi_first_check = 1'b0;
      end
    end
    if (axi_rises >= axi_ready_edge && !write_busy && !read_busy &&
        (s_awready !== 1'b1 || s_wready !== 1'b1 || s_arready !== 1'b1))
      fail($sformatf("awready %b wready %b arready %b with no access in progress, expected all 1", s_awready, s_wready,
                     s_arready));

    // Write
    if (axi_write_op != null) begin
      if (aw_taken) begin
        s_axi_awvalid = 1'b0;
        axi_write_op.address_edge = cycle;
      end
      if (w_taken) begin
        s_axi_wvalid = 1'b0;
        axi_write_op.data_edge = cycle;
      end
      axi_write_op.edges++;
      axi_offer_write(axi_write_op);
    end
    if (s_rvalid && axi_read_op != null && axi_read_op.write && !axi_read_op.write_done)
      fail($sformatf("read of %03h answered before the response of the write offered with it was taken",
                     axi_read_op.read_address));
    if (s_bvalid && s_bready) begin
      answered = 1'b0;
      if (axi_write_op != null)
        answered = axi_write_op.write_taken(cycle);
      if (!answered) begin
        fail("bvalid without a write whose address and data were both taken");
      end else begin
        axi_write_op.bresp = s_bresp;
        axi_write_op.b_edge = cycle;
        axi_b_cycle = cycle;
        axi_write_op.write_done = 1'b1;
        axi_write_op = null;
      end
    end

    // Read
    if (axi_read_op != null && ar_taken) begin
      s_axi_arvalid = 1'b0;
      s_axi_araddr = AXI_ADDR_W'(random.next());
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

    if (axi_rst_n && axi_write_op == null && axi_read_op == null && axi_queue.size() > 0)
      axi_start(axi_queue.pop_front());
    s_axi_bready = random.chance(axi_bready_percent);
    if (axi_write_op != null) begin
      if (axi_write_op.write_taken(cycle + 1) && axi_write_op.b_hold > 0) begin
        s_axi_bready = 1'b0;
        axi_write_op.b_hold--;
      end
    end
    s_axi_rready = 1'b1;

    // Responses held for one chosen edge, the next but one
    if (axi_response_edge >= 0) begin
      s_axi_bready = cycle + 2 == axi_response_edge;
      s_axi_rready = s_axi_bready;
    end
  endfunction

  // With axi_clk_out low at a drive point, the next clk edge raises it and starts the access queued now
  function automatic bit axi_idle_before_rise();
    return axi_rst_n && axi_clk_out === 1'b0 && axi_queue.size() == 0 && axi_write_op == null && axi_read_op == null;
  endfunction

  // An access that hangs is given up in drive_all
  task automatic axi_wait(reasm_stim_axi_op op);
    while (!op.done())
      @(tick);
  endtask

  function automatic void axi_watch();
    reasm_stim_axi_op op;
    op = axi_write_op != null ? axi_write_op : axi_read_op;
    if (op == null || cycle - op.start_cycle <= 3000)
      return;
    fail($sformatf("AXI access to %03h got no response", op.write ? op.address : op.read_address));
    axi_queue.delete();
    axi_abort();
  endfunction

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
    // The egress keeps its rules until rst_n reaches the port registers at edge 3
    if (stall_seen && (rst_n || (rst_edges_check && cycle < rst_quiet_cycle))) begin
      if (out_valid !== 1'b1)
        fail(rst_n ? "out_valid fell while out_ready was low" :
             $sformatf("out_valid fell at edge %0d of rst_n while out_ready was low, expected it held to edge 3",
                       cycle - rst_assert_cycle));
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
    stall_seen = out_valid === 1'b1 && out_ready === 1'b0;

    // Quiet ports in rst_n
    if (!rst_n && cycle >= rst_quiet_cycle) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0 || sess_req_valid !== 1'b0)
        fail($sformatf("at edge %0d of rst_n: in_ready %b out_valid %b sess_req_valid %b, expected all 0 from edge 3",
                       cycle - rst_assert_cycle, in_ready, out_valid, sess_req_valid));
    end
    if (rst_n && rst_timing_check) begin
      edge_index = cycle - rst_release_cycle;
      if (edge_index <= longint'(READY_CYCLE) - 1) begin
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
      if (model.completed_since_reset == 0 && out_valid !== 1'b0) begin
        fail("out_valid rose before any datagram completed");
        out_quiet_check = 1'b0;
      end
    end

    // Ready outputs and axi_clk_out in axi_rst_n. Outputs high at the fall stay high up to edge 2, unless a
    // transfer at edge 1 moved them, and are low after it.
    if (!axi_rst_n && axi_gate_check) begin
      if (cycle < axi_last_edge && !axi_moved && (axi_outputs() & axi_held) !== axi_held)
        fail($sformatf("awready wready arready bvalid rvalid %b before edge %0d of axi_rst_n, %b at its fall",
                       axi_outputs(), cycle - axi_assert_cycle + 1, axi_held));
      if (cycle >= axi_last_edge && axi_outputs() !== 5'b0)
        fail($sformatf("awready wready arready bvalid rvalid %b after edge %0d of axi_rst_n, expected 0 after edge 2",
                       axi_outputs(), cycle - axi_assert_cycle));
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
    if (axi_rose && (axi_rst_n || cycle <= axi_last_edge))
      axi_edge();
    if (!axi_rst_n && cycle == axi_last_edge)
      axi_abort();
    axi_watch();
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
      if (set_has_room(int'(set_hash(datagram.key(), model.seed)), ways))
        return;
    end
    fail("no set with a free way for a new key");
  endfunction

  function automatic reasm_stim_datagram make_datagram(logic [7:0] protocol, int length, fill_t pattern,
                                                       bit zero_udp);
    reasm_stim_datagram datagram;
    datagram = new(random);
    datagram.protocol = protocol;
    choose_key(datagram, key_ways);
    datagram.fill(length, pattern, zero_udp);
    unsent_keys[int'(set_hash(datagram.key(), model.seed))]++;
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
      frame.first_set = int'(set_hash(datagram.key(), model.seed));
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

  function automatic reasm_stim_frame frame_of(reasm_stim_datagram datagram, reasm_stim_piece piece);
    reasm_stim_frame frame;
    frame = new(datagram.frame(piece));
    frame.no_eop = piece.no_eop;
    return frame;
  endfunction

  // A frame that the classifier must drop, outside any datagram
  function automatic void send_raw(reasm_stim_datagram datagram, reasm_stim_piece piece);
    reasm_stim_frame frame;
    frame = new(datagram.frame(piece));
    frame.no_eop = piece.no_eop;
    in_queue.push_back(frame);
  endfunction

  // Waits end with a failure when nothing moves for limit cycles
  task automatic wait_ingress(int limit);
    int still;
    longint seen;
    still = 0;
    seen = in_beats;
    while (!ingress_idle()) begin
      @(tick);
      still = (in_beats == seen) ? still + 1 : 0;
      seen = in_beats;
      if (still > limit) begin
        fail($sformatf("ingress took no beat for %0d cycles with %0d frames queued (in_ready %b)", limit,
                       in_queue.size() + (in_current != null ? 1 : 0), in_ready));
        ingress_abort();
        return;
      end
    end
  endtask

  task automatic wait_outputs(int limit);
    int still;
    longint seen;
    still = 0;
    seen = out_beats + session_requests;
    while (model.outputs.size() > 0 || outstanding > 0 || out_frame_open || mandatory_requests() > 0) begin
      @(tick);
      still = (out_beats + session_requests == seen) ? still + 1 : 0;
      seen = out_beats + session_requests;
      if (still > limit) begin
        fail($sformatf("%0d expected datagrams and %0d session requests not seen, nothing moved for %0d cycles",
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

  // Settling runs in a process of its own, so that its code exists once and not at every call
  string settle_where;
  bit settle_request;

  initial begin
    settle_request = 1'b0;
    forever begin
      @(tick);
      if (settle_request) begin
        settle_now(settle_where);
        settle_request = 1'b0;
      end
    end
  end

  task automatic settle(string where);
    settle_where = where;
    settle_request = 1'b1;
    while (settle_request)
      @(tick);
  endtask

  // Every count read back from the block equals the model's, once the walker has given everything back
  task automatic settle_now(string where);
    logic [31:0] free01;
    logic [31:0] free23;
    logic [31:0] status;
    logic [31:0] counts[8];
    int free[4];
    bit match;
    int polls;
    int agreed;
    wait_ingress(3000);
    wait_outputs(3000);
    model.requests.delete();
    polls = 0;
    agreed = 0;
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
      // A match must hold on the next poll too, so that counts caught in passing are not taken for the end state
      agreed = match ? agreed + 1 : 0;
      if (agreed == 2) begin
        note($sformatf("settled after %s: %0d contexts open, drops %0d %0d %0d %0d %0d %0d %0d %0d", where,
                       model.open_contexts(), counts[0], counts[1], counts[2], counts[3], counts[4], counts[5],
                       counts[6], counts[7]));
        break;
      end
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

  function automatic void prefix_watch_start();
    prefix_before = model.prefix;
    prefix_offer_cycle = cycle;
    prefix_land_cycle = longint'(1) << 62;
    prefix_unsure = 1'b0;
    prefix_switched = 1'b0;
    prefix_watch = 1'b1;
    prefix_old_checked += requests_open;
  endfunction

  // The value lands within 8 cycles after the last write response
  task automatic set_prefix_live(logic [95:0] value);
    prefix_watch_start();
    model.prefix = value;
    reg_write(REG_PREFIX_HI, value[95:64]);
    reg_write(REG_PREFIX_MID, value[63:32]);
    reg_write(REG_PREFIX_LO, value[31:0]);
    prefix_land_cycle = axi_b_cycle + 8;
  endtask

  // A beat with in_sop may still be taken in the 4 edges after the response of a write of 0
  task automatic set_enable(bit value);
    reg_write(REG_CONTROL, {31'h0, value});
    if (control_sop_taken > 0)
      note($sformatf("%0d frames started with CONTROL.enable at 0", control_sop_taken));
    control_low_cycle = axi_b_cycle + 5;
    control_enable_low = !value;
    control_sop_taken = 0;
  endtask

  task automatic set_aging(logic [31:0] tick_cycles, logic [7:0] limit);
    reg_write(REG_AGE_TICK, tick_cycles);
    reg_write(REG_AGE_LIMIT, {24'h0, limit});
    model.set_aging(tick_cycles, limit, cycle);
  endtask

  // Gate-level runs fill uninitialized variables at random, so every one is set here
  function automatic void clear_state();
    errors = 0;
    finished = 1'b0;
    for (int s = 0; s < SETS; s++)
      unsent_keys[s] = 0;
    background_on = 1'b0;
    background_pause = 1'b0;
    stall_seen = 1'b0;
    rst_release_cycle = 0;
    rst_quiet_cycle = 3;
    rst_edges_check = 1'b0;
    rst_timing_check = 1'b0;
    rst_first_beat_check = 1'b0;
    out_quiet_check = 1'b0;
    axi_release_cycle = 0;
    axi_timing_check = 1'b0;
    axi_rises = 0;
    axi_ready_edge = 6;
    axi_first_check = 1'b0;
    axi_first_offered = 1'b0;
    axi_gate_check = 1'b0;
    axi_last_edge = -1;
    axi_held = '0;
    axi_moved = 1'b0;
    axi_response_edge = -1;
    axi_last_change = 0;
    axi_change_valid = 1'b0;
    axi_phases = 0;
    in_current = null;
    in_beat = 0;
    in_presented = 1'b0;
    in_hold_percent = 0;
    in_hold_release = 1'b0;
    in_frame_open = 1'b0;
    in_beats = 0;
    in_last_accept = 0;
    in_stalls = 0;
    egress_ignore = 1'b0;
    out_frame_open = 1'b0;
    out_sop_cycle = 0;
    out_frame_beats = 0;
    out_beats = 0;
    out_frames = 0;
    backlog_max = 0;
    last_response_cycle = 0;
    outstanding = 0;
    outstanding_max = 0;
    session_requests = 0;
    requests_open = 0;
    prefix_watch = 1'b0;
    prefix_unsure = 1'b0;
    prefix_switched = 1'b0;
    prefix_before = '0;
    prefix_offer_cycle = 0;
    prefix_land_cycle = 0;
    prefix_old_checked = 0;
    prefix_new_checked = 0;
    prefix_either_checked = 0;
    settle_request = 1'b0;
    s_axi_clk = 1'b0;
    s_rst_n = 1'b0;
    s_in_valid = 1'b0;
    s_in_ready = 1'b0;
    s_out_valid = 1'b0;
    s_out_ready = 1'b0;
    s_sess_req_valid = 1'b0;
    s_sess_req_ready = 1'b0;
    s_sess_rsp_valid = 1'b0;
    s_awvalid = 1'b0;
    s_awready = 1'b0;
    s_wvalid = 1'b0;
    s_wready = 1'b0;
    s_bvalid = 1'b0;
    s_bready = 1'b0;
    s_arvalid = 1'b0;
    s_arready = 1'b0;
    s_rvalid = 1'b0;
    s_rready = 1'b0;
    session_take_cycle = -1;
    owed_at_reset = 0;
    owed_taken = 0;
    owed_in_reset = 0;
    owed_after_reset = 0;
    axi_b_cycle = 0;
    control_enable_low = 1'b0;
    control_low_cycle = 0;
    control_sop_taken = 0;
  endfunction

  // Start of every run

  // The AXI side leaves reset first. Its exact timing is checked on later pulses only, because an asynchronous
  // reset held from time 0 gives no edge to a flop that starts from a random value.
  task automatic power_on(bit exact);
    int waited;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    rst_assert_cycle = cycle;
    rst_quiet_cycle = cycle + 3;
    axi_assert_cycle = cycle;
    cycles(8);
    release_axi_rst(1'b0);
    cycles(8);
    session_block_reset();
    release_rst(exact);
    model.reset(cycle);
    waited = 0;
    while (in_ready !== 1'b1 && waited <= 400) begin
      @(tick);
      waited++;
    end
    if (waited > 400)
      fail("in_ready never rose after reset");
    reg_expect(REG_ID, '1, ID_VALUE, "ID after reset");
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

  // Helpers of the runs

  function automatic int round8(int value);
    return ((value + 7) / 8) * 8;
  endfunction

  // Fragments of a random size, at least two and at most about max_pieces of them
  function automatic void split_random(reasm_stim_datagram datagram, int max_pieces);
    int size;
    int least;
    size = 8 * random.range(1, 185);
    least = round8((datagram.payload.size() + max_pieces - 1) / max_pieces);
    if (size < least)
      size = least;
    if (size > MAX_FRAG_BYTES)
      size = MAX_FRAG_BYTES;
    if (size > ((datagram.payload.size() - 1) / 8) * 8)
      size = ((datagram.payload.size() - 1) / 8) * 8;
    datagram.split(size);
  endfunction

  function automatic reasm_stim_datagram random_datagram(int shortest, int longest);
    logic [7:0] protocol;
    int length;
    protocol = tcp_or_udp();
    length = random.range(shortest, longest);
    if (protocol == PROTO_TCP && length < 20)
      length = 20;
    return make_datagram(protocol, length, FILL_RANDOM, 1'b0);
  endfunction

  // Keys of one empty set
  function automatic void same_set(int count, logic [7:0] protocol, int length, ref reasm_stim_datagram found[$]);
    int set;
    reasm_stim_datagram first;
    key_ways = 1;
    first = make_datagram(protocol, length, FILL_RANDOM, 1'b0);
    key_ways = WAYS;
    set = int'(set_hash(first.key(), model.seed));
    found.delete();
    found.push_back(first);
    while (found.size() < count) begin
      reasm_stim_datagram other;
      other = new(random);
      other.protocol = protocol;
      other.source = random.next();
      other.destination = random.next();
      other.id = 16'(next_id);
      next_id++;
      if (int'(set_hash(other.key(), model.seed)) != set)
        continue;
      other.fill(length, FILL_RANDOM, 1'b0);
      unsent_keys[set]++;
      found.push_back(other);
    end
  endfunction

  function automatic real rate_of(int first_number, int last_number, output int beats, output longint span);
    longint first_sop;
    longint last_eop;
    beats = 0;
    first_sop = -1;
    last_eop = -1;
    foreach (out_log_number[i]) begin
      if (out_log_number[i] >= first_number && out_log_number[i] <= last_number) begin
        beats += out_log_beats[i];
        if (first_sop < 0 || out_log_sop[i] < first_sop)
          first_sop = out_log_sop[i];
        if (out_log_eop[i] > last_eop)
          last_eop = out_log_eop[i];
      end
    end
    span = last_eop - first_sop + 1;
    if (first_sop < 0)
      return 0.0;
    return real'(beats) / real'(span);
  endfunction

  task automatic background_traffic();
    while (background_on) begin
      if (in_queue.size() < 3 && !background_pause) begin
        reasm_stim_datagram datagram;
        int order[$];
        datagram = random_datagram(9, background_max_length);
        split_random(datagram, 8);
        datagram.random_order(order);
        send_order(datagram, order);
      end
      @(tick);
    end
  endtask

  task automatic moderate_load();
    in_hold_percent = 10;
    out_mode = OUT_RANDOM;
    out_ready_percent = 85;
    session_latency_min = 2;
    session_latency_max = 12;
    session_ready_percent = 90;
  endtask

  task automatic clear_counter(int code);
    reg_write(REG_DROPS + 12'(4 * code), random.next());
    model.drops[code] = 0;
  endtask

  // Throughput on fragments of 1,480 bytes, then steady minimum fragments

  task automatic run_workload();
    reasm_stim_datagram datagram;
    reasm_stim_frame frames[$];
    int first_number;
    int last_number;
    int beats;
    longint span;
    longint start;
    longint first_sop;
    longint last_sop;
    bit behind;
    watchdog_cycles = cycle + 60000;
    session_latency_min = 8;
    session_latency_max = 8;
    power_on(1'b0);
    set_seed(random.next());

    // Fragments of 1,480 bytes offered in every cycle
    in_beats = 0;
    in_first_offer = -1;
    for (int i = 0; i < 36; i++) begin
      datagram = make_datagram(tcp_or_udp(), MAX_FRAG_BYTES * random.range(2, 3), FILL_RANDOM, 1'b0);
      datagram.split(MAX_FRAG_BYTES);
      send_all(datagram);
    end
    wait_ingress(3000);
    $display("FIGURE in_rate %0.4f", real'(in_beats) / real'(in_last_accept - in_first_offer + 1));
    note($sformatf("%0d beats accepted in %0d cycles", in_beats, in_last_accept - in_first_offer + 1));
    settle("1,480-byte load");

    // Completed datagrams drain with out_ready high
    out_mode = OUT_LOW;
    first_number = model.completed_count + 1;
    for (int i = 0; i < 8; i++) begin
      datagram = make_datagram(tcp_or_udp(), MAX_FRAG_BYTES * (2 + i % 2), FILL_RANDOM, 1'b0);
      datagram.split(MAX_FRAG_BYTES);
      send_all(datagram);
    end
    wait_ingress(3000);
    cycles(400);
    last_number = model.completed_count;
    out_mode = OUT_HIGH;
    wait_outputs(3000);
    $display("FIGURE out_rate %0.4f", rate_of(first_number, last_number, beats, span));
    note($sformatf("%0d beats sent in %0d cycles", beats, span));
    settle("1,480-byte drain");

    // Fragments of four beats back to back, the activity for power
    start = cycle;
    behind = 1'b0;
    $display("FIGURE steady_start_ns %0d", longint'($realtime / 1ns));
    while (cycle < start + 20400) begin
      if (in_queue.size() < 8) begin
        datagram = make_datagram(tcp_or_udp(), 96 * random.range(4, 8), FILL_RANDOM, 1'b0);
        datagram.split(96);
        foreach (datagram.pieces[i])
          frames.push_back(send_piece(datagram, datagram.pieces[i]));
      end
      if (model.outputs.size() > 12 && !behind) begin
        fail($sformatf("egress falls behind back-to-back minimum fragments: %0d completed datagrams wait",
                       model.outputs.size()));
        behind = 1'b1;
      end
      @(tick);
    end
    $display("FIGURE steady_end_ns %0d", longint'($realtime / 1ns));
    wait_ingress(2000);
    first_sop = frames[0].sop_edge;
    last_sop = frames[frames.size() - 1].sop_edge;
    $display("FIGURE fragment_cycles %0.3f", real'(last_sop - first_sop) / real'(frames.size() - 1));
    note($sformatf("%0d fragments of 4 beats in %0d cycles, most datagrams waiting for egress %0d", frames.size(),
                   last_sop - first_sop, backlog_max));
    settle("minimum fragments");
    for (int n = 0; n < 8; n++)
      if (model.drops[n] != 0)
        fail($sformatf("the workload dropped %0d fragments or datagrams with code %0d", model.drops[n], n));
  endtask

  // Drops of every kind, and every cell and descriptor comes back

  task automatic run_drops();
    reasm_stim_datagram datagram;
    reasm_stim_datagram group[$];
    reasm_stim_piece piece;
    int short_ihl[$] = '{5, 6, 7, 8, 15};
    int waited;
    longint stalls;
    watchdog_cycles = cycle + 60000;
    power_on(1'b0);

    // Duplicates and overlaps
    key_ways = 2;
    datagram = make_datagram(PROTO_UDP, 3 * MAX_FRAG_BYTES, FILL_RANDOM, 1'b0);
    key_ways = WAYS;
    datagram.split(MAX_FRAG_BYTES);
    void'(send_piece(datagram, datagram.pieces[0]));
    void'(send_piece(datagram, datagram.pieces[0]));
    void'(send_piece(datagram, datagram.pieces[1]));
    piece = datagram.piece(MAX_FRAG_BYTES, MAX_FRAG_BYTES, 1'b1);
    piece.has_override = 1'b1;
    for (int i = 0; i < MAX_FRAG_BYTES; i++)
      piece.override_data.push_back(random.byte_value());
    void'(send_piece(datagram, piece));
    void'(send_piece(datagram, datagram.piece(2 * MAX_FRAG_BYTES - 8, 16, 1'b1)));
    void'(send_piece(datagram, datagram.pieces[2]));
    send_order(datagram, '{2, 0, 1});

    datagram = make_datagram(PROTO_TCP, 2 * MAX_FRAG_BYTES + 600, FILL_RANDOM, 1'b0);
    datagram.split(MAX_FRAG_BYTES);
    void'(send_piece(datagram, datagram.pieces[2]));
    void'(send_piece(datagram, datagram.pieces[2]));
    void'(send_piece(datagram, datagram.piece(0, 200, 1'b0)));
    send_order(datagram, '{0, 1});

    datagram = make_datagram(PROTO_UDP, 1000, FILL_RANDOM, 1'b0);
    datagram.split(504);
    void'(send_piece(datagram, datagram.pieces[1]));
    void'(send_piece(datagram, datagram.piece(1000, 64, 1'b1)));
    void'(send_piece(datagram, datagram.piece(992, 16, 1'b1)));
    void'(send_piece(datagram, datagram.pieces[0]));
    settle("duplicates and overlaps");

    // Cells of many large duplicates come back
    datagram = make_datagram(PROTO_UDP, 2 * MAX_FRAG_BYTES, FILL_RANDOM, 1'b0);
    datagram.split(MAX_FRAG_BYTES);
    void'(send_piece(datagram, datagram.pieces[0]));
    for (int batch = 0; batch < 2; batch++) begin
      for (int i = 0; i < 25; i++)
        void'(send_piece(datagram, datagram.pieces[0]));
      settle("duplicates of 1,480 bytes");
    end
    void'(send_piece(datagram, datagram.pieces[1]));
    settle("after duplicates");

    // Five keys of one set under a non-zero seed
    set_seed(random.next() | 32'h1);
    same_set(5, PROTO_UDP, 164, group);
    foreach (group[i])
      group[i].split(64);
    for (int i = 0; i < 5; i++)
      void'(send_piece(group[i], group[i].pieces[0]));
    void'(send_piece(group[0], group[0].pieces[1]));
    void'(send_piece(group[0], group[0].pieces[2]));
    settle("table full");
    send_order(group[4], '{0, 1, 2});
    for (int i = 1; i < 4; i++)
      send_order(group[i], '{1, 2});
    settle("table free again");

    // Frames that the classifier drops
    datagram = make_datagram(PROTO_UDP, 2000, FILL_RANDOM, 1'b0);
    datagram.split(MAX_FRAG_BYTES);
    piece = datagram.piece(0, MAX_FRAG_BYTES, 1'b1);
    piece.ihl = 15;
    piece.cut = 40;
    send_raw(datagram, piece);
    settle("frame shorter than its header");
    piece = datagram.piece(0, MAX_FRAG_BYTES, 1'b1);
    piece.bad_checksum = 1'b1;
    send_raw(datagram, piece);
    piece = datagram.piece(0, MAX_FRAG_BYTES, 1'b1);
    piece.version = 4'd6;
    send_raw(datagram, piece);
    piece = datagram.piece(0, MAX_FRAG_BYTES, 1'b1);
    piece.ihl = 4;
    send_raw(datagram, piece);
    send_raw(datagram, datagram.piece(0, 100, 1'b0));
    piece = datagram.piece(0, 64, 1'b1);
    piece.total_adjust = -64;
    send_raw(datagram, piece);
    send_raw(datagram, datagram.piece(0, MAX_FRAG_BYTES + 8, 1'b1));
    send_raw(datagram, datagram.piece(0, 100, 1'b1));
    send_raw(datagram, datagram.piece(2040 * 8, 72, 1'b1));
    send_raw(datagram, datagram.piece(2047 * 8, 8, 1'b0));
    piece = datagram.piece(0, MAX_FRAG_BYTES, 1'b1);
    piece.cut = 20 + MAX_FRAG_BYTES - 10;
    send_raw(datagram, piece);
    piece = datagram.piece(0, MAX_FRAG_BYTES, 1'b1);
    piece.cut = 500;
    piece.no_eop = 1'b1;
    send_raw(datagram, piece);
    send_raw(datagram, datagram.piece(0, 2400, 1'b1));
    piece = datagram.piece(0, MAX_FRAG_BYTES, 1'b1);
    piece.ihl = 15;
    piece.padding = 40;
    void'(send_piece(datagram, piece));
    piece = datagram.piece(MAX_FRAG_BYTES, 2000 - MAX_FRAG_BYTES, 1'b0);
    piece.padding = 7;
    piece.ihl = 6;
    void'(send_piece(datagram, piece));
    datagram = make_datagram(PROTO_UDP, 200, FILL_RANDOM, 1'b0);
    datagram.split(104);
    datagram.pieces[0].padding = 2000;
    send_all(datagram);
    settle("malformed frames");

    // Frames ending short around a cell boundary
    // We cut at every byte from the middle of the first cell to the middle of
    // the second, so both cell counts and every in_empty are met under each
    // header length.
    datagram = make_datagram(PROTO_UDP, 2 * CELL_BYTES, FILL_RANDOM, 1'b0);
    foreach (short_ihl[h]) begin
      for (int written = CELL_BYTES / 2 + 1; written <= 3 * CELL_BYTES / 2; written++) begin
        piece = datagram.piece(0, 2 * CELL_BYTES, 1'b1);
        piece.ihl = short_ihl[h];
        piece.cut = 4 * short_ihl[h] + written;
        send_raw(datagram, piece);
      end
      settle($sformatf("frames of IHL %0d ending short", short_ihl[h]));
    end

    // Drop jobs behind a stalled egress
    out_mode = OUT_LOW;
    for (int i = 0; i < 12; i++) begin
      datagram = make_datagram(PROTO_UDP, 200, FILL_RANDOM, 1'b0);
      datagram.split(104);
      send_all(datagram);
    end
    wait_ingress(3000);
    cycles(200);
    datagram = make_datagram(PROTO_TCP, 2 * MAX_FRAG_BYTES, FILL_RANDOM, 1'b0);
    datagram.split(MAX_FRAG_BYTES);
    stalls = in_stalls;
    for (int i = 0; i < 10; i++)
      void'(send_piece(datagram, datagram.pieces[0]));
    for (int i = 0; i < 4; i++) begin
      piece = datagram.piece(0, MAX_FRAG_BYTES, 1'b1);
      piece.cut = 100 + 300 * i;
      send_raw(datagram, piece);
    end
    void'(send_piece(datagram, datagram.pieces[1]));
    waited = 0;
    while (!ingress_idle() && waited < 1500) begin
      @(tick);
      waited++;
    end
    if (in_stalls == stalls)
      fail("in_ready never fell while drop jobs waited behind a stalled egress");
    note($sformatf("in_ready low for %0d cycles while drop jobs waited", in_stalls - stalls));
    out_mode = OUT_HIGH;
    settle("drop jobs behind a stall");

    // 42 fragments of 24 cells hold 252 cells of every bank
    group.delete();
    for (int i = 0; i < 4; i++) begin
      datagram = make_datagram(PROTO_UDP, 10 * MAX_FRAG_BYTES + 8, FILL_RANDOM, 1'b0);
      datagram.split(MAX_FRAG_BYTES);
      group.push_back(datagram);
    end
    datagram = make_datagram(PROTO_TCP, 2 * MAX_FRAG_BYTES + 3 * 256 + 8, FILL_RANDOM, 1'b0);
    datagram.split_lengths('{MAX_FRAG_BYTES, MAX_FRAG_BYTES, 256, 256, 256});
    group.push_back(datagram);
    for (int i = 0; i < 10; i++)
      for (int g = 0; g < 4; g++)
        void'(send_piece(group[g], group[g].pieces[i]));
    send_order(group[4], '{0, 1});
    settle("4 cells left in every bank");
    datagram = make_datagram(PROTO_UDP, 3000, FILL_RANDOM, 1'b0);
    void'(send_piece(datagram, datagram.piece(0, MAX_FRAG_BYTES, 1'b1)));
    send_order(group[4], '{2, 3, 4});
    void'(send_piece(datagram, datagram.piece(MAX_FRAG_BYTES, 320, 1'b1)));
    settle("1 cell left in every bank");
    void'(send_piece(group[0], group[0].pieces[10]));
    settle("first datagram out");

    // Cell 0 leaves a free list last, so three banks now grant it first. In a
    // fragment of 24 cells it has a next cell in its bank, and the walker
    // reads its link entry back.
    datagram = make_datagram(PROTO_UDP, 2 * MAX_FRAG_BYTES, FILL_RANDOM, 1'b0);
    datagram.split(MAX_FRAG_BYTES);
    send_all(datagram);
    settle("24 cells from the bottom of the free lists");
    for (int g = 1; g < 4; g++)
      void'(send_piece(group[g], group[g].pieces[10]));
    void'(send_piece(group[4], group[4].pieces[5]));
    settle("cells back");

    // 1,024 fragments of one cell hold every descriptor
    group.delete();
    for (int g = 0; g < 4; g++) begin
      datagram = make_datagram(PROTO_UDP, 2056, FILL_COUNT, 1'b0);
      datagram.split(8);
      group.push_back(datagram);
    end
    for (int i = 0; i < 256; i++)
      for (int g = 0; g < 4; g++)
        void'(send_piece(group[g], group[g].pieces[i]));
    settle("1,024 fragments held");
    void'(send_piece(group[0], group[0].pieces[256]));
    settle("no cell left");
    set_aging(32, 2);
    waited = 0;
    while (model.open_contexts() > 0 && waited < 3000) begin
      cycles(16);
      waited += 16;
    end
    settle("aged out");
    set_aging(AGE_TICK_RESET, AGE_LIMIT_RESET);
    settle("end");

    // Fragment drops behind a long chain
    // A fifth hole drops a datagram of 103 one-cell fragments. A drop job
    // returns its job credit as soon as the walker starts it, while its chain
    // takes about 200 cycles to leave, so the eight fragment drops that follow
    // find the chain queue full behind it.
    group.delete();
    group.push_back(make_datagram(PROTO_UDP, 2000, FILL_RANDOM, 1'b0));
    group.push_back(make_datagram(PROTO_UDP, 16, FILL_RANDOM, 1'b0));
    foreach (group[g])
      group[g].split(8);
    for (int i = 0; i < 100; i++)
      void'(send_piece(group[0], group[0].pieces[i]));
    void'(send_piece(group[1], group[1].pieces[0]));
    send_order(group[0], '{101, 103, 105, 107});
    for (int i = 0; i < 8; i++)
      void'(send_piece(group[1], group[1].pieces[0]));
    void'(send_piece(group[1], group[1].pieces[1]));
    settle("fragment drops behind a long chain");
  endtask

  // One long datagram, then short ones that complete while it streams

  task automatic run_long_short();
    reasm_stim_datagram datagram;
    int order[$];
    watchdog_cycles = cycle + 40000;
    power_on(1'b0);
    session_latency_min = 2;
    session_latency_max = 10;
    out_mode = OUT_RANDOM;
    out_ready_percent = 95;

    datagram = make_datagram(PROTO_UDP, 16000, FILL_RANDOM, 1'b0);
    datagram.split(MAX_FRAG_BYTES);
    send_all(datagram);
    for (int i = 0; i < 60; i++) begin
      datagram = random_datagram(9, 300);
      split_random(datagram, 4);
      datagram.random_order(order);
      send_order(datagram, order);
    end
    datagram = make_datagram(PROTO_TCP, MAX_DATAGRAM, FILL_RANDOM, 1'b0);
    datagram.split(MAX_FRAG_BYTES);
    order.delete();
    for (int i = datagram.pieces.size() - 1; i >= 0; i--)
      order.push_back(i);
    send_order(datagram, order);
    for (int i = 0; i < 30; i++) begin
      datagram = random_datagram(9, 300);
      split_random(datagram, 4);
      datagram.random_order(order);
      send_order(datagram, order);
    end
    settle("long and short");

    // Every context waits in the completion queue
    // Behind a stalled egress all 256 contexts complete. The first four of a
    // round leave the queue at once and the last is followed by no write, so
    // the second round starts eight entries further on and every entry holds
    // a waiting context while later ones are written in one round or the other.
    for (int round = 0; round < 2; round++) begin
      out_mode = OUT_LOW;
      for (int i = 0; i < SETS * WAYS; i++) begin
        datagram = make_datagram(PROTO_UDP, 16, FILL_RANDOM, 1'b0);
        datagram.split(8);
        send_all(datagram);
      end
      wait_ingress(3000);
      cycles(200);
      out_mode = OUT_RANDOM;
      settle($sformatf("every context queued, round %0d", round));
      if (round == 0) begin
        for (int i = 0; i < 8; i++) begin
          datagram = random_datagram(9, 300);
          split_random(datagram, 4);
          send_all(datagram);
        end
        settle("eight entries on");
      end
    end
  endtask

  // An 8,200-byte datagram in fragments of a 576-byte MTU

  task automatic run_mtu576();
    reasm_stim_datagram datagram;
    int order[$];
    int number;
    int beats;
    longint span;
    watchdog_cycles = cycle + 30000;
    power_on(1'b0);
    session_latency_min = 6;
    session_latency_max = 6;

    datagram = make_datagram(PROTO_TCP, 8200, FILL_RANDOM, 1'b0);
    datagram.split(552);
    send_all(datagram);
    wait_ingress(3000);
    number = model.completed_count;
    for (int i = 0; i < 6; i++) begin
      datagram = random_datagram(600, 6000);
      datagram.split(552);
      datagram.random_order(order);
      send_order(datagram, order);
    end
    wait_outputs(3000);
    $display("FIGURE out_rate_mtu576 %0.4f", rate_of(number, number, beats, span));
    note($sformatf("8,200-byte datagram at a 576-byte MTU: %0d beats in %0d cycles", beats, span));
    settle("576-byte MTU");
  endtask

  // AXI reset alone, in the middle of a write and under traffic

  task automatic axi_pulse(int low_cycles, reasm_stim_axi_op offered);
    assert_axi_rst();
    cycles(low_cycles);
    release_axi_rst(1'b1);
    axi_first_offered = offered != null;
    if (offered != null) begin
      axi_start(offered);
      axi_wait(offered);
    end
  endtask

  task automatic run_axi_reset();
    reasm_stim_axi_op op;
    reasm_stim_axi_op held;
    logic [95:0] prefix;
    logic [31:0] seed_value;
    logic [31:0] tick_value;
    watchdog_cycles = cycle + 40000;
    power_on(1'b1);
    prefix = {random.next(), random.next(), random.next()};
    seed_value = random.next();
    set_prefix(prefix);
    set_seed(seed_value);
    tick_value = 32'h0400_0000;
    set_aging(tick_value, 8'd250);
    moderate_load();
    background_max_length = 3000;
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    cycles(300);

    // A write offered from the first cycle after release
    tick_value = 32'h0500_0000;
    op = new();
    op.write = 1'b1;
    op.address = REG_AGE_TICK;
    op.data = tick_value;
    axi_pulse(6, op);
    model.set_aging(tick_value, 8'd250, cycle);
    reg_expect(REG_AGE_TICK, '1, tick_value, "AGE_TICK written in the first transfer");

    // A read offered from the first cycle after release
    op = new();
    op.read = 1'b1;
    op.read_address = REG_HASH_SEED;
    axi_pulse(20, op);
    if (op.rdata != seed_value)
      fail($sformatf("HASH_SEED reads %h in the first transfer after axi_rst_n, expected %h", op.rdata, seed_value));
    cycles(200);

    // A held write address is lost with the reset, and the next write lands on its own address
    held = new();
    held.write = 1'b1;
    held.data_delay = -1;
    held.address = REG_AGE_TICK;
    held.data = 32'h0600_0000;
    axi_queue.push_back(held);
    cycles(12);
    if (held.address_edge < 0)
      fail("a write address offered without its data was not taken");
    op = new();
    op.write = 1'b1;
    op.address = REG_AGE_LIMIT;
    op.data = 32'd251;
    axi_pulse(8, op);
    model.set_aging(tick_value, 8'd251, cycle);
    reg_expect(REG_AGE_TICK, '1, tick_value, "AGE_TICK after a lost write address");
    reg_expect(REG_AGE_LIMIT, 32'hFF, 32'd251, "AGE_LIMIT written after a lost write address");
    cycles(100);

    // Held write data is lost the same way
    held = new();
    held.write = 1'b1;
    held.address_delay = -1;
    held.data = ~seed_value;
    axi_queue.push_back(held);
    cycles(12);
    if (held.data_edge < 0)
      fail("write data offered without its address was not taken");
    op = new();
    op.write = 1'b1;
    op.address = REG_AGE_TICK;
    op.data = tick_value;
    op.data_delay = -1;
    assert_axi_rst();
    cycles(8);
    release_axi_rst(1'b1);

    // An address alone at release would complete a write if the held data had survived
    axi_first_offered = 1'b1;
    axi_start(op);
    cycles(12);
    if (op.address_edge < 0)
      fail("a write address offered alone after the held data was cut was not taken");
    axi_pulse(6, null);
    reg_expect(REG_HASH_SEED, '1, seed_value, "HASH_SEED after lost write data");
    reg_expect(REG_AGE_TICK, '1, tick_value, "AGE_TICK after lost write data and a lost address");
    cycles(100);

    // A write cut while its response waits for bready changes nothing
    axi_bready_percent = 0;
    op = new();
    op.write = 1'b1;
    op.address = REG_AGE_LIMIT;
    op.data = 32'd252;
    axi_queue.push_back(op);
    cycles(16);
    if (!op.write_taken(cycle))
      fail("the write whose response is held was not taken");
    axi_bready_percent = 100;
    axi_pulse(10, null);
    cycles(4);
    reg_expect(REG_AGE_LIMIT, 32'hFF, 32'd251, "AGE_LIMIT after a write cut before its response was taken");
    reg_write(REG_AGE_LIMIT, 32'd250);
    model.set_aging(tick_value, 8'd250, cycle);

    // Pulses at random points of the traffic, each with a status read offered at release
    for (int i = 0; i < 4; i++) begin
      cycles(random.range(50, 400));
      op = new();
      op.read = 1'b1;
      op.read_address = REG_STATUS;
      axi_pulse(random.range(4, 40), op);
      if (op.rresp != RESP_OKAY || op.rdata[0] != 1'b1)
        fail($sformatf("STATUS reads %h (response %0d) in the first transfer after axi_rst_n", op.rdata, op.rresp));
    end

    // Assertion across the clk period, axi_clk_out high and low, the last just after a clk edge
    for (int i = 0; i < 10; i++) begin
      real offsets[5];
      offsets = '{0.05, 0.3, 0.6, 0.7, 0.8};
      while (axi_clk_out !== 1'(i % 2))
        @(tick);
      /* verilator lint_off ZERODLY */
      #(offsets[i / 2] * period_ns * 1ns);
      /* verilator lint_on ZERODLY */
      assert_axi_rst();
      cycles(random.range(5, 12));
      op = new();
      op.read = 1'b1;
      op.read_address = REG_ID;
      release_axi_rst(1'b1);
      axi_first_offered = 1'b1;
      axi_start(op);
      axi_wait(op);
      if (op.rresp != RESP_OKAY || op.rdata != ID_VALUE)
        fail($sformatf("ID reads %h (response %0d) in the first transfer after axi_rst_n", op.rdata, op.rresp));
      cycles(random.range(8, 40));
    end
    note($sformatf("%0d axi_clk_out phases checked", axi_phases));
    cycles(300);
    background_on = 1'b0;
    cycles(2);
    settle("traffic through AXI resets");
    reg_expect(REG_PREFIX_HI, '1, prefix[95:64], "PREFIX_HI after AXI resets");
    reg_expect(REG_PREFIX_MID, '1, prefix[63:32], "PREFIX_MID after AXI resets");
    reg_expect(REG_PREFIX_LO, '1, prefix[31:0], "PREFIX_LO after AXI resets");
    reg_expect(REG_HASH_SEED, '1, seed_value, "HASH_SEED after AXI resets");
    reg_expect(REG_AGE_TICK, '1, tick_value, "AGE_TICK after AXI resets");
    reg_expect(REG_AGE_LIMIT, 32'hFF, 32'd250, "AGE_LIMIT after AXI resets");
    reg_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL after AXI resets");

    axi_cut_responses(seed_value);
    reg_expect(REG_AGE_TICK, '1, tick_value, "AGE_TICK after responses cut by axi_rst_n");
  endtask

  // Responses at the last edge before the slave stops, and cut after it
  task automatic axi_cut_responses(inout logic [31:0] seed_value);
    for (int phase = 0; phase < 2; phase++)
      for (int point = 0; point < 3; point++)
        for (int kind = 0; kind < 4; kind++)
          axi_cut_response(kind < 2, kind % 2 == 0, phase, point, seed_value);
  endtask

  task automatic run_axi_cut();
    logic [31:0] seed_value;
    watchdog_cycles = cycle + 10000;
    power_on(1'b1);
    seed_value = random.next();
    set_seed(seed_value);
    axi_cut_responses(seed_value);
  endtask

  // The write or read waits for its response when axi_rst_n falls. With answered set, bready or rready is high at
  // the last axi_clk_out edge up to edge 2 alone, and the access must complete there. Otherwise it stays low and
  // the access must be lost. The fall comes at 0.3, 0.7 or 0.8 of a period after the drive point of a cycle in
  // which axi_clk_out is at phase, that is in mid-cycle, just before a clk edge or just after it. The last of these
  // falls after the next clk edge, which inverts axi_clk_out.
  task automatic axi_cut_response(bit write, bit answered, int phase, int point, inout logic [31:0] seed_value);
    real offsets[3] = '{0.3, 0.7, 0.8};
    reasm_stim_axi_op op;
    longint drive_cycle;
    longint fall_cycle;
    longint last_edge;
    logic [31:0] value;
    logic [31:0] data;
    bit done;
    string what;
    value = random.next();
    what = write ? string'("write") : string'("read");
    what = {what, answered ? string'(" answered up to edge 2") : string'(" cut after edge 2")};
    what = $sformatf("%s, axi_rst_n falling %0.2f of a period after the drive point with axi_clk_out %0d", what,
                     offsets[point], (offsets[point] < 0.75) == (phase == 1));
    op = new();
    op.write = write;
    op.read = !write;
    op.address = REG_HASH_SEED;
    op.read_address = REG_HASH_SEED;
    op.data = value;
    axi_response_edge = longint'(1) << 62;
    axi_queue.push_back(op);
    while (!(write ? op.write_taken(cycle - 2) : op.read_edge >= 0 && op.read_edge < cycle - 2))
      @(tick);
    if ((write ? s_axi_bvalid : s_axi_rvalid) !== 1'b1)
      fail($sformatf("stimulus: %s: no response waiting", what));

    // The last axi_clk_out rise up to edge 2 is edge 1 when axi_clk_out is low at the fall, else edge 2
    while (axi_clk_out !== 1'(phase))
      @(tick);
    drive_cycle = cycle;
    fall_cycle = offsets[point] < 0.75 ? drive_cycle : drive_cycle + 1;
    last_edge = fall_cycle + 1 + longint'((offsets[point] < 0.75) == (phase == 1));
    if (answered) begin
      axi_response_edge = last_edge;
      if (last_edge - 2 <= drive_cycle) begin
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end
    end
    /* verilator lint_off ZERODLY */
    #(offsets[point] * period_ns * 1ns);
    /* verilator lint_on ZERODLY */
    assert_axi_rst();
    if (cycle != fall_cycle)
      fail($sformatf("stimulus: %s: axi_rst_n fell in cycle %0d, planned for %0d", what, cycle, fall_cycle));
    cycles(random.range(5, 10));
    axi_response_edge = -1;
    release_axi_rst(1'b1);
    cycles(8);

    done = write ? op.write_done : op.read_done;
    if (answered && !done)
      fail($sformatf("%s: no response at axi_clk_out edge %0d of axi_rst_n", what, last_edge - fall_cycle));
    else if (answered && (write ? op.b_edge : op.r_edge) != last_edge)
      fail($sformatf("%s: response taken at edge %0d of axi_rst_n, expected %0d", what,
                     (write ? op.b_edge : op.r_edge) - fall_cycle, last_edge - fall_cycle));
    if (!answered && done)
      fail($sformatf("%s: a response was taken after edge 2", what));
    if (answered && done && !write && op.rdata != seed_value)
      fail($sformatf("%s: HASH_SEED reads %h, expected %h", what, op.rdata, seed_value));

    // A wrong value is reported once, and the next case starts from what the register holds
    if (answered && write)
      seed_value = value;
    reg_read(REG_HASH_SEED, data);
    if (data != seed_value)
      fail($sformatf("%s: HASH_SEED reads %h after the reset, expected %h", what, data, seed_value));
    seed_value = data;
    model.seed = data;
  endtask

  // clk reset in mid-traffic, then the old keys again

  task automatic run_rst_reset();
    reasm_stim_datagram datagram;
    reasm_stim_datagram old[$];
    reasm_stim_axi_op early_read;
    int waited;
    watchdog_cycles = cycle + 40000;

    // A fragment offered from cycle 0 is taken at edge 96
    datagram = make_datagram(PROTO_UDP, 3000, FILL_RANDOM, 1'b0);
    datagram.split(MAX_FRAG_BYTES);
    void'(send_piece(datagram, datagram.pieces[0]));
    power_on(1'b1);
    send_order(datagram, '{1, 2});
    settle("after power-on");

    set_prefix({random.next(), random.next(), random.next()});
    set_seed(random.next());
    set_aging(AGE_TICK_RESET, 8'd240);
    moderate_load();
    out_ready_percent = 95;
    background_max_length = 6000;
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    for (int i = 0; i < 4; i++) begin
      datagram = make_datagram(tcp_or_udp(), 3 * 400, FILL_RANDOM, 1'b0);
      datagram.split(400);
      send_order(datagram, '{1, 2});
      old.push_back(datagram);
    end
    cycles(400);
    waited = 0;
    while (!(out_frame_open && out_valid && in_current != null && in_beat > 0 && axi_idle_before_rise()) &&
           waited < 4000) begin
      @(tick);
      waited++;
    end
    if (waited >= 4000)
      note("no cycle with both streams inside a frame; the reset goes in anyway");

    // Reset with both streams busy
    // A read of PREFIX_HI starts at edge 1 of rst_n, so that its address is
    // taken at edge 3, the first at which the synchronized reset acts.
    // Session answers still owed come during the reset and must be ignored.
    early_read = new();
    early_read.read = 1'b1;
    early_read.read_address = REG_PREFIX_HI;
    background_pause = 1'b1;
    axi_queue.push_back(early_read);
    clk_reset_begin();
    axi_wait(early_read);
    if (early_read.read_edge != rst_assert_cycle + 3)
      fail($sformatf("stimulus: the read at the fall of rst_n was taken at edge %0d of it, not edge 3",
                     early_read.read_edge - rst_assert_cycle));
    if (early_read.rdata != PREFIX_RESET[95:64])
      fail($sformatf("PREFIX_HI read at edge 3 of rst_n returned %h, expected %h", early_read.rdata,
                     PREFIX_RESET[95:64]));
    cycles(4);
    reg_expect(REG_STATUS, '1, 32'h0, "STATUS during rst_n");
    reg_expect(REG_FREE_01, '1, 32'h0, "FREE_CELLS_01 during rst_n");
    reg_expect(REG_FREE_23, '1, 32'h0, "FREE_CELLS_23 during rst_n");
    for (int n = 0; n < 8; n++)
      reg_expect(REG_DROPS + 12'(4 * n), '1, 32'h0, $sformatf("DROPS_%0d during rst_n", n));
    reg_expect(REG_ID, '1, ID_VALUE, "ID during rst_n");
    reg_expect(REG_CONTROL, '1, 32'h1, "CONTROL during rst_n");
    reg_expect(REG_PREFIX_HI, '1, PREFIX_RESET[95:64], "PREFIX_HI during rst_n");
    reg_expect(REG_PREFIX_MID, '1, PREFIX_RESET[63:32], "PREFIX_MID during rst_n");
    reg_expect(REG_PREFIX_LO, '1, PREFIX_RESET[31:0], "PREFIX_LO during rst_n");
    reg_expect(REG_HASH_SEED, '1, 32'h0, "HASH_SEED during rst_n");
    reg_expect(REG_AGE_TICK, '1, AGE_TICK_RESET, "AGE_TICK during rst_n");
    reg_expect(REG_AGE_LIMIT, '1, {24'h0, AGE_LIMIT_RESET}, "AGE_LIMIT during rst_n");
    axi_write(REG_HASH_SEED, 32'h1234_5678, RESP_OKAY);
    reg_expect(REG_HASH_SEED, '1, 32'h0, "HASH_SEED after a write during rst_n");
    cycles(10);

    // Release with a fragment of an old key offered from cycle 0
    void'(send_piece(old[0], old[0].pieces[1]));
    clk_reset_end();
    wait_ingress(2000);
    reg_expect(REG_PREFIX_HI, '1, PREFIX_RESET[95:64], "PREFIX_HI after rst_n");
    reg_expect(REG_PREFIX_MID, '1, PREFIX_RESET[63:32], "PREFIX_MID after rst_n");
    reg_expect(REG_PREFIX_LO, '1, PREFIX_RESET[31:0], "PREFIX_LO after rst_n");
    reg_expect(REG_HASH_SEED, '1, 32'h0, "HASH_SEED after a write during rst_n");
    reg_expect(REG_AGE_TICK, '1, AGE_TICK_RESET, "AGE_TICK after rst_n");
    reg_expect(REG_AGE_LIMIT, '1, {24'h0, AGE_LIMIT_RESET}, "AGE_LIMIT after rst_n");
    reg_expect(REG_CONTROL, '1, 32'h1, "CONTROL after rst_n");

    // The rest of the old datagrams opens new contexts only
    void'(send_piece(old[0], old[0].pieces[2]));
    for (int i = 1; i < 4; i++)
      send_order(old[i], '{1, 2});
    settle("old keys after rst_n");
    foreach (old[i])
      void'(send_piece(old[i], old[i].pieces[0]));
    settle("old keys completed");
    background_pause = 1'b0;
    cycles(1500);
    background_on = 1'b0;
    cycles(2);
    settle("traffic after rst_n");
  endtask

  // Aging drops, never of a completed context

  task automatic wait_aged(longint count, int limit);
    int waited;
    waited = 0;
    while (model.drops[DROP_AGED] < count && waited < limit) begin
      cycles(16);
      waited += 16;
    end
    if (model.drops[DROP_AGED] < count)
      fail("stimulus: contexts expected to age did not within the wait");
  endtask

  task automatic run_aging();
    reasm_stim_datagram datagram;
    reasm_stim_datagram stalled;
    reasm_stim_datagram shorts[$];
    reasm_stim_datagram group[$];
    logic [31:0] count;
    longint aged;
    watchdog_cycles = cycle + 50000;
    power_on(1'b0);
    set_aging(64, 3);

    // Incomplete datagrams age out and complete ones do not
    for (int i = 0; i < 6; i++) begin
      datagram = random_datagram(200, 4000);
      datagram.split(round8((datagram.payload.size() + 2) / 3));
      for (int p = 0; p < datagram.pieces.size() - 1; p++)
        void'(send_piece(datagram, datagram.pieces[p]));
      datagram = random_datagram(100, 3000);
      split_random(datagram, 6);
      send_all(datagram);
    end
    wait_aged(6, 3000);
    settle("aged datagrams");

    // Scans that drop a context between fragments of its set
    // One key of a full set is fed at the full fragment rate while the other
    // three age, so every scan of the set runs between two of its fragments.
    // The live key moves through all four, because the ports do not show
    // which way a key was given.
    set_aging(32, 3);
    for (int live = 0; live < WAYS; live++) begin
      same_set(WAYS, PROTO_UDP, 2800, group);
      aged = model.drops[DROP_AGED];
      foreach (group[i]) begin
        group[i].split(8);
        void'(send_piece(group[i], group[i].pieces[0]));
      end
      for (int p = 1; p < group[live].pieces.size(); p++)
        void'(send_piece(group[live], group[live].pieces[p]));
      wait_aged(aged + 3, 3000);
      settle($sformatf("three keys aged beside live key %0d", live));
    end
    set_aging(64, 3);

    // Fragments 100 cycles apart keep the stamp fresh
    datagram = make_datagram(PROTO_UDP, 1000, FILL_RANDOM, 1'b0);
    datagram.split(200);
    foreach (datagram.pieces[i]) begin
      void'(send_piece(datagram, datagram.pieces[i]));
      wait_ingress(200);
      if (i < datagram.pieces.size() - 1)
        cycles(100);
    end
    settle("refreshed datagram");

    // An aged context queued behind a datagram stalled on out_ready
    out_mode = OUT_LOW;
    datagram = make_datagram(PROTO_UDP, 2 * MAX_FRAG_BYTES, FILL_RANDOM, 1'b0);
    datagram.split(MAX_FRAG_BYTES);
    send_all(datagram);
    key_ways = 2;
    stalled = make_datagram(PROTO_UDP, 2000, FILL_RANDOM, 1'b0);
    key_ways = WAYS;
    stalled.split(1000);
    void'(send_piece(stalled, stalled.pieces[0]));
    for (int i = 0; i < 8; i++) begin
      datagram = make_datagram(PROTO_UDP, 100, FILL_RANDOM, 1'b0);
      datagram.split(56);
      send_all(datagram);
      shorts.push_back(datagram);
    end
    aged = model.drops[DROP_AGED];
    wait_aged(aged + 1, 2000);
    reg_read(REG_DROPS + 12'(4 * DROP_AGED), count);
    if (longint'(count) != model.drops[DROP_AGED])
      fail($sformatf("DROPS_5 reads %0d once the stalled-behind context is past its limit, expected %0d", count,
                     model.drops[DROP_AGED]));
    void'(send_piece(stalled, stalled.pieces[0]));
    wait_aged(aged + 2, 2000);
    cycles(400);
    out_mode = OUT_HIGH;
    settle("aged behind a stall");

    // MF set past unit 2,039
    datagram = make_datagram(PROTO_UDP, 16320, FILL_RANDOM, 1'b0);
    for (int i = 0; i < 11; i++)
      void'(send_piece(datagram, datagram.piece(MAX_FRAG_BYTES * i, MAX_FRAG_BYTES, 1'b1)));
    void'(send_piece(datagram, datagram.piece(11 * MAX_FRAG_BYTES, 40, 1'b1)));
    send_raw(datagram, datagram.piece(8 * 2040, 64, 1'b1));
    aged = model.drops[DROP_AGED];
    wait_aged(aged + 1, 3000);
    settle("fragment past the last unit");

    // AGE_LIMIT of 255: nothing ages
    set_aging(4, 8'd255);
    datagram = make_datagram(PROTO_TCP, 400, FILL_RANDOM, 1'b0);
    datagram.split(200);
    void'(send_piece(datagram, datagram.pieces[0]));
    cycles(2500);
    void'(send_piece(datagram, datagram.pieces[1]));
    settle("limit 255");

    // AGE_TICK of 0 stops the counter
    set_aging(0, 8'd3);
    datagram = make_datagram(PROTO_UDP, 400, FILL_RANDOM, 1'b0);
    datagram.split(200);
    void'(send_piece(datagram, datagram.pieces[0]));
    cycles(1500);
    void'(send_piece(datagram, datagram.pieces[1]));
    settle("tick 0");

    // A scan right behind a fragment of its set
    // With one step a cycle and a limit of 4, a context fed every 4 cycles
    // is one step old at each scan, but would be five steps old to a scan
    // that missed the stamp of the fragment just before it. The scanner
    // passes the set about four times during the 250 fragments.
    reg_write(REG_AGE_TICK, 32'd1);
    reg_write(REG_AGE_LIMIT, 32'd4);
    // The model cannot time a window of a few cycles, so it is told that
    // nothing ages. This datagram is the only context open.
    model.set_aging(0, 8'd4, cycle);
    datagram = make_datagram(PROTO_UDP, 2000, FILL_RANDOM, 1'b0);
    datagram.split(8);
    send_all(datagram);
    settle("scans behind fragments");
    set_aging(AGE_TICK_RESET, AGE_LIMIT_RESET);
  endtask

  // Session misses, other protocols and checksums in a later fragment

  task automatic run_session();
    reasm_stim_datagram datagram;
    logic [7:0] near_protocols[2];
    int order[$];
    int kind;
    watchdog_cycles = cycle + 40000;
    power_on(1'b0);
    set_prefix({random.next(), random.next(), random.next()});
    session_latency_min = 1;
    session_latency_max = 24;
    session_ready_percent = 70;
    out_mode = OUT_RANDOM;
    out_ready_percent = 90;

    for (int i = 0; i < 60; i++) begin
      kind = random.range(0, 99);
      if (kind < 12) begin
        datagram = random_datagram(20, 2000);
        sessions.add_miss(datagram.request());
        split_random(datagram, 6);
      end else if (kind < 22) begin
        logic [7:0] protocols[5];
        protocols = '{8'd1, 8'd47, 8'd50, 8'd132, 8'd58};
        datagram = make_datagram(protocols[random.range(0, 4)], random.range(100, 2000), FILL_RANDOM, 1'b0);
        split_random(datagram, 6);
      end else if (kind < 28) begin
        datagram = make_datagram(PROTO_UDP, random.range(20, 2000), FILL_RANDOM, 1'b1);
        split_random(datagram, 6);
      end else if (kind < 50) begin
        int firsts[$];
        datagram = make_datagram(PROTO_TCP, random.range(40, 1500), FILL_RANDOM, 1'b0);
        case (random.range(0, 3))
          0: firsts = '{8, 8};
          1: firsts = '{8};
          2: firsts = '{16};
          default: firsts = '{8, 24};
        endcase
        firsts.push_back(8 * random.range(1, 60));
        datagram.split_lengths(firsts);
      end else begin
        datagram = random_datagram(20, 3000);
        split_random(datagram, 6);
      end
      datagram.random_order(order);
      send_order(datagram, order);
    end
    settle("mixed lookups");

    // Tiny datagrams against a slow session block, which must fill every request slot
    session_latency_min = 60;
    session_latency_max = 60;
    session_ready_percent = 100;
    out_mode = OUT_HIGH;
    outstanding_max = 0;
    for (int i = 0; i < 24; i++) begin
      datagram = make_datagram(PROTO_UDP, 24, FILL_RANDOM, 1'b0);
      datagram.split(8);
      send_all(datagram);
    end
    settle("lookups outstanding");
    note($sformatf("%0d session requests, at most %0d outstanding", session_requests, outstanding_max));
    if (outstanding_max < SESSION_SLOTS)
      fail($sformatf("stimulus: at most %0d session requests were outstanding, so the limit of %0d was not reached",
                     outstanding_max, SESSION_SLOTS));

    // Prefix writes under traffic
    // The first datagram's request goes out before the writes, and its
    // response and its frame are held back until the writes have landed, so
    // it must keep the old prefix. Another datagram completes behind it while
    // it is held and must not delay the change, and the datagram after them
    // must carry the new prefix. Each round takes three translator entries,
    // so over four rounds each of the three roles meets every entry.
    session_latency_min = 100;
    session_latency_max = 100;
    for (int round = 0; round < 4; round++) begin
      reasm_stim_datagram first;
      reasm_stim_datagram after;
      int waited;
      longint asked;
      out_mode = OUT_LOW;
      first = make_datagram(tcp_or_udp(), 3000, FILL_RANDOM, 1'b0);
      first.split(MAX_FRAG_BYTES);
      send_all(first);
      waited = 0;
      asked = session_requests;
      while (session_requests == asked && waited < 2000) begin
        @(tick);
        waited++;
      end
      if (waited >= 2000)
        fail("stimulus: no session request for the datagram ahead of a prefix write");
      prefix_old_checked = 0;
      prefix_new_checked = 0;
      prefix_either_checked = 0;
      set_prefix_live({random.next(), random.next(), random.next()});
      if (outstanding == 0)
        fail("stimulus: the session response came before the prefix writes ended");
      datagram = make_datagram(tcp_or_udp(), 200, FILL_RANDOM, 1'b0);
      datagram.split(104);
      send_all(datagram);
      wait_ingress(2000);
      cycles(200);
      out_mode = OUT_HIGH;
      wait_outputs(2000);
      after = make_datagram(tcp_or_udp(), 600, FILL_RANDOM, 1'b0);
      after.split(304);
      send_all(after);
      wait_ingress(2000);
      wait_outputs(2000);
      prefix_watch = 1'b0;
      note($sformatf("prefix round %0d: %0d datagrams held to the old prefix, %0d to the new, %0d to either", round,
                     prefix_old_checked, prefix_new_checked, prefix_either_checked));
      if (prefix_old_checked == 0 || prefix_new_checked == 0)
        fail($sformatf("stimulus: prefix round %0d checked %0d datagrams for the old prefix and %0d for the new",
                       round, prefix_old_checked, prefix_new_checked));
    end
    settle("prefix written in flight");

    // Protocols 38 and 49 are TCP and UDP with bit 5 set. Each must be
    // dropped as no_session without a session request.
    near_protocols = '{8'd38, 8'd49};
    foreach (near_protocols[i]) begin
      datagram = make_datagram(near_protocols[i], 600, FILL_RANDOM, 1'b0);
      datagram.split(304);
      send_all(datagram);
    end
    settle("protocols 38 and 49");
  endtask

  // Register values, access, errors, counters and enable

  // The bench holds bready low for some edges, so that a read answered too early shows
  task automatic axi_write_read(logic [11:0] address, logic [31:0] data, int b_hold, output logic [31:0] value);
    reasm_stim_axi_op op;
    op = new();
    op.write = 1'b1;
    op.read = 1'b1;
    op.address = address;
    op.read_address = address;
    op.data = data;
    op.b_hold = b_hold;
    axi_queue.push_back(op);
    axi_wait(op);
    value = op.rdata;
    if (op.bresp != RESP_OKAY || op.rresp != RESP_OKAY)
      fail($sformatf("write and read of %03h at one edge answered %0d and %0d", address, op.bresp, op.rresp));
    if (op.read_edge != op.address_edge)
      fail($sformatf("read of %03h taken at cycle %0d and the write address offered with it at %0d", address,
                     op.read_edge, op.address_edge));
  endtask

  // One half of a write offered some axi_clk_out edges before the other
  task automatic axi_split_write(logic [11:0] address, logic [31:0] data, int address_delay, int data_delay);
    reasm_stim_axi_op op;
    op = new();
    op.write = 1'b1;
    op.address = address;
    op.data = data;
    op.address_delay = address_delay;
    op.data_delay = data_delay;
    axi_queue.push_back(op);
    axi_wait(op);
    if (op.bresp != RESP_OKAY)
      fail($sformatf("split write of %h to %03h answered %0d", data, address, op.bresp));
    if (address_delay > data_delay && op.data_edge >= op.address_edge)
      fail($sformatf("write data to %03h taken at cycle %0d, not ahead of its address at %0d", address,
                     op.data_edge, op.address_edge));
    if (data_delay > address_delay && op.address_edge >= op.data_edge)
      fail($sformatf("write address %03h taken at cycle %0d, not ahead of its data at %0d", address,
                     op.address_edge, op.data_edge));
  endtask

  task automatic check_reset_values(string what);
    reg_expect(REG_ID, '1, ID_VALUE, what);
    reg_expect(REG_CONTROL, '1, 32'h1, what);
    reg_expect(REG_STATUS, '1, 32'h1, what);
    reg_expect(REG_FREE_01, '1, 32'h0100_0100, what);
    reg_expect(REG_FREE_23, '1, 32'h0100_0100, what);
    reg_expect(REG_PREFIX_HI, '1, PREFIX_RESET[95:64], what);
    reg_expect(REG_PREFIX_MID, '1, PREFIX_RESET[63:32], what);
    reg_expect(REG_PREFIX_LO, '1, PREFIX_RESET[31:0], what);
    reg_expect(REG_HASH_SEED, '1, 32'h0, what);
    reg_expect(REG_AGE_TICK, '1, AGE_TICK_RESET, what);
    reg_expect(REG_AGE_LIMIT, '1, {24'h0, AGE_LIMIT_RESET}, what);
    for (int n = 0; n < 8; n++)
      reg_expect(REG_DROPS + 12'(4 * n), '1, 32'h0, what);
  endtask

  task automatic run_registers();
    logic [11:0] writable[7];
    logic [31:0] masks[7];
    logic [31:0] patterns[4];
    logic [11:0] unmapped[12];
    logic [31:0] value;
    reasm_stim_axi_op op;
    reasm_stim_datagram datagram;
    reasm_stim_datagram group[$];
    reasm_stim_piece piece;
    reasm_stim_frame first;
    reasm_stim_frame second;
    int waited;
    watchdog_cycles = cycle + 40000;
    power_on(1'b0);
    check_reset_values("reset value");

    // Read and write of every writable register
    writable = '{REG_CONTROL, REG_PREFIX_HI, REG_PREFIX_MID, REG_PREFIX_LO, REG_HASH_SEED, REG_AGE_TICK,
                 REG_AGE_LIMIT};
    masks = '{32'h1, '1, '1, '1, '1, '1, 32'hFF};
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    foreach (writable[r]) begin
      foreach (patterns[p]) begin
        reg_write(writable[r], patterns[p]);
        reg_expect(writable[r], masks[r], patterns[p], "written value");
      end
    end

    // Split writes, each landing once and at its own address
    axi_split_write(REG_PREFIX_MID, 32'h1357_9BDF, 0, 3);
    axi_split_write(REG_PREFIX_LO, 32'h2468_ACE0, 4, 0);
    axi_split_write(REG_HASH_SEED, 32'h0F1E_2D3C, 0, 1);
    axi_split_write(REG_AGE_TICK, 32'h0123_4567, 2, 0);
    reg_write(REG_PREFIX_HI, 32'h89AB_CDEF);
    reg_expect(REG_PREFIX_MID, '1, 32'h1357_9BDF, "write address 3 edges ahead of its data");
    reg_expect(REG_PREFIX_LO, '1, 32'h2468_ACE0, "write data 4 edges ahead of its address");
    reg_expect(REG_HASH_SEED, '1, 32'h0F1E_2D3C, "write address 1 edge ahead of its data");
    reg_expect(REG_AGE_TICK, '1, 32'h0123_4567, "write data 2 edges ahead of its address");
    reg_expect(REG_PREFIX_HI, '1, 32'h89AB_CDEF, "write after split writes");

    op = new();
    op.write = 1'b1;
    op.address = REG_AGE_LIMIT;
    op.data = 32'h0000_003C;
    op.strobe = 4'b0010;
    axi_queue.push_back(op);
    axi_wait(op);
    reg_expect(REG_AGE_LIMIT, 32'hFF, 32'h3C, "write with wstrb 0010");
    op = new();
    op.write = 1'b1;
    op.address = REG_PREFIX_LO;
    op.data = 32'h1234_5678;
    op.strobe = 4'b0000;
    axi_queue.push_back(op);
    axi_wait(op);
    reg_expect(REG_PREFIX_LO, '1, 32'h1234_5678, "write with wstrb 0000");
    reg_write(REG_CONTROL, 32'h1);
    reg_write(REG_PREFIX_HI, PREFIX_RESET[95:64]);
    reg_write(REG_PREFIX_MID, PREFIX_RESET[63:32]);
    reg_write(REG_PREFIX_LO, PREFIX_RESET[31:0]);
    reg_write(REG_HASH_SEED, 32'h0);
    reg_write(REG_AGE_TICK, AGE_TICK_RESET);
    reg_write(REG_AGE_LIMIT, {24'h0, AGE_LIMIT_RESET});

    // Read-only registers and unmapped addresses
    reg_write(REG_ID, 32'hDEAD_BEEF);
    reg_write(REG_STATUS, 32'hDEAD_BEEF);
    reg_write(REG_FREE_01, 32'hDEAD_BEEF);
    reg_write(REG_FREE_23, 32'hDEAD_BEEF);
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h02C, 12'h03C, 12'h060, 12'h064, 12'h080, 12'h100, 12'h400,
                 12'h7FC, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], RESP_SLVERR, value);
      axi_write(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR);
    end
    check_reset_values("after writes to read-only and unmapped addresses");

    // Counters count, clear alone and count again
    for (int i = 0; i < 3; i++) begin
      datagram = make_datagram(PROTO_UDP, 200, FILL_RANDOM, 1'b0);
      piece = datagram.piece(0, 200, 1'b1);
      piece.bad_checksum = 1'b1;
      send_raw(datagram, piece);
    end
    datagram = make_datagram(PROTO_TCP, 300, FILL_RANDOM, 1'b0);
    datagram.split(160);
    send_order(datagram, '{0, 0, 1});
    datagram = make_datagram(PROTO_UDP, 300, FILL_RANDOM, 1'b0);
    datagram.split(160);
    send_order(datagram, '{1, 1, 0});
    same_set(5, PROTO_UDP, 100, group);
    foreach (group[i]) begin
      group[i].split(56);
      void'(send_piece(group[i], group[i].pieces[0]));
    end
    for (int i = 0; i < 4; i++)
      void'(send_piece(group[i], group[i].pieces[1]));
    datagram = make_datagram(PROTO_UDP, 10 * 64, FILL_RANDOM, 1'b0);
    datagram.split(64);
    send_order(datagram, '{1, 3, 5, 8});
    datagram = make_datagram(PROTO_UDP, 300, FILL_RANDOM, 1'b0);
    sessions.add_miss(datagram.request());
    datagram.split(160);
    send_all(datagram);
    datagram = make_datagram(8'd47, 300, FILL_RANDOM, 1'b0);
    datagram.split(160);
    send_all(datagram);
    settle("counted drops");
    clear_counter(int'(DROP_MALFORMED));
    settle("one counter cleared");
    datagram = make_datagram(PROTO_UDP, 200, FILL_RANDOM, 1'b0);
    piece = datagram.piece(0, 200, 1'b1);
    piece.version = 4'd5;
    send_raw(datagram, piece);
    settle("counting after a clear");
    for (int n = 0; n < 8; n++)
      clear_counter(n);
    settle("every counter cleared");

    // A write and a read offered at one edge
    axi_write_read(REG_HASH_SEED, 32'hC0DE_0042, 3, value);
    if (value != 32'hC0DE_0042)
      fail($sformatf("read offered with a write of HASH_SEED returns %h, expected the new value", value));
    model.seed = 32'hC0DE_0042;
    datagram = make_datagram(PROTO_UDP, 200, FILL_RANDOM, 1'b0);
    piece = datagram.piece(0, 200, 1'b1);
    piece.bad_checksum = 1'b1;
    send_raw(datagram, piece);
    settle("a drop to clear");
    axi_write_read(REG_DROPS, 32'h0, 0, value);
    model.drops[DROP_MALFORMED] = 0;
    if (value != 32'h0)
      fail($sformatf("read offered with a clear of DROPS_0 returns %h, expected 0", value));
    axi_write_read(REG_AGE_LIMIT, 32'h0000_00C7, 6, value);
    if (value[7:0] != 8'hC7)
      fail($sformatf("read offered with a write of AGE_LIMIT returns %h, expected C7", value));
    reg_write(REG_AGE_LIMIT, {24'h0, AGE_LIMIT_RESET});

    // CONTROL.enable stops ingress at the next frame boundary
    datagram = make_datagram(PROTO_UDP, 2 * MAX_FRAG_BYTES, FILL_RANDOM, 1'b0);
    datagram.split(MAX_FRAG_BYTES);
    in_hold_release = 1'b0;
    first = send_piece(datagram, datagram.pieces[0]);
    first.hold_after = 10;
    waited = 0;
    while (!(in_current == first && in_beat == 11) && waited < 2000) begin
      @(tick);
      waited++;
    end
    set_enable(1'b0);
    cycles(8);
    second = send_piece(datagram, datagram.pieces[1]);
    in_hold_release = 1'b1;
    cycles(200);
    if (first.eop_edge < 0)
      fail("the frame in progress when CONTROL.enable fell was not taken to its end");
    cycles(300);
    if (second.sop_edge >= 0)
      fail($sformatf("a frame was taken at cycle %0d with CONTROL.enable at 0", second.sop_edge));
    reg_expect(REG_CONTROL, 32'h1, 32'h0, "CONTROL.enable");
    set_enable(1'b1);
    cycles(200);
    if (second.sop_edge < 0)
      fail("ingress did not resume after CONTROL.enable rose");
    in_hold_release = 1'b0;
    settle("enable");

    // Contexts in use, as STATUS reports them
    for (int i = 0; i < 3; i++) begin
      datagram = make_datagram(PROTO_TCP, 400, FILL_RANDOM, 1'b0);
      datagram.split(200);
      void'(send_piece(datagram, datagram.pieces[0]));
      group.push_back(datagram);
    end
    settle("three open contexts");
    for (int i = 5; i < 8; i++)
      void'(send_piece(group[i], group[i].pieces[1]));
    settle("contexts closed");
  endtask

  // Orders of fragments, holes, false last fragments, forwarding and rewritten memory words

  task automatic run_order();
    reasm_stim_datagram datagram;
    reasm_stim_datagram group[$];
    int order[$];
    watchdog_cycles = cycle + 50000;
    power_on(1'b0);
    session_latency_min = 3;
    session_latency_max = 8;

    // Every order of four fragments
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < 4; c++)
          for (int d = 0; d < 4; d++) begin
            if (a == b || a == c || a == d || b == c || b == d || c == d)
              continue;
            datagram = make_datagram(tcp_or_udp(), 3 * 64 + 40, FILL_RANDOM, 1'b0);
            datagram.split(64);
            send_order(datagram, '{a, b, c, d});
          end
    settle("every order of four");

    // Holes opened in the middle, four at most
    datagram = make_datagram(PROTO_UDP, 10 * 64, FILL_RANDOM, 1'b0);
    datagram.split(64);
    order = '{5, 2, 8, 0, 9, 3, 7, 1, 4, 6};
    if (datagram.order_holes(order) != HOLES)
      fail("stimulus: the middle-first order does not open four holes");
    send_order(datagram, order);

    // False last fragments inside a hole before held data and after the true one
    datagram = make_datagram(PROTO_UDP, 6 * 64, FILL_RANDOM, 1'b0);
    datagram.split(64);
    void'(send_piece(datagram, datagram.pieces[4]));
    void'(send_piece(datagram, datagram.piece(2 * 64, 64, 1'b0)));
    void'(send_piece(datagram, datagram.pieces[5]));
    void'(send_piece(datagram, datagram.piece(64, 64, 1'b0)));
    void'(send_piece(datagram, datagram.pieces[5]));
    send_order(datagram, '{0, 1, 2, 3});

    // False last fragments at their model units
    datagram = make_datagram(PROTO_UDP, 3 * MAX_FRAG_BYTES, FILL_RANDOM, 1'b0);
    datagram.split(MAX_FRAG_BYTES);
    send_order(datagram, '{0, 2});
    void'(send_piece(datagram, datagram.piece(MAX_FRAG_BYTES, MAX_FRAG_BYTES, 1'b0)));
    void'(send_piece(datagram, datagram.pieces[1]));
    datagram = make_datagram(PROTO_TCP, 3 * MAX_FRAG_BYTES, FILL_RANDOM, 1'b0);
    datagram.split(MAX_FRAG_BYTES);
    void'(send_piece(datagram, datagram.pieces[2]));
    void'(send_piece(datagram, datagram.piece(MAX_FRAG_BYTES, MAX_FRAG_BYTES, 1'b0)));
    send_order(datagram, '{1, 0});

    // Fifth hole and full hole list
    datagram = make_datagram(PROTO_UDP, 96, FILL_RANDOM, 1'b0);
    for (int unit = 1; unit <= 7; unit += 2)
      void'(send_piece(datagram, datagram.piece(8 * unit, 8, 1'b1)));
    datagram = make_datagram(PROTO_UDP, 96, FILL_RANDOM, 1'b0);
    for (int unit = 1; unit <= 5; unit += 2)
      void'(send_piece(datagram, datagram.piece(8 * unit, 8, 1'b1)));
    void'(send_piece(datagram, datagram.piece(80, 16, 1'b0)));
    for (int unit = 0; unit <= 4; unit += 2)
      void'(send_piece(datagram, datagram.piece(8 * unit, 8, 1'b1)));
    void'(send_piece(datagram, datagram.piece(48, 32, 1'b1)));
    settle("cases of the message model");

    // A fifth hole drops the datagram, and the key then starts afresh
    key_ways = 2;
    datagram = make_datagram(PROTO_TCP, 12 * 64, FILL_RANDOM, 1'b0);
    key_ways = WAYS;
    datagram.split(64);
    send_order(datagram, '{1, 3, 5, 8});
    send_order(datagram, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11});
    settle("holes and false last fragments");

    // Fragments of one context back to back
    datagram = make_datagram(PROTO_UDP, 64 * 8, FILL_RANDOM, 1'b0);
    datagram.split(8);
    send_all(datagram);
    datagram = make_datagram(PROTO_TCP, 64 * 8, FILL_RANDOM, 1'b0);
    datagram.split(8);
    order.delete();
    for (int i = 63; i >= 0; i--)
      order.push_back(i);
    send_order(datagram, order);
    datagram = make_datagram(PROTO_UDP, 40 * 96, FILL_RANDOM, 1'b0);
    datagram.split(96);
    send_all(datagram);
    same_set(2, PROTO_UDP, 20 * 8, group);
    foreach (group[i])
      group[i].split(8);
    for (int i = 0; i < 20; i++) begin
      void'(send_piece(group[0], group[0].pieces[i]));
      void'(send_piece(group[1], group[1].pieces[i]));
    end
    settle("back-to-back fragments");

    // Cells and descriptors written with all ones, then reused with sparse data
    for (int round = 0; round < 2; round++) begin
      out_mode = OUT_LOW;
      for (int i = 0; i < 8; i++) begin
        datagram = new(random);
        datagram.protocol = PROTO_UDP;
        forever begin
          datagram.source = round == 0 ? (random.next() | 32'hFFFF_FF00) : (random.next() & 32'h0100_0001);
          datagram.destination = round == 0 ? (random.next() | 32'hFFFF_F000) : (random.next() & 32'h0000_0300);
          datagram.id = round == 0 ? 16'(16'hFF00 | next_id) : 16'(next_id);
          next_id++;
          if (set_has_room(int'(set_hash(datagram.key(), model.seed)), WAYS))
            break;
        end
        unsent_keys[int'(set_hash(datagram.key(), model.seed))]++;
        datagram.tos = round == 0 ? 8'hFF : 8'h01;
        datagram.ttl = round == 0 ? 8'hFF : 8'h02;
        datagram.fill(5 * MAX_FRAG_BYTES, round == 0 ? FILL_ONES : FILL_SPARSE, 1'b0);
        datagram.split(MAX_FRAG_BYTES);
        send_all(datagram);
      end
      wait_ingress(3000);
      cycles(100);
      out_mode = OUT_HIGH;
      settle(round == 0 ? "all-ones data" : "sparse data");
    end
  endtask

  // Keys that differ only in the identification

  localparam logic [31:0] FLOW_SOURCE = 32'hC000_0201;
  localparam logic [31:0] FLOW_DESTINATION = 32'hC633_6402;

  // One datagram of the flow, with the flow's ports, TOS and TTL, so that only the identification and the data set
  // it apart from the others
  function automatic reasm_stim_datagram flow_datagram(logic [7:0] protocol, logic [15:0] id, int set, int length,
                                                       int lengths[$]);
    reasm_stim_datagram datagram;
    datagram = new(random);
    datagram.source = FLOW_SOURCE;
    datagram.destination = FLOW_DESTINATION;
    datagram.protocol = protocol;
    datagram.id = id;
    datagram.tos = 8'h28;
    datagram.ttl = 8'd61;
    datagram.fill(length, FILL_RANDOM, 1'b0);
    {datagram.payload[0], datagram.payload[1]} = protocol == PROTO_TCP ? 16'hC350 : 16'h9C41;
    {datagram.payload[2], datagram.payload[3]} = protocol == PROTO_TCP ? 16'h01BB : 16'h0035;
    datagram.seal(1'b0);
    datagram.split_lengths(lengths);
    if (int'(set_hash(datagram.key(), model.seed)) != set)
      fail($sformatf("stimulus: identification %h hashes to set %0d, not %0d", id,
                     set_hash(datagram.key(), model.seed), set));
    unsent_keys[set]++;
    return datagram;
  endfunction

  // Each entry is 16 * datagram + piece, so 'h21 is piece 1 of group[2]
  function automatic void send_mixed(reasm_stim_datagram group[$], int order[$]);
    foreach (order[i])
      void'(send_piece(group[order[i] / 16], group[order[i] / 16].pieces[order[i] % 16]));
  endfunction

  // The settles already compare the counters with the block, so this only checks that the stimulus met no other drop
  function automatic void ident_drops(string where);
    for (int n = 0; n < 8; n++)
      if (model.drops[n] != (n == int'(DROP_TABLE_FULL) ? 1 : 0))
        fail($sformatf("stimulus: %0d drops of code %0d at %s, expected the fifth key's table_full alone",
                       model.drops[n], n, where));
  endfunction

  task automatic run_ident();
    reasm_stim_datagram group[$];
    reasm_stim_datagram extra;
    int udp_lengths[$] = '{64, 192, 8, 128};
    int tcp_lengths[$] = '{16, 104, 64, 200};
    int unit_lengths[$];
    watchdog_cycles = cycle + 30000;
    power_on(1'b0);
    session_latency_min = 3;
    session_latency_max = 8;

    // Two UDP keys of set 51 under seed 0, apart in the low byte of the identification
    for (int round = 0; round < 4; round++) begin
      group.delete();
      group.push_back(flow_datagram(PROTO_UDP, 16'h1234, 51, 520, udp_lengths));
      group.push_back(flow_datagram(PROTO_UDP, 16'h125F, 51, 520, udp_lengths));

      // Alternating, the second key completed between the first's fragments, last fragments first, and each key
      // filling the other's gaps
      case (round)
        0: send_mixed(group, '{'h00, 'h10, 'h01, 'h11, 'h02, 'h12, 'h03, 'h13, 'h04, 'h14});
        1: send_mixed(group, '{'h00, 'h10, 'h01, 'h11, 'h12, 'h13, 'h14, 'h02, 'h03, 'h04});
        2: send_mixed(group, '{'h04, 'h14, 'h00, 'h10, 'h02, 'h12, 'h01, 'h11, 'h03, 'h13});
        default: send_mixed(group, '{'h00, 'h11, 'h02, 'h13, 'h04, 'h10, 'h01, 'h12, 'h03, 'h14});
      endcase
      settle($sformatf("two keys of one set, order %0d", round));
    end

    // The same keys in one-beat fragments, one key in order and the other last fragment first
    for (int i = 0; i < 14; i++)
      unit_lengths.push_back(8);
    group.delete();
    group.push_back(flow_datagram(PROTO_UDP, 16'h1234, 51, 120, unit_lengths));
    group.push_back(flow_datagram(PROTO_UDP, 16'h125F, 51, 120, unit_lengths));
    for (int i = 0; i < 15; i++) begin
      void'(send_piece(group[0], group[0].pieces[i]));
      void'(send_piece(group[1], group[1].pieces[14 - i]));
    end
    settle("two keys of one set, one-beat fragments");

    // Four keys fill set 51, and a fifth key of the set is dropped as table_full. It comes before any of the four
    // completes, because a way that the walker frees would make its outcome depend on timing.
    group.delete();
    group.push_back(flow_datagram(PROTO_UDP, 16'h1234, 51, 520, udp_lengths));
    group.push_back(flow_datagram(PROTO_UDP, 16'h125F, 51, 520, udp_lengths));
    group.push_back(flow_datagram(PROTO_UDP, 16'h6334, 51, 520, udp_lengths));
    group.push_back(flow_datagram(PROTO_UDP, 16'hB034, 51, 520, udp_lengths));
    extra = flow_datagram(PROTO_UDP, 16'h12D5, 51, 520, udp_lengths);
    send_mixed(group, '{'h00, 'h10, 'h20, 'h30});
    void'(send_piece(extra, extra.pieces[0]));
    send_mixed(group, '{'h34, 'h01, 'h11, 'h21, 'h31, 'h02, 'h12, 'h22, 'h32, 'h03, 'h13, 'h23, 'h33,
                        'h04, 'h14, 'h24});
    settle("four keys of one set");
    ident_drops("four keys of one set");
    group.delete();
    group.push_back(extra);
    group.push_back(flow_datagram(PROTO_UDP, 16'h1234, 51, 520, udp_lengths));
    send_mixed(group, '{'h00, 'h10, 'h01, 'h11, 'h02, 'h12, 'h03, 'h13, 'h04, 'h14});
    settle("the fifth key");

    // Two TCP keys of set 33 under another seed, the checksum in the second fragment
    set_seed(32'hC3A5_5A3C);
    for (int round = 0; round < 2; round++) begin
      group.delete();
      group.push_back(flow_datagram(PROTO_TCP, 16'hFFFF, 33, 520, tcp_lengths));
      group.push_back(flow_datagram(PROTO_TCP, 16'h7FEB, 33, 520, tcp_lengths));
      if (round == 0)
        send_mixed(group, '{'h00, 'h10, 'h01, 'h11, 'h02, 'h12, 'h03, 'h13, 'h04, 'h14});
      else
        send_mixed(group, '{'h10, 'h01, 'h12, 'h03, 'h14, 'h00, 'h11, 'h02, 'h13, 'h04});
      settle($sformatf("two TCP keys under a seed, order %0d", round));
    end
    ident_drops("the end of the run");
  endtask

  // A random mix at moderate load, settled after every batch

  task automatic run_random();
    reasm_stim_datagram datagram;
    reasm_stim_frame lists[$][$];
    int order[$];
    int budget;
    int count;
    logic [31:0] status;
    watchdog_cycles = cycle + 60000;
    power_on(1'b0);
    for (int epoch = 0; epoch < 9; epoch++) begin
      in_hold_percent = random.range(0, 30);
      out_mode = OUT_RANDOM;
      out_ready_percent = random.range(50, 100);
      session_latency_min = random.range(1, 5);
      session_latency_max = session_latency_min + random.range(0, 20);
      session_ready_percent = random.range(60, 100);
      if (random.chance(40))
        set_seed(random.next());
      if (random.chance(30))
        set_prefix({random.next(), random.next(), random.next()});

      // Datagrams of the batch, each with its own frame list
      lists.delete();
      budget = 0;
      count = random.range(6, 16);
      for (int i = 0; i < count && budget < 150; i++) begin
        reasm_stim_frame frames[$];
        int kind;
        int size_class;
        int length;
        logic [7:0] protocol;
        size_class = random.range(0, 99);
        length = size_class < 60 ? random.range(9, 600) : (size_class < 90 ? random.range(600, 4000) :
                                                           random.range(4000, MAX_DATAGRAM));
        kind = random.range(0, 99);
        protocol = tcp_or_udp();
        if (kind < 5)
          protocol = 8'(random.range(1, 5));
        if (protocol == PROTO_TCP && length < 20)
          length = 20;
        datagram = make_datagram(protocol, length, FILL_RANDOM, kind >= 5 && kind < 8 && protocol == PROTO_UDP);
        if (kind >= 8 && kind < 15 && checksum_offset(protocol) >= 0)
          sessions.add_miss(datagram.request());
        split_random(datagram, random.range(1, 12));
        datagram.random_order(order);
        if (kind >= 15 && kind < 20 && datagram.pieces.size() >= 10)
          order = '{1, 3, 5, 7};
        foreach (order[j])
          frames.push_back(frame_of(datagram, datagram.pieces[order[j]]));
        frames[0].first_set = int'(set_hash(datagram.key(), model.seed));
        datagram.sent_any = 1'b1;

        // Duplicates, damaged copies and frames cut short
        if (random.chance(12) && order.size() >= 2) begin
          int at;
          at = random.range(1, order.size() - 1);
          frames.insert(at, frame_of(datagram, datagram.pieces[order[random.range(0, at - 1)]]));
        end
        if (random.chance(8)) begin
          reasm_stim_piece piece;
          piece = datagram.piece(datagram.pieces[0].offset * 8, datagram.pieces[0].length, datagram.pieces[0].mf);
          piece.bad_checksum = 1'b1;
          frames.insert(random.range(1, frames.size()), frame_of(datagram, piece));
        end
        if (random.chance(5)) begin
          reasm_stim_piece piece;
          reasm_stim_frame cut_frame;
          bit no_eop;
          piece = datagram.piece(datagram.pieces[0].offset * 8, datagram.pieces[0].length, datagram.pieces[0].mf);
          no_eop = 20 + piece.length > BEAT_BYTES && random.chance(40);

          // Without in_eop the whole last beat is taken, so that beat must end short of the total length
          if (no_eop)
            piece.cut = random.range(20, (20 + piece.length - 1) / BEAT_BYTES * BEAT_BYTES);
          else
            piece.cut = random.range(20, 20 + piece.length - 1);
          cut_frame = new(datagram.frame(piece));
          cut_frame.no_eop = no_eop;
          frames.insert(random.range(0, frames.size() - 1), cut_frame);
        end
        foreach (frames[j])
          budget += ((frames[j].bytes.size() + 63) / 64 + 3) / 4;
        lists.push_back(frames);
      end

      // Interleave the batch, each datagram keeping its own order
      while (lists.size() > 0) begin
        int pick;
        pick = random.range(0, lists.size() - 1);
        if (random.chance(25))
          lists[pick][0].gap = random.range(1, 6);
        in_queue.push_back(lists[pick].pop_front());
        if (lists[pick].size() == 0)
          lists.delete(pick);
      end
      while (!ingress_idle()) begin
        cycles(150);
        reg_read(REG_STATUS, status);
        if (status[0] != 1'b1 || status[24:16] > 9'd256)
          fail($sformatf("STATUS reads %h under traffic", status));
      end
      settle($sformatf("batch %0d", epoch));
    end
  endtask

  // Run helpers

  // Key in a given set
  function automatic reasm_stim_datagram datagram_in_set(logic [7:0] protocol, int length, int set);
    reasm_stim_datagram datagram;
    datagram = new(random);
    datagram.protocol = protocol;
    do begin
      datagram.source = random.next();
      datagram.destination = random.next();
      datagram.id = 16'(next_id);
      next_id++;
    end while (int'(set_hash(datagram.key(), model.seed)) != set);
    if (!set_has_room(set, WAYS))
      fail($sformatf("stimulus: set %0d has no free way for a new key", set));
    datagram.fill(length, FILL_RANDOM, 1'b0);
    unsent_keys[set]++;
    return datagram;
  endfunction

  // Datagram that claims no way
  function automatic reasm_stim_datagram unclaimed_datagram(logic [7:0] protocol, int length);
    reasm_stim_datagram datagram;
    datagram = new(random);
    datagram.protocol = protocol;
    datagram.source = random.next();
    datagram.destination = random.next();
    datagram.id = 16'(next_id);
    next_id++;
    datagram.fill(length, FILL_RANDOM, 1'b0);
    return datagram;
  endfunction

  task automatic read_free_cells(output int free[4]);
    logic [31:0] free01;
    logic [31:0] free23;
    reg_read(REG_FREE_01, free01);
    reg_read(REG_FREE_23, free23);
    free[0] = int'(free01[8:0]);
    free[1] = int'(free01[24:16]);
    free[2] = int'(free23[8:0]);
    free[3] = int'(free23[24:16]);
  endtask

  // Minimum datagrams back to back

  // Feeding pauses while 64 completed datagrams wait for egress, so that a
  // block that falls behind shows in fragment_cycles and not as a full table
  // in the model.
  task automatic minimum_stretch(int length, inout int set);
    int latency_low[4] = '{1, 8, 16, 1};
    int latency_high[4] = '{1, 8, 16, 16};
    reasm_stim_datagram datagram;
    reasm_stim_frame frames[$];
    int quarter_first[5];
    longint start;
    longint first_sop;
    longint last_sop;
    longint paused;
    real mean;
    start = cycle;
    paused = 0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      session_latency_min = latency_low[quarter];
      session_latency_max = latency_high[quarter];
      quarter_first[quarter] = frames.size();
      while (cycle < start + 5100 * (longint'(quarter) + 1)) begin
        if (model.outputs.size() >= 64)
          paused++;
        else if (in_queue.size() < 8) begin
          datagram = datagram_in_set(tcp_or_udp(), 2 * length, set);
          set = (set + 1) % SETS;
          datagram.split(length);
          foreach (datagram.pieces[i])
            frames.push_back(send_piece(datagram, datagram.pieces[i]));
        end
        @(tick);
      end
    end
    quarter_first[4] = frames.size();
    if (paused > 0)
      note($sformatf("feeding paused for %0d cycles with 64 completed datagrams waiting for egress", paused));
    wait_ingress(2000);
    for (int quarter = 0; quarter < 4; quarter++) begin
      first_sop = frames[quarter_first[quarter]].sop_edge;
      last_sop = frames[quarter_first[quarter + 1] - 1].sop_edge;
      note($sformatf("%0d-byte fragments at session latency %0d to %0d: %0d fragments in %0d cycles", length,
                     latency_low[quarter], latency_high[quarter], quarter_first[quarter + 1] - quarter_first[quarter],
                     last_sop - first_sop));
    end
    first_sop = frames[0].sop_edge;
    last_sop = frames[frames.size() - 1].sop_edge;
    mean = real'(last_sop - first_sop) / real'(frames.size() - 1);
    $display("FIGURE fragment_cycles_%0d %0.3f", length, mean);

    // Judged as printed, like the workload's figure
    if ($rtoi(mean * 1000.0 + 0.5) > 4000)
      fail($sformatf("%0d-byte fragments were taken %0.3f cycles apart, at most 4.0 (%0d fragments in %0d cycles)",
                     length, mean, frames.size(), last_sop - first_sop));
    settle($sformatf("%0d-byte fragments back to back", length));
  endtask

  // Two fragments of 4 beats to a datagram, every header with the same options, offered in every cycle. The
  // session block answers 2 cycles after each request.
  task automatic options_stretch(string name, int ihl, bytes_t options, int length, inout int set);
    reasm_stim_datagram datagram;
    reasm_stim_frame frames[$];
    longint paused;
    real mean;
    session_latency_min = 2;
    session_latency_max = 2;
    paused = 0;
    while (frames.size() < 400) begin
      if (model.outputs.size() >= 64) begin
        paused++;
      end else if (in_queue.size() < 8) begin
        datagram = datagram_in_set(tcp_or_udp(), 2 * length, set);
        set = (set + 1) % SETS;
        datagram.split(length);
        foreach (datagram.pieces[i]) begin
          datagram.pieces[i].ihl = ihl;
          datagram.pieces[i].options = options;
          frames.push_back(send_piece(datagram, datagram.pieces[i]));
          if (frames[$].beats() != 4)
            fail($sformatf("stimulus: a fragment of shape %s is %0d beats", name, frames[$].beats()));
        end
      end
      @(tick);
    end
    if (paused > 0)
      note($sformatf("feeding paused for %0d cycles with 64 completed datagrams waiting for egress", paused));
    wait_ingress(2000);
    mean = real'(frames[$].sop_edge - frames[0].sop_edge) / real'(frames.size() - 1);
    $display("FIGURE fragment_cycles_%s %0.3f", name, mean);
    if ($rtoi(mean * 1000.0 + 0.5) > 4000)
      fail($sformatf("fragments of shape %s were taken %0.3f cycles apart, at most 4.0 (%0d fragments in %0d cycles)",
                     name, mean, frames.size(), frames[$].sop_edge - frames[0].sop_edge));
    settle($sformatf("fragments of shape %s back to back", name));
  endtask

  // A burst of short frames from an idle block, every beat offered in every cycle. Each fragment takes exactly its
  // own beats, as does the twin burst sent before it, whose headers are of IHL 5 and padded to the same bytes.
  task automatic option_burst(string name, int ihl[$], int lengths[$], bytes_t options[$]);
    reasm_stim_datagram datagram;
    reasm_stim_frame frames[$];
    int total;
    int at;
    int beats;
    total = 0;
    foreach (lengths[i])
      total += lengths[i];
    for (int twin = 1; twin >= 0; twin--) begin
      settle($sformatf("before burst %s", name));
      datagram = make_datagram(PROTO_UDP, total, FILL_RANDOM, 1'b0);
      at = 0;
      foreach (lengths[i]) begin
        datagram.pieces.push_back(datagram.piece(at, lengths[i], i < lengths.size() - 1));
        at += lengths[i];
        if (twin) begin
          datagram.pieces[i].padding = 4 * (ihl[i] - 5);
        end else begin
          datagram.pieces[i].ihl = ihl[i];
          datagram.pieces[i].options = options[i];
        end
      end
      frames.delete();
      foreach (datagram.pieces[i])
        frames.push_back(send_piece(datagram, datagram.pieces[i]));
      wait_ingress(2000);
      beats = 0;
      foreach (frames[i]) begin
        if (frames[i].sop_edge != frames[0].sop_edge + beats)
          fail($sformatf("burst %s%s: fragment %0d taken %0d cycles after the first, expected %0d", name,
                         twin ? string'(", IHL 5 twin") : string'(""), i, frames[i].sop_edge - frames[0].sop_edge,
                         beats));
        beats += frames[i].beats();
      end
    end
  endtask

  task automatic run_min_datagrams();
    int set;
    logic [31:0] count;
    bytes_t none;
    bytes_t alert;
    bytes_t alerts[$];
    bytes_t nops;
    watchdog_cycles = cycle + 100000;
    power_on(1'b0);
    set_seed(random.next());
    out_mode = OUT_HIGH;
    session_ready_percent = 100;
    set = 0;
    minimum_stretch(104, set);
    minimum_stretch(96, set);

    // Router alert options (type 0x94, length 4) and NOPs, none of which may cost a cycle
    alert = '{8'h94, 8'h04, 8'h00, 8'h00};
    alerts.push_back(none);
    for (int n = 1; n <= 10; n++)
      alerts.push_back({alerts[n - 1], alert});
    for (int n = 0; n < 40; n++)
      nops.push_back(8'h01);
    options_stretch("ihl6", 6, alerts[1], 104, set);
    options_stretch("ihl8", 8, alerts[3], 96, set);
    options_stretch("ihl15", 15, alerts[10], 64, set);
    options_stretch("ihl15_nop", 15, nops, 64, set);
    option_burst("1 1 1", '{6, 6, 7}, '{8, 8, 4}, '{alerts[1], alerts[1], alerts[2]});
    option_burst("1 2 1", '{6, 12, 7}, '{8, 8, 4}, '{alerts[1], alerts[7], nops[0:7]});
    option_burst("2 2", '{14, 15}, '{8, 4}, '{nops[0:35], alerts[10]});
    option_burst("2 1 2", '{13, 6, 9}, '{8, 8, 8}, '{nops[0:31], alerts[1], alerts[4]});
    for (int n = 0; n < 8; n++) begin
      reg_read(REG_DROPS + 12'(4 * n), count);
      if (count != 0 || model.drops[n] != 0)
        fail($sformatf("DROPS_%0d reads %0d (model %0d) after minimum datagrams, expected no drop", n, count,
                       model.drops[n]));
    end
  endtask

  // Session answers owed across rst_n

  // With take_edge 0 rst_n falls one cycle after the last old request is
  // taken. Otherwise a request standing on the port is taken at that edge of
  // rst_n.
  task automatic owed_answer_case(string what, int old_count, int old_latency, int take_edge);
    reasm_stim_datagram datagram;
    longint taken_before;
    int owed_before;
    int in_reset_before;
    int after_before;
    int owed;
    int waited;
    session_latency_min = old_latency;
    session_latency_max = old_latency;
    session_ready_percent = take_edge == 0 ? 100 : 0;
    outstanding_max = 0;
    taken_before = session_requests;
    owed_before = owed_at_reset + owed_taken;
    in_reset_before = owed_in_reset;
    after_before = owed_after_reset;
    for (int i = 0; i < old_count; i++) begin
      datagram = make_datagram(PROTO_UDP, 300, FILL_RANDOM, 1'b0);
      datagram.split(160);
      send_all(datagram);
    end
    waited = 0;
    if (take_edge == 0) begin
      while (session_requests < taken_before + longint'(old_count) && waited < 3000) begin
        @(tick);
        waited++;
      end
      @(tick);
      clk_reset_begin();
      cycles(13);
    end else begin
      while (!(sess_req_valid === 1'b1 && ingress_idle()) && waited < 3000) begin
        @(tick);
        waited++;
      end
      cycles(4);
      clk_reset_begin();
      cycles(take_edge - 1);
      session_ready_percent = 100;
      sess_req_ready = 1'b1;
      cycles(14 - take_edge);
    end
    if (waited >= 3000)
      fail($sformatf("stimulus: %s: the old requests never came", what));

    // Four new datagrams offered from release
    session_latency_min = 2;
    session_latency_max = 10;
    session_ready_percent = 100;
    for (int i = 0; i < 4; i++) begin
      datagram = make_datagram(tcp_or_udp(), 200 + 8 * i, FILL_RANDOM, 1'b0);
      datagram.split(104);
      send_all(datagram);
    end
    clk_reset_end();
    wait_ingress(2000);
    settle(what);
    owed = owed_at_reset + owed_taken - owed_before;
    note($sformatf("%s: %0d answers owed at rst_n, %0d given during it and %0d after it, at most %0d outstanding",
                   what, owed, owed_in_reset - in_reset_before, owed_after_reset - after_before, outstanding_max));
    if (owed == 0)
      note($sformatf("%s: no request was taken before the reset acted", what));
    if (owed > 0 && old_latency < 13 && owed_in_reset == in_reset_before)
      fail($sformatf("stimulus: %s: no owed answer came during the reset", what));
    if (owed > 0 && old_latency >= 13 && owed_after_reset == after_before)
      fail($sformatf("stimulus: %s: no owed answer came after the reset", what));
  endtask

  task automatic run_rst_session();
    watchdog_cycles = cycle + 30000;
    power_on(1'b0);
    out_mode = OUT_HIGH;
    owed_answer_case("an answer owed past the release", 1, 450, 0);
    owed_answer_case("an answer owed within the reset", 1, 6, 0);
    owed_answer_case("an answer owed within initialization", 1, 60, 0);
    owed_answer_case("a request taken at edge 1 of rst_n", 1, 200, 1);
    owed_answer_case("a request taken at edge 2 of rst_n", 1, 200, 2);
    owed_answer_case("a request taken at edge 3 of rst_n", 1, 200, 3);
    owed_answer_case("four answers owed", 4, 300, 0);
  endtask

  // Prefix changes and held requests

  localparam logic [11:0] PREFIX_WORD[3] = '{REG_PREFIX_LO, REG_PREFIX_MID, REG_PREFIX_HI};

  task automatic run_prefix_change();
    reasm_stim_datagram datagram;
    reasm_stim_axi_op op;
    logic [31:0] value;
    longint response_edge;
    int waited;
    watchdog_cycles = cycle + 40000;
    power_on(1'b0);
    out_mode = OUT_HIGH;
    session_latency_min = 2;
    session_latency_max = 12;

    // Requests held across a prefix change
    for (int count = 1; count <= 8; count++) begin
      session_ready_percent = 0;
      for (int i = 0; i < count; i++) begin
        datagram = random_datagram(20, 1500);
        split_random(datagram, 3);
        send_all(datagram);
      end
      wait_ingress(2000);
      cycles(300);
      if (sess_req_valid !== 1'b1)
        fail($sformatf("stimulus: no session request on the port with %0d datagrams waiting", count));
      prefix_old_checked = 0;
      prefix_new_checked = 0;
      prefix_either_checked = 0;
      set_prefix_live({random.next(), random.next(), random.next()});
      cycles(random.range(7, 30));
      session_ready_percent = 100;
      sess_req_ready = 1'b1;
      wait_outputs(2000);
      prefix_watch = 1'b0;
      if (prefix_new_checked != count)
        fail($sformatf("stimulus: %0d of %0d datagrams held to the new prefix", prefix_new_checked, count));
    end
    settle("requests held across a prefix change");

    // One word just before a request
    session_latency_min = 1;
    session_latency_max = 1;
    for (int delay = 0; delay <= 10; delay++) begin
      for (int word = 0; word < 3; word++) begin
        session_ready_percent = 0;
        datagram = random_datagram(20, 800);
        split_random(datagram, 2);
        send_all(datagram);
        wait_ingress(2000);
        cycles(150);
        if (sess_req_valid !== 1'b1)
          fail("stimulus: no session request on the port before a prefix write");
        do
          value = random.next();
        while (value == model.prefix[32*word +: 32]);
        prefix_old_checked = 0;
        prefix_new_checked = 0;
        prefix_either_checked = 0;
        prefix_watch_start();
        model.prefix[32*word +: 32] = value;
        op = new();
        op.write = 1'b1;
        op.address = PREFIX_WORD[word];
        op.data = value;
        axi_queue.push_back(op);

        // The response is taken at the next edge when bvalid and bready are up before a rise of axi_clk_out
        waited = 0;
        while (!(axi_write_op == op && s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1 && axi_clk_out === 1'b0) &&
               waited < 500) begin
          @(tick);
          waited++;
        end
        response_edge = cycle + 1;
        prefix_land_cycle = response_edge + 8;
        cycles(delay);
        session_ready_percent = 100;
        sess_req_ready = 1'b1;
        axi_wait(op);
        wait_outputs(2000);
        prefix_watch = 1'b0;
        if (op.b_edge != response_edge || session_take_cycle != response_edge + longint'(delay))
          fail($sformatf("stimulus: request taken at cycle %0d, write response at %0d, planned %0d and %0d",
                         session_take_cycle, op.b_edge, response_edge + longint'(delay), response_edge));
        if ((delay >= 8 && prefix_new_checked != 1) || prefix_old_checked + prefix_new_checked +
            prefix_either_checked != 1)
          fail($sformatf("stimulus: the request %0d cycles after the write was not checked as planned", delay));
      end
    end
    settle("requests taken right after a prefix write");
  endtask

  // Frames that end inside their IPv4 header

  // The first size bytes of a legal first fragment. The rest of the last beat carries the bytes that would have
  // completed the header, so only in_empty and in_eop tell the frame short.
  function automatic reasm_stim_frame header_cut(int ihl, int size);
    reasm_stim_datagram datagram;
    reasm_stim_piece piece;
    reasm_stim_frame frame;
    bytes_t whole;
    int beats;
    datagram = unclaimed_datagram(PROTO_UDP, MAX_FRAG_BYTES);
    piece = datagram.piece(0, ((1500 - 4 * ihl) / 8) * 8, 1'b1);
    piece.ihl = ihl;
    whole = datagram.frame(piece);
    beats = (size + BEAT_BYTES - 1) / BEAT_BYTES;
    frame = new(whole[0:size - 1]);
    frame.tail = whole[size:beats * BEAT_BYTES - 1];
    return frame;
  endfunction

  // Short frames of IHL 5 and 9 to 15
  function automatic void header_cuts(ref reasm_stim_frame frames[$], ref string names[$]);
    int ihl5_sizes[4] = '{16, 1, 12, 19};
    int beat1_sizes[7] = '{35, 33, 43, 40, 51, 37, 59};
    int beat0_sizes[7] = '{32, 20, 28, 31, 24, 32, 17};
    frames.delete();
    names.delete();
    foreach (ihl5_sizes[i]) begin
      frames.push_back(header_cut(5, ihl5_sizes[i]));
      names.push_back($sformatf("a %0d-byte frame of IHL 5", ihl5_sizes[i]));
    end
    for (int ihl = 9; ihl <= 15; ihl++) begin
      frames.push_back(header_cut(ihl, beat1_sizes[ihl - 9]));
      names.push_back($sformatf("a %0d-byte frame of IHL %0d", beat1_sizes[ihl - 9], ihl));
      frames.push_back(header_cut(ihl, beat0_sizes[ihl - 9]));
      names.push_back($sformatf("a %0d-byte frame of IHL %0d", beat0_sizes[ihl - 9], ihl));
    end
  endfunction

  task automatic run_short_header();
    reasm_stim_datagram datagram;
    reasm_stim_datagram held[$];
    reasm_stim_frame cuts[$];
    string names[$];
    int free[4];
    int expected[4];
    int first_bank;
    logic [31:0] count;
    watchdog_cycles = cycle + 40000;
    power_on(1'b0);

    // Starting bank after each short frame
    header_cuts(cuts, names);
    first_bank = -1;
    for (int i = -1; i < cuts.size(); i++) begin
      if (i >= 0)
        in_queue.push_back(cuts[i]);
      datagram = make_datagram(PROTO_UDP, 16, FILL_RANDOM, 1'b0);
      datagram.split(8);
      void'(send_piece(datagram, datagram.pieces[0]));
      held.push_back(datagram);
      wait_ingress(2000);
      cycles(200);
      read_free_cells(free);
      if (first_bank < 0) begin
        for (int b = 0; b < BANKS; b++)
          if (free[b] == CELLS - 1)
            first_bank = b;
        if (first_bank < 0) begin
          fail($sformatf("stimulus: free cells read %0d %0d %0d %0d with one cell held", free[0], free[1], free[2],
                         free[3]));
          first_bank = 0;
        end
        continue;
      end
      for (int b = 0; b < BANKS; b++)
        expected[b] = CELLS;
      for (int p = 0; p <= i + 1; p++)
        expected[(first_bank + p) % BANKS]--;
      if (free[0] != expected[0] || free[1] != expected[1] || free[2] != expected[2] || free[3] != expected[3])
        fail($sformatf("after %s the starting bank moved: free cells read %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                       names[i], free[0], free[1], free[2], free[3], expected[0], expected[1], expected[2],
                       expected[3]));
      reg_read(REG_DROPS + 12'(4 * DROP_MALFORMED), count);
      if (longint'(count) != model.drops[DROP_MALFORMED])
        fail($sformatf("after %s DROPS_0 reads %0d, expected %0d", names[i], count, model.drops[DROP_MALFORMED]));
      reg_read(REG_DROPS + 12'(4 * DROP_NO_RESOURCE), count);
      if (count != 0)
        fail($sformatf("after %s DROPS_3 reads %0d, expected 0", names[i], count));
    end
    foreach (held[i])
      void'(send_piece(held[i], held[i].pieces[1]));
    settle("one-cell fragments after frames ending inside their header");

    // Short frames with 4 cells a bank
    held.delete();
    for (int i = 0; i < 42; i++) begin
      datagram = make_datagram(PROTO_UDP, MAX_FRAG_BYTES + 104, FILL_RANDOM, 1'b0);
      datagram.split(MAX_FRAG_BYTES);
      void'(send_piece(datagram, datagram.pieces[0]));
      held.push_back(datagram);
    end
    settle("4 cells left in every bank");
    header_cuts(cuts, names);
    foreach (cuts[i])
      in_queue.push_back(cuts[i]);
    settle("frames ending inside their header with 4 cells left");

    // Six held datagrams between settles take 3 of the 4 cells a bank, so no
    // fragment's admission depends on how many cells the walker has returned
    foreach (held[i]) begin
      void'(send_piece(held[i], held[i].pieces[1]));
      if (i % 6 == 5 || i == held.size() - 1)
        settle("held datagrams completed");
    end
  endtask

  // CONTROL.enable with frames ended by the next in_sop

  // The last frame of a round ends by in_eop
  task automatic enable_round(string what, int length, int datagrams, int start_after, int hold_percent,
                              int eop_percent);
    reasm_stim_datagram datagram;
    reasm_stim_frame frames[$];
    int waited;
    in_hold_percent = hold_percent;
    for (int i = 0; i < datagrams; i++) begin
      datagram = make_datagram(tcp_or_udp(), 3 * length, FILL_RANDOM, 1'b0);
      datagram.split(length);
      foreach (datagram.pieces[p]) begin
        datagram.pieces[p].no_eop = !random.chance(eop_percent);
        frames.push_back(send_piece(datagram, datagram.pieces[p]));
      end
    end
    frames[frames.size() - 1].no_eop = 1'b0;
    waited = 0;
    while (frames[start_after].sop_edge < 0 && waited < 3000) begin
      @(tick);
      waited++;
    end
    set_enable(1'b0);
    cycles(300);
    if (frames[frames.size() - 1].sop_edge >= 0 && frames[frames.size() - 1].sop_edge < control_low_cycle)
      fail($sformatf("stimulus: %s: every frame was in before CONTROL.enable fell", what));
    foreach (frames[i])
      if (!frames[i].no_eop && frames[i].sop_edge >= 0 && frames[i].eop_edge < 0)
        fail($sformatf("%s: the frame in progress with CONTROL.enable at 0 was not taken to its in_eop", what));
    set_enable(1'b1);
    wait_ingress(2000);
    in_hold_percent = 0;
    settle(what);
  endtask

  task automatic run_enable_sop();
    watchdog_cycles = cycle + 30000;
    power_on(1'b0);
    out_mode = OUT_HIGH;
    enable_round("4-beat frames ended by in_sop", 104, 16, 10, 0, 0);
    enable_round("1-beat frames ended by in_sop", 8, 40, 20, 0, 0);
    enable_round("7-beat frames ended by in_sop, with pauses", 200, 16, 8, 20, 0);
    enable_round("47-beat frames ended by in_sop", MAX_FRAG_BYTES, 4, 2, 0, 0);
    enable_round("4-beat frames ended by in_sop or in_eop", 104, 16, 12, 10, 50);
    enable_round("47-beat frames ended by in_sop or in_eop", MAX_FRAG_BYTES, 4, 3, 5, 50);
  endtask

  // Expired TTL and source route options

  // TTL of the first and later fragments
  function automatic void send_ttl(logic [7:0] protocol, logic [7:0] first_ttl, logic [7:0] later_ttl, bit zero_udp);
    reasm_stim_datagram datagram;
    int order[$];
    datagram = make_datagram(protocol, random.range(40, 3000), FILL_RANDOM, zero_udp);
    datagram.ttl = first_ttl;
    split_random(datagram, 4);
    foreach (datagram.pieces[i])
      if (datagram.pieces[i].offset != 0)
        datagram.pieces[i].ttl = later_ttl;
    datagram.random_order(order);
    send_order(datagram, order);
  endfunction

  // Options in every fragment
  function automatic void send_options(int ihl, bytes_t options);
    reasm_stim_datagram datagram;
    int order[$];
    datagram = make_datagram(tcp_or_udp(), random.range(100, 1200), FILL_RANDOM, 1'b0);
    split_random(datagram, 3);
    foreach (datagram.pieces[i]) begin
      datagram.pieces[i].ihl = ihl;
      datagram.pieces[i].options = options;
    end
    datagram.random_order(order);
    send_order(datagram, order);
  endfunction

  task automatic run_ttl();
    reasm_stim_datagram datagram;
    logic [7:0] ttls[6] = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd64, 8'd255};
    watchdog_cycles = cycle + 30000;
    power_on(1'b0);
    out_mode = OUT_HIGH;
    session_latency_min = 2;
    session_latency_max = 10;

    // Only the TTL of the fragment at offset 0 counts
    foreach (ttls[i]) begin
      send_ttl(PROTO_TCP, ttls[i], 8'(random.range(2, 255)), 1'b0);
      send_ttl(PROTO_UDP, ttls[i], 8'(random.range(0, 255)), 1'b0);
    end
    send_ttl(PROTO_UDP, 8'd9, 8'd1, 1'b0);
    send_ttl(PROTO_TCP, 8'd2, 8'd0, 1'b0);
    send_ttl(PROTO_UDP, 8'd1, 8'd64, 1'b1);
    send_ttl(8'd47, 8'd0, 8'd64, 1'b0);
    datagram = make_datagram(PROTO_TCP, 600, FILL_RANDOM, 1'b0);
    datagram.ttl = 8'd1;
    sessions.add_miss(datagram.request());
    datagram.split(304);
    send_all(datagram);
    settle("expired TTL");
  endtask

  task automatic run_source_route();
    bytes_t nops;
    watchdog_cycles = cycle + 30000;
    power_on(1'b0);
    out_mode = OUT_HIGH;
    session_latency_min = 2;
    session_latency_max = 10;

    // Source routes that count
    send_options(7, '{8'h83, 8'h07, 8'h04, 8'hC6, 8'h33, 8'h64, 8'h01});
    send_options(7, '{8'h89, 8'h07, 8'h04, 8'hC6, 8'h33, 8'h64, 8'h02});
    send_options(9, '{8'h01, 8'h01, 8'h01, 8'h83, 8'h0B, 8'h04, 8'h0A, 8'h00, 8'h00, 8'h01, 8'h0A, 8'h00, 8'h00,
                      8'h02});
    send_options(9, '{8'h07, 8'h07, 8'h04, 8'h0A, 8'h01, 8'h01, 8'h01, 8'h89, 8'h07, 8'h04, 8'hC0, 8'h00, 8'h02,
                      8'h01});
    send_options(10, '{8'h44, 8'h0C, 8'h05, 8'h00, 8'h00, 8'h00, 8'h12, 8'h34, 8'h00, 8'h00, 8'h56, 8'h78, 8'h83,
                       8'h07, 8'h04, 8'hC6, 8'h33, 8'h64, 8'h09});
    for (int ihl = 9; ihl <= 15; ihl++) begin
      nops.delete();
      for (int i = 0; i < 12 + ihl - 9; i++)
        nops.push_back(8'h01);
      if (ihl == 9) begin
        nops.push_back(8'h83);
        nops.push_back(8'h04);
        nops.push_back(8'h04);
        nops.push_back(8'hC6);
      end else begin
        nops.push_back(ihl % 2 == 0 ? 8'h89 : 8'h83);
        nops.push_back(8'h07);
        nops.push_back(8'h04);
        for (int i = 0; i < 4; i++)
          nops.push_back(random.byte_value());
      end
      send_options(ihl, nops);
    end
    send_options(8, '{8'h83, 8'h02, 8'h89, 8'h07, 8'h04, 8'hC6, 8'h33, 8'h64, 8'h03});
    send_options(9, '{8'h83, 8'h07, 8'h08, 8'hC6, 8'h33, 8'h64, 8'h04, 8'h89, 8'h07, 8'h04, 8'hC6, 8'h33, 8'h64,
                      8'h05});
    send_options(6, '{8'h83, 8'h03, 8'h03, 8'h00});
    settle("unexpired source routes");

    // Source routes that do not count
    send_options(7, '{8'h00, 8'h83, 8'h07, 8'h04, 8'hC6, 8'h33, 8'h64, 8'h06});
    send_options(7, '{8'h83, 8'h07, 8'h08, 8'hC6, 8'h33, 8'h64, 8'h07});
    send_options(8, '{8'h89, 8'h0B, 8'h0C, 8'hC6, 8'h33, 8'h64, 8'h08, 8'hC6, 8'h33, 8'h64, 8'h09});
    send_options(8, '{8'h07, 8'h01, 8'h83, 8'h07, 8'h04, 8'hC6, 8'h33, 8'h64, 8'h0A});
    send_options(7, '{8'h01, 8'h83, 8'h0A, 8'h04, 8'hC6, 8'h33, 8'h64, 8'h0B});
    send_options(6, '{8'h83, 8'h03, 8'h04, 8'h00});
    settle("source routes that do not count");
  endtask

  // rst_n alone at several phases of clk

  task automatic run_rst_assert();
    reasm_stim_datagram datagram;
    reasm_stim_piece piece;
    reasm_stim_axi_op op;
    reasm_stim_datagram next;
    real offsets[4] = '{0.8, 0.7, 0.35, 0.0};
    logic [11:0] read_at_3[4] = '{REG_DROPS, REG_STATUS, REG_FREE_01, REG_PREFIX_HI};
    logic [31:0] reset_value[4] = '{32'h0, 32'h0, 32'h0, PREFIX_RESET[95:64]};
    logic [11:0] read_at_release[4] = '{REG_DROPS, REG_PREFIX_LO, REG_STATUS, REG_CONTROL};
    logic [31:0] release_value[4] = '{32'h0, PREFIX_RESET[31:0], 32'h0, 32'h1};
    int waited;
    watchdog_cycles = cycle + 40000;
    power_on(1'b0);
    session_latency_min = 2;
    session_latency_max = 8;
    for (int pulse = 0; pulse < 8; pulse++) begin
      set_prefix({random.next(), random.next(), random.next()});

      // Stalled egress, ingress inside a frame
      datagram = unclaimed_datagram(PROTO_UDP, 200);
      piece = datagram.piece(0, 200, 1'b1);
      piece.bad_checksum = 1'b1;
      send_raw(datagram, piece);
      out_mode = OUT_LOW;
      for (int i = 0; i < 3; i++) begin
        datagram = random_datagram(100, 600);
        split_random(datagram, 2);
        send_all(datagram);
      end
      datagram = make_datagram(tcp_or_udp(), 3 * MAX_FRAG_BYTES, FILL_RANDOM, 1'b0);
      datagram.split(MAX_FRAG_BYTES);
      wait_ingress(2000);
      send_all(datagram);
      waited = 0;
      while (!(stall_seen && in_current != null && in_beat > 0 && (pulse < 4 || axi_idle_before_rise())) &&
             waited < 3000) begin
        @(tick);
        waited++;
      end
      if (waited >= 3000)
        fail("stimulus: no cycle with the egress stalled and ingress inside a frame");

      // Fall at a clk phase, or with a read at edge 3
      op = null;
      if (pulse >= 4) begin
        op = new();
        op.read = 1'b1;
        op.read_address = read_at_3[pulse - 4];
        axi_queue.push_back(op);
      end else begin
        /* verilator lint_off ZERODLY */
        #(offsets[pulse] * period_ns * 1ns);
        /* verilator lint_on ZERODLY */
      end
      clk_reset_begin();
      if (op != null) begin
        axi_wait(op);
        if (op.read_edge != rst_assert_cycle + 3)
          fail($sformatf("stimulus: a read meant for edge 3 of rst_n was taken at edge %0d",
                         op.read_edge - rst_assert_cycle));
        if (op.rresp != RESP_OKAY || op.rdata != reset_value[pulse - 4])
          fail($sformatf("register %03h read at edge 3 of rst_n returned %h (response %0d), expected %h",
                         op.read_address, op.rdata, op.rresp, reset_value[pulse - 4]));
      end
      cycles(random.range(8, 30));

      // Access in the first cycle after release
      out_mode = OUT_HIGH;
      next = make_datagram(tcp_or_udp(), 400, FILL_RANDOM, 1'b0);
      next.split(208);
      send_all(next);
      while (axi_write_op != null || axi_read_op != null || axi_queue.size() > 0)
        @(tick);
      clk_reset_end();
      op = new();
      op.read = 1'b1;
      op.read_address = read_at_release[pulse % 4];
      axi_start(op);
      axi_wait(op);
      if (op.rresp != RESP_OKAY || op.rdata != release_value[pulse % 4])
        fail($sformatf("register %03h read in the first cycle after rst_n returned %h (response %0d), expected %h",
                       op.read_address, op.rdata, op.rresp, release_value[pulse % 4]));
      settle($sformatf("rst_n pulse %0d", pulse));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    clear_state();
    watchdog_cycles = cycle + 60000;
    random = new(longint'(seed));
    sessions = new();
    model = new(sessions);
    model.trace = $test$plusargs("trace");
    next_id = 1;
    key_ways = WAYS;
    background_max_length = 3000;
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
      "drops": begin
        run_drops();
        run_short_header();
        run_source_route();
      end
      "long_short": begin
        run_long_short();
        run_min_datagrams();
      end
      "mtu576": run_mtu576();
      "axi_reset": run_axi_reset();
      "rst_reset": begin
        run_rst_reset();
        run_rst_session();
        run_rst_assert();
      end
      "aging": run_aging();
      "session": begin
        run_session();
        run_ttl();
        run_prefix_change();
      end
      "registers": begin
        run_registers();
        run_enable_sop();
      end
      "order": begin
        run_order();
        run_ident();
      end
      "ident": run_ident();
      "random": run_random();
      "min_datagrams": run_min_datagrams();
      "rst_session": run_rst_session();
      "prefix_change": run_prefix_change();
      "short_header": run_short_header();
      "enable_sop": run_enable_sop();
      "ttl": run_ttl();
      "source_route": run_source_route();
      "rst_assert": run_rst_assert();
      "axi_cut": run_axi_cut();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
