--- a/rtl/sgm_engine.sv
+++ b/rtl/sgm_engine.sv
@@ -87,12 +87,11 @@
   logic [LANES-1:0][2:0][7:0]  predecessor_previous_high;
   logic [LANES-1:0][2:0][7:0]  predecessor_minimum;
 
-  // PORTS OF THE NEXT REVISION AND SCAN
-  // sum_credit[1] and sum_pause are read only by the next revision. The scan
-  // chains are stitched after synthesis.
+  // SCAN
+  // The chains are stitched after synthesis.
   /* verilator lint_off UNUSEDSIGNAL */
   logic unused_inputs;
-  assign unused_inputs = ^{sum_credit[1], sum_pause, scan_in};
+  assign unused_inputs = ^scan_in;
   /* verilator lint_on UNUSEDSIGNAL */
   assign scan_out = 8'd0;
 
@@ -148,7 +147,8 @@
     .cost_valid             (cost_valid),
     .cost_ready             (cost_ready),
     .input_load             (input_load),
-    .credit_return          (sum_credit[0]),
+    .credit_return          (sum_credit),
+    .pause                  (sum_pause),
     .sum_valid              (sum_valid),
     .commit                 (commit),
     .commit_penalty_small   (commit_penalty_small),
--- a/rtl/sgm_scheduler.sv
+++ b/rtl/sgm_scheduler.sv
@@ -11,7 +11,8 @@
   output logic                   input_load,
 
   // SUM PORT
-  input  logic                   credit_return,
+  input  logic [1:0]             credit_return,
+  input  logic                   pause,
   output logic                   sum_valid,
 
   // CONFIGURATION AND STALL COUNT
@@ -166,6 +167,7 @@
   logic [4:0]  credit_count;
   logic [5:0]  credit_sum;
   logic [4:0]  credit_capped;
+  logic        credit_returned;
   logic        issue;
   logic        stall;
 
@@ -490,11 +492,15 @@
 
   // CREDIT PREDICTION
   assign issue = advance & beat_valid[6];
-  assign credit_after_advance = credit_return | (beat_valid[6] ? credit_count >= 5'd2 : credit_count != 5'd0);
-  assign credit_after_wait = credit_return | (credit_count != 5'd0);
-
-  assign ready_next = advance ? credit_after_advance & !hold_after_advance
-                              : credit_after_wait & !hold_after_wait;
+  assign credit_returned = credit_return != 2'd0;
+  assign credit_after_advance = credit_returned | (beat_valid[6] ? credit_count >= 5'd2 : credit_count != 5'd0);
+  assign credit_after_wait = credit_returned | (credit_count != 5'd0);
+
+  // The pause enters the ready flops directly, so they are the pause register.
+  // A beat taken in the cycle of the rise then waits, since ready is low next.
+  assign ready_next = (advance ? credit_after_advance & !hold_after_advance
+                               : credit_after_wait & !hold_after_wait)
+                    & !pause;
   assign bank_hold_next = advance ? hold_after_advance : hold_after_wait;
 
   // FLUSH
@@ -533,7 +539,7 @@
   // CREDITS
   // The cap comes before the issued beat is taken off, so that a return the
   // selector does not owe can never cancel the credit of a beat.
-  assign credit_sum = {1'b0, credit_count} + {5'd0, credit_return};
+  assign credit_sum = {1'b0, credit_count} + {4'd0, credit_return};
   assign credit_capped = credit_sum > {1'b0, CREDITS} ? CREDITS : credit_sum[4:0];
 
   always_ff @(posedge clk or negedge reset_n) begin
