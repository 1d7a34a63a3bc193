// Period seeding, admission window and frame sequencing.
module aer_frame_control
  import aer_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // SETTINGS
  input  logic setting_enable,
  input  logic setting_mode,
  input  logic [FRAME_LENGTH_W-1:0] setting_frame_length,
  input  logic [4:0] setting_bin_boundary,
  input  logic enable_cleared,

  // SEEDING
  input  logic [COLUMNS-1:0] col_valid,
  input  logic [TAG_W-1:0] first_tag,
  input  logic clear_pass_done,

  // FRAME PROGRESS
  input  logic [PERIOD_W-1:0] root_watermark,
  input  logic spine_empty,
  input  logic histogram_idle,
  input  logic readout_done,
  input  logic marker_done,

  // ACTIVE SETTINGS AND CONTROL
  output logic active_mode,
  output logic [4:0] active_bin_boundary,
  output logic seed_valid,
  output logic [PERIOD_W-1:0] seed_period,
  output logic [PERIOD_W-1:0] admit_base,
  output logic [SPAN_W-1:0] admit_span,
  output logic marker_request,
  output logic readout_start,
  output logic frame_done,
  output logic [7:0] status
);

  typedef enum logic [2:0] {
    IDLE,
    ACQUIRE,
    MARKER,
    DRAIN,
    READOUT
  } frame_state_t;

  frame_state_t state;
  frame_state_t state_next;

  // SEEDING
  // The 32 valid bits come from pins along the whole north edge, so each eight adjacent ones are ANDed
  // and registered beside their pins, and the four groups are ANDed a cycle later.
  // The front-end holds a snapshot until it is taken, so the tag is still column 0's first one.
  localparam int VALID_GROUPS = 4;
  localparam int GROUP_COLUMNS = COLUMNS / VALID_GROUPS;

  logic seeded;
  logic seed_now;
  logic [VALID_GROUPS-1:0] group_valid;
  logic all_valid;

  assign seed_now = clear_pass_done & all_valid & ~seeded & ~seed_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seeded <= 1'b0;
      seed_valid <= 1'b0;
      seed_period <= '0;
      group_valid <= '0;
      all_valid <= 1'b0;
    end else begin
      for (int g = 0; g < VALID_GROUPS; g++) begin
        group_valid[g] <= &col_valid[g*GROUP_COLUMNS +: GROUP_COLUMNS];
      end
      all_valid <= &group_valid;
      seeded <= seeded | seed_valid;
      seed_valid <= seed_now;
      if (seed_now) begin
        seed_period <= PERIOD_W'(first_tag);
      end
    end
  end

  // FRAME LIMIT
  // The frame end is held as the number of periods left before it, counted from the root watermark.
  // Every frame rule needs only that difference, so no wide period count is kept.
  // A borrow out of the low six bits is taken from the high bits one cycle later, so the root watermark
  // reaches only six-bit steps. The count is 64 * (remaining_high - borrowed) + remaining_low.
  localparam int REMAINING_W = FRAME_LENGTH_W + 1;
  localparam int HIGH_W = REMAINING_W - PERIOD_W;

  logic [PERIOD_W-1:0] remaining_low;
  logic [HIGH_W-1:0] remaining_high;
  logic borrowed;
  logic remaining_short;
  logic [FRAME_LENGTH_W-1:0] length;
  logic start_idle;
  logic finish;
  logic start;
  logic cut;

  assign length = (setting_frame_length == '0) ? FRAME_LENGTH_W'(1) : setting_frame_length;
  assign remaining_short = remaining_high == HIGH_W'(borrowed);

  assign start_idle = (state == IDLE) & seeded & setting_enable;
  assign finish = ((state == MARKER) & marker_done) | ((state == READOUT) & readout_done);
  assign start = start_idle | (finish & setting_enable);
  assign cut = enable_cleared & (state == ACQUIRE) & (~remaining_short | (remaining_low > PERIOD_W'(SPAN_MAX)));

  // Low bits less the watermark's advance since admit_base, with the borrow on top.
  // Both come from one compare and one subtraction against a bound of registered values.
  function automatic logic [PERIOD_W:0] low_step(input logic [PERIOD_W-1:0] low, input logic [PERIOD_W-1:0] base, input logic [PERIOD_W-1:0] watermark);
    logic [PERIOD_W:0] bound;
    logic wrapped;
    bound = {1'b0, low} + {1'b0, base};
    wrapped = watermark < base;
    return {{wrapped, watermark} > bound, PERIOD_W'(bound[PERIOD_W-1:0] - watermark)};
  endfunction

  function automatic logic [SPAN_W-1:0] span_of(input logic [HIGH_W-1:0] high, input logic [PERIOD_W:0] step);
    logic near;
    near = step[PERIOD_W] ? (high == HIGH_W'(1)) : (high == '0);
    return (near & (step[PERIOD_W-1:0] <= PERIOD_W'(SPAN_MAX))) ? step[SPAN_W-1:0] : SPAN_W'(SPAN_MAX);
  endfunction

  // Every candidate is stepped in parallel, so the frame sequence only selects among them.
  // A clear of enable is seen one cycle after the setting falls, so it never meets a start.
  logic [HIGH_W-1:0] high_started;
  logic [HIGH_W-1:0] high_continued;
  logic [HIGH_W-1:0] high_next;
  logic [PERIOD_W:0] step_started;
  logic [PERIOD_W:0] step_shortened;
  logic [PERIOD_W:0] step_continued;
  logic [PERIOD_W:0] step_next;
  logic [SPAN_W-1:0] span_started;
  logic [SPAN_W-1:0] span_shortened;
  logic [SPAN_W-1:0] span_continued;
  logic [SPAN_W-1:0] span_next;

  assign high_started = HIGH_W'(length[FRAME_LENGTH_W-1:PERIOD_W]);
  assign high_continued = remaining_high - HIGH_W'(borrowed);
  assign step_started = low_step(length[PERIOD_W-1:0], admit_base, root_watermark);
  assign step_shortened = low_step(PERIOD_W'(SPAN_MAX), admit_base, root_watermark);
  assign step_continued = low_step(remaining_low, admit_base, root_watermark);
  assign span_started = span_of(high_started, step_started);
  assign span_shortened = span_of('0, step_shortened);
  assign span_continued = span_of(high_continued, step_continued);

  always_comb begin
    if (start) begin
      high_next = high_started;
      step_next = step_started;
      span_next = span_started;
    end else if (cut) begin
      high_next = '0;
      step_next = step_shortened;
      span_next = span_shortened;
    end else begin
      high_next = high_continued;
      step_next = step_continued;
      span_next = span_continued;
    end
  end

  // FRAME SEQUENCE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_idle) begin
          state_next = ACQUIRE;
        end
      end
      ACQUIRE: begin
        if (remaining_short && remaining_low == '0 && active_mode) begin
          state_next = MARKER;
        end else if (remaining_short && remaining_low == '0) begin
          state_next = DRAIN;
        end
      end
      MARKER: begin
        if (marker_done && setting_enable) begin
          state_next = ACQUIRE;
        end else if (marker_done) begin
          state_next = IDLE;
        end
      end
      DRAIN: begin
        if (spine_empty & histogram_idle) begin
          state_next = READOUT;
        end
      end
      READOUT: begin
        if (readout_done && setting_enable) begin
          state_next = ACQUIRE;
        end else if (readout_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // STATE, WINDOW AND ACTIVE SETTINGS
  logic active_enable;
  logic copy_settings;

  assign copy_settings = start_idle | finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      remaining_low <= '0;
      borrowed <= 1'b0;
      admit_base <= '0;
      admit_span <= '0;
      active_enable <= 1'b0;
      active_mode <= 1'b0;
      readout_start <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      state <= state_next;
      remaining_low <= step_next[PERIOD_W-1:0];
      borrowed <= step_next[PERIOD_W];
      admit_base <= seed_valid ? seed_period : root_watermark;
      admit_span <= (state_next == ACQUIRE) ? span_next : '0;
      if (enable_cleared) begin
        active_enable <= 1'b0;
      end else if (copy_settings) begin
        active_enable <= setting_enable;
      end
      if (copy_settings) begin
        active_mode <= setting_mode;
      end
      readout_start <= (state == DRAIN) & spine_empty & histogram_idle;
      frame_done <= finish;
    end
  end

  // HIGH COUNT
  // The high bits move only at a frame start, a cut or a borrow, about once in 64 periods.
  localparam int HIGH_SLICES = (HIGH_W + 5) / 6;

  logic high_enable;

  assign high_enable = start | cut | borrowed;

  for (genvar s = 0; s < HIGH_SLICES; s++) begin : g_high_slice
    localparam int LOW = s * HIGH_W / HIGH_SLICES;
    localparam int WIDTH = (s + 1) * HIGH_W / HIGH_SLICES - LOW;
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

    assign remaining_high[LOW +: WIDTH] = slice;
  end

  always_ff @(posedge clk) begin
    if (rst_n && !high_enable) begin
      assert (high_next == remaining_high) else $error("frame count high bits changed with their clock gated");
    end
  end

  // ACTIVE BIN BOUNDARY
  // The active mode stays on the free clock, because it reaches the root's pair buffers across the die.
  logic boundary_clk;
  logic [4:0] bin_boundary_clamped;

  assign bin_boundary_clamped = (setting_bin_boundary > 5'd16) ? 5'd16 : setting_bin_boundary;

  aer_clock_gate u_boundary_gate (
    .clk(clk),
    .enable(copy_settings),
    .test_enable(test_enable),
    .gated_clk(boundary_clk)
  );

  always_ff @(posedge boundary_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bin_boundary <= '0;
    end else begin
      active_bin_boundary <= bin_boundary_clamped;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !copy_settings) begin
      assert ((copy_settings ? bin_boundary_clamped : active_bin_boundary) == active_bin_boundary) else $error("active bin boundary changed with its clock gated");
    end
  end

  // STATUS
  assign marker_request = state == MARKER;
  assign status = {2'b00, seeded, ~clear_pass_done, (state == MARKER) | (state == DRAIN) | (state == READOUT), state == ACQUIRE, active_mode, active_enable};

endmodule
