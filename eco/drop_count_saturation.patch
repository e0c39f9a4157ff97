--- a/rtl/chan/wave_buffers.sv
+++ b/rtl/chan/wave_buffers.sv
@@ -208,7 +208,7 @@
       drop_count <= '0;
     end else if (drop_count_clear) begin
       drop_count <= {15'd0, drop};
-    end else if (drop) begin
+    end else if (drop && drop_count != 16'hFFFF) begin
       drop_count <= drop_count + 16'd1;
     end
   end
--- a/tb/funen_corr_tb.sv
+++ b/tb/funen_corr_tb.sv
@@ -1841,6 +1841,92 @@
     core_cycles(10);
   endtask
 
+  // DROP COUNT SATURATION
+  // Channel 0 alone sums one-W-chip waveforms at the highest code rate behind a
+  // stalled stream, so every W chip from the fifth on is dropped. The links run
+  // idle at the highest pair rate, and 65,536 drops take about 100 ms, so this
+  // run is kept out of the signed-off set.
+  localparam int DROP_PERIOD_PS = 20040;
+  localparam int DROP_WATCHDOG_US = 150000;
+  localparam logic [31:0] CODE_STEP_MAX = 32'h4400_0000;
+  localparam int DROP_CYCLES_MIN = 140;     // a W chip lasts at least 70 pairs, two cycles apart
+  localparam int DROP_NEAR_FULL = 16;
+  localparam int DROP_READS_MAX = 4000;
+
+  task automatic run_drop_saturation();
+    logic [31:0] count;
+    logic [31:0] previous;
+    realtime written;
+    int cycles;
+    int reads;
+
+    ready_forced_low = 1'b1;
+    core_rst_n = 1'b0;
+    dir_rst_n = 1'b0;
+    ref_rst_n = 1'b0;
+    reg_rst_n = 1'b0;
+    link_mode = LINKS_IDLE;
+    #200;
+    core_rst_n = 1'b1;
+    dir_rst_n = 1'b1;
+    ref_rst_n = 1'b1;
+    reg_rst_n = 1'b1;
+    core_cycles(60);
+
+    write_register(top_address(LINK_CTRL), 32'd1);
+    write_register(channel_address(0, CODE_STEP), CODE_STEP_MAX);
+    write_register(top_address(DELAY_NEXT), 32'd8 << 14);
+    write_register(top_address(COMMIT), 32'd1);
+    pulse_epoch();
+    core_cycles(140);
+    write_register(channel_address(0, CTRL), 32'd1);
+
+    // count up to 0xFFFF
+    // Between reads the bench sleeps for fewer cycles than the drops left can take,
+    // and reads back to back over the last few.
+    previous = 32'd0;
+    reads = 0;
+    do begin
+      read_register(channel_address(0, DROP_COUNT), count);
+      if (count < previous)
+        fail($sformatf("DROP_COUNT fell from %04h to %04h without a write", previous, count));
+      if (count > 32'hFFFF)
+        fail($sformatf("DROP_COUNT reads %08h", count));
+      if (count < 32'hFFFF - DROP_NEAR_FULL) begin
+        core_cycles(int'(32'hFFFF - DROP_NEAR_FULL - count) * DROP_CYCLES_MIN);
+      end else begin
+        reads++;
+        if (reads > DROP_READS_MAX)
+          fail($sformatf("DROP_COUNT stopped at %04h", count));
+      end
+      previous = count;
+    end while (count != 32'hFFFF);
+    $display("DROP_COUNT reached FFFF at %0.3f ms", $realtime / 1.0e6);
+
+    // further drops hold it there and set STATUS.drop again
+    write_register(channel_address(0, STATUS), 32'h10);
+    core_cycles(20 * DROP_CYCLES_MIN);
+    check_register(channel_address(0, STATUS), 32'h10, 32'h10, "STATUS.drop after drops at FFFF");
+    check_register(channel_address(0, DROP_COUNT), 32'hFFFF, '1, "DROP_COUNT after drops at FFFF");
+    check_register(channel_address(0, WF_COUNT), 32'd4, '1, "WF_COUNT behind the stalled stream");
+
+    // A write clears the count. A drop in the write's own cycle counts one, and
+    // every later drop is at least a W chip after it.
+    written = $realtime;
+    write_register(channel_address(0, DROP_COUNT), 32'hFFFF);
+    read_register(channel_address(0, DROP_COUNT), count);
+    cycles = int'(($realtime - written) / core_period);
+    if (count > 32'(1 + cycles / DROP_CYCLES_MIN))
+      fail($sformatf("DROP_COUNT reads %0d within %0d cycles of a write", count, cycles));
+    $display("DROP_COUNT reads %0d within %0d cycles of a write", count, cycles);
+    previous = count;
+    core_cycles(20 * DROP_CYCLES_MIN);
+    read_register(channel_address(0, DROP_COUNT), count);
+    if (count <= previous || count > previous + 21)
+      fail($sformatf("DROP_COUNT reads %0d twenty W chips after %0d", count, previous));
+    check_register(channel_address(0, STATUS), 32'h10, 32'h10, "STATUS.drop after the write");
+  endtask
+
   // MAIN
   initial begin
     core_rst_n = 1'b0;
@@ -1880,8 +1966,15 @@
 
     if (!$value$plusargs("test=%s", test))
       test = "workload";
-    $readmemh({"tests/cases/", test, "/param.hex"}, param);
-    $readmemh({"tests/cases/", test, "/expect.hex"}, expected);
+    if (test == "drop_saturation") begin
+      param = '{default: 32'd0};
+      param[P_PERIOD_PS] = DROP_PERIOD_PS;
+      param[P_READY_PERCENT] = 100;
+      param[P_WATCHDOG_US] = DROP_WATCHDOG_US;
+    end else begin
+      $readmemh({"tests/cases/", test, "/param.hex"}, param);
+      $readmemh({"tests/cases/", test, "/expect.hex"}, expected);
+    end
     slots = int'(param[P_SLOTS]);
     period_ps = int'(param[P_PERIOD_PS]);
     dir_phase_ps = int'(param[P_DIR_PHASE_PS]);
@@ -1913,6 +2006,7 @@
           "dll": run_dll();
           "registers": run_registers();
           "delay_step": run_delay_step();
+          "drop_saturation": run_drop_saturation();
           default: fail($sformatf("unknown test %s", test));
         endcase
         $display("%0d waveforms checked, %0d outside the compared segments", waveforms_checked,
--- a/tb/link_driver.sv
+++ b/tb/link_driver.sv
@@ -31,7 +31,9 @@
   initial begin
     if (!$value$plusargs("test=%s", test))
       test = "workload";
-    $readmemh({"tests/cases/", test, "/", LINK, ".hex"}, stimulus);
+    // The drop test keeps its links idle and has no case folder.
+    if (test != "drop_saturation")
+      $readmemh({"tests/cases/", test, "/", LINK, ".hex"}, stimulus);
   end
 
   // SLOT TIMING
