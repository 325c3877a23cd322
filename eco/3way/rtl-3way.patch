--- a/rtl/rpe_ahb_slave.sv
+++ b/rtl/rpe_ahb_slave.sv
@@ -33,8 +33,8 @@
   input  logic [COUNTERS-1:0][31:0] counter_copy
 );
 
-  // "RPE2" (revision 2)
-  localparam logic [31:0] ID_VALUE = 32'h5250_4532;
+  // "RPE3" (three-way derivative)
+  localparam logic [31:0] ID_VALUE = 32'h5250_4533;
   localparam int PAIRS = THRESHOLDS / 2;
 
   // word index of each register
--- a/rtl/rpe_bank.sv
+++ b/rtl/rpe_bank.sv
@@ -20,7 +20,7 @@
   input  logic                                    bist_start,
   output logic                                    bist_busy,
   output logic                                    bist_done,
-  output logic [6:0]                              bist_fail,
+  output logic [BANK_MACROS-1:0]                  bist_fail,
   input  logic                                    test_mode,
   input  logic                                    scan_en,
   input  logic [3:0]                              scan_in,
--- a/rtl/rpe_bank_assoc.sv
+++ b/rtl/rpe_bank_assoc.sv
@@ -196,7 +196,7 @@
     end
   end
 
-  // read both ways of the set
+  // read every way of the set
   always_comb begin
     for (int macro = 0; macro < MACROS; macro++) begin
       read_enable[macro] = request_serve && SLICE_BITS'(macro % SLICES) == slice_of(request_set);
@@ -595,7 +595,15 @@
     logic [WAYS-1:0][SUM_BITS-1:0] view_sum;
     logic [SUM_BITS-1:0] previous_sum;
     logic [WAYS-1:0] way_ok;
-    logic [WAYS-1:0][SUM_BITS-1:0] way_sum;
+    logic [WAYS-1:0][SUM_BITS-1:0] rival_sum;
+    logic [WAYS-1:0][WAY_BITS-1:0] rival_way;
+    logic [WAYS-1:0] rival_above;
+    logic [WAY_BITS-1:0] lowest_way;
+    logic [SUM_BITS-1:0] written_rival_sum;
+    logic [WAY_BITS-1:0] written_rival_way;
+    logic written_takes_tie;
+    logic written_lower;
+    logic [WAY_BITS-1:0] sum_way;
     logic [WAY_BITS-1:0] way_next;
 
     always_ff @(posedge view_clock) begin
@@ -612,13 +620,60 @@
         logic replaced;
         replaced = view_previous_same_set && update_way == WAY_BITS'(way);
         way_ok[way] = replaced ? previous_ok : view_ok[way];
-        way_sum[way] = replaced ? previous_sum : view_sum[way];
       end
     end
 
-    // the hit way, else the first invalid way, else the lower sum, lower way on a tie
+    // lowest sum of the view stage, lowest way on a tie
     always_comb begin
-      way_next = '0;
+      lowest_way = '0;
+      for (int way = 1; way < WAYS; way++) begin
+        if (view_sum[way] < view_sum[lowest_way]) begin
+          lowest_way = WAY_BITS'(way);
+        end
+      end
+    end
+
+    // for each way the descriptor ahead can write, the lowest of the other ways' sums
+    always_comb begin
+      for (int way = 0; way < WAYS; way++) begin
+        logic found;
+        found = 1'b0;
+        rival_sum[way] = '0;
+        rival_way[way] = '0;
+        for (int other = 0; other < WAYS; other++) begin
+          if (other != way && (!found || view_sum[other] < rival_sum[way])) begin
+            rival_sum[way] = view_sum[other];
+            rival_way[way] = WAY_BITS'(other);
+            found = 1'b1;
+          end
+        end
+        rival_above[way] = rival_way[way] > WAY_BITS'(way);
+      end
+    end
+
+    // rival of the way that the descriptor ahead wrote
+    // The registered update_way selects it from view-stage registers, so it is ready while the
+    // written entry is decayed and summed, and the loop keeps the one compare below. The low bit
+    // makes that compare <= where the written way has the lower number and so wins a tie.
+    always_comb begin
+      written_rival_sum = '0;
+      written_rival_way = '0;
+      written_takes_tie = 1'b0;
+      for (int way = 0; way < WAYS; way++) begin
+        if (update_way == WAY_BITS'(way)) begin
+          written_rival_sum = rival_sum[way];
+          written_rival_way = rival_way[way];
+          written_takes_tie = rival_above[way];
+        end
+      end
+    end
+
+    assign written_lower = {previous_sum, !written_takes_tie} < {written_rival_sum, 1'b1};
+    assign sum_way = !view_previous_same_set ? lowest_way : written_lower ? update_way : written_rival_way;
+
+    // the hit way, else the first invalid way, else the lowest sum, lowest way on a tie
+    always_comb begin
+      way_next = sum_way;
       if (|way_hit) begin
         for (int way = 0; way < WAYS; way++) begin
           if (way_hit[way]) begin
@@ -631,12 +686,6 @@
             way_next = WAY_BITS'(way);
           end
         end
-      end else begin
-        for (int way = 1; way < WAYS; way++) begin
-          if (way_sum[way] < way_sum[way_next]) begin
-            way_next = WAY_BITS'(way);
-          end
-        end
       end
     end
 
--- a/rtl/rpe_bank_bist.sv
+++ b/rtl/rpe_bank_bist.sv
@@ -1,5 +1,5 @@
 module rpe_bank_bist #(
-  parameter int WIDE_MACROS = 6,
+  parameter int WIDE_MACROS = 9,
   parameter int WIDE_BITS = 64,
   parameter int NARROW_BITS = 46,
   parameter int ROWS = 128,
--- a/rtl/rpe_bank_window.sv
+++ b/rtl/rpe_bank_window.sv
@@ -1,6 +1,6 @@
 module rpe_bank_window #(
-  parameter int ENTRIES = 512,
-  parameter int READS = 2,
+  parameter int ENTRIES = 768,
+  parameter int READS = 3,
   parameter int GROUP = 32,
   localparam int INDEX_BITS = $clog2(ENTRIES)
 ) (
@@ -21,6 +21,7 @@
 );
 
   localparam int GROUPS = ENTRIES / GROUP;
+  localparam int SPAN = 2 ** INDEX_BITS;
 
   logic rotate_held;
   logic clear_held;
@@ -28,8 +29,8 @@
   logic phase;
   logic land_current;
   logic land_previous;
-  logic [ENTRIES-1:0] current;
-  logic [ENTRIES-1:0] previous;
+  logic [SPAN-1:0] current;
+  logic [SPAN-1:0] previous;
 
   // window event of the slot in the lookup stage, applied at the next edge
   always_ff @(posedge clk) begin
@@ -135,6 +136,13 @@
     assign previous[index*GROUP +: GROUP] = previous_bits;
   end
 
+  // Indices past the last entry read a dead bit. Three ways leave the entry count short of a
+  // power of two, and an undefined bit there would differ between simulation and the netlist.
+  if (SPAN > ENTRIES) begin : g_unused
+    assign current[SPAN-1:ENTRIES] = '0;
+    assign previous[SPAN-1:ENTRIES] = '0;
+  end
+
   // lookup, with the held event applied to the bits read
   always_comb begin
     for (int port = 0; port < READS; port++) begin
--- a/rtl/rpe_ctrl.sv
+++ b/rtl/rpe_ctrl.sv
@@ -45,7 +45,7 @@
   input  logic arm_used,
   input  logic [BANKS-1:0] bank_busy,
   input  logic [BANKS-1:0] bank_done,
-  input  logic [BANKS*7-1:0] bank_fail
+  input  logic [BANKS*BANK_MACROS-1:0] bank_fail
 );
 
   localparam int COUNTERS = 2 + LEVELS;
--- a/rtl/rpe_pkg.sv
+++ b/rtl/rpe_pkg.sv
@@ -1,10 +1,13 @@
 package rpe_pkg;
 
   // sizing
-  localparam int WAYS = 2;
+  localparam int WAYS = 3;
   localparam int BANKS = 8;
   localparam int BANK_BITS = 3;
 
+  // register files under memory test in each bank: six /24, three /16, one /8
+  localparam int BANK_MACROS = 10;
+
   // descriptor and verdict fields
   localparam int SCORE_BITS = 10;
   localparam int CLASSES = 4;
@@ -16,9 +19,9 @@
   localparam int THRESHOLDS = 7;
   localparam int LEVELS = 3;
 
-  // table geometry per level
-  localparam int SETS24 = 512 / WAYS;
-  localparam int SETS16 = 256 / WAYS;
+  // table geometry per level, sets as with two ways so that capacity follows the ways
+  localparam int SETS24 = 256;
+  localparam int SETS16 = 128;
   localparam int SETS8 = 32;
   localparam int INDEX24_BITS = BANK_BITS + $clog2(SETS24);
   localparam int INDEX16_BITS = BANK_BITS + $clog2(SETS16);
--- a/rtl/rpe_tap.sv
+++ b/rtl/rpe_tap.sv
@@ -11,12 +11,12 @@
   output logic bist_run,
   input  logic bist_done,
   input  logic bist_busy,
-  input  logic [BANKS*7-1:0] bank_fail
+  input  logic [BANKS*BANK_MACROS-1:0] bank_fail
 );
 
-  localparam int STATUS_BITS = 2 + BANKS*7;
-  // version 2 (revision 2), part and manufacturer unchanged
-  localparam logic [31:0] IDCODE_VALUE = 32'h2525_0001;
+  localparam int STATUS_BITS = 2 + BANKS*BANK_MACROS;
+  // three-way part 0x5253 at version 1, manufacturer unchanged
+  localparam logic [31:0] IDCODE_VALUE = 32'h1525_3001;
 
   // instructions
   localparam logic [3:0] IDCODE = 4'b0001;
@@ -133,7 +133,7 @@
         data_shifted[31] = tdi;
       end
       MBIST_STATUS: begin
-        data_capture = {bank_fail & {(BANKS*7){done_synced}}, busy_synced, done_synced};
+        data_capture = {bank_fail & {(BANKS*BANK_MACROS){done_synced}}, busy_synced, done_synced};
         data_shifted[STATUS_BITS-1] = tdi;
       end
       MBIST_CTRL: begin
--- a/rtl/rpe_top.sv
+++ b/rtl/rpe_top.sv
@@ -76,7 +76,7 @@
   logic [BANKS-1:0][SCORES_BITS-1:0] bank_rsp_score8;
   logic [BANKS-1:0]                  bank_busy;
   logic [BANKS-1:0]                  bank_done;
-  logic [BANKS-1:0][6:0]             bank_fail;
+  logic [BANKS-1:0][BANK_MACROS-1:0] bank_fail;
 
   logic [LEVELS-1:0]      merge_valid;
   logic [LEVELS-1:0]      merge_drop;
