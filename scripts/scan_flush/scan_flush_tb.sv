`timescale 1ns/1ps

module scan_flush_tb;

  // SHIFT SETTINGS
  localparam int CHAINS = 9;
  localparam real SHIFT_PERIOD = 40.0;      // 25 MHz shift on both clocks
  localparam int WINDOW = 72;               // bits compared at each scan_out
  localparam logic [7:0] MARKER = 8'b1110_1000;
  localparam int MESSAGE_LIMIT = 3;         // per chain

  // CLOCKS
  // Both clocks run in phase, so the clk and reg_clk chains shift on the same edges
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;
  always #(SHIFT_PERIOD / 2.0) reg_clk = ~reg_clk;

  // PORTS
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [31:0] col_valid = '0;
  wire [31:0] col_ready;
  logic [1023:0] col_hits = '0;
  logic [127:0] col_tag = '0;
  wire [31:0] col_grant_valid;
  wire [159:0] col_grant_row;
  logic [319:0] col_code = '0;
  wire [63:0] link_data;
  wire link_valid;
  wire link_last;
  logic link_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  aer_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .col_valid(col_valid),
    .col_ready(col_ready),
    .col_hits(col_hits),
    .col_tag(col_tag),
    .col_grant_valid(col_grant_valid),
    .col_grant_row(col_grant_row),
    .col_code(col_code),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_last(link_last),
    .link_ready(link_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERN
  // A marker first, then 0011 repeated; the marker makes a chain that is one flop short or long fail
  function automatic logic pattern_bit(input int index);
    if (index < 0 || index >= WINDOW) begin
      return 1'b0;
    end
    if (index < 8) begin
      return MARKER[7 - index];
    end
    return (index % 4) >= 2;
  endfunction

  // FLUSH
  int length [CHAINS];
  int matched [CHAINS];
  int mismatches [CHAINS];
  int longest;
  int wrong = 0;

  initial begin
    `include "chain_setup.vh"

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      matched[chain] = 0;
      mismatches[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // After k rising edges the last flop of a chain of length L holds bit k - L
    for (int step = 0; step < longest + WINDOW; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(step);
      end
      @(posedge clk);
      #(SHIFT_PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step + 1 >= length[chain] && step + 1 < length[chain] + WINDOW) begin
          if (scan_out[chain] === pattern_bit(step + 1 - length[chain])) begin
            matched[chain]++;
          end else begin
            mismatches[chain]++;
            if (mismatches[chain] <= MESSAGE_LIMIT) begin
              $display("scan-flush: chain %0d bit %0d is %b, expected %b", chain, step + 1 - length[chain],
                       scan_out[chain], pattern_bit(step + 1 - length[chain]));
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-flush: chain %0d length %0d, %0d of %0d bits matched", chain, length[chain], matched[chain], WINDOW);
      wrong += mismatches[chain];
    end
    if (wrong == 0) begin
      $display("scan-flush tb: PASS");
    end else begin
      $display("scan-flush tb: FAIL %0d bits wrong", wrong);
    end
    $finish;
  end

endmodule
