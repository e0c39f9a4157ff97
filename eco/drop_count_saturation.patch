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
