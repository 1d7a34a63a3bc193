// Both groups' banks of one bank index, with the group multiplexer of the readout.
module aer_bank_channel
  import aer_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic scan_mode,
  input  logic [1:0] update_valid,
  input  update_t update [2],
  output logic [1:0] update_pop,
  input  logic [1:0] readout_read,
  input  logic [1:0] readout_clear,
  input  logic [WORD_W-1:0] readout_word [2],
  input  logic readout_group,
  output logic [RAM_DATA_W-1:0] channel_data,
  output logic idle,
  output logic [2:0] saturated
);

  logic [RAM_DATA_W-1:0] bank_data [2];
  logic [1:0] bank_idle;
  logic [1:0] bank_lost [2];

  // BANKS
  aer_hist_bank u_bank_g0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .scan_mode(scan_mode),
    .update_valid(update_valid[0]),
    .update(update[0]),
    .update_pop(update_pop[0]),
    .readout_read(readout_read[0]),
    .readout_clear(readout_clear[0]),
    .readout_word(readout_word[0]),
    .read_data(bank_data[0]),
    .idle(bank_idle[0]),
    .saturated(bank_lost[0])
  );

  aer_hist_bank u_bank_g1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .scan_mode(scan_mode),
    .update_valid(update_valid[1]),
    .update(update[1]),
    .update_pop(update_pop[1]),
    .readout_read(readout_read[1]),
    .readout_clear(readout_clear[1]),
    .readout_word(readout_word[1]),
    .read_data(bank_data[1]),
    .idle(bank_idle[1]),
    .saturated(bank_lost[1])
  );

  assign idle = &bank_idle;

  // GROUP ALIGNMENT
  // A readout read is sampled by the macro one edge after it is presented and
  // lands in the read register one edge later.
  logic sampled_valid;
  logic sampled_group;
  logic returned_valid;
  logic returned_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_valid <= 1'b0;
      sampled_group <= 1'b0;
      returned_valid <= 1'b0;
      returned_group <= 1'b0;
    end else begin
      sampled_valid <= |readout_read;
      sampled_group <= readout_group;
      returned_valid <= sampled_valid;
      returned_group <= sampled_group;
    end
  end

  // GROUP MULTIPLEXER
  // The output register is clocked only by returning readout data, so the bus holds still during acquisition.
  localparam int DATA_SLICES = (RAM_DATA_W + 5) / 6;

  logic [RAM_DATA_W-1:0] selected_data;

  assign selected_data = returned_group ? bank_data[1] : bank_data[0];

  for (genvar s = 0; s < DATA_SLICES; s++) begin : g_data_slice
    localparam int LOW = s * RAM_DATA_W / DATA_SLICES;
    localparam int WIDTH = (s + 1) * RAM_DATA_W / DATA_SLICES - LOW;
    logic gated_clk;
    logic [WIDTH-1:0] slice;

    aer_clock_gate u_gate (
      .clk(clk),
      .enable(returned_valid),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        slice <= '0;
      end else begin
        slice <= selected_data[LOW +: WIDTH];
      end
    end

    assign channel_data[LOW +: WIDTH] = slice;
  end

  always_ff @(posedge clk) begin
    if (rst_n && !returned_valid) begin
      assert ((returned_valid ? selected_data : channel_data) == channel_data) else $error("channel data changed with its clock gated");
    end
  end

  // SATURATION COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= '0;
    end else begin
      saturated <= 3'(bank_lost[0]) + 3'(bank_lost[1]);
    end
  end

endmodule
