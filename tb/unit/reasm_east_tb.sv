// Unit testbench of the walker and translator
module reasm_east_tb;
  import reasm_pkg::*;

  localparam int WATCHDOG_CYCLES = 200000;
  localparam int CREDIT_DELAY = 4;
  localparam int SETTLE_CYCLES = 200;
  localparam logic [7:0] TCP = 8'd6;
  localparam logic [7:0] UDP = 8'd17;
  localparam logic [7:0] ICMP = 8'd1;

  class Fragment;
    int offset;
    int length;
    int first_cell;
    bit last;
  endclass

  class Job;
    int kind;
    logic [87:0] key;
    int length;
    int head_cell;
    logic [7:0] tos;
    logic [7:0] ttl;
    logic [7:0] payload[$];
    Fragment frags[$];
    bit lookup;
    bit hit;
    bit sent_out;
    logic [127:0] address;
    logic [15:0] new_port;
  endclass

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      session_clear = 1'b1;

  logic                      job_valid = 1'b0;
  logic [1:0]                job_kind = '0;
  logic [KEY_W-1:0]          job_key = '0;
  logic [LEN_W-1:0]          job_length = '0;
  logic [GCELL_W-1:0]        job_head_cell = '0;
  logic [7:0]                job_tos = '0;
  logic [7:0]                job_ttl = '0;
  logic                      job_credit;
  logic                      desc_valid = 1'b0;
  logic                      desc_last = 1'b0;
  logic [UNIT_W-1:0]         desc_offset = '0;
  logic [LEN_W-1:0]          desc_length = '0;
  logic [GCELL_W-1:0]        desc_first_cell = '0;
  logic                      desc_credit;

  logic [BANKS-1:0]              bank_rd_valid;
  logic [BANKS-1:0][CELL_W-1:0]  bank_rd_cell;
  logic [BANKS-1:0]              bank_rd_lane;
  logic [BANKS-1:0]              bank_link_rd_valid;
  logic [BANKS-1:0][CELL_W-1:0]  bank_link_rd_cell;
  logic [BANKS-1:0][LINK_W-1:0]  bank_link_rd_data = '0;
  logic [BANKS-1:0]              bank_free_valid;
  logic [BANKS-1:0][CELL_W-1:0]  bank_free_cell;
  logic [1:0][BEAT_W-1:0]        side_rd_data = '0;
  logic [BANKS-1:0][2:0]         read_pipe = '0;

  logic              entry_valid;
  logic [$clog2(WALK_JOBS)-1:0] entry_index;
  logic              entry_complete;
  logic [31:0]       entry_source;
  logic [31:0]       entry_destination;
  logic [7:0]        entry_protocol;
  logic [LEN_W-1:0]  entry_length;
  logic [7:0]        entry_tos;
  logic [7:0]        entry_ttl;
  logic              head_valid;
  logic              head_side;
  logic [$clog2(WALK_JOBS)-1:0] head_index;
  logic              start_valid;
  logic [$clog2(WALK_JOBS)-1:0] start_index;
  logic              beat_valid;
  logic              beat_side;
  logic [1:0]        beat_words;
  logic              beat_first;
  logic              beat_last;
  logic              beat_checksum;
  logic [1:0]        beat_checksum_word;
  logic              beat_udp;
  logic [$clog2(WALK_JOBS)-1:0] beat_index;
  logic              verdict_valid;
  logic [$clog2(WALK_JOBS)-1:0] verdict_index;
  logic              verdict_drop;
  logic              entry_release;
  logic              egress_credit;

  logic                    sess_req_valid;
  logic                    sess_req_ready = 1'b0;
  logic [SESS_REQ_W-1:0]   sess_req_data;
  logic                    sess_rsp_valid = 1'b0;
  logic [SESS_RSP_W-1:0]   sess_rsp_data = '0;
  logic                    out_valid;
  logic                    out_ready = 1'b0;
  logic [BEAT_W-1:0]       out_data;
  logic                    out_sop;
  logic                    out_eop;
  logic [EMPTY_W-1:0]      out_empty;
  logic [95:0]             cfg_prefix = PREFIX_RESET;
  logic                    drop_no_session;

  reasm_walker u_walker (
    .clk(clk),
    .rst_n(rst_n),
    .job_valid(job_valid),
    .job_kind(job_kind),
    .job_source(job_key[87:56]),
    .job_destination(job_key[55:24]),
    .job_protocol(job_key[7:0]),
    .job_length(job_length),
    .job_head_cell(job_head_cell),
    .job_tos(job_tos),
    .job_ttl(job_ttl),
    .job_credit(job_credit),
    .desc_valid(desc_valid),
    .desc_last(desc_last),
    .desc_offset(desc_offset),
    .desc_length(desc_length),
    .desc_first_cell(desc_first_cell),
    .desc_credit(desc_credit),
    .bank_rd_valid(bank_rd_valid),
    .bank_rd_cell(bank_rd_cell),
    .bank_rd_lane(bank_rd_lane),
    .bank_link_rd_valid(bank_link_rd_valid),
    .bank_link_rd_cell(bank_link_rd_cell),
    .bank_link_rd_data(bank_link_rd_data),
    .bank_free_valid(bank_free_valid),
    .bank_free_cell(bank_free_cell),
    .entry_valid(entry_valid),
    .entry_index(entry_index),
    .entry_complete(entry_complete),
    .entry_source(entry_source),
    .entry_destination(entry_destination),
    .entry_protocol(entry_protocol),
    .entry_length(entry_length),
    .entry_tos(entry_tos),
    .entry_ttl(entry_ttl),
    .head_valid(head_valid),
    .head_side(head_side),
    .head_index(head_index),
    .start_valid(start_valid),
    .start_index(start_index),
    .beat_valid(beat_valid),
    .beat_side(beat_side),
    .beat_words(beat_words),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_checksum(beat_checksum),
    .beat_checksum_word(beat_checksum_word),
    .beat_udp(beat_udp),
    .beat_index(beat_index),
    .verdict_valid(verdict_valid),
    .verdict_index(verdict_index),
    .verdict_drop(verdict_drop),
    .entry_release(entry_release),
    .egress_credit(egress_credit)
  );

  reasm_translator u_translator (
    .clk(clk),
    .rst_n(rst_n),
    .port_enable(rst_n),
    .session_clear(session_clear),
    .test_enable(1'b0),
    .side_rd_data(side_rd_data),
    .entry_valid(entry_valid),
    .entry_index(entry_index),
    .entry_complete(entry_complete),
    .entry_source(entry_source),
    .entry_destination(entry_destination),
    .entry_protocol(entry_protocol),
    .entry_length(entry_length),
    .entry_tos(entry_tos),
    .entry_ttl(entry_ttl),
    .head_valid(head_valid),
    .head_side(head_side),
    .head_index(head_index),
    .start_valid(start_valid),
    .start_index(start_index),
    .beat_valid(beat_valid),
    .beat_side(beat_side),
    .beat_words(beat_words),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_checksum(beat_checksum),
    .beat_checksum_word(beat_checksum_word),
    .beat_udp(beat_udp),
    .beat_index(beat_index),
    .verdict_valid(verdict_valid),
    .verdict_index(verdict_index),
    .verdict_drop(verdict_drop),
    .entry_release(entry_release),
    .egress_credit(egress_credit),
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

  always #0.5 clk = !clk;

  // Bench state
  int cycle = 0;
  int errors = 0;

  logic [255:0] cell_data [BANKS][256][2];
  logic [31:0]  link_data [BANKS][256];
  bit           cell_busy [BANKS][256];
  int           free_pool [BANKS][$];
  int           start_bank = 0;

  logic [255:0] data_pipe [BANKS][3];
  logic [31:0]  link_pipe [BANKS][3];

  Job   job_todo[$];
  Job   desc_jobs[$];
  int   desc_next = 0;
  Job   lookups[$];
  Job   frames[$];
  int   job_credits = JOB_DEPTH;
  int   desc_credits = DESC_DEPTH;
  bit   job_credit_delay [CREDIT_DELAY];
  bit   desc_credit_delay [CREDIT_DELAY];
  int   jobs_sent = 0;
  int   desc_pause = 0;
  int   desc_gap_permille = 0;
  int   job_credits_back = 0;
  int   desc_sent = 0;
  int   desc_credits_back = 0;

  int   ready_percent = 100;
  int   session_min = 4;
  int   session_max = 12;
  int   outstanding = 0;
  int   response_due[$];
  logic [159:0] response_data[$];
  int   last_due = 0;
  int   expected_misses = 0;
  int   misses = 0;

  logic [7:0] frame_bytes[$];
  bit   in_frame = 1'b0;
  int   frames_done = 0;
  bit   hold_check = 1'b0;
  logic [BEAT_W-1:0] hold_data;
  int   phase_beats = 0;
  int   phase_first = -1;
  int   phase_last = -1;
  logic [95:0] prefix_old = PREFIX_RESET;
  bit   prefix_new_seen = 1'b1;
  int   reset_edges = 0;
  int   old_prefix_frames = 0;

  // One's complement sum of 16-bit words, bytes in network order
  function automatic logic [31:0] add_bytes(logic [31:0] sum, logic [7:0] bytes[$]);
    for (int k = 0; k < bytes.size(); k += 2) begin
      logic [15:0] word;
      word = {bytes[k], (k + 1 < bytes.size()) ? bytes[k+1] : 8'h00};
      sum += 32'(word);
    end
    return sum;
  endfunction

  function automatic logic [15:0] fold(logic [31:0] sum);
    while (sum[31:16] != 0)
      sum = 32'(sum[15:0]) + 32'(sum[31:16]);
    return sum[15:0];
  endfunction

  function automatic void push_word(ref logic [7:0] bytes[$], input logic [31:0] value, input int count);
    for (int k = count - 1; k >= 0; k--)
      bytes.push_back(value[8*k +: 8]);
  endfunction

  // L4 checksum over the IPv4 pseudo-header, written into the payload
  function automatic void set_ipv4_checksum(Job job, bit udp_zero);
    logic [7:0] pseudo[$];
    int at;
    logic [15:0] value;
    at = job.key[7:0] == TCP ? 16 : 6;
    if (at + 2 > job.payload.size())
      return;
    job.payload[at] = 8'h00;
    job.payload[at+1] = 8'h00;
    if (udp_zero)
      return;
    push_word(pseudo, job.key[87:56], 4);
    push_word(pseudo, job.key[55:24], 4);
    push_word(pseudo, {8'h00, job.key[7:0]}, 2);
    push_word(pseudo, 32'(job.length), 2);
    value = ~fold(add_bytes(add_bytes(0, pseudo), job.payload));
    if (job.key[7:0] == UDP && value == 16'h0000)
      value = 16'hFFFF;
    job.payload[at] = value[15:8];
    job.payload[at+1] = value[7:0];
  endfunction

  // Expected egress frame, with the checksum recomputed in full
  function automatic void expected_frame(Job job, logic [95:0] prefix, ref logic [7:0] bytes[$]);
    logic [7:0] segment[$];
    logic [7:0] pseudo[$];
    int at;
    logic [15:0] value;
    bytes.delete();
    push_word(bytes, {4'h6, job.tos, 20'h0}, 4);
    push_word(bytes, 32'(job.length), 2);
    bytes.push_back(job.key[7:0]);
    bytes.push_back(job.ttl - 8'd1);
    push_word(bytes, prefix[95:64], 4);
    push_word(bytes, prefix[63:32], 4);
    push_word(bytes, prefix[31:0], 4);
    push_word(bytes, job.key[87:56], 4);
    for (int k = 3; k >= 0; k--)
      push_word(bytes, job.address[32*k +: 32], 4);
    segment = job.payload;
    segment[2] = job.new_port[15:8];
    segment[3] = job.new_port[7:0];
    at = job.key[7:0] == TCP ? 16 : 6;
    if (at + 2 <= segment.size()) begin
      segment[at] = 8'h00;
      segment[at+1] = 8'h00;
      for (int k = 8; k < 40; k++)
        pseudo.push_back(bytes[k]);
      push_word(pseudo, 32'(job.length), 4);
      push_word(pseudo, {24'h0, job.key[7:0]}, 4);
      value = ~fold(add_bytes(add_bytes(0, pseudo), segment));
      if (job.key[7:0] == UDP && value == 16'h0000)
        value = 16'hFFFF;
      segment[at] = value[15:8];
      segment[at+1] = value[7:0];
    end
    foreach (segment[k])
      bytes.push_back(segment[k]);
  endfunction

  // A datagram of the given fragment lengths, random bytes
  function automatic Job make_datagram(int kind, logic [7:0] protocol, int lengths[$], bit hit, bit udp_zero);
    Job job;
    int offset;
    job = new();
    job.kind = kind;
    job.key = {$urandom(), $urandom(), 16'($urandom()), protocol};
    job.tos = 8'($urandom());
    job.ttl = 8'($urandom_range(2, 255));
    job.length = 0;
    foreach (lengths[k])
      job.length += lengths[k];
    for (int k = 0; k < job.length; k++)
      job.payload.push_back(8'($urandom()));
    offset = 0;
    foreach (lengths[k]) begin
      Fragment frag;
      frag = new();
      frag.offset = offset / 8;
      frag.length = lengths[k];
      frag.last = k == lengths.size() - 1;
      job.frags.push_back(frag);
      offset += lengths[k];
    end
    job.lookup = kind == 0 && (protocol == TCP || protocol == UDP) && job.ttl > 8'd1;
    job.hit = hit;
    job.address = {$urandom(), $urandom(), $urandom(), $urandom()};
    job.new_port = 16'($urandom());
    job.sent_out = kind == 0 && job.lookup && hit && !(protocol == UDP && udp_zero);
    if (job.lookup)
      set_ipv4_checksum(job, udp_zero);
    return job;
  endfunction

  // A UDP datagram whose translated checksum sums to zero, so that it must
  // leave as all ones: L4 bytes 8 and 9 are chosen to make it so
  function automatic Job make_zero_sum(int lengths[$]);
    Job job;
    logic [7:0] bytes[$];
    logic [7:0] pseudo[$];
    logic [7:0] segment[$];
    logic [15:0] rest;
    job = make_datagram(0, UDP, lengths, 1'b1, 1'b0);
    job.payload[8] = 8'h00;
    job.payload[9] = 8'h00;
    expected_frame(job, cfg_prefix, bytes);
    for (int k = 8; k < 40; k++)
      pseudo.push_back(bytes[k]);
    push_word(pseudo, 32'(job.length), 4);
    push_word(pseudo, {24'h0, UDP}, 4);
    for (int k = 40; k < bytes.size(); k++)
      segment.push_back(bytes[k]);
    segment[6] = 8'h00;
    segment[7] = 8'h00;
    rest = fold(add_bytes(add_bytes(0, pseudo), segment));
    job.payload[8] = ~rest[15:8];
    job.payload[9] = ~rest[7:0];
    set_ipv4_checksum(job, 1'b0);
    return job;
  endfunction

  // Cells for every fragment of a job, or none when a bank is short
  function automatic bit store_job(Job job);
    int need [BANKS];
    for (int b = 0; b < BANKS; b++)
      need[b] = 0;
    foreach (job.frags[f]) begin
      int cells;
      cells = (job.frags[f].length + 63) / 64;
      for (int c = 0; c < cells; c++)
        need[(start_bank + f + c) % BANKS]++;
    end
    for (int b = 0; b < BANKS; b++)
      if (free_pool[b].size() < need[b] + 1)
        return 1'b0;
    foreach (job.frags[f]) begin
      int cells;
      int b0;
      int index [$];
      int banks [$];
      b0 = start_bank;
      start_bank = (start_bank + 1) % BANKS;
      cells = (job.frags[f].length + 63) / 64;
      for (int c = 0; c < cells; c++) begin
        int b;
        int pick;
        b = (b0 + c) % BANKS;
        pick = $urandom_range(0, free_pool[b].size() - 1);
        index.push_back(free_pool[b][pick]);
        free_pool[b].delete(pick);
        banks.push_back(b);
        cell_busy[b][index[c]] = 1'b1;
      end
      for (int c = 0; c < cells; c++) begin
        for (int lane = 0; lane < 2; lane++) begin
          logic [255:0] beat;
          beat = 'x;
          for (int k = 0; k < 32; k++) begin
            int at;
            at = job.frags[f].offset * 8 + 64 * c + 32 * lane + k;
            if (64 * c + 32 * lane + k < job.frags[f].length)
              beat[255-8*k -: 8] = job.payload.size() > at ? job.payload[at] : 8'($urandom());
          end
          cell_data[banks[c]][index[c]][lane] = beat;
        end
        link_data[banks[c]][index[c]] = {(c + 4 < cells) ? 8'(index[c+4]) : 8'($urandom()), 24'($urandom())};
      end
      link_data[banks[0]][index[0]][23:0] = {(cells > 1) ? 8'(index[1]) : 8'h00,
                                            (cells > 2) ? 8'(index[2]) : 8'h00,
                                            (cells > 3) ? 8'(index[3]) : 8'h00};
      job.frags[f].first_cell = banks[0] * 256 + index[0];
    end
    job.head_cell = job.frags[0].first_cell;
    return 1'b1;
  endfunction

  task automatic fail(string text);
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // Banks: fixed latency, request register at edge t, data after edge t+4.
  // The two banks of a side share one return register.
  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (read_pipe[2 * s][2] && read_pipe[2 * s + 1][2])
        fail($sformatf("banks %0d and %0d read in one cycle", 2 * s, 2 * s + 1));
      side_rd_data[s] <= read_pipe[2 * s + 1][2] ? data_pipe[2 * s + 1][2] : data_pipe[2 * s][2];
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_link_rd_data[b] <= link_pipe[b][2];
      read_pipe[b] = {read_pipe[b][1:0], rst_n && bank_rd_valid[b]};
      data_pipe[b][2] = data_pipe[b][1];
      data_pipe[b][1] = data_pipe[b][0];
      link_pipe[b][2] = link_pipe[b][1];
      link_pipe[b][1] = link_pipe[b][0];
      data_pipe[b][0] = 'x;
      link_pipe[b][0] = 'x;
      if (rst_n && bank_rd_valid[b]) begin
        if (!cell_busy[b][bank_rd_cell[b]])
          fail($sformatf("read of free cell %0d in bank %0d", bank_rd_cell[b], b));
        data_pipe[b][0] = cell_data[b][bank_rd_cell[b]][bank_rd_lane[b]];
      end
      if (rst_n && bank_link_rd_valid[b]) begin
        if (!cell_busy[b][bank_link_rd_cell[b]])
          fail($sformatf("link read of free cell %0d in bank %0d", bank_link_rd_cell[b], b));
        link_pipe[b][0] = link_data[b][bank_link_rd_cell[b]];
      end
      if (rst_n && bank_free_valid[b]) begin
        if (!cell_busy[b][bank_free_cell[b]])
          fail($sformatf("free of free cell %0d in bank %0d", bank_free_cell[b], b));
        cell_busy[b][bank_free_cell[b]] = 1'b0;
        free_pool[b].push_back(int'(bank_free_cell[b]));
      end
    end
  end

  // Context engine side: jobs and descriptors under credits
  always @(posedge clk) begin
    job_valid <= 1'b0;
    desc_valid <= 1'b0;
    if (rst_n) begin
      if (job_credit_delay[CREDIT_DELAY-1])
        job_credits++;
      if (desc_credit_delay[CREDIT_DELAY-1])
        desc_credits++;
      for (int k = CREDIT_DELAY - 1; k > 0; k--) begin
        job_credit_delay[k] = job_credit_delay[k-1];
        desc_credit_delay[k] = desc_credit_delay[k-1];
      end
      job_credit_delay[0] = job_credit;
      desc_credit_delay[0] = desc_credit;
      job_credits_back += int'(job_credit);
      desc_credits_back += int'(desc_credit);

      if (job_credits > 0 && job_todo.size() > 0) begin
        if (store_job(job_todo[0])) begin
          Job job;
          job = job_todo.pop_front();
          job_valid <= 1'b1;
          job_kind <= 2'(job.kind);
          job_key <= job.key;
          job_length <= LEN_W'(job.kind == 2 ? job.frags[0].length : job.length);
          job_head_cell <= GCELL_W'(job.head_cell);
          job_tos <= job.tos;
          job_ttl <= job.ttl;
          job_credits--;
          jobs_sent++;
          desc_jobs.push_back(job);
          if (job.lookup)
            lookups.push_back(job);
          if (job.kind == 0 && job.lookup && !job.sent_out)
            expected_misses++;
          if (job.kind == 0 && !job.lookup)
            expected_misses++;
          if (job.sent_out)
            frames.push_back(job);
        end
      end

      if (desc_pause > 0)
        desc_pause--;
      else if ($urandom_range(0, 999) < desc_gap_permille)
        desc_pause = $urandom_range(20, 60);

      if (desc_credits > 0 && desc_jobs.size() > 0 && desc_pause == 0) begin
        Fragment frag;
        frag = desc_jobs[0].frags[desc_next];
        desc_valid <= 1'b1;
        desc_last <= frag.last;
        desc_offset <= UNIT_W'(frag.offset);
        desc_length <= LEN_W'(frag.length);
        desc_first_cell <= GCELL_W'(frag.first_cell);
        desc_credits--;
        desc_sent++;
        desc_next++;
        if (desc_next == desc_jobs[0].frags.size()) begin
          void'(desc_jobs.pop_front());
          desc_next = 0;
        end
      end
    end
  end

  // Session block: in order, random latency, random ready. It has a reset
  // of its own, so it takes and answers requests across rst_n as well.
  always @(posedge clk) begin
    sess_rsp_valid <= 1'b0;
    sess_rsp_data <= '1;
    if (sess_req_valid && sess_req_ready) begin
      Job job;
      int latency;
      if (lookups.size() == 0) begin
        fail("session request with no lookup expected");
      end else begin
        job = lookups.pop_front();
        if (sess_req_data !== {job.key[87:24], job.key[7:0], job.payload[0], job.payload[1],
                               job.payload[2], job.payload[3]})
          fail($sformatf("session request %h", sess_req_data));
        outstanding++;
        if (outstanding > SESSION_SLOTS)
          fail("more than four lookups outstanding");
        latency = $urandom_range(session_min, session_max);
        last_due = (cycle + latency > last_due) ? cycle + latency : last_due + 1;
        response_due.push_back(last_due);
        response_data.push_back({job.address, job.new_port, 15'h0, job.hit});
      end
    end
    if (response_due.size() > 0 && response_due[0] <= cycle) begin
      void'(response_due.pop_front());
      sess_rsp_valid <= 1'b1;
      sess_rsp_data <= response_data.pop_front();
      outstanding--;
    end
    if (rst_n) begin
      sess_req_ready <= $urandom_range(0, 99) < ready_percent;
      if (drop_no_session)
        misses++;
    end
  end

  // Egress: frames against the model, hold while not ready, beat count
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > 1 && (out_valid || sess_req_valid))
        fail("out_valid or sess_req_valid high in reset");
    end else begin
      reset_edges = 0;
    end
    if (rst_n) begin
      if (hold_check && !(out_valid && out_data === hold_data))
        fail("egress beat changed while not accepted");
      hold_check = out_valid && !out_ready;
      hold_data = out_data;
      if (out_valid && out_ready) begin
        phase_beats++;
        if (out_sop) begin
          if (in_frame)
            fail("out_sop inside a frame");
          in_frame = 1'b1;
          frame_bytes.delete();
          if (phase_first < 0)
            phase_first = cycle;
        end
        if (!in_frame)
          fail("beat outside a frame");
        for (int k = 0; k < 32; k++)
          frame_bytes.push_back(out_data[255-8*k -: 8]);
        if (out_eop) begin
          logic [7:0] expected[$];
          Job job;
          for (int k = 0; k < int'(out_empty); k++)
            void'(frame_bytes.pop_back());
          in_frame = 1'b0;
          phase_last = cycle;
          frames_done++;
          if (frames.size() == 0) begin
            fail("frame with none expected");
          end else begin
            logic [95:0] prefix;
            job = frames.pop_front();
            // After a prefix change, datagrams already looked up keep the
            // old prefix, and none follows the first with the new one
            for (int k = 0; k < 12; k++)
              prefix[95-8*k -: 8] = frame_bytes.size() > 20 ? frame_bytes[8+k] : 8'h00;
            if (prefix === cfg_prefix) begin
              prefix_new_seen = 1'b1;
            end else if (prefix !== prefix_old || prefix_new_seen) begin
              fail($sformatf("frame with prefix %h", prefix));
              prefix = cfg_prefix;
            end else begin
              old_prefix_frames++;
            end
            expected_frame(job, prefix, expected);
            if (expected.size() != frame_bytes.size()) begin
              fail($sformatf("frame of %0d bytes, expected %0d", frame_bytes.size(), expected.size()));
            end else begin
              int at;
              at = 40 + (job.key[7:0] == TCP ? 16 : 6);
              foreach (expected[k]) begin
                if ((k == at || k == at + 1) && at + 2 <= expected.size())
                  continue;
                if (expected[k] !== frame_bytes[k]) begin
                  fail($sformatf("frame byte %0d is %h, expected %h", k, frame_bytes[k], expected[k]));
                  if ($test$plusargs("dump")) begin
                    for (int j = 0; j < 80 && j < expected.size(); j++)
                      $display("  %0d %h %h", j, frame_bytes[j], expected[j]);
                  end
                  break;
                end
              end
              if (at + 2 <= expected.size()) begin
                logic [15:0] got;
                logic [15:0] want;
                got = {frame_bytes[at], frame_bytes[at+1]};
                want = {expected[at], expected[at+1]};
                // Both zeros of one's complement are a valid TCP checksum
                if (got !== want && !(job.key[7:0] == TCP && (got | want) == 16'hFFFF && (got & want) == 16'h0))
                  fail($sformatf("checksum %h, full recomputation gives %h", got, want));
              end
            end
          end
        end
      end
      out_ready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  always @(posedge clk)
    cycle++;

  task automatic wait_drained();
    int quiet;
    quiet = 0;
    while (quiet < SETTLE_CYCLES) begin
      @(posedge clk);
      if (job_todo.size() == 0 && desc_jobs.size() == 0 && frames.size() == 0 && !in_frame)
        quiet++;
      else
        quiet = 0;
      if (cycle > WATCHDOG_CYCLES) begin
        fail("watchdog");
        $fatal(1, "BENCH FAIL");
      end
    end
  endtask

  task automatic check_idle(string phase);
    for (int b = 0; b < BANKS; b++)
      if (free_pool[b].size() != 256)
        fail($sformatf("%s: bank %0d has %0d free cells", phase, b, free_pool[b].size()));
    if (job_credits_back != jobs_sent || desc_credits_back != desc_sent)
      fail($sformatf("%s: credits %0d of %0d jobs, %0d of %0d descriptors", phase,
                     job_credits_back, jobs_sent, desc_credits_back, desc_sent));
    if (misses != expected_misses)
      fail($sformatf("%s: %0d no_session drops, expected %0d", phase, misses, expected_misses));
    if (outstanding != 0 || lookups.size() != 0)
      fail($sformatf("%s: lookups left over", phase));
  endtask

  // The bench's side of a reset: every cell, job and lookup in flight is lost
  task automatic bench_reset();
    for (int b = 0; b < BANKS; b++) begin
      free_pool[b].delete();
      for (int c = 0; c < 256; c++) begin
        free_pool[b].push_back(c);
        cell_busy[b][c] = 1'b0;
      end
    end
    job_todo.delete();
    desc_jobs.delete();
    desc_next = 0;
    lookups.delete();
    frames.delete();
    job_credits = JOB_DEPTH;
    desc_credits = DESC_DEPTH;
    for (int k = 0; k < CREDIT_DELAY; k++) begin
      job_credit_delay[k] = 1'b0;
      desc_credit_delay[k] = 1'b0;
    end
    jobs_sent = 0;
    job_credits_back = 0;
    desc_sent = 0;
    desc_credits_back = 0;
    expected_misses = 0;
    misses = 0;
    in_frame = 1'b0;
    hold_check = 1'b0;
  endtask

  task automatic start_phase();
    phase_beats = 0;
    phase_first = -1;
    phase_last = -1;
  endtask

  function automatic real phase_rate();
    if (phase_first < 0 || phase_last <= phase_first)
      return 0.0;
    return real'(phase_beats) / real'(phase_last - phase_first + 1);
  endfunction

  // Datagrams of two and three fragments of one size, TCP and UDP, with a
  // shorter last fragment in every other one when asked
  task automatic queue_stream(int count, int fragment, bit ragged);
    for (int n = 0; n < count; n++) begin
      int lengths[$];
      lengths.push_back(fragment);
      lengths.push_back(fragment);
      if (n % 3 == 2)
        lengths.push_back(fragment);
      if (ragged && n % 2 == 1)
        lengths[$] = fragment - 8 * (n % 5) - 3;
      job_todo.push_back(make_datagram(0, (n % 2 == 0) ? TCP : UDP, lengths, 1'b1, 1'b0));
    end
  endtask

  initial begin
    int seed;
    int lengths[$];
    real rate;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int b = 0; b < BANKS; b++)
      for (int c = 0; c < 256; c++) begin
        free_pool[b].push_back(c);
        cell_busy[b][c] = 1'b0;
      end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    session_clear <= 1'b0;
    repeat (20) @(posedge clk);

    // Mixed datagrams under back-pressure
    ready_percent = 70;
    lengths = '{8, 16, 200};
    job_todo.push_back(make_datagram(0, TCP, lengths, 1'b1, 1'b0));
    lengths = '{8, 8, 8, 40};
    job_todo.push_back(make_datagram(0, TCP, lengths, 1'b1, 1'b0));
    lengths = '{16, 1001};
    job_todo.push_back(make_datagram(0, TCP, lengths, 1'b1, 1'b0));
    lengths = '{1480, 1480, 333};
    job_todo.push_back(make_datagram(0, UDP, lengths, 1'b1, 1'b0));
    lengths = '{1480, 600};
    job_todo.push_back(make_datagram(0, TCP, lengths, 1'b0, 1'b0));
    lengths = '{1480};
    job_todo.push_back(make_datagram(2, TCP, lengths, 1'b1, 1'b0));
    lengths = '{64, 72};
    job_todo.push_back(make_datagram(0, ICMP, lengths, 1'b1, 1'b0));
    lengths = '{256, 100};
    job_todo.push_back(make_datagram(0, UDP, lengths, 1'b1, 1'b1));
    lengths = '{1480, 1480, 1480};
    job_todo.push_back(make_datagram(1, UDP, lengths, 1'b1, 1'b0));
    lengths = '{8, 24};
    job_todo.push_back(make_datagram(0, UDP, lengths, 1'b1, 1'b0));
    lengths = '{32, 33};
    job_todo.push_back(make_datagram(0, TCP, lengths, 1'b1, 1'b0));
    lengths = '{8, 9};
    job_todo.push_back(make_datagram(0, TCP, lengths, 1'b1, 1'b0));
    for (int ttl = 0; ttl < 2; ttl++) begin
      Job job;
      lengths = '{8, 200};
      job = make_datagram(0, ttl == 0 ? TCP : UDP, lengths, 1'b1, 1'b0);
      job.ttl = 8'(ttl);
      job.lookup = 1'b0;
      job.sent_out = 1'b0;
      job_todo.push_back(job);
    end
    lengths = '{16, 300};
    job_todo.push_back(make_zero_sum(lengths));
    lengths = '{1480, 200};
    job_todo.push_back(make_zero_sum(lengths));
    for (int n = 0; n < 40; n++) begin
      int count;
      int kind;
      lengths.delete();
      count = $urandom_range(2, 4);
      for (int f = 0; f < count; f++)
        lengths.push_back(f == count - 1 ? $urandom_range(1, 1480) : 8 * $urandom_range(1, 185));
      kind = $urandom_range(0, 9) == 0 ? 1 : 0;
      job_todo.push_back(make_datagram(kind, $urandom_range(0, 1) ? TCP : UDP, lengths,
                                       $urandom_range(0, 7) != 0, 1'b0));
      if ($urandom_range(0, 5) == 0) begin
        lengths = '{8 * $urandom_range(1, 185)};
        job_todo.push_back(make_datagram(2, TCP, lengths, 1'b1, 1'b0));
      end
    end
    desc_gap_permille = 20;
    for (int n = 0; n < 30; n++) begin
      lengths = '{8, 8, 8, 8 * $urandom_range(1, 60), $urandom_range(1, 200)};
      job_todo.push_back(make_datagram(0, TCP, lengths, 1'b1, 1'b0));
    end
    start_phase();
    wait_drained();
    desc_gap_permille = 0;
    check_idle("mixed");
    $display("mixed: %0d frames, %0d no_session drops", frames_done, misses);

    // Sustained drain of 1,480-byte fragments with out_ready high
    ready_percent = 100;
    session_min = 6;
    session_max = 10;
    queue_stream(30, 1480, 1'b0);
    start_phase();
    wait_drained();
    check_idle("stream");
    rate = phase_rate();
    $display("FIGURE out_rate %0.4f", rate);
    if (rate < 0.98)
      fail($sformatf("out_rate %0.4f below 0.98", rate));

    // Short fragments, for the record
    queue_stream(30, 576, 1'b1);
    start_phase();
    wait_drained();
    check_idle("short");
    $display("FIGURE out_rate_576 %0.4f", phase_rate());

    queue_stream(60, 104, 1'b1);
    start_phase();
    wait_drained();
    check_idle("minimum");
    $display("FIGURE out_rate_104 %0.4f", phase_rate());

    // Reset in mid-traffic with answers owed, which come after the release,
    // and traffic at once after it
    session_min = 300;
    session_max = 300;
    queue_stream(20, 1480, 1'b1);
    repeat (400) @(posedge clk);
    if (outstanding == 0)
      fail("reset: no answer owed at the reset");
    rst_n <= 1'b0;
    repeat (7) @(posedge clk);
    bench_reset();
    rst_n <= 1'b1;
    session_min = 1;
    session_max = 4;
    lengths = '{8, 9};
    job_todo.push_back(make_datagram(0, TCP, lengths, 1'b1, 1'b0));
    queue_stream(6, 1480, 1'b1);
    start_phase();
    wait_drained();
    check_idle("reset");
    $display("reset: traffic after release drained, %0d frames in all", frames_done);
    session_min = 6;
    session_max = 10;

    // Prefix change while datagrams are in flight
    queue_stream(20, 576, 1'b1);
    repeat (150) @(posedge clk);
    prefix_old = cfg_prefix;
    prefix_new_seen = 1'b0;
    cfg_prefix <= {$urandom(), $urandom(), $urandom()};
    wait_drained();
    check_idle("prefix");
    if (!prefix_new_seen)
      fail("no frame with the new prefix");
    $display("prefix: %0d frames after the change kept the old prefix", old_prefix_frames);
    queue_stream(4, 200, 1'b1);
    wait_drained();
    check_idle("after prefix");

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL");
    $finish;
  end

endmodule
