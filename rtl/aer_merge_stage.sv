// Register stage on a merge stream that loads on its registered free space alone.
module aer_merge_stage
  import aer_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter bit GATE_HEADS = 1'b0,         // row, column and code of the heads on gated clocks
  parameter bit GATE_STORE = 1'b0          // store slots on gated clocks
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // INPUT STREAM
  input  logic [1:0] in_valid,             // thermometer
  input  event_t in_event [2],
  input  logic [PERIOD_W-1:0] in_watermark,
  output logic [1:0] in_pop,               // thermometer

  // OUTPUT STREAM
  output logic [1:0] out_valid,
  output event_t out_event [2],
  output logic [PERIOD_W-1:0] out_watermark,
  input  logic [1:0] out_pop               // thermometer
);

  // The stage takes what the source shows as far as its registered room allows, with no order
  // decision, so the pop back to the source crosses the wires after a few gates.
  logic [1:0] room;
  logic [1:0] take;
  logic [PERIOD_W-1:0] bound [3];

  assign take[0] = in_valid[0] & room[0];
  assign take[1] = in_valid[1] & room[1] & take[0];
  assign in_pop = take;

  // BOUNDS FROM EACH TAKEN EVENT ON
  logic [PERIOD_W-1:0] head_bound [2];

  assign head_bound[0] = in_valid[0] ? in_event[0].period : in_watermark;
  assign head_bound[1] = in_valid[1] ? in_event[1].period : in_watermark;
  assign bound[0] = head_bound[0];
  assign bound[1] = take[0] ? head_bound[1] : head_bound[0];
  assign bound[2] = take[1] ? in_watermark : (take[0] ? head_bound[1] : head_bound[0]);

  // BUFFER
  aer_merge_fifo #(
    .DEPTH(DEPTH),
    .GATE_HEADS(GATE_HEADS),
    .GATE_STORE(GATE_STORE)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .offered(in_valid[0]),
    .push(take),
    .push_event(in_event),
    .bound(bound),
    .room(room),
    .pop(out_pop),
    .head_valid(out_valid),
    .head_event(out_event),
    .watermark(out_watermark)
  );

endmodule
