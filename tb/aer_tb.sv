`timescale 1ns/1ps

module aer_tb;

  // SIZES
  localparam int COLUMNS = 32;
  localparam int ROWS = 32;
  localparam int PIXELS = 1024;
  localparam int BINS = 16;
  localparam int COUNT_MAX = 65535;
  localparam int NUMBER_W = 16;
  localparam int MOMENT_W = 23;
  localparam int CLEAR_PASS_CYCLES = 512;
  localparam int SPAN = 20;  // admission span of the specification
  localparam real RESET_NS = 120.0;       // minimum length of either reset
  localparam real REG_HALF_NS = 20.0;

  // REGISTER MAP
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
  localparam logic [7:0] ADDR_MOMENT_LOW = 8'h11;
  localparam logic [7:0] ADDR_MOMENT_HIGH = 8'h12;
  localparam logic [31:0] ID_VALUE = 32'h41455202;

  localparam int COUNT_EVENTS = 0;
  localparam int COUNT_FRAMES = 1;
  localparam int COUNT_BANK = 2;
  localparam int COUNT_LINK = 3;
  localparam int COUNT_SATURATED = 4;
  localparam int COUNT_TAG = 5;
  localparam int COUNTERS = 6;

  localparam bit MODE_HISTOGRAM = 1'b0;
  localparam bit MODE_EVENT = 1'b1;

  localparam int CODE_DECAY = 0;
  localparam int CODE_BIN = 1;
  localparam int CODE_UNIFORM = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_LOW = 3;

  localparam int STREAM_FRONT = 0;
  localparam int STREAM_FILLER = 1;
  localparam int STREAM_LINK = 2;
  localparam int STREAM_SEQUENCE = 3;
  localparam int STREAM_REGISTER = 4;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [COLUMNS-1:0] col_valid = '0;
  wire [COLUMNS-1:0] col_ready;
  logic [COLUMNS*ROWS-1:0] col_hits = '0;
  logic [COLUMNS*4-1:0] col_tag = '0;
  wire [COLUMNS-1:0] col_grant_valid;
  wire [COLUMNS*5-1:0] col_grant_row;
  logic [COLUMNS*10-1:0] col_code = '0;
  wire [63:0] link_data;
  wire link_valid;
  wire link_last;
  logic link_ready = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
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

  // TYPES
  typedef struct packed {
    logic [COLUMNS*10-1:0] codes;
    logic [ROWS-1:0] hits;
    logic [3:0] tag;
    logic [15:0] hold;                    // cycles withheld once at the head
  } snapshot_t;

  typedef struct packed {
    logic [ROWS*10-1:0] codes;
    logic [ROWS-1:0] pending;
    int period;
    int frame;
    int accept_cycle;
  } held_t;

  typedef struct packed {
    int period;
    int frame;
    int accept_cycle;
    logic [4:0] row;
    logic [9:0] code;
  } expected_event_t;

  class frame_record;
    int start;
    int finish;
    bit start_known;
    bit end_known;
    int end_low;
    int end_high;
    bit mode;
    int boundary;
    int length;
    int taken;
    int first_cycle;
    bit complete;
    int complete_cycle;
    int outstanding_at_complete;
    int granted;
    int delivered;
    int records;
    bit closed;
    bit aborted;
    longint clamped;
    longint photons;
    longint moment;
  endclass

  // RUN SETTINGS
  string test_name = "";
  int unsigned run_seed = 1;
  real period_ns = 0.0;
  real clk_high_ns;
  real clk_low_ns;
  real reg_phase_ns;
  int cycle_limit = 100000;
  int cycle = 0;

  // RANDOM STREAMS
  logic [63:0] random_state [5];

  function automatic logic [31:0] random_word(int stream);
    logic [63:0] state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    random_state[stream] = state;
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'({1'b0, random_word(stream)} % limit);
  endfunction

  function automatic longint probability_threshold(real probability);
    if (probability <= 0.0) return 0;
    if (probability >= 1.0) return 64'd4294967296;
    return longint'(probability * 4294967296.0);
  endfunction

  function automatic bit random_chance(int stream, real probability);
    return longint'({32'b0, random_word(stream)}) < probability_threshold(probability);
  endfunction

  // JUDGING AND RESET STATE
  bit core_judge = 1'b0;
  bit reg_judge = 1'b0;
  bit reset_pulse_seen = 1'b0;
  int reset_epoch = 0;
  int clear_pass_end = 0;
  bit front_end_resets = 1'b1;

  // FRONT-END MODEL
  snapshot_t fe_queue [COLUMNS][$];
  bit presenting [COLUMNS];
  logic [3:0] fe_tag [COLUMNS];
  bit front_end_on = 1'b1;
  bit generator_on = 1'b1;
  int gate_period = -1;                   // no new snapshot of this period or later is presented
  bit filler_inputs = 1'b1;               // random data on inputs that are don't-care
  real hit_probability = 0.0;             // per pixel and period
  real column_weight [COLUMNS];
  int code_kind = CODE_DECAY;
  real decay_tau = 150.0;                 // in code steps
  int code_offset = 40;
  int fixed_bin = 0;
  int filter_modulus = 0;                 // hits only in periods with (period mod modulus) < filter_on
  int filter_on = 0;
  bit rotating_trees = 1'b0;              // hits only in tree (period mod 4)
  int bank_target = -1;                   // hits only on pixels and bins of this bank
  real hold_probability = 0.0;            // a generated snapshot is withheld 1 to 12 cycles
  bit pattern_on = 1'b0;
  int hot_count = 0;
  int hot_column [8];
  int hot_row [8];
  int hot_bins [8][4];
  int hot_bin_count [8];
  bit code_due [COLUMNS];
  logic [9:0] code_value [COLUMNS];

  // BLOCK MODEL
  bit seeded = 1'b0;
  bit all_valid_seen = 1'b0;
  int next_period [COLUMNS];
  held_t held [COLUMNS][$];
  expected_event_t pending [COLUMNS][$];
  frame_record frames [$];
  int acq_frame = -1;
  int link_frame = 0;
  int first_numbered_frame = 0;           // first frame after the last rst_n, numbered 0
  logic [NUMBER_W-1:0] record_number;     // bits of the number from records 0 to 15
  int plan_periods = 0;
  int last_link_period = -1;
  bit histogram_busy = 1'b0;
  int unsigned histogram [PIXELS*BINS];
  logic [63:0] record_expect [PIXELS];
  int accepts_this_cycle = 0;
  bit require_full_accept = 1'b0;
  bit check_end_timing = 1'b0;
  bit measure_latency = 1'b0;
  int latency_max = 0;
  bit tie_watch = 1'b0;
  int tie_order [$];                      // 32 x column + row, in link order
  int tie_grant_cycle [COLUMNS][ROWS];

  // LINK MODEL
  int ready_kind = READY_ALWAYS;
  real ready_low_probability = 0.3;
  int burst_high_length = 1;
  int burst_low_length = 1;
  int burst_position = 0;
  bit link_hold = 1'b0;
  logic [63:0] link_hold_data;
  bit link_hold_last;
  longint link_events_total = 0;
  int first_record_cycle = -1;
  int last_record_cycle = -1;

  // REGISTER MODEL
  bit shadow_enable = 1'b0;
  bit shadow_mode = 1'b0;
  int shadow_length = 1000;
  int shadow_boundary = 8;
  int ambiguous_addr = -1;
  logic [31:0] ambiguous_value;
  longint total_low [COUNTERS];
  longint total_high [COUNTERS];
  longint base_min [COUNTERS];
  longint base_max [COUNTERS];
  longint last_read [COUNTERS];
  bit expect_no_bank_stalls = 1'b0;
  longint photons_last = 0;
  longint moment_last = 0;
  bit readout_candidate = 1'b0;
  longint photons_readout = 0;
  longint moment_readout = 0;
  bit reg_busy = 1'b0;
  bit reg_ack_previous = 1'b0;
  int last_capture_cycle = 0;
  int clear_frame = -1;

  function automatic int slowest_column();
    int found;
    found = 0;
    for (int column = 1; column < COLUMNS; column++)
      if (next_period[column] < next_period[found]) found = column;
    return found;
  endfunction

  function automatic int lowest_bit(logic [31:0] value);
    for (int index = 0; index < 32; index++)
      if (value[index]) return index;
    return -1;
  endfunction

  function automatic bit hits_outstanding(int frame);
    for (int column = 0; column < COLUMNS; column++)
      foreach (held[column][index])
        if ((frame < 0 || held[column][index].frame == frame) && held[column][index].pending != 0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit events_outstanding();
    for (int column = 0; column < COLUMNS; column++)
      if (pending[column].size() != 0) return 1'b1;
    return 1'b0;
  endfunction

  // Frames are numbered in the order they close on the link, from 0 after each rst_n
  function automatic logic [NUMBER_W-1:0] frame_number(int frame);
    return NUMBER_W'(frame - first_numbered_frame);
  endfunction

  // HELPERS
  function automatic int lowest_next();
    int value;
    value = next_period[0];
    for (int column = 1; column < COLUMNS; column++)
      if (next_period[column] < value) value = next_period[column];
    return value;
  endfunction

  function automatic int highest_next();
    int value;
    value = next_period[0];
    for (int column = 1; column < COLUMNS; column++)
      if (next_period[column] > value) value = next_period[column];
    return value;
  endfunction

  // FAILURE
  function automatic void fail(string message);
    $display("state: seeded %0b, periods %0d to %0d, gate %0d, frames %0d, acquiring %0d, on the link %0d, enable %0b mode %0b",
             seeded, lowest_next(), highest_next(), gate_period, frames.size(), acq_frame, link_frame, shadow_enable, shadow_mode);
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $time);
    $fatal(1, "BENCH FAIL");
  endfunction

  // SNAPSHOT GENERATION
  function automatic logic [9:0] draw_code();
    real uniform;
    int value;
    case (code_kind)
      CODE_BIN: value = fixed_bin * 64 + random_below(STREAM_FRONT, 64);
      CODE_UNIFORM: value = random_below(STREAM_FRONT, 1024);
      default: begin
        uniform = (real'(longint'({32'b0, random_word(STREAM_FRONT)})) + 0.5) / 4294967296.0;
        value = code_offset + $rtoi(-decay_tau * $ln(uniform));
      end
    endcase
    if (value > 1023) value = 1023;
    return value[9:0];
  endfunction

  function automatic void push_snapshot(int column, snapshot_t snapshot);
    snapshot.tag = fe_tag[column];
    fe_tag[column] = fe_tag[column] + 4'd1;
    fe_queue[column].push_back(snapshot);
  endfunction

  function automatic void generate_snapshot(int column);
    snapshot_t snapshot;
    int period;
    longint threshold;
    int row;
    snapshot = '0;
    period = seeded ? next_period[column] + fe_queue[column].size() : -1;
    threshold = probability_threshold(hit_probability * column_weight[column]);
    if (period >= 0 && filter_modulus > 0 && (period % filter_modulus) >= filter_on) threshold = 0;
    if (rotating_trees && (period < 0 || column / 8 != period % 4)) threshold = 0;
    if (threshold > 0)
      for (row = 0; row < ROWS; row++)
        if (longint'({32'b0, random_word(STREAM_FRONT)}) < threshold) begin
          snapshot.hits[row] = 1'b1;
          snapshot.codes[row*10 +: 10] = draw_code();
        end

    // One bank: group column[0], index (bin[1:0] + column[2:1] + row[1:0]) mod 4, at most one hit
    if (bank_target >= 0) begin
      snapshot.hits = '0;
      if (column % 2 == bank_target / 4 && threshold > 0 && longint'({32'b0, random_word(STREAM_FRONT)}) < threshold * ROWS) begin
        row = 4 * random_below(STREAM_FRONT, ROWS / 4) + ((bank_target % 4) - fixed_bin - (column / 2) + 64) % 4;
        snapshot.hits[row] = 1'b1;
        snapshot.codes[row*10 +: 10] = 10'(fixed_bin * 64 + random_below(STREAM_FRONT, 64));
      end
    end
    if (hold_probability > 0.0 && random_chance(STREAM_FRONT, hold_probability))
      snapshot.hold = 16'(1 + random_below(STREAM_FRONT, 12));

    // Directed patterns
    if (period >= 0 && pattern_on && ((period + 5 * column) % 64) < 2) begin
      row = (period * 7 + column * 3) % ROWS;
      snapshot.hits[row] = 1'b1;
      snapshot.codes[row*10 +: 10] = draw_code();
    end
    if (period >= 0)
      for (int hot = 0; hot < hot_count; hot++)
        if (hot_column[hot] == column) begin
          snapshot.hits[hot_row[hot]] = 1'b1;
          snapshot.codes[hot_row[hot]*10 +: 10] = 10'(hot_bins[hot][period % hot_bin_count[hot]] * 64 + random_below(STREAM_FRONT, 64));
        end
    push_snapshot(column, snapshot);
  endfunction

  function automatic void place_snapshot(int column, int period, logic [31:0] hits, logic [319:0] codes, int hold);
    snapshot_t snapshot;
    if (!seeded) fail("bench: a snapshot was placed before the period numbers were known");
    while (next_period[column] + fe_queue[column].size() < period) push_snapshot(column, '0);
    if (next_period[column] + fe_queue[column].size() != period)
      fail($sformatf("bench: period %0d of column %0d is already queued", period, column));
    snapshot = '0;
    snapshot.hits = hits;
    snapshot.codes = codes;
    snapshot.hold = 16'(hold);
    push_snapshot(column, snapshot);
  endfunction

  function automatic void set_uniform_weights();
    for (int column = 0; column < COLUMNS; column++) column_weight[column] = 1.0;
  endfunction

  // LINK READY PATTERNS
  function automatic logic next_link_ready();
    logic ready;
    case (ready_kind)
      READY_RANDOM: ready = !random_chance(STREAM_LINK, ready_low_probability);
      READY_LOW: ready = 1'b0;
      READY_BURSTS: begin
        ready = burst_position < burst_high_length;
        burst_position++;
        if (burst_position == burst_high_length + burst_low_length) begin
          burst_position = 0;
          burst_low_length++;
          if (burst_low_length > 8) begin
            burst_low_length = 1;
            burst_high_length = burst_high_length % 9 + 1;
          end
        end
      end
      default: ready = 1'b1;
    endcase
    return ready;
  endfunction

  // CORE INPUTS
  function automatic void drive_core();
    logic [COLUMNS-1:0] valid_bus;
    logic [COLUMNS*ROWS-1:0] hits_bus;
    logic [COLUMNS*4-1:0] tag_bus;
    logic [COLUMNS*10-1:0] code_bus;
    logic [31:0] filler;
    for (int column = 0; column < COLUMNS; column++) begin
      if (!presenting[column] && front_end_on) begin
        if (fe_queue[column].size() == 0 && generator_on) generate_snapshot(column);
        if (fe_queue[column].size() > 0 && !(gate_period >= 0 && seeded && next_period[column] >= gate_period)) begin
          if (fe_queue[column][0].hold != 0) fe_queue[column][0].hold = fe_queue[column][0].hold - 16'd1;
          else presenting[column] = 1'b1;
        end
      end
      filler = filler_inputs ? random_word(STREAM_FILLER) : 32'd0;
      if (presenting[column]) begin
        valid_bus[column] = 1'b1;
        hits_bus[column*32 +: 32] = fe_queue[column][0].hits;
        tag_bus[column*4 +: 4] = fe_queue[column][0].tag;
      end else begin
        valid_bus[column] = 1'b0;
        hits_bus[column*32 +: 32] = filler;
        tag_bus[column*4 +: 4] = filler[7:4];
      end
      if (code_due[column]) begin
        code_bus[column*10 +: 10] = code_value[column];
        code_due[column] = 1'b0;
      end else begin
        code_bus[column*10 +: 10] = filler[17:8];
      end
    end
    col_valid = valid_bus;
    col_hits = hits_bus;
    col_tag = tag_bus;
    col_code = code_bus;
    link_ready = next_link_ready();
  endfunction

  // FRAMES
  function automatic void apply_plan(frame_record record);
    if (plan_periods > 0) begin
      gate_period = record.start + plan_periods - 1;
      plan_periods = 0;
    end
  endfunction

  function automatic int open_frame(bit start_known, int start);
    frame_record record;
    record = new();
    record.start_known = start_known;
    record.start = start;
    record.mode = shadow_mode;
    record.length = (shadow_length == 0) ? 1 : shadow_length;
    record.boundary = (shadow_boundary > 16) ? 16 : shadow_boundary;
    record.finish = start + record.length;
    record.end_known = 1'b1;
    record.first_cycle = -1;
    record.complete_cycle = -1;
    if (record.mode == MODE_HISTOGRAM) begin
      if (histogram_busy) fail("bench: two histogram frames accumulate at once");
      histogram_busy = 1'b1;
    end
    frames.push_back(record);
    acq_frame = frames.size() - 1;
    if (start_known) apply_plan(record);
    return acq_frame;
  endfunction

  function automatic int open_continuation(bit from_snapshot);
    frame_record previous;
    previous = frames[acq_frame];
    if (!previous.end_known) fail($sformatf("a snapshot followed frame %0d before its shortened end was known", acq_frame));
    if (!shadow_enable) fail($sformatf("a frame started after frame %0d although enable was clear", acq_frame));
    if (from_snapshot && previous.mode == MODE_HISTOGRAM && previous.records < PIXELS - 64)
      fail($sformatf("a snapshot of the next frame was taken after %0d records of frame %0d", previous.records, acq_frame));
    return open_frame(1'b1, previous.finish);
  endfunction

  function automatic void note_first(frame_record record, int lowest, int highest);
    if (record.taken == 0) begin
      if (lowest != record.start || highest != record.start)
        fail($sformatf("the first snapshot of a frame starting at period %0d was taken with columns at periods %0d to %0d", record.start, lowest, highest));
      record.first_cycle = cycle;
    end
    record.taken++;
  endfunction

  function automatic int frame_for_snapshot(int period, int lowest, int highest);
    frame_record record;
    if (acq_frame < 0) fail($sformatf("a snapshot of period %0d was taken while no frame was enabled", period));
    record = frames[acq_frame];
    if (!record.start_known) begin
      if (lowest != highest) fail("columns were not at one period when the first frame started");
      record.start = lowest;
      record.start_known = 1'b1;
      record.finish = lowest + record.length;
      apply_plan(record);
    end
    if (period < (record.end_known ? record.finish : record.end_high)) begin
      note_first(record, lowest, highest);
      return acq_frame;
    end
    if (!record.end_known)
      fail($sformatf("period %0d was taken, but the frame whose enable was cleared ends by period %0d", period, record.end_high));
    void'(open_continuation(1'b1));
    note_first(frames[acq_frame], lowest, highest);
    return acq_frame;
  endfunction

  function automatic void update_completion();
    frame_record record;
    int boundary;
    if (acq_frame < 0 || !seeded) return;
    record = frames[acq_frame];
    if (record.complete || !record.start_known) return;
    boundary = record.end_known ? record.finish : record.end_low;
    if (lowest_next() < boundary) return;
    if (hits_outstanding(acq_frame)) return;
    record.complete = 1'b1;
    record.complete_cycle = cycle;
    record.outstanding_at_complete = record.granted - record.delivered;
    total_high[COUNT_FRAMES]++;
    if (record.mode == MODE_EVENT && record.end_known && shadow_enable) void'(open_continuation(1'b0));
  endfunction

  function automatic void resolve_end(frame_record record, string where);
    int lowest;
    int highest;
    lowest = lowest_next();
    highest = highest_next();
    if (record.end_known) return;
    if (lowest != highest)
      fail($sformatf("%s of a frame whose enable was cleared came with columns at periods %0d to %0d", where, lowest, highest));
    if (lowest < record.end_low || lowest > record.end_high)
      fail($sformatf("a frame whose enable was cleared ended at period %0d, outside %0d to %0d", lowest, record.end_low, record.end_high));
    record.finish = lowest;
    record.end_known = 1'b1;
  endfunction

  // HISTOGRAM RECORDS
  function automatic void prepare_records(frame_record record);
    longint photons;
    longint moment;
    int early;
    int late;
    int pixel_moment;
    int unsigned count;
    photons = 0;
    moment = 0;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      early = 0;
      late = 0;
      pixel_moment = 0;
      for (int bin = 0; bin < BINS; bin++) begin
        count = histogram[pixel*BINS + bin];
        if (bin < record.boundary) early += int'(count);
        else late += int'(count);
        pixel_moment += bin * int'(count);
        histogram[pixel*BINS + bin] = 0;
      end
      if (pixel_moment >= (1 << MOMENT_W)) fail($sformatf("bench: the moment %0d of pixel %0d needs more than 23 bits", pixel_moment, pixel));
      record_expect[pixel] = {1'b0, pixel_moment[MOMENT_W-1:0], late[19:0], early[19:0]};
      photons += early + late;
      moment += pixel_moment;
    end
    if (photons > 64'hFFFF_FFFF) photons = 64'hFFFF_FFFF;
    record.photons = photons;
    record.moment = moment & 64'hFF_FFFF_FFFF;
    photons_readout = record.photons;
    moment_readout = record.moment;
    readout_candidate = 1'b1;
    total_low[COUNT_EVENTS] += record.granted;
    total_low[COUNT_SATURATED] += record.clamped;
    histogram_busy = 1'b0;
  endfunction

  function automatic void handle_record(logic [63:0] data, logic last);
    frame_record record;
    int pixel;
    logic [63:0] expected;
    record = frames[link_frame];
    pixel = record.records;
    if (pixel == 0) begin
      resolve_end(record, "the readout");
      if (lowest_next() != record.finish || highest_next() != record.finish)
        fail($sformatf("readout of the frame ending at period %0d began with columns at periods %0d to %0d", record.finish, lowest_next(), highest_next()));
      if (hits_outstanding(link_frame)) fail("readout began before every hit of the frame was granted");
      if (!record.complete) begin
        record.complete = 1'b1;
        total_high[COUNT_FRAMES]++;
      end
      prepare_records(record);
      first_record_cycle = cycle;
    end
    expected = record_expect[pixel];
    if (data[62:0] != expected[62:0])
      fail($sformatf("record of pixel %0d: moment %0d late %0d early %0d, expected moment %0d late %0d early %0d (boundary %0d)",
                     pixel, data[62:40], data[39:20], data[19:0], expected[62:40], expected[39:20], expected[19:0], record.boundary));
    if (last != (pixel == PIXELS - 1)) fail($sformatf("link_last is %0b on the record of pixel %0d", last, pixel));

    // Frame number, bit k in record k
    if (pixel < NUMBER_W) record_number[pixel] = data[63];
    else if (data[63]) fail($sformatf("the record of pixel %0d has link_data[63] set (0x%016h)", pixel, data));
    if (pixel == NUMBER_W - 1 && record_number != frame_number(link_frame))
      fail($sformatf("frame number mismatch: records 0 to 15 of histogram frame %0d carry %0d (0x%04h), expected %0d (0x%04h)",
                     link_frame, record_number, record_number, frame_number(link_frame), frame_number(link_frame)));
    record.records++;
    if (pixel == PIXELS - 1) begin
      last_record_cycle = cycle;
      photons_last = record.photons;
      moment_last = record.moment;
      readout_candidate = 1'b0;
      record.closed = 1'b1;
      total_low[COUNT_FRAMES]++;
      link_frame++;
      if (acq_frame == link_frame - 1 && shadow_enable) void'(open_continuation(1'b0));
    end
  endfunction

  // EVENT BEATS
  function automatic void match_event(logic [23:0] field);
    int column;
    int row;
    int tag;
    int code;
    int found;
    expected_event_t entry;
    frame_record record;
    column = int'(field[19:15]);
    row = int'(field[14:10]);
    tag = int'(field[23:20]);
    code = int'(field[9:0]);
    found = -1;
    foreach (pending[column][index])
      if (found < 0 && pending[column][index].row == 5'(row) && pending[column][index].code == 10'(code) && pending[column][index].period[3:0] == 4'(tag))
        found = index;
    if (found < 0)
      fail($sformatf("unexpected event: column %0d row %0d tag %0d code %0d", column, row, tag, code));
    entry = pending[column][found];
    pending[column].delete(found);
    if (entry.frame != link_frame)
      fail($sformatf("an event of frame %0d (period %0d) came before the end of frame %0d", entry.frame, entry.period, link_frame));
    if (entry.period < last_link_period)
      fail($sformatf("event of period %0d (column %0d row %0d) came after an event of period %0d", entry.period, column, row, last_link_period));
    last_link_period = entry.period;
    record = frames[link_frame];
    record.delivered++;
    link_events_total++;
    total_low[COUNT_EVENTS]++;
    if (measure_latency && cycle - 1 - entry.accept_cycle > latency_max) latency_max = cycle - 1 - entry.accept_cycle;
    if (tie_watch) tie_order.push_back(32 * column + row);
  endfunction

  function automatic void close_event_frame();
    frame_record record;
    int delay;
    record = frames[link_frame];
    if (!record.start_known) fail("an end-of-frame beat came before the frame took a snapshot");
    resolve_end(record, "the end-of-frame beat");
    if (lowest_next() < record.finish)
      fail($sformatf("the frame ending at period %0d closed while a column was at period %0d", record.finish, lowest_next()));
    for (int column = 0; column < COLUMNS; column++)
      foreach (pending[column][index])
        if (pending[column][index].frame == link_frame)
          fail($sformatf("the frame closed before its event of column %0d row %0d period %0d", column, pending[column][index].row, pending[column][index].period));
    if (hits_outstanding(link_frame)) fail("the frame closed before every hit was granted");
    if (check_end_timing && record.complete_cycle >= 0) begin
      delay = cycle - record.complete_cycle;
      if (delay > 64 + record.outstanding_at_complete / 2)
        fail($sformatf("the end-of-frame beat came %0d cycles after the last hit with %0d events outstanding", delay, record.outstanding_at_complete));
    end
    if (!record.complete) begin
      record.complete = 1'b1;
      total_high[COUNT_FRAMES]++;
    end
    record.closed = 1'b1;
    total_low[COUNT_FRAMES]++;
    link_frame++;
  endfunction

  function automatic void handle_beat(logic [63:0] data, logic last);
    if (link_frame >= frames.size()) fail($sformatf("a link beat 0x%016h arrived with no frame open", data));
    if (frames[link_frame].mode == MODE_HISTOGRAM) begin
      handle_record(data, last);
      return;
    end
    if (data[63:50] != 0) fail($sformatf("event beat 0x%016h has bits above 49 set", data));
    if (data[49] && !data[24]) fail($sformatf("event beat 0x%016h has event 1 without event 0", data));
    if (last) begin
      if (data[24]) fail($sformatf("the link_last beat 0x%016h carries an event", data));
      if (data != 64'(frame_number(link_frame)))
        fail($sformatf("frame number mismatch: end-of-frame beat 0x%016h of frame %0d, expected 0x%016h (number %0d)",
                       data, link_frame, 64'(frame_number(link_frame)), frame_number(link_frame)));
      close_event_frame();
    end else begin
      if (!data[24]) fail($sformatf("beat 0x%016h holds no event and is not link_last", data));
      match_event(data[23:0]);
      if (data[49]) match_event(data[48:25]);
    end
  endfunction

  // GRANTS AND ACCEPTANCE
  function automatic void record_event(int column, int row, held_t snapshot, logic [9:0] code);
    frame_record record;
    expected_event_t entry;
    int index;
    record = frames[snapshot.frame];
    record.granted++;
    total_high[COUNT_EVENTS]++;
    if (record.mode == MODE_EVENT) begin
      entry.period = snapshot.period;
      entry.frame = snapshot.frame;
      entry.accept_cycle = snapshot.accept_cycle;
      entry.row = 5'(row);
      entry.code = code;
      pending[column].push_back(entry);
    end else begin
      index = (row * COLUMNS + column) * BINS + int'(code[9:6]);
      if (histogram[index] == COUNT_MAX) begin
        record.clamped++;
        total_high[COUNT_SATURATED]++;
      end else begin
        histogram[index]++;
      end
    end
  endfunction

  function automatic void process_grants();
    held_t snapshot;
    int row;
    int lowest;
    for (int column = 0; column < COLUMNS; column++) begin
      if (seen_grant_valid[column]) begin
        row = int'(seen_grant_row[column*5 +: 5]);
        while (held[column].size() > 0 && held[column][0].pending == 0) void'(held[column].pop_front());
        if (held[column].size() == 0) fail($sformatf("column %0d granted row %0d with no hit pending", column, row));
        snapshot = held[column][0];
        lowest = lowest_bit(snapshot.pending);
        if (row != lowest)
          fail($sformatf("column %0d granted row %0d of period %0d, lowest pending row is %0d", column, row, snapshot.period, lowest));
        snapshot.pending[row] = 1'b0;
        held[column][0] = snapshot;
        code_due[column] = 1'b1;
        code_value[column] = snapshot.codes[row*10 +: 10];
        tie_grant_cycle[column][row] = cycle;
        record_event(column, row, snapshot, snapshot.codes[row*10 +: 10]);
      end

      // Only the newest snapshot of a column may still hold hits
      while (held[column].size() > 1 && held[column][0].pending == 0) void'(held[column].pop_front());
      if (held[column].size() > 1)
        fail($sformatf("column %0d took period %0d while row %0d of period %0d was not granted",
                       column, held[column][held[column].size()-1].period, lowest_bit(held[column][0].pending), held[column][0].period));
    end
  endfunction

  function automatic void process_acceptances();
    logic [COLUMNS-1:0] taken;
    held_t snapshot;
    int period;
    int lowest;
    int highest;
    taken = col_valid & seen_ready;
    accepts_this_cycle = $countones(taken);
    if (require_full_accept && accepts_this_cycle != COLUMNS)
      fail($sformatf("only %0d columns took a snapshot in a cycle of back-to-back snapshots", accepts_this_cycle));
    if (taken == 0) return;
    if (!seeded) begin
      if (!all_valid_seen) fail("a snapshot was taken before all 32 columns presented one");
      for (int column = 0; column < COLUMNS; column++) next_period[column] = int'(col_tag[3:0]);
      seeded = 1'b1;
    end
    lowest = lowest_next();
    highest = highest_next();
    for (int column = 0; column < COLUMNS; column++) begin
      if (taken[column]) begin
        period = next_period[column];
        if (col_tag[column*4 +: 4] != period[3:0]) begin
          total_low[COUNT_TAG]++;
          total_high[COUNT_TAG]++;
        end
        snapshot.frame = frame_for_snapshot(period, lowest, highest);
        if (period >= lowest + SPAN)
          fail($sformatf("column %0d took period %0d while column %0d had not taken period %0d", column, period, slowest_column(), lowest));
        snapshot.codes = fe_queue[column][0].codes;
        snapshot.pending = fe_queue[column][0].hits;
        snapshot.period = period;
        snapshot.accept_cycle = cycle;
        held[column].push_back(snapshot);
        next_period[column]++;
        void'(fe_queue[column].pop_front());
        presenting[column] = 1'b0;
      end
    end
  endfunction

  // CORE SAMPLE
  // Every output comes from a flop, so the values seen at the falling edge hold for the whole cycle and,
  // with the inputs of that cycle, decide what moves at the next edge.
  logic [COLUMNS-1:0] seen_ready = '0;
  logic [COLUMNS-1:0] seen_grant_valid = '0;
  logic [COLUMNS*5-1:0] seen_grant_row = '0;
  logic seen_link_valid = 1'b0;
  logic [63:0] seen_link_data = '0;
  logic seen_link_last = 1'b0;
  bit reset_in_cycle = 1'b0;

  function automatic void settle_edge();
    if (!core_judge) return;
    if (!rst_n) begin
      if (col_ready != 0) fail("col_ready is high while rst_n is asserted");
      if (col_grant_valid != 0) fail("col_grant_valid is high while rst_n is asserted");
      if (link_valid) fail("link_valid is high while rst_n is asserted");
      return;
    end
    if (reset_in_cycle) return;
    if (cycle <= clear_pass_end && col_ready != 0) fail("col_ready rose during the clear pass after reset");

    // Any cycle may hold events back, so BANK_STALLS is bounded by the cycle count
    total_high[COUNT_BANK]++;
    if (&col_valid) all_valid_seen = 1'b1;

    // Link
    if (link_hold && (!seen_link_valid || seen_link_data != link_hold_data || seen_link_last != link_hold_last))
      fail($sformatf("link beat changed from 0x%016h to 0x%016h (valid %0b) while link_ready was low", link_hold_data, seen_link_data, seen_link_valid));
    link_hold = 1'b0;
    if (seen_link_valid) begin
      if (link_ready) begin
        handle_beat(seen_link_data, seen_link_last);
      end else begin
        link_hold = 1'b1;
        link_hold_data = seen_link_data;
        link_hold_last = seen_link_last;
        total_low[COUNT_LINK]++;
        total_high[COUNT_LINK]++;
      end
    end

    process_grants();
    process_acceptances();
    update_completion();
  endfunction

  function automatic void capture_outputs();
    reset_in_cycle = 1'b0;
    seen_ready = col_ready;
    seen_grant_valid = col_grant_valid;
    seen_grant_row = col_grant_row;
    seen_link_valid = link_valid;
    seen_link_data = link_data;
    seen_link_last = link_last;
  endfunction

  // MODEL RESET
  function automatic void model_core_reset();
    logic [3:0] common_tag;
    reset_epoch++;
    seeded = 1'b0;
    all_valid_seen = 1'b0;
    for (int column = 0; column < COLUMNS; column++) begin
      held[column].delete();
      pending[column].delete();
      code_due[column] = 1'b0;
    end
    foreach (frames[index])
      if (!frames[index].closed) frames[index].aborted = 1'b1;
    acq_frame = -1;
    link_frame = frames.size();
    first_numbered_frame = frames.size();
    plan_periods = 0;
    gate_period = -1;
    last_link_period = -1;
    link_hold = 1'b0;
    histogram_busy = 1'b0;
    for (int index = 0; index < PIXELS * BINS; index++) histogram[index] = 0;
    shadow_enable = 1'b0;
    shadow_mode = 1'b0;
    shadow_length = 1000;
    shadow_boundary = 8;
    ambiguous_addr = -1;
    clear_frame = -1;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (total_low[counter] > total_high[counter]) total_high[counter] = total_low[counter];
      total_low[counter] = total_high[counter];
      base_min[counter] = total_high[counter];
      base_max[counter] = total_high[counter];
      last_read[counter] = 0;
    end
    photons_last = 0;
    moment_last = 0;
    readout_candidate = 1'b0;
    if (front_end_resets) begin
      common_tag = 4'(random_below(STREAM_FRONT, 16));
      for (int column = 0; column < COLUMNS; column++) begin
        fe_queue[column].delete();
        presenting[column] = 1'b0;
        fe_tag[column] = common_tag;
      end
    end
  endfunction

  // REGISTER READS AND WRITES
  function automatic logic [31:0] setting_value(logic [7:0] address);
    case (address)
      ADDR_CONTROL: return {30'd0, shadow_mode, shadow_enable};
      ADDR_FRAME_LENGTH: return {8'd0, 24'(shadow_length)};
      ADDR_BIN_BOUNDARY: return {27'd0, 5'(shadow_boundary)};
      default: return 32'd0;
    endcase
  endfunction

  function automatic void apply_write(logic [7:0] address, logic [31:0] data, bit at_ack);
    frame_record record;
    case (address)
      ADDR_CONTROL: begin
        if (!at_ack && !data[0] && shadow_enable && acq_frame >= 0) begin
          record = frames[acq_frame];
          if (!record.complete && record.end_known && !record.closed) begin
            clear_frame = acq_frame;
            record.end_low = seeded ? highest_next() : 0;
            if (record.start_known && record.end_low < record.start + 1) record.end_low = record.start + 1;
          end
        end
        if (at_ack && clear_frame >= 0) begin
          record = frames[clear_frame];
          if (!record.aborted && record.end_known && !record.closed) begin
            record.end_known = 1'b0;
            record.end_high = record.finish;
            if (seeded && lowest_next() + SPAN < record.end_high) record.end_high = lowest_next() + SPAN;
            if (seeded && highest_next() > record.end_high)
              fail($sformatf("a column passed period %0d although enable was cleared", record.end_high));
          end
          clear_frame = -1;
        end
        if (!at_ack && data[0] && !shadow_enable && (acq_frame < 0 || frames[acq_frame].closed)) begin
          shadow_mode = data[1];
          if (seeded) begin
            if (lowest_next() != highest_next()) fail("bench: enable set while columns were at different periods");
            void'(open_frame(1'b1, lowest_next()));
          end else begin
            void'(open_frame(1'b0, 0));
          end
        end
        shadow_enable = data[0];
        shadow_mode = data[1];
      end
      ADDR_FRAME_LENGTH: shadow_length = int'(data[23:0]);
      ADDR_BIN_BOUNDARY: shadow_boundary = int'(data[4:0]);
      ADDR_COUNTER_CLEAR: begin
        if (data[0] && !at_ack)
          for (int counter = 0; counter < COUNTERS; counter++) begin
            base_min[counter] = total_low[counter];
            last_read[counter] = 0;
          end
        if (data[0] && at_ack)
          for (int counter = 0; counter < COUNTERS; counter++) base_max[counter] = total_high[counter];
      end
      default: ;
    endcase
  endfunction

  function automatic bit total_field_matches(logic [7:0] address, logic [31:0] value, longint total);
    case (address)
      ADDR_FRAME_PHOTONS: return longint'(value) == total;
      ADDR_MOMENT_LOW: return value == total[31:0];
      default: return value == {24'd0, total[39:32]};
    endcase
  endfunction

  function automatic void check_read(logic [7:0] address, logic [31:0] value, longint low_at_request [COUNTERS],
                                    longint totals_at_request [4], bit reset_between);
    int index;
    longint low;
    longint high;
    case (address)
      ADDR_ID:
        if (value != ID_VALUE) fail($sformatf("ID reads 0x%08h", value));
      ADDR_CONTROL, ADDR_FRAME_LENGTH, ADDR_BIN_BOUNDARY:
        if (value != setting_value(address) && !(int'(address) == ambiguous_addr && value == ambiguous_value))
          fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, value, setting_value(address)));
      ADDR_STATUS:
        if (value[31:6] != 0) fail($sformatf("STATUS reads 0x%08h", value));
      ADDR_EVENTS, ADDR_FRAMES, ADDR_BANK_STALLS, ADDR_LINK_STALLS, ADDR_SATURATED, ADDR_TAG_ERRORS: begin
        index = int'(address) - int'(ADDR_EVENTS);
        if (index == COUNT_BANK && expect_no_bank_stalls && value != 0) fail($sformatf("BANK_STALLS reads %0d without contention", value));
        low = (reset_between ? base_max[index] : low_at_request[index]) - base_max[index];
        if (low < 0) low = 0;
        high = total_high[index] - base_min[index];
        if (longint'(value) < low || longint'(value) > high)
          fail($sformatf("counter 0x%02h reads %0d, expected %0d to %0d", address, value, low, high));
        if (longint'(value) < last_read[index]) fail($sformatf("counter 0x%02h fell from %0d to %0d", address, last_read[index], value));
        last_read[index] = longint'(value);
      end
      ADDR_FRAME_PHOTONS, ADDR_MOMENT_LOW, ADDR_MOMENT_HIGH: begin
        // The frame totals may change once between the request and the acknowledge
        index = (address == ADDR_FRAME_PHOTONS) ? 0 : 1;
        low = (index == 0) ? photons_last : moment_last;
        high = readout_candidate ? ((index == 0) ? photons_readout : moment_readout) : low;
        if (reset_between) begin
          totals_at_request[index] = low;
          totals_at_request[index + 2] = low;
        end
        if (!total_field_matches(address, value, low) && !total_field_matches(address, value, high)
            && !total_field_matches(address, value, totals_at_request[index]) && !total_field_matches(address, value, totals_at_request[index + 2]))
          fail($sformatf("frame total 0x%02h reads %0d, expected the field of %0d", address, value, low));
      end
      default:
        if (value != 0) fail($sformatf("register 0x%02h reads 0x%08h, expected 0", address, value));
    endcase
  endfunction

  // REGISTER PORT
  // One process performs every transfer, so the handshake code exists once
  int server_ticket = 0;
  int server_served = 0;
  bit server_write;
  logic [7:0] server_address;
  logic [31:0] server_data;
  logic [31:0] server_result;
  bit server_aborted;
  int ack_hold = 0;                       // reg_clk cycles that reg_req stays high after reg_ack

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit aborted);
    while (reg_busy) @(posedge reg_clk);
    reg_busy = 1'b1;
    server_write = write;
    server_address = address;
    server_data = data;
    server_ticket++;
    wait (server_served == server_ticket);
    read_data = server_result;
    aborted = server_aborted;
    reg_busy = 1'b0;
  endtask

  task automatic run_register_server();
    forever begin
      wait (server_served != server_ticket);
      serve_access(server_write, server_address, server_data, server_result, server_aborted);
      server_served = server_ticket;
    end
  endtask

  task automatic serve_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit aborted);
    longint low_at_request [COUNTERS];
    longint totals_at_request [4];
    int epoch;
    int timeout;
    aborted = 1'b0;
    read_data = '0;
    @(posedge reg_clk);
    #(1.0);
    if (!reg_rst_n) begin
      aborted = 1'b1;
      return;
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    low_at_request = total_low;
    epoch = reset_epoch;
    totals_at_request[0] = photons_last;
    totals_at_request[1] = moment_last;
    totals_at_request[2] = readout_candidate ? photons_readout : photons_last;
    totals_at_request[3] = readout_candidate ? moment_readout : moment_last;
    if (write) apply_write(address, data, 1'b0);

    // The request is captured at the next edge
    @(posedge reg_clk);
    last_capture_cycle = cycle + 1;
    #(1.0);
    timeout = 0;
    while (!reg_ack) begin
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        aborted = 1'b1;
        return;
      end
      timeout++;
      if (timeout > 300) fail($sformatf("no reg_ack for access to 0x%02h", address));
      @(posedge reg_clk);
      #(1.0);
    end
    read_data = reg_rdata;
    if (write) apply_write(address, data, 1'b1);
    else check_read(address, read_data, low_at_request, totals_at_request, epoch != reset_epoch);
    if (write && int'(address) == ambiguous_addr) ambiguous_addr = -1;

    // The slave may keep the request up after the acknowledge, and the access must not repeat meanwhile
    repeat (ack_hold) begin
      @(posedge reg_clk);
      #(1.0);
      if (!reg_rst_n || !rst_n) break;
      if (!reg_ack) fail($sformatf("reg_ack fell while reg_req was held after the access to 0x%02h", address));
      if (!write && reg_rdata != read_data) fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", read_data, reg_rdata));
    end
    reg_req = 1'b0;

    // Wait for the acknowledge to fall
    timeout = 0;
    forever begin
      @(posedge reg_clk);
      #(1.0);
      if (!reg_ack || !reg_rst_n || !rst_n) break;
      if (!write && reg_rdata != read_data) fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", read_data, reg_rdata));
      timeout++;
      if (timeout > 300) fail("reg_ack did not fall");
    end
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit aborted;
    register_access(1'b1, address, data, unused, aborted);
    if (aborted) fail("bench: a register write was cut by reg_rst_n");
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] data);
    bit aborted;
    register_access(1'b0, address, 32'd0, data, aborted);
    if (aborted) fail("bench: a register read was cut by reg_rst_n");
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    for (int address = 0; address <= 8'h13; address++) register_read(8'(address), value);
  endtask

  task automatic read_settings();
    logic [31:0] value;
    register_read(ADDR_CONTROL, value);
    register_read(ADDR_FRAME_LENGTH, value);
    register_read(ADDR_BIN_BOUNDARY, value);
  endtask

  task automatic expect_counter(logic [7:0] address, longint expected, string label);
    logic [31:0] value;
    register_read(address, value);
    if (longint'(value) != expected) fail($sformatf("%s reads %0d, expected %0d", label, value, expected));
  endtask

  task automatic expect_status(logic [5:0] expected, logic [5:0] mask, string label);
    logic [31:0] value;
    register_read(ADDR_STATUS, value);
    if ((value[5:0] & mask) != (expected & mask))
      fail($sformatf("STATUS reads 0x%02h %s, expected 0x%02h under mask 0x%02h", value[5:0], label, expected, mask));
  endtask

  // PROCESSES
  task automatic run_clock();
    #(5.0);
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  endtask

  task automatic run_reg_clock();
    #(reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      #(REG_HALF_NS);
      reg_clk = 1'b0;
      #(REG_HALF_NS);
    end
  endtask

  // Inputs change at the falling edge, half a period from the active edge, and the sequence steps
  // in the same time slot after them
  event core_step;

  task automatic run_core();
    forever begin
      @(posedge clk);
      cycle++;
      if (cycle > cycle_limit) fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, cycle_limit));
      @(negedge clk);
      settle_edge();
      capture_outputs();
      drive_core();
      -> core_step;
    end
  endtask

  task automatic run_reg_monitor();
    bit reset_at_edge;
    bit request_at_edge;
    bit reset_between;
    forever begin
      @(posedge reg_clk);
      reset_at_edge = !rst_n || !reg_rst_n;
      request_at_edge = reg_req;
      reset_between = reset_pulse_seen || reset_at_edge;
      reset_pulse_seen = 1'b0;
      #(1.0);
      if (reg_judge) begin
        if (reg_ack && !reg_ack_previous) begin
          if (reset_at_edge) fail("reg_ack rose while a reset was asserted");
          if (!request_at_edge) fail("reg_ack rose without a request");
        end
        if (!reg_ack && reg_ack_previous && request_at_edge && !reset_between) fail("reg_ack fell while reg_req was high");
      end
      reg_ack_previous = reg_ack;
    end
  endtask

  // SEQUENCE HELPERS
  task automatic step(int count);
    repeat (count) @(core_step);
  endtask

  task automatic pulse_reset(bit core, bit register_side);
    int offset_steps;
    offset_steps = random_below(STREAM_SEQUENCE, $rtoi((period_ns - 3.0) * 200.0));
    @(posedge clk);
    #(2.0 + 0.005 * offset_steps);
    if (core) begin
      rst_n = 1'b0;
      reset_in_cycle = 1'b1;
      model_core_reset();
    end
    if (register_side) reg_rst_n = 1'b0;
    reset_pulse_seen = 1'b1;
    #(RESET_NS);
    if (core) begin
      rst_n = 1'b1;
      clear_pass_end = cycle + CLEAR_PASS_CYCLES;
    end
    if (register_side) reg_rst_n = 1'b1;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    model_core_reset();
    #(150.0);
    core_judge = 1'b1;
    reg_judge = 1'b1;
    reg_ack_previous = reg_ack;
    @(posedge clk);
    #(2.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    clear_pass_end = cycle + CLEAR_PASS_CYCLES;
  endtask

  task automatic wait_seeded();
    logic [31:0] value;
    int guard;
    guard = 0;
    do begin
      register_read(ADDR_STATUS, value);
      guard++;
      if (guard > 100) fail("the block was not seeded after reset");
    end while (!value[5]);
  endtask

  task automatic configure(bit mode, int length, int boundary);
    register_write(ADDR_FRAME_LENGTH, 32'(length));
    register_write(ADDR_BIN_BOUNDARY, 32'(boundary));
    register_write(ADDR_CONTROL, {30'd0, mode, 1'b0});
  endtask

  // Starts frames that cover the given number of periods and holds the last period back for the stop
  task automatic enable_for(int periods);
    if (periods < 2) fail("bench: a plan must cover at least two periods");
    plan_periods = periods;
    register_write(ADDR_CONTROL, {30'd0, shadow_mode, 1'b1});
  endtask

  task automatic wait_gate_frame();
    int guard;
    guard = 0;
    forever begin
      if (gate_period >= 0 && acq_frame >= 0 && frames[acq_frame].start_known && frames[acq_frame].end_known
          && frames[acq_frame].start <= gate_period && gate_period < frames[acq_frame].finish
          && (frames[acq_frame].taken > 0 || acq_frame == 0 || frames[acq_frame-1].closed)
          && seeded && lowest_next() >= gate_period && !hits_outstanding(-1))
        break;
      step(1);
      guard++;
      if (guard > 400000) fail("the columns did not reach the end of the planned frames");
    end
  endtask

  task automatic wait_closed(int frame, int limit);
    int guard;
    guard = 0;
    while (!frames[frame].closed) begin
      step(1);
      guard++;
      if (guard > limit) fail($sformatf("frame %0d did not close within %0d cycles", frame, limit));
    end
  endtask

  // Clearing enable with every column held at the last planned period ends the frame exactly there
  task automatic stop_frames();
    int frame;
    wait_gate_frame();
    frame = acq_frame;
    step(64);
    register_write(ADDR_CONTROL, {30'd0, shadow_mode, 1'b0});
    gate_period = -1;
    wait_closed(frame, 60000);
  endtask

  task automatic acquire(int periods);
    enable_for(periods);
    stop_frames();
  endtask

  task automatic wait_quiet();
    int guard;
    guard = 0;
    forever begin
      if ((acq_frame < 0 || frames[acq_frame].closed) && link_frame >= frames.size() && !events_outstanding() && !hits_outstanding(-1) && !link_valid)
        break;
      step(1);
      guard++;
      if (guard > 100000) fail("the block did not become quiet");
    end
    step(40);
    if (link_valid) fail("link_valid rose with no frame open");
  endtask

  // Exact at a quiet point, except for a clear whose cycle is only known to lie within its transfer
  task automatic check_counters_exact();
    logic [31:0] value;
    wait_quiet();
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (counter == COUNT_BANK) continue;
      register_read(8'(int'(ADDR_EVENTS) + counter), value);
      if (base_min[counter] == base_max[counter] && longint'(value) != total_high[counter] - base_max[counter])
        fail($sformatf("counter 0x%02h reads %0d at a quiet point, expected %0d", int'(ADDR_EVENTS) + counter, value, total_high[counter] - base_max[counter]));
    end
    expect_counter(ADDR_FRAME_PHOTONS, photons_last, "FRAME_PHOTONS");
    expect_counter(ADDR_MOMENT_LOW, moment_last & 64'hFFFF_FFFF, "FRAME_MOMENT_LOW");
    expect_counter(ADDR_MOMENT_HIGH, (moment_last >> 32) & 64'hFF, "FRAME_MOMENT_HIGH");
  endtask

  function automatic void traffic(real probability, int kind);
    hit_probability = probability;
    code_kind = kind;
    pattern_on = 1'b0;
    hot_count = 0;
    filter_modulus = 0;
    bank_target = -1;
    rotating_trees = 1'b0;
    hold_probability = 0.0;
    set_uniform_weights();
  endfunction

  function automatic void set_ready(int kind);
    ready_kind = kind;
    burst_high_length = 1;
    burst_low_length = 1;
    burst_position = 0;
  endfunction

  function automatic void case_pass(string name);
    $display("CASE %s pass", name);
  endfunction

  // EVENT COUNTER WINDOW
  // The read value is latched a fixed number of clk edges after the request is captured, so the
  // difference of two capture cycles is the window over which the two counter values differ.
  task automatic root_rate_window(int margin, output real rate, output int window);
    logic [31:0] first_value;
    logic [31:0] second_value;
    int first_cycle;
    frame_record record;
    int guard;
    record = frames[acq_frame];
    guard = 0;
    while (record.first_cycle < 0 || cycle < record.first_cycle + 1000) begin
      step(1);
      guard++;
      if (guard > 100000) fail("acquisition did not start");
    end
    register_read(ADDR_EVENTS, first_value);
    first_cycle = last_capture_cycle;
    while (highest_next() < record.finish - margin) step(1);
    register_read(ADDR_EVENTS, second_value);
    window = last_capture_cycle - first_cycle;
    rate = real'(second_value - first_value) / real'(window);
    $display("root window: %0d events in %0d cycles from cycle %0d", second_value - first_value, window, first_cycle);
  endtask

  // TESTS
  task automatic test_workload();
    real rate;
    int window;
    cycle_limit = 40000;
    filler_inputs = 1'b0;
    traffic(3.2 / 1024.0, CODE_DECAY);
    power_on();
    configure(MODE_HISTOGRAM, 14000, 8);
    wait_seeded();
    enable_for(14000);
    root_rate_window(48, rate, window);
    if (window < 20000) fail($sformatf("the steady window lasted only %0d cycles", window));
    $display("FIGURE events_per_cycle %0.4f", rate);
    if (rate < 2.0) fail($sformatf("events_per_cycle %0.4f is below 2.0", rate));
    stop_frames();
    $display("FIGURE readout_cycles %0d", last_record_cycle - first_record_cycle + 1);
    if (last_record_cycle - first_record_cycle + 1 > PIXELS) fail("the readout took more than 1,024 cycles");
    check_counters_exact();
    expect_counter(ADDR_FRAMES, 1, "FRAMES");
    case_pass("R3");
    case_pass("R4");
    case_pass("R10");
  endtask

  task automatic test_events();
    longint first_events;
    int first_cycle;
    int window;
    real rate;
    frame_record record;
    int first_frame;
    cycle_limit = 45000;
    traffic(3.2 / 1024.0, CODE_DECAY);
    power_on();
    configure(MODE_EVENT, 14000, 8);
    wait_seeded();
    enable_for(14000);
    record = frames[acq_frame];
    while (record.first_cycle < 0 || cycle < record.first_cycle + 1000) step(1);
    first_events = link_events_total;
    first_cycle = cycle;
    while (highest_next() < record.finish - 48) step(1);
    window = cycle - first_cycle;
    rate = real'(link_events_total - first_events) / real'(window);
    $display("link window: %0d events in %0d cycles from cycle %0d", link_events_total - first_events, window, first_cycle);
    if (window < 20000) fail($sformatf("the steady window lasted only %0d cycles", window));
    $display("FIGURE link_events_per_cycle %0.4f", rate);
    if (rate < 2.0) fail($sformatf("link_events_per_cycle %0.4f is below 2.0", rate));
    stop_frames();
    case_pass("R2");

    // R20 and S4: short frames with and without events, each closed by one empty beat
    traffic(6.0 / 1024.0, CODE_UNIFORM);
    filter_modulus = 16;
    filter_on = 8;
    configure(MODE_EVENT, 8, 8);
    first_frame = frames.size();
    enable_for(8 * 8);
    stop_frames();
    if (frames.size() - first_frame != 8) fail($sformatf("%0d frames instead of 8", frames.size() - first_frame));
    for (int index = first_frame; index < frames.size(); index++)
      $display("frame %0d: periods %0d to %0d, %0d events", index, frames[index].start, frames[index].finish - 1, frames[index].delivered);
    check_counters_exact();
    case_pass("R20");
    case_pass("S4");

    // E1: numbers past 256 from one-period frames, then histogram frames back to back between event
    // frames, with a counter clear and reg_rst_n alone before the last ones
    traffic(1.0 / 1024.0, CODE_UNIFORM);
    configure(MODE_EVENT, 1, 8);
    enable_for(300);
    stop_frames();
    traffic(4.0 / 1024.0, CODE_DECAY);
    configure(MODE_HISTOGRAM, 20, 8);
    first_frame = frames.size();
    enable_for(3 * 20);
    stop_frames();
    if (frames.size() - first_frame != 3) fail($sformatf("%0d histogram frames instead of 3", frames.size() - first_frame));
    register_write(ADDR_COUNTER_CLEAR, 1);
    pulse_reset(1'b0, 1'b1);
    configure(MODE_EVENT, 10, 8);
    enable_for(3 * 10);
    stop_frames();
    check_counters_exact();
    $display("frame numbers: %0d frames since rst_n, histogram frames %0d to %0d",
             frames.size() - first_numbered_frame, frame_number(first_frame), frame_number(first_frame + 2));
    case_pass("E1");
  endtask

  task automatic test_latency();
    int columns [10] = '{0, 7, 8, 13, 18, 23, 24, 31, 5, 27};
    int column;
    int row;
    longint delivered;
    int guard;
    cycle_limit = 12000;
    traffic(0.0, CODE_UNIFORM);
    expect_no_bank_stalls = 1'b1;
    power_on();
    configure(MODE_EVENT, 3000, 8);
    wait_seeded();
    enable_for(3000);
    while (frames[acq_frame].first_cycle < 0) step(1);
    step(50);
    measure_latency = 1'b1;
    for (int trial = 0; trial < 10; trial++) begin
      column = columns[trial];
      row = (trial * 11 + 3) % ROWS;
      delivered = link_events_total;
      place_snapshot(column, next_period[column] + fe_queue[column].size() + 2, 32'd1 << row,
                     320'(random_below(STREAM_SEQUENCE, 1024)) << (row * 10), 0);
      guard = 0;
      while (link_events_total == delivered) begin
        step(1);
        guard++;
        if (guard > 200) fail($sformatf("the single hit of column %0d did not reach the link", column));
      end
      step(40);
    end
    measure_latency = 1'b0;
    stop_frames();
    check_counters_exact();
    expect_counter(ADDR_EVENTS, 10, "EVENTS");
    expect_counter(ADDR_BANK_STALLS, 0, "BANK_STALLS");

    // Single hits in histogram mode, one on each bank, never wait for queue room
    configure(MODE_HISTOGRAM, 400, 8);
    enable_for(400);
    while (frames[acq_frame].first_cycle < 0) step(1);
    for (int bank = 0; bank < 8; bank++) begin
      place_pixel(32 * (bank % 4) + bank / 4 + 6 * bank, next_period[0] + fe_queue[0].size() + 30, bank % 4 + 4);
      step(30);
    end
    stop_frames();
    check_counters_exact();
    expect_counter(ADDR_EVENTS, 18, "EVENTS");
    expect_counter(ADDR_BANK_STALLS, 0, "BANK_STALLS");
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > 12) fail($sformatf("latency %0d cycles exceeds 12", latency_max));
    case_pass("R19");
  endtask

  // The long half gets eight hits in period P and four in P+1 on two columns, the short half fewer in P
  task automatic tail_burst(int long_base, int short_base, int shortfall);
    int columns [4];
    int target;
    int total;
    longint delivered;
    int guard;
    columns = '{long_base, long_base + 2, short_base, short_base + 2};
    target = highest_next() + 4;
    foreach (columns[index])
      if (next_period[columns[index]] + fe_queue[columns[index]].size() > target)
        target = next_period[columns[index]] + fe_queue[columns[index]].size();
    delivered = link_events_total;
    place_snapshot(columns[0], target, 32'h0000_00FF, 320'd0, 0);
    place_snapshot(columns[0], target + 1, 32'h0000_0F00, 320'd0, 0);
    place_snapshot(columns[1], target, 32'h0000_00FF, 320'd0, 0);
    place_snapshot(columns[1], target + 1, 32'h0000_0F00, 320'd0, 0);
    place_snapshot(columns[2], target, (32'd1 << (8 - (shortfall + 1) / 2)) - 1, 320'd0, 0);
    place_snapshot(columns[3], target, (32'd1 << (8 - shortfall / 2)) - 1, 320'd0, 0);
    total = 24 + 16 - shortfall;
    guard = 0;
    while (link_events_total < delivered + total) begin
      step(1);
      guard++;
      if (guard > 400) fail($sformatf("the events of the tail burst on columns %0d and %0d did not arrive", long_base, short_base));
    end
    step(30);
  endtask

  // Columns 2n and 2n+1 share first-level node n, and with equal hits in one period their heads tie in
  // three cycles running. The pointer starts at the first input after rst_n and turns at every tie, so
  // the pairs leave as 2n first, 2n+1 first, 2n first. Each node gets a period of its own, so that no
  // later node reorders them.
  task automatic tie_round();
    int rows [3] = '{2, 9, 20};
    int base;
    int first;
    int second;
    int position;
    int expected;
    longint delivered;
    int guard;
    base = highest_next() + 4;
    for (int column = 0; column < COLUMNS; column++)
      if (next_period[column] + fe_queue[column].size() > base) base = next_period[column] + fe_queue[column].size();
    tie_order.delete();
    tie_watch = 1'b1;
    delivered = link_events_total;
    for (int node = 0; node < 16; node++)
      for (int side = 0; side < 2; side++)
        place_snapshot(2 * node + side, base + 4 * node, (32'd1 << rows[0]) | (32'd1 << rows[1]) | (32'd1 << rows[2]), 320'd0, 0);
    guard = 0;
    while (link_events_total < delivered + 96) begin
      step(1);
      guard++;
      if (guard > 400) fail("the events of the tie case did not arrive");
    end
    tie_watch = 1'b0;

    for (int node = 0; node < 16; node++) begin
      first = 2 * node;
      second = 2 * node + 1;
      for (int pair = 0; pair < 3; pair++) begin
        if (tie_grant_cycle[first][rows[pair]] != tie_grant_cycle[second][rows[pair]])
          fail($sformatf("bench: columns %0d and %0d granted row %0d in different cycles", first, second, rows[pair]));
        for (int place = 0; place < 2; place++) begin
          position = 6 * node + 2 * pair + place;
          expected = 32 * (((pair + place) % 2 == 0) ? first : second) + rows[pair];
          if (tie_order[position] != expected)
            fail($sformatf("tie %0d of columns %0d and %0d after rst_n: column %0d row %0d is event %0d of the pair, expected column %0d row %0d",
                           pair + 1, first, second, tie_order[position] / 32, tie_order[position] % 32, place + 1, expected / 32, expected % 32));
        end
      end
    end
  endtask

  task automatic test_ordering();
    int pairs [5][2] = '{'{0, 1}, '{8, 9}, '{17, 16}, '{31, 30}, '{7, 8}};
    int hot_pairs [8][2] = '{'{28, 30}, '{24, 25}, '{18, 19}, '{26, 27}, '{0, 2}, '{9, 11}, '{12, 13}, '{20, 23}};
    int late_pairs [30][2] = '{'{1, 2}, '{2, 1}, '{3, 4}, '{4, 3}, '{5, 6}, '{6, 5},
                               '{9, 10}, '{10, 9}, '{11, 12}, '{12, 11}, '{13, 14}, '{14, 13},
                               '{17, 18}, '{18, 17}, '{19, 20}, '{20, 19}, '{21, 22}, '{22, 21},
                               '{25, 26}, '{26, 25}, '{27, 28}, '{28, 27}, '{29, 30}, '{30, 29},
                               '{7, 8}, '{8, 7}, '{23, 24}, '{24, 23}, '{15, 16}, '{16, 15}};
    int first;
    int second;
    int target;
    longint delivered;
    int guard;
    int busy;
    cycle_limit = 34000;
    power_on();

    // Round-robin ties from the reset state, then again after rst_n with every pointer left turned
    traffic(0.0, CODE_UNIFORM);
    for (int round = 0; round < 2; round++) begin
      if (round == 1) pulse_reset(1'b1, 1'b0);
      wait_seeded();
      configure(MODE_EVENT, 400, 8);
      enable_for(400);
      while (frames[acq_frame].first_cycle < 0) step(1);
      tie_round();
      stop_frames();
    end
    case_pass("ties");

    // R1: back-to-back empty and one-hit snapshots on every column, one per cycle
    traffic(0.0, CODE_UNIFORM);
    pattern_on = 1'b1;
    configure(MODE_EVENT, 1200, 8);
    wait_seeded();
    enable_for(1200);
    while (frames[acq_frame].first_cycle < 0) step(1);
    step(100);
    require_full_accept = 1'b1;
    step(700);
    require_full_accept = 1'b0;
    stop_frames();

    // R1: two columns with a hit in every period send two events per cycle through one side of a merge
    foreach (hot_pairs[pair]) begin
      traffic(0.0, CODE_UNIFORM);
      set_hot(0, hot_pairs[pair][0], 5, 1, 3, 0, 0, 0);
      set_hot(1, hot_pairs[pair][1], 9, 1, 7, 0, 0, 0);
      hot_count = 2;
      configure(MODE_EVENT, 200, 8);
      enable_for(200);
      while (frames[acq_frame].first_cycle < 0 || cycle < frames[acq_frame].first_cycle + 60) step(1);
      require_full_accept = 1'b1;
      step(100);
      require_full_accept = 1'b0;
      stop_frames();
    end

    traffic(0.0, CODE_UNIFORM);
    case_pass("R1");

    // R6: a late one-hit snapshot beside a neighbour that is one period ahead
    traffic(0.0, CODE_UNIFORM);
    configure(MODE_EVENT, 1000, 8);
    enable_for(1000);
    while (frames[acq_frame].first_cycle < 0) step(1);
    for (int pair = 0; pair < 5; pair++) begin
      first = pairs[pair][0];
      second = pairs[pair][1];
      target = highest_next() + 4;
      if (next_period[first] + fe_queue[first].size() > target) target = next_period[first] + fe_queue[first].size();
      if (next_period[second] + fe_queue[second].size() > target) target = next_period[second] + fe_queue[second].size();
      delivered = link_events_total;
      place_snapshot(first, target, 32'd1 << 3, 320'(10'd100) << 30, 5);
      place_snapshot(second, target + 1, 32'd1 << 9, 320'(10'd200) << 90, 0);
      guard = 0;
      while (link_events_total < delivered + 2) begin
        step(1);
        guard++;
        if (guard > 300) fail("the events of the late-snapshot case did not arrive");
      end
      step(30);
    end
    stop_frames();

    // R6: one side of a merge held a period behind while the other side holds two periods
    configure(MODE_EVENT, 3000, 8);
    enable_for(3000);
    while (frames[acq_frame].first_cycle < 0) step(1);
    foreach (late_pairs[pair]) begin
      first = late_pairs[pair][0];
      second = late_pairs[pair][1];
      target = highest_next() + 4;
      if (next_period[first] + fe_queue[first].size() + 1 > target) target = next_period[first] + fe_queue[first].size() + 1;
      if (next_period[second] + fe_queue[second].size() > target) target = next_period[second] + fe_queue[second].size();
      delivered = link_events_total;
      place_snapshot(first, target - 1, 32'd0, 320'd0, 16);
      place_snapshot(first, target, 32'd1 << 3, 320'(10'd300) << 30, 0);
      place_snapshot(second, target, 32'd1 << 9, 320'(10'd400) << 90, 0);
      place_snapshot(second, target + 1, 32'd1 << 9, 320'(10'd500) << 90, 0);
      guard = 0;
      while (link_events_total < delivered + 3) begin
        step(1);
        guard++;
        if (guard > 300) fail($sformatf("the events of the held pair %0d and %0d did not arrive", first, second));
      end
      step(30);
    end
    stop_frames();

    // R6: one half of a tree still holds a period's events after its columns moved on, while the other
    // half runs out of that period one to six events earlier
    configure(MODE_EVENT, 3000, 8);
    enable_for(3000);
    while (frames[acq_frame].first_cycle < 0) step(1);
    for (int tree = 0; tree < 4; tree++)
      for (int side = 0; side < 2; side++)
        for (int shortfall = 1; shortfall <= 6; shortfall++)
          tail_burst(8 * tree + 4 * side, 8 * tree + 4 * (1 - side), shortfall);
    stop_frames();

    // R6: multi-hit snapshots, some withheld by the front-end for up to 12 cycles
    for (int round = 0; round < 6; round++) begin
      traffic(0.01 * real'(1 + round % 3), CODE_UNIFORM);
      hold_probability = 0.15;
      if (round >= 3)
        for (int column = 0; column < COLUMNS; column++) column_weight[column] = real'(random_below(STREAM_SEQUENCE, 3));
      configure(MODE_EVENT, 100, 8);
      enable_for(100);
      stop_frames();
    end
    traffic(0.0, CODE_UNIFORM);
    case_pass("R6");

    // R11: a dark quarter and one busy column, in each tree position
    check_end_timing = 1'b1;
    for (int dark = 0; dark < 4; dark++) begin
      traffic(0.025, CODE_DECAY);
      busy = 8 * ((dark + 2) % 4) + (3 * dark + 1) % 8;
      for (int column = 8 * dark; column < 8 * dark + 8; column++) column_weight[column] = 0.03;
      column_weight[busy] = 12.0;
      configure(MODE_EVENT, 100, 8);
      enable_for(100);
      stop_frames();
    end
    check_end_timing = 1'b0;
    check_counters_exact();
    case_pass("R11");
  endtask

  task automatic test_backpressure();
    int frame;
    cycle_limit = 60000;
    power_on();
    traffic(2.0 / 1024.0, CODE_DECAY);

    // R5: readout under random, burst and long backpressure
    configure(MODE_HISTOGRAM, 100, 6);
    wait_seeded();
    set_ready(READY_RANDOM);
    acquire(100);
    set_ready(READY_BURSTS);
    acquire(100);
    set_ready(READY_ALWAYS);
    enable_for(100);
    wait_gate_frame();
    frame = acq_frame;
    fork
      stop_frames();
      begin
        while (frames[frame].records < 100) step(1);
        set_ready(READY_LOW);
        filler_inputs = 1'b0;
        step(10000);
        filler_inputs = 1'b1;
        set_ready(READY_ALWAYS);
      end
    join

    // R5 and S2: event mode with multi-hit snapshots while the link stalls
    traffic(0.03, CODE_UNIFORM);
    configure(MODE_EVENT, 250, 8);
    set_ready(READY_RANDOM);
    enable_for(250);
    while (frames[acq_frame].first_cycle < 0) step(1);
    step(1500);
    set_ready(READY_LOW);
    filler_inputs = 1'b0;
    step(10000);
    filler_inputs = 1'b1;
    set_ready(READY_BURSTS);
    stop_frames();
    set_ready(READY_ALWAYS);
    check_counters_exact();
    case_pass("R5");
    case_pass("S2");
  endtask

  task automatic set_hot(int index, int column, int row, int bin_count, int bin0, int bin1, int bin2, int bin3);
    hot_column[index] = column;
    hot_row[index] = row;
    hot_bin_count[index] = bin_count;
    hot_bins[index][0] = bin0;
    hot_bins[index][1] = bin1;
    hot_bins[index][2] = bin2;
    hot_bins[index][3] = bin3;
  endtask

  task automatic place_pixel(int pixel, int period, int bin);
    int column;
    int row;
    column = pixel % COLUMNS;
    row = pixel / COLUMNS;
    place_snapshot(column, period, 32'd1 << row, 320'(bin * 64 + random_below(STREAM_SEQUENCE, 64)) << (row * 10), 0);
  endtask

  task automatic test_histogram();
    int pixels [4] = '{1023, 1022, 0, 1};
    int start;
    longint clamped;
    cycle_limit = 90000;
    power_on();

    // R7: the same pixel and word in consecutive periods
    traffic(1.0 / 1024.0, CODE_DECAY);
    set_hot(0, 9, 4, 1, 3, 0, 0, 0);
    set_hot(1, 10, 4, 4, 1, 5, 9, 13);
    set_hot(2, 10, 7, 2, 2, 2, 6, 6);
    set_hot(3, 11, 0, 3, 0, 4, 8, 0);
    hot_count = 4;
    configure(MODE_HISTOGRAM, 200, 7);
    wait_seeded();
    acquire(200);

    // R8: last event of frame N and first of frame N+1 on the same word, then
    // R14: last events of frame N+1 on pixels 0 and 1
    traffic(0.0, CODE_UNIFORM);
    configure(MODE_HISTOGRAM, 40, 8);
    enable_for(80);
    while (frames[acq_frame].first_cycle < 0) step(1);
    start = frames[acq_frame].start;
    foreach (pixels[index]) begin
      place_pixel(pixels[index], start + 38, 5);
      place_pixel(pixels[index], start + 39, 5);
    end
    foreach (pixels[index]) begin
      place_pixel(pixels[index], start + 40, 5);
      place_pixel(pixels[index], start + 41, 9);
    end
    for (int period = start + 70; period < start + 79; period++) begin
      place_pixel(0, period, 2);
      place_pixel(1, period, 2);
    end
    place_pixel(0, start + 79, 6);
    place_pixel(1, start + 79, 2);
    stop_frames();
    case_pass("R8");
    case_pass("R14");

    // R7: one pixel hit in more than 65,535 periods
    traffic(0.0, CODE_UNIFORM);
    set_hot(0, 5, 3, 1, 2, 0, 0, 0);
    set_hot(1, 6, 3, 2, 0, 4, 0, 0);
    hot_count = 2;
    configure(MODE_HISTOGRAM, 65600, 8);
    clamped = total_high[COUNT_SATURATED];
    filler_inputs = 1'b0;
    acquire(65600);
    filler_inputs = 1'b1;
    clamped = total_high[COUNT_SATURATED] - clamped;
    $display("saturation: %0d increments clamped at 65,535", clamped);
    if (clamped < 60) fail("bench: the saturation case clamped too few increments");
    check_counters_exact();
    expect_counter(ADDR_SATURATED, total_high[COUNT_SATURATED] - base_max[COUNT_SATURATED], "SATURATED");
    case_pass("R7");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int frame;
    longint previous;
    cycle_limit = 70000;
    traffic(0.0, CODE_UNIFORM);
    power_on();

    // Reset values and status during the clear pass
    expect_status(6'b010000, 6'b111111, "during the clear pass");
    read_all_registers();
    for (int address = 8'h14; address < 256; address += 23) register_read(8'(address), value);
    step(600);
    expect_status(6'b100000, 6'b111111, "after seeding");

    // Writes to read-only and unmapped addresses are ignored
    for (int address = 0; address <= 8'h13; address++)
      if (address != ADDR_CONTROL && address != ADDR_FRAME_LENGTH && address != ADDR_BIN_BOUNDARY && address != ADDR_COUNTER_CLEAR)
        register_write(8'(address), 32'hFFFF_FFFF - 32'(address));
    register_write(8'h81, 32'h1234_5678);
    read_all_registers();

    // Field widths on read-back
    register_write(ADDR_FRAME_LENGTH, 32'hFFFF_FFFF);
    register_write(ADDR_BIN_BOUNDARY, 32'hFFFF_FFFF);
    register_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    read_all_registers();
    register_write(ADDR_CONTROL, 32'd0);
    read_all_registers();

    // R15: settings take effect at the next frame start
    traffic(4.0 / 1024.0, CODE_UNIFORM);
    configure(MODE_HISTOGRAM, 150, 8);
    enable_for(150 + 90 + 90 + 90);
    while (frames[acq_frame].first_cycle < 0 || frames[acq_frame].finish - lowest_next() < 100) step(1);
    while (frames[acq_frame].taken < 64) step(1);
    register_write(ADDR_BIN_BOUNDARY, 3);
    register_write(ADDR_FRAME_LENGTH, 90);
    expect_status(6'b100101, 6'b101111, "while acquiring");
    frame = acq_frame;
    while (frames[frame].records < 200) step(1);
    expect_status(6'b101001, 6'b101111, "during readout");
    register_write(ADDR_BIN_BOUNDARY, 12);
    while (acq_frame == frame || frames[acq_frame].taken == 0) step(1);
    if (frames[frame].boundary != 8 || frames[acq_frame].boundary != 12 || frames[acq_frame].length != 90)
      fail("bench: the second frame did not take the settings written before it");
    frame = acq_frame;
    while (frames[frame].records < 300) step(1);
    register_write(ADDR_BIN_BOUNDARY, 20);
    while (acq_frame == frame || frames[acq_frame].taken == 0) step(1);
    register_write(ADDR_CONTROL, {30'd0, MODE_EVENT, 1'b1});
    stop_frames();
    if (frames[frames.size()-1].mode != MODE_EVENT || frames[frames.size()-2].mode != MODE_HISTOGRAM
        || frames[frames.size()-2].boundary != 16 || frames[frames.size()-1].boundary != 16)
      fail("bench: the shadowed settings were not applied in order");
    check_counters_exact();

    // R15: enable cleared and set again during a histogram frame
    traffic(6.0 / 1024.0, CODE_DECAY);
    configure(MODE_HISTOGRAM, 400, 8);
    register_write(ADDR_CONTROL, {30'd0, MODE_HISTOGRAM, 1'b1});
    while (acq_frame < 0 || frames[acq_frame].taken < 32 * 100) step(1);
    frame = acq_frame;
    register_write(ADDR_CONTROL, {30'd0, MODE_HISTOGRAM, 1'b0});
    register_write(ADDR_CONTROL, {30'd0, MODE_HISTOGRAM, 1'b1});
    while (frames[frame].records == 0) step(1);
    $display("frame cut by enable: periods %0d to %0d of %0d", frames[frame].start, frames[frame].finish - 1, frames[frame].start + 399);
    wait_closed(frame, 5000);
    if (acq_frame == frame) fail("no frame followed the frame whose enable was cleared and set again");
    gate_period = frames[acq_frame].finish - 1;
    stop_frames();
    case_pass("R15");

    // S5: enable cleared while columns are spread over the admission span
    traffic(0.01, CODE_UNIFORM);
    column_weight[12] = 40.0;
    configure(MODE_EVENT, 2000, 8);
    register_write(ADDR_CONTROL, {30'd0, MODE_EVENT, 1'b1});
    while (acq_frame < 0 || frames[acq_frame].first_cycle < 0 || cycle < frames[acq_frame].first_cycle + 300) step(1);
    frame = acq_frame;
    $display("columns at periods %0d to %0d when enable is cleared", lowest_next(), highest_next());
    if (highest_next() - lowest_next() < 8) fail("bench: the columns are not spread before enable is cleared");
    register_write(ADDR_CONTROL, {30'd0, MODE_EVENT, 1'b0});
    wait_closed(frame, 20000);
    $display("frame ended at period %0d, bounds %0d to %0d", frames[frame].finish, frames[frame].end_low, frames[frame].end_high);
    check_counters_exact();
    case_pass("S5");

    // R9: the event counter read under sustained traffic
    traffic(3.2 / 1024.0, CODE_DECAY);
    configure(MODE_EVENT, 3000, 8);
    enable_for(3000);
    while (frames[acq_frame].first_cycle < 0) step(1);
    previous = 0;
    for (int read = 0; read < 16; read++) begin
      register_read(ADDR_EVENTS, value);
      if (read > 0 && longint'(value) <= previous) fail($sformatf("EVENTS did not rise under traffic: %0d then %0d", previous, value));
      previous = longint'(value);
      step(random_below(STREAM_SEQUENCE, 50));
    end
    // The clear acts once, before the acknowledge, even with the request held high long after it
    ack_hold = 24;
    register_write(ADDR_COUNTER_CLEAR, 1);
    ack_hold = 0;
    for (int read = 0; read < 4; read++) register_read(ADDR_EVENTS, value);
    stop_frames();
    check_counters_exact();
    case_pass("R9");

    // Counter clear
    register_write(ADDR_COUNTER_CLEAR, 0);
    check_counters_exact();
    register_write(ADDR_COUNTER_CLEAR, 32'hFFFF_FFFF);
    expect_counter(ADDR_EVENTS, 0, "EVENTS after clear");
    expect_counter(ADDR_FRAMES, 0, "FRAMES after clear");
    expect_counter(ADDR_LINK_STALLS, 0, "LINK_STALLS after clear");
    expect_counter(ADDR_COUNTER_CLEAR, 0, "COUNTER_CLEAR");
    read_all_registers();
    expect_status(6'b100010, 6'b111111, "when idle in event mode");
  endtask

  // R13, R17, R18 and S3: each reset at its minimum length in each cycle of a transfer
  task automatic reset_sweep(int kind);
    logic [31:0] value;
    bit aborted;
    bit write;
    logic [31:0] previous_boundary;
    for (int delay = 0; delay < 44; delay++) begin
      write = delay[0];
      if (shadow_length == 1000) register_write(ADDR_FRAME_LENGTH, 32'(1200 + delay));
      previous_boundary = setting_value(ADDR_BIN_BOUNDARY);
      aborted = 1'b0;
      fork
        register_access(write, write ? ADDR_BIN_BOUNDARY : ADDR_FRAME_LENGTH, 32'(5 + delay % 7), value, aborted);
        begin
          wait (reg_req);
          repeat (delay) @(posedge clk);
          pulse_reset(kind != 1, kind != 0);
        end
      join
      if (aborted) begin
        if (write) begin
          ambiguous_addr = int'(ADDR_BIN_BOUNDARY);
          ambiguous_value = (kind == 2) ? 32'd8 : previous_boundary;
        end
        if (write) read_settings();
        register_access(write, write ? ADDR_BIN_BOUNDARY : ADDR_FRAME_LENGTH, 32'(5 + delay % 7), value, aborted);
        if (aborted) fail("bench: the repeated transfer was cut");
      end
      if (write) read_settings();
      else register_read(ADDR_FRAME_LENGTH, value);
    end
    read_all_registers();
  endtask

  task automatic test_resets();
    int frame;
    logic [31:0] value;
    cycle_limit = 80000;
    traffic(2.0 / 1024.0, CODE_UNIFORM);
    power_on();
    for (int kind = 0; kind < 3; kind++) reset_sweep(kind);
    case_pass("R13");
    case_pass("R18");
    case_pass("S3");

    // R12 and S1: rst_n in mid-traffic with a front-end that keeps its snapshots and tags
    front_end_resets = 1'b0;
    for (int round = 0; round < 3; round++) begin
      traffic(3.0 / 1024.0, CODE_UNIFORM);
      for (int column = 0; column < COLUMNS; column++) fe_tag[column] = fe_tag[column] + 4'(random_below(STREAM_SEQUENCE, 3) == 0 ? column : 0);
      wait_seeded();
      configure(round[0] ? MODE_HISTOGRAM : MODE_EVENT, 200, 8);
      register_write(ADDR_CONTROL, {30'd0, shadow_mode, 1'b1});
      step(200 + random_below(STREAM_SEQUENCE, 600));
      if (round == 1) begin
        fe_tag[5] = fe_tag[5] + 4'd1;
        fe_tag[20] = fe_tag[20] - 4'd1;
        step(100);
      end
      pulse_reset(1'b1, round == 2);
      expect_status(6'b010000, 6'b111111, "right after rst_n");
      wait_seeded();
      configure(MODE_EVENT, 150, 8);
      acquire(300);
      check_counters_exact();
      $display("tag errors after round %0d: %0d", round, total_high[COUNT_TAG] - base_max[COUNT_TAG]);
    end
    if (total_high[COUNT_TAG] - base_max[COUNT_TAG] == 0) fail("bench: the unaligned front-end produced no tag error");
    front_end_resets = 1'b1;
    case_pass("R12");
    case_pass("S1");

    // R17: reg_rst_n alone in mid-traffic leaves acquisition running
    configure(MODE_EVENT, 600, 8);
    enable_for(600);
    while (frames[acq_frame].first_cycle < 0) step(1);
    step(150);
    pulse_reset(1'b0, 1'b1);
    register_read(ADDR_CONTROL, value);
    stop_frames();
    check_counters_exact();

    // R17: functional use after scan_mode falls
    while (reg_busy) step(1);
    core_judge = 1'b0;
    reg_judge = 1'b0;
    @(posedge clk);
    #(1.0);
    scan_mode = 1'b1;
    repeat (64) begin
      @(posedge clk);
      #(1.0);
      scan_en = random_word(STREAM_SEQUENCE) % 4 != 0;
      scan_in = 9'(random_word(STREAM_SEQUENCE));
    end
    @(posedge clk);
    #(1.0);
    scan_en = 1'b0;
    scan_in = '0;
    scan_mode = 1'b0;
    fork
      pulse_reset(1'b1, 1'b1);
      begin
        #(1.0);
        wait (!rst_n);
        core_judge = 1'b1;
        reg_judge = 1'b1;
        reg_ack_previous = 1'b0;
      end
    join
    read_all_registers();
    wait_seeded();
    configure(MODE_HISTOGRAM, 120, 5);
    acquire(120);
    check_counters_exact();
    case_pass("R17");
  endtask

  task automatic test_codes();
    int rotating_loads [3] = '{3, 12, 48};
    int rotating_periods [3] = '{2400, 1000, 280};
    int rotating_margins [3] = '{48, 48, 12};
    real rate;
    int window;
    logic [31:0] value;
    longint stalls;
    int start;
    cycle_limit = 46000;
    power_on();

    // R16: single-bin and short-lifetime codes under the sustained load
    traffic(3.2 / 1024.0, CODE_BIN);
    fixed_bin = 5;
    configure(MODE_HISTOGRAM, 3000, 8);
    wait_seeded();
    enable_for(3000);
    root_rate_window(48, rate, window);
    $display("single-bin rate %0.4f over %0d cycles", rate, window);
    if (rate < 2.0) fail($sformatf("single-bin codes sustain only %0.4f events per cycle", rate));
    stop_frames();
    traffic(3.2 / 1024.0, CODE_DECAY);
    decay_tau = 12.0;
    code_offset = 0;
    configure(MODE_HISTOGRAM, 3000, 1);
    enable_for(3000);
    root_rate_window(48, rate, window);
    $display("short-lifetime rate %0.4f over %0d cycles", rate, window);
    if (rate < 2.0) fail($sformatf("short-lifetime codes sustain only %0.4f events per cycle", rate));
    stop_frames();

    // R3: each period's hits in one tree, 3, 12 and 48 per period on average
    foreach (rotating_loads[load]) begin
      traffic(real'(rotating_loads[load]) / 256.0, CODE_DECAY);
      rotating_trees = 1'b1;
      decay_tau = 150.0;
      code_offset = 40;
      configure(MODE_HISTOGRAM, rotating_periods[load], 8);
      enable_for(rotating_periods[load]);
      root_rate_window(rotating_margins[load], rate, window);
      $display("rotating trees, %0d per period: rate %0.4f over %0d cycles", rotating_loads[load], rate, window);
      if (rate < 2.0) fail($sformatf("hits in one tree per period sustain only %0.4f events per cycle", rate));
      stop_frames();
    end
    check_counters_exact();
    case_pass("R3");
    case_pass("R16");

    // R7: every event on one bank, different words, so the queue fills and the root must wait
    traffic(0.25 / 32.0, CODE_BIN);
    fixed_bin = 6;
    configure(MODE_HISTOGRAM, 8 * 40, 8);
    register_read(ADDR_BANK_STALLS, value);
    stalls = longint'(value);
    enable_for(8 * 40);
    while (frames[acq_frame].first_cycle < 0) step(1);
    start = frames[acq_frame].start;
    while (lowest_next() < start + 8 * 40 - 1) begin
      bank_target = (lowest_next() - start) / 40;
      if (bank_target > 7) bank_target = 7;
      step(1);
    end
    stop_frames();
    check_counters_exact();
    register_read(ADDR_BANK_STALLS, value);
    $display("one bank at a time: %0d stall cycles", longint'(value) - stalls);
    if (longint'(value) <= stalls) fail("BANK_STALLS did not count while every event went to one bank");

    // R7: one pixel hit in every period, on each bank in turn, is coalesced at one update per cycle
    traffic(0.0, CODE_BIN);
    configure(MODE_HISTOGRAM, 8 * 60, 8);
    register_read(ADDR_BANK_STALLS, value);
    stalls = longint'(value);
    enable_for(8 * 60);
    while (frames[acq_frame].first_cycle < 0) step(1);
    start = frames[acq_frame].start;
    hot_count = 1;
    for (int bank = 0; bank < 8; bank++) begin
      set_hot(0, bank / 4, 0, 1, bank % 4 + 4 * (bank % 3), 0, 0, 0);
      while (lowest_next() < start + 60 * bank + 20) step(1);
      require_full_accept = 1'b1;
      while (lowest_next() < start + 60 * bank + 50) step(1);
      require_full_accept = 1'b0;
    end
    stop_frames();
    check_counters_exact();
    expect_counter(ADDR_BANK_STALLS, stalls, "BANK_STALLS after one hot word per bank");
    case_pass("R7");
  endtask

  // MIXED TRAFFIC
  bit background_on = 1'b0;

  task automatic background_registers();
    logic [7:0] addresses [16] = '{ADDR_ID, ADDR_CONTROL, ADDR_FRAME_LENGTH, ADDR_BIN_BOUNDARY, ADDR_STATUS, ADDR_COUNTER_CLEAR,
                                   ADDR_EVENTS, ADDR_FRAMES, ADDR_BANK_STALLS, ADDR_LINK_STALLS, ADDR_SATURATED, ADDR_TAG_ERRORS,
                                   ADDR_FRAME_PHOTONS, ADDR_MOMENT_LOW, ADDR_MOMENT_HIGH, 8'h06};
    logic [7:0] address;
    logic [31:0] value;
    bit aborted;
    while (background_on) begin
      address = (random_below(STREAM_REGISTER, 8) == 0) ? 8'(random_word(STREAM_REGISTER)) : addresses[random_below(STREAM_REGISTER, 16)];
      if (random_below(STREAM_REGISTER, 6) == 0 && address != ADDR_CONTROL && address != ADDR_FRAME_LENGTH
          && address != ADDR_BIN_BOUNDARY && address != ADDR_COUNTER_CLEAR)
        register_access(1'b1, address, random_word(STREAM_REGISTER), value, aborted);
      else
        register_access(1'b0, address, 32'd0, value, aborted);
      repeat (random_below(STREAM_REGISTER, 12)) @(posedge reg_clk);
    end
  endtask

  function automatic bit settings_write_safe();
    frame_record record;
    if (acq_frame < 0) return 1'b1;
    record = frames[acq_frame];
    if (record.mode == MODE_HISTOGRAM && record.complete && record.records < 700) return 1'b1;
    if (record.end_known && !record.complete && record.taken > 0 && seeded && record.finish - lowest_next() > 80) return 1'b1;
    return 1'b0;
  endfunction

  task automatic test_mixed();
    bit mode;
    int length;
    int frame_count;
    int choice;
    int frame;
    int guard;
    cycle_limit = 40000;
    power_on();
    traffic(0.0, CODE_UNIFORM);
    wait_seeded();
    background_on = 1'b1;
    fork
      background_registers();
    join_none
    while (cycle < 12000) begin
      mode = random_below(STREAM_SEQUENCE, 3) != 0;
      length = (mode == MODE_EVENT) ? random_below(STREAM_SEQUENCE, 120) : 20 + random_below(STREAM_SEQUENCE, 300);
      frame_count = (mode == MODE_EVENT) ? 1 + random_below(STREAM_SEQUENCE, 4) : 1 + random_below(STREAM_SEQUENCE, 2);
      traffic(real'(random_below(STREAM_SEQUENCE, 5) * random_below(STREAM_SEQUENCE, 5)) / 1024.0, random_below(STREAM_SEQUENCE, 3));
      decay_tau = 10.0 + real'(random_below(STREAM_SEQUENCE, 300));
      fixed_bin = random_below(STREAM_SEQUENCE, 16);
      if (random_below(STREAM_SEQUENCE, 3) == 0) begin
        for (int column = 0; column < COLUMNS; column++) column_weight[column] = real'(random_below(STREAM_SEQUENCE, 4));
        column_weight[random_below(STREAM_SEQUENCE, COLUMNS)] = 20.0;
      end
      set_ready(random_below(STREAM_SEQUENCE, 4) == 0 ? READY_ALWAYS : random_below(STREAM_SEQUENCE, 3));
      ready_low_probability = 0.1 * real'(1 + random_below(STREAM_SEQUENCE, 7));
      configure(mode, length, random_below(STREAM_SEQUENCE, 32));
      choice = random_below(STREAM_SEQUENCE, 8);
      enable_for(((length == 0) ? 1 : length) * frame_count < 2 ? 2 : ((length == 0) ? 1 : length) * frame_count);

      // Episode actions while acquiring
      step(random_below(STREAM_SEQUENCE, 300));
      if (choice == 0) begin
        guard = 0;
        while (!settings_write_safe() && guard < 2000) begin
          step(1);
          guard++;
        end
        if (settings_write_safe()) register_write(ADDR_BIN_BOUNDARY, 32'(random_below(STREAM_SEQUENCE, 32)));
        stop_frames();
      end else if (choice == 1 && acq_frame >= 0 && settings_write_safe()) begin
        frame = acq_frame;
        register_write(ADDR_CONTROL, {30'd0, shadow_mode, 1'b0});
        gate_period = -1;
        wait_closed(frame, 60000);
      end else if (choice == 2) begin
        front_end_resets = random_below(STREAM_SEQUENCE, 2);
        pulse_reset(1'b1, random_below(STREAM_SEQUENCE, 4) == 0);
        front_end_resets = 1'b1;
        wait_seeded();
      end else if (choice == 3) begin
        pulse_reset(1'b0, 1'b1);
        stop_frames();
      end else begin
        stop_frames();
      end
      set_ready(READY_ALWAYS);
    end
    background_on = 1'b0;
    check_counters_exact();
  endtask

  function automatic void print_summary();
    int event_frames;
    int histogram_frames;
    int aborted_frames;
    event_frames = 0;
    histogram_frames = 0;
    aborted_frames = 0;
    foreach (frames[index])
      if (frames[index].aborted) aborted_frames++;
      else if (frames[index].closed && frames[index].mode == MODE_EVENT) event_frames++;
      else if (frames[index].closed) histogram_frames++;
    $display("summary: %0d event frames, %0d histogram frames, %0d frames cut by rst_n, %0d events granted, %0d on the link, %0d core resets, %0d cycles",
             event_frames, histogram_frames, aborted_frames, total_high[COUNT_EVENTS], link_events_total, reset_epoch - 1, cycle);
  endfunction

  // MAIN
  initial begin : main
    int unsigned hash;
    int phase_ps;
    longint period_ps;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.0;
    hash = 32'd2166136261;
    for (int index = 0; index < test_name.len(); index++) hash = (hash ^ 32'(test_name[index])) * 32'd16777619;
    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
    hash = hash ^ (run_seed * 32'd2654435761);
    for (int stream = 0; stream < 5; stream++) random_state[stream] = {hash, 32'(stream) ^ 32'h9E37_79B9} | 64'd1;
    for (int stream = 0; stream < 5; stream++) repeat (8) void'(random_word(stream));
    if (period_ns < 4.0 || period_ns > 100.0) fail("the run needs +period_ns");

    // clk edges fall on multiples of 5 ps and reg_clk edges never do, so the domains never share a time slot
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    phase_ps = 1000 + 5 * int'(hash % 7600) + 2;
    reg_phase_ns = real'(phase_ps) / 1000.0;
    $display("test %s seed %0d, clk %0.3f ns, reg_clk phase %0.3f ns", test_name, run_seed, period_ns, reg_phase_ns);

    set_uniform_weights();
    for (int column = 0; column < COLUMNS; column++) begin
      fe_tag[column] = 4'd0;
      presenting[column] = 1'b0;
      next_period[column] = 0;
      code_due[column] = 1'b0;
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      total_low[counter] = 0;
      total_high[counter] = 0;
    end

    fork
      run_clock();
      run_reg_clock();
      run_core();
      run_reg_monitor();
      run_register_server();
    join_none

    case (test_name)
      "workload": test_workload();
      "events": test_events();
      "latency": test_latency();
      "ordering": test_ordering();
      "backpressure": test_backpressure();
      "histogram": test_histogram();
      "registers": test_registers();
      "resets": test_resets();
      "codes": test_codes();
      "mixed": test_mixed();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    print_summary();
    $display("BENCH PASS");
    $finish;
  end

endmodule
