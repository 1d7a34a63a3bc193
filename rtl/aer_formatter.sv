// Beat formatter, credit-checked beat buffer and output link register.
module aer_formatter
  import aer_pkg::*;
#(
  parameter int DEPTH = 10    // eight records in flight, one buffered, one for the next credit
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic event_mode,

  input  logic [1:0] spine_valid,
  input  event_t spine_event [2],
  input  logic spine_last,

  input  logic record_valid,
  input  logic [LINK_W-1:0] record_data,
  input  logic record_last,
  input  logic readout_take,

  output logic credit,

  output logic [LINK_W-1:0] link_data,
  output logic link_valid,
  output logic link_last,
  input  logic link_ready,
  output logic link_stall
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int FILL_W = $clog2(DEPTH + 4);
  localparam int FIELD_W = 1 + TAG_W + COLUMN_W + ROW_W + CODE_W;

  // EVENT BEAT
  function automatic logic [FIELD_W-1:0] event_field(input event_t e);
    logic [TAG_W-1:0] tag;
    tag = TAG_W'(e.period);
    return {1'b1, tag, e.column, e.row, e.code};
  endfunction

  logic first_valid;
  logic second_valid;
  logic [FIELD_W-1:0] first_field;
  logic [FIELD_W-1:0] second_field;
  logic [LINK_W-1:0] event_data;

  // The root fills the first slot first
  assign first_valid = spine_valid[0];
  assign second_valid = &spine_valid;

  assign first_field = first_valid ? event_field(spine_event[0]) : '0;
  assign second_field = second_valid ? event_field(spine_event[1]) : '0;
  assign event_data = {(LINK_W - 2 * FIELD_W)'(0), second_field, first_field};

  // SOURCE SELECT
  // Bit 63 of a buffered beat marks a record. The moment of a record never reaches that bit, and an
  // event beat leaves it clear, so the link register can tell records from markers after a mode change.
  logic push;
  logic [LINK_W-1:0] push_data;
  logic push_last;
  logic spine_push;

  assign spine_push = event_mode & (first_valid | spine_last);
  assign push = event_mode ? spine_push : record_valid;
  assign push_data = event_mode ? event_data : {1'b1, record_data[LINK_W-2:0]};
  assign push_last = event_mode ? spine_last : record_last;

  // BEAT BUFFER
  logic [LINK_W-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_last;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [FILL_W-1:0] fill;
  logic buffer_ready;
  logic load;
  logic pop;

  assign buffer_ready = (fill != '0);
  assign load = ~link_valid | link_ready;
  assign pop = buffer_ready & load;

  // Each entry is clocked only when it is written, so its flops load the pushed beat without a hold path
  localparam int ENTRY_W = LINK_W + 1;
  localparam int ENTRY_SLICES = (ENTRY_W + 5) / 6;

  logic [DEPTH-1:0] entry_write;
  logic [ENTRY_W-1:0] push_entry;

  assign push_entry = {push_last, push_data};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [ENTRY_W-1:0] stored;

    assign entry_write[i] = push & (write_pointer == POINTER_W'(i));

    for (genvar s = 0; s < ENTRY_SLICES; s++) begin : g_slice
      localparam int LOW = 6 * s;
      localparam int WIDTH = (ENTRY_W - LOW < 6) ? ENTRY_W - LOW : 6;
      logic gated_clk;
      logic [WIDTH-1:0] slice;

      aer_clock_gate u_gate (
        .clk(clk),
        .enable(entry_write[i]),
        .test_enable(test_enable),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          slice <= '0;
        end else begin
          slice <= push_entry[LOW +: WIDTH];
        end
      end

      assign stored[LOW +: WIDTH] = slice;
    end

    assign entry_data[i] = stored[LINK_W-1:0];
    assign entry_last[i] = stored[LINK_W];

    always_ff @(posedge clk) begin
      if (rst_n && !entry_write[i]) begin
        assert (((push && write_pointer == POINTER_W'(i)) ? push_entry : stored) == stored) else $error("beat buffer entry %0d changed with its clock gated", i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + FILL_W'(push) - FILL_W'(pop);
    end
  end

  // FRAME NUMBER
  // The number and the record index step as beats leave the buffer in push order, so every beat is
  // numbered with its own frame however many frame ends wait behind it.
  localparam int NUMBER_W = 16;
  localparam int INDEX_W = $clog2(NUMBER_W) + 1;

  logic [NUMBER_W-1:0] frame_number;
  logic number_step;                    // a frame end left the buffer at the last edge
  logic [NUMBER_W-1:0] head_number;
  logic [INDEX_W-1:0] record_index;     // stops at 16
  logic head_last;
  logic head_record;
  logic head_marker;
  logic number_bit;
  logic [LINK_W-1:0] head_data;

  assign head_last = entry_last[read_pointer];
  assign head_record = entry_data[read_pointer][LINK_W-1];
  assign head_marker = head_last & ~head_record;

  // The pop depends on link_ready late in the cycle, so it is registered before it reaches the carry
  // chain. The increment is then added on the way out, from registers only.
  assign head_number = frame_number + NUMBER_W'(number_step);
  assign number_bit = ~record_index[INDEX_W-1] & head_number[record_index[INDEX_W-2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
      number_step <= 1'b0;
    end else begin
      frame_number <= head_number;
      number_step <= pop & head_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_index <= '0;
    end else if (pop) begin
      if (head_last) begin
        record_index <= '0;
      end else if (!record_index[INDEX_W-1]) begin
        record_index <= record_index + 1'b1;
      end
    end
  end

  // The root never sets a marker and an event in one cycle, so the low bits of a marker are clear
  assign head_data[LINK_W-1] = head_record & number_bit;
  assign head_data[LINK_W-2:NUMBER_W] = entry_data[read_pointer][LINK_W-2:NUMBER_W];
  assign head_data[NUMBER_W-1:0] = entry_data[read_pointer][NUMBER_W-1:0] | ({NUMBER_W{head_marker}} & head_number);

  // LINK REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_last <= 1'b0;
      link_data <= '0;
    end else if (load) begin
      link_valid <= buffer_ready;
      link_last <= buffer_ready & head_last;
      if (buffer_ready) begin
        link_data <= head_data;
      end
    end
  end

  // Counted one cycle later in the registers
  assign link_stall = link_valid & ~link_ready;

  // CREDIT
  // Committed beats are those in the buffer plus records already read from the banks. A beat the
  // root may emit on the current credit reaches the spine a cycle later, so in event mode one more
  // slot is kept for it. Both outcomes of the pop are prepared so that link_ready only selects
  // between them.
  logic [FILL_W-1:0] committed;
  logic [FILL_W-1:0] committed_before_pop;
  logic [FILL_W-1:0] demand;
  logic credit_with_pop;
  logic credit_without_pop;

  assign committed_before_pop = committed + FILL_W'(readout_take) + FILL_W'(spine_push);
  assign demand = committed_before_pop + FILL_W'(event_mode & credit);
  assign credit_with_pop = (demand <= FILL_W'(DEPTH));
  assign credit_without_pop = (demand < FILL_W'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
      credit <= 1'b0;
    end else begin
      committed <= committed_before_pop - FILL_W'(pop);
      credit <= pop ? credit_with_pop : credit_without_pop;
    end
  end

endmodule
