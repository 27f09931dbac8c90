--- a/tb/unit/reasm_ctx_tb.sv
+++ b/tb/unit/reasm_ctx_tb.sv
@@ -10,6 +10,9 @@
   localparam int SETTLE_LIMIT = 20000;
   localparam int STREAM_DATAGRAMS = 700;
 
+  // Code 7 is the package's spare code
+  localparam logic [2:0] DROP_OVERLAP_DATAGRAM = DROP_SPARE;
+
   typedef struct {
     int               set;
     logic [KEY_W-1:0] key;
@@ -439,10 +442,20 @@
     send(a);
     send(copy);
     send(b);
-    expected_drops[DROP_OVERLAP]++;
+    expected_drops[DROP_OVERLAP_DATAGRAM]++;
     expect_fragment_job(copy);
-    expect_context_job(0, 4, 1680, '{a, b});
-    settle("duplicate", 0);
+    expect_context_job(1, 4, 0, '{a});
+    settle("duplicate", 1);
+
+    // The last fragment found the context queued and opened its own, which
+    // only aging clears
+    age_limit = 8'd3;
+    age_now = 8'd9;
+    expected_drops[DROP_AGED]++;
+    expect_context_job(1, 4, 1680, '{b});
+    settle("duplicate_aged", 0);
+    age_limit = 8'd255;
+    age_now = 8'd0;
   endtask
 
   task automatic case_table_full();
@@ -603,7 +616,7 @@
     wait_cycles(100);
     age_now = 8'd2;
     wait_cycles(200);
-    if (seen_drops[DROP_AGED] != 0)
+    if (seen_drops[DROP_AGED] != expected_drops[DROP_AGED])
       fail("context aged within its limit");
     age_now = 8'd9;
     wait_cycles(1000);
@@ -682,6 +695,262 @@
     age_now = 8'd0;
   endtask
 
+  // Overlap kinds. The first three datagrams get units 0 to 184 and units 370
+  // to 554 with MF clear, which leave the hole 185 to 369, before the
+  // overlapping fragment.
+  task automatic case_overlap_kinds();
+    fragment_t a[3];
+    fragment_t c[3];
+    fragment_t partial;
+    fragment_t last_copy;
+    fragment_t past_end;
+    fragment_t d;
+    fragment_t m;
+    fragment_t b;
+    fragment_t inside_closed;
+
+    for (int k = 0; k < 3; k++) begin
+      a[k] = make_fragment(80 + k, 56 + k, 0, 1480, 1'b1);
+      c[k] = make_fragment(80 + k, 56 + k, 370, 1480, 1'b0);
+      send(a[k]);
+      send(c[k]);
+    end
+
+    // Part in the hole, part on C
+    partial = make_fragment(80, 56, 300, 1480, 1'b1);
+    send(partial);
+    expected_drops[DROP_OVERLAP_DATAGRAM]++;
+    expect_fragment_job(partial);
+    expect_context_job(1, 80, 4440, '{a[0], c[0]});
+
+    // Second copy of the last fragment, ahead of rule 1
+    last_copy = make_fragment(81, 57, 370, 1480, 1'b0);
+    send(last_copy);
+    expected_drops[DROP_OVERLAP_DATAGRAM]++;
+    expect_fragment_job(last_copy);
+    expect_context_job(1, 81, 4440, '{a[1], c[1]});
+
+    // Wholly past the received last fragment
+    past_end = make_fragment(82, 58, 555, 1480, 1'b1);
+    send(past_end);
+    expected_drops[DROP_OVERLAP_DATAGRAM]++;
+    expect_fragment_job(past_end);
+    expect_context_job(1, 82, 4440, '{a[2], c[2]});
+
+    // Over a fragment that closed an inner hole, which left no trace in the
+    // hole list
+    d = make_fragment(83, 59, 0, 1480, 1'b1);
+    m = make_fragment(83, 59, 370, 1480, 1'b1);
+    b = make_fragment(83, 59, 185, 1480, 1'b1);
+    inside_closed = make_fragment(83, 59, 200, 808, 1'b1);
+    send(d);
+    send(m);
+    send(b);
+    send(inside_closed);
+    expected_drops[DROP_OVERLAP_DATAGRAM]++;
+    expect_fragment_job(inside_closed);
+    expect_context_job(1, 83, 0, '{d, b, m});
+    settle("overlap_kinds", 0);
+  endtask
+
+  // In no hole of a record with four holes. The overlap rule comes first, so
+  // the code is 7 and not too_many_holes.
+  task automatic case_overlap_four_holes();
+    fragment_t p1;
+    fragment_t p3;
+    fragment_t p5;
+    fragment_t across;
+
+    p1 = make_fragment(84, 60, 1, 8, 1'b1);
+    p3 = make_fragment(84, 60, 3, 8, 1'b1);
+    p5 = make_fragment(84, 60, 5, 8, 1'b1);
+    across = make_fragment(84, 60, 2, 16, 1'b1);
+    send(p1);
+    send(p3);
+    send(p5);
+    send(across);
+    expected_drops[DROP_OVERLAP_DATAGRAM]++;
+    expect_fragment_job(across);
+    expect_context_job(1, 84, 0, '{p1, p3, p5});
+    settle("overlap_four_holes", 0);
+  endtask
+
+  // Each second copy drops the context that the copy before it opened
+  task automatic case_overlap_four_copies();
+    fragment_t copy[4];
+
+    for (int k = 0; k < 4; k++) begin
+      copy[k] = make_fragment(85, 61, 0, 1480, 1'b1);
+      send(copy[k]);
+    end
+    expected_drops[DROP_OVERLAP_DATAGRAM] += 2;
+    expect_fragment_job(copy[1]);
+    expect_fragment_job(copy[3]);
+    expect_context_job(1, 85, 0, '{copy[0]});
+    expect_context_job(1, 85, 0, '{copy[2]});
+    settle("overlap_four_copies", 0);
+  endtask
+
+  // Only a good fragment that found an open context is tested. Frames that
+  // end short with the key and units of received data leave the datagram
+  // open, and so does a fifth key, whose empty record holds no hole.
+  task automatic case_overlap_gating();
+    fragment_t a;
+    fragment_t c;
+    fragment_t b;
+    fragment_t short_copy;
+    fragment_t short_wide;
+    fragment_t first[4];
+    fragment_t last[4];
+    fragment_t fifth;
+
+    a = make_fragment(86, 62, 0, 1480, 1'b1);
+    c = make_fragment(86, 62, 370, 1480, 1'b0);
+    b = make_fragment(86, 62, 185, 1480, 1'b1);
+    short_copy = make_fragment(86, 62, 0, 1480, 1'b1);
+    short_copy.bad = 1'b1;
+    short_wide = make_fragment(86, 62, 300, 1480, 1'b1);
+    short_wide.bad = 1'b1;
+    send(a);
+    send(c);
+    send(short_copy);
+    send(short_wide);
+    send(b);
+    expect_fragment_job(short_copy);
+    expect_fragment_job(short_wide);
+    expect_context_job(0, 86, 4440, '{a, b, c});
+
+    for (int k = 0; k < 4; k++) begin
+      first[k] = make_fragment(87 + k, 63, 0, 8, 1'b1);
+      send(first[k]);
+    end
+    fifth = make_fragment(91, 63, 0, 8, 1'b1);
+    send(fifth);
+    expected_drops[DROP_TABLE_FULL]++;
+    expect_fragment_job(fifth);
+    for (int k = 0; k < 4; k++) begin
+      last[k] = make_fragment(87 + k, 63, 1, 5, 1'b0);
+      send(last[k]);
+      expect_context_job(0, 87 + k, 13, '{first[k], last[k]});
+    end
+    settle("overlap_gating", 0);
+  endtask
+
+  // With every job credit held, the dropped context stays queued in its
+  // way. A third copy skips it and opens a new context, which completes.
+  task automatic case_overlap_queued();
+    fragment_t bad[4];
+    fragment_t a;
+    fragment_t copy;
+    fragment_t again;
+    fragment_t b;
+    fragment_t c;
+
+    walker_stall = 1'b1;
+    for (int k = 0; k < 4; k++) begin
+      bad[k] = make_fragment(92, 48, 0, 64, 1'b1);
+      bad[k].bad = 1'b1;
+      send(bad[k]);
+      expect_fragment_job(bad[k]);
+    end
+    a = make_fragment(93, 49, 0, 1480, 1'b1);
+    copy = make_fragment(93, 49, 0, 1480, 1'b1);
+    again = make_fragment(93, 49, 0, 1480, 1'b1);
+    c = make_fragment(93, 49, 370, 1480, 1'b0);
+    b = make_fragment(93, 49, 185, 1480, 1'b1);
+    send(a);
+    send(copy);
+    send(again);
+    send(c);
+    send(b);
+    wait_cycles(300);
+    if (seen_drops[DROP_OVERLAP_DATAGRAM] != expected_drops[DROP_OVERLAP_DATAGRAM] + 1)
+      fail("overlap_queued: the copy did not drop its datagram");
+    if (int'(contexts_used) != 2)
+      fail($sformatf("overlap_queued: %0d contexts used beside a queued one, expected 2", contexts_used));
+    expected_drops[DROP_OVERLAP_DATAGRAM]++;
+    expect_fragment_job(copy);
+    expect_context_job(1, 93, 0, '{a});
+    expect_context_job(0, 93, 4440, '{again, b, c});
+    walker_stall = 1'b0;
+    settle("overlap_queued", 0);
+  endtask
+
+  // Drop queue full with the walker held. The copy drops the datagram right
+  // behind the first fragment, and frames that end short fill the drop
+  // queue. The last fragment then opens a context of its own, which ages.
+  task automatic case_overlap_drop_queue_full();
+    fragment_t bad[16];
+    fragment_t a;
+    fragment_t copy;
+    fragment_t last;
+
+    walker_stall = 1'b1;
+    for (int k = 0; k < 4; k++) begin
+      bad[k] = make_fragment(94, 50, 0, 64, 1'b1);
+      bad[k].bad = 1'b1;
+      send(bad[k]);
+      expect_fragment_job(bad[k]);
+    end
+    a = make_fragment(95, 51, 0, 1480, 1'b1);
+    copy = make_fragment(95, 51, 0, 1480, 1'b1);
+    send(a);
+    send(copy);
+    expect_fragment_job(copy);
+    for (int k = 4; k < 16; k++) begin
+      bad[k] = make_fragment(94, 50, 0, 64, 1'b1);
+      bad[k].bad = 1'b1;
+      send(bad[k]);
+      expect_fragment_job(bad[k]);
+    end
+    last = make_fragment(95, 51, 185, 1480, 1'b0);
+    send(last);
+    wait_cycles(400);
+    if (to_send.size() == 0)
+      fail("overlap_drop_queue_full: fragment credits kept coming with the drop queue full");
+    if (seen_drops[DROP_OVERLAP_DATAGRAM] != expected_drops[DROP_OVERLAP_DATAGRAM] + 1)
+      fail("overlap_drop_queue_full: the copy did not drop its datagram");
+    expected_drops[DROP_OVERLAP_DATAGRAM]++;
+    expect_context_job(1, 95, 0, '{a});
+    walker_stall = 1'b0;
+    settle("overlap_drop_queue_full", 1);
+
+    age_limit = 8'd3;
+    age_now = 8'd9;
+    expected_drops[DROP_AGED]++;
+    expect_context_job(1, 95, 2960, '{last});
+    settle("overlap_drop_queue_aged", 0);
+    age_limit = 8'd255;
+    age_now = 8'd0;
+  endtask
+
+  // Every descriptor is in one chain, so the fragment after it is refused
+  // as no_resource. An overlap needs no descriptor and still drops the
+  // datagram.
+  task automatic case_overlap_no_descriptor();
+    fragment_t chain[$];
+    fragment_t extra;
+    fragment_t copy;
+
+    for (int k = 0; k < DESCS; k++) begin
+      fragment_t f;
+
+      f = make_fragment(96, 52, k, 8, 1'b1);
+      chain.push_back(f);
+      send(f);
+    end
+    extra = make_fragment(96, 52, DESCS, 8, 1'b1);
+    copy = make_fragment(96, 52, 5, 8, 1'b1);
+    send(extra);
+    send(copy);
+    expected_drops[DROP_NO_RESOURCE]++;
+    expected_drops[DROP_OVERLAP_DATAGRAM]++;
+    expect_fragment_job(extra);
+    expect_fragment_job(copy);
+    expect_context_job(1, 96, 0, chain);
+    settle("overlap_no_descriptor", 0);
+  endtask
+
   // Two-fragment datagrams offered back to back, in both orders. The age
   // counter steps every cycle, so a context is at most 3 steps old when the
   // scanner sees it and never ages, but a stamp read from the SRAM under a
@@ -748,6 +1017,13 @@
     case_aging();
     case_drop_queue_full();
     case_no_descriptor();
+    case_overlap_kinds();
+    case_overlap_four_holes();
+    case_overlap_four_copies();
+    case_overlap_gating();
+    case_overlap_queued();
+    case_overlap_drop_queue_full();
+    case_overlap_no_descriptor();
     case_stream();
 
     $display("jobs checked %0d, descriptors checked %0d, fragments sent %0d", jobs_checked, descs_checked, sent);
