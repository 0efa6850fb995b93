Release 1.2: PROMOTE_EN in CTRL[1]

diff -ru a/rtl/stlb.sv b/rtl/stlb.sv
--- a/rtl/stlb.sv
+++ b/rtl/stlb.sv
@@ -188,6 +188,7 @@
   logic         access_error;
   logic         apb_busy;
   logic         pf_enable;
+  logic         promote_enable;
   logic [5:0]   walk_slots;
   logic [4:0]   pf_share;
   logic [1:0]   pf_threshold;
@@ -360,6 +361,7 @@
     .missq_overflow            (missq_overflow),
     .missq_hold                (missq_hold),
     .missq_free                (missq_free),
+    .promote_enable            (promote_enable),
     .promotion_request         (promotion_request),
     .promotion_translation_out (promotion_translation),
     .promotion_buffer_way      (promotion_buffer_way),
@@ -613,6 +615,7 @@
     .access_read_data    (access_read_data),
     .access_error        (access_error),
     .pf_enable           (pf_enable),
+    .promote_enable      (promote_enable),
     .walk_slots          (walk_slots),
     .pf_share            (pf_share),
     .pf_threshold        (pf_threshold),
diff -ru a/rtl/stlb_lookup.sv b/rtl/stlb_lookup.sv
--- a/rtl/stlb_lookup.sv
+++ b/rtl/stlb_lookup.sv
@@ -58,6 +58,7 @@
   input  logic         missq_overflow,
   input  logic         missq_hold,
   input  logic         missq_free,
+  input  logic         promote_enable,
   output logic         promotion_request,
   output translation_t promotion_translation_out,
   output logic [3:0]   promotion_buffer_way,
@@ -142,6 +143,7 @@
   logic         answered;
   logic         fault;
   logic         promotion_duplicate;
+  logic         promotion_candidate;
   logic         respond;
   logic [1:0]   status;
 
@@ -371,8 +373,11 @@
   assign buffer_parity_clear = s3_lookup_q && s3_buffer_hit_q && !parity_ok ? s3_buffer_way_q : 4'd0;
 
   // Request a promotion for a buffer hit
+  // A hit that is not promoted still trains the predictor and counts for the
+  // duplicate check of the next lookup, as a promoted one does.
   assign promotion_duplicate       = promotion_match || (s3_promotion_bypass_q && previous_promotion_q);
-  assign promotion_request         = s3_lookup_q && good_buffer && !promotion_duplicate;
+  assign promotion_candidate       = s3_lookup_q && good_buffer && !promotion_duplicate;
+  assign promotion_request         = promotion_candidate && promote_enable;
   assign promotion_translation_out = buffer_translation(s3_word_q);
   assign promotion_buffer_way      = s3_buffer_way_q;
 
@@ -380,12 +385,12 @@
     if (!rst_n) begin
       previous_promotion_q <= 1'b0;
     end else begin
-      previous_promotion_q <= promotion_request;
+      previous_promotion_q <= promotion_candidate;
     end
   end
 
   // Train on new misses and buffer hits
-  assign event_valid = missq_allocated || promotion_request;
+  assign event_valid = missq_allocated || promotion_candidate;
   assign event_port  = s3_port_q;
   assign event_key   = request_key(s3_request_q);
 
diff -ru a/rtl/stlb_regs.sv b/rtl/stlb_regs.sv
--- a/rtl/stlb_regs.sv
+++ b/rtl/stlb_regs.sv
@@ -13,6 +13,7 @@
   output logic [31:0] access_read_data,
   output logic        access_error,
   output logic        pf_enable,
+  output logic        promote_enable,
   output logic [5:0]  walk_slots,
   output logic [4:0]  pf_share,
   output logic [1:0]  pf_threshold,
@@ -62,6 +63,7 @@
   logic [31:0] read_value;
 
   logic        pf_enable_q;
+  logic        promote_enable_q;
   logic        parity_inject_q;
   logic [5:0]  walk_slots_q;
   logic [4:0]  pf_share_q;
@@ -102,7 +104,7 @@
     end else begin
       case (word)
         WORD_ID:           read_value = ID_VALUE;
-        WORD_CTRL:         read_value = {27'd0, parity_inject_q, 3'd0, pf_enable_q};
+        WORD_CTRL:         read_value = {27'd0, parity_inject_q, 2'd0, promote_enable_q, pf_enable_q};
         WORD_STATUS:       read_value = {10'd0, pfq_used, 4'd0, missq_used, 7'd0, flush_busy};
         WORD_WALK_SLOTS:   read_value = {26'd0, walk_slots_q};
         WORD_PF_SHARE:     read_value = {27'd0, pf_share_q};
@@ -120,6 +122,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pf_enable_q     <= 1'b1;
+      promote_enable_q <= 1'b1;
       parity_inject_q <= 1'b0;
       walk_slots_q    <= 6'd16;
       pf_share_q      <= 5'd8;
@@ -136,6 +139,7 @@
         case (word)
           WORD_CTRL: begin
             pf_enable_q     <= access_write_data[0];
+            promote_enable_q <= access_write_data[1];
             parity_inject_q <= access_write_data[4];
           end
           WORD_WALK_SLOTS:   walk_slots_q   <= access_write_data[5:0];
@@ -207,6 +211,7 @@
   end
 
   assign pf_enable     = pf_enable_q;
+  assign promote_enable = promote_enable_q;
   assign walk_slots    = walk_slots_q;
   assign pf_share      = pf_share_q;
   assign pf_threshold  = pf_threshold_q;
