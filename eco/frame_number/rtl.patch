diff --git a/rtl/aer_formatter.sv b/rtl/aer_formatter.sv
index a551951..38e43f4 100644
--- a/rtl/aer_formatter.sv
+++ b/rtl/aer_formatter.sv
@@ -52,6 +52,8 @@ module aer_formatter
   assign event_data = {(LINK_W - 2 * FIELD_W)'(0), second_field, first_field};
 
   // SOURCE SELECT
+  // Bit 63 of a buffered beat marks a record. The moment of a record never reaches that bit, and an
+  // event beat leaves it clear, so the link register can tell records from markers after a mode change.
   logic push;
   logic [LINK_W-1:0] push_data;
   logic push_last;
@@ -59,7 +61,7 @@ module aer_formatter
 
   assign spine_push = event_mode & (first_valid | spine_last);
   assign push = event_mode ? spine_push : record_valid;
-  assign push_data = event_mode ? event_data : record_data;
+  assign push_data = event_mode ? event_data : {1'b1, record_data[LINK_W-2:0]};
   assign push_last = event_mode ? spine_last : record_last;
 
   // BEAT BUFFER
@@ -104,6 +106,58 @@ module aer_formatter
     end
   end
 
+  // FRAME NUMBER
+  // The number and the record index step as beats leave the buffer in push order, so every beat is
+  // numbered with its own frame however many frame ends wait behind it.
+  localparam int NUMBER_W = 16;
+  localparam int INDEX_W = $clog2(NUMBER_W) + 1;
+
+  logic [NUMBER_W-1:0] frame_number;
+  logic number_step;                    // a frame end left the buffer at the last edge
+  logic [NUMBER_W-1:0] head_number;
+  logic [INDEX_W-1:0] record_index;     // stops at 16
+  logic head_last;
+  logic head_record;
+  logic head_marker;
+  logic number_bit;
+  logic [LINK_W-1:0] head_data;
+
+  assign head_last = entry_last[read_pointer];
+  assign head_record = entry_data[read_pointer][LINK_W-1];
+  assign head_marker = head_last & ~head_record;
+
+  // The pop depends on link_ready late in the cycle, so it is registered before it reaches the carry
+  // chain. The increment is then added on the way out, from registers only.
+  assign head_number = frame_number + NUMBER_W'(number_step);
+  assign number_bit = ~record_index[INDEX_W-1] & head_number[record_index[INDEX_W-2:0]];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_number <= '0;
+      number_step <= 1'b0;
+    end else begin
+      frame_number <= head_number;
+      number_step <= pop & head_last;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      record_index <= '0;
+    end else if (pop) begin
+      if (head_last) begin
+        record_index <= '0;
+      end else if (!record_index[INDEX_W-1]) begin
+        record_index <= record_index + 1'b1;
+      end
+    end
+  end
+
+  // The root never sets a marker and an event in one cycle, so the low bits of a marker are clear
+  assign head_data[LINK_W-1] = head_record & number_bit;
+  assign head_data[LINK_W-2:NUMBER_W] = entry_data[read_pointer][LINK_W-2:NUMBER_W];
+  assign head_data[NUMBER_W-1:0] = entry_data[read_pointer][NUMBER_W-1:0] | ({NUMBER_W{head_marker}} & head_number);
+
   // LINK REGISTER
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -112,9 +166,9 @@ module aer_formatter
       link_data <= '0;
     end else if (load) begin
       link_valid <= buffer_ready;
-      link_last <= buffer_ready & entry_last[read_pointer];
+      link_last <= buffer_ready & head_last;
       if (buffer_ready) begin
-        link_data <= entry_data[read_pointer];
+        link_data <= head_data;
       end
     end
   end
diff --git a/rtl/aer_registers.sv b/rtl/aer_registers.sv
index f7aaf1b..6b505bf 100644
--- a/rtl/aer_registers.sv
+++ b/rtl/aer_registers.sv
@@ -46,7 +46,7 @@ module aer_registers
   localparam logic [7:0] ADDR_FRAME_MOMENT_LOW = 8'h11;
   localparam logic [7:0] ADDR_FRAME_MOMENT_HIGH = 8'h12;
 
-  localparam logic [31:0] ID_VALUE = 32'h41455201;
+  localparam logic [31:0] ID_VALUE = 32'h41455202;
   localparam int COUNTERS = 6;
 
   // WRITE DECODE
