// Period seeding, admission window and frame sequencing.
module aer_frame_control
  import aer_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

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
  // The 32 valid bits come from pins along the whole north edge, so their AND is registered first.
  // The front-end holds a snapshot until it is taken, so the tag is still column 0's first one.
  logic seeded;
  logic seed_now;
  logic all_valid;

  assign seed_now = clear_pass_done & all_valid & ~seeded & ~seed_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seeded <= 1'b0;
      seed_valid <= 1'b0;
      seed_period <= '0;
      all_valid <= 1'b0;
    end else begin
      all_valid <= &col_valid;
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
  localparam int REMAINING_W = FRAME_LENGTH_W + 1;

  logic [REMAINING_W-1:0] remaining;
  logic [REMAINING_W-1:0] remaining_next;
  logic [PERIOD_W-1:0] advance;
  logic [FRAME_LENGTH_W-1:0] length;
  logic start_idle;
  logic finish;
  logic start;
  logic cut;

  assign advance = root_watermark - admit_base;
  assign length = (setting_frame_length == '0) ? FRAME_LENGTH_W'(1) : setting_frame_length;

  assign start_idle = (state == IDLE) & seeded & setting_enable;
  assign finish = ((state == MARKER) & marker_done) | ((state == READOUT) & readout_done);
  assign start = start_idle | (finish & setting_enable);
  assign cut = enable_cleared & (state == ACQUIRE) & (remaining > REMAINING_W'(SPAN_MAX));

  // The upper bits take at most a borrow from the six-bit step, so they are selected rather than subtracted
  function automatic logic [REMAINING_W-1:0] less_advance(input logic [REMAINING_W-1:0] base, input logic [PERIOD_W-1:0] step);
    logic [PERIOD_W:0] low;
    logic [REMAINING_W-PERIOD_W-1:0] high;
    low = {1'b0, base[PERIOD_W-1:0]} - {1'b0, step};
    high = base[REMAINING_W-1:PERIOD_W];
    return {low[PERIOD_W] ? high - 1'b1 : high, low[PERIOD_W-1:0]};
  endfunction

  // The span is taken from the low seven bits, because 128 or more periods less one step still exceed SPAN_MAX
  function automatic logic [SPAN_W-1:0] span_of(input logic [REMAINING_W-1:0] base, input logic [PERIOD_W-1:0] step);
    logic [PERIOD_W:0] near;
    logic far;
    near = base[PERIOD_W:0] - {1'b0, step};
    far = |base[REMAINING_W-1:PERIOD_W+1];
    return (far | (near > (PERIOD_W + 1)'(SPAN_MAX))) ? SPAN_W'(SPAN_MAX) : near[SPAN_W-1:0];
  endfunction

  // Every candidate is stepped in parallel, so the frame sequence only selects among them.
  // A clear of enable is seen one cycle after the setting falls, so it never meets a start.
  logic [REMAINING_W-1:0] started;
  logic [REMAINING_W-1:0] shortened;
  logic [REMAINING_W-1:0] continued;
  logic [SPAN_W-1:0] span_started;
  logic [SPAN_W-1:0] span_shortened;
  logic [SPAN_W-1:0] span_continued;
  logic [SPAN_W-1:0] span_next;

  assign started = less_advance(REMAINING_W'(length), advance);
  assign shortened = less_advance(REMAINING_W'(SPAN_MAX), advance);
  assign continued = less_advance(remaining, advance);
  assign span_started = span_of(REMAINING_W'(length), advance);
  assign span_shortened = span_of(REMAINING_W'(SPAN_MAX), advance);
  assign span_continued = span_of(remaining, advance);

  always_comb begin
    if (start) begin
      remaining_next = started;
      span_next = span_started;
    end else if (cut) begin
      remaining_next = shortened;
      span_next = span_shortened;
    end else begin
      remaining_next = continued;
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
        if (remaining == '0 && active_mode) begin
          state_next = MARKER;
        end else if (remaining == '0) begin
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
      remaining <= '0;
      admit_base <= '0;
      admit_span <= '0;
      active_enable <= 1'b0;
      active_mode <= 1'b0;
      active_bin_boundary <= '0;
      readout_start <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      state <= state_next;
      remaining <= remaining_next;
      admit_base <= seed_valid ? seed_period : root_watermark;
      admit_span <= (state_next == ACQUIRE) ? span_next : '0;
      if (enable_cleared) begin
        active_enable <= 1'b0;
      end else if (copy_settings) begin
        active_enable <= setting_enable;
      end
      if (copy_settings) begin
        active_mode <= setting_mode;
        active_bin_boundary <= (setting_bin_boundary > 5'd16) ? 5'd16 : setting_bin_boundary;
      end
      readout_start <= (state == DRAIN) & spine_empty & histogram_idle;
      frame_done <= finish;
    end
  end

  // STATUS
  assign marker_request = state == MARKER;
  assign status = {2'b00, seeded, ~clear_pass_done, (state == MARKER) | (state == DRAIN) | (state == READOUT), state == ACQUIRE, active_mode, active_enable};

endmodule
