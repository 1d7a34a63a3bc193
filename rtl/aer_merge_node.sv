// Two-input merge node that passes up to two events per cycle in period order.
module aer_merge_node
  import aer_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,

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

  // BOUNDS OF BOTH SIDES
  logic [PERIOD_W-1:0] a_bound [2];
  logic [PERIOD_W-1:0] b_bound [2];

  assign a_bound[0] = a_valid[0] ? a_event[0].period : a_watermark;
  assign a_bound[1] = a_valid[1] ? a_event[1].period : a_watermark;
  assign b_bound[0] = b_valid[0] ? b_event[0].period : b_watermark;
  assign b_bound[1] = b_valid[1] ? b_event[1].period : b_watermark;

  // ORDER COMPARES
  // Each head is compared with both the other head and the other watermark, and the valid bit picks
  // the result afterwards, to keep the head mux out of the compare
  logic a0_before_b0;
  logic b0_before_a0;
  logic a1_before_b0;
  logic b0_before_a1;
  logic a0_before_b1;
  logic b1_before_a0;

  assign a0_before_b0 = a_valid[0] & (b_valid[0] ? period_le(a_event[0].period, b_event[0].period) : period_le(a_event[0].period, b_watermark));
  assign b0_before_a0 = b_valid[0] & (a_valid[0] ? period_le(b_event[0].period, a_event[0].period) : period_le(b_event[0].period, a_watermark));
  assign a1_before_b0 = a_valid[1] & (b_valid[0] ? period_le(a_event[1].period, b_event[0].period) : period_le(a_event[1].period, b_watermark));
  assign b0_before_a1 = b_valid[0] & (a_valid[1] ? period_le(b_event[0].period, a_event[1].period) : period_le(b_event[0].period, a_watermark));
  assign a0_before_b1 = a_valid[0] & (b_valid[1] ? period_le(a_event[0].period, b_event[1].period) : period_le(a_event[0].period, b_watermark));
  assign b1_before_a0 = b_valid[1] & (a_valid[0] ? period_le(b_event[1].period, a_event[0].period) : period_le(b_event[1].period, a_watermark));

  // FIRST SLOT
  logic [1:0] room;
  logic prefer_b;
  logic first_tie;
  logic first_a;
  logic first_b;
  logic first_taken;

  assign first_tie = a0_before_b0 & b0_before_a0;
  assign first_a = a0_before_b0 & ~(b0_before_a0 & prefer_b);
  assign first_b = b0_before_a0 & ~(a0_before_b0 & ~prefer_b);
  assign first_taken = (a0_before_b0 | b0_before_a0) & room[0];

  // SECOND SLOT
  logic second_prefer_b;
  logic second_a_ready;
  logic second_b_ready;
  logic second_tie;
  logic second_a;
  logic second_b;
  logic second_taken;

  // A tie in the first slot hands the second slot to the other side
  assign second_prefer_b = prefer_b ^ first_tie;
  assign second_a_ready = first_a ? a1_before_b0 : a0_before_b1;
  assign second_b_ready = first_a ? b0_before_a1 : b1_before_a0;
  assign second_tie = second_a_ready & second_b_ready;
  assign second_a = second_a_ready & ~(second_b_ready & second_prefer_b);
  assign second_b = second_b_ready & ~(second_a_ready & ~second_prefer_b);
  assign second_taken = first_taken & (second_a_ready | second_b_ready) & room[1];

  // POPS TO CHILDREN
  assign a_pop[0] = (first_taken & first_a) | (second_taken & second_a);
  assign a_pop[1] = second_taken & first_a & second_a;
  assign b_pop[0] = (first_taken & first_b) | (second_taken & second_b);
  assign b_pop[1] = second_taken & first_b & second_b;

  // ROUND-ROBIN POINTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_b <= 1'b0;
    end else begin
      prefer_b <= prefer_b ^ (first_taken & first_tie) ^ (second_taken & second_tie);
    end
  end

  // PUSH INTO OUTPUT BUFFER
  event_t push_event [2];

  assign push_event[0] = first_a ? a_event[0] : b_event[0];

  always_comb begin
    if (first_a) begin
      push_event[1] = second_a ? a_event[1] : b_event[0];
    end else begin
      push_event[1] = second_a ? a_event[0] : b_event[1];
    end
  end

  logic third_valid;
  logic [PERIOD_W-1:0] third_period;

  aer_merge_fifo #(
    .DEPTH(DEPTH)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .push({second_taken, first_taken}),
    .push_event(push_event),
    .room(room),
    .pop(out_pop),
    .head_valid(out_valid),
    .head_event(out_event),
    .third_valid(third_valid),
    .third_period(third_period)
  );

  // WATERMARK
  logic [PERIOD_W-1:0] a_remaining;
  logic [PERIOD_W-1:0] b_remaining;
  logic [PERIOD_W-1:0] children_bound;

  assign a_remaining = a_pop[1] ? a_watermark : (a_pop[0] ? a_bound[1] : a_bound[0]);
  assign b_remaining = b_pop[1] ? b_watermark : (b_pop[0] ? b_bound[1] : b_bound[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      children_bound <= '0;
    end else begin
      children_bound <= period_min(a_remaining, b_remaining);
    end
  end

  // An entry behind the two heads is never newer than anything left in the children
  assign out_watermark = third_valid ? third_period : children_bound;

endmodule
