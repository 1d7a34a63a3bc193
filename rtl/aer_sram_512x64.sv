// Wrapper of one 512x64 single-port histogram SRAM.
module aer_sram_512x64
  import aer_pkg::*;
(
  input  logic clk,
  input  logic scan_mode,
  input  logic enable,
  input  logic write_enable,
  input  logic read_enable,
  input  logic [WORD_W-1:0] address,
  input  logic [RAM_DATA_W-1:0] write_data,
  output logic [RAM_DATA_W-1:0] read_data
);

  logic memory_enable;

  // The array is disabled during scan so that shift patterns never write it
  assign memory_enable = enable & ~scan_mode;

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(memory_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM({RAM_DATA_W{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

endmodule
