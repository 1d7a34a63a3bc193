// Address-event readout and TCSPC histogram engine of the 32x32 SPAD lifetime sensor.
module aer_top
  import aer_pkg::*;
#(
  parameter int MERGE_DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,

  // COLUMN PORT
  input  logic [COLUMNS-1:0] col_valid,
  output logic [COLUMNS-1:0] col_ready,
  input  logic [COLUMNS*ROWS-1:0] col_hits,
  input  logic [COLUMNS*TAG_W-1:0] col_tag,
  output logic [COLUMNS-1:0] col_grant_valid,
  output logic [COLUMNS*ROW_W-1:0] col_grant_row,
  input  logic [COLUMNS*CODE_W-1:0] col_code,

  // OUTPUT LINK
  output logic [LINK_W-1:0] link_data,
  output logic link_valid,
  output logic link_last,
  input  logic link_ready,

  // REGISTER PORT
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // TEST
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  localparam int COLUMN_DEPTH = 4;
  localparam int TREE_OUT_DEPTH = 12;
  localparam int QUEUE_DEPTH = 14;
  localparam int TREES = 4;
  localparam int TREE_COLUMNS = 8;

  // Chains are stitched after placement and drive these ports then
  assign scan_out = '0;

  // RESETS
  logic core_rst_n;
  logic reg_side_rst_n;

  aer_reset_sync u_core_reset (
    .clk(clk),
    .first_rst_n(rst_n),
    .second_rst_n(1'b1),
    .scan_mode(scan_mode),
    .sync_rst_n(core_rst_n)
  );

  // The register side also clears on the core reset, so no acknowledge rises during rst_n
  aer_reset_sync u_reg_reset (
    .clk(reg_clk),
    .first_rst_n(reg_rst_n),
    .second_rst_n(rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(reg_side_rst_n)
  );

  // REGISTER INTERFACE
  logic access_valid;
  logic access_write;
  logic [7:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  aer_reg_if u_reg_if (
    .reg_clk(reg_clk),
    .reg_side_rst_n(reg_side_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  // SETTINGS, STATUS AND COUNTERS
  logic setting_enable;
  logic setting_mode;
  logic [FRAME_LENGTH_W-1:0] setting_frame_length;
  logic [4:0] setting_bin_boundary;
  logic enable_cleared;
  logic [7:0] status;
  logic [1:0] count_events;
  logic count_bank_stall;
  logic count_link_stall;
  logic [5:0] count_saturated;
  logic [5:0] count_tag_errors;
  logic count_frame;
  logic totals_valid;
  logic [TOTAL_PHOTONS_W-1:0] total_photons;
  logic [TOTAL_MOMENT_W-1:0] total_moment;

  aer_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .setting_enable(setting_enable),
    .setting_mode(setting_mode),
    .setting_frame_length(setting_frame_length),
    .setting_bin_boundary(setting_bin_boundary),
    .enable_cleared(enable_cleared),
    .status(status),
    .count_events(count_events),
    .count_bank_stall(count_bank_stall),
    .count_link_stall(count_link_stall),
    .count_saturated(count_saturated),
    .count_tag_errors(count_tag_errors),
    .count_frame(count_frame),
    .totals_valid(totals_valid),
    .total_photons(total_photons),
    .total_moment(total_moment)
  );

  // FRAME CONTROL
  logic active_mode;
  logic [4:0] active_bin_boundary;
  logic seed_valid;
  logic [PERIOD_W-1:0] seed_period;
  logic [PERIOD_W-1:0] admit_base;
  logic [SPAN_W-1:0] admit_span;
  logic [PERIOD_W-1:0] root_watermark;
  logic marker_request;
  logic marker_done;
  logic readout_start;
  logic readout_done;
  logic clear_pass_done;
  logic histogram_idle;
  logic spine_empty;

  aer_frame_control u_frame_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .setting_enable(setting_enable),
    .setting_mode(setting_mode),
    .setting_frame_length(setting_frame_length),
    .setting_bin_boundary(setting_bin_boundary),
    .enable_cleared(enable_cleared),
    .col_valid(col_valid),
    .first_tag(col_tag[TAG_W-1:0]),
    .clear_pass_done(clear_pass_done),
    .root_watermark(root_watermark),
    .spine_empty(spine_empty),
    .histogram_idle(histogram_idle),
    .readout_done(readout_done),
    .marker_done(marker_done),
    .active_mode(active_mode),
    .active_bin_boundary(active_bin_boundary),
    .seed_valid(seed_valid),
    .seed_period(seed_period),
    .admit_base(admit_base),
    .admit_span(admit_span),
    .marker_request(marker_request),
    .readout_start(readout_start),
    .frame_done(count_frame),
    .status(status)
  );

  // COLUMN ARBITERS
  logic [COLUMNS-1:0] leaf_valid;
  event_t leaf_event [COLUMNS];
  logic [PERIOD_W-1:0] leaf_watermark [COLUMNS];
  logic [COLUMNS-1:0] leaf_pop;
  logic [COLUMNS-1:0] tag_error;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    aer_column_arbiter #(
      .COLUMN(c),
      .DEPTH(COLUMN_DEPTH)
    ) u_arbiter (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_enable(scan_en),
      .col_valid(col_valid[c]),
      .col_ready(col_ready[c]),
      .col_hits(col_hits[c*ROWS +: ROWS]),
      .col_tag(col_tag[c*TAG_W +: TAG_W]),
      .col_grant_valid(col_grant_valid[c]),
      .col_grant_row(col_grant_row[c*ROW_W +: ROW_W]),
      .col_code(col_code[c*CODE_W +: CODE_W]),
      .seed_valid(seed_valid),
      .seed_period(seed_period),
      .admit_base(admit_base),
      .admit_span(admit_span),
      .out_valid(leaf_valid[c]),
      .out_event(leaf_event[c]),
      .out_watermark(leaf_watermark[c]),
      .out_pop(leaf_pop[c]),
      .tag_error(tag_error[c])
    );
  end

  // MERGE TREES
  logic [1:0] tree_valid [TREES];
  event_t tree_event [TREES][2];
  logic [PERIOD_W-1:0] tree_watermark [TREES];
  logic [1:0] tree_pop [TREES];

  for (genvar t = 0; t < TREES; t++) begin : g_tree
    aer_merge_tree #(
      .NODE_DEPTH(MERGE_DEPTH),
      .OUT_DEPTH(TREE_OUT_DEPTH)
    ) u_tree (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_enable(scan_en),
      .leaf_valid(leaf_valid[t*TREE_COLUMNS +: TREE_COLUMNS]),
      .leaf_event(leaf_event[t*TREE_COLUMNS +: TREE_COLUMNS]),
      .leaf_watermark(leaf_watermark[t*TREE_COLUMNS +: TREE_COLUMNS]),
      .leaf_pop(leaf_pop[t*TREE_COLUMNS +: TREE_COLUMNS]),
      .out_valid(tree_valid[t]),
      .out_event(tree_event[t]),
      .out_watermark(tree_watermark[t]),
      .out_pop(tree_pop[t])
    );
  end

  // ROOT AND SPINE
  logic [1:0] spine_valid;
  event_t spine_event [2];
  logic [2:0] spine_bank [2];
  logic spine_last;
  logic emit_allowed;
  logic router_room;
  logic format_credit;
  logic root_stalled;

  assign emit_allowed = active_mode ? format_credit : router_room;
  assign count_bank_stall = root_stalled & ~active_mode;

  aer_merge_root u_root (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .seed_valid(seed_valid),
    .seed_period(seed_period),
    .tree_valid(tree_valid),
    .tree_event(tree_event),
    .tree_watermark(tree_watermark),
    .tree_pop(tree_pop),
    .emit_allowed(emit_allowed),
    .marker_request(marker_request),
    .marker_done(marker_done),
    .spine_valid(spine_valid),
    .spine_event(spine_event),
    .spine_bank(spine_bank),
    .spine_last(spine_last),
    .spine_empty(spine_empty),
    .watermark(root_watermark),
    .accepted(count_events),
    .stalled(root_stalled)
  );

  // BANK ROUTER
  logic [BANKS-1:0] update_valid;
  update_t update [BANKS];
  logic [BANKS-1:0] update_pop;
  logic router_empty;

  aer_bank_router #(
    .DEPTH(QUEUE_DEPTH)
  ) u_router (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .take(~active_mode),
    .spine_valid(spine_valid),
    .spine_event(spine_event),
    .spine_bank(spine_bank),
    .room(router_room),
    .empty(router_empty),
    .update_valid(update_valid),
    .update(update),
    .update_pop(update_pop)
  );

  // BANK CHANNELS
  logic [1:0] readout_read;
  logic [1:0] readout_clear;
  logic [WORD_W-1:0] readout_word [2];
  logic readout_group;
  logic [RAM_DATA_W-1:0] channel_data [BANK_INDEXES];
  logic [BANK_INDEXES-1:0] channel_idle;
  logic [2:0] channel_saturated [BANK_INDEXES];

  for (genvar k = 0; k < BANK_INDEXES; k++) begin : g_channel
    aer_bank_channel u_channel (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_enable(scan_en),
      .scan_mode(scan_mode),
      .update_valid({update_valid[BANK_INDEXES + k], update_valid[k]}),
      .update('{update[k], update[BANK_INDEXES + k]}),
      .update_pop({update_pop[BANK_INDEXES + k], update_pop[k]}),
      .readout_read(readout_read),
      .readout_clear(readout_clear),
      .readout_word(readout_word),
      .readout_group(readout_group),
      .channel_data(channel_data[k]),
      .idle(channel_idle[k]),
      .saturated(channel_saturated[k])
    );
  end

  assign histogram_idle = router_empty & (&channel_idle);
  assign count_saturated = 6'(channel_saturated[0]) + 6'(channel_saturated[1]) + 6'(channel_saturated[2]) + 6'(channel_saturated[3]);

  // READOUT
  logic record_valid;
  logic [LINK_W-1:0] record_data;
  logic record_last;
  logic readout_take;

  aer_readout u_readout (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .start(readout_start),
    .bin_boundary(active_bin_boundary),
    .format_credit(format_credit),
    .format_take(readout_take),
    .readout_read(readout_read),
    .readout_clear(readout_clear),
    .readout_word(readout_word),
    .readout_group(readout_group),
    .channel_data(channel_data),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_last(record_last),
    .clear_pass_done(clear_pass_done),
    .done(readout_done),
    .totals_valid(totals_valid),
    .total_photons(total_photons),
    .total_moment(total_moment)
  );

  // FORMATTER AND LINK
  aer_formatter u_formatter (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .event_mode(active_mode),
    .spine_valid(spine_valid),
    .spine_event(spine_event),
    .spine_last(spine_last),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_last(record_last),
    .readout_take(readout_take),
    .credit(format_credit),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_last(link_last),
    .link_ready(link_ready),
    .link_stall(count_link_stall)
  );

  // TAG ERROR COUNT
  always_comb begin
    count_tag_errors = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      count_tag_errors = count_tag_errors + 6'(tag_error[c]);
    end
  end

endmodule
