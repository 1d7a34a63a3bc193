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
  // Both selects are low outside the readout, so the bus stays quiet during acquisition.
  logic select_g0;
  logic select_g1;

  assign select_g0 = returned_valid & ~returned_group;
  assign select_g1 = returned_valid & returned_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_data <= '0;
    end else begin
      channel_data <= ({RAM_DATA_W{select_g0}} & bank_data[0]) | ({RAM_DATA_W{select_g1}} & bank_data[1]);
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
