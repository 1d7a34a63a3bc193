// Period-ordered choice of up to two events from the heads of two merge streams.
module aer_merge_select
  import aer_pkg::*;
(
  // STREAM A
  input  logic [1:0] a_valid,
  input  event_t a_event [2],
  input  logic [PERIOD_W-1:0] a_watermark,
  output logic [1:0] a_pop,                // thermometer

  // STREAM B
  input  logic [1:0] b_valid,
  input  event_t b_event [2],
  input  logic [PERIOD_W-1:0] b_watermark,
  output logic [1:0] b_pop,                // thermometer

  // ORDER STATE
  input  logic prefer_b,
  input  logic [1:0] room,                 // first and second slot may be taken
  output logic prefer_b_next,

  // CHOSEN EVENTS
  output logic ready,                      // an event could pass if there were room
  output logic [1:0] take,                 // thermometer
  output logic [1:0] take_a,               // slot filled from stream A
  output event_t take_event [2],
  output logic [PERIOD_W-1:0] present_bound,  // oldest period in both streams before the pops
  output logic [PERIOD_W-1:0] rest_bound   // oldest period left in both streams after the pops
);

  // PERIODS
  logic [PERIOD_W-1:0] a0;
  logic [PERIOD_W-1:0] a1;
  logic [PERIOD_W-1:0] b0;
  logic [PERIOD_W-1:0] b1;

  assign a0 = a_event[0].period;
  assign a1 = a_event[1].period;
  assign b0 = b_event[0].period;
  assign b1 = b_event[1].period;

  // ORDER COMPARES
  // Every compare works on flop outputs, and the valid bits pick among the results afterwards
  logic a0_le_b0;
  logic b0_le_a0;
  logic a0_le_bw;
  logic b0_le_aw;
  logic a1_le_b0;
  logic b0_le_a1;
  logic a1_le_bw;
  logic b1_le_a0;
  logic a0_le_b1;
  logic b1_le_aw;

  assign a0_le_b0 = period_le(a0, b0);
  assign b0_le_a0 = period_le(b0, a0);
  assign a0_le_bw = period_le(a0, b_watermark);
  assign b0_le_aw = period_le(b0, a_watermark);
  assign a1_le_b0 = period_le(a1, b0);
  assign b0_le_a1 = period_le(b0, a1);
  assign a1_le_bw = period_le(a1, b_watermark);
  assign b1_le_a0 = period_le(b1, a0);
  assign a0_le_b1 = period_le(a0, b1);
  assign b1_le_aw = period_le(b1, a_watermark);

  // READINESS
  logic a0_ready;
  logic b0_ready;
  logic a1_after_a0;
  logic b0_after_a0;
  logic b1_after_b0;
  logic a0_after_b0;

  assign a0_ready = a_valid[0] & (b_valid[0] ? a0_le_b0 : a0_le_bw);
  assign b0_ready = b_valid[0] & (a_valid[0] ? b0_le_a0 : b0_le_aw);
  assign a1_after_a0 = a_valid[1] & (b_valid[0] ? a1_le_b0 : a1_le_bw);
  assign b0_after_a0 = b_valid[0] & (a_valid[1] ? b0_le_a1 : b0_le_aw);
  assign b1_after_b0 = b_valid[1] & (a_valid[0] ? b1_le_a0 : b1_le_aw);
  assign a0_after_b0 = a_valid[0] & (b_valid[1] ? a0_le_b1 : a0_le_bw);

  // FIRST SLOT
  logic first_tie;
  logic first_a;
  logic first_b;
  logic first_taken;

  assign ready = a0_ready | b0_ready;
  assign first_tie = a0_ready & b0_ready;
  assign first_a = a0_ready & ~(b0_ready & prefer_b);
  assign first_b = b0_ready & ~(a0_ready & ~prefer_b);
  assign first_taken = ready & room[0];

  // SECOND SLOT
  // A tie in the first slot hands the second slot to the other side
  logic second_prefer_b;
  logic second_a_ready;
  logic second_b_ready;
  logic second_tie;
  logic second_a;
  logic second_b;
  logic second_taken;

  assign second_prefer_b = prefer_b ^ first_tie;
  assign second_a_ready = first_a ? a1_after_a0 : a0_after_b0;
  assign second_b_ready = first_a ? b0_after_a0 : b1_after_b0;
  assign second_tie = second_a_ready & second_b_ready;
  assign second_a = second_a_ready & ~(second_b_ready & second_prefer_b);
  assign second_b = second_b_ready & ~(second_a_ready & ~second_prefer_b);
  assign second_taken = first_taken & (second_a_ready | second_b_ready) & room[1];

  assign take = {second_taken, first_taken};
  assign take_a = {second_a, first_a};
  assign prefer_b_next = prefer_b ^ (first_taken & first_tie) ^ (second_taken & second_tie);

  // POPS
  assign a_pop[0] = (first_taken & first_a) | (second_taken & second_a);
  assign a_pop[1] = second_taken & first_a & second_a;
  assign b_pop[0] = (first_taken & first_b) | (second_taken & second_b);
  assign b_pop[1] = second_taken & first_b & second_b;

  // EVENTS
  assign take_event[0] = first_a ? a_event[0] : b_event[0];

  always_comb begin
    if (first_a) begin
      take_event[1] = second_a ? a_event[1] : b_event[0];
    end else begin
      take_event[1] = second_a ? a_event[0] : b_event[1];
    end
  end

  // BOUND AFTER THE POPS
  // The oldest remaining bound is ranked for each of the six pop combinations beside the choice, which
  // then only selects one of them
  logic [PERIOD_W-1:0] a_bound [3];
  logic [PERIOD_W-1:0] b_bound [3];

  assign a_bound[0] = a_valid[0] ? a0 : a_watermark;
  assign a_bound[1] = a_valid[1] ? a1 : a_watermark;
  assign a_bound[2] = a_watermark;
  assign b_bound[0] = b_valid[0] ? b0 : b_watermark;
  assign b_bound[1] = b_valid[1] ? b1 : b_watermark;
  assign b_bound[2] = b_watermark;

  logic [PERIOD_W-1:0] bound_none;
  logic [PERIOD_W-1:0] bound_a;
  logic [PERIOD_W-1:0] bound_b;
  logic [PERIOD_W-1:0] bound_aa;
  logic [PERIOD_W-1:0] bound_ab;
  logic [PERIOD_W-1:0] bound_bb;

  assign bound_none = period_min(a_bound[0], b_bound[0]);
  assign present_bound = bound_none;
  assign bound_a = period_min(a_bound[1], b_bound[0]);
  assign bound_b = period_min(a_bound[0], b_bound[1]);
  assign bound_aa = period_min(a_bound[2], b_bound[0]);
  assign bound_ab = period_min(a_bound[1], b_bound[1]);
  assign bound_bb = period_min(a_bound[0], b_bound[2]);

  always_comb begin
    if (!first_taken) begin
      rest_bound = bound_none;
    end else if (!second_taken) begin
      rest_bound = first_a ? bound_a : bound_b;
    end else if (first_a == second_a) begin
      rest_bound = first_a ? bound_aa : bound_bb;
    end else begin
      rest_bound = bound_ab;
    end
  end

endmodule
