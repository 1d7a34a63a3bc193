// Histogram bank engine: coalescing, read-add-write and forwarding around one SRAM.
module aer_hist_bank
  import aer_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic scan_mode,
  input  logic update_valid,
  input  update_t update,
  output logic update_pop,
  input  logic readout_read,
  input  logic readout_clear,
  input  logic [WORD_W-1:0] readout_word,
  output logic [RAM_DATA_W-1:0] read_data,
  output logic idle,
  output logic [1:0] saturated        // increments lost to saturation in the write before last
);

  localparam int LANES = RAM_DATA_W / COUNT_W;
  // An accumulation waits at most two cycles for its read slot, so it merges
  // at most three updates. Two bits hold any lane's count, and a write loses
  // at most three increments to saturation.
  localparam int MERGE_W = 2;
  localparam int SLICES = RAM_DATA_W / 4;

  // ACCUMULATE REGISTER
  logic accumulate_valid;
  logic [WORD_W-1:0] accumulate_word;
  logic [LANES-1:0][MERGE_W-1:0] accumulate_count;
  logic issue;
  logic merge;

  // READ AND ADD STAGES
  logic fetch_valid;
  logic [WORD_W-1:0] fetch_word;
  logic [LANES-1:0][MERGE_W-1:0] fetch_count;
  logic add_valid;
  logic [WORD_W-1:0] add_word;
  logic [LANES-1:0][MERGE_W-1:0] add_count;

  // FORWARD REGISTER
  logic forward_hit;
  logic [RAM_DATA_W-1:0] forward_data;

  // MACRO PORT
  logic readout_access;
  logic read_sampled;
  logic write_sampled;
  logic [WORD_W-1:0] ram_address;
  logic [RAM_DATA_W-1:0] ram_write_data;
  logic [RAM_DATA_W-1:0] ram_read_data;
  logic read_returning;

  // LANE ADDERS
  logic [RAM_DATA_W-1:0] base;
  logic [RAM_DATA_W-1:0] sum;
  logic [LANES-1:0][1:0] lost;
  logic [LANES-1:0][1:0] lost_held;

  // READ SLOT
  // add_valid means that the coming edge belongs to a write.
  assign issue = accumulate_valid & ~add_valid;

  // COALESCING
  // A head for the word that issues in this cycle starts a new accumulation.
  // If that one reads at the next edge, its adders take the forwarded value.
  assign merge = accumulate_valid & ~issue & (accumulate_word == update.word);
  assign update_pop = update_valid & (~accumulate_valid | issue | merge);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_valid <= 1'b0;
      accumulate_word <= '0;
      accumulate_count <= '0;
    end else if (update_pop) begin
      accumulate_valid <= 1'b1;
      if (merge) begin
        accumulate_count[update.lane] <= accumulate_count[update.lane] + 1'b1;
      end else begin
        accumulate_word <= update.word;
        for (int l = 0; l < LANES; l++) begin
          accumulate_count[l] <= MERGE_W'(update.lane == LANE_W'(l));
        end
      end
    end else if (issue) begin
      accumulate_valid <= 1'b0;
    end
  end

  // UPDATE PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_word <= '0;
      fetch_count <= '0;
      add_valid <= 1'b0;
      add_word <= '0;
      add_count <= '0;
    end else begin
      fetch_valid <= issue;
      fetch_word <= accumulate_word;
      fetch_count <= accumulate_count;
      add_valid <= fetch_valid;
      add_word <= fetch_word;
      add_count <= fetch_count;
    end
  end

  assign idle = ~accumulate_valid & ~fetch_valid & ~add_valid;

  // MACRO PORT
  // The readout owns the port while it is used, which is only while the engine is idle.
  assign readout_access = readout_read | readout_clear;
  assign read_sampled = readout_access ? readout_read : issue;
  assign write_sampled = readout_access ? readout_clear : add_valid;
  assign ram_address = readout_access ? readout_word : (add_valid ? add_word : accumulate_word);
  assign ram_write_data = readout_clear ? '0 : sum;

  aer_sram_512x64 u_sram (
    .clk(clk),
    .scan_mode(scan_mode),
    .enable(read_sampled | write_sampled),
    .write_enable(write_sampled),
    .read_enable(read_sampled),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  // READ REGISTER
  // The macro output goes straight into these flops, because its
  // clock-to-output leaves no room for logic in front of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_returning <= 1'b0;
    end else begin
      read_returning <= read_sampled;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_read_slice
    logic gated_clk;
    logic [3:0] slice;

    aer_clock_gate u_gate (
      .clk(clk),
      .enable(read_returning),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        slice <= '0;
      end else begin
        slice <= ram_read_data[4*s +: 4];
      end
    end

    assign read_data[4*s +: 4] = slice;
  end

  // LANE ADDERS
  assign base = forward_hit ? forward_data : read_data;

  // The overflow is found from the two low bits and the all-ones test of the rest, so the
  // saturation count does not wait for the carry chain of the adder.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [COUNT_W-1:0] lane_base;
      logic [2:0] low;
      logic overflow;
      lane_base = base[COUNT_W*l +: COUNT_W];
      low = 3'(lane_base[1:0]) + 3'(add_count[l]);
      overflow = (&lane_base[COUNT_W-1:2]) & low[2];
      sum[COUNT_W*l +: COUNT_W] = overflow ? '1 : lane_base + COUNT_W'(add_count[l]);
      // Past 65,535 the low bits hold the excess minus one
      lost[l] = overflow ? low[1:0] + 2'd1 : 2'd0;
    end
  end

  // FORWARD AND SATURATION COUNT
  // Every write, clears included, is held for one cycle. Its address is
  // compared with the update entering the adders one cycle early, so that only
  // a multiplexer sits in front of them. The lost increments of the lanes are
  // held before they are summed, because the sum does not fit behind the adders.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_hit <= 1'b0;
      forward_data <= '0;
      lost_held <= '0;
    end else begin
      forward_hit <= write_sampled & (ram_address == fetch_word);
      forward_data <= ram_write_data;
      lost_held <= add_valid ? lost : '0;
    end
  end

  assign saturated = lost_held[0] + lost_held[1] + lost_held[2] + lost_held[3];

endmodule
