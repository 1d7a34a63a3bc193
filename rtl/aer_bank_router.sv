// Bank router from the spine register into the eight bank queues.
module aer_bank_router
  import aer_pkg::*;
#(
  parameter int DEPTH = 12      // at least 6, see the room check
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic take,
  input  logic [1:0] spine_valid,
  input  event_t spine_event [2],
  input  logic [2:0] spine_bank [2],
  output logic room,
  output logic empty,
  output logic [BANKS-1:0] update_valid,
  output update_t update [BANKS],
  input  logic [BANKS-1:0] update_pop
);

  update_t spine_update [2];
  logic [1:0] write_valid [BANKS];
  logic [DEPTH-1:0] remaining [BANKS];
  logic [BANKS-1:0] fits;

  // BANK MAPPING
  // The spine register carries the bank number, so only the word and lane are taken here. A second
  // stage would cost two more entries of credit.
  for (genvar e = 0; e < 2; e++) begin : g_map
    assign spine_update[e] = update_of(spine_event[e]);
  end

  // QUEUES
  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    for (genvar e = 0; e < 2; e++) begin : g_write
      assign write_valid[b][e] = take & spine_valid[e] & (spine_bank[e] == 3'(b));
    end

    aer_bank_queue #(
      .DEPTH(DEPTH)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .write_valid(write_valid[b]),
      .write_update(spine_update),
      .head_valid(update_valid[b]),
      .head(update[b]),
      .pop(update_pop[b]),
      .remaining(remaining[b])
    );
  end

  // ROOM
  // Room for the next cycle is judged on this cycle's queues after their pops.
  // Each queue must then hold this cycle's spine events for it, two more that
  // the root may load at this edge while room is high, and the two it may load
  // after. Later pops are not counted.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [6:2] free_at_least;
      logic [2:0] reserve;
      for (int m = 2; m <= 6; m++) begin
        free_at_least[m] = ~remaining[b][DEPTH-m];
      end
      reserve = 3'(write_valid[b][0]) + 3'(write_valid[b][1]) + (room ? 3'd4 : 3'd2);
      fits[b] = free_at_least[reserve];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= &fits;
    end
  end

  assign empty = ~|update_valid;

endmodule
