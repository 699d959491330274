--- a/rtl/brd_farrow.sv
+++ b/rtl/brd_farrow.sv
@@ -36,6 +36,8 @@
     logic        due;
     logic [18:0] time_next;
     logic [8:0]  base_next;
+    logic        shared_next;
+    logic        full_taps;
 
     logic signed [15:0] tap_a_i;
     logic signed [15:0] tap_b_i;
@@ -130,14 +132,17 @@
 
     // Find the symbol that the incoming sample completes
     // Symbol k is due when sample min(m + 2, 511) arrives, with the window one sample behind it,
-    // so target_q holds that sample's index less one. A base m of 510 clamps the last tap. A base
-    // of 511, which a tau of 1 sample or more allows for symbol 255, shares its last sample with
-    // symbol 254, so it is due one cycle later, from the window alone: the window still holds the
-    // segment's end then, even if the next segment starts.
+    // so target_q holds that sample's index less one. Only symbols 254 and 255 can share their
+    // last sample: a tau of 1 sample or more can put symbol 255's base on 510 or 511 while symbol
+    // 254 completes on sample 511. Symbol 255 is then due one cycle later, from the window alone,
+    // with target 511: the window still holds the segment's end then, even if the next segment
+    // starts. Clamp modes: 0 none; 1 base 510, due with sample 511; 2 base 511 and 3 base 510,
+    // both due one cycle after sample 511.
     assign due = symbol_active_q & (window_index_q == target_q)
-               & (clamp_q == 2'd2 ? window_valid_q : derot_valid & ~derot_first);
+               & (clamp_q[1] ? window_valid_q : derot_valid & ~derot_first);
     assign time_next = time_q + 19'(12'd2048 - 12'(rate_q));
     assign base_next = time_next[18:10];
+    assign shared_next = base_next == 9'd510 & target_q == 9'd510 & clamp_q == 2'd0;
 
     always_ff @(posedge clk) begin
         if (main_reset) begin
@@ -156,22 +161,24 @@
             symbol_active_q <= 1'b1;
         end else if (due) begin
             time_q <= time_next;
-            target_q <= base_next >= 9'd510 ? base_next : base_next + 9'd1;
-            clamp_q <= base_next == 9'd511 ? 2'd2 : base_next == 9'd510 ? 2'd1 : 2'd0;
+            target_q <= shared_next ? 9'd511 : base_next >= 9'd510 ? base_next : base_next + 9'd1;
+            clamp_q <= base_next == 9'd511 ? 2'd2 : shared_next ? 2'd3 : base_next == 9'd510 ? 2'd1 : 2'd0;
             symbol_index_q <= symbol_index_q + 8'd1;
             symbol_active_q <= symbol_index_q != 8'd255;
         end
     end
 
     // Select the taps
-    assign tap_a_i = clamp_q == 2'd0 ? window_i_q[2] : window_i_q[1];
-    assign tap_b_i = clamp_q == 2'd0 ? window_i_q[1] : window_i_q[0];
+    // Mode 3 takes mode 0's window one sample later, with the last tap from the window.
+    assign full_taps = clamp_q[1] == clamp_q[0];
+    assign tap_a_i = full_taps ? window_i_q[2] : window_i_q[1];
+    assign tap_b_i = full_taps ? window_i_q[1] : window_i_q[0];
     assign tap_c_i = clamp_q == 2'd1 ? derot_i : window_i_q[0];
-    assign tap_d_i = clamp_q == 2'd2 ? window_i_q[0] : derot_i;
-    assign tap_a_q = clamp_q == 2'd0 ? window_q_q[2] : window_q_q[1];
-    assign tap_b_q = clamp_q == 2'd0 ? window_q_q[1] : window_q_q[0];
+    assign tap_d_i = clamp_q[1] ? window_i_q[0] : derot_i;
+    assign tap_a_q = full_taps ? window_q_q[2] : window_q_q[1];
+    assign tap_b_q = full_taps ? window_q_q[1] : window_q_q[0];
     assign tap_c_q = clamp_q == 2'd1 ? derot_q : window_q_q[0];
-    assign tap_d_q = clamp_q == 2'd2 ? window_q_q[0] : derot_q;
+    assign tap_d_q = clamp_q[1] ? window_q_q[0] : derot_q;
 
     // Form v1 and v2
     always_ff @(posedge clk) begin
