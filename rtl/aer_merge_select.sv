// Period-ordered choice of up to two events from the heads of two merge streams.
(* keep_hierarchy *)
module aer_merge_select
  import aer_pkg::*;
#(
  parameter bit SECOND_HEADS = 1'b1        // the streams can show a second head
) (
  // STREAM A
  input  logic [1:0] a_valid,
  input  logic [PERIOD_W-1:0] a_period [2],
  input  logic [PERIOD_W-1:0] a_watermark,
  output logic [1:0] a_pop,                // thermometer

  // STREAM B
  input  logic [1:0] b_valid,
  input  logic [PERIOD_W-1:0] b_period [2],
  input  logic [PERIOD_W-1:0] b_watermark,
  output logic [1:0] b_pop,                // thermometer

  // ORDER STATE
  input  logic prefer_b,
  input  logic [1:0] room,                 // first and second slot may be taken
  output logic prefer_b_next,

  // CHOICE
  output logic ready,                      // an event could pass if there were room
  output logic [1:0] take,                 // thermometer
  output logic [1:0] first_source,         // one-hot over the heads a0 and b0
  output logic [3:0] second_source         // one-hot over the heads a0, a1, b0 and b1
);

  // A merge node has two instances, one for the pops alone and one for its own buffer, because the
  // buffer's fanout would otherwise delay the pops. Synthesis keeps the module whole, which stops it
  // from merging the two.

  // PERIODS
  logic [PERIOD_W-1:0] a0;
  logic [PERIOD_W-1:0] a1;
  logic [PERIOD_W-1:0] b0;
  logic [PERIOD_W-1:0] b1;

  assign a0 = a_period[0];
  assign a1 = a_period[1];
  assign b0 = b_period[0];
  assign b1 = b_period[1];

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
  // Column streams show a single head. The constant is set inside the module, because synthesis
  // keeps the module whole and would not carry a tied input into it.
  logic a_second;
  logic b_second;
  logic a0_ready;
  logic b0_ready;
  logic a1_after_a0;
  logic b0_after_a0;
  logic b1_after_b0;
  logic a0_after_b0;

  assign a_second = SECOND_HEADS & a_valid[1];
  assign b_second = SECOND_HEADS & b_valid[1];
  assign a0_ready = a_valid[0] & (b_valid[0] ? a0_le_b0 : a0_le_bw);
  assign b0_ready = b_valid[0] & (a_valid[0] ? b0_le_a0 : b0_le_aw);
  assign a1_after_a0 = a_second & (b_valid[0] ? a1_le_b0 : a1_le_bw);
  assign b0_after_a0 = b_valid[0] & (a_second ? b0_le_a1 : b0_le_aw);
  assign b1_after_b0 = b_second & (a_valid[0] ? b1_le_a0 : b1_le_aw);
  assign a0_after_b0 = a_valid[0] & (b_second ? a0_le_b1 : a0_le_bw);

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
  assign first_source = {~first_a, first_a};
  assign second_source = {~first_a & ~second_a, first_a & ~second_a, first_a & second_a, ~first_a & second_a};
  assign prefer_b_next = prefer_b ^ (first_taken & first_tie) ^ (second_taken & second_tie);

  // POPS
  assign a_pop[0] = (first_taken & first_a) | (second_taken & second_a);
  assign a_pop[1] = second_taken & first_a & second_a;
  assign b_pop[0] = (first_taken & first_b) | (second_taken & second_b);
  assign b_pop[1] = second_taken & first_b & second_b;

endmodule
