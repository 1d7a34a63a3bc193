`timescale 1ns/1ps

module four_state_tb;

  // TIMING
  localparam real CLK_PERIOD = 8.695;
  localparam real REG_CLK_PERIOD = 40.0;
  localparam real RESET_START = 1.0;
  localparam real RESET_NS = 120.0;       // minimum length of either reset
  localparam int MESSAGE_LIMIT = 20;

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(REG_CLK_PERIOD / 2.0) reg_clk = ~reg_clk;

  // PORTS
  logic rst_n;
  logic reg_rst_n;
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
  logic link_ready = 1'b0;                 // held low, so an unreset link register cannot load a known beat
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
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

  // FLOP DELAYS
`ifdef GATE_LEVEL
  initial begin
    `include "flop_delays.vh"
  end
`endif

  // CHECKS
  int violations = 0;
  int samples = 0;
  string first_violation = "";

  task automatic report(input string name, input string value, input string rule, input string phase);
    string message;
    message = $sformatf("%s is %s, %s, %s, at %0.3f ns", name, value, rule, phase, $realtime);
    violations++;
    if (violations == 1) begin
      first_violation = message;
    end
    if (violations <= MESSAGE_LIMIT) begin
      $display("four-state: %s", message);
    end
  endtask

  function automatic string bits(input logic [31:0] value, input int width);
    string text;
    text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      case (value[bit_index])
        1'b0: text = {text, "0"};
        1'b1: text = {text, "1"};
        1'bz: text = {text, "z"};
        default: text = {text, "x"};
      endcase
    end
    return text;
  endfunction

  task automatic expect_known(input string name, input logic [31:0] value, input int width, input string phase);
    if ($isunknown(value)) begin
      report(name, bits(value, width), "not known", phase);
    end
  endtask

  task automatic expect_low(input string name, input logic [31:0] value, input int width, input string phase);
    if (value !== '0) begin
      report(name, bits(value, width), "not low", phase);
    end
  endtask

  task automatic check_known(input string phase);
    samples++;
    expect_known("col_ready", col_ready, 32, phase);
    expect_known("col_grant_valid", col_grant_valid, 32, phase);
    expect_known("link_valid", {31'b0, link_valid}, 1, phase);
    expect_known("link_last", {31'b0, link_last}, 1, phase);
    expect_known("reg_ack", {31'b0, reg_ack}, 1, phase);
  endtask

  task automatic check_reset(input string phase);
    samples++;
    expect_low("col_ready", col_ready, 32, phase);
    expect_low("col_grant_valid", col_grant_valid, 32, phase);
    expect_low("link_valid", {31'b0, link_valid}, 1, phase);
    expect_low("reg_ack", {31'b0, reg_ack}, 1, phase);
  endtask

  // SEQUENCE
  // Both resets start unknown and fall after 1 ns, so the edge is seen even by processes that start late at time 0
  int cycles;
  int ready_cycle = -1;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000;
    end
    rst_n = 1'bx;
    reg_rst_n = 1'bx;

    #(RESET_START);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;

    // The resets act asynchronously, so the outputs must be low before the next clock edge
    #(CLK_PERIOD / 8.0);
    check_reset("at assertion");

    // Held in reset, sampled between clk edges
    while ($realtime + CLK_PERIOD < RESET_START + RESET_NS) begin
      @(negedge clk);
      check_reset("during reset");
    end
    #(RESET_START + RESET_NS - $realtime);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // Release and quiet cycles
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check_known("after release");
      if (ready_cycle < 0 && col_ready !== '0) begin
        ready_cycle = cycle;
      end
    end

    $display("four-state: %0d samples, %0d in reset, %0d clk cycles after release", samples, samples - cycles, cycles);
    if (ready_cycle >= 0) begin
      $display("four-state: col_ready first high %0d clk cycles after release", ready_cycle);
    end else begin
      $display("four-state: col_ready stayed low for all %0d cycles", cycles);
    end
    if (violations == 0) begin
      $display("four-state tb: PASS");
    end else begin
      $display("four-state tb: FAIL %0d violations, first %s", violations, first_violation);
    end
    $finish;
  end

endmodule
