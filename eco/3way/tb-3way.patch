diff -ruN a/tb/rpe_bist_netlist_tb.sv b/tb/rpe_bist_netlist_tb.sv
--- a/tb/rpe_bist_netlist_tb.sv
+++ b/tb/rpe_bist_netlist_tb.sv
@@ -4,8 +4,7 @@
   import rpe_tb_pkg::*;
 
   localparam int BANKS = 8;
-  localparam int MACROS = 7;
-  localparam int WIDE_MACROS = 6;
+  localparam int MACROS = MACROS_PER_BANK;
   localparam int WIDE_WORDS = 128;
   localparam int WIDE_BITS = 64;
   localparam int NARROW_WORDS = 32;
@@ -85,7 +84,7 @@
   int victim_bit = 1;
   // clk cycles from the run-bit write to done, well above the longest march
   int run_limit = 20000;
-  bit [55:0] expected = 0;
+  bit [FAIL_BITS-1:0] expected = 0;
   bit expect_given = 0;
 
   // cycle counts
@@ -109,8 +108,8 @@
   always @(posedge tck) tck_cycles++;
 
   function automatic string macro_name(int macro);
-    if (macro < 4) return $sformatf("g_sram24[%0d]", macro);
-    if (macro < WIDE_MACROS) return $sformatf("g_sram16[%0d]", macro - 4);
+    if (macro < MACROS24) return $sformatf("g_sram24[%0d]", macro);
+    if (macro < WIDE_MACROS) return $sformatf("g_sram16[%0d]", macro - MACROS24);
     return "g_sram8[0]";
   endfunction
 
@@ -240,7 +239,7 @@
     end
   endtask
 
-  task automatic report_fails(bit [55:0] fails);
+  task automatic report_fails(bit [FAIL_BITS-1:0] fails);
     for (int bank = 0; bank < BANKS; bank++) begin
       for (int macro = 0; macro < MACROS; macro++) begin
         if (fails[MACROS * bank + macro])
@@ -252,7 +251,7 @@
 
   initial begin
     bit [31:0] code;
-    bit [57:0] status;
+    bit [STATUS_BITS-1:0] status;
     bit busy_seen;
     int reads;
     int wide;
@@ -288,7 +287,7 @@
     check(code == IDCODE_VALUE, $sformatf("IDCODE 0x%08h, expected 0x%08h", code, IDCODE_VALUE));
     wait (bank_busy === '0);
     tap.bist_status(status);
-    check(status == 0, $sformatf("MBIST_STATUS 0x%015h after the clear, expected 0", status));
+    check(status == 0, $sformatf("MBIST_STATUS 0x%021h after the clear, expected 0", status));
     wide = 0;
     narrow = 0;
     foreach (rpe_fault_128x64_pkg::last_data[path]) wide++;
@@ -310,18 +309,18 @@
       reads++;
       if (status[1]) begin
         busy_seen = 1;
-        check(status[0] == 1'b0 && status[57:2] == 0,
-              $sformatf("MBIST_STATUS 0x%015h while busy, expected done and fail bits 0", status));
+        check(status[0] == 1'b0 && status[STATUS_BITS-1:2] == 0,
+              $sformatf("MBIST_STATUS 0x%021h while busy, expected done and fail bits 0", status));
       end
     end while ((status[0] !== 1'b1 || status[1] !== 1'b0) && clk_cycles - write_clk < run_limit);
 
-    note($sformatf("MBIST_STATUS 0x%015h after %0d reads: done %b, busy %b, fail bits 0x%014h", status, reads,
-                   status[0], status[1], status[57:2]));
-    report_fails(status[57:2]);
+    note($sformatf("MBIST_STATUS 0x%021h after %0d reads: done %b, busy %b, fail bits 0x%020h", status, reads,
+                   status[0], status[1], status[STATUS_BITS-1:2]));
+    report_fails(status[STATUS_BITS-1:2]);
     check(status[0] == 1'b1 && status[1] == 1'b0,
           $sformatf("not done %0d clk after the run-bit write, %0d status reads", clk_cycles - write_clk, reads));
     check(busy_seen, "busy never read as 1");
-    check(status[57:2] == expected, $sformatf("fail bits 0x%014h, expected 0x%014h", status[57:2], expected));
+    check(status[STATUS_BITS-1:2] == expected, $sformatf("fail bits 0x%020h, expected 0x%020h", status[STATUS_BITS-1:2], expected));
     check(start_clk >= 0 && busy_end_clk > start_clk, "the banks never started, were never all busy or never finished");
     check_fault_acted();
 
@@ -329,8 +328,8 @@
                    start_clk - written_clk, busy_end_clk - start_clk));
     note($sformatf("cycles: run-bit write to the read of done %0d tck, %0d clk", tck_cycles - write_tck,
                    clk_cycles - write_clk));
-    $display("bist result: fault %s, expected 0x%014h, read 0x%014h, %0d checks, %0d errors", fault, expected,
-             status[57:2], checks, errors);
+    $display("bist result: fault %s, expected 0x%020h, read 0x%020h, %0d checks, %0d errors", fault, expected,
+             status[STATUS_BITS-1:2], checks, errors);
     $display("bist netlist: %s", errors == 0 ? "PASS" : "FAIL");
     if (errors != 0) $error("bist netlist: %0d errors", errors);
     $finish;
diff -ruN a/tb/rpe_ref_model.sv b/tb/rpe_ref_model.sv
--- a/tb/rpe_ref_model.sv
+++ b/tb/rpe_ref_model.sv
@@ -1,10 +1,10 @@
 package rpe_ref_model_pkg;
 
-  // geometry from the sizing parameter
+  // geometry: the ways follow the sizing parameter, the set counts are fixed
   localparam int WAYS = rpe_pkg::WAYS;
   localparam int BANKS = 8;
-  localparam int SETS24 = 512 / WAYS;
-  localparam int SETS16 = 256 / WAYS;
+  localparam int SETS24 = 256;
+  localparam int SETS16 = 128;
   localparam int SETS8 = 32;
   localparam int INDEX24 = 3 + $clog2(SETS24);
   localparam int INDEX16 = 3 + $clog2(SETS16);
@@ -303,7 +303,7 @@
       return sig;
     endfunction
 
-    // two-way levels share one lookup
+    // the set-associative levels share one lookup
     function bit [39:0] lookup_ways(int level, place_t p, bit [3:0] flags, bit [8:0] severity,
                                     bit poison, output bit drop);
       entry_t ways [WAYS];
diff -ruN a/tb/rpe_tap_master.sv b/tb/rpe_tap_master.sv
--- a/tb/rpe_tap_master.sv
+++ b/tb/rpe_tap_master.sv
@@ -95,18 +95,29 @@
     play();
   endtask
 
-  // from Run-Test/Idle or Test-Logic-Reset through Shift-IR back to Run-Test/Idle
-  task automatic shift_ir(bit [3:0] code, output bit [3:0] captured);
+  // from Run-Test/Idle or Test-Logic-Reset through Shift-IR back to Run-Test/Idle, with a stay in
+  // Pause-IR after pause_after bits if it is given (after the last bit, Exit2-IR goes to Update-IR)
+  task automatic shift_ir(bit [3:0] code, output bit [3:0] captured, input int pause_after = 0);
+    int at [4];
     add(0);
     add(1);
     add(1);
     add(0);
     add(0);
-    for (int i = 0; i < 4; i++) add(i == 3, code[i]);
-    add(1);
+    for (int i = 0; i < 4; i++) begin
+      at[i] = step_tms.size();
+      add(i == 3 || i == pause_after - 1, code[i]);
+      if (i == pause_after - 1) begin
+        add(0);
+        add(0);
+        add(1);
+        add(i == 3);
+      end
+    end
+    if (pause_after != 4) add(1);
     add(0);
     play();
-    for (int i = 0; i < 4; i++) captured[i] = step_tdo[5 + i];
+    for (int i = 0; i < 4; i++) captured[i] = step_tdo[at[i]];
   endtask
 
   task automatic load_ir(bit [3:0] code);
@@ -115,38 +126,49 @@
     check(captured[1:0] == 2'b01, $sformatf("TAP: Capture-IR gave %b, IEEE 1149.1 needs 01 in the two low bits", captured));
   endtask
 
-  // from Run-Test/Idle or Test-Logic-Reset through Shift-DR back to Run-Test/Idle
-  task automatic shift_dr(int length, bit [63:0] data_in, output bit [63:0] data_out);
+  // from Run-Test/Idle or Test-Logic-Reset through Shift-DR back to Run-Test/Idle, with a stay in
+  // Pause-DR as in shift_ir; a length of 0 goes from Capture-DR straight to Exit1-DR
+  task automatic shift_dr(int length, bit [127:0] data_in, output bit [127:0] data_out, input int pause_after = 0);
+    int at [128];
     add(0);
     add(1);
     add(0);
-    add(0);
-    for (int i = 0; i < length; i++) add(i == length - 1, data_in[i]);
-    add(1);
+    add(length == 0);
+    for (int i = 0; i < length; i++) begin
+      at[i] = step_tms.size();
+      add(i == length - 1 || i == pause_after - 1, data_in[i]);
+      if (i == pause_after - 1) begin
+        add(0);
+        add(0);
+        add(1);
+        add(i == length - 1);
+      end
+    end
+    if (length == 0 || pause_after != length) add(1);
     add(0);
     play();
     data_out = 0;
-    for (int i = 0; i < length; i++) data_out[i] = step_tdo[4 + i];
+    for (int i = 0; i < length; i++) data_out[i] = step_tdo[at[i]];
   endtask
 
   task automatic read_idcode(output bit [31:0] code);
-    bit [63:0] out;
+    bit [127:0] out;
     load_ir(IR_IDCODE);
     shift_dr(32, 0, out);
     code = out[31:0];
   endtask
 
   task automatic bist_run(bit run);
-    bit [63:0] out;
+    bit [127:0] out;
     load_ir(IR_MBIST_CTRL);
-    shift_dr(1, {63'b0, run}, out);
+    shift_dr(1, {127'b0, run}, out);
   endtask
 
-  task automatic bist_status(output bit [57:0] status);
-    bit [63:0] out;
+  task automatic bist_status(output bit [STATUS_BITS-1:0] status);
+    bit [127:0] out;
     load_ir(IR_MBIST_STATUS);
-    shift_dr(58, 0, out);
-    status = out[57:0];
+    shift_dr(STATUS_BITS, 0, out);
+    status = out[STATUS_BITS-1:0];
   endtask
 
 endmodule
diff -ruN a/tb/rpe_tb.sv b/tb/rpe_tb.sv
--- a/tb/rpe_tb.sv
+++ b/tb/rpe_tb.sv
@@ -821,7 +821,7 @@
 
   // the first tck edge after trst_n rises already moves the controller
   task automatic idcode_from_reset(string label);
-    bit [63:0] out;
+    bit [127:0] out;
     tap.shift_dr(32, 64'h0, out);
     check(out[31:0] == IDCODE_VALUE, $sformatf("%s: IDCODE 0x%08h, expected 0x%08h", label, out[31:0], IDCODE_VALUE));
   endtask
@@ -979,15 +979,14 @@
   task automatic spacing_level(int level, bit [15:0] epoch);
     int bank;
     int set;
-    int tags [3];
+    int tags [WAYS + 1];
     configure(level_config(level, epoch));
     land_idle("spacing setup");
     for (int spacing = 1; spacing <= 6; spacing++) begin
       bank = random_range(7);
       set = random_range(set_limit(level) - 1);
       tags[0] = random_range(tag_limit(level) - 1);
-      tags[1] = (tags[0] + 1) % tag_limit(level);
-      tags[2] = (tags[0] + 2) % tag_limit(level);
+      for (int t = 1; t <= WAYS; t++) tags[t] = (tags[0] + t) % tag_limit(level);
 
       // one prefix
       for (int i = 0; i < 6; i++) begin
@@ -995,21 +994,19 @@
         gap(spacing - 1);
       end
 
-      // three prefixes of one set
+      // one prefix more than the ways of one set
       for (int i = 0; i < 9; i++) begin
-        send(level_address(level, bank, set, tags[random_range(2)]), 4'(random32()), 9'(random32()));
+        send(level_address(level, bank, set, tags[random_range(WAYS)]), 4'(random32()), 9'(random32()));
         gap(spacing - 1);
       end
 
       // equal sums, so the tie goes to way 0
       if (level < 2) begin
         set = (set + 1) % set_limit(level);
-        send(level_address(level, bank, set, tags[0]), 4'b0011, 9'd100);
-        gap(spacing - 1);
-        send(level_address(level, bank, set, tags[1]), 4'b0011, 9'd100);
-        gap(spacing - 1);
-        send(level_address(level, bank, set, tags[2]), 4'b0011, 9'd100);
-        gap(spacing - 1);
+        foreach (tags[t]) begin
+          send(level_address(level, bank, set, tags[t]), 4'b0011, 9'd100);
+          gap(spacing - 1);
+        end
         send(level_address(level, bank, set, tags[0]), 4'b0001, 9'd7);
         gap(spacing - 1);
         send(level_address(level, bank, set, tags[1]), 4'b0001, 9'd7);
@@ -1141,6 +1138,7 @@
 
   // a miss in a full set replaces the way with the lower decayed sum, way 0 on a tie, in every
   // bank, with the last write to the set read from the SRAM or taken from the update register
+  // (ways past two hold a higher sum, so the choice stays between the first and the last written)
   task automatic way_choice_level(int level, bit [15:0] epoch);
     int sums [3][2] = '{'{100, 200}, '{200, 100}, '{150, 150}};
     configure(level_config(level, epoch));
@@ -1156,6 +1154,10 @@
           bit [31:0] third = level_address(level, bank, set, tag + 2);
           send(first, 4'h8, 9'(sums[k][0]));
           gap(6);
+          for (int extra = 2; extra < WAYS; extra++) begin
+            send(level_address(level, bank, set, tag + 1 + extra), 4'h8, 9'd400);
+            gap(6);
+          end
           send(second, 4'h8, 9'(sums[k][1]));
           gap(spacing - 1);
           send(third, 4'h8, 9'd20);
@@ -1341,15 +1343,18 @@
     window_sweep(1, 16'h54FF, 1, 0);
     window_sweep(2, 16'h600F, 0, 1);
     window_sweep(2, 16'h604F, 1, 0);
+
+    // /8 entries read at an age that wraps to 0 after two rotations
+    rotation_age_case();
     check_counters("epoch");
   endtask
 
   // Every way of every set of every bank is written from a cleared start at the last epoch of a
   // window, while the step into the next window lands, so that the writes in the slots before it
   // land in the previous vector. The order takes one half of each 32-entry group first, and each
-  // entry is read back once all have been written. The first write to a set goes to way 0 and
-  // the second to way 1. A jump of exactly the stamp range then clears both vectors with an age
-  // of 0, so that a bit left set would show the full score.
+  // entry is read back once all have been written. The n-th write to a set goes to way n - 1. A
+  // jump of exactly the stamp range then clears both vectors with an age of 0, so that a bit left
+  // set would show the full score.
   task automatic window_sweep(int level, bit [15:0] epoch, int first_half, bit clear_after);
     bit [31:0] entries [$];
     int ways = (level == 2) ? 1 : WAYS;
@@ -1392,9 +1397,58 @@
 
     commit_epoch(epoch + 16'd1 + clear_step);
     land_idle("window sweep clear");
-    foreach (entries[i]) begin
-      if ((i / 8 / groups) % 8 == 3) send(entries[i], 4'h8, 9'd30);
+    foreach (entries[i]) send(entries[i], 4'h8, 9'd30);
+    drain();
+  endtask
+
+  // A continuous stream of /8 descriptors while a step into the next window lands, with the
+  // probe read every fourth slot so that the verdicts show where it lands.
+  task automatic rotation_stream(bit [31:0] entries [$], bit [31:0] probe, bit [8:0] severity, bit [15:0] epoch);
+    fork
+      foreach (entries[i]) begin
+        send(entries[i], 4'h8, severity);
+        if (i % 3 == 2) send(probe, 4'h8, 9'd200);
+      end
+      begin
+        wait_slots(60);
+        commit_epoch(epoch);
+      end
+    join
+    drain();
+    wait_landed($sformatf("rotation to 0x%04h", epoch));
+  endtask
+
+  // The /8 stamp is 5 bits, so an entry read exactly 32 epochs after its write has an age of 0 and
+  // shows its full score if its vector bit is still live. The early entries are written at 0x7000
+  // and read once each while the step from 0x7011 to 0x7020 lands, so the read in the rotating slot
+  // must not see the previous bits that its own event drops. The late entries are written while
+  // the step from 0x700F to 0x7010 lands, and those from the three slots before it go into the
+  // previous vector, so they must be gone when they are read at 0x702F.
+  task automatic rotation_age_case();
+    bit [31:0] early [$];
+    bit [31:0] late [$];
+    bit [31:0] early_probe = level_address(2, 0, 15, 0);
+    bit [31:0] late_probe = level_address(2, 0, 31, 0);
+    note("/8 entries read 32 epochs after their write, across two rotations");
+    for (int set = 0; set < 15; set++) begin
+      for (int bank = 0; bank < 8; bank++) begin
+        early.push_back(level_address(2, bank, set, 0));
+        late.push_back(level_address(2, bank, set + 16, 0));
+      end
     end
+    configure(level_config(2, 16'h7000));
+    land_idle("rotation age setup");
+    foreach (early[i]) send(early[i], 4'h8, 9'd400);
+    drain();
+    commit_epoch(16'h700F);
+    land_idle("0x700F");
+    rotation_stream(late, early_probe, 9'd400, 16'h7010);
+    commit_epoch(16'h7011);
+    land_idle("0x7011");
+    rotation_stream(early, late_probe, 9'd100, 16'h7020);
+    commit_epoch(16'h702F);
+    land_idle("0x702F");
+    foreach (late[i]) send(late[i], 4'h8, 9'd100);
     drain();
   endtask
 
@@ -2024,9 +2078,12 @@
 
   // TAP
   task automatic test_tap();
-    bit [63:0] out;
+    bit [127:0] out;
     bit [31:0] code;
-    bit [57:0] status;
+    bit [STATUS_BITS-1:0] status;
+    bit [15:0] tail;
+    bit [23:0] pattern;
+    bit [3:0] captured;
     bit [3:0] others [$] = '{4'b0000, 4'b0010, 4'b0011, 4'b0110, 4'b0111, 4'b1000, 4'b1001, 4'b1010, 4'b1011,
                              4'b1100, 4'b1101, 4'b1110};
     startup();
@@ -2057,6 +2114,21 @@
             $sformatf("IR %b: expected BYPASS, shifted 0x%04h for 0x%04h", others[i], out[15:0], pattern));
     end
 
+    // Pause-IR and Pause-DR inside a shift and after its last bit, and a capture with no shift
+    tap.shift_ir(IR_IDCODE, captured, 2);
+    check(captured[1:0] == 2'b01, $sformatf("TAP: Capture-IR gave %b before a pause", captured));
+    tap.shift_dr(32, 0, out, 13);
+    check(out[31:0] == IDCODE_VALUE, $sformatf("IDCODE through Pause-IR and Pause-DR: 0x%08h", out[31:0]));
+    tap.shift_ir(IR_BYPASS, captured, 4);
+    pattern = 24'(random32());
+    tap.shift_dr(24, 128'(pattern), out, 24);
+    check(out[0] == 1'b0 && out[23:1] == pattern[22:0],
+          $sformatf("BYPASS after Pause-IR shifted 0x%06h through Pause-DR for 0x%06h", out[23:0], pattern));
+    tap.shift_dr(0, 0, out);
+    tap.shift_dr(8, 128'(pattern[7:0]), out);
+    check(out[0] == 1'b0 && out[7:1] == pattern[6:0], $sformatf("BYPASS after a capture with no shift: 0x%02h for 0x%02h",
+                                                             out[7:0], pattern[7:0]));
+
     // Test-Logic-Reset by TMS selects IDCODE
     tap.load_ir(IR_BYPASS);
     tap.reset_by_tms();
@@ -2080,14 +2152,19 @@
     tap_reset_pulse(0);
     idcode_from_reset("first edge after trst_n with tck running");
 
-    // BIST status before any run
+    // BIST status before any run, and its length from the bits that follow it out
     tap.bist_status(status);
-    check(status == 0, $sformatf("MBIST_STATUS 0x%015h before any BIST run, expected 0", status));
+    check(status == 0, $sformatf("MBIST_STATUS 0x%021h before any BIST run, expected 0", status));
+    tail = 16'(random32());
+    tap.load_ir(IR_MBIST_STATUS);
+    tap.shift_dr(STATUS_BITS + 16, 128'(tail), out);
+    check(out[STATUS_BITS +: 16] == tail, $sformatf("MBIST_STATUS shifted 0x%04h after %0d bits for 0x%04h, so it is not %0d bits long",
+                                                    out[STATUS_BITS +: 16], STATUS_BITS, tail, STATUS_BITS));
     wait_slots(200);
     check_counters("tap");
   endtask
 
-  // stored words as the tables hold them (two ways), with odd parity
+  // stored words as the tables hold them, with odd parity
   function automatic bit [63:0] word24(entry_t e);
     bit [62:0] data = {1'b1, 13'(e.tag), e.scores, 9'(e.stamp)};
     return {data, ~^data};
@@ -2128,14 +2205,14 @@
     path = "";
     for (int attempt = 0; attempt < 8 && path.len() == 0; attempt++) begin
       rpe_ref_model model;
-      if (m < 6) begin
-        int level = (m < 4) ? 0 : 1;
-        int set = (m < 4) ? (random_range(127) | ((m & 1) << 7)) : random_range(127);
-        int way = (m < 4) ? (m >> 1) : (m - 4);
+      if (m < WIDE_MACROS) begin
+        int level = (m < MACROS24) ? 0 : 1;
+        int set = (m < MACROS24) ? (random_range(127) | ((m & 1) << 7)) : random_range(127);
+        int way = (m < MACROS24) ? (m >> 1) : (m - MACROS24);
         int sets = (level == 0) ? SETS24 : SETS16;
-        int tags [2];
+        int tags [WAYS];
         tags[0] = random_range(tag_limit(level) - 1);
-        tags[1] = tags[0] ^ 1;
+        for (int t = 1; t < WAYS; t++) tags[t] = (tags[0] + t) % tag_limit(level);
         foreach (tags[t]) send(level_address(level, bank, set, tags[t]), 4'(random32()), 9'(random32()));
         drain();
         model = tracker.live[0].model;
@@ -2183,8 +2260,8 @@
     note($sformatf("%0d register files mapped", macro_bank.size()));
   endtask
 
-  // one stuck bit in macro m of bank m (m = 0 to 6)
-  task automatic place_faults(output bit [55:0] expected);
+  // one stuck bit in macro m of bank m mod 8, for every macro number
+  task automatic place_faults(output bit [FAIL_BITS-1:0] expected);
     expected = 0;
     rpe_fault_128x64_pkg::path.delete();
     rpe_fault_128x64_pkg::bit_index.delete();
@@ -2192,22 +2269,27 @@
     rpe_fault_32x46_pkg::path.delete();
     rpe_fault_32x46_pkg::bit_index.delete();
     rpe_fault_32x46_pkg::value.delete();
-    for (int m = (WAYS == 2) ? 0 : 6; m < 7; m++) begin
-      int bank = m;
+    for (int m = 0; m < MACROS_PER_BANK; m++) begin
+      int bank = m % BANKS;
       string path;
       find_macro(bank, m, path);
       if (path.len() == 0) continue;
       note($sformatf("stuck bit in macro %0d of bank %0d: %s", m, bank, path));
-      if (m < 6) begin
+      if (m < WIDE_MACROS) begin
+        int position = random_range(63);
+        bit value = random_range(1);
+
+        // the first /16 file keeps a bit that the clear cannot reset, so its cleared words fail parity
+        if (m == MACROS24) value = (position != 0);
         rpe_fault_128x64_pkg::path.push_back(path);
-        rpe_fault_128x64_pkg::bit_index.push_back(random_range(63));
-        rpe_fault_128x64_pkg::value.push_back(random_range(1));
+        rpe_fault_128x64_pkg::bit_index.push_back(position);
+        rpe_fault_128x64_pkg::value.push_back(value);
       end else begin
         rpe_fault_32x46_pkg::path.push_back(path);
         rpe_fault_32x46_pkg::bit_index.push_back(random_range(45));
         rpe_fault_32x46_pkg::value.push_back(random_range(1));
       end
-      expected[7 * bank + m] = 1;
+      expected[MACROS_PER_BANK * bank + m] = 1;
     end
     rpe_fault_128x64_pkg::hit_count = 0;
     rpe_fault_32x46_pkg::hit_count = 0;
@@ -2220,12 +2302,12 @@
   int intra_bank [2];
   int intra_macro [2];
 
-  task automatic place_intra_faults(output bit [55:0] expected);
+  task automatic place_intra_faults(output bit [FAIL_BITS-1:0] expected);
     expected = 0;
     intra_bank[0] = random_range(7);
-    intra_macro[0] = random_range(5);
+    intra_macro[0] = random_range(WIDE_MACROS - 1);
     intra_bank[1] = random_range(7);
-    intra_macro[1] = 6;
+    intra_macro[1] = WIDE_MACROS;
     foreach (intra_bank[i]) begin
       int width;
       int aggressor;
@@ -2255,7 +2337,7 @@
         rpe_fault_32x46_pkg::intra_aggressor = aggressor;
         rpe_fault_32x46_pkg::intra_victim = victim;
       end
-      expected[7 * intra_bank[i] + intra_macro[i]] = 1;
+      expected[MACROS_PER_BANK * intra_bank[i] + intra_macro[i]] = 1;
     end
   endtask
 
@@ -2282,11 +2364,11 @@
   endtask
 
   // memory BIST under traffic
-  task automatic read_bist_status(output bit [57:0] status, input string label);
+  task automatic read_bist_status(output bit [STATUS_BITS-1:0] status, input string label);
     tap.bist_status(status);
     if (status[1]) begin
-      check(status[0] == 1'b0 && status[57:2] == 0,
-            $sformatf("%s: MBIST_STATUS 0x%015h while busy, expected done and fail bits 0", label, status));
+      check(status[0] == 1'b0 && status[STATUS_BITS-1:2] == 0,
+            $sformatf("%s: MBIST_STATUS 0x%021h while busy, expected done and fail bits 0", label, status));
     end
   endtask
 
@@ -2437,8 +2519,8 @@
   endfunction
 
   // from a rising edge of the run bit to the end of the run
-  task automatic bist_run_once(int run, bit [55:0] expected_fail, string fault = "none");
-    bit [57:0] status;
+  task automatic bist_run_once(int run, bit [FAIL_BITS-1:0] expected_fail, string fault = "none");
+    bit [STATUS_BITS-1:0] status;
     bit busy_seen;
     int polls;
     longint fall_slot;
@@ -2495,8 +2577,8 @@
     end while ((status[0] !== 1'b1 || status[1] !== 1'b0) && polls < 20);
     check(status[0] == 1'b1 && status[1] == 1'b0, $sformatf("BIST run %0d: not done after %0d status reads", run, polls));
     check(busy_seen, $sformatf("BIST run %0d: busy never seen", run));
-    check(status[57:2] == expected_fail, $sformatf("BIST run %0d: fail bits 0x%014h, expected 0x%014h", run,
-                                                   status[57:2], expected_fail));
+    check(status[STATUS_BITS-1:2] == expected_fail, $sformatf("BIST run %0d: fail bits 0x%020h, expected 0x%020h", run,
+                                                              status[STATUS_BITS-1:2], expected_fail));
     wait_ready("after BIST");
     check_write_log($sformatf("BIST run %0d", run));
     check_march(run, fall_slot, ready_rise_slot);
@@ -2517,10 +2599,59 @@
     end
   endtask
 
+  // Way 0 of /16 sets 0 to 31 in the bank whose first /16 file gets the stuck bit is written before
+  // the run, and each set is read once after it with the fault still there. The clear leaves
+  // those words failing, but the run also cleared their vector bits, so no drop may be counted.
+  // The reads use distinct /24 and /8 entries, because a second read of a word written after the
+  // run could meet a stuck bit in another file.
+  bit [31:0] stale_sources [$];
+
+  task automatic stale_rows_write();
+    int bank = MACROS24 % BANKS;
+    bit used24 [int];
+    bit used8 [int];
+    stale_sources.delete();
+    for (int set = 0; set < 32; set++) begin
+      bit [31:0] address;
+      int key24;
+      int key8;
+      do begin
+        address = address16(bank, set, random_range(tag_limit(1) - 1), 16'(random32()));
+        key24 = place24(address).bank * SETS24 + place24(address).set;
+        key8 = place8(address).bank * SETS8 + place8(address).set;
+      end while (used24.exists(key24) || used8.exists(key8));
+      used24[key24] = 1;
+      used8[key8] = 1;
+      stale_sources.push_back(address);
+      send(address, 4'hF, 9'd60);
+    end
+    drain();
+  endtask
+
+  task automatic stale_rows_read();
+    int unsigned earlier [5];
+    int unsigned later [5];
+    realtime capture_time;
+    drain();
+    #60;
+    read_counters(earlier, capture_time);
+    foreach (stale_sources[i]) send(stale_sources[i], 4'hF, 9'd60);
+    drain();
+    #60;
+    read_counters(later, capture_time);
+    for (int level = 0; level < 3; level++) begin
+      check(later[2 + level] == earlier[2 + level],
+            $sformatf("BIST run 1: PARITY_DROPS at level %0d rose by %0d on words that the clear left failing",
+                      level, later[2 + level] - earlier[2 + level]));
+    end
+  endtask
+
   task automatic test_bist();
-    bit [57:0] status;
-    bit [55:0] expected_fail;
+    bit [STATUS_BITS-1:0] status;
+    bit [FAIL_BITS-1:0] expected_fail;
     startup();
+    check(MACROS_PER_BANK == WAYS * (SETS24 + SETS16) / WIDE_WORDS + 1 && MACROS24 == WAYS * SETS24 / WIDE_WORDS,
+          $sformatf("bench: %0d macros a bank in the BIST numbering, but %0d ways", MACROS_PER_BANK, WAYS));
     configure(random_config(16'd77));
     land_idle("bist setup");
     map_macros();
@@ -2540,6 +2671,7 @@
         drain();
       end
       if (run == 1) begin
+        stale_rows_write();
         place_faults(expected_fail);
         fault = "stuck";
       end
@@ -2557,6 +2689,7 @@
       end
       bist_run_once(run, expected_fail, fault);
       if (run == 1) begin
+        stale_rows_read();
         clear_faults();
         configure(random_config(16'd90));
       end
@@ -2588,10 +2721,10 @@
     check_write_log("core reset during BIST");
     check_clear_only("core reset during BIST");
     read_bist_status(status, "after a core reset during BIST");
-    check(status == 0, $sformatf("MBIST_STATUS 0x%015h after a core reset stopped the run, expected 0", status));
+    check(status == 0, $sformatf("MBIST_STATUS 0x%021h after a core reset stopped the run, expected 0", status));
     wait_slots(1500);
     read_bist_status(status, "run bit held through a core reset");
-    check(status == 0, $sformatf("MBIST_STATUS 0x%015h: a run started from a run bit held through a core reset", status));
+    check(status == 0, $sformatf("MBIST_STATUS 0x%021h: a run started from a run bit held through a core reset", status));
     tap.bist_run(0);
 
     // a rising edge of the run bit during a core reset is lost
@@ -2608,7 +2741,7 @@
     check_clear_only("BIST request during a core reset");
     wait_slots(1500);
     read_bist_status(status, "BIST request during a core reset");
-    check(status == 0, $sformatf("MBIST_STATUS 0x%015h: a run bit raised during a core reset started a run", status));
+    check(status == 0, $sformatf("MBIST_STATUS 0x%021h: a run bit raised during a core reset started a run", status));
     tap.bist_run(0);
     wait_slots(200);
     check_counters("bist");
@@ -2888,7 +3021,7 @@
   endtask
 
 
-  // revision 2: half the severity at /8, new identifiers
+  // revision 2's half severity at /8, and the derivative's identifiers
   typedef struct {
     int level;
     bit [3:0] flags;
@@ -2962,7 +3095,7 @@
     int level_scores [4] = '{300, 600, 900, 1023};
     config_t c;
     bit [31:0] data;
-    bit [63:0] out;
+    bit [127:0] out;
     bit [31:0] code;
     startup();
 
@@ -3029,7 +3162,390 @@
 
     check_counters("revision");
     if (revision_failures > 0) begin
-      $error("revision: %0d checks failed, the RTL does not behave as revision 2", revision_failures);
+      $error("revision: %0d checks failed, the RTL does not behave as the three-way derivative", revision_failures);
+    end
+    run_way_cases();
+  endtask
+
+  // three-way derivative: stated scores and ways for the replacement rule, judged apart from the
+  // reference model, which checks every verdict as well
+  typedef struct {
+    int level;
+    int bank;
+    int set;
+    int tag;
+    bit [3:0] flags;
+    int score;
+    int way;
+    bit poison;
+    bit [15:0] epoch;
+    string label;
+  } way_step_t;
+
+  typedef struct {
+    string name;
+    int fill [3];
+    int touch;
+    int touch_severity;
+    int touch_way;
+    int victim;
+  } way_row_t;
+
+  localparam int TOUCH_NONE = -1;
+  localparam int TOUCH_NEW = 3;
+
+  // fill scores of ways 0 to 2, an optional write before the miss (a hit on a way, or a new tag
+  // that replaces touch_way), and the way that the miss must replace
+  way_row_t way_rows [] = '{
+    '{"victim way 0", '{100, 300, 400}, TOUCH_NONE, 0, 0, 0},
+    '{"victim way 1", '{200, 100, 400}, TOUCH_NONE, 0, 0, 1},
+    '{"victim way 2", '{200, 300, 100}, TOUCH_NONE, 0, 0, 2},
+    '{"ways 0 and 1 tie", '{101, 101, 301}, TOUCH_NONE, 0, 0, 0},
+    '{"ways 1 and 2 tie", '{301, 101, 101}, TOUCH_NONE, 0, 0, 1},
+    '{"ways 0 and 2 tie", '{101, 301, 101}, TOUCH_NONE, 0, 0, 0},
+    '{"all three tie", '{201, 201, 201}, TOUCH_NONE, 0, 0, 0},
+    '{"way 1 one below way 0", '{101, 100, 301}, TOUCH_NONE, 0, 0, 1},
+    '{"way 2 one below way 1", '{301, 101, 100}, TOUCH_NONE, 0, 0, 2},
+    '{"way 2 one below way 0", '{101, 301, 100}, TOUCH_NONE, 0, 0, 2},
+    '{"hit lifts way 0", '{200, 210, 220}, 0, 100, 0, 1},
+    '{"hit lifts way 1", '{210, 200, 220}, 1, 100, 1, 0},
+    '{"hit lifts way 2", '{220, 210, 200}, 2, 100, 2, 1},
+    '{"ways 1 and 2 tie after a hit on way 0", '{201, 151, 151}, 0, 100, 0, 1},
+    '{"ways 0 and 2 tie after a hit on way 1", '{151, 201, 151}, 1, 100, 1, 0},
+    '{"ways 0 and 1 tie after a hit on way 2", '{151, 151, 201}, 2, 100, 2, 0},
+    '{"way 2 one below way 1 after a hit on way 0", '{201, 151, 150}, 0, 100, 0, 2},
+    '{"way 2 one below way 0 after a hit on way 1", '{151, 201, 150}, 1, 100, 1, 2},
+    '{"way 1 one below way 0 after a hit on way 2", '{151, 150, 201}, 2, 100, 2, 1},
+    '{"hit on way 1 ties way 0", '{201, 151, 300}, 1, 50, 1, 0},
+    '{"hit on way 0 ties way 1", '{151, 201, 300}, 0, 50, 0, 0},
+    '{"hit on way 2 ties way 1", '{300, 201, 151}, 2, 50, 2, 1},
+    '{"hit on way 1 ties way 2", '{300, 151, 201}, 1, 50, 1, 1},
+    '{"new tag lifts way 0", '{100, 200, 300}, TOUCH_NEW, 400, 0, 1},
+    '{"new tag lifts way 1", '{300, 100, 200}, TOUCH_NEW, 400, 1, 2},
+    '{"new tag lifts way 2", '{300, 200, 100}, TOUCH_NEW, 400, 2, 1}
+  };
+
+  way_step_t way_steps [int];
+  bit [31:0] way_seen [int];
+  bit way_cases_on = 0;
+  int way_failures = 0;
+  int way_next_bank = 0;
+  int way_cases_in_bank [BANKS];
+  config_t way_config;
+  string way_case;
+
+  always @(posedge clk) begin
+    if (way_cases_on && verdict_valid === 1'b1) way_seen[int'(verdict_data[18:0])] = verdict_data;
+  end
+
+  function automatic void way_check(bit condition, string message);
+    check(condition, {"ways: ", message});
+    if (!condition) way_failures++;
+  endfunction
+
+  function automatic bit has_text(string text, string part);
+    for (int i = 0; i + part.len() <= text.len(); i++) begin
+      if (text.substr(i, i + part.len() - 1) == part) return 1;
+    end
+    return 0;
+  endfunction
+
+  function automatic string level_name(int level);
+    return (level == 0) ? "/24" : (level == 1) ? "/16" : "/8";
+  endfunction
+
+  // a fresh set for every case, over both halves of the /24 sets, in the given bank or the next
+  function automatic void way_place(int level, output int bank, output int set, output int tag_base,
+                                    input int wanted_bank = -1);
+    bank = (wanted_bank >= 0) ? wanted_bank : way_next_bank;
+    way_next_bank = (bank + 1) % BANKS;
+    set = (level == 0) ? (way_cases_in_bank[bank] * 67) % SETS24 : (way_cases_in_bank[bank] * 37) % SETS16;
+    way_cases_in_bank[bank]++;
+    tag_base = random_range(tag_limit(level) - 6);
+  endfunction
+
+  function automatic void way_begin(int level, string name, int spacing);
+    way_case = $sformatf("%s %s, spacing %0d", level_name(level), name, spacing);
+    way_steps.delete();
+    way_seen.delete();
+    start_write_log();
+  endfunction
+
+  // a tag keeps its flags in a case, so every flagged class holds the same score
+  task automatic way_send(int level, int bank, int set, int tag, bit [8:0] severity, int score, int way, string label,
+                          int spacing, bit poison = 0, bit [3:0] flags = 4'b0001);
+    way_step_t step;
+    send(level_address(level, bank, set, tag), flags, severity);
+    step.level = level;
+    step.bank = bank;
+    step.set = set;
+    step.tag = tag;
+    step.flags = flags;
+    step.score = score;
+    step.way = way;
+    step.poison = poison;
+    step.epoch = way_config.epoch;
+    step.label = label;
+    way_steps[offer_tag] = step;
+    gap(spacing - 1);
+  endtask
+
+  function automatic bit [39:0] way_scores(way_step_t step);
+    bit [39:0] scores = '0;
+    for (int k = 0; k < 4; k++) begin
+      if (step.flags[k]) scores[10 * k +: 10] = 10'(step.score);
+    end
+    return scores;
+  endfunction
+
+  // the stated word in the stated way's macro and row of the bank, else where such a word went
+  function automatic string way_write_problem(way_step_t step);
+    entry_t e = '0;
+    bit [63:0] word;
+    string bank_text = $sformatf("g_bank[%0d]", step.bank);
+    string wanted = (step.level == 0) ? $sformatf("g_sram24[%0d]", 2 * step.way + step.set / WIDE_WORDS) :
+                                        $sformatf("g_sram16[%0d]", step.way);
+    string elsewhere = "";
+    e.valid = 1;
+    e.tag = step.tag;
+    e.scores = way_scores(step);
+    e.stamp = step.epoch;
+    word = (step.level == 0) ? word24(e) : word16(e);
+    if (step.poison) word[0] = ~word[0];
+    foreach (write_logs[path]) begin
+      foreach (write_logs[path].word[i]) begin
+        if (write_logs[path].address[i] != step.set % WIDE_WORDS || write_logs[path].word[i] !== word) continue;
+        if (has_text(path, bank_text) && has_text(path, wanted)) return "";
+        elsewhere = {elsewhere, " ", path};
+      end
+    end
+    return $sformatf("the write of %h is not in row %0d of %s in %s%s", word, step.set % WIDE_WORDS, wanted, bank_text,
+                     (elsewhere.len() > 0) ? {" but in", elsewhere} : "");
+  endfunction
+
+  task automatic way_judge();
+    drain();
+    rpe_fault_128x64_pkg::write_log_on = 0;
+    rpe_fault_32x46_pkg::write_log_on = 0;
+    #1;
+    foreach (way_steps[tag]) begin
+      way_step_t step = way_steps[tag];
+      bit [39:0] scores = way_scores(step);
+      bit [31:0] expected;
+      expected = score_verdict(way_config, (step.level == 0) ? scores : '0, (step.level == 1) ? scores : '0, '0, 19'(tag));
+      if (!way_seen.exists(tag)) begin
+        way_check(0, $sformatf("%s: %s: no verdict", way_case, step.label));
+      end else begin
+        way_check(way_seen[tag] == expected, $sformatf("%s: %s: verdict %s, expected %s for a score of %0d", way_case,
+                                                       step.label, show_verdict(way_seen[tag]), show_verdict(expected),
+                                                       step.score));
+      end
+      if (step.way >= 0) begin
+        string problem = way_write_problem(step);
+        way_check(problem == "", $sformatf("%s: %s: %s", way_case, step.label, problem));
+      end
+    end
+    way_steps.delete();
+    way_seen.delete();
+  endtask
+
+  // three tags fill one set, and the first must then hit with its own score
+  task automatic third_entry_case(int level, int spacing);
+    int bank;
+    int set;
+    int tag;
+    way_place(level, bank, set, tag);
+    way_begin(level, "third entry", spacing);
+    way_send(level, bank, set, tag, 9'd100, 100, 0, "first tag", spacing);
+    way_send(level, bank, set, tag + 1, 9'd200, 200, 1, "second tag", spacing);
+    way_send(level, bank, set, tag + 2, 9'd300, 300, 2, "third tag", spacing);
+    way_send(level, bank, set, tag, 9'd50, 150, 0, "first tag again", spacing);
+    way_send(level, bank, set, tag + 1, 9'd5, 205, 1, "second tag again", spacing);
+    way_send(level, bank, set, tag + 2, 9'd5, 305, 2, "third tag again", spacing);
+    way_judge();
+  endtask
+
+  // fill, an optional write, a miss, then every tag again: the survivors hit, the new tag hits,
+  // and the replaced tag misses last
+  task automatic way_row_case(int level, way_row_t row, int spacing, int wanted_bank);
+    int bank;
+    int set;
+    int base;
+    int held_tag [3];
+    int held_score [3];
+    int replaced;
+    int new_tag;
+    way_place(level, bank, set, base, wanted_bank);
+    way_begin(level, row.name, spacing);
+    new_tag = base + 4;
+    for (int w = 0; w < 3; w++) begin
+      held_tag[w] = base + w;
+      held_score[w] = row.fill[w];
+      way_send(level, bank, set, held_tag[w], 9'(row.fill[w]), row.fill[w], w, $sformatf("fill way %0d", w), spacing);
+    end
+    if (row.touch == TOUCH_NEW) begin
+      held_tag[row.touch_way] = base + 3;
+      held_score[row.touch_way] = row.touch_severity;
+      way_send(level, bank, set, base + 3, 9'(row.touch_severity), row.touch_severity, row.touch_way,
+               "new tag before the miss", spacing);
+    end else if (row.touch != TOUCH_NONE) begin
+      held_score[row.touch] += row.touch_severity;
+      way_send(level, bank, set, held_tag[row.touch], 9'(row.touch_severity), held_score[row.touch], row.touch,
+               $sformatf("hit on way %0d before the miss", row.touch), spacing);
+    end
+    way_send(level, bank, set, new_tag, 9'd60, 60, row.victim, "miss", spacing);
+    replaced = held_tag[row.victim];
+    for (int w = 0; w < 3; w++) begin
+      if (w == row.victim) continue;
+      way_send(level, bank, set, held_tag[w], 9'd3, held_score[w] + 3, w, $sformatf("way %0d kept", w), spacing);
+    end
+    way_send(level, bank, set, new_tag, 9'd3, 63, row.victim, "new tag again", spacing);
+    way_send(level, bank, set, replaced, 9'd3, 3, -1, "replaced tag again", spacing);
+    way_judge();
+  endtask
+
+  // the sum over the four classes decides, not class 0 alone nor the highest class
+  task automatic class_sum_case(int level, int spacing);
+    int bank;
+    int set;
+    int base;
+    way_place(level, bank, set, base);
+    way_begin(level, "sum over the classes", spacing);
+    way_send(level, bank, set, base, 9'd100, 100, 0, "fill way 0", spacing, 0, 4'b0011);
+    way_send(level, bank, set, base + 1, 9'd150, 150, 1, "fill way 1", spacing, 0, 4'b0001);
+    way_send(level, bank, set, base + 2, 9'd60, 60, 2, "fill way 2", spacing, 0, 4'b1111);
+    way_send(level, bank, set, base + 3, 9'd60, 60, 1, "miss", spacing);
+    way_send(level, bank, set, base, 9'd3, 103, 0, "way 0 kept", spacing, 0, 4'b0011);
+    way_send(level, bank, set, base + 2, 9'd3, 63, 2, "way 2 kept", spacing, 0, 4'b1111);
+    way_send(level, bank, set, base + 3, 9'd3, 63, 1, "new tag again", spacing);
+    way_send(level, bank, set, base + 1, 9'd3, 3, -1, "replaced tag again", spacing);
+    way_judge();
+  endtask
+
+  // way 0, written two epochs before the others, holds the highest stored sum and the lowest
+  // decayed one (400 >> 2)
+  task automatic decayed_case(int level, int spacing);
+    int bank;
+    int set;
+    int base;
+    way_place(level, bank, set, base);
+    way_begin(level, "decayed sums", spacing);
+    way_send(level, bank, set, base, 9'd400, 400, 0, "fill way 0", spacing);
+    way_judge();
+    way_config = revision_config(level, way_config.epoch + 16'd2);
+    configure(way_config);
+    land_idle("decayed sums");
+    way_begin(level, "decayed sums", spacing);
+    way_send(level, bank, set, base + 1, 9'd150, 150, 1, "fill way 1", spacing);
+    way_send(level, bank, set, base + 2, 9'd200, 200, 2, "fill way 2", spacing);
+    way_send(level, bank, set, base + 3, 9'd60, 60, 0, "miss", spacing);
+    way_send(level, bank, set, base + 1, 9'd3, 153, 1, "way 1 kept", spacing);
+    way_send(level, bank, set, base + 2, 9'd3, 203, 2, "way 2 kept", spacing);
+    way_send(level, bank, set, base + 3, 9'd3, 63, 0, "new tag again", spacing);
+    way_send(level, bank, set, base, 9'd3, 3, -1, "replaced tag again", spacing);
+    way_judge();
+  endtask
+
+  // an epoch step of 512 empties both window vectors, so every way is invalid however high its
+  // sum, and the misses fill ways 0, 1 and 2 in turn
+  task automatic all_invalid_case(int level, int spacing);
+    int bank;
+    int set;
+    int base;
+    int fill [3] = '{500, 100, 300};
+    way_place(level, bank, set, base);
+    way_begin(level, "all ways invalid", spacing);
+    for (int w = 0; w < 3; w++) way_send(level, bank, set, base + w, 9'(fill[w]), fill[w], w, $sformatf("fill way %0d", w), spacing);
+    way_judge();
+    way_config = revision_config(level, way_config.epoch + 16'h0200);
+    configure(way_config);
+    land_idle("all ways invalid");
+    way_begin(level, "all ways invalid", spacing);
+    for (int w = 0; w < 3; w++) way_send(level, bank, set, base + 3 + w, 9'(40 + 10 * w), 40 + 10 * w, w, $sformatf("new tag %0d", w), spacing);
+    for (int w = 0; w < 3; w++) way_send(level, bank, set, base + 3 + w, 9'd3, 43 + 10 * w, w, $sformatf("new tag %0d again", w), spacing);
+    way_send(level, bank, set, base + 1, 9'd7, 7, -1, "tag of the old way 1", spacing);
+    way_judge();
+  endtask
+
+  // The arm poisons the write of way p by a hit. Every read of the set until a miss replaces
+  // that way, forwarded or from the SRAM, counts a drop, and the miss takes the poisoned way
+  // although another way holds the lowest sum.
+  task automatic parity_way_case(int level, int poisoned, int spacing);
+    int bank;
+    int set;
+    int base;
+    int fill [3];
+    int order [3];
+    int unsigned earlier [5];
+    int unsigned later [5];
+    realtime capture_time;
+    way_place(level, bank, set, base);
+    way_begin(level, $sformatf("parity drop in way %0d", poisoned), spacing);
+    for (int k = 0; k < 3; k++) order[k] = (poisoned + k) % 3;
+    fill[order[0]] = 300;
+    fill[order[1]] = 100;
+    fill[order[2]] = 200;
+    for (int w = 0; w < 3; w++) way_send(level, bank, set, base + w, 9'(fill[w]), fill[w], w, $sformatf("fill way %0d", w), 6);
+    drain();
+    #60;
+    read_counters(earlier, capture_time);
+    arm_and_land(3'b001 << level);
+    way_send(level, bank, set, base + order[0], 9'd10, fill[order[0]] + 10, order[0], "poisoned hit", spacing, 1);
+    way_send(level, bank, set, base + order[1], 9'd10, fill[order[1]] + 10, order[1], "hit beside it", spacing);
+    way_send(level, bank, set, base + order[2], 9'd10, fill[order[2]] + 10, order[2], "second hit beside it", spacing);
+    way_send(level, bank, set, base + 3, 9'd60, 60, poisoned, "miss", spacing);
+    way_send(level, bank, set, base + order[1], 9'd3, fill[order[1]] + 13, order[1], "way kept", spacing);
+    way_send(level, bank, set, base + order[2], 9'd3, fill[order[2]] + 13, order[2], "other way kept", spacing);
+    way_send(level, bank, set, base + 3, 9'd3, 63, poisoned, "new tag again", spacing);
+    way_send(level, bank, set, base + order[0], 9'd3, 3, -1, "poisoned tag again", spacing);
+    way_judge();
+    #60;
+    read_counters(later, capture_time);
+    for (int l = 0; l < 3; l++) begin
+      way_check(later[2 + l] - earlier[2 + l] == ((l == level) ? 3 : 0),
+                $sformatf("%s: PARITY_DROPS at level %0d rose by %0d, expected %0d", way_case, l, later[2 + l] - earlier[2 + l],
+                          (l == level) ? 3 : 0));
+    end
+  endtask
+
+  task automatic run_way_cases();
+    note("three-way cases");
+    way_failures = 0;
+    way_cases_on = 1;
+    traffic_mode = MODE_IDLE;
+    drain();
+    for (int level = 0; level < 2; level++) begin
+      // a step of 4096 epochs empties every set, and the other level's cases come later
+      way_config = revision_config(level, committed.epoch + 16'h1000);
+      configure(way_config);
+      land_idle("three-way cases");
+      way_next_bank = 0;
+      foreach (way_cases_in_bank[b]) way_cases_in_bank[b] = 0;
+      third_entry_case(level, 6);
+      third_entry_case(level, 1);
+
+      // back to back in every bank, then one bank for each row and spacing, where spacings 7 and
+      // 8 read the set from the SRAM and take every row to every bank
+      for (int bank = 0; bank < BANKS; bank++) begin
+        foreach (way_rows[r]) way_row_case(level, way_rows[r], 1, bank);
+      end
+      for (int spacing = 2; spacing <= 8; spacing++) begin
+        foreach (way_rows[r]) way_row_case(level, way_rows[r], spacing, (r + spacing) % BANKS);
+      end
+      class_sum_case(level, 1);
+      class_sum_case(level, 6);
+      decayed_case(level, 1);
+      decayed_case(level, 6);
+      all_invalid_case(level, 1);
+      all_invalid_case(level, 6);
+      for (int spacing = 1; spacing <= 6; spacing++) begin
+        for (int poisoned = 0; poisoned < 3; poisoned++) parity_way_case(level, poisoned, spacing);
+      end
+    end
+    way_cases_on = 0;
+    check_counters("ways");
+    if (way_failures > 0) begin
+      $error("ways: %0d checks failed, the RTL does not behave as the three-way derivative", way_failures);
     end
   endtask
 
@@ -3044,7 +3560,8 @@
     case (test_name)
       "workload": watchdog_us = 40;
       "random": watchdog_us = 80;
-      "revision": watchdog_us = 20;
+      "revision": watchdog_us = 120;
+      "ways": watchdog_us = 100;
       default: watchdog_us = 200;
     endcase
     #(watchdog_us * 1000.0);
@@ -3058,7 +3575,7 @@
                    seed, clk_period, hclk_period, hclk_phase, tck_period, tck_phase));
     case (test_name)
       "workload", "random", "spacing", "epoch", "config", "parity", "ahb", "tap", "bist", "reset", "traces",
-      "revision": ;
+      "revision", "ways": ;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
@@ -3155,6 +3672,16 @@
       finish_run();
     end
   end
+
+  // the three-way cases alone
+  initial begin
+    #0;
+    if (test_name == "ways") begin
+      startup();
+      run_way_cases();
+      finish_run();
+    end
+  end
 
   // the configuration traces alone, +trace=NAME for one
   initial begin
diff -ruN a/tb/rpe_tb_pkg.sv b/tb/rpe_tb_pkg.sv
--- a/tb/rpe_tb_pkg.sv
+++ b/tb/rpe_tb_pkg.sv
@@ -69,9 +69,9 @@
   localparam bit [7:0] REG_PARITY_DROPS_16 = 8'h4C;
   localparam bit [7:0] REG_PARITY_DROPS_8 = 8'h50;
 
-  // revision 2: "RPE2", and IDCODE version 2
-  localparam bit [31:0] ID_VALUE = 32'h5250_4532;
-  localparam bit [31:0] IDCODE_VALUE = 32'h2525_0001;
+  // three-way derivative: "RPE3", and its own IDCODE
+  localparam bit [31:0] ID_VALUE = 32'h5250_4533;
+  localparam bit [31:0] IDCODE_VALUE = 32'h1525_3001;
 
   localparam bit [3:0] IR_IDCODE = 4'b0001;
   localparam bit [3:0] IR_MBIST_CTRL = 4'b0100;
@@ -146,9 +146,13 @@
     return register_mask(address) != 0 || address == REG_COMMIT;
   endfunction
 
-  // memory BIST as the register files' write ports show it
-  localparam int MACROS_PER_BANK = 7;
-  localparam int WIDE_MACROS = 6;
+  // memory BIST as the register files' write ports show it, with the bank's macros numbered as
+  // its fail bits: g_sram24[0..5], g_sram16[0..2], g_sram8[0]
+  localparam int MACROS_PER_BANK = 10;
+  localparam int MACROS24 = 6;
+  localparam int WIDE_MACROS = 9;
+  localparam int FAIL_BITS = 8 * MACROS_PER_BANK;
+  localparam int STATUS_BITS = 2 + FAIL_BITS;
   localparam int WIDE_WORDS = 128;
   localparam int WRITE_ELEMENTS = 5;
   localparam int SEQUENCE_CYCLES = 129;
