// Loads and candidate enables of one merge buffer and its node state.
module aer_power_node
  import aer_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int SLOTS = 2,
  parameter bit STAGE = 1'b0
) (
  input  logic clk,
  input  logic input_valid,
  input  logic pushed,
  input  logic [DEPTH-1:0] filled,
  input  logic [DEPTH-1:0] filled_next,
  input  event_t head_event [2],
  input  event_t slot [SLOTS],
  input  logic [SLOTS-1:0] slot_free,
  input  logic [2*SLOTS-1:0] pointers,
  input  logic [PERIOD_W-1:0] watermark,
  input  logic prefer_b
);

  // HEADS
  for (genvar h = 0; h < 2; h++) begin : g_head
    aer_power_count #(.WIDTH(EVENT_W)) u_head (
      .clk(clk), .value(head_event[h]), .enable(filled[h] | input_valid), .needed(filled_next[h]));
  end

  // STORE SLOTS
  // Enable 0 is the slot's own write condition, free alone; enable 1 adds an input valid
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    aer_power_count #(.WIDTH(EVENT_W), .ENABLES(2)) u_slot (
      .clk(clk), .value(slot[i]), .enable({slot_free[i] & input_valid, slot_free[i]}), .needed(pushed));
  end

  // CONTROL
  aer_power_count #(.WIDTH(DEPTH + 2 * SLOTS + PERIOD_W + 1)) u_control (
    .clk(clk), .value({filled, pointers, watermark, prefer_b}), .enable(1'b1), .needed(1'b1));

endmodule
