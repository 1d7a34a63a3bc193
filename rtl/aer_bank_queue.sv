// Update queue of one histogram bank, with two write ports and a registered head.
module aer_bank_queue
  import aer_pkg::*;
#(
  parameter int DEPTH = 12
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [1:0] write_valid,
  input  update_t write_update [2],
  output logic head_valid,
  output update_t head,
  input  logic pop,
  output logic [DEPTH-1:0] remaining     // entries that stay after this cycle's pop
);

  localparam int SLICE_W = (UPDATE_W + 1) / 2;

  logic [DEPTH-1:0][UPDATE_W-1:0] entry;
  logic [DEPTH-1:0][UPDATE_W-1:0] entry_next;
  logic [DEPTH-1:0] entry_enable;
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] first_slot;
  logic [DEPTH-1:0] second_slot;
  logic first_valid;
  logic second_valid;
  update_t first_update;

  // WRITE ORDER
  assign first_valid = write_valid[0] | write_valid[1];
  assign second_valid = write_valid[0] & write_valid[1];
  assign first_update = write_valid[0] ? write_update[0] : write_update[1];

  // FREE SLOTS AFTER THE POP
  assign kept = pop ? (filled >> 1) : filled;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        first_slot[i] = ~kept[i];
        second_slot[i] = 1'b0;
      end else begin
        first_slot[i] = ~kept[i] & kept[i-1];
        second_slot[i] = ~kept[i] & first_slot[i-1];
      end
    end
  end

  // FILL STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        filled[i] <= kept[i] | (first_valid & first_slot[i]) | (second_valid & second_slot[i]);
      end
    end
  end

  // ENTRIES
  // A pop moves only filled entries, so a free entry holds its old value until it is written.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (first_valid && first_slot[i]) begin
        entry_next[i] = first_update;
      end else if (second_valid && second_slot[i]) begin
        entry_next[i] = write_update[1];
      end else if (pop && i < DEPTH - 1 && filled[(i < DEPTH - 1) ? i + 1 : i]) begin
        entry_next[i] = entry[(i < DEPTH - 1) ? i + 1 : i];
      end else begin
        entry_next[i] = entry[i];
      end
    end
  end

  // ENTRY CLOCK ENABLES
  // With n entries before the pop, writes land in entries n-1 to n+1, and a pop moves entry i only
  // when entry i+1 is filled. Both are judged from the fill state alone, so the bank's pop stays off
  // the gate enables.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_enable[i] = first_valid & ((i < 2) ? 1'b1 : filled[(i < 2) ? 0 : i - 2]);
      if (i < DEPTH - 1) begin
        entry_enable[i] = entry_enable[i] | filled[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    for (genvar s = 0; s < 2; s++) begin : g_slice
      localparam int LOW = s * SLICE_W;
      localparam int WIDTH = (s == 0) ? SLICE_W : UPDATE_W - SLICE_W;
      logic gated_clk;
      logic [WIDTH-1:0] slice;

      aer_clock_gate u_gate (
        .clk(clk),
        .enable(entry_enable[i]),
        .test_enable(test_enable),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          slice <= '0;
        end else begin
          slice <= entry_next[i][LOW +: WIDTH];
        end
      end

      assign entry[i][LOW +: WIDTH] = slice;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (rst_n && !entry_enable[i]) begin
        assert (entry_next[i] == entry[i]) else $error("bank queue entry %0d changed with its clock gated", i);
      end
    end
  end

  // HEAD
  assign head_valid = filled[0];
  assign head = update_t'(entry[0]);
  assign remaining = kept;

endmodule
