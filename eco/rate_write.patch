--- a/rtl/chan/chan_regs.sv
+++ b/rtl/chan/chan_regs.sv
@@ -35,6 +35,7 @@
   output logic [11:0]        start_x2b,
   output logic [5:0]         prn,
   output logic               drop_count_clear,
+  output logic               code_step_write,  // CODE_STEP loads at the end of this cycle
 
   // Status
   input  logic               locked,
@@ -95,7 +96,8 @@
   logic        settings_clk;
   logic        read_clk;
 
-  assign write_strobe = cfg_sel && cfg_write;
+  assign write_strobe    = cfg_sel && cfg_write;
+  assign code_step_write = write_strobe && cfg_addr == ADDR_CODE_STEP;
 
   // RESTART
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/chan/corr_channel.sv
+++ b/rtl/chan/corr_channel.sv
@@ -139,6 +139,7 @@
   logic [11:0] start_x2b;
   logic [5:0]  prn;
   logic        drop_count_clear;
+  logic        code_step_write;
   logic        locked;
   logic        clamped;
   logic [17:0] offset;
@@ -183,6 +184,7 @@
     .start_x2b        (start_x2b),
     .prn              (prn),
     .drop_count_clear (drop_count_clear),
+    .code_step_write  (code_step_write),
     .locked           (locked),
     .clamped          (clamped),
     .offset           (offset),
@@ -343,6 +345,7 @@
     .restart       (restart),
     .enable        (enable),
     .sample_valid  (accept),
+    .step_write    (code_step_write),
     .delay         (delay),
     .dll_corr      (dll_corr),
     .gen_chip      (ref_gen_chip),
--- a/rtl/chan/ref_tracker.sv
+++ b/rtl/chan/ref_tracker.sv
@@ -6,6 +6,7 @@
   input  logic               restart,
   input  logic               enable,
   input  logic               sample_valid,    // pair taken this cycle
+  input  logic               step_write,      // CODE_STEP changes after this cycle
   input  logic [31:0]        delay,           // Q18.14 samples
   input  logic signed [31:0] dll_corr,        // Q16.16 samples
   input  logic               gen_chip,        // reflected generator before this pair's steps
@@ -73,9 +74,11 @@
   // twice, the second time in the cycle after the pair. Doubles are spaced by
   // 16 pairs so that a W chip never shrinks below the lag count, which would
   // dump two lags on one pair.
+  // A pair in the cycle in which CODE_STEP loads does not double, because its
+  // second advance would take the new step. The double waits for the next pair.
   assign behind       = offset < target;
   assign ahead        = offset > target;
-  assign doubling     = sample_valid && ahead && double_wait == 4'd0;
+  assign doubling     = sample_valid && ahead && double_wait == 4'd0 && !step_write;
   assign code_take    = sample_valid && !behind;
   assign code_advance = code_take || second_advance;
 
