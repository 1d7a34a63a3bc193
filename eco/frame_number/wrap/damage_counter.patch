deliberate test bug: bit 12 of the frame number never rises, so the wrap simulation must fail at frame 4096

--- a/rtl/aer_formatter.sv
+++ b/rtl/aer_formatter.sv
@@ -138,3 +138,3 @@
     end else begin
-      frame_number <= head_number;
+      frame_number <= head_number & ~(NUMBER_W'(1) << 12);
       number_step <= pop & head_last;
