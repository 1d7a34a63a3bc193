// Eight-column merge tree of seven nodes whose top buffer feeds the root.
module aer_merge_tree
  import aer_pkg::*;
#(
  parameter int NODE_DEPTH = 2,
  parameter int OUT_DEPTH = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // COLUMN LEAVES
  input  logic [7:0] leaf_valid,
  input  event_t leaf_event [8],
  input  logic [PERIOD_W-1:0] leaf_watermark [8],
  output logic [7:0] leaf_pop,

  // TREE OUTPUT
  output logic [1:0] out_valid,
  output event_t out_event [2],
  output logic [PERIOD_W-1:0] out_watermark,
  input  logic [1:0] out_pop               // thermometer
);

  // LEAF STREAMS
  // A column exposes one head, so its second head is never valid and only the first pop bit reaches it
  logic [1:0] leaf_heads [8];
  event_t leaf_pair [8][2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] leaf_pops [8];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar c = 0; c < 8; c++) begin : g_leaf
    assign leaf_heads[c] = {1'b0, leaf_valid[c]};
    assign leaf_pair[c][0] = leaf_event[c];
    assign leaf_pair[c][1] = leaf_event[c];
    assign leaf_pop[c] = leaf_pops[c][0];
  end

  // FIRST LEVEL
  logic [1:0] first_valid [4];
  event_t first_event [4][2];
  logic [PERIOD_W-1:0] first_watermark [4];
  logic [1:0] first_pop [4];

  for (genvar n = 0; n < 4; n++) begin : g_first
    aer_merge_node #(
      .DEPTH(NODE_DEPTH),
      .LAGGING(1'b1),
      .SECOND_HEADS(1'b0),
      .GATE_HEADS(1'b1),
      .GATE_STORE(1'b1)
    ) u_node (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .a_valid(leaf_heads[2*n]),
      .a_event(leaf_pair[2*n]),
      .a_watermark(leaf_watermark[2*n]),
      .a_pop(leaf_pops[2*n]),
      .b_valid(leaf_heads[2*n+1]),
      .b_event(leaf_pair[2*n+1]),
      .b_watermark(leaf_watermark[2*n+1]),
      .b_pop(leaf_pops[2*n+1]),
      .out_valid(first_valid[n]),
      .out_event(first_event[n]),
      .out_watermark(first_watermark[n]),
      .out_pop(first_pop[n])
    );
  end

  // SECOND LEVEL
  logic [1:0] second_valid [2];
  event_t second_event [2][2];
  logic [PERIOD_W-1:0] second_watermark [2];
  logic [1:0] second_pop [2];

  for (genvar n = 0; n < 2; n++) begin : g_second
    aer_merge_node #(
      .DEPTH(NODE_DEPTH),
      .LAGGING(1'b1),
      .GATE_HEADS(1'b1),
      .GATE_STORE(1'b1)
    ) u_node (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .a_valid(first_valid[2*n]),
      .a_event(first_event[2*n]),
      .a_watermark(first_watermark[2*n]),
      .a_pop(first_pop[2*n]),
      .b_valid(first_valid[2*n+1]),
      .b_event(first_event[2*n+1]),
      .b_watermark(first_watermark[2*n+1]),
      .b_pop(first_pop[2*n+1]),
      .out_valid(second_valid[n]),
      .out_event(second_event[n]),
      .out_watermark(second_watermark[n]),
      .out_pop(second_pop[n])
    );
  end

  // TOP NODE AND TREE OUTPUT BUFFER
  // The top heads hold an event in most cycles, so a gate would cost more than it saves. Only the
  // store is gated, where each of the ten slots loads once per pass of the write pointer.
  aer_merge_node #(
    .DEPTH(OUT_DEPTH),
    .GATE_STORE(1'b1)
  ) u_top (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .a_valid(second_valid[0]),
    .a_event(second_event[0]),
    .a_watermark(second_watermark[0]),
    .a_pop(second_pop[0]),
    .b_valid(second_valid[1]),
    .b_event(second_event[1]),
    .b_watermark(second_watermark[1]),
    .b_pop(second_pop[1]),
    .out_valid(out_valid),
    .out_event(out_event),
    .out_watermark(out_watermark),
    .out_pop(out_pop)
  );

endmodule
