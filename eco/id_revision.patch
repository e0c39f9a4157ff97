--- a/rtl/top/reg_bank.sv
+++ b/rtl/top/reg_bank.sv
@@ -46,7 +46,7 @@ module reg_bank #(
 );
 
   // Block code, the channels' lag count and the revision. Revision 1 held 8'h43 where the lag count is now.
-  localparam logic [31:0] ID_VALUE = {16'h464E, 8'(LAGS), 8'h02};
+  localparam logic [31:0] ID_VALUE = {16'h464E, 8'(LAGS), 8'h03};
   localparam logic [8:0]  CHANNEL_DELAY = 9'h008;
   localparam logic [3:0]  READ_WAIT = 4'd11;   // chain sampled 12 cycles after the strobe
 
