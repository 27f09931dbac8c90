--- a/tb/reasm_ref_pkg.sv
+++ b/tb/reasm_ref_pkg.sv
@@ -33,6 +33,7 @@
   localparam logic [2:0] DROP_TOO_MANY_HOLES = 3'd4;
   localparam logic [2:0] DROP_AGED = 3'd5;
   localparam logic [2:0] DROP_NO_SESSION = 3'd6;
+  localparam logic [2:0] DROP_OVERLAP_DATAGRAM = 3'd7;
 
   localparam int MAX_DATAGRAM = 16383;
   localparam int CELL_BYTES = 64;
@@ -153,6 +154,7 @@
     int cells[BANKS];
     int cell_count;
     bit has_descriptor;
+    int quarter = -1;
     longint cycle;
   endclass
 
@@ -222,6 +224,14 @@
     // Cycles by which the block's merge of a fragment may trail or lead its acceptance
     int age_margin;
 
+    // Overlap rule of the ECO build: a fragment in no hole of its open context drops the datagram
+    bit overlap_drops_datagram;
+
+    // An overlap that meets the aging of its context inside the aging window is allowed, and the bench reads back
+    // which of the two came first
+    bit overlap_races_aging;
+    int open_races;
+
     reasm_session_table sessions;
 
     reasm_ref_context sets[SETS][$];
@@ -244,6 +254,11 @@
     int held_descriptors;
     int pending_descriptors;
     int stored;
+
+    // Descriptors by quarter, known until a choice of quarter is left open
+    int held_quarter[BANKS];
+    int pending_quarter[BANKS];
+    bit quarters_known;
     bit rotation_known;
     int completed_count;
     int completed_since_reset;
@@ -274,7 +289,10 @@
       for (int b = 0; b < BANKS; b++) begin
         held_cells[b] = 0;
         pending_cells[b] = 0;
+        held_quarter[b] = 0;
+        pending_quarter[b] = 0;
       end
+      quarters_known = 1'b1;
       held_floor = 0;
       all_ceiling = 0;
       held_descriptors = 0;
@@ -282,6 +300,7 @@
       stored = 0;
       rotation_known = 1'b1;
       completed_since_reset = 0;
+      open_races = 0;
     endfunction
 
     function void note_drop(logic [2:0] code, string reason);
@@ -309,6 +328,8 @@
       all_ceiling += (fragment.cell_count + BANKS - 1) / BANKS;
       held_descriptors++;
       fragment.has_descriptor = 1'b1;
+      if (fragment.quarter >= 0)
+        held_quarter[fragment.quarter]++;
     endfunction
 
     // A held fragment moves to the walker
@@ -320,6 +341,10 @@
       held_floor -= fragment.cell_count / BANKS;
       held_descriptors--;
       pending_descriptors++;
+      if (fragment.quarter >= 0) begin
+        held_quarter[fragment.quarter]--;
+        pending_quarter[fragment.quarter]++;
+      end
     endfunction
 
     function void pend(reasm_ref_fragment fragment);
@@ -360,8 +385,11 @@
         for (int b = 0; b < BANKS; b++)
           pending_cells[b] -= fragment.cells[b];
         all_ceiling -= (fragment.cell_count + BANKS - 1) / BANKS;
-        if (fragment.has_descriptor)
+        if (fragment.has_descriptor) begin
           pending_descriptors--;
+          if (fragment.quarter >= 0)
+            pending_quarter[fragment.quarter]--;
+        end
       end
       if (job.owner != null) begin
         int set;
@@ -395,6 +423,7 @@
       if (held_descriptors == 0) begin
         rotation_known = 1'b1;
         stored = 0;
+        quarters_known = 1'b1;
       end
     endfunction
 
@@ -526,6 +555,26 @@
       return ROOM_UNKNOWN;
     endfunction
 
+    // Quarters P+1, P+2 and P+3 after the predecessor's quarter P, or 0 to 3 without a predecessor.
+    // A quarter that may hold a descriptor on its way back leaves the choice open.
+    function room_t quarter_room(bit has_pred, int pred_quarter, output int quarter);
+      bit unsure;
+      unsure = 1'b0;
+      quarter = -1;
+      for (int k = 0; k < (has_pred ? BANKS - 1 : BANKS); k++) begin
+        int q;
+        q = has_pred ? (pred_quarter + 1 + k) % BANKS : k;
+        if (held_quarter[q] + pending_quarter[q] < DESCS / BANKS) begin
+          if (!unsure)
+            quarter = q;
+          return ROOM_YES;
+        end
+        if (held_quarter[q] < DESCS / BANKS)
+          unsure = 1'b1;
+      end
+      return unsure ? ROOM_UNKNOWN : ROOM_NO;
+    endfunction
+
     // Frame checks of the classifier
 
     function string header_text(bytes_t frame);
@@ -671,6 +720,10 @@
       int holes_after;
       int open_ways;
       bit fresh;
+      bit has_pred;
+      int pred_quarter;
+      int quarter;
+      room_t room;
 
       set = int'(set_hash(key, seed));
       owner = null;
@@ -678,8 +731,6 @@
         if (!sets[set][i].queued && sets[set][i].key == key)
           owner = sets[set][i];
       end
-      if (owner != null && owner.uncertain)
-        problem($sformatf("a fragment of key %h met its context inside the aging window", key));
 
       // A new key takes a free way, and its context is kept only once the fragment has a descriptor
       fresh = owner == null;
@@ -707,17 +758,32 @@
       first = piece.offset;
       last = piece.offset + (piece.length + 7) / 8 - 1;
       hole = -1;
-      if (!piece.mf) begin
-        int final_hole;
-        final_hole = owner.hole_first.size() - 1;
-        if (!owner.last_seen && final_hole >= 0 && owner.hole_last[final_hole] == LAST_UNIT &&
-            owner.hole_first[final_hole] <= first && last <= owner.hole_last[final_hole])
-          hole = final_hole;
-      end else begin
-        foreach (owner.hole_first[i])
-          if (owner.hole_first[i] <= first && last <= owner.hole_last[i])
-            hole = i;
+      foreach (owner.hole_first[i])
+        if (owner.hole_first[i] <= first && last <= owner.hole_last[i])
+          hole = i;
+
+      // Overlap rule of the ECO build, ahead of rule 1
+      if (overlap_drops_datagram && !fresh && hole < 0) begin
+        if (owner.uncertain) begin
+          // The scanner may take the context first, so the counts are left to the bench
+          if (!overlap_races_aging)
+            problem($sformatf("a fragment of key %h met its context inside the aging window", key));
+          open_races++;
+          if (trace)
+            events.push_back($sformatf("overlap or aging, either first: %s", current));
+        end else begin
+          note_drop(DROP_OVERLAP_DATAGRAM, "overlaps received data");
+        end
+        void'(drop_fragment(piece));
+        void'(queue_context(owner));
+        return;
       end
+      if (owner.uncertain)
+        problem($sformatf("a fragment of key %h met its context inside the aging window", key));
+
+      // Rule 1, and rule 2 in the frozen build
+      if (!piece.mf && hole >= 0 && (owner.last_seen || owner.hole_last[hole] != LAST_UNIT))
+        hole = -1;
       if (hole < 0) begin
         note_drop(DROP_OVERLAP, "not inside a hole");
         void'(drop_fragment(piece));
@@ -735,13 +801,31 @@
         void'(queue_context(owner));
         return;
       end
-      if (descriptor_room() != ROOM_YES) begin
-        if (descriptor_room() == ROOM_UNKNOWN)
+
+      // The predecessor is the fragment just before the hole, and a hole at unit 0 has none
+      has_pred = owner.hole_first[hole] > 0;
+      pred_quarter = -1;
+      if (has_pred)
+        foreach (owner.fragments[i])
+          if (owner.fragments[i].offset < piece.offset)
+            pred_quarter = owner.fragments[i].quarter;
+      quarter = -1;
+      if (quarters_known && (!has_pred || pred_quarter >= 0)) begin
+        room = quarter_room(has_pred, pred_quarter, quarter);
+        if (room == ROOM_YES && quarter < 0)
+          quarters_known = 1'b0;
+      end else begin
+        quarters_known = 1'b0;
+        room = descriptor_room();
+      end
+      if (room != ROOM_YES) begin
+        if (room == ROOM_UNKNOWN)
           problem("a descriptor may or may not be free");
         note_drop(DROP_NO_RESOURCE, "no descriptor");
         void'(drop_fragment(piece));
         return;
       end
+      piece.quarter = quarter;
 
       if (fresh)
         sets[set].push_back(owner);
--- a/tb/reasm_tb.sv
+++ b/tb/reasm_tb.sv
@@ -508,6 +508,7 @@
   reasm_session_table sessions;
   reasm_ref_model model;
   reasm_stim_random random;
+  bit eco_build;
   int next_id;
   int unsent_keys[SETS];
   int key_ways;
@@ -842,6 +843,7 @@
   longint out_log_sop[$];
   longint out_log_eop[$];
   int out_log_beats[$];
+  int out_last_bytes;
   int backlog_max;
 
   function automatic string frame_field(int at, int checksum_at);
@@ -949,6 +951,7 @@
     for (int i = 0; i < count; i++)
       out_bytes.push_back(s_out_data[255 - 8*i -: 8]);
     if (s_out_eop) begin
+      out_last_bytes = out_bytes.size();
       check_frame();
       out_frame_open = 1'b0;
     end
@@ -1758,6 +1761,7 @@
     out_frame_beats = 0;
     out_beats = 0;
     out_frames = 0;
+    out_last_bytes = 0;
     backlog_max = 0;
     last_response_cycle = 0;
     outstanding = 0;
@@ -2030,6 +2034,463 @@
         fail($sformatf("the workload dropped %0d fragments or datagrams with code %0d", model.drops[n], n));
   endtask
 
+  // Overlap rule of the ECO build
+
+  longint case_drops[8];
+  longint case_frames;
+
+  function automatic void case_open();
+    for (int n = 0; n < 8; n++)
+      case_drops[n] = model.drops[n];
+    case_frames = out_frames;
+  endfunction
+
+  // The counters are read back and compared with the stated values, apart from the settle against the model.
+  // After a difference the model takes the block's count, so that the next case is judged on its own.
+  task automatic case_counts(string where, int expected[8], int frames);
+    logic [31:0] count;
+    for (int n = 0; n < 8; n++) begin
+      reg_read(REG_DROPS + 12'(4 * n), count);
+      if (longint'(count) != case_drops[n] + longint'(expected[n])) begin
+        fail($sformatf("%s: DROPS_%0d reads %0d, expected %0d", where, n, count, case_drops[n] + expected[n]));
+        model.drops[n] = longint'(count);
+      end
+    end
+    if (out_frames - case_frames != longint'(frames))
+      fail($sformatf("%s: %0d datagrams left, expected %0d", where, out_frames - case_frames, frames));
+  endtask
+
+  task automatic drained(string where);
+    reg_expect(REG_FREE_01, '1, 32'h0100_0100, {where, ": free cells of banks 0 and 1"});
+    reg_expect(REG_FREE_23, '1, 32'h0100_0100, {where, ": free cells of banks 2 and 3"});
+    reg_expect(REG_STATUS, 32'h01FF_0001, 32'h0000_0001, {where, ": contexts in use"});
+  endtask
+
+  task automatic case_close(string where, int expected[8], int frames);
+    settle(where);
+    case_counts(where, expected, frames);
+    drained(where);
+  endtask
+
+  function automatic reasm_stim_piece units(reasm_stim_datagram datagram, int first, int last, bit mf);
+    return datagram.piece(8 * first, 8 * (last - first + 1), mf);
+  endfunction
+
+  // A key alone in its set
+  function automatic reasm_stim_datagram lone_datagram(int length, int size);
+    reasm_stim_datagram datagram;
+    key_ways = 1;
+    datagram = make_datagram(PROTO_UDP, length, FILL_RANDOM, 1'b0);
+    key_ways = WAYS;
+    datagram.split(size);
+    return datagram;
+  endfunction
+
+  // Fragments A, B and C of units 0 to 184, 185 to 369 and 370 to 554, 4,440 bytes in all
+  function automatic reasm_stim_datagram three_datagram();
+    return lone_datagram(3 * MAX_FRAG_BYTES, MAX_FRAG_BYTES);
+  endfunction
+
+  // Seven fragments of units 8k to 8k+7, the last with MF clear
+  function automatic reasm_stim_datagram seven_datagram();
+    return lone_datagram(7 * 64, 64);
+  endfunction
+
+  // Held fragments, then one fragment in no hole, which drops the datagram
+  task automatic overlap_case(string where, int held[$], int first, int last, bit mf);
+    reasm_stim_datagram datagram;
+    datagram = seven_datagram();
+    case_open();
+    send_order(datagram, held);
+    void'(send_piece(datagram, units(datagram, first, last, mf)));
+    case_close(where, '{0, 0, 0, 0, 0, 0, 0, 1}, 0);
+  endtask
+
+  // 1,024 fragments of one cell are held with no drop only when every descriptor is free, and aging then clears them
+  task automatic descriptors_free(string where);
+    reasm_stim_datagram group[$];
+    for (int g = 0; g < 4; g++) begin
+      group.push_back(make_datagram(PROTO_UDP, 2056, FILL_COUNT, 1'b0));
+      group[g].split(8);
+    end
+    case_open();
+    for (int i = 0; i < 256; i++)
+      for (int g = 0; g < 4; g++)
+        void'(send_piece(group[g], group[g].pieces[i]));
+    settle({where, ": 1,024 fragments held"});
+    case_counts({where, ": 1,024 fragments held"}, '{0, 0, 0, 0, 0, 0, 0, 0}, 0);
+    age_out({where, ": 1,024 fragments aged"});
+    case_counts({where, ": 1,024 fragments aged"}, '{0, 0, 0, 0, 0, 4, 0, 0}, 0);
+    drained({where, ": 1,024 fragments aged"});
+  endtask
+
+  // Free descriptors left only in the predecessor's quarter
+  // Units 768 down to 1 have no predecessor and fill quarters 0 to 2. Unit
+  // 770 then takes quarter 3, so unit 771 behind it finds no descriptor while
+  // 255 cells are free. A copy of unit 770 clears the datagram.
+  task automatic quarter_drop();
+    reasm_stim_datagram datagram;
+    datagram = lone_datagram(8 * 800, 8);
+    case_open();
+    for (int i = 768; i >= 1; i--)
+      void'(send_piece(datagram, datagram.pieces[i]));
+    void'(send_piece(datagram, datagram.pieces[770]));
+    void'(send_piece(datagram, datagram.pieces[771]));
+    settle("no descriptor outside the predecessor's quarter");
+    case_counts("no descriptor outside the predecessor's quarter", '{0, 0, 0, 1, 0, 0, 0, 0}, 0);
+    void'(send_piece(datagram, datagram.pieces[770]));
+    case_close("copy after a drop for lack of a descriptor", '{0, 0, 0, 1, 0, 0, 0, 1}, 0);
+  endtask
+
+  // Contexts left open by a drop for an overlap are aged out
+  task automatic age_out(string where);
+    logic [31:0] tick_before;
+    logic [7:0] limit_before;
+    int waited;
+    if (model.open_contexts() == 0)
+      return;
+    tick_before = model.age_tick;
+    limit_before = model.age_limit;
+    set_aging(32, 2);
+    waited = 0;
+    while (model.open_contexts() > 0 && waited < 3000) begin
+      cycles(16);
+      waited += 16;
+    end
+    settle(where);
+    set_aging(tick_before, limit_before);
+  endtask
+
+  task automatic overlap_cases();
+    reasm_stim_datagram datagram;
+    reasm_stim_piece piece;
+    set_aging(64, 3);
+
+    // Every kind of overlap beside the first, an inner and the final hole
+    // Units 8 to 15, 24 to 31 and 40 to 47 leave four holes, the most a
+    // context holds.
+    overlap_case("partial overlap, first hole", '{1, 3, 5}, 4, 11, 1'b1);
+    overlap_case("partial overlap, inner hole", '{1, 3, 5}, 20, 27, 1'b1);
+    overlap_case("partial overlap, final hole", '{1, 3, 5}, 44, 51, 1'b1);
+    overlap_case("duplicate after the first hole", '{1, 3, 5}, 8, 15, 1'b1);
+    overlap_case("duplicate between inner holes", '{1, 3, 5}, 24, 31, 1'b1);
+    overlap_case("duplicate before the final hole", '{1, 3, 5}, 40, 47, 1'b1);
+    overlap_case("over a closed first hole", '{1, 3, 5, 0}, 2, 5, 1'b1);
+    overlap_case("over a closed inner hole", '{1, 3, 5, 2}, 18, 21, 1'b1);
+    overlap_case("over a closed final hole", '{1, 3, 5, 6}, 50, 53, 1'b1);
+    overlap_case("copy of the last fragment, first hole open", '{1, 2, 3, 4, 5, 6}, 48, 55, 1'b0);
+    overlap_case("copy of the last fragment, inner hole open", '{0, 1, 3, 4, 5, 6}, 48, 55, 1'b0);
+    overlap_case("copy of the last fragment, final hole open", '{0, 1, 2, 3, 4, 6}, 48, 55, 1'b0);
+    overlap_case("past the end, first hole open", '{1, 2, 3, 4, 5, 6}, 56, 63, 1'b1);
+    overlap_case("across the end, inner hole open", '{0, 1, 3, 4, 5, 6}, 52, 59, 1'b1);
+    overlap_case("last fragment past the end, final hole open", '{0, 1, 2, 3, 4, 6}, 60, 67, 1'b0);
+
+    // False last fragments in every hole stay fragment drops
+    // The one in the first hole starts at unit 2, because MF clear at
+    // offset 0 is an unfragmented packet and malformed.
+    datagram = seven_datagram();
+    case_open();
+    send_order(datagram, '{1, 3, 5});
+    void'(send_piece(datagram, units(datagram, 2, 7, 1'b0)));
+    void'(send_piece(datagram, units(datagram, 16, 23, 1'b0)));
+    void'(send_piece(datagram, datagram.pieces[6]));
+    void'(send_piece(datagram, units(datagram, 32, 39, 1'b0)));
+    send_order(datagram, '{0, 2, 4});
+    case_close("false last fragments in every hole", '{0, 3, 0, 0, 0, 0, 0, 0}, 1);
+
+    // Cases of the specification, with A, B and C of three_datagram
+    datagram = three_datagram();
+    case_open();
+    send_order(datagram, '{0, 2});
+    void'(send_piece(datagram, units(datagram, 300, 484, 1'b1)));
+    case_close("partial overlap", '{0, 0, 0, 0, 0, 0, 0, 1}, 0);
+
+    datagram = three_datagram();
+    case_open();
+    send_order(datagram, '{0, 0});
+    case_close("exact duplicate, at the copy", '{0, 0, 0, 0, 0, 0, 0, 1}, 0);
+    void'(send_piece(datagram, units(datagram, 185, 369, 1'b0)));
+    wait_aged(case_drops[DROP_AGED] + 1, 3000);
+    case_close("exact duplicate", '{0, 0, 0, 0, 0, 1, 0, 1}, 0);
+
+    // With aging stopped the context that the last fragment opens stays
+    set_aging(64, 8'd255);
+    datagram = three_datagram();
+    case_open();
+    send_order(datagram, '{0, 0});
+    void'(send_piece(datagram, units(datagram, 185, 369, 1'b0)));
+    settle("exact duplicate with AGE_LIMIT 255");
+    case_counts("exact duplicate with AGE_LIMIT 255", '{0, 0, 0, 0, 0, 0, 0, 1}, 0);
+    reg_expect(REG_STATUS, 32'h01FF_0001, 32'h0001_0001, "exact duplicate with AGE_LIMIT 255: contexts in use");
+    set_aging(64, 3);
+    wait_aged(case_drops[DROP_AGED] + 1, 3000);
+    case_close("exact duplicate with AGE_LIMIT 255, aged", '{0, 0, 0, 0, 0, 1, 0, 1}, 0);
+
+    datagram = three_datagram();
+    case_open();
+    void'(send_piece(datagram, datagram.pieces[0]));
+    void'(send_piece(datagram, units(datagram, 370, 554, 1'b1)));
+    void'(send_piece(datagram, datagram.pieces[1]));
+    void'(send_piece(datagram, units(datagram, 200, 300, 1'b1)));
+    case_close("overlap after a closed inner hole", '{0, 0, 0, 0, 0, 0, 0, 1}, 0);
+
+    datagram = three_datagram();
+    case_open();
+    send_order(datagram, '{0, 2, 2});
+    case_close("copy of the last fragment", '{0, 0, 0, 0, 0, 0, 0, 1}, 0);
+
+    datagram = three_datagram();
+    case_open();
+    send_order(datagram, '{0, 2});
+    void'(send_piece(datagram, units(datagram, 555, 739, 1'b1)));
+    case_close("data past the end", '{0, 0, 0, 0, 0, 0, 0, 1}, 0);
+
+    datagram = three_datagram();
+    case_open();
+    send_order(datagram, '{0, 2});
+    void'(send_piece(datagram, units(datagram, 185, 369, 1'b0)));
+    void'(send_piece(datagram, datagram.pieces[1]));
+    case_close("false last fragment in a hole", '{0, 1, 0, 0, 0, 0, 0, 0}, 1);
+    if (out_last_bytes != 40 + 3 * MAX_FRAG_BYTES)
+      fail($sformatf("false last fragment in a hole: the datagram left with %0d bytes of payload, expected %0d",
+                     out_last_bytes - 40, 3 * MAX_FRAG_BYTES));
+
+    datagram = three_datagram();
+    case_open();
+    send_order(datagram, '{0, 0, 0, 0});
+    case_close("four copies", '{0, 0, 0, 0, 0, 0, 0, 2}, 0);
+
+    // Fragments that the overlap rule must not see
+    // A copy that ends short, a copy with a bad header checksum and a copy
+    // after the datagram completed leave the datagram as it is.
+    datagram = three_datagram();
+    case_open();
+    void'(send_piece(datagram, datagram.pieces[0]));
+    piece = units(datagram, 0, 184, 1'b1);
+    piece.cut = 20 + 700;
+    send_raw(datagram, piece);
+    piece = units(datagram, 0, 184, 1'b1);
+    piece.bad_checksum = 1'b1;
+    send_raw(datagram, piece);
+    send_order(datagram, '{1, 2});
+    case_close("copies ending short and malformed", '{2, 0, 0, 0, 0, 0, 0, 0}, 1);
+
+    datagram = three_datagram();
+    case_open();
+    send_order(datagram, '{0, 1, 2, 0});
+    wait_aged(case_drops[DROP_AGED] + 1, 3000);
+    case_close("copy after completion", '{0, 0, 0, 0, 0, 1, 0, 0}, 1);
+
+    set_aging(AGE_TICK_RESET, AGE_LIMIT_RESET);
+    descriptors_free("overlap cases");
+  endtask
+
+  // Drop queue full behind a held egress, in the form of the ECO build
+  // The copy drops the context right behind the first fragment, and twelve
+  // frames that end short fill the drop queue, so no outcome depends on
+  // when the job engine frees the dropped context's way.
+  task automatic held_egress_overlap();
+    reasm_stim_datagram datagram;
+    reasm_stim_piece piece;
+    longint stalls;
+    int waited;
+    set_aging(64, 3);
+    case_open();
+    out_mode = OUT_LOW;
+    for (int i = 0; i < 12; i++) begin
+      datagram = make_datagram(PROTO_UDP, 200, FILL_RANDOM, 1'b0);
+      datagram.split(104);
+      send_all(datagram);
+    end
+    wait_ingress(3000);
+    cycles(200);
+    datagram = lone_datagram(2 * MAX_FRAG_BYTES, MAX_FRAG_BYTES);
+    stalls = in_stalls;
+    send_order(datagram, '{0, 0});
+    for (int i = 0; i < 12; i++) begin
+      piece = datagram.piece(0, MAX_FRAG_BYTES, 1'b1);
+      piece.cut = 60 + 110 * i;
+      send_raw(datagram, piece);
+    end
+    void'(send_piece(datagram, datagram.pieces[1]));
+    waited = 0;
+    while (!ingress_idle() && waited < 1500) begin
+      @(tick);
+      waited++;
+    end
+    if (in_stalls == stalls)
+      fail("in_ready never fell while drop jobs waited behind a held egress");
+    note($sformatf("in_ready low for %0d cycles while drop jobs waited", in_stalls - stalls));
+    out_mode = OUT_HIGH;
+    wait_aged(case_drops[DROP_AGED] + 1, 3000);
+    case_close("overlap behind a held egress", '{12, 0, 0, 0, 0, 1, 0, 1}, 12);
+    set_aging(AGE_TICK_RESET, AGE_LIMIT_RESET);
+  endtask
+
+  // rst_n in the middle of a drop for an overlap
+  // A copy of the first of 99 one-cell fragments drops a chain that takes
+  // about 200 cycles to walk. The reset comes at several points after the
+  // copy is taken, from before the context engine sees it to the middle of
+  // the walk, and nothing of the datagram may survive it.
+  task automatic reset_in_drop();
+    int delays[$] = '{1, 6, 14, 40, 120};
+    reasm_stim_datagram datagram;
+    reasm_stim_frame copy;
+    int waited;
+    foreach (delays[d]) begin
+      datagram = lone_datagram(800, 8);
+      for (int i = 0; i < 99; i++)
+        void'(send_piece(datagram, datagram.pieces[i]));
+      copy = send_piece(datagram, datagram.pieces[0]);
+      waited = 0;
+      while (copy.eop_edge < 0 && waited < 3000) begin
+        @(tick);
+        waited++;
+      end
+      cycles(delays[d]);
+      assert_rst();
+      ingress_abort();
+      egress_ignore = 1'b1;
+      egress_reset();
+      session_reset();
+      model.reset(cycle);
+      cycles(6);
+      reg_expect(REG_DROPS + 12'(4 * DROP_OVERLAP_DATAGRAM), '1, 32'h0, "DROPS_7 during rst_n");
+      reg_expect(REG_STATUS, '1, 32'h0, "STATUS during rst_n");
+      egress_ignore = 1'b0;
+      release_rst(1'b1);
+      model.reset(cycle);
+      waited = 0;
+      while (in_ready !== 1'b1 && waited <= 400) begin
+        @(tick);
+        waited++;
+      end
+      case_open();
+      case_close($sformatf("rst_n %0d cycles after an overlapping copy", delays[d]), '{0, 0, 0, 0, 0, 0, 0, 0}, 0);
+      datagram.sent_any = 1'b0;
+      unsent_keys[int'(set_hash(datagram.key(), model.seed))]++;
+      send_all(datagram);
+      case_close($sformatf("datagram sent again after rst_n at %0d cycles", delays[d]), '{0, 0, 0, 0, 0, 0, 0, 0}, 1);
+    end
+    descriptors_free("after rst_n in drops");
+  endtask
+
+  // An overlapping copy and the aging scanner on one context
+  // The copy comes at delays that run from well before the context passes
+  // AGE_LIMIT to well after the scanner must have dropped it. Within the
+  // window either may come first, so the bench reads which one did. The
+  // old context must count exactly once, and a context that the copy opens
+  // after the scan must age in its turn.
+  task automatic overlap_meets_aging();
+    int delays[$] = '{100, 180, 220, 260, 280, 300, 310, 320, 330, 340, 360, 420, 500, 640};
+    reasm_stim_datagram datagram;
+    reasm_stim_frame first;
+    logic [31:0] aged_count;
+    logic [31:0] overlap_count;
+    logic [31:0] status;
+    longint aged_before;
+    longint overlap_before;
+    int races;
+    int waited;
+    set_aging(64, 3);
+    model.overlap_races_aging = 1'b1;
+    foreach (delays[d]) begin
+      datagram = lone_datagram(128, 64);
+      case_open();
+      reg_read(REG_DROPS + 12'(4 * DROP_AGED), aged_count);
+      reg_read(REG_DROPS + 12'(4 * DROP_OVERLAP_DATAGRAM), overlap_count);
+      first = send_piece(datagram, datagram.pieces[0]);
+      waited = 0;
+      while (first.eop_edge < 0 && waited < 3000) begin
+        @(tick);
+        waited++;
+      end
+      cycles(delays[d]);
+      races = model.open_races;
+      aged_before = model.drops[DROP_AGED];
+      overlap_before = model.drops[DROP_OVERLAP_DATAGRAM];
+      void'(send_piece(datagram, datagram.pieces[0]));
+      wait_ingress(2000);
+
+      // A context that the copy opened ages within about 600 cycles
+      cycles(900);
+      if (model.open_races > races) begin
+        aged_before = longint'(aged_count);
+        overlap_before = longint'(overlap_count);
+        reg_read(REG_DROPS + 12'(4 * DROP_AGED), aged_count);
+        reg_read(REG_DROPS + 12'(4 * DROP_OVERLAP_DATAGRAM), overlap_count);
+        reg_read(REG_STATUS, status);
+        if (longint'(overlap_count) == overlap_before + 1 && longint'(aged_count) == aged_before) begin
+          note($sformatf("copy %0d cycles after the first fragment: the overlap came first", delays[d]));
+          model.drops[DROP_OVERLAP_DATAGRAM]++;
+        end else if (longint'(overlap_count) == overlap_before && longint'(aged_count) == aged_before + 2) begin
+          note($sformatf("copy %0d cycles after the first fragment: the scan came first", delays[d]));
+          model.drops[DROP_AGED] += 2;
+        end else begin
+          fail($sformatf("copy %0d cycles after the first fragment: DROPS_5 rose by %0d and DROPS_7 by %0d, %s",
+                         delays[d], longint'(aged_count) - aged_before, longint'(overlap_count) - overlap_before,
+                         "expected 0 and 1 or 2 and 0"));
+          model.drops[DROP_AGED] = longint'(aged_count);
+          model.drops[DROP_OVERLAP_DATAGRAM] = longint'(overlap_count);
+        end
+        if (status[24:16] != 9'd0)
+          fail($sformatf("copy %0d cycles after the first fragment: %0d contexts in use after it", delays[d],
+                         status[24:16]));
+        model.open_races--;
+      end else begin
+        wait_aged(model.drops[DROP_AGED] + (model.open_contexts() > 0 ? 1 : 0), 3000);
+        if (model.drops[DROP_OVERLAP_DATAGRAM] > overlap_before)
+          note($sformatf("copy %0d cycles after the first fragment: the overlap first, as the model decides",
+                         delays[d]));
+        else
+          note($sformatf("copy %0d cycles after the first fragment: the scan first, as the model decides",
+                         delays[d]));
+      end
+      settle($sformatf("overlap meets aging at %0d cycles", delays[d]));
+      drained($sformatf("overlap meets aging at %0d cycles", delays[d]));
+    end
+    model.overlap_races_aging = 1'b0;
+    set_aging(AGE_TICK_RESET, AGE_LIMIT_RESET);
+    descriptors_free("after overlaps that meet aging");
+  endtask
+
+  // Drop jobs behind a stalled egress, the drop queue full case of the frozen build
+  task automatic stalled_egress_drops();
+    reasm_stim_datagram datagram;
+    reasm_stim_piece piece;
+    int waited;
+    longint stalls;
+    out_mode = OUT_LOW;
+    for (int i = 0; i < 12; i++) begin
+      datagram = make_datagram(PROTO_UDP, 200, FILL_RANDOM, 1'b0);
+      datagram.split(104);
+      send_all(datagram);
+    end
+    wait_ingress(3000);
+    cycles(200);
+    datagram = make_datagram(PROTO_TCP, 2 * MAX_FRAG_BYTES, FILL_RANDOM, 1'b0);
+    datagram.split(MAX_FRAG_BYTES);
+    stalls = in_stalls;
+    for (int i = 0; i < 10; i++)
+      void'(send_piece(datagram, datagram.pieces[0]));
+    for (int i = 0; i < 4; i++) begin
+      piece = datagram.piece(0, MAX_FRAG_BYTES, 1'b1);
+      piece.cut = 100 + 300 * i;
+      send_raw(datagram, piece);
+    end
+    void'(send_piece(datagram, datagram.pieces[1]));
+    waited = 0;
+    while (!ingress_idle() && waited < 1500) begin
+      @(tick);
+      waited++;
+    end
+    if (in_stalls == stalls)
+      fail("in_ready never fell while drop jobs waited behind a stalled egress");
+    note($sformatf("in_ready low for %0d cycles while drop jobs waited", in_stalls - stalls));
+    out_mode = OUT_HIGH;
+    settle("drop jobs behind a stall");
+  endtask
+
   // Drops of every kind, and every cell and descriptor comes back
 
   task automatic run_drops();
@@ -2038,12 +2499,19 @@
     reasm_stim_piece piece;
     int short_ihl[$] = '{5, 6, 7, 8, 15};
     int waited;
-    longint stalls;
     watchdog_cycles = cycle + 60000;
     power_on(1'b0);
+    if (eco_build) begin
+      watchdog_cycles += 50000;
+      overlap_cases();
+      quarter_drop();
+    end
 
     // Duplicates and overlaps
-    key_ways = 2;
+    // In the ECO build every overlap below drops its datagram and the next
+    // fragment opens a context beside the queued one, so each key takes a
+    // set of its own.
+    key_ways = eco_build ? 1 : 2;
     datagram = make_datagram(PROTO_UDP, 3 * MAX_FRAG_BYTES, FILL_RANDOM, 1'b0);
     key_ways = WAYS;
     datagram.split(MAX_FRAG_BYTES);
@@ -2059,6 +2527,7 @@
     void'(send_piece(datagram, datagram.pieces[2]));
     send_order(datagram, '{2, 0, 1});
 
+    key_ways = eco_build ? 1 : WAYS;
     datagram = make_datagram(PROTO_TCP, 2 * MAX_FRAG_BYTES + 600, FILL_RANDOM, 1'b0);
     datagram.split(MAX_FRAG_BYTES);
     void'(send_piece(datagram, datagram.pieces[2]));
@@ -2067,19 +2536,28 @@
     send_order(datagram, '{0, 1});
 
     datagram = make_datagram(PROTO_UDP, 1000, FILL_RANDOM, 1'b0);
+    key_ways = WAYS;
     datagram.split(504);
     void'(send_piece(datagram, datagram.pieces[1]));
     void'(send_piece(datagram, datagram.piece(1000, 64, 1'b1)));
     void'(send_piece(datagram, datagram.piece(992, 16, 1'b1)));
     void'(send_piece(datagram, datagram.pieces[0]));
     settle("duplicates and overlaps");
+    if (eco_build)
+      age_out("contexts opened after overlaps");
 
     // Cells of many large duplicates come back
+    // In the ECO build the copies open and drop contexts in turn. A dropped
+    // context holds its way until the job engine frees it, which the ports
+    // do not show, so a settle after every five copies keeps the set from
+    // filling up.
+    key_ways = eco_build ? 1 : WAYS;
     datagram = make_datagram(PROTO_UDP, 2 * MAX_FRAG_BYTES, FILL_RANDOM, 1'b0);
+    key_ways = WAYS;
     datagram.split(MAX_FRAG_BYTES);
     void'(send_piece(datagram, datagram.pieces[0]));
-    for (int batch = 0; batch < 2; batch++) begin
-      for (int i = 0; i < 25; i++)
+    for (int batch = 0; batch < (eco_build ? 10 : 2); batch++) begin
+      for (int i = 0; i < (eco_build ? 5 : 25); i++)
         void'(send_piece(datagram, datagram.pieces[0]));
       settle("duplicates of 1,480 bytes");
     end
@@ -2164,35 +2642,10 @@
     end
 
     // Drop jobs behind a stalled egress
-    out_mode = OUT_LOW;
-    for (int i = 0; i < 12; i++) begin
-      datagram = make_datagram(PROTO_UDP, 200, FILL_RANDOM, 1'b0);
-      datagram.split(104);
-      send_all(datagram);
-    end
-    wait_ingress(3000);
-    cycles(200);
-    datagram = make_datagram(PROTO_TCP, 2 * MAX_FRAG_BYTES, FILL_RANDOM, 1'b0);
-    datagram.split(MAX_FRAG_BYTES);
-    stalls = in_stalls;
-    for (int i = 0; i < 10; i++)
-      void'(send_piece(datagram, datagram.pieces[0]));
-    for (int i = 0; i < 4; i++) begin
-      piece = datagram.piece(0, MAX_FRAG_BYTES, 1'b1);
-      piece.cut = 100 + 300 * i;
-      send_raw(datagram, piece);
-    end
-    void'(send_piece(datagram, datagram.pieces[1]));
-    waited = 0;
-    while (!ingress_idle() && waited < 1500) begin
-      @(tick);
-      waited++;
-    end
-    if (in_stalls == stalls)
-      fail("in_ready never fell while drop jobs waited behind a stalled egress");
-    note($sformatf("in_ready low for %0d cycles while drop jobs waited", in_stalls - stalls));
-    out_mode = OUT_HIGH;
-    settle("drop jobs behind a stall");
+    if (eco_build)
+      held_egress_overlap();
+    else
+      stalled_egress_drops();
 
     // 42 fragments of 24 cells hold 252 cells of every bank
     group.delete();
@@ -2209,6 +2662,13 @@
         void'(send_piece(group[g], group[g].pieces[i]));
     send_order(group[4], '{0, 1});
     settle("4 cells left in every bank");
+    if (eco_build) begin
+      // A copy refused for lack of cells never reaches the overlap rule
+      case_open();
+      void'(send_piece(group[0], group[0].pieces[0]));
+      settle("copy refused for lack of cells");
+      case_counts("copy refused for lack of cells", '{0, 0, 0, 1, 0, 0, 0, 0}, 0);
+    end
     datagram = make_datagram(PROTO_UDP, 3000, FILL_RANDOM, 1'b0);
     void'(send_piece(datagram, datagram.piece(0, MAX_FRAG_BYTES, 1'b1)));
     send_order(group[4], '{2, 3, 4});
@@ -2266,9 +2726,22 @@
       void'(send_piece(group[0], group[0].pieces[i]));
     void'(send_piece(group[1], group[1].pieces[0]));
     send_order(group[0], '{101, 103, 105, 107});
-    for (int i = 0; i < 8; i++)
+    if (eco_build) begin
+      // One copy drops the held context and seven frames that end short
+      // stand for the other copies. The datagram then completes in a new
+      // context.
       void'(send_piece(group[1], group[1].pieces[0]));
-    void'(send_piece(group[1], group[1].pieces[1]));
+      for (int i = 0; i < 7; i++) begin
+        piece = units(group[1], 0, 0, 1'b1);
+        piece.cut = 21 + i;
+        send_raw(group[1], piece);
+      end
+      send_order(group[1], '{1, 0});
+    end else begin
+      for (int i = 0; i < 8; i++)
+        void'(send_piece(group[1], group[1].pieces[0]));
+      void'(send_piece(group[1], group[1].pieces[1]));
+    end
     settle("fragment drops behind a long chain");
   endtask
 
@@ -2732,6 +3205,10 @@
     background_on = 1'b0;
     cycles(2);
     settle("traffic after rst_n");
+    if (eco_build) begin
+      watchdog_cycles += 30000;
+      reset_in_drop();
+    end
   endtask
 
   // Aging drops, never of a completed context
@@ -2873,6 +3350,10 @@
     send_all(datagram);
     settle("scans behind fragments");
     set_aging(AGE_TICK_RESET, AGE_LIMIT_RESET);
+    if (eco_build) begin
+      watchdog_cycles += 40000;
+      overlap_meets_aging();
+    end
   endtask
 
   // Session misses, other protocols and checksums in a later fragment
@@ -3312,6 +3793,8 @@
       void'(send_piece(datagram, datagram.piece(8 * unit, 8, 1'b1)));
     void'(send_piece(datagram, datagram.piece(48, 32, 1'b1)));
     settle("cases of the message model");
+    if (eco_build)
+      age_out("a copy of the last fragment");
 
     // A fifth hole drops the datagram, and the key then starts afresh
     key_ways = 2;
@@ -3594,6 +4077,8 @@
           fail($sformatf("STATUS reads %h under traffic", status));
       end
       settle($sformatf("batch %0d", epoch));
+      if (eco_build)
+        age_out($sformatf("contexts left by overlaps in batch %0d", epoch));
     end
   endtask
 
@@ -4368,6 +4853,14 @@
     sessions = new();
     model = new(sessions);
     model.trace = $test$plusargs("trace");
+    // The ECO design file sets this define for its bench alone
+`ifdef REASM_ECO_OVERLAP
+    eco_build = 1'b1;
+`else
+    eco_build = 1'b0;
+`endif
+    model.overlap_drops_datagram = eco_build;
+    model.overlap_races_aging = 1'b0;
     next_id = 1;
     key_ways = WAYS;
     background_max_length = 3000;
@@ -4404,6 +4897,8 @@
     rst_assert_cycle = 0;
     axi_assert_cycle = 0;
     $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
+    if (eco_build)
+      $display("overlap rule of the ECO build");
     case (test_name)
       "workload": run_workload();
       "drops": begin
