// Two-input merge node that passes up to two events per cycle in period order.
module aer_merge_node
  import aer_pkg::*;
#(
  parameter int DEPTH = 2,
  parameter bit LAGGING = 1'b0,            // output watermark taken before the pops and pushes
  parameter bit SECOND_HEADS = 1'b1,       // the children can show a second head
  parameter bit GATE_HEADS = 1'b0,         // row, column and code of the heads on gated clocks
  parameter bit GATE_STORE = 1'b0          // store slots on gated clocks
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // CHILD A
  input  logic [1:0] a_valid,
  input  event_t a_event [2],
  input  logic [PERIOD_W-1:0] a_watermark,
  output logic [1:0] a_pop,                // thermometer

  // CHILD B
  input  logic [1:0] b_valid,
  input  event_t b_event [2],
  input  logic [PERIOD_W-1:0] b_watermark,
  output logic [1:0] b_pop,                // thermometer

  // OUTPUT STREAM
  output logic [1:0] out_valid,
  output event_t out_event [2],
  output logic [PERIOD_W-1:0] out_watermark,
  input  logic [1:0] out_pop               // thermometer
);

  // PERIODS
  logic [PERIOD_W-1:0] a_period [2];
  logic [PERIOD_W-1:0] b_period [2];

  for (genvar h = 0; h < 2; h++) begin : g_period
    assign a_period[h] = a_event[h].period;
    assign b_period[h] = b_event[h].period;
  end

  // POPS TO THE CHILDREN
  logic prefer_b;
  logic [1:0] room;

  aer_merge_select #(
    .SECOND_HEADS(SECOND_HEADS)
  ) u_pop (
    .a_valid(a_valid),
    .a_period(a_period),
    .a_watermark(a_watermark),
    .a_pop(a_pop),
    .b_valid(b_valid),
    .b_period(b_period),
    .b_watermark(b_watermark),
    .b_pop(b_pop),
    .prefer_b(prefer_b),
    .room(room),
    /* verilator lint_off PINCONNECTEMPTY */
    .prefer_b_next(),
    .ready(),
    .take(),
    .first_source(),
    .second_source()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // CHOICE FOR THE BUFFER
  logic prefer_b_next;
  logic [1:0] take;
  logic [1:0] first_source;
  logic [3:0] second_source;
  logic [1:0] a_taken;
  logic [1:0] b_taken;
  event_t take_event [2];
  logic [PERIOD_W-1:0] bound [3];

  aer_merge_select #(
    .SECOND_HEADS(SECOND_HEADS)
  ) u_choice (
    .a_valid(a_valid),
    .a_period(a_period),
    .a_watermark(a_watermark),
    .a_pop(a_taken),
    .b_valid(b_valid),
    .b_period(b_period),
    .b_watermark(b_watermark),
    .b_pop(b_taken),
    .prefer_b(prefer_b),
    .room(room),
    .prefer_b_next(prefer_b_next),
    /* verilator lint_off PINCONNECTEMPTY */
    .ready(),
    /* verilator lint_on PINCONNECTEMPTY */
    .take(take),
    .first_source(first_source),
    .second_source(second_source)
  );

  aer_merge_take u_take (
    .a_valid(a_valid),
    .a_event(a_event),
    .a_watermark(a_watermark),
    .b_valid(b_valid),
    .b_event(b_event),
    .b_watermark(b_watermark),
    .first_source(first_source),
    .second_source(second_source),
    .a_pop(a_taken),
    .b_pop(b_taken),
    .take_event(take_event),
    .bound(bound)
  );

  // ROUND-ROBIN POINTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_b <= 1'b0;
    end else begin
      prefer_b <= prefer_b_next;
    end
  end

  // OUTPUT BUFFER
  aer_merge_fifo #(
    .DEPTH(DEPTH),
    .LAGGING(LAGGING),
    .GATE_HEADS(GATE_HEADS),
    .GATE_STORE(GATE_STORE)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .offered(a_valid[0] | b_valid[0]),
    .push(take),
    .push_event(take_event),
    .bound(bound),
    .room(room),
    .pop(out_pop),
    .head_valid(out_valid),
    .head_event(out_event),
    .watermark(out_watermark)
  );

endmodule
