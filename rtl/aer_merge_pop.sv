// Second copy of the merge choice that forms the pops alone.
(* keep_hierarchy *)
module aer_merge_pop
  import aer_pkg::*;
(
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
  input  logic [1:0] room
);

  // Pops taken from the node's own choice leave from the far end of its fanout into the buffer.
  // Synthesis keeps this module whole, which stops it from merging the copy back into the node.
  event_t a_event [2];
  event_t b_event [2];

  for (genvar h = 0; h < 2; h++) begin : g_head
    assign a_event[h] = '{period: a_period[h], default: '0};
    assign b_event[h] = '{period: b_period[h], default: '0};
  end

  aer_merge_select u_select (
    .a_valid(a_valid),
    .a_event(a_event),
    .a_watermark(a_watermark),
    .a_pop(a_pop),
    .b_valid(b_valid),
    .b_event(b_event),
    .b_watermark(b_watermark),
    .b_pop(b_pop),
    .prefer_b(prefer_b),
    .room(room),
    /* verilator lint_off PINCONNECTEMPTY */
    .prefer_b_next(),
    .ready(),
    .take(),
    .take_a(),
    .take_event(),
    .present_bound(),
    .rest_bound()
    /* verilator lint_on PINCONNECTEMPTY */
  );

endmodule
