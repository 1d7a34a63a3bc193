// Snapshot arbiter, grant loop and output buffer of one pixel column.
module aer_column_arbiter
  import aer_pkg::*;
#(
  parameter int COLUMN = 0,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // COLUMN PORT
  input  logic col_valid,
  output logic col_ready,
  input  logic [ROWS-1:0] col_hits,
  input  logic [TAG_W-1:0] col_tag,
  output logic col_grant_valid,
  output logic [ROW_W-1:0] col_grant_row,
  input  logic [CODE_W-1:0] col_code,

  // PERIOD CONTROL
  input  logic seed_valid,
  input  logic [PERIOD_W-1:0] seed_period,
  input  logic [PERIOD_W-1:0] admit_base,
  input  logic [SPAN_W-1:0] admit_span,

  // STREAM TO THE TREE
  output logic out_valid,
  output event_t out_event,
  output logic [PERIOD_W-1:0] out_watermark,
  input  logic out_pop,
  output logic tag_error
);

  localparam int SLICES = ROWS / 4;
  localparam int COMMITTED_W = $clog2(DEPTH + 3);

  typedef struct packed {
    logic [PERIOD_W-1:0] period;
    logic [ROW_W-1:0] row;
    logic [CODE_W-1:0] code;
  } entry_t;

  // Number of hits saturated at three, as a balanced tree to keep the col_hits path shallow
  function automatic logic [1:0] count_hits(input logic [ROWS-1:0] hits);
    logic [1:0] node [1:2*ROWS-1];
    logic [2:0] both;
    for (int r = 0; r < ROWS; r++) begin
      node[ROWS + r] = {1'b0, hits[r]};
    end
    for (int n = ROWS - 1; n >= 1; n--) begin
      both = 3'(node[2*n]) + 3'(node[2*n + 1]);
      node[n] = both[2] ? 2'd3 : both[1:0];
    end
    return node[1];
  endfunction

  // ADMISSION WINDOW
  logic [PERIOD_W-1:0] window_base;
  logic [SPAN_W-1:0] window_span;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_base <= '0;
      window_span <= '0;
    end else begin
      window_base <= admit_base;
      window_span <= admit_span;
    end
  end

  // GRANT SELECTION
  logic take;
  logic grant;
  logic grant_credit;
  logic [ROWS-1:0] pending;
  logic [ROWS-1:0] grantable;
  logic [ROWS-1:0] grantable_or;  // bit r set if any of rows 0..r is grantable
  logic [ROWS-1:0] lowest;
  logic [ROW_W-1:0] lowest_row;

  assign take = col_valid & col_ready;
  assign grantable = pending & {ROWS{grant_credit}};

  always_comb begin
    grantable_or = grantable;
    for (int level = 0; level < ROW_W; level++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (r[level]) begin
          grantable_or[r] = grantable_or[r] | grantable_or[((r >> (level + 1)) << (level + 1)) + (1 << level) - 1];
        end
      end
    end
    lowest = grantable & ~(grantable_or << 1);
    lowest_row = '0;
    for (int r = 0; r < ROWS; r++) begin
      lowest_row = lowest_row | (lowest[r] ? ROW_W'(r) : '0);
    end
  end

  assign grant = grantable_or[ROWS-1];

  // PENDING MASK
  // A snapshot is only taken once this cycle's grant empties the old mask, so col_hits replaces it whole.
  logic [ROWS-1:0] pending_next;
  logic [1:0] hits_count;
  logic [1:0] pending_count;
  logic kept_any;
  logic kept_several;
  logic left_any;
  logic left_several;
  logic pending_enable;

  assign pending_next = take ? col_hits : (pending & ~lowest);
  assign pending_enable = take | grant;

  // Hits left after this edge, counted beside the priority encoder: a grant removes exactly one
  assign hits_count = count_hits(col_hits);
  assign pending_count = count_hits(pending);
  assign kept_any = grant ? pending_count[1] : (pending_count != 2'd0);
  assign kept_several = grant ? (pending_count == 2'd3) : pending_count[1];
  assign left_any = take ? (hits_count != 2'd0) : kept_any;
  assign left_several = take ? hits_count[1] : kept_several;

  for (genvar s = 0; s < SLICES; s++) begin : g_pending
    logic gated_clk;
    logic [3:0] slice;

    aer_clock_gate u_gate (
      .clk(clk),
      .enable(pending_enable),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        slice <= '0;
      end else begin
        slice <= pending_next[4*s +: 4];
      end
    end

    assign pending[4*s +: 4] = slice;
  end

  // PERIOD NUMBERS
  logic seeded;
  logic [PERIOD_W-1:0] next_period;
  logic [PERIOD_W-1:0] next_period_next;
  logic [PERIOD_W-1:0] snapshot_period;
  logic [PERIOD_W-1:0] snapshot_period_next;

  always_comb begin
    if (seed_valid) begin
      next_period_next = seed_period;
    end else if (take) begin
      next_period_next = next_period + 1'b1;
    end else begin
      next_period_next = next_period;
    end
    snapshot_period_next = take ? next_period : snapshot_period;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seeded <= 1'b0;
      next_period <= '0;
      snapshot_period <= '0;
      tag_error <= 1'b0;
    end else begin
      seeded <= seeded | seed_valid;
      next_period <= next_period_next;
      snapshot_period <= snapshot_period_next;
      tag_error <= take & (col_tag != next_period[TAG_W-1:0]);
    end
  end

  // GRANTS IN FLIGHT
  typedef struct packed {
    logic [ROW_W-1:0] row;
    logic [PERIOD_W-1:0] period;
  } grant_t;

  localparam int GRANT_W = $bits(grant_t);
  localparam int GRANT_SLICES = GRANT_W / 5;

  logic flight_valid;
  grant_t granted;
  grant_t granted_next;
  grant_t flight;
  logic [ROW_W-1:0] flight_row;
  logic [PERIOD_W-1:0] flight_period;
  logic [PERIOD_W-1:0] grant_period;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_grant_valid <= 1'b0;
      flight_valid <= 1'b0;
    end else begin
      col_grant_valid <= grant;
      flight_valid <= col_grant_valid;
    end
  end

  // Row and period of a grant load only at the grant, and their flight copy only in the cycle after it.
  // The grant registers keep their hold, because scan_en opens every gate and the flight copy must
  // still match them when the shift stops.
  assign granted_next = grant ? {lowest_row, snapshot_period} : granted;

  for (genvar s = 0; s < GRANT_SLICES; s++) begin : g_grant
    localparam int LOW = s * GRANT_W / GRANT_SLICES;
    localparam int WIDTH = (s + 1) * GRANT_W / GRANT_SLICES - LOW;
    logic granted_clk;
    logic flight_clk;
    logic [WIDTH-1:0] granted_slice;
    logic [WIDTH-1:0] flight_slice;

    aer_clock_gate u_granted_gate (
      .clk(clk),
      .enable(grant),
      .test_enable(test_enable),
      .gated_clk(granted_clk)
    );

    always_ff @(posedge granted_clk or negedge rst_n) begin
      if (!rst_n) begin
        granted_slice <= '0;
      end else begin
        granted_slice <= granted_next[LOW +: WIDTH];
      end
    end

    aer_clock_gate u_flight_gate (
      .clk(clk),
      .enable(col_grant_valid),
      .test_enable(test_enable),
      .gated_clk(flight_clk)
    );

    always_ff @(posedge flight_clk or negedge rst_n) begin
      if (!rst_n) begin
        flight_slice <= '0;
      end else begin
        flight_slice <= granted[LOW +: WIDTH];
      end
    end

    assign granted[LOW +: WIDTH] = granted_slice;
    assign flight[LOW +: WIDTH] = flight_slice;
  end

  assign col_grant_row = granted.row;
  assign grant_period = granted.period;
  assign flight_row = flight.row;
  assign flight_period = flight.period;

  always_ff @(posedge clk) begin
    if (rst_n && !grant) begin
      assert (granted_next == granted) else $error("column %0d: grant changed with its gate off", COLUMN);
    end
    if (rst_n && !col_grant_valid) begin
      assert (flight == granted) else $error("column %0d: grant in flight changed with its gate off", COLUMN);
    end
  end

  // OUTPUT BUFFER
  // Entry 0 is the head, so the tree sees flop outputs. The code is written straight from the pins.
  // The parent decides the pop late in the cycle, so every next state is prepared for both
  // outcomes (index 1 with the pop) and the pop only selects.
  entry_t entry [DEPTH];
  entry_t entry_next [DEPTH];
  entry_t entry_option [2][DEPTH];
  entry_t kept [2][DEPTH];
  entry_t arriving;
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_valid_next;
  logic [DEPTH-1:0] valid_option [2];
  logic [DEPTH-1:0] kept_valid [2];
  logic [DEPTH-1:0] kept_below [2];
  logic [DEPTH-1:0] write_slot [2];
  logic pop;

  assign pop = out_pop & entry_valid[0];
  assign arriving = {flight_period, flight_row, col_code};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      kept[0][i] = entry[i];
    end
    for (int i = 0; i < DEPTH - 1; i++) begin
      kept[1][i] = entry[i + 1];
    end
    kept[1][DEPTH - 1] = entry[DEPTH - 1];
    kept_valid[0] = entry_valid;
    kept_valid[1] = entry_valid >> 1;
    for (int o = 0; o < 2; o++) begin
      kept_below[o] = DEPTH'({kept_valid[o], 1'b1});
      write_slot[o] = {DEPTH{flight_valid}} & ~kept_valid[o] & kept_below[o];
      for (int i = 0; i < DEPTH; i++) begin
        entry_option[o][i] = write_slot[o][i] ? arriving : kept[o][i];
      end
      valid_option[o] = kept_valid[o] | write_slot[o];
    end
    // An AND-OR select keeps the hold case from becoming a flop enable in front of the late pop
    for (int i = 0; i < DEPTH; i++) begin
      entry_next[i] = ({$bits(entry_t){pop}} & entry_option[1][i]) | ({$bits(entry_t){~pop}} & entry_option[0][i]);
    end
    entry_valid_next = pop ? valid_option[1] : valid_option[0];
  end

  // Valid bits and the head's period stay on the free-running clock, because they start the parent's pop choice
  logic [PERIOD_W-1:0] head_period;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head_period <= '0;
    end else begin
      entry_valid <= entry_valid_next;
      head_period <= entry_next[0].period;
    end
  end

  // Gated entry fields
  // An entry loads on a write, which needs the entry below it valid (any entry for the head), or when it
  // is valid and the buffer shifts. A shift also moves the free entries, but every free entry holds the
  // same value as the top one, so the gate may leave them as they are.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    localparam int FIELDS_W = (i == 0) ? ROW_W + CODE_W : $bits(entry_t);
    localparam int FIELD_SLICES = FIELDS_W / 5;
    logic enable;
    logic [FIELDS_W-1:0] fields;
    logic [FIELDS_W-1:0] fields_next;

    if (i == 0) begin : g_head
      assign enable = entry_valid[0] | flight_valid;
      assign fields_next = {entry_next[0].row, entry_next[0].code};
      assign entry[0] = {head_period, fields};
    end else begin : g_queued
      assign enable = entry_valid[i] | (flight_valid & entry_valid[i - 1]);
      assign fields_next = entry_next[i];
      assign entry[i] = fields;
    end

    for (genvar s = 0; s < FIELD_SLICES; s++) begin : g_slice
      localparam int LOW = s * FIELDS_W / FIELD_SLICES;
      localparam int WIDTH = (s + 1) * FIELDS_W / FIELD_SLICES - LOW;
      logic gated_clk;
      logic [WIDTH-1:0] slice;

      aer_clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(test_enable),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          slice <= '0;
        end else begin
          slice <= fields_next[LOW +: WIDTH];
        end
      end

      assign fields[LOW +: WIDTH] = slice;
    end

    always_ff @(posedge clk) begin
      if (rst_n && !enable) begin
        assert (fields_next == fields) else $error("column %0d: entry %0d changed with its gate off", COLUMN, i);
      end
    end
  end

  entry_t head;

  assign head = entry[0];
  assign out_valid = entry_valid[0];
  assign out_event = {head.period, head.row, COLUMN_W'(COLUMN), head.code};

  // CREDIT
  logic [COMMITTED_W-1:0] committed [2];  // entries plus grants in flight after this edge
  logic [1:0] credit_option;
  logic credit_next;

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      committed[o] = COMMITTED_W'(grant) + COMMITTED_W'(col_grant_valid);
      for (int i = 0; i < DEPTH; i++) begin
        committed[o] = committed[o] + COMMITTED_W'(valid_option[o][i]);
      end
      credit_option[o] = committed[o] < COMMITTED_W'(DEPTH);
    end
  end

  assign credit_next = pop ? credit_option[1] : credit_option[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_credit <= 1'b0;
    end else begin
      grant_credit <= credit_next;
    end
  end

  // LOOK-AHEAD READY
  // The mask left after this edge may hold one hit only if the next edge is sure to grant it.
  logic [PERIOD_W-1:0] offset;
  logic admit_next;
  logic [1:0] ready_option;
  logic ready_next;

  assign offset = next_period - window_base;

  always_comb begin
    if (take) begin
      admit_next = ({1'b0, offset} + 1'b1) < (PERIOD_W + 1)'(window_span);
    end else begin
      admit_next = offset < PERIOD_W'(window_span);
    end
  end

  assign ready_option[0] = seeded & ~left_several & (~left_any | credit_option[0]) & admit_next;
  assign ready_option[1] = seeded & ~left_several & (~left_any | credit_option[1]) & admit_next;
  assign ready_next = pop ? ready_option[1] : ready_option[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_ready <= 1'b0;
    end else begin
      col_ready <= ready_next;
    end
  end

  // WATERMARK
  logic [PERIOD_W-1:0] watermark_idle;
  logic [PERIOD_W-1:0] watermark_option [2];
  logic [PERIOD_W-1:0] watermark_next;

  always_comb begin
    if (col_grant_valid) begin
      watermark_idle = grant_period;
    end else if (grant) begin
      watermark_idle = snapshot_period;
    end else if (left_any) begin
      watermark_idle = snapshot_period_next;
    end else begin
      watermark_idle = next_period_next;
    end
    for (int o = 0; o < 2; o++) begin
      watermark_option[o] = valid_option[o][0] ? entry_option[o][0].period : watermark_idle;
    end
  end

  assign watermark_next = pop ? watermark_option[1] : watermark_option[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_watermark <= '0;
    end else begin
      out_watermark <= watermark_next;
    end
  end

endmodule
