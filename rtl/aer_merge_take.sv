// Events and stream bounds that follow from a merge choice.
module aer_merge_take
  import aer_pkg::*;
(
  // STREAMS
  input  logic [1:0] a_valid,
  input  event_t a_event [2],
  input  logic [PERIOD_W-1:0] a_watermark,
  input  logic [1:0] b_valid,
  input  event_t b_event [2],
  input  logic [PERIOD_W-1:0] b_watermark,

  // CHOICE
  input  logic [1:0] first_source,         // one-hot over the heads a0 and b0
  input  logic [3:0] second_source,        // one-hot over the heads a0, a1, b0 and b1
  input  logic [1:0] a_pop,                // thermometer
  input  logic [1:0] b_pop,                // thermometer

  // RESULT
  output event_t take_event [2],
  output logic [PERIOD_W-1:0] bound [3]    // oldest period to come from the first, second and third taken event on
);

  // EVENTS
  // The choice gives each slot its source as one-hot selects, so the events pass a single AND-OR
  // instead of two multiplexer levels behind each other.
  assign take_event[0] = ({EVENT_W{first_source[0]}} & a_event[0]) | ({EVENT_W{first_source[1]}} & b_event[0]);
  assign take_event[1] = ({EVENT_W{second_source[0]}} & a_event[0]) | ({EVENT_W{second_source[1]}} & a_event[1])
                       | ({EVENT_W{second_source[2]}} & b_event[0]) | ({EVENT_W{second_source[3]}} & b_event[1]);

  // BOUNDS FOR EACH POP COMBINATION
  // Every bound is ranked beside the choice, which then only selects one of them
  logic [PERIOD_W-1:0] a_bound [3];
  logic [PERIOD_W-1:0] b_bound [3];

  assign a_bound[0] = a_valid[0] ? a_event[0].period : a_watermark;
  assign a_bound[1] = a_valid[1] ? a_event[1].period : a_watermark;
  assign a_bound[2] = a_watermark;
  assign b_bound[0] = b_valid[0] ? b_event[0].period : b_watermark;
  assign b_bound[1] = b_valid[1] ? b_event[1].period : b_watermark;
  assign b_bound[2] = b_watermark;

  logic [PERIOD_W-1:0] bound_none;
  logic [PERIOD_W-1:0] bound_a;
  logic [PERIOD_W-1:0] bound_b;
  logic [PERIOD_W-1:0] bound_aa;
  logic [PERIOD_W-1:0] bound_ab;
  logic [PERIOD_W-1:0] bound_bb;
  logic [PERIOD_W-1:0] later_head;

  assign bound_none = period_min(a_bound[0], b_bound[0]);
  assign bound_a = period_min(a_bound[1], b_bound[0]);
  assign bound_b = period_min(a_bound[0], b_bound[1]);
  assign bound_aa = period_min(a_bound[2], b_bound[0]);
  assign bound_ab = period_min(a_bound[1], b_bound[1]);
  assign bound_bb = period_min(a_bound[0], b_bound[2]);
  assign later_head = period_le(a_event[0].period, b_event[0].period) ? b_event[0].period : a_event[0].period;

  // SELECT BY THE POPS
  // A taken event is the oldest of what both streams still hold, so the first taken period is the
  // bound before the pops, and the second is the bound after one pop from the first side. When each
  // side gives one event, the second is the later of the two heads.
  logic popped_none;
  logic popped_a;
  logic popped_b;
  logic popped_aa;
  logic popped_bb;
  logic popped_ab;

  assign popped_none = ~a_pop[0] & ~b_pop[0];
  assign popped_a = a_pop[0] & ~a_pop[1] & ~b_pop[0];
  assign popped_b = b_pop[0] & ~b_pop[1] & ~a_pop[0];
  assign popped_aa = a_pop[1];
  assign popped_bb = b_pop[1];
  assign popped_ab = a_pop[0] & b_pop[0];

  assign bound[0] = bound_none;
  assign bound[1] = ({PERIOD_W{popped_none}} & bound_none) | ({PERIOD_W{popped_a | popped_aa}} & bound_a)
                  | ({PERIOD_W{popped_b | popped_bb}} & bound_b) | ({PERIOD_W{popped_ab}} & later_head);
  assign bound[2] = ({PERIOD_W{popped_none}} & bound_none) | ({PERIOD_W{popped_a}} & bound_a)
                  | ({PERIOD_W{popped_b}} & bound_b) | ({PERIOD_W{popped_aa}} & bound_aa)
                  | ({PERIOD_W{popped_bb}} & bound_bb) | ({PERIOD_W{popped_ab}} & bound_ab);

endmodule
