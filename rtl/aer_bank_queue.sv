// Update queue of one histogram bank, with two write ports and a registered head.
module aer_bank_queue
  import aer_pkg::*;
#(
  parameter int DEPTH = 12
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] write_valid,
  input  update_t write_update [2],
  output logic head_valid,
  output update_t head,
  input  logic pop,
  output logic [DEPTH-1:0] remaining     // entries that stay after this cycle's pop
);

  update_t entry [DEPTH];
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

  // ENTRIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        filled[i] <= kept[i] | (first_valid & first_slot[i]) | (second_valid & second_slot[i]);
        if (first_valid && first_slot[i]) begin
          entry[i] <= first_update;
        end else if (second_valid && second_slot[i]) begin
          entry[i] <= write_update[1];
        end else if (pop && i < DEPTH - 1) begin
          entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
        end
      end
    end
  end

  // HEAD
  assign head_valid = filled[0];
  assign head = entry[0];
  assign remaining = kept;

endmodule
