diff -ruN a/rtl/rpe_bist_sequencer.sv b/rtl/rpe_bist_sequencer.sv
--- a/rtl/rpe_bist_sequencer.sv
+++ b/rtl/rpe_bist_sequencer.sv
@@ -10,11 +10,13 @@
   input  logic configured,
   input  logic [BANKS-1:0] bank_busy,
   input  logic [BANKS-1:0] bank_done,
+  input  logic [BANKS*7-1:0] bank_fail,
 
   output logic ready_allow,
   output logic bist_start,
   output logic bist_done,
-  output logic bist_busy
+  output logic bist_busy,
+  output logic [BANKS*7-1:0] result_fail
 );
 
   logic run_synced;
@@ -26,6 +28,7 @@
   logic [3:0] wait_count;
   logic start;
   logic finish;
+  logic done_next;
 
   rpe_sync #(
     .STAGES(2)
@@ -56,6 +59,7 @@
   // sixteen cycles of engine_ready low let the last accepted descriptor write back and leave
   assign start = pending & !engine_ready & (wait_count == '1) & !banks_busy & core_settled;
   assign finish = running & (wait_count == '1) & !banks_busy;
+  assign done_next = (&bank_done) & !pending & !running;
 
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
@@ -78,9 +82,17 @@
       end
       bist_start <= start;
       ready_allow <= configured & core_settled & !request & !pending & !running & !banks_busy;
-      bist_done <= (&bank_done) & !pending & !running;
+      bist_done <= done_next;
       bist_busy <= pending | running | (|bank_busy);
     end
   end
 
+  // fail bits of the last run, taken as done rises and with no reset: a core reset clears
+  // the banks' own while the TAP's synchronized done can still read 1
+  always_ff @(posedge clk) begin
+    if (core_rst_n & done_next & !bist_done) begin
+      result_fail <= bank_fail;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/rpe_ctrl.sv b/rtl/rpe_ctrl.sv
--- a/rtl/rpe_ctrl.sv
+++ b/rtl/rpe_ctrl.sv
@@ -73,6 +73,7 @@
   logic bist_run;
   logic bist_done;
   logic bist_busy;
+  logic [BANKS*7-1:0] result_fail;
 
   rpe_reset_sync u_reset_sync (
     .clk(clk),
@@ -187,10 +188,12 @@
     .configured(!config_missing),
     .bank_busy(bank_busy),
     .bank_done(bank_done),
+    .bank_fail(bank_fail),
     .ready_allow(ready_allow),
     .bist_start(bist_start),
     .bist_done(bist_done),
-    .bist_busy(bist_busy)
+    .bist_busy(bist_busy),
+    .result_fail(result_fail)
   );
 
   rpe_tap u_tap (
@@ -203,7 +206,7 @@
     .bist_run(bist_run),
     .bist_done(bist_done),
     .bist_busy(bist_busy),
-    .bank_fail(bank_fail)
+    .result_fail(result_fail)
   );
 
 endmodule
diff -ruN a/rtl/rpe_tap.sv b/rtl/rpe_tap.sv
--- a/rtl/rpe_tap.sv
+++ b/rtl/rpe_tap.sv
@@ -11,7 +11,7 @@
   output logic bist_run,
   input  logic bist_done,
   input  logic bist_busy,
-  input  logic [BANKS*7-1:0] bank_fail
+  input  logic [BANKS*7-1:0] result_fail
 );
 
   localparam int STATUS_BITS = 2 + BANKS*7;
@@ -96,7 +96,9 @@
     end
   end
 
-  always_ff @(posedge tck or negedge trst_n_eff) begin
+  // updated on the falling edge of tck, as IEEE 1149.1 has it, so that a run bit written
+  // just before tck stops still reaches the core
+  always_ff @(negedge tck or negedge trst_n_eff) begin
     if (!trst_n_eff) begin
       instruction <= IDCODE;
     end else if (state == TEST_LOGIC_RESET) begin
@@ -106,7 +108,7 @@
     end
   end
 
-  // status from the core clock, fail bits only behind a synchronized done
+  // status from the core clock, the run's fail bits only behind a synchronized done
   rpe_sync #(
     .STAGES(2)
   ) u_done_sync (
@@ -133,7 +135,7 @@
         data_shifted[31] = tdi;
       end
       MBIST_STATUS: begin
-        data_capture = {bank_fail & {(BANKS*7){done_synced}}, busy_synced, done_synced};
+        data_capture = {result_fail & {(BANKS*7){done_synced}}, busy_synced, done_synced};
         data_shifted[STATUS_BITS-1] = tdi;
       end
       MBIST_CTRL: begin
@@ -154,7 +156,7 @@
     end
   end
 
-  always_ff @(posedge tck or negedge trst_n_eff) begin
+  always_ff @(negedge tck or negedge trst_n_eff) begin
     if (!trst_n_eff) begin
       bist_run <= 1'b0;
     end else if (state == TEST_LOGIC_RESET) begin
