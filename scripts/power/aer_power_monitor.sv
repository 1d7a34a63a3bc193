// Register group loads and candidate enables of aer_top, bound into the bench.
module aer_power_monitor;
  import aer_pkg::*;

  logic clk;

  assign clk = aer_tb.dut.clk;

  // COLUMN ARBITERS
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    for (genvar i = 0; i < 4; i++) begin : g_entry
      logic entry_enable;

      assign entry_enable = aer_tb.dut.g_column[c].u_arbiter.entry_valid[i] | aer_tb.dut.g_column[c].u_arbiter.flight_valid;

      aer_power_count #(.WIDTH(PERIOD_W)) u_period (
        .clk(clk), .value(aer_tb.dut.g_column[c].u_arbiter.entry[i].period), .enable(entry_enable),
        .needed(aer_tb.dut.g_column[c].u_arbiter.entry_valid_next[i]));
      aer_power_count #(.WIDTH(ROW_W)) u_row (
        .clk(clk), .value(aer_tb.dut.g_column[c].u_arbiter.entry[i].row), .enable(entry_enable),
        .needed(aer_tb.dut.g_column[c].u_arbiter.entry_valid_next[i]));
      aer_power_count #(.WIDTH(CODE_W)) u_code (
        .clk(clk), .value(aer_tb.dut.g_column[c].u_arbiter.entry[i].code), .enable(entry_enable),
        .needed(aer_tb.dut.g_column[c].u_arbiter.entry_valid_next[i]));
      aer_power_count #(.WIDTH(1)) u_valid (
        .clk(clk), .value(aer_tb.dut.g_column[c].u_arbiter.entry_valid[i]), .enable(entry_enable), .needed(1'b1));
    end

    aer_power_count #(.WIDTH(ROWS)) u_pending (
      .clk(clk), .value(aer_tb.dut.g_column[c].u_arbiter.pending),
      .enable(aer_tb.dut.g_column[c].u_arbiter.pending_enable), .needed(1'b1));
    aer_power_count #(.WIDTH(2 * PERIOD_W)) u_period_counters (
      .clk(clk),
      .value({aer_tb.dut.g_column[c].u_arbiter.next_period, aer_tb.dut.g_column[c].u_arbiter.snapshot_period}),
      .enable(aer_tb.dut.g_column[c].u_arbiter.take | aer_tb.dut.g_column[c].u_arbiter.seed_valid), .needed(1'b1));
    aer_power_count #(.WIDTH(ROW_W + PERIOD_W)) u_grant (
      .clk(clk),
      .value({aer_tb.dut.g_column[c].u_arbiter.col_grant_row, aer_tb.dut.g_column[c].u_arbiter.grant_period}),
      .enable(aer_tb.dut.g_column[c].u_arbiter.grant), .needed(1'b1));
    aer_power_count #(.WIDTH(ROW_W + PERIOD_W)) u_flight (
      .clk(clk),
      .value({aer_tb.dut.g_column[c].u_arbiter.flight_row, aer_tb.dut.g_column[c].u_arbiter.flight_period}),
      .enable(aer_tb.dut.g_column[c].u_arbiter.col_grant_valid), .needed(1'b1));
    aer_power_count #(.WIDTH(PERIOD_W)) u_watermark (
      .clk(clk), .value(aer_tb.dut.g_column[c].u_arbiter.out_watermark), .enable(1'b1), .needed(1'b1));
    aer_power_count #(.WIDTH(PERIOD_W + SPAN_W)) u_window (
      .clk(clk),
      .value({aer_tb.dut.g_column[c].u_arbiter.window_base, aer_tb.dut.g_column[c].u_arbiter.window_span}),
      .enable(1'b1), .needed(1'b1));
  end

  // MERGE TREES
  for (genvar t = 0; t < 4; t++) begin : g_tree
    for (genvar n = 0; n < 4; n++) begin : g_first
      aer_power_node #(.SLOTS(2)) u_node (
        .clk(clk),
        .input_valid(aer_tb.dut.g_tree[t].u_tree.g_first[n].u_node.a_valid[0] | aer_tb.dut.g_tree[t].u_tree.g_first[n].u_node.b_valid[0]),
        .filled(aer_tb.dut.g_tree[t].u_tree.g_first[n].u_node.u_buffer.filled),
        .filled_next(aer_tb.dut.g_tree[t].u_tree.g_first[n].u_node.u_buffer.filled_next),
        .pushed(|aer_tb.dut.g_tree[t].u_tree.g_first[n].u_node.u_buffer.push),
        .head_event(aer_tb.dut.g_tree[t].u_tree.g_first[n].u_node.u_buffer.head_event),
        .slot(aer_tb.dut.g_tree[t].u_tree.g_first[n].u_node.u_buffer.g_store.slot),
        .slot_free(aer_tb.dut.g_tree[t].u_tree.g_first[n].u_node.u_buffer.g_store.slot_free),
        .pointers({aer_tb.dut.g_tree[t].u_tree.g_first[n].u_node.u_buffer.g_store.read_pointer,
                   aer_tb.dut.g_tree[t].u_tree.g_first[n].u_node.u_buffer.g_store.write_pointer}),
        .watermark(aer_tb.dut.g_tree[t].u_tree.g_first[n].u_node.u_buffer.watermark),
        .prefer_b(aer_tb.dut.g_tree[t].u_tree.g_first[n].u_node.prefer_b));
    end

    for (genvar n = 0; n < 2; n++) begin : g_second
      aer_power_node #(.SLOTS(2)) u_node (
        .clk(clk),
        .input_valid(aer_tb.dut.g_tree[t].u_tree.g_second[n].u_node.a_valid[0] | aer_tb.dut.g_tree[t].u_tree.g_second[n].u_node.b_valid[0]),
        .filled(aer_tb.dut.g_tree[t].u_tree.g_second[n].u_node.u_buffer.filled),
        .filled_next(aer_tb.dut.g_tree[t].u_tree.g_second[n].u_node.u_buffer.filled_next),
        .pushed(|aer_tb.dut.g_tree[t].u_tree.g_second[n].u_node.u_buffer.push),
        .head_event(aer_tb.dut.g_tree[t].u_tree.g_second[n].u_node.u_buffer.head_event),
        .slot(aer_tb.dut.g_tree[t].u_tree.g_second[n].u_node.u_buffer.g_store.slot),
        .slot_free(aer_tb.dut.g_tree[t].u_tree.g_second[n].u_node.u_buffer.g_store.slot_free),
        .pointers({aer_tb.dut.g_tree[t].u_tree.g_second[n].u_node.u_buffer.g_store.read_pointer,
                   aer_tb.dut.g_tree[t].u_tree.g_second[n].u_node.u_buffer.g_store.write_pointer}),
        .watermark(aer_tb.dut.g_tree[t].u_tree.g_second[n].u_node.u_buffer.watermark),
        .prefer_b(aer_tb.dut.g_tree[t].u_tree.g_second[n].u_node.prefer_b));
    end

    aer_power_node #(.DEPTH(12), .SLOTS(10)) u_top (
      .clk(clk),
      .input_valid(aer_tb.dut.g_tree[t].u_tree.u_top.a_valid[0] | aer_tb.dut.g_tree[t].u_tree.u_top.b_valid[0]),
      .filled(aer_tb.dut.g_tree[t].u_tree.u_top.u_buffer.filled),
      .filled_next(aer_tb.dut.g_tree[t].u_tree.u_top.u_buffer.filled_next),
      .pushed(|aer_tb.dut.g_tree[t].u_tree.u_top.u_buffer.push),
      .head_event(aer_tb.dut.g_tree[t].u_tree.u_top.u_buffer.head_event),
      .slot(aer_tb.dut.g_tree[t].u_tree.u_top.u_buffer.g_store.slot),
      .slot_free(aer_tb.dut.g_tree[t].u_tree.u_top.u_buffer.g_store.slot_free),
      .pointers({aer_tb.dut.g_tree[t].u_tree.u_top.u_buffer.g_store.read_pointer,
                 aer_tb.dut.g_tree[t].u_tree.u_top.u_buffer.g_store.write_pointer}),
      .watermark(aer_tb.dut.g_tree[t].u_tree.u_top.u_buffer.watermark),
      .prefer_b(aer_tb.dut.g_tree[t].u_tree.u_top.prefer_b));
  end

  // ROOT
  for (genvar t = 0; t < 4; t++) begin : g_stage
    aer_power_node #(.SLOTS(2), .STAGE(1'b1)) u_stage (
      .clk(clk),
      .input_valid(aer_tb.dut.u_root.g_stage[t].u_stage.in_valid[0]),
      .filled(aer_tb.dut.u_root.g_stage[t].u_stage.u_buffer.filled),
      .filled_next(aer_tb.dut.u_root.g_stage[t].u_stage.u_buffer.filled_next),
      .pushed(|aer_tb.dut.u_root.g_stage[t].u_stage.u_buffer.push),
      .head_event(aer_tb.dut.u_root.g_stage[t].u_stage.u_buffer.head_event),
      .slot(aer_tb.dut.u_root.g_stage[t].u_stage.u_buffer.g_store.slot),
      .slot_free(aer_tb.dut.u_root.g_stage[t].u_stage.u_buffer.g_store.slot_free),
      .pointers({aer_tb.dut.u_root.g_stage[t].u_stage.u_buffer.g_store.read_pointer,
                 aer_tb.dut.u_root.g_stage[t].u_stage.u_buffer.g_store.write_pointer}),
      .watermark(aer_tb.dut.u_root.g_stage[t].u_stage.u_buffer.watermark),
      .prefer_b(1'b0));
  end

  for (genvar n = 0; n < 2; n++) begin : g_pair
    aer_power_node #(.SLOTS(2)) u_pair (
      .clk(clk),
      .input_valid(aer_tb.dut.u_root.g_pair[n].u_pair.a_valid[0] | aer_tb.dut.u_root.g_pair[n].u_pair.b_valid[0]),
      .filled(aer_tb.dut.u_root.g_pair[n].u_pair.u_buffer.filled),
      .filled_next(aer_tb.dut.u_root.g_pair[n].u_pair.u_buffer.filled_next),
      .pushed(|aer_tb.dut.u_root.g_pair[n].u_pair.u_buffer.push),
      .head_event(aer_tb.dut.u_root.g_pair[n].u_pair.u_buffer.head_event),
      .slot(aer_tb.dut.u_root.g_pair[n].u_pair.u_buffer.g_store.slot),
      .slot_free(aer_tb.dut.u_root.g_pair[n].u_pair.u_buffer.g_store.slot_free),
      .pointers({aer_tb.dut.u_root.g_pair[n].u_pair.u_buffer.g_store.read_pointer,
                 aer_tb.dut.u_root.g_pair[n].u_pair.u_buffer.g_store.write_pointer}),
      .watermark(aer_tb.dut.u_root.g_pair[n].u_pair.u_buffer.watermark),
      .prefer_b(aer_tb.dut.u_root.g_pair[n].u_pair.prefer_b));
  end

  for (genvar s = 0; s < 2; s++) begin : g_spine
    aer_power_count #(.WIDTH(EVENT_W + 3)) u_spine (
      .clk(clk), .value({aer_tb.dut.u_root.spine_event[s], aer_tb.dut.u_root.spine_bank[s]}),
      .enable(aer_tb.dut.u_root.take[s]), .needed(1'b1));
  end
  aer_power_count #(.WIDTH(PERIOD_W + 5)) u_root_state (
    .clk(clk),
    .value({aer_tb.dut.u_root.watermark, aer_tb.dut.u_root.prefer_b, aer_tb.dut.u_root.spine_valid,
            aer_tb.dut.u_root.spine_last, aer_tb.dut.u_root.stalled}),
    .enable(1'b1), .needed(1'b1));

  // BANK ROUTER
  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    for (genvar i = 0; i < 14; i++) begin : g_entry
      aer_power_count #(.WIDTH(UPDATE_W)) u_entry (
        .clk(clk), .value(aer_tb.dut.u_router.g_queue[b].u_queue.entry[i]),
        .enable(aer_tb.dut.u_router.g_queue[b].u_queue.filled[i] | aer_tb.dut.u_router.g_queue[b].u_queue.first_valid), .needed(1'b1));
    end
    aer_power_count #(.WIDTH(14)) u_filled (
      .clk(clk), .value(aer_tb.dut.u_router.g_queue[b].u_queue.filled), .enable(1'b1), .needed(1'b1));
  end

  // HISTOGRAM BANK ENGINES
`define AER_POWER_BANK(BANK) \
    aer_power_count #(.WIDTH(WORD_W + 8 + 1)) u_``BANK``_accumulate ( \
      .clk(clk), \
      .value({aer_tb.dut.g_channel[k].u_channel.BANK.accumulate_valid, aer_tb.dut.g_channel[k].u_channel.BANK.accumulate_word, \
              aer_tb.dut.g_channel[k].u_channel.BANK.accumulate_count}), \
      .enable(aer_tb.dut.g_channel[k].u_channel.BANK.update_valid | aer_tb.dut.g_channel[k].u_channel.BANK.accumulate_valid), .needed(1'b1)); \
    aer_power_count #(.WIDTH(WORD_W + 8)) u_``BANK``_fetch ( \
      .clk(clk), \
      .value({aer_tb.dut.g_channel[k].u_channel.BANK.fetch_word, aer_tb.dut.g_channel[k].u_channel.BANK.fetch_count}), \
      .enable(aer_tb.dut.g_channel[k].u_channel.BANK.issue), .needed(aer_tb.dut.g_channel[k].u_channel.BANK.issue)); \
    aer_power_count #(.WIDTH(WORD_W + 8)) u_``BANK``_add ( \
      .clk(clk), \
      .value({aer_tb.dut.g_channel[k].u_channel.BANK.add_word, aer_tb.dut.g_channel[k].u_channel.BANK.add_count}), \
      .enable(aer_tb.dut.g_channel[k].u_channel.BANK.fetch_valid), .needed(aer_tb.dut.g_channel[k].u_channel.BANK.fetch_valid)); \
    aer_power_count #(.WIDTH(RAM_DATA_W)) u_``BANK``_forward ( \
      .clk(clk), .value(aer_tb.dut.g_channel[k].u_channel.BANK.forward_data), \
      .enable(aer_tb.dut.g_channel[k].u_channel.BANK.write_sampled), \
      .needed(aer_tb.dut.g_channel[k].u_channel.BANK.write_sampled \
              & (aer_tb.dut.g_channel[k].u_channel.BANK.ram_address == aer_tb.dut.g_channel[k].u_channel.BANK.fetch_word))); \
    aer_power_count #(.WIDTH(RAM_DATA_W)) u_``BANK``_read ( \
      .clk(clk), .value(aer_tb.dut.g_channel[k].u_channel.BANK.read_data), \
      .enable(aer_tb.dut.g_channel[k].u_channel.BANK.read_returning), .needed(1'b1));

  for (genvar k = 0; k < BANK_INDEXES; k++) begin : g_channel
    `AER_POWER_BANK(u_bank_g0)
    `AER_POWER_BANK(u_bank_g1)
    aer_power_count #(.WIDTH(RAM_DATA_W)) u_channel_data (
      .clk(clk), .value(aer_tb.dut.g_channel[k].u_channel.channel_data),
      .enable(aer_tb.dut.g_channel[k].u_channel.returned_valid), .needed(1'b1));
  end

  // READOUT
  aer_power_count #(.WIDTH(1024)) u_readout_pipeline (
    .clk(clk), .value(aer_tb.dut.u_readout.pipeline_q), .enable(aer_tb.dut.u_readout.active), .needed(1'b1));
  aer_power_count #(.WIDTH(2)) u_readout_state (
    .clk(clk), .value({aer_tb.dut.u_readout.active, aer_tb.dut.u_readout.clearing}), .enable(1'b1), .needed(1'b1));

  // FORMATTER
  for (genvar i = 0; i < 10; i++) begin : g_beat
    aer_power_count #(.WIDTH(LINK_W)) u_beat (
      .clk(clk), .value(aer_tb.dut.u_formatter.entry_data[i]),
      .enable(aer_tb.dut.u_formatter.push & (aer_tb.dut.u_formatter.write_pointer == 4'(i))), .needed(1'b1));
  end
  aer_power_count #(.WIDTH(LINK_W)) u_link (
    .clk(clk), .value(aer_tb.dut.u_formatter.link_data),
    .enable({aer_tb.dut.u_formatter.load & aer_tb.dut.u_formatter.buffer_ready}), .needed(1'b1));
  aer_power_count #(.WIDTH(16)) u_frame_number (
    .clk(clk), .value(aer_tb.dut.u_formatter.frame_number), .enable(aer_tb.dut.u_formatter.number_step), .needed(1'b1));

  // REGISTERS AND FRAME CONTROL
  for (genvar n = 0; n < 6; n++) begin : g_counter
    aer_power_count #(.WIDTH(32)) u_counter (
      .clk(clk), .value({aer_tb.dut.u_registers.g_counter[n].high, aer_tb.dut.u_registers.g_counter[n].low}),
      .enable(1'b1), .needed(1'b1));
  end
  aer_power_count #(.WIDTH(72)) u_frame_totals (
    .clk(clk), .value({aer_tb.dut.u_registers.frame_moment, aer_tb.dut.u_registers.frame_photons}), .enable(1'b1), .needed(1'b1));
  aer_power_count #(.WIDTH(5)) u_frame_state (
    .clk(clk), .value(aer_tb.dut.u_frame_control.state), .enable(1'b1), .needed(1'b1));
  aer_power_count #(.WIDTH(25)) u_frame_remaining (
    .clk(clk), .value({aer_tb.dut.u_frame_control.remaining_high, aer_tb.dut.u_frame_control.remaining_low}),
    .enable(1'b1), .needed(1'b1));

endmodule

bind aer_tb aer_power_monitor u_power_monitor ();
