deliberate test bug: the blanking mark reaches the residual registers one group late
--- a/build/lp/tree/rtl/slice_decoder.sv
+++ b/build/lp/tree/rtl/slice_decoder.sv
@@ -211,15 +211,18 @@
   // or a clamped fullness blanks the groups after it.
   logic frame_blank;
   logic residual_blank;                     // mark of the group in the residual registers
+  logic late_blank;
 
   assign blank_group = frame_blank | (cfg_blank_on_error & (|escape));
 
   always_ff @(posedge pipe_clk) begin
     if (filling) begin
       frame_blank <= cfg_blank_on_error & zero_taken;
+      late_blank <= 1'b0;
     end else if (advance) begin
       frame_blank <= blank_group | (cfg_blank_on_error & (zero_taken | clamped));
-      residual_blank <= blank_group | other_blank_group;
+      late_blank <= blank_group | other_blank_group;
+      residual_blank <= late_blank;
     end
   end
 
