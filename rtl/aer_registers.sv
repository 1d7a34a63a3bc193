// Settings, counters and frame totals behind the register port.
module aer_registers
  import aer_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic access_valid,
  input  logic access_write,
  input  logic [7:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  output logic setting_enable,
  output logic setting_mode,
  output logic [FRAME_LENGTH_W-1:0] setting_frame_length,
  output logic [4:0] setting_bin_boundary,
  output logic enable_cleared,
  input  logic [7:0] status,

  input  logic [1:0] count_events,
  input  logic count_bank_stall,
  input  logic count_link_stall,
  input  logic [5:0] count_saturated,
  input  logic [5:0] count_tag_errors,
  input  logic count_frame,
  input  logic totals_valid,
  input  logic [TOTAL_PHOTONS_W-1:0] total_photons,
  input  logic [TOTAL_MOMENT_W-1:0] total_moment
);

  // ADDRESS MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_FRAME_LENGTH = 8'h02;
  localparam logic [7:0] ADDR_BIN_BOUNDARY = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_COUNTER_CLEAR = 8'h05;
  localparam logic [7:0] ADDR_EVENTS = 8'h08;
  localparam logic [7:0] ADDR_FRAMES = 8'h09;
  localparam logic [7:0] ADDR_BANK_STALLS = 8'h0A;
  localparam logic [7:0] ADDR_LINK_STALLS = 8'h0B;
  localparam logic [7:0] ADDR_SATURATED = 8'h0C;
  localparam logic [7:0] ADDR_TAG_ERRORS = 8'h0D;
  localparam logic [7:0] ADDR_FRAME_PHOTONS = 8'h10;
  localparam logic [7:0] ADDR_FRAME_MOMENT_LOW = 8'h11;
  localparam logic [7:0] ADDR_FRAME_MOMENT_HIGH = 8'h12;

  localparam logic [31:0] ID_VALUE = 32'h41455202;
  localparam int COUNTERS = 6;

  // WRITE DECODE
  logic write_control;
  logic write_frame_length;
  logic write_bin_boundary;
  logic counter_clear;

  assign write_control = access_valid & access_write & (access_addr == ADDR_CONTROL);
  assign write_frame_length = access_valid & access_write & (access_addr == ADDR_FRAME_LENGTH);
  assign write_bin_boundary = access_valid & access_write & (access_addr == ADDR_BIN_BOUNDARY);
  assign counter_clear = access_valid & access_write & (access_addr == ADDR_COUNTER_CLEAR) & access_wdata[0];

  // SETTINGS
  logic [4:0] bin_boundary_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setting_enable <= 1'b0;
      setting_mode <= 1'b0;
      setting_frame_length <= FRAME_LENGTH_W'(1000);
      bin_boundary_written <= 5'd8;
      enable_cleared <= 1'b0;
    end else begin
      enable_cleared <= write_control & setting_enable & ~access_wdata[0];
      if (write_control) begin
        setting_enable <= access_wdata[0];
        setting_mode <= access_wdata[1];
      end
      if (write_frame_length) begin
        setting_frame_length <= access_wdata[FRAME_LENGTH_W-1:0];
      end
      if (write_bin_boundary) begin
        bin_boundary_written <= access_wdata[4:0];
      end
    end
  end

  // Reads return the written value, so the clamp to 16 sits on the setting output only
  assign setting_bin_boundary = (bin_boundary_written > 5'd16) ? 5'd16 : bin_boundary_written;

  // INCREMENT STAGE
  // The increments are registered first because the tag error and saturation counts arrive as
  // wide sums. A clear also empties this stage, so an increment in the clear cycle is not counted.
  logic [5:0] increment [COUNTERS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment[i] <= '0;
      end
    end else if (counter_clear) begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment[i] <= '0;
      end
    end else begin
      increment[0] <= 6'(count_events);
      increment[1] <= 6'(count_frame);
      increment[2] <= 6'(count_bank_stall);
      increment[3] <= 6'(count_link_stall);
      increment[4] <= count_saturated;
      increment[5] <= count_tag_errors;
    end
  end

  // SATURATING COUNTERS
  // The carry out of the low half is added to the high half one cycle later, and a read adds a carry
  // still pending, so the value read is exact at every edge. A count saturates only from a high half
  // that is full with the carry taken, and that half then stays at all ones by itself.
  logic [31:0] counter [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [15:0] low;
    logic [15:0] high;
    logic carry;
    logic [16:0] sum;
    logic full;

    assign sum = {1'b0, low} + 17'(increment[i]);
    assign full = carry ? (high == 16'hFFFE) : (high == 16'hFFFF);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low <= '0;
        high <= '0;
        carry <= 1'b0;
      end else if (counter_clear) begin
        low <= '0;
        high <= '0;
        carry <= 1'b0;
      end else begin
        high <= high + 16'(carry);
        carry <= sum[16] & ~full;
        low <= (sum[16] & full) ? 16'hFFFF : sum[15:0];
      end
    end

    assign counter[i] = {high + 16'(carry), low};
  end

  // FRAME TOTALS
  logic [TOTAL_PHOTONS_W-1:0] frame_photons;
  logic [TOTAL_MOMENT_W-1:0] frame_moment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_photons <= '0;
      frame_moment <= '0;
    end else if (totals_valid) begin
      frame_photons <= total_photons;
      frame_moment <= total_moment;
    end
  end

  // READ MUX
  always_comb begin
    case (access_addr)
      ADDR_ID: access_rdata = ID_VALUE;
      ADDR_CONTROL: access_rdata = {30'b0, setting_mode, setting_enable};
      ADDR_FRAME_LENGTH: access_rdata = 32'(setting_frame_length);
      ADDR_BIN_BOUNDARY: access_rdata = 32'(bin_boundary_written);
      ADDR_STATUS: access_rdata = 32'(status);
      ADDR_EVENTS: access_rdata = counter[0];
      ADDR_FRAMES: access_rdata = counter[1];
      ADDR_BANK_STALLS: access_rdata = counter[2];
      ADDR_LINK_STALLS: access_rdata = counter[3];
      ADDR_SATURATED: access_rdata = counter[4];
      ADDR_TAG_ERRORS: access_rdata = counter[5];
      ADDR_FRAME_PHOTONS: access_rdata = frame_photons;
      ADDR_FRAME_MOMENT_LOW: access_rdata = frame_moment[31:0];
      ADDR_FRAME_MOMENT_HIGH: access_rdata = 32'(frame_moment[TOTAL_MOMENT_W-1:32]);
      default: access_rdata = '0;
    endcase
  end

endmodule
