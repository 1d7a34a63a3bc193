`timescale 1ns/1ps

module aer_formatter_wrap_tb;
  import aer_pkg::*;

  // SIZES
  localparam int NUMBER_W = 16;
  localparam int NUMBERED_RECORDS = 16;
  localparam int TAKE_LATENCY = 8;        // cycles from a readout take to its record, as in the readout
  localparam int EDGE_FRAMES = 4;         // frames at each end of a run and on each side of the wrap
  localparam int SHORT_RECORDS = 17;      // shortest frame that carries a whole number and one more record

  localparam int KIND_EVENT = 0;
  localparam int KIND_MARKER = 1;
  localparam int KIND_RECORD = 2;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic event_mode = 1'b1;
  logic [1:0] spine_valid = '0;
  event_t spine_event [2];
  logic spine_last = 1'b0;
  logic record_valid = 1'b0;
  logic [LINK_W-1:0] record_data = '0;
  logic record_last = 1'b0;
  logic readout_take = 1'b0;
  wire credit;
  wire [LINK_W-1:0] link_data;
  wire link_valid;
  wire link_last;
  logic link_ready = 1'b0;
  wire link_stall;

  aer_formatter dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .event_mode(event_mode),
    .spine_valid(spine_valid),
    .spine_event(spine_event),
    .spine_last(spine_last),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_last(record_last),
    .readout_take(readout_take),
    .credit(credit),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_last(link_last),
    .link_ready(link_ready),
    .link_stall(link_stall)
  );

  // RUN SETTINGS
  int frames = 65537;
  longint cycle = 0;
  longint cycle_limit;
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic void fail(string message);
    $display("WRAP FAIL %s (cycle %0d)", message, cycle);
    $fatal(1, "WRAP FAIL");
  endfunction

  // EXPECTED BEATS
  // Beats leave in push order, so one queue holds what each pushed beat must carry
  logic [LINK_W-1:0] sent_data [$];
  bit sent_last [$];
  int sent_kind [$];

  function automatic void note_push(logic [LINK_W-1:0] data, bit last, int kind);
    sent_data.push_back(data);
    sent_last.push_back(last);
    sent_kind.push_back(kind);
  endfunction

  // LINK MONITOR
  logic [NUMBER_W-1:0] expected_number = '0;
  logic [NUMBER_W-1:0] carried_number;
  int record_index = 0;
  longint markers_seen = 0;
  longint record_frames_seen = 0;

  function automatic void check_beat(logic [LINK_W-1:0] data, bit last);
    logic [LINK_W-1:0] expected;
    int kind;
    if (sent_data.size() == 0) fail($sformatf("beat 0x%016h left with nothing pushed", data));
    expected = sent_data.pop_front();
    kind = sent_kind.pop_front();
    if (last != sent_last.pop_front()) fail($sformatf("link_last is %0b on beat 0x%016h", last, data));

    // Event beats
    if (kind == KIND_EVENT) begin
      if (data != expected) fail($sformatf("event beat 0x%016h, expected 0x%016h", data, expected));
      return;
    end

    // End-of-frame beats
    if (kind == KIND_MARKER) begin
      if (data != LINK_W'(expected_number))
        fail($sformatf("frame number mismatch: end-of-frame beat %0d is 0x%016h, expected 0x%016h (number %0d)",
                       markers_seen, data, LINK_W'(expected_number), expected_number));
      expected_number++;
      markers_seen++;
      return;
    end

    // Records
    if (data[LINK_W-2:0] != expected[LINK_W-2:0])
      fail($sformatf("record %0d of histogram frame %0d carries 0x%016h in [62:0], expected 0x%016h",
                     record_index, record_frames_seen, data[LINK_W-2:0], expected[LINK_W-2:0]));
    if (record_index < NUMBERED_RECORDS) begin
      carried_number[record_index] = data[LINK_W-1];
    end else if (data[LINK_W-1]) begin
      fail($sformatf("frame number mismatch: record %0d of histogram frame %0d has bit 63 set", record_index, record_frames_seen));
    end
    if (record_index == NUMBERED_RECORDS - 1 && carried_number != expected_number)
      fail($sformatf("frame number mismatch: records 0 to 15 of histogram frame %0d carry %0d (0x%04h), expected %0d (0x%04h)",
                     record_frames_seen, carried_number, carried_number, expected_number, expected_number));
    record_index++;
    if (last) begin
      if (record_index < NUMBERED_RECORDS) fail($sformatf("histogram frame %0d ended after %0d records", record_frames_seen, record_index));
      record_index = 0;
      expected_number++;
      record_frames_seen++;
    end
  endfunction

  // Outputs come from flops, so the values read at one falling edge move or hold at the next rising
  // edge, with the link_ready driven beside them
  bit seen_valid = 1'b0;
  logic [LINK_W-1:0] seen_data;
  bit seen_last;

  function automatic void watch_link();
    if (!rst_n) begin
      if (link_valid) fail("link_valid is high while rst_n is asserted");
      seen_valid = 1'b0;
      return;
    end
    if (seen_valid && !link_ready && (!link_valid || link_data != seen_data || link_last != seen_last))
      fail($sformatf("beat 0x%016h changed to 0x%016h while link_ready was low", seen_data, link_data));
    if (seen_valid && link_ready) check_beat(seen_data, seen_last);
    seen_valid = link_valid;
    seen_data = link_data;
    seen_last = link_last;
  endfunction

  // SOURCES
  // The root's spine register: a beat planned on this cycle's credit is presented in the next
  bit ready_random = 1'b0;
  bit plan_valid = 1'b0;
  bit plan_second = 1'b0;
  bit plan_last = 1'b0;
  event_t plan_event [2];
  int events_due = 0;
  int markers_planned = 0;

  // The readout's pipeline: a record is read on credit and reaches the formatter TAKE_LATENCY cycles later
  bit pipe_valid [TAKE_LATENCY];
  bit pipe_last [TAKE_LATENCY];
  logic [LINK_W-1:0] pipe_data [TAKE_LATENCY];
  int record_frames_planned = 0;
  int records_left = 0;

  function automatic event_t random_event();
    event_t value;
    logic [31:0] word;
    word = random_word();
    value.period = word[5:0];
    value.row = word[10:6];
    value.column = word[15:11];
    value.code = word[25:16];
    return value;
  endfunction

  function automatic logic [24:0] event_field(event_t value);
    return {1'b1, value.period[3:0], value.column, value.row, value.code};
  endfunction

  function automatic bit near_edge(int frame);
    return frame < EDGE_FRAMES || frames - frame <= EDGE_FRAMES
           || (frame % (1 << NUMBER_W)) < EDGE_FRAMES || (frame % (1 << NUMBER_W)) >= (1 << NUMBER_W) - EDGE_FRAMES;
  endfunction

  function automatic void drive_spine();
    spine_valid = {plan_valid && plan_second, plan_valid};
    spine_event = plan_event;
    spine_last = plan_last;
    if (plan_valid) note_push({14'd0, plan_second ? event_field(plan_event[1]) : 25'd0, event_field(plan_event[0])}, 1'b0, KIND_EVENT);
    if (plan_last) note_push('0, 1'b1, KIND_MARKER);
    plan_valid = 1'b0;
    plan_second = 1'b0;
    plan_last = 1'b0;
    if (!credit || markers_planned == frames) return;

    // A frame of 0 to 3 event beats, then its marker, which never follows a marker directly
    if (events_due > 0) begin
      plan_valid = 1'b1;
      plan_second = random_word() % 2 == 0;
      plan_event[0] = random_event();
      plan_event[1] = random_event();
      events_due--;
    end else if (!spine_last) begin
      plan_last = 1'b1;
      markers_planned++;
      events_due = int'(random_word() % 4);
    end
  endfunction

  function automatic void drive_records();
    logic [LINK_W-1:0] data;
    record_valid = pipe_valid[TAKE_LATENCY-1];
    record_last = pipe_last[TAKE_LATENCY-1];
    record_data = pipe_data[TAKE_LATENCY-1];
    if (record_valid) note_push(record_data, record_last, KIND_RECORD);
    for (int stage = TAKE_LATENCY - 1; stage > 0; stage--) begin
      pipe_valid[stage] = pipe_valid[stage-1];
      pipe_last[stage] = pipe_last[stage-1];
      pipe_data[stage] = pipe_data[stage-1];
    end

    // The moment is below 2^23, so bit 63 of every record from the readout is zero
    if (records_left == 0 && record_frames_planned < frames) begin
      records_left = near_edge(record_frames_planned) ? PIXELS : SHORT_RECORDS + int'(random_word() % 8);
      record_frames_planned++;
    end
    readout_take = credit && records_left > 0;
    data = {1'b0, 31'(random_word()), random_word()};
    pipe_valid[0] = readout_take;
    pipe_last[0] = readout_take && records_left == 1;
    pipe_data[0] = readout_take ? data : '0;
    if (readout_take) records_left--;
  endfunction

  function automatic void clear_sources();
    plan_valid = 1'b0;
    plan_second = 1'b0;
    plan_last = 1'b0;
    events_due = 0;
    spine_valid = '0;
    spine_last = 1'b0;
    record_valid = 1'b0;
    record_last = 1'b0;
    readout_take = 1'b0;
    for (int stage = 0; stage < TAKE_LATENCY; stage++) begin
      pipe_valid[stage] = 1'b0;
      pipe_last[stage] = 1'b0;
      pipe_data[stage] = '0;
    end
  endfunction

  // CLOCK AND STEP
  always #5 clk = ~clk;

  task automatic step();
    @(negedge clk);
    cycle++;
    if (cycle > cycle_limit) fail("watchdog: the run did not finish");
    watch_link();
    link_ready = ready_random ? random_word() % 4 != 0 : 1'b1;
  endtask

  task automatic drain();
    while (sent_data.size() != 0 || seen_valid) step();
  endtask

  task automatic run_event_frames(int count);
    markers_planned = 0;
    frames = count;
    event_mode = 1'b1;
    while (markers_planned < count) begin
      step();
      ready_random = near_edge(markers_planned);
      drive_spine();
    end
    repeat (2) begin
      step();
      drive_spine();
    end
    drain();
  endtask

  // Frames near the ends and the wrap have all 1,024 records, the others only a few, to keep the run short
  task automatic run_record_frames(int count);
    record_frames_planned = 0;
    records_left = 0;
    frames = count;
    event_mode = 1'b0;
    while (record_frames_planned < count || records_left > 0) begin
      step();
      ready_random = near_edge(record_frames_planned - 1);
      drive_records();
    end
    repeat (TAKE_LATENCY + 1) begin
      step();
      drive_records();
    end
    drain();
    ready_random = 1'b0;
  endtask

  task automatic pulse_reset();
    @(negedge clk);
    rst_n = 1'b0;
    clear_sources();
    sent_data.delete();
    sent_last.delete();
    sent_kind.delete();
    expected_number = '0;
    record_index = 0;
    repeat (3) step();
    rst_n = 1'b1;
  endtask

  // MAIN
  initial begin : main
    int count;
    if ($value$plusargs("frames=%d", count)) frames = count;
    count = frames;
    cycle_limit = 4 * longint'(count) * (SHORT_RECORDS + 16) + 16 * 4 * EDGE_FRAMES * PIXELS + 100000;
    clear_sources();
    pulse_reset();

    // Event mode from reset, then histogram mode continuing the numbers
    run_event_frames(count);
    $display("event mode: %0d end-of-frame beats, last number %0d", markers_seen, expected_number - 1'b1);
    run_record_frames(count);
    $display("histogram mode: %0d frames, last number %0d", record_frames_seen, expected_number - 1'b1);
    if (markers_seen != count || record_frames_seen != count) fail("frames were lost");

    // Back to 0 after rst_n in either mode
    pulse_reset();
    run_event_frames(2);
    run_record_frames(1);
    pulse_reset();
    run_record_frames(1);
    run_event_frames(1);
    if (expected_number != 2) fail("the frames after the last reset were not all seen");

    $display("WRAP PASS %0d frames in each mode through the wrap, %0d cycles", count, cycle);
    $finish;
  end

endmodule
