// Merge stream buffer whose two heads and watermark are registers of their own.
module aer_merge_fifo
  import aer_pkg::*;
#(
  parameter int DEPTH = 2,
  parameter bit LAGGING = 1'b0             // watermark taken before the pops and pushes
) (
  input  logic clk,
  input  logic rst_n,

  // WRITE SIDE
  input  logic [1:0] push,                 // thermometer
  input  event_t push_event [2],
  input  logic [PERIOD_W-1:0] rest_bound,  // oldest period not yet pushed, after this cycle (before it if LAGGING)
  output logic [1:0] room,                 // at least one, at least two entries free

  // READ SIDE
  input  logic [1:0] pop,                  // thermometer
  output logic [1:0] head_valid,
  output event_t head_event [2],
  output logic [PERIOD_W-1:0] watermark
);

  // Entries behind the two heads sit in a circular store. Every candidate for the next heads and the
  // next watermark is read from flops or through muxes on registered pointers, so the late pop and push
  // counts only select among them.

  // OCCUPANCY
  logic [DEPTH-1:0] filled;                // thermometer
  logic [4:0] occupied;                    // filled, padded with empty entries

  always_comb begin
    occupied = '0;
    for (int i = 0; i < DEPTH && i < 5; i++) begin
      occupied[i] = filled[i];
    end
  end

  // POP AND PUSH COUNTS
  logic pop_none;
  logic pop_one;
  logic pop_two;
  logic push_none;
  logic push_one;
  logic push_two;

  assign pop_none = ~pop[0];
  assign pop_one = pop[0] & ~pop[1];
  assign pop_two = pop[1];
  assign push_none = ~push[0];
  assign push_one = push[0] & ~push[1];
  assign push_two = push[1];

  // Old entries left at new positions 0 and 1, by the position they come from
  logic head_0_from_0;
  logic head_0_from_1;
  logic head_0_from_2;
  logic head_1_from_1;
  logic head_1_from_2;
  logic head_1_from_3;
  logic left_0;
  logic left_1;

  assign head_0_from_0 = pop_none & occupied[0];
  assign head_0_from_1 = pop_one & occupied[1];
  assign head_0_from_2 = pop_two & occupied[2];
  assign head_1_from_1 = pop_none & occupied[1];
  assign head_1_from_2 = pop_one & occupied[2];
  assign head_1_from_3 = pop_two & occupied[3];
  assign left_0 = head_0_from_0 | head_0_from_1 | head_0_from_2;
  assign left_1 = head_1_from_1 | head_1_from_2 | head_1_from_3;

  // STORE READ CANDIDATES
  event_t stored [3];                      // third, fourth and fifth entry

  if (DEPTH > 2) begin : g_store
    localparam int SLOTS = DEPTH - 2;

    function automatic logic [SLOTS-1:0] rotate(input logic [SLOTS-1:0] pointer, input int steps);
      logic [SLOTS-1:0] result;
      for (int i = 0; i < SLOTS; i++) begin
        result[(i + steps) % SLOTS] = pointer[i];
      end
      return result;
    endfunction

    event_t slot [SLOTS];
    logic [SLOTS-1:0] read_pointer;        // one-hot
    logic [SLOTS-1:0] write_pointer;       // one-hot
    logic [SLOTS-1:0] second_write;

    // Both pushed events are written behind the stored ones, whether they end up in the store or in a
    // head, so the slot writes never wait for the pop. The slots are free because a push needs room.
    // With a single slot only the second event can belong in the store, so it wins.
    assign second_write = rotate(write_pointer, 1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < SLOTS; i++) begin
          slot[i] <= '0;
        end
      end else begin
        for (int i = 0; i < SLOTS; i++) begin
          if (push[1] && second_write[i]) begin
            slot[i] <= push_event[1];
          end else if (push[0] && write_pointer[i]) begin
            slot[i] <= push_event[0];
          end
        end
      end
    end

    // POINTERS
    // A pushed event belongs to the store when its new position is beyond the heads. When the pops leave
    // a single old entry the store is empty, and it restarts at the second event's slot. The next
    // pointers are prepared for each pop count from registered state, and the late counts only select.
    logic [SLOTS-1:0] read_after [3];
    logic [SLOTS-1:0] write_after [3];

    always_comb begin
      for (int k = 0; k < 3; k++) begin
        if (occupied[k] && !occupied[k + 1]) begin
          read_after[k] = second_write;
          write_after[k] = push[1] ? rotate(write_pointer, 2) : second_write;
        end else if (occupied[k + 1]) begin
          read_after[k] = (k == 0 || !occupied[2]) ? read_pointer : ((k == 1 || !occupied[3]) ? rotate(read_pointer, 1) : rotate(read_pointer, 2));
          write_after[k] = push[1] ? rotate(write_pointer, 2) : (push[0] ? second_write : write_pointer);
        end else begin
          read_after[k] = read_pointer;
          write_after[k] = write_pointer;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer <= SLOTS'(1);
        write_pointer <= SLOTS'(1);
      end else if (pop_two) begin
        read_pointer <= read_after[2];
        write_pointer <= write_after[2];
      end else if (pop_one) begin
        read_pointer <= read_after[1];
        write_pointer <= write_after[1];
      end else begin
        read_pointer <= read_after[0];
        write_pointer <= write_after[0];
      end
    end

    always_comb begin
      for (int k = 0; k < 3; k++) begin
        stored[k] = '0;
        for (int i = 0; i < SLOTS; i++) begin
          if (read_pointer[i]) begin
            stored[k] = stored[k] | slot[(i + k) % SLOTS];
          end
        end
      end
    end
  end else begin : g_no_store
    assign stored[0] = '0;
    assign stored[1] = '0;
    assign stored[2] = '0;
  end

  // NEXT HEADS
  // Each head is one AND-OR over its candidates with one-hot selects, so the late pop passes one
  // level of selects and one fanout tree before the data.
  event_t head_next [2];
  logic head_0_pushed;
  logic head_1_first_pushed;
  logic head_1_second_pushed;

  assign head_0_pushed = ~left_0;
  assign head_1_first_pushed = ~left_1 & left_0;
  assign head_1_second_pushed = ~left_1 & ~left_0;

  assign head_next[0] = ({EVENT_W{head_0_from_0}} & head_event[0])
                      | ({EVENT_W{head_0_from_1}} & head_event[1])
                      | ({EVENT_W{head_0_from_2}} & stored[0])
                      | ({EVENT_W{head_0_pushed}} & push_event[0]);
  assign head_next[1] = ({EVENT_W{head_1_from_1}} & head_event[1])
                      | ({EVENT_W{head_1_from_2}} & stored[0])
                      | ({EVENT_W{head_1_from_3}} & stored[1])
                      | ({EVENT_W{head_1_first_pushed}} & push_event[0])
                      | ({EVENT_W{head_1_second_pushed}} & push_event[1]);

  // NEXT WATERMARK
  // The watermark is the third entry when there is one, else what is still behind the buffer
  logic [PERIOD_W-1:0] watermark_next;

  if (LAGGING) begin : g_lagging
    // Taken before this cycle's pops and pushes, so it may lag the stream by one cycle but no late
    // count reaches it. Every later entry and push is at least as new as the third entry.
    assign watermark_next = occupied[2] ? stored[0].period : rest_bound;
  end else begin : g_exact
    logic left_2;                          // an old entry is left at new position 2
    logic [PERIOD_W-1:0] old_2_period;

    always_comb begin
      if (pop_one) begin
        left_2 = occupied[3];
        old_2_period = stored[1].period;
      end else if (pop_two) begin
        left_2 = occupied[4];
        old_2_period = stored[2].period;
      end else begin
        left_2 = occupied[2];
        old_2_period = stored[0].period;
      end
    end

    always_comb begin
      if (left_2) begin
        watermark_next = old_2_period;
      end else if (left_1 && !push_none) begin
        watermark_next = push_event[0].period;
      end else if (left_0 && push_two) begin
        watermark_next = push_event[1].period;
      end else begin
        watermark_next = rest_bound;
      end
    end
  end

  // NEXT OCCUPANCY
  // The count moves by pushes less pops, so each thermometer bit takes one of its four neighbours or itself
  logic [DEPTH+3:0] padded;                // filled shifted up by two, full below
  logic [4:0] change;                      // one-hot, count change of -2 to +2

  assign padded = {2'b00, filled, 2'b11};
  assign change[0] = push_none & pop_two;
  assign change[1] = (push_none & pop_one) | (push_one & pop_two);
  assign change[2] = (push_none & pop_none) | (push_one & pop_one) | (push_two & pop_two);
  assign change[3] = (push_one & pop_none) | (push_two & pop_one);
  assign change[4] = push_two & pop_none;

  logic [DEPTH-1:0] filled_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      filled_next[i] = (change[0] & padded[i + 4]) | (change[1] & padded[i + 3]) | (change[2] & padded[i + 2])
                     | (change[3] & padded[i + 1]) | (change[4] & padded[i]);
    end
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
      watermark <= '0;
      head_event[0] <= '0;
    end else begin
      filled <= filled_next;
      watermark <= watermark_next;
      head_event[0] <= head_next[0];
    end
  end

  assign room[0] = ~filled[DEPTH-1];
  assign head_valid[0] = filled[0];

  if (DEPTH >= 2) begin : g_second
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_event[1] <= '0;
      end else begin
        head_event[1] <= head_next[1];
      end
    end

    assign room[1] = ~filled[DEPTH-2];
    assign head_valid[1] = filled[1];
  end else begin : g_no_second
    assign head_event[1] = '0;
    assign room[1] = 1'b0;
    assign head_valid[1] = 1'b0;
  end

endmodule
