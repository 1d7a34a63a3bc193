// Root merge of the four trees into the two-slot spine register, with the root watermark.
module aer_merge_root
  import aer_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // SEEDING
  input  logic seed_valid,
  input  logic [PERIOD_W-1:0] seed_period,

  // TREE OUTPUTS
  input  logic [1:0] tree_valid [4],
  input  event_t tree_event [4][2],
  input  logic [PERIOD_W-1:0] tree_watermark [4],
  output logic [1:0] tree_pop [4],         // thermometer

  // CONSUMER AND FRAME CONTROL
  input  logic emit_allowed,
  input  logic marker_request,
  output logic marker_done,

  // SPINE REGISTER
  output logic [1:0] spine_valid,
  output event_t spine_event [2],
  output logic [2:0] spine_bank [2],       // group and bank index of each event
  output logic spine_last,
  output logic spine_empty,

  // STATUS
  output logic [PERIOD_W-1:0] watermark,
  output logic [1:0] accepted,
  output logic stalled
);

  // Four entries per stage and pair buffer keep two events per cycle flowing with registered free space
  localparam int STAGE_DEPTH = 4;
  localparam int PAIR_DEPTH = 4;

  // TREE STAGES
  // Each tree output is registered once more beside the root, so that no order decision of the
  // root has to reach the tree within the cycle. This costs one cycle of latency. Stage and pair
  // heads are valid in most cycles, so only their stores are gated.
  logic [1:0] stage_valid [4];
  event_t stage_event [4][2];
  logic [PERIOD_W-1:0] stage_watermark [4];
  logic [1:0] stage_pop [4];

  for (genvar t = 0; t < 4; t++) begin : g_stage
    aer_merge_stage #(
      .DEPTH(STAGE_DEPTH),
      .GATE_STORE(1'b1)
    ) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .in_valid(tree_valid[t]),
      .in_event(tree_event[t]),
      .in_watermark(tree_watermark[t]),
      .in_pop(tree_pop[t]),
      .out_valid(stage_valid[t]),
      .out_event(stage_event[t]),
      .out_watermark(stage_watermark[t]),
      .out_pop(stage_pop[t])
    );
  end

  // PAIR NODES
  logic [1:0] pair_valid [2];
  event_t pair_event [2][2];
  logic [PERIOD_W-1:0] pair_watermark [2];
  logic [1:0] pair_pop [2];

  for (genvar n = 0; n < 2; n++) begin : g_pair
    aer_merge_node #(
      .DEPTH(PAIR_DEPTH),
      .GATE_STORE(1'b1)
    ) u_pair (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .a_valid(stage_valid[2*n]),
      .a_event(stage_event[2*n]),
      .a_watermark(stage_watermark[2*n]),
      .a_pop(stage_pop[2*n]),
      .b_valid(stage_valid[2*n+1]),
      .b_event(stage_event[2*n+1]),
      .b_watermark(stage_watermark[2*n+1]),
      .b_pop(stage_pop[2*n+1]),
      .out_valid(pair_valid[n]),
      .out_event(pair_event[n]),
      .out_watermark(pair_watermark[n]),
      .out_pop(pair_pop[n])
    );
  end

  // PERIODS
  logic [PERIOD_W-1:0] pair_period [2][2];

  for (genvar n = 0; n < 2; n++) begin : g_pair_period
    for (genvar h = 0; h < 2; h++) begin : g_head
      assign pair_period[n][h] = pair_event[n][h].period;
    end
  end

  // POPS TO THE PAIR NODES
  logic prefer_b;

  aer_merge_select u_pop (
    .a_valid(pair_valid[0]),
    .a_period(pair_period[0]),
    .a_watermark(pair_watermark[0]),
    .a_pop(pair_pop[0]),
    .b_valid(pair_valid[1]),
    .b_period(pair_period[1]),
    .b_watermark(pair_watermark[1]),
    .b_pop(pair_pop[1]),
    .prefer_b(prefer_b),
    .room({emit_allowed, emit_allowed}),
    /* verilator lint_off PINCONNECTEMPTY */
    .prefer_b_next(),
    .ready(),
    .take(),
    .first_source(),
    .second_source()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // FINAL CHOICE
  logic prefer_b_next;
  logic ready;
  logic [1:0] take;
  logic [1:0] first_source;
  logic [3:0] second_source;
  logic [1:0] taken [2];
  event_t take_event [2];
  logic [PERIOD_W-1:0] bound [3];

  aer_merge_select u_choice (
    .a_valid(pair_valid[0]),
    .a_period(pair_period[0]),
    .a_watermark(pair_watermark[0]),
    .a_pop(taken[0]),
    .b_valid(pair_valid[1]),
    .b_period(pair_period[1]),
    .b_watermark(pair_watermark[1]),
    .b_pop(taken[1]),
    .prefer_b(prefer_b),
    .room({emit_allowed, emit_allowed}),
    .prefer_b_next(prefer_b_next),
    .ready(ready),
    .take(take),
    .first_source(first_source),
    .second_source(second_source)
  );

  aer_merge_take u_take (
    .a_valid(pair_valid[0]),
    .a_event(pair_event[0]),
    .a_watermark(pair_watermark[0]),
    .b_valid(pair_valid[1]),
    .b_event(pair_event[1]),
    .b_watermark(pair_watermark[1]),
    .first_source(first_source),
    .second_source(second_source),
    .a_pop(taken[0]),
    .b_pop(taken[1]),
    .take_event(take_event),
    .bound(bound)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_b <= 1'b0;
    end else begin
      prefer_b <= prefer_b_next;
    end
  end

  // END-OF-FRAME MARKER
  // The marker waits out the cycle after an earlier marker, while marker_done is still being seen
  logic marker_load;

  assign marker_load = marker_request & emit_allowed & ~ready & ~spine_last;

  // SPINE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_valid <= '0;
      spine_last <= 1'b0;
      stalled <= 1'b0;
    end else begin
      spine_valid <= take;
      spine_last <= marker_load;
      stalled <= ready & ~emit_allowed;
    end
  end

  // BANK NUMBERS
  // The bank of every pair head is mapped beside the choice and selected like the event, so the
  // router decodes a registered number instead of mapping the spine events in its own cycle.
  logic [2:0] head_bank [2][2];
  logic [2:0] take_bank [2];

  for (genvar n = 0; n < 2; n++) begin : g_head_bank
    for (genvar h = 0; h < 2; h++) begin : g_head
      assign head_bank[n][h] = {bank_group_of(pair_event[n][h]), bank_index_of(pair_event[n][h])};
    end
  end

  assign take_bank[0] = ({3{first_source[0]}} & head_bank[0][0]) | ({3{first_source[1]}} & head_bank[1][0]);
  assign take_bank[1] = ({3{second_source[0]}} & head_bank[0][0]) | ({3{second_source[1]}} & head_bank[0][1])
                      | ({3{second_source[2]}} & head_bank[1][0]) | ({3{second_source[3]}} & head_bank[1][1]);

  for (genvar s = 0; s < 2; s++) begin : g_spine
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        spine_event[s] <= '0;
        spine_bank[s] <= '0;
      end else if (take[s]) begin
        spine_event[s] <= take_event[s];
        spine_bank[s] <= take_bank[s];
      end
    end
  end

  assign spine_empty = ~spine_valid[0] & ~spine_last;
  assign marker_done = spine_last;
  assign accepted = {spine_valid[1], spine_valid[0] & ~spine_valid[1]};

  // ROOT WATERMARK
  // A pair watermark behind W only comes from a stream that has not yet seen the seed, so W holds until it catches up
  logic behind;

  assign behind = ~period_le(watermark, pair_watermark[0]) | ~period_le(watermark, pair_watermark[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watermark <= '0;
    end else if (seed_valid) begin
      watermark <= seed_period;
    end else if (!behind) begin
      watermark <= bound[2];
    end
  end

endmodule
