// Merge stream buffer whose two heads and watermark are registers of their own.
module aer_merge_fifo
  import aer_pkg::*;
#(
  parameter int DEPTH = 2,
  parameter bit LAGGING = 1'b0,            // watermark taken before the pops and pushes
  parameter bit GATE_HEADS = 1'b0,         // row, column and code of the heads on gated clocks
  parameter bit GATE_STORE = 1'b0          // store slots on gated clocks
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // WRITE SIDE
  input  logic offered,                    // a source head is valid, from registers
  input  logic [1:0] push,                 // thermometer
  input  event_t push_event [2],
  input  logic [PERIOD_W-1:0] bound [3],   // oldest period to come from the first, second and third push on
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

  // Gated groups are cut into slices of at most six flops, the load of one clock gate
  localparam int BODY_W = EVENT_W - PERIOD_W;
  localparam int BODY_SLICES = (BODY_W + 5) / 6;
  localparam int EVENT_SLICES = (EVENT_W + 5) / 6;

  // OCCUPANCY
  logic [DEPTH-1:0] filled;                // thermometer
  logic [4:0] occupied;                    // filled, padded with empty entries

  always_comb begin
    occupied = '0;
    for (int i = 0; i < DEPTH && i < 5; i++) begin
      occupied[i] = filled[i];
    end
  end

  // PUSH AND POP COUNTS
  // The late pop count selects through AND-OR terms rather than multiplexers, so that synthesis
  // does not turn the hold case into a flop enable in front of the select.
  logic push_one;
  logic push_two;
  logic [2:0] popped;                      // one-hot, no, one or two pops

  assign push_one = push[0] & ~push[1];
  assign push_two = push[1];
  assign popped = {pop[1], pop[0] & ~pop[1], ~pop[0]};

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
    // head, so the slot writes never wait for the pop. The two slots behind the store are loaded whenever
    // the registered room says they are free, pushed or not, so the late push count only reaches the
    // pointers. A gated slot also waits for a valid source head, because a free slot loads in almost
    // every cycle. Nothing reads a slot until the occupancy covers it. With a single slot only the second
    // event can belong in the store, so it wins.
    logic [SLOTS-1:0] slot_free;
    event_t slot_write [SLOTS];

    assign second_write = rotate(write_pointer, 1);
    assign slot_free = ({SLOTS{room[0]}} & write_pointer) | ({SLOTS{room[1]}} & second_write);

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      assign slot_write[i] = (second_write[i] && (push[1] || !write_pointer[i])) ? push_event[1] : push_event[0];

      if (GATE_STORE) begin : g_gated
        logic slot_enable;

        assign slot_enable = slot_free[i] & offered;

        for (genvar s = 0; s < EVENT_SLICES; s++) begin : g_slice
          localparam int LOW = s * EVENT_W / EVENT_SLICES;
          localparam int HIGH = (s + 1) * EVENT_W / EVENT_SLICES;

          logic gated_clk;
          logic [HIGH-LOW-1:0] bits;

          aer_clock_gate u_gate (
            .clk(clk),
            .enable(slot_enable),
            .test_enable(test_enable),
            .gated_clk(gated_clk)
          );

          always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
              bits <= '0;
            end else begin
              bits <= slot_write[i][HIGH-1:LOW];
            end
          end

          assign slot[i][HIGH-1:LOW] = bits;
        end

        // A free slot that nothing is pushed into holds no entry, so only cycles with a push are checked
        event_t slot_next;

        assign slot_next = slot_free[i] ? slot_write[i] : slot[i];

        always_ff @(posedge clk) begin
          if (rst_n && push[0] && !slot_enable) begin
            assert (slot_next == slot[i]) else $error("store slot %0d loads while its clock is gated", i);
          end
        end
      end else begin : g_free_running
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            slot[i] <= '0;
          end else if (slot_free[i]) begin
            slot[i] <= slot_write[i];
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
      end else begin
        read_pointer <= ({SLOTS{popped[2]}} & read_after[2]) | ({SLOTS{popped[1]}} & read_after[1])
                      | ({SLOTS{popped[0]}} & read_after[0]);
        write_pointer <= ({SLOTS{popped[2]}} & write_after[2]) | ({SLOTS{popped[1]}} & write_after[1])
                       | ({SLOTS{popped[0]}} & write_after[0]);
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

  // NEXT STATE FOR EACH POP COUNT
  // The next heads, pointers, watermark and occupancy are formed for no, one and two pops from registered
  // state and this cycle's pushes. The pop count comes from the parent late in the cycle, so it only
  // selects among them at the flops.
  event_t old_entry [5];                   // entries 0 to 4 as far as they are visible
  event_t head_option [3][2];
  logic [DEPTH-1:0] filled_option [3];
  logic [DEPTH+3:0] padded;                // filled shifted up by two, full below

  assign old_entry[0] = head_event[0];
  assign old_entry[1] = head_event[1];
  assign old_entry[2] = stored[0];
  assign old_entry[3] = stored[1];
  assign old_entry[4] = stored[2];
  assign padded = {2'b00, filled, 2'b11};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      // heads
      head_option[k][0] = ({EVENT_W{occupied[k]}} & old_entry[k]) | ({EVENT_W{~occupied[k]}} & push_event[0]);
      head_option[k][1] = ({EVENT_W{occupied[k + 1]}} & old_entry[k + 1])
                        | ({EVENT_W{~occupied[k + 1] & occupied[k]}} & push_event[0])
                        | ({EVENT_W{~occupied[k + 1] & ~occupied[k]}} & push_event[1]);

      // the count moves by the pushes less k
      for (int i = 0; i < DEPTH; i++) begin
        filled_option[k][i] = push_two ? padded[i + k] : (push_one ? padded[i + k + 1] : padded[i + k + 2]);
      end
    end
  end

  // NEXT HEADS
  event_t head_next [2];

  for (genvar h = 0; h < 2; h++) begin : g_head_next
    assign head_next[h] = ({EVENT_W{popped[2]}} & head_option[2][h]) | ({EVENT_W{popped[1]}} & head_option[1][h])
                        | ({EVENT_W{popped[0]}} & head_option[0][h]);
  end

  // NEXT WATERMARK
  // The watermark is the third entry when there is one, else what is still behind the buffer. The
  // writer gives the bound from each of its next three pushes on, which is the pushed period where
  // there is a push, so the push count itself does not reach the watermark.
  logic [PERIOD_W-1:0] watermark_next;

  if (LAGGING) begin : g_lagging
    // Taken before this cycle's pops and pushes, so it may lag the stream by one cycle but no late
    // count reaches it. Every later entry and push is at least as new as the third entry.
    assign watermark_next = occupied[2] ? stored[0].period : bound[0];
  end else begin : g_exact
    logic [PERIOD_W-1:0] watermark_option [3];

    always_comb begin
      for (int k = 0; k < 3; k++) begin
        if (occupied[k + 2]) begin
          watermark_option[k] = old_entry[k + 2].period;
        end else if (occupied[k + 1]) begin
          watermark_option[k] = bound[0];
        end else if (occupied[k]) begin
          watermark_option[k] = bound[1];
        end else begin
          watermark_option[k] = bound[2];
        end
      end
    end

    assign watermark_next = ({PERIOD_W{popped[2]}} & watermark_option[2]) | ({PERIOD_W{popped[1]}} & watermark_option[1])
                          | ({PERIOD_W{popped[0]}} & watermark_option[0]);
  end

  // NEXT OCCUPANCY
  logic [DEPTH-1:0] filled_next;

  assign filled_next = ({DEPTH{popped[2]}} & filled_option[2]) | ({DEPTH{popped[1]}} & filled_option[1])
                     | ({DEPTH{popped[0]}} & filled_option[0]);

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
      watermark <= '0;
    end else begin
      filled <= filled_next;
      watermark <= watermark_next;
    end
  end

  assign room[0] = ~filled[DEPTH-1];
  assign head_valid[0] = filled[0];

  if (DEPTH >= 2) begin : g_second
    assign room[1] = ~filled[DEPTH-2];
    assign head_valid[1] = filled[1];
  end else begin : g_no_second
    assign head_event[1] = '0;
    assign room[1] = 1'b0;
    assign head_valid[1] = 1'b0;
  end

  // HEADS
  // The period bits start the parent's merge choice, so they stay on the free-running clock (a gate
  // would clock them 0.4 ns late). Only row, column and code can be gated.
  localparam int HEADS = (DEPTH >= 2) ? 2 : 1;

  for (genvar h = 0; h < HEADS; h++) begin : g_head
    logic [PERIOD_W-1:0] period;
    logic [BODY_W-1:0] body;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        period <= '0;
      end else begin
        period <= head_next[h].period;
      end
    end

    if (GATE_HEADS) begin : g_gated
      // An empty head with no source head valid stays empty, and its stale body is never used
      logic head_enable;

      assign head_enable = filled[h] | offered;

      for (genvar s = 0; s < BODY_SLICES; s++) begin : g_slice
        localparam int LOW = s * BODY_W / BODY_SLICES;
        localparam int HIGH = (s + 1) * BODY_W / BODY_SLICES;

        logic gated_clk;
        logic [HIGH-LOW-1:0] bits;

        aer_clock_gate u_gate (
          .clk(clk),
          .enable(head_enable),
          .test_enable(test_enable),
          .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
          if (!rst_n) begin
            bits <= '0;
          end else begin
            bits <= head_next[h][HIGH-1:LOW];
          end
        end

        assign body[HIGH-1:LOW] = bits;
      end

      // body held wherever the head stays valid
      always_ff @(posedge clk) begin
        if (rst_n && filled_next[h] && !head_enable) begin
          assert (head_next[h][BODY_W-1:0] == body) else $error("head %0d changes while its clock is gated", h);
        end
      end
    end else begin : g_free_running
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          body <= '0;
        end else begin
          body <= head_next[h][BODY_W-1:0];
        end
      end
    end

    assign head_event[h] = {period, body};
  end

endmodule
