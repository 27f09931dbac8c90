// Unit testbench of the context engine
module reasm_ctx_tb;
  import reasm_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int INIT_DONE_EDGE = 65;
  localparam int QUIET_CYCLES = 300;
  localparam int SETTLE_LIMIT = 20000;
  localparam int STREAM_DATAGRAMS = 700;

  typedef struct {
    int               set;
    logic [KEY_W-1:0] key;
    int               offset;
    int               length;
    bit               mf;
    bit               bad;
    int               first_cell;
    int               tos;
    int               ttl;
  } fragment_t;

  // A job's key is the datagram key without its identification
  typedef struct {
    int               kind;
    logic [71:0]      key;
    int               length;
    int               head_cell;
    int               tos;
    int               ttl;
    int               descriptors;
  } job_t;

  typedef struct {
    int offset;
    int length;
    int first_cell;
    bit last;
  } descriptor_entry_t;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       frag_valid = 1'b0;
  logic [SET_W-1:0]           frag_set = '0;
  logic [KEY_W-1:0]           frag_key = '0;
  logic [UNIT_W-1:0]          frag_offset = '0;
  logic [LEN_W-1:0]           frag_length = '0;
  logic                       frag_mf = 1'b0;
  logic [GCELL_W-1:0]         frag_first_cell = '0;
  logic [7:0]                 frag_tos = '0;
  logic [7:0]                 frag_ttl = '0;
  logic                       frag_bad = 1'b0;
  logic                       frag_credit;
  logic                       drop_valid;
  logic [2:0]                 drop_code;
  logic                       job_valid;
  logic [1:0]                 job_kind;
  logic [31:0]                job_source;
  logic [31:0]                job_destination;
  logic [7:0]                 job_protocol;
  logic [LEN_W-1:0]           job_length;
  logic [GCELL_W-1:0]         job_head_cell;
  logic [7:0]                 job_tos;
  logic [7:0]                 job_ttl;
  logic                       job_credit = 1'b0;
  logic                       desc_valid;
  logic                       desc_last;
  logic [UNIT_W-1:0]          desc_offset;
  logic [LEN_W-1:0]           desc_length;
  logic [GCELL_W-1:0]         desc_first_cell;
  logic                       desc_credit = 1'b0;
  logic [AGE_W-1:0]           age_now = '0;
  logic [AGE_W-1:0]           age_limit = 8'd255;
  logic [CONTEXT_COUNT_W-1:0] contexts_used;
  logic                       init_done;
  logic [5:0]                 scan_out;

  reasm_ctx dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(6'b000000),
    .scan_out(scan_out),
    .frag_valid(frag_valid),
    .frag_set(frag_set),
    .frag_key(frag_key),
    .frag_offset(frag_offset),
    .frag_length(frag_length),
    .frag_mf(frag_mf),
    .frag_first_cell(frag_first_cell),
    .frag_tos(frag_tos),
    .frag_ttl(frag_ttl),
    .frag_bad(frag_bad),
    .frag_credit(frag_credit),
    .drop_valid(drop_valid),
    .drop_code(drop_code),
    .job_valid(job_valid),
    .job_kind(job_kind),
    .job_source(job_source),
    .job_destination(job_destination),
    .job_protocol(job_protocol),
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
    .age_now(age_now),
    .age_limit(age_limit),
    .contexts_used(contexts_used),
    .init_done(init_done)
  );

  always #0.5 clk = !clk;

  // Bench state
  int                errors = 0;
  int                cycle = 0;
  int                last_activity = 0;
  int                next_cell = 0;
  int                frag_credits = FRAG_DEPTH;
  bit                walker_stall = 1'b0;
  int                jobs_owed = 0;
  int                descs_owed = 0;
  fragment_t         to_send[$];
  int                sent = 0;
  int                accepted_cycles[$];
  bit                record_accepts = 1'b0;
  bit                age_every_cycle = 1'b0;

  job_t              expected_context_jobs[$];
  descriptor_entry_t expected_context_descs[$];
  job_t              expected_fragment_jobs[$];
  descriptor_entry_t expected_fragment_descs[$];
  job_t              received_jobs[$];
  descriptor_entry_t group[$];
  int                expected_drops[8];
  int                seen_drops[8];
  int                jobs_checked = 0;
  int                descs_checked = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [KEY_W-1:0] make_key(int n);
    return {32'hC0A8_0000 | 32'(n), 32'h0A00_0001 ^ 32'(n * 7), 16'(n), 8'd17};
  endfunction

  function automatic logic [71:0] make_job_key(int n);
    logic [KEY_W-1:0] key;

    key = make_key(n);
    return {key[87:24], key[7:0]};
  endfunction

  // Outputs are sampled and inputs driven at the falling edge, clear of the
  // design's rising edge
  always @(negedge clk) begin
    cycle++;
    if (age_every_cycle)
      age_now = age_now + 8'd1;

    // Fragment port
    if (frag_credit) begin
      frag_credits++;
      if (record_accepts)
        accepted_cycles.push_back(cycle);
    end
    frag_valid = 1'b0;
    if (to_send.size() != 0 && frag_credits != 0) begin
      fragment_t f;

      f = to_send.pop_front();
      frag_valid = 1'b1;
      frag_set = SET_W'(f.set);
      frag_key = f.key;
      frag_offset = UNIT_W'(f.offset);
      frag_length = LEN_W'(f.length);
      frag_mf = f.mf;
      frag_first_cell = GCELL_W'(f.first_cell);
      frag_tos = 8'(f.tos);
      frag_ttl = 8'(f.ttl);
      frag_bad = f.bad;
      frag_credits--;
      sent++;
      last_activity = cycle;
    end

    // Drop port
    if (drop_valid) begin
      seen_drops[drop_code]++;
      last_activity = cycle;
    end

    // Job and descriptor ports, as the walker's queues
    if (job_valid) begin
      job_t j;

      j.kind = int'(job_kind);
      j.key = {job_source, job_destination, job_protocol};
      j.length = int'(job_length);
      j.head_cell = int'(job_head_cell);
      j.tos = int'(job_tos);
      j.ttl = int'(job_ttl);
      j.descriptors = 0;
      received_jobs.push_back(j);
      jobs_owed++;
      last_activity = cycle;
      if (jobs_owed > JOB_DEPTH)
        fail("job sent without a credit");
    end
    if (desc_valid) begin
      descriptor_entry_t d;

      d.offset = int'(desc_offset);
      d.length = int'(desc_length);
      d.first_cell = int'(desc_first_cell);
      d.last = desc_last;
      group.push_back(d);
      descs_owed++;
      last_activity = cycle;
      if (descs_owed > DESC_DEPTH)
        fail("descriptor sent without a credit");
      if (desc_last)
        close_group();
    end

    job_credit = 1'b0;
    desc_credit = 1'b0;
    if (!walker_stall && jobs_owed != 0) begin
      job_credit = 1'b1;
      jobs_owed--;
    end
    if (!walker_stall && descs_owed != 0) begin
      desc_credit = 1'b1;
      descs_owed--;
    end
  end

  // A job's descriptors all arrive before the next job's, so each group of
  // descriptors closes the oldest job received
  task automatic close_group();
    job_t j;

    if (received_jobs.size() == 0) begin
      fail("descriptors with no job");
      group.delete();
      return;
    end
    j = received_jobs.pop_front();
    if (j.kind == int'(JOB_DROP_FRAGMENT)) begin
      check_job(j, expected_fragment_jobs, expected_fragment_descs);
    end else begin
      check_job(j, expected_context_jobs, expected_context_descs);
    end
    group.delete();
  endtask

  task automatic check_job(job_t j, ref job_t jobs[$], ref descriptor_entry_t descs[$]);
    job_t want;

    jobs_checked++;
    if (jobs.size() == 0) begin
      fail($sformatf("unexpected job kind %0d key %h length %0d", j.kind, j.key, j.length));
      return;
    end
    want = jobs.pop_front();
    if (j.kind != want.kind || j.key != want.key || j.length != want.length || j.head_cell != want.head_cell
        || j.tos != want.tos || j.ttl != want.ttl)
      fail($sformatf("job kind %0d key %h length %0d head %0d tos %0d ttl %0d, expected kind %0d key %h length %0d head %0d tos %0d ttl %0d",
                     j.kind, j.key, j.length, j.head_cell, j.tos, j.ttl,
                     want.kind, want.key, want.length, want.head_cell, want.tos, want.ttl));
    if (group.size() != want.descriptors)
      fail($sformatf("job key %h has %0d descriptors, expected %0d", j.key, group.size(), want.descriptors));
    for (int i = 0; i < want.descriptors; i++) begin
      descriptor_entry_t w;

      w = descs.pop_front();
      if (i < group.size()) begin
        descs_checked++;
        if (group[i].offset != w.offset || group[i].length != w.length || group[i].first_cell != w.first_cell)
          fail($sformatf("job key %h descriptor %0d is offset %0d length %0d cell %0d, expected %0d %0d %0d",
                         j.key, i, group[i].offset, group[i].length, group[i].first_cell, w.offset, w.length, w.first_cell));
      end
    end
  endtask

  // Stimulus helpers
  function automatic fragment_t make_fragment(int n, int set, int offset, int length, bit mf);
    fragment_t f;

    f.set = set;
    f.key = make_key(n);
    f.offset = offset;
    f.length = length;
    f.mf = mf;
    f.bad = 1'b0;
    f.first_cell = next_cell;
    f.tos = next_cell % 256;
    f.ttl = (next_cell * 7 + 3) % 256;
    next_cell = (next_cell + 1) % 1024;
    return f;
  endfunction

  task automatic send(fragment_t f);
    to_send.push_back(f);
  endtask

  function automatic descriptor_entry_t entry_of(fragment_t f);
    descriptor_entry_t d;

    d.offset = f.offset;
    d.length = f.length;
    d.first_cell = f.first_cell;
    d.last = 1'b0;
    return d;
  endfunction

  // A context job; chain lists the fragments in offset order
  task automatic expect_context_job(int kind, int n, int length, fragment_t chain[$]);
    job_t j;

    j.kind = kind;
    j.key = make_job_key(n);
    j.length = length;
    j.head_cell = chain[0].first_cell;
    j.tos = chain[0].tos;
    j.ttl = chain[0].ttl;
    j.descriptors = chain.size();
    expected_context_jobs.push_back(j);
    foreach (chain[i])
      expected_context_descs.push_back(entry_of(chain[i]));
  endtask

  task automatic expect_fragment_job(fragment_t f);
    job_t j;

    j.kind = int'(JOB_DROP_FRAGMENT);
    j.key = '0;
    j.length = f.length;
    j.head_cell = f.first_cell;
    j.tos = 0;
    j.ttl = 0;
    j.descriptors = 1;
    expected_fragment_jobs.push_back(j);
    expected_fragment_descs.push_back(entry_of(f));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait until everything sent has been answered, then compare
  task automatic settle(string name, int contexts);
    int start;

    start = cycle;
    last_activity = cycle;
    while (to_send.size() != 0 || cycle - last_activity < QUIET_CYCLES) begin
      @(negedge clk);
      if (cycle - start > SETTLE_LIMIT) begin
        fail($sformatf("%s does not settle", name));
        break;
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (seen_drops[c] != expected_drops[c])
        fail($sformatf("%s: %0d drops of code %0d, expected %0d", name, seen_drops[c], c, expected_drops[c]));
    end
    if (expected_context_jobs.size() != 0 || expected_fragment_jobs.size() != 0)
      fail($sformatf("%s: %0d context jobs and %0d fragment jobs missing", name,
                     expected_context_jobs.size(), expected_fragment_jobs.size()));
    if (received_jobs.size() != 0 || group.size() != 0)
      fail($sformatf("%s: a job without its descriptors", name));
    if (int'(contexts_used) != contexts)
      fail($sformatf("%s: %0d contexts used, expected %0d", name, contexts_used, contexts));
    $display("case %-24s done at cycle %0d, errors so far %0d", name, cycle, errors);
  endtask

  // Cases
  task automatic case_in_order();
    fragment_t a;
    fragment_t b;
    fragment_t c;

    a = make_fragment(1, 1, 0, 1480, 1'b1);
    b = make_fragment(1, 1, 185, 1480, 1'b1);
    c = make_fragment(1, 1, 370, 100, 1'b0);
    send(a);
    send(b);
    send(c);
    expect_context_job(0, 1, 3060, '{a, b, c});
    settle("in_order", 0);
  endtask

  task automatic case_out_of_order();
    fragment_t a;
    fragment_t b;
    fragment_t c;
    fragment_t d;
    fragment_t e;
    fragment_t f;

    a = make_fragment(2, 2, 0, 1480, 1'b1);
    b = make_fragment(2, 2, 185, 1480, 1'b1);
    c = make_fragment(2, 2, 370, 1, 1'b0);
    send(c);
    send(b);
    send(a);
    expect_context_job(0, 2, 2961, '{a, b, c});

    d = make_fragment(3, 3, 0, 1480, 1'b1);
    e = make_fragment(3, 3, 185, 1480, 1'b1);
    f = make_fragment(3, 3, 370, 1480, 1'b0);
    send(e);
    send(d);
    send(f);
    expect_context_job(0, 3, 4440, '{d, e, f});
    settle("out_of_order", 0);
  endtask

  task automatic case_duplicate();
    fragment_t a;
    fragment_t copy;
    fragment_t b;

    a = make_fragment(4, 4, 0, 1480, 1'b1);
    copy = make_fragment(4, 4, 0, 1480, 1'b1);
    b = make_fragment(4, 4, 185, 200, 1'b0);
    send(a);
    send(copy);
    send(b);
    expected_drops[DROP_OVERLAP]++;
    expect_fragment_job(copy);
    expect_context_job(0, 4, 1680, '{a, b});
    settle("duplicate", 0);
  endtask

  task automatic case_table_full();
    fragment_t first[4];
    fragment_t last[4];
    fragment_t fifth;

    for (int k = 0; k < 4; k++) begin
      first[k] = make_fragment(10 + k, 5, 0, 8, 1'b1);
      send(first[k]);
    end
    fifth = make_fragment(14, 5, 0, 8, 1'b1);
    send(fifth);
    expected_drops[DROP_TABLE_FULL]++;
    expect_fragment_job(fifth);
    for (int k = 0; k < 4; k++) begin
      last[k] = make_fragment(10 + k, 5, 1, 5, 1'b0);
      send(last[k]);
      expect_context_job(0, 10 + k, 13, '{first[k], last[k]});
    end
    settle("table_full", 0);
  endtask

  task automatic case_too_many_holes();
    fragment_t p1;
    fragment_t p3;
    fragment_t p5;
    fragment_t p7;

    p1 = make_fragment(20, 10, 1, 8, 1'b1);
    p3 = make_fragment(20, 10, 3, 8, 1'b1);
    p5 = make_fragment(20, 10, 5, 8, 1'b1);
    p7 = make_fragment(20, 10, 7, 8, 1'b1);
    send(p1);
    send(p3);
    send(p5);
    send(p7);
    expected_drops[DROP_TOO_MANY_HOLES]++;
    expect_context_job(1, 20, 0, '{p1, p3, p5});
    expect_fragment_job(p7);
    settle("too_many_holes", 0);
  endtask

  task automatic case_full_hole_list();
    fragment_t p[8];

    p[1] = make_fragment(21, 11, 1, 8, 1'b1);
    p[3] = make_fragment(21, 11, 3, 8, 1'b1);
    p[5] = make_fragment(21, 11, 5, 8, 1'b1);
    p[7] = make_fragment(21, 11, 10, 16, 1'b0);
    p[0] = make_fragment(21, 11, 0, 8, 1'b1);
    p[2] = make_fragment(21, 11, 2, 8, 1'b1);
    p[4] = make_fragment(21, 11, 4, 8, 1'b1);
    p[6] = make_fragment(21, 11, 6, 32, 1'b1);
    send(p[1]);
    send(p[3]);
    send(p[5]);
    send(p[7]);
    send(p[0]);
    send(p[2]);
    send(p[4]);
    send(p[6]);
    expect_context_job(0, 21, 96, '{p[0], p[1], p[2], p[3], p[4], p[5], p[6], p[7]});
    settle("last_in_full_hole_list", 0);
  endtask

  task automatic case_false_last();
    fragment_t a;
    fragment_t c;
    fragment_t fake;
    fragment_t b;
    fragment_t late;
    fragment_t early;
    fragment_t d;
    fragment_t e;
    fragment_t middle;
    fragment_t inner;
    fragment_t g;
    fragment_t h;
    fragment_t tail;

    a = make_fragment(30, 12, 0, 1480, 1'b1);
    c = make_fragment(30, 12, 370, 1480, 1'b0);
    fake = make_fragment(30, 12, 185, 1480, 1'b0);
    b = make_fragment(30, 12, 185, 1480, 1'b1);
    send(a);
    send(c);
    send(fake);
    send(b);
    expected_drops[DROP_OVERLAP]++;
    expect_fragment_job(fake);
    expect_context_job(0, 30, 4440, '{a, b, c});

    late = make_fragment(31, 13, 370, 1480, 1'b0);
    early = make_fragment(31, 13, 185, 1480, 1'b0);
    d = make_fragment(31, 13, 0, 1480, 1'b1);
    e = make_fragment(31, 13, 185, 1480, 1'b1);
    send(late);
    send(early);
    send(d);
    send(e);
    expected_drops[DROP_OVERLAP]++;
    expect_fragment_job(early);
    expect_context_job(0, 31, 4440, '{d, e, late});

    // A fragment with MF clear in a hole that is not the final one
    middle = make_fragment(32, 14, 370, 1480, 1'b1);
    inner = make_fragment(32, 14, 185, 1480, 1'b0);
    g = make_fragment(32, 14, 0, 1480, 1'b1);
    h = make_fragment(32, 14, 185, 1480, 1'b1);
    tail = make_fragment(32, 14, 555, 8, 1'b0);
    send(middle);
    send(inner);
    send(g);
    send(h);
    send(tail);
    expected_drops[DROP_OVERLAP]++;
    expect_fragment_job(inner);
    expect_context_job(0, 32, 4448, '{g, h, middle, tail});
    settle("false_last", 0);
  endtask

  task automatic case_bad_frame();
    fragment_t bad;
    fragment_t a;
    fragment_t b;

    bad = make_fragment(40, 14, 0, 700, 1'b1);
    bad.bad = 1'b1;
    a = make_fragment(40, 14, 0, 1480, 1'b1);
    b = make_fragment(40, 14, 185, 16, 1'b0);
    send(bad);
    send(a);
    send(b);
    expect_fragment_job(bad);
    expect_context_job(0, 40, 1496, '{a, b});
    settle("bad_frame", 0);
  endtask

  // The walker holds back every job credit, so the aged context stays queued
  // in its way while the scanner passes its set many times.
  task automatic case_aging();
    fragment_t bad[4];
    fragment_t old;
    fragment_t fresh;

    age_limit = 8'd3;
    age_now = 8'd0;
    walker_stall = 1'b1;
    for (int k = 0; k < 4; k++) begin
      bad[k] = make_fragment(50, 20, 0, 64, 1'b1);
      bad[k].bad = 1'b1;
      send(bad[k]);
      expect_fragment_job(bad[k]);
    end
    old = make_fragment(51, 21, 0, 1480, 1'b1);
    send(old);
    wait_cycles(100);
    age_now = 8'd2;
    wait_cycles(200);
    if (seen_drops[DROP_AGED] != 0)
      fail("context aged within its limit");
    age_now = 8'd9;
    wait_cycles(1000);
    expected_drops[DROP_AGED]++;
    expect_context_job(1, 51, 0, '{old});

    // A fragment of the aged datagram makes a new context beside the queued one
    fresh = make_fragment(51, 21, 185, 24, 1'b0);
    send(fresh);
    wait_cycles(100);
    if (int'(contexts_used) != 2)
      fail($sformatf("%0d contexts used beside a queued one, expected 2", contexts_used));
    walker_stall = 1'b0;
    age_now = 8'd20;
    expected_drops[DROP_AGED]++;
    expect_context_job(1, 51, 1504, '{fresh});
    settle("aging", 0);
    age_limit = 8'd255;
    age_now = 8'd0;
  endtask

  // With the walker stalled, fragment drops fill the drop queue, fragments
  // stop issuing and the fragment queue holds the rest until the walker
  // takes jobs again
  task automatic case_drop_queue_full();
    fragment_t bad[16];

    walker_stall = 1'b1;
    for (int k = 0; k < 16; k++) begin
      bad[k] = make_fragment(70, 40 + k, 0, 64, 1'b1);
      bad[k].bad = 1'b1;
      send(bad[k]);
      expect_fragment_job(bad[k]);
    end
    wait_cycles(400);
    if (to_send.size() == 0)
      fail("fragment credits kept coming with the drop queue full");
    walker_stall = 1'b0;
    settle("drop_queue_full", 0);
  endtask

  // One datagram takes every descriptor, in all four quarters in turn. The
  // last two fragments come swapped, so unit 1,022 gets descriptor 1023 and
  // is linked in the middle of the chain, ahead of unit 1,023.
  task automatic case_no_descriptor();
    fragment_t chain[$];
    fragment_t extra;
    fragment_t before_last;
    fragment_t last;

    for (int k = 0; k < DESCS - 2; k++) begin
      fragment_t f;

      f = make_fragment(60, 30, k, 8, 1'b1);
      chain.push_back(f);
      send(f);
    end
    last = make_fragment(60, 30, DESCS - 1, 8, 1'b1);
    before_last = make_fragment(60, 30, DESCS - 2, 8, 1'b1);
    send(last);
    send(before_last);
    chain.push_back(before_last);
    chain.push_back(last);
    extra = make_fragment(60, 30, DESCS, 8, 1'b1);
    send(extra);
    expected_drops[DROP_NO_RESOURCE]++;
    expect_fragment_job(extra);
    settle("no_descriptor", 1);

    age_limit = 8'd3;
    age_now = 8'd9;
    expected_drops[DROP_AGED]++;
    expect_context_job(1, 60, 0, chain);
    settle("no_descriptor_aged", 0);
    age_limit = 8'd255;
    age_now = 8'd0;
  endtask

  // Two-fragment datagrams offered back to back, in both orders. The age
  // counter steps every cycle, so a context is at most 3 steps old when the
  // scanner sees it and never ages, but a stamp read from the SRAM under a
  // write in flight would be 5 steps old. As the scanner laps the sets, it
  // passes the set of the fragment before it about once every 512 cycles.
  task automatic case_stream();
    real mean;

    age_limit = 8'd4;
    age_every_cycle = 1'b1;
    record_accepts = 1'b1;
    for (int n = 0; n < STREAM_DATAGRAMS; n++) begin
      fragment_t a;
      fragment_t b;

      a = make_fragment(1000 + n, n % SETS, 0, 128, 1'b1);
      b = make_fragment(1000 + n, n % SETS, 16, 100, 1'b0);
      if (n % 2 == 0) begin
        send(a);
        send(b);
      end else begin
        send(b);
        send(a);
      end
      expect_context_job(0, 1000 + n, 228, '{a, b});
    end
    settle("stream", 0);
    record_accepts = 1'b0;
    age_every_cycle = 1'b0;
    age_limit = 8'd255;
    mean = real'(accepted_cycles[accepted_cycles.size() - 1] - accepted_cycles[0]) / real'(accepted_cycles.size() - 1);
    $display("FIGURE fragment_cycles %0.3f over %0d fragments", mean, accepted_cycles.size());
    if (mean > 4.0)
      fail("fragments slower than one every 4 cycles");
  endtask

  initial begin
    int edges;

    // Reset and initialization
    wait_cycles(5);
    rst_n = 1'b1;
    edges = -1;
    while (!init_done) begin
      @(posedge clk);
      edges++;
      @(negedge clk);
      if (edges > 200)
        break;
    end
    if (edges != INIT_DONE_EDGE)
      fail($sformatf("init_done high from edge %0d, expected %0d", edges, INIT_DONE_EDGE));
    if (frag_credit || job_valid || desc_valid || drop_valid)
      fail("output active during initialization");

    case_in_order();
    case_out_of_order();
    case_duplicate();
    case_table_full();
    case_too_many_holes();
    case_full_hole_list();
    case_false_last();
    case_bad_frame();
    case_aging();
    case_drop_queue_full();
    case_no_descriptor();
    case_stream();

    $display("jobs checked %0d, descriptors checked %0d, fragments sent %0d", jobs_checked, descs_checked, sent);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
