diff -ruN a/tb/rpe_tb.sv b/tb/rpe_tb.sv
--- a/tb/rpe_tb.sv
+++ b/tb/rpe_tb.sv
@@ -2083,10 +2083,50 @@
     // BIST status before any run
     tap.bist_status(status);
     check(status == 0, $sformatf("MBIST_STATUS 0x%015h before any BIST run, expected 0", status));
+
+    run_bit_with_tck_stopped();
     wait_slots(200);
     check_counters("tap");
   endtask
 
+  // The run bit is written in Update-DR and tck stops low after the falling edge there, under
+  // traffic. The bit must reach the core from that edge, since no further tck edge may come.
+  task automatic run_bit_with_tck_stopped();
+    int cycles = 0;
+    note("run bit written just before tck stops");
+    tap.bist_run(0);
+    wait_ready("before the run bit with tck stopped");
+    ready_fall_allowed = 1;
+    bist_pending = 1;
+
+    // Select-DR, Capture-DR, Shift-DR, Exit1-DR with a 1 shifted in, Update-DR
+    tap.add(1);
+    tap.add(0);
+    tap.add(0);
+    tap.add(1, 1);
+    tap.add(1);
+    tap.play();
+    tck_enable = 0;
+    @(negedge tck);
+    check(engine_ready === 1'b1, "tap: run bit taken before the falling tck edge in Update-DR, engine_ready already low");
+
+    while (engine_ready === 1'b1 && cycles < 8) begin
+      @(negedge clk);
+      cycles++;
+    end
+    check(engine_ready === 1'b0,
+          $sformatf("tap: run bit written in Update-DR with tck stopped started no run, engine_ready %b after %0d core cycles",
+                    engine_ready, cycles));
+    if (engine_ready === 1'b0) note($sformatf("engine_ready low %0d core cycles after the falling tck edge in Update-DR", cycles));
+
+    // tck again, Run-Test/Idle and the end of the run
+    tck_enable = 1;
+    tap.add(0);
+    tap.play();
+    wait_ready("run started with tck stopped");
+    tap.bist_run(0);
+  endtask
+
   // stored words as the tables hold them (two ways), with odd parity
   function automatic bit [63:0] word24(entry_t e);
     bit [62:0] data = {1'b1, 13'(e.tag), e.scores, 9'(e.stamp)};
@@ -2517,6 +2557,84 @@
     end
   endtask
 
+  // Every 128x64 file reads bit 3 as 1, so each run fails those files alone. done reaches the
+  // TAP through two tck flops, so a capture in the two tck edges after rst_n can still show the
+  // finished run, and must then carry its fail bits. rst_n falls 1 ns after the edge into
+  // Select-DR, then 1 ns after the edge into Capture-DR, each time after a fresh run.
+  task automatic status_after_reset_case();
+    bit [63:0] out;
+    bit [55:0] expected = 0;
+    string entered [2] = '{"SELECT_DR", "CAPTURE_DR"};
+    note("MBIST_STATUS captured right after a core reset");
+    traffic_mode = MODE_IDLE;
+    drain();
+
+    // stuck bit in every wide file
+    rpe_fault_128x64_pkg::path.delete();
+    rpe_fault_128x64_pkg::bit_index.delete();
+    rpe_fault_128x64_pkg::value.delete();
+    rpe_fault_32x46_pkg::path.delete();
+    for (int bank = 0; bank < BANKS; bank++) begin
+      for (int m = 0; m < WIDE_MACROS; m++) begin
+        rpe_fault_128x64_pkg::path.push_back(macro_path[bank][m]);
+        rpe_fault_128x64_pkg::bit_index.push_back(3);
+        rpe_fault_128x64_pkg::value.push_back(1);
+        expected[7 * bank + m] = 1;
+      end
+    end
+    rpe_fault_128x64_pkg::hit_count = 0;
+    rpe_fault_32x46_pkg::hit_count = 0;
+    rpe_fault_128x64_pkg::generation++;
+    rpe_fault_32x46_pkg::generation++;
+
+    foreach (entered[i]) begin
+      int polls = 0;
+
+      // failing run, polled until done
+      wait_ready($sformatf("before failing run %0d", i));
+      ready_fall_allowed = 1;
+      bist_pending = 1;
+      tap.load_ir(IR_MBIST_CTRL);
+      tap.shift_dr(1, 0, out);
+      tap.shift_dr(1, 1, out);
+      wait_ready_low($sformatf("failing run %0d", i), 400);
+      tap.load_ir(IR_MBIST_STATUS);
+      do begin
+        repeat (20) @(posedge tck);
+        tap.shift_dr(58, 0, out);
+        polls++;
+      end while (out[0] !== 1'b1 && polls < 10);
+      check(out[1:0] == 2'b01 && out[57:2] == expected,
+            $sformatf("bist: stuck bit 3 in every 128x64 file, run %0d: MBIST_STATUS 0x%015h after %0d reads, expected done with fail bits 0x%014h",
+                      i, out[57:0], polls, expected));
+
+      // shift_dr spends its first edge in Run-Test/Idle, so its second edge enters Select-DR
+      fork
+        tap.shift_dr(58, 0, out);
+        begin
+          repeat (2 + i) @(posedge tck);
+          #1.0;
+          check(tap.state.name() == entered[i], $sformatf("bench: rst_n fell in %s, expected %s", tap.state.name(), entered[i]));
+          core_reset_pulse();
+        end
+      join
+      note($sformatf("MBIST_STATUS captured at tck edge %0d after rst_n fell: done %b, busy %b, fail bits 0x%014h", 2 - i,
+                     out[0], out[1], out[57:2]));
+      check((out[1:0] == 2'b01 && out[57:2] == expected) || (out[0] == 1'b0 && out[57:2] == 0),
+            $sformatf("bist: status after core reset, captured at tck edge %0d after rst_n fell: MBIST_STATUS 0x%015h (done %b, busy %b, fail bits 0x%014h), expected done 1 and busy 0 with fail bits 0x%014h, or done 0 with none",
+                      2 - i, out[57:0], out[0], out[1], out[57:2], expected));
+
+      // done and busy of the next capture
+      tap.shift_dr(2, 0, out);
+      check(out[0] == 1'b0, $sformatf("bist: status after core reset, next capture: done %b busy %b, expected done 0", out[0], out[1]));
+    end
+
+    clear_faults();
+    wait_ready("after the status captures");
+    tap.bist_run(0);
+    traffic_mode = MODE_POOL;
+  endtask
+
   task automatic test_bist();
     bit [57:0] status;
     bit [55:0] expected_fail;
@@ -2610,6 +2728,8 @@
     read_bist_status(status, "BIST request during a core reset");
     check(status == 0, $sformatf("MBIST_STATUS 0x%015h: a run bit raised during a core reset started a run", status));
     tap.bist_run(0);
+
+    status_after_reset_case();
     wait_slots(200);
     check_counters("bist");
   endtask
