// Circular event buffer of a merge stream with two write ports and two read heads.
module aer_merge_fifo
  import aer_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,

  // WRITE SIDE
  input  logic [1:0] push,                 // thermometer, bit 1 only with bit 0
  input  event_t push_event [2],
  output logic [1:0] room,                 // at least one, at least two entries free

  // READ SIDE
  input  logic [1:0] pop,                  // thermometer, bit 1 only with bit 0
  output logic [1:0] head_valid,
  output event_t head_event [2],
  output logic third_valid,
  output logic [PERIOD_W-1:0] third_period
);

  // Entries stay in place and one-hot pointers move, so a pop only reaches the pointers and the
  // occupancy flops and never the data flops. The heads are read through a mux on flop outputs.

  // STORAGE AND POINTERS
  event_t entry [DEPTH];
  logic [DEPTH-1:0] read_pointer;          // one-hot
  logic [DEPTH-1:0] write_pointer;         // one-hot
  logic [DEPTH-1:0] filled;                // thermometer of the occupancy

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer, input int steps);
    logic [DEPTH-1:0] result;
    for (int i = 0; i < DEPTH; i++) begin
      result[(i + steps) % DEPTH] = pointer[i];
    end
    return result;
  endfunction

  // WRITES
  logic [DEPTH-1:0] second_slot;

  assign second_slot = rotate(write_pointer, 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push[0] && write_pointer[i]) begin
          entry[i] <= push_event[0];
        end else if (push[1] && second_slot[i]) begin
          entry[i] <= push_event[1];
        end
      end
    end
  end

  // POINTERS AND OCCUPANCY
  logic [DEPTH-1:0] filled_popped;
  logic [DEPTH-1:0] filled_next;

  always_comb begin
    case (pop)
      2'b11: filled_popped = filled >> 2;
      2'b01: filled_popped = filled >> 1;
      default: filled_popped = filled;
    endcase
    case (push)
      2'b11: filled_next = DEPTH'({filled_popped, 2'b11});
      2'b01: filled_next = DEPTH'({filled_popped, 1'b1});
      default: filled_next = filled_popped;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= DEPTH'(1);
      write_pointer <= DEPTH'(1);
      filled <= '0;
    end else begin
      filled <= filled_next;
      case (pop)
        2'b11: read_pointer <= rotate(read_pointer, 2);
        2'b01: read_pointer <= rotate(read_pointer, 1);
        default: read_pointer <= read_pointer;
      endcase
      case (push)
        2'b11: write_pointer <= rotate(write_pointer, 2);
        2'b01: write_pointer <= rotate(write_pointer, 1);
        default: write_pointer <= write_pointer;
      endcase
    end
  end

  // HEADS
  event_t read_entry [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      read_entry[k] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (read_pointer[i]) begin
          read_entry[k] = read_entry[k] | entry[(i + k) % DEPTH];
        end
      end
    end
  end

  assign room[0] = ~filled[DEPTH-1];
  assign head_valid[0] = filled[0];
  assign head_event[0] = read_entry[0];

  if (DEPTH >= 2) begin : g_second
    assign room[1] = ~filled[DEPTH-2];
    assign head_valid[1] = filled[1];
    assign head_event[1] = read_entry[1];
  end else begin : g_no_second
    assign room[1] = 1'b0;
    assign head_valid[1] = 1'b0;
    assign head_event[1] = '0;
  end

  if (DEPTH >= 3) begin : g_third
    assign third_valid = filled[2];
    assign third_period = read_entry[2].period;
  end else begin : g_no_third
    assign third_valid = 1'b0;
    assign third_period = '0;
  end

endmodule
