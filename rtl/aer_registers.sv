// Settings, counters and frame totals behind the register port.
module aer_registers
  import aer_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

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
  // The settings are clocked only on a write strobe of the register port. They are stored relative to
  // their reset values, so that every gated flop resets to zero: a simulator that applies an
  // asynchronous reset only at an edge never clocks them during a reset held from time zero.
  localparam int SETTINGS_W = FRAME_LENGTH_W + 7;
  localparam int SETTING_SLICES = (SETTINGS_W + 5) / 6;
  localparam logic [SETTINGS_W-1:0] SETTINGS_RESET = {FRAME_LENGTH_W'(1000), 5'd8, 1'b0, 1'b0};

  logic [4:0] bin_boundary_written;
  logic write_strobe;
  logic [SETTINGS_W-1:0] settings;
  logic [SETTINGS_W-1:0] settings_next;
  logic [SETTINGS_W-1:0] stored;
  logic [SETTINGS_W-1:0] stored_next;

  assign write_strobe = access_valid & access_write;
  assign settings = stored ^ SETTINGS_RESET;
  assign stored_next = settings_next ^ SETTINGS_RESET;
  assign setting_enable = settings[0];
  assign setting_mode = settings[1];
  assign bin_boundary_written = settings[6:2];
  assign setting_frame_length = settings[SETTINGS_W-1:7];

  always_comb begin
    settings_next = settings;
    if (write_control) begin
      settings_next[1:0] = access_wdata[1:0];
    end
    if (write_bin_boundary) begin
      settings_next[6:2] = access_wdata[4:0];
    end
    if (write_frame_length) begin
      settings_next[SETTINGS_W-1:7] = access_wdata[FRAME_LENGTH_W-1:0];
    end
  end

  for (genvar s = 0; s < SETTING_SLICES; s++) begin : g_setting_slice
    localparam int LOW = s * SETTINGS_W / SETTING_SLICES;
    localparam int WIDTH = (s + 1) * SETTINGS_W / SETTING_SLICES - LOW;
    logic gated_clk;
    logic [WIDTH-1:0] slice;

    aer_clock_gate u_gate (
      .clk(clk),
      .enable(write_strobe),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        slice <= '0;
      end else begin
        slice <= stored_next[LOW +: WIDTH];
      end
    end

    assign stored[LOW +: WIDTH] = slice;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_cleared <= 1'b0;
    end else begin
      enable_cleared <= write_control & setting_enable & ~access_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !write_strobe) begin
      assert (settings_next == settings) else $error("settings changed with their clock gated");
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
    logic [15:0] high_next;
    logic [16:0] low_part;      // carry and low half
    logic [16:0] low_next;
    logic high_enable;
    logic low_enable;

    assign sum = {1'b0, low} + 17'(increment[i]);
    assign full = carry ? (high == 16'hFFFE) : (high == 16'hFFFF);
    assign high_next = counter_clear ? '0 : high + 16'(carry);
    assign low_next = counter_clear ? '0 : {sum[16] & ~full, (sum[16] & full) ? 16'hFFFF : sum[15:0]};
    assign high_enable = carry | counter_clear;
    assign low_enable = (increment[i] != '0) | carry | counter_clear;
    assign {carry, low} = low_part;

    // HIGH HALF
    for (genvar s = 0; s < 3; s++) begin : g_high_slice
      localparam int LOW = s * 16 / 3;
      localparam int WIDTH = (s + 1) * 16 / 3 - LOW;
      logic gated_clk;
      logic [WIDTH-1:0] slice;

      aer_clock_gate u_gate (
        .clk(clk),
        .enable(high_enable),
        .test_enable(test_enable),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          slice <= '0;
        end else begin
          slice <= high_next[LOW +: WIDTH];
        end
      end

      assign high[LOW +: WIDTH] = slice;
    end

    always_ff @(posedge clk) begin
      if (rst_n && !high_enable) begin
        assert (high_next == high) else $error("counter %0d high half changed with its clock gated", i);
      end
    end

    // LOW HALF AND CARRY
    // The event count steps in nearly every cycle of an acquisition, so its low half runs free.
    if (i == 0) begin : g_low_free
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          low_part <= '0;
        end else begin
          low_part <= low_next;
        end
      end
    end else begin : g_low_gated
      for (genvar s = 0; s < 3; s++) begin : g_low_slice
        localparam int LOW = s * 17 / 3;
        localparam int WIDTH = (s + 1) * 17 / 3 - LOW;
        logic gated_clk;
        logic [WIDTH-1:0] slice;

        aer_clock_gate u_gate (
          .clk(clk),
          .enable(low_enable),
          .test_enable(test_enable),
          .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
          if (!rst_n) begin
            slice <= '0;
          end else begin
            slice <= low_next[LOW +: WIDTH];
          end
        end

        assign low_part[LOW +: WIDTH] = slice;
      end

      always_ff @(posedge clk) begin
        if (rst_n && !low_enable) begin
          assert (low_next == low_part) else $error("counter %0d low half changed with its clock gated", i);
        end
      end
    end

    assign counter[i] = {high + 16'(carry), low};
  end

  // FRAME TOTALS
  // The totals are clocked only when a frame's totals arrive, so their flops need no hold path.
  localparam int TOTALS_W = TOTAL_MOMENT_W + TOTAL_PHOTONS_W;
  localparam int TOTAL_SLICES = (TOTALS_W + 5) / 6;

  logic [TOTAL_PHOTONS_W-1:0] frame_photons;
  logic [TOTAL_MOMENT_W-1:0] frame_moment;
  logic [TOTALS_W-1:0] totals;
  logic [TOTALS_W-1:0] totals_arriving;

  assign totals_arriving = {total_moment, total_photons};
  assign {frame_moment, frame_photons} = totals;

  for (genvar s = 0; s < TOTAL_SLICES; s++) begin : g_total_slice
    localparam int LOW = s * TOTALS_W / TOTAL_SLICES;
    localparam int WIDTH = (s + 1) * TOTALS_W / TOTAL_SLICES - LOW;
    logic gated_clk;
    logic [WIDTH-1:0] slice;

    aer_clock_gate u_gate (
      .clk(clk),
      .enable(totals_valid),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        slice <= '0;
      end else begin
        slice <= totals_arriving[LOW +: WIDTH];
      end
    end

    assign totals[LOW +: WIDTH] = slice;
  end

  always_ff @(posedge clk) begin
    if (rst_n && !totals_valid) begin
      assert ((totals_valid ? totals_arriving : totals) == totals) else $error("frame totals changed with their clock gated");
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
