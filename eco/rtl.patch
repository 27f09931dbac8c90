--- a/rtl/ctx/reasm_ctx_holes.sv
+++ b/rtl/ctx/reasm_ctx_holes.sv
@@ -16,6 +16,7 @@
   input  logic [BANKS-1:0]                 ready_valid,
   input  logic [BANKS-1:0][DESC_W-BANK_W-1:0] ready_slot,
 
+  output logic                             outside,
   output logic                             overlap,
   output logic                             too_many,
   output logic                             no_descriptor,
@@ -89,8 +90,10 @@
 
   // Outcome
   // Once last-seen is set no hole ends at unit 2,047, so the final-hole test
-  // also refuses a second fragment with MF clear.
-  assign overlap = !found || (!mf && !in_final);
+  // also refuses a second fragment with MF clear. The in-no-hole half goes
+  // out on its own as well, since it drops the whole datagram.
+  assign outside = !found;
+  assign overlap = outside || (!mf && !in_final);
   assign too_many = !overlap && record.holes == 3'(HOLES) && split;
   assign no_descriptor = !overlap && !too_many && !choice_valid[selector];
 
--- a/rtl/ctx/reasm_ctx_merge.sv
+++ b/rtl/ctx/reasm_ctx_merge.sv
@@ -61,6 +61,9 @@
   output logic                                new_context
 );
 
+  // Spare code of the package, taken by the overlap rule
+  localparam logic [2:0] DROP_OVERLAP_DATAGRAM = DROP_SPARE;
+
   function automatic logic [WAYS-1:0] lowest(logic [WAYS-1:0] candidates);
     logic [WAYS-1:0] result;
 
@@ -138,6 +141,7 @@
   logic [7:0]           merge_ttl;
   logic                 merge_bad;
 
+  logic                 outside;
   logic                 overlap;
   logic                 too_many;
   logic                 no_descriptor;
@@ -150,6 +154,7 @@
   logic                 scan_drop;
   logic                 fragment_full;
   logic                 fragment_checked;
+  logic                 overlap_drop;
   logic                 datagram_drop;
   logic                 fragment_merged;
   logic [2:0]           code;
@@ -298,6 +303,7 @@
     .stamp(age_now),
     .ready_valid(ready_valid),
     .ready_slot(ready_slot),
+    .outside(outside),
     .overlap(overlap),
     .too_many(too_many),
     .no_descriptor(no_descriptor),
@@ -310,10 +316,14 @@
 
   // Decisions in the order of the fragment rules. A datagram drop, like an
   // aged context, keeps the record as it is and only sets queued.
+  // A fragment in no hole of an existing context drops its datagram ahead of
+  // rule 1. A new context is kept out of that test. Its one hole holds every
+  // legal fragment, and a drop there would queue a record with no chain.
   assign scan_drop = merge_valid && !merge_fragment && merge_use;
   assign fragment_full = merge_valid && merge_fragment && !merge_bad && !merge_use;
   assign fragment_checked = merge_valid && merge_fragment && !merge_bad && merge_use;
-  assign datagram_drop = fragment_checked && too_many;
+  assign overlap_drop = fragment_checked && !merge_create && outside;
+  assign datagram_drop = (fragment_checked && too_many) || overlap_drop;
   assign fragment_merged = fragment_checked && !overlap && !too_many && !no_descriptor;
 
   always_comb begin
@@ -326,6 +336,8 @@
       code = DROP_AGED;
     else if (!merge_use)
       code = DROP_TABLE_FULL;
+    else if (outside && !merge_create)
+      code = DROP_OVERLAP_DATAGRAM;
     else if (overlap)
       code = DROP_OVERLAP;
     else if (too_many)
