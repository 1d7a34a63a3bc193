// Root merge of the four trees into the two-slot spine register, with the root watermark.
module aer_merge_root
  import aer_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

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
  output logic spine_last,
  output logic spine_empty,

  // STATUS
  output logic [PERIOD_W-1:0] watermark,
  output logic [1:0] accepted,
  output logic stalled
);

  localparam int TREES = 4;

  // Lowest request at or after the pointer, wrapping
  function automatic logic [TREES-1:0] rotate_pick(input logic [TREES-1:0] request, input logic [1:0] pointer);
    logic [TREES-1:0] pick;
    logic found;
    logic [1:0] index;
    pick = '0;
    found = 1'b0;
    for (int k = 0; k < TREES; k++) begin
      index = pointer + 2'(k);
      if (request[index] && !found) begin
        pick[index] = 1'b1;
        found = 1'b1;
      end
    end
    return pick;
  endfunction

  function automatic logic several(input logic [TREES-1:0] request);
    return (request & (request - 1'b1)) != '0;
  endfunction

  // Tree 0 needs no bit of its own in the encoding
  function automatic logic [1:0] index_of(input logic [TREES-1:1] one_hot);
    return {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
  endfunction

  // BOUNDS
  logic [PERIOD_W-1:0] head_period [TREES][2];
  logic [PERIOD_W-1:0] bound [TREES][3];

  for (genvar t = 0; t < TREES; t++) begin : g_bound
    assign head_period[t][0] = tree_event[t][0].period;
    assign head_period[t][1] = tree_event[t][1].period;
    assign bound[t][0] = tree_valid[t][0] ? head_period[t][0] : tree_watermark[t];
    assign bound[t][1] = tree_valid[t][1] ? head_period[t][1] : tree_watermark[t];
    assign bound[t][2] = tree_watermark[t];
  end

  // ORDER COMPARES
  // Every pair is compared in parallel, against the other head and the other watermark, and the valid
  // bits select afterwards, so each pick below is plain AND-OR logic
  logic [TREES-1:0] head0_before_bound0 [TREES];
  logic [TREES-1:0] head1_before_bound0 [TREES];
  logic [TREES-1:0] head0_before_bound1 [TREES];

  always_comb begin
    for (int t = 0; t < TREES; t++) begin
      for (int u = 0; u < TREES; u++) begin
        head0_before_bound0[t][u] = (t == u) || (tree_valid[u][0] ? period_le(head_period[t][0], head_period[u][0]) : period_le(head_period[t][0], tree_watermark[u]));
        head1_before_bound0[t][u] = (t == u) || (tree_valid[u][0] ? period_le(head_period[t][1], head_period[u][0]) : period_le(head_period[t][1], tree_watermark[u]));
        head0_before_bound1[t][u] = (t == u) || (tree_valid[u][1] ? period_le(head_period[t][0], head_period[u][1]) : period_le(head_period[t][0], tree_watermark[u]));
      end
    end
  end

  // FIRST SLOT
  logic [1:0] pointer;
  logic [TREES-1:0] first_ready;
  logic [TREES-1:0] first_pick;
  logic first_any;
  logic first_tie;

  always_comb begin
    for (int t = 0; t < TREES; t++) begin
      first_ready[t] = tree_valid[t][0] & (&head0_before_bound0[t]);
    end
  end

  assign first_pick = rotate_pick(first_ready, pointer);
  assign first_any = |first_ready;
  assign first_tie = several(first_ready);

  // SECOND SLOT FOR EACH FIRST PICK
  logic [TREES-1:0] second_ready [TREES];
  logic [TREES-1:0] second_pick_after [TREES];
  logic [TREES-1:0] second_tie_after;

  always_comb begin
    for (int s = 0; s < TREES; s++) begin
      for (int t = 0; t < TREES; t++) begin
        if (t == s) begin
          second_ready[s][t] = tree_valid[t][1] & (&head1_before_bound0[t]);
        end else begin
          second_ready[s][t] = tree_valid[t][0] & head0_before_bound1[t][s];
          for (int u = 0; u < TREES; u++) begin
            if (u != s) begin
              second_ready[s][t] = second_ready[s][t] & head0_before_bound0[t][u];
            end
          end
        end
      end
    end
  end

  // After a tie in the first slot the pointer has already moved past the first winner
  for (genvar s = 0; s < TREES; s++) begin : g_second
    assign second_pick_after[s] = rotate_pick(second_ready[s], first_tie ? 2'(s + 1) : pointer);
    assign second_tie_after[s] = several(second_ready[s]);
  end

  logic [TREES-1:0] second_pick;
  logic second_tie;

  always_comb begin
    second_pick = '0;
    second_tie = 1'b0;
    for (int s = 0; s < TREES; s++) begin
      if (first_pick[s]) begin
        second_pick = second_pick | second_pick_after[s];
        second_tie = second_tie | second_tie_after[s];
      end
    end
  end

  // EMISSION AND POPS
  logic emit_first;
  logic emit_second;

  assign emit_first = first_any & emit_allowed;
  assign emit_second = emit_first & (|second_pick);

  for (genvar t = 0; t < TREES; t++) begin : g_pop
    assign tree_pop[t][0] = (emit_first & first_pick[t]) | (emit_second & second_pick[t]);
    assign tree_pop[t][1] = emit_second & first_pick[t] & second_pick[t];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (emit_second & second_tie) begin
      pointer <= index_of(second_pick[TREES-1:1]) + 2'd1;
    end else if (emit_first & first_tie) begin
      pointer <= index_of(first_pick[TREES-1:1]) + 2'd1;
    end
  end

  // SPINE DATA
  event_t first_event;
  event_t second_event;

  always_comb begin
    first_event = '0;
    second_event = '0;
    for (int t = 0; t < TREES; t++) begin
      if (first_pick[t]) begin
        first_event = first_event | tree_event[t][0];
      end
      if (second_pick[t]) begin
        second_event = second_event | (first_pick[t] ? tree_event[t][1] : tree_event[t][0]);
      end
    end
  end

  // END-OF-FRAME MARKER
  // The marker waits out the cycle after an earlier marker, while marker_done is still being seen
  logic marker_load;

  assign marker_load = marker_request & emit_allowed & ~first_any & ~spine_last;

  // SPINE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_valid <= '0;
      spine_last <= 1'b0;
    end else begin
      spine_valid <= {emit_second, emit_first};
      spine_last <= marker_load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_event[0] <= '0;
    end else if (emit_first) begin
      spine_event[0] <= first_event;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_event[1] <= '0;
    end else if (emit_second) begin
      spine_event[1] <= second_event;
    end
  end

  assign spine_empty = ~spine_valid[0] & ~spine_last;
  assign marker_done = spine_last;
  assign accepted = {spine_valid[1], spine_valid[0] & ~spine_valid[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stalled <= 1'b0;
    end else begin
      stalled <= first_any & ~emit_allowed;
    end
  end

  // ROOT WATERMARK
  // The k events taken in a cycle are the k oldest of the twelve bounds (two heads and the watermark of
  // each tree), so the oldest bound left is the (k+1)-th oldest of them. The three candidates are ranked
  // beside the picks and the event count only selects among them at the end. Equal periods are ranked
  // by position and then by tree, which keeps each tree's own three bounds in order.
  logic [3:0] rank [TREES][3];

  always_comb begin
    for (int t = 0; t < TREES; t++) begin
      for (int p = 0; p < 3; p++) begin
        rank[t][p] = 4'(p);
        for (int u = 0; u < TREES; u++) begin
          for (int q = 0; q + p < 3; q++) begin
            logic ahead;
            if (q * TREES + u < p * TREES + t) begin
              ahead = period_le(bound[u][q], bound[t][p]);
            end else begin
              ahead = ~period_le(bound[t][p], bound[u][q]);
            end
            if (u != t) begin
              rank[t][p] = rank[t][p] + {3'b000, ahead};
            end
          end
        end
      end
    end
  end

  logic [PERIOD_W-1:0] oldest [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      oldest[k] = '0;
      for (int t = 0; t < TREES; t++) begin
        for (int p = 0; p <= k; p++) begin
          if (rank[t][p] == 4'(k)) begin
            oldest[k] = oldest[k] | bound[t][p];
          end
        end
      end
    end
  end

  // A tree watermark behind W only comes from a stream that has not yet seen the seed, so W holds until it catches up
  logic behind;

  always_comb begin
    behind = 1'b0;
    for (int t = 0; t < TREES; t++) begin
      behind = behind | ~period_le(watermark, tree_watermark[t]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watermark <= '0;
    end else if (seed_valid) begin
      watermark <= seed_period;
    end else if (!behind) begin
      watermark <= emit_second ? oldest[2] : (emit_first ? oldest[1] : oldest[0]);
    end
  end

endmodule
