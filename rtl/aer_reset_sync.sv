// Reset synchronizer with asynchronous assertion and two-flop release.
module aer_reset_sync (
  input  logic clk,
  input  logic first_rst_n,
  input  logic second_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic raw_rst_n;
  logic meta;
  logic released;

  assign raw_rst_n = first_rst_n & second_rst_n;

  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // Scan drives the reset pins straight from the ports
  assign sync_rst_n = scan_mode ? raw_rst_n : released;

endmodule
