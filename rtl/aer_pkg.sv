// Shared sizes, event format and period arithmetic of the readout engine.
package aer_pkg;

  // ARRAY
  localparam int COLUMNS = 32;
  localparam int ROWS = 32;
  localparam int PIXELS = 1024;
  localparam int ROW_W = 5;
  localparam int COLUMN_W = 5;
  localparam int CODE_W = 10;
  localparam int TAG_W = 4;
  localparam int PERIOD_W = 6;

  // ORDERING
  localparam int SPAN_MAX = 20;
  localparam int SPAN_W = 5;
  localparam int WIDE_PERIOD_W = 32;
  localparam int FRAME_LENGTH_W = 24;

  // HISTOGRAM
  localparam int BANKS = 8;
  localparam int BANK_INDEXES = 4;
  localparam int WORD_W = 9;
  localparam int LANE_W = 2;
  localparam int BIN_W = 4;
  localparam int COUNT_W = 16;
  localparam int RAM_DATA_W = 64;
  localparam int EARLY_W = 20;
  localparam int LATE_W = 20;
  localparam int MOMENT_W = 24;
  localparam int TOTAL_PHOTONS_W = 32;
  localparam int TOTAL_MOMENT_W = 40;

  // LINK
  localparam int LINK_W = 64;

  typedef struct packed {
    logic [PERIOD_W-1:0] period;
    logic [ROW_W-1:0] row;
    logic [COLUMN_W-1:0] column;
    logic [CODE_W-1:0] code;
  } event_t;

  localparam int EVENT_W = $bits(event_t);

  // Histogram update as routed to one bank
  typedef struct packed {
    logic [WORD_W-1:0] word;
    logic [LANE_W-1:0] lane;
  } update_t;

  localparam int UPDATE_W = $bits(update_t);

  // a is not newer than b; exact while both lie within 32 consecutive periods
  function automatic logic period_le(input logic [PERIOD_W-1:0] a, input logic [PERIOD_W-1:0] b);
    logic [PERIOD_W-1:0] difference;
    difference = b - a;
    return ~difference[PERIOD_W-1];
  endfunction

  function automatic logic [PERIOD_W-1:0] period_min(input logic [PERIOD_W-1:0] a, input logic [PERIOD_W-1:0] b);
    return period_le(a, b) ? a : b;
  endfunction

  function automatic logic [9:0] pixel_of(input event_t e);
    return {e.row, e.column};
  endfunction

  function automatic logic [BIN_W-1:0] bin_of(input event_t e);
    logic [CODE_W-1:0] code;
    code = e.code;
    return code[CODE_W-1:CODE_W-BIN_W];
  endfunction

  // Bank group, index, word and lane of one event
  function automatic logic bank_group_of(input event_t e);
    return e.column[0];
  endfunction

  function automatic logic [1:0] bank_index_of(input event_t e);
    logic [9:0] pixel;
    logic [BIN_W-1:0] bin;
    pixel = pixel_of(e);
    bin = bin_of(e);
    return bin[1:0] + pixel[2:1] + pixel[6:5];
  endfunction

  function automatic update_t update_of(input event_t e);
    logic [9:0] pixel;
    logic [BIN_W-1:0] bin;
    update_t u;
    pixel = pixel_of(e);
    bin = bin_of(e);
    u.word = pixel[9:1];
    u.lane = bin[3:2];
    return u;
  endfunction

endpackage
