deliberate test bug: bit 12 of the frame number never rises, so the wrap simulation must fail at frame 4096

--- a/rtl/aer_formatter.sv
+++ b/rtl/aer_formatter.sv
@@ -133,3 +133,3 @@
       if (head_last) begin
-        frame_number <= frame_number + 1'b1;
+        frame_number <= (frame_number + 1'b1) & ~(NUMBER_W'(1) << 12);
         record_index <= '0;
