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
  localparam int ACCUMULATE_W = WORD_W + LANES * MERGE_W;
  localparam int STAGE_SLICES = (ACCUMULATE_W + 5) / 6;
  localparam int FORWARD_SLICES = (RAM_DATA_W + 5) / 6;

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
    end else if (update_pop) begin
      accumulate_valid <= 1'b1;
    end else if (issue) begin
      accumulate_valid <= 1'b0;
    end
  end

  logic [ACCUMULATE_W-1:0] accumulate_next;

  always_comb begin
    accumulate_next = {accumulate_word, accumulate_count};
    if (update_pop) begin
      if (merge) begin
        // Each lane takes its count through a constant slice. A part-select at MERGE_W*update.lane
        // comes out of Yosys as a select at a negative base, which Verilator evaluates at base zero,
        // so the netlist simulation cleared lanes 1 to 3 on a merge.
        for (int l = 0; l < LANES; l++) begin
          if (update.lane == LANE_W'(l)) begin
            accumulate_next[MERGE_W*l +: MERGE_W] = accumulate_count[l] + 1'b1;
          end
        end
      end else begin
        accumulate_next[LANES*MERGE_W +: WORD_W] = update.word;
        for (int l = 0; l < LANES; l++) begin
          accumulate_next[MERGE_W*l +: MERGE_W] = MERGE_W'(update.lane == LANE_W'(l));
        end
      end
    end
  end

  // UPDATE PIPELINE
  // Word and counts are clocked only when a stage takes an update, and are read only while its valid bit is set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
      add_valid <= fetch_valid;
    end
  end

  // STAGE CLOCK GATES
  // The accumulate register is enabled by the queue's head valid, a register, rather than by the pop.
  logic [ACCUMULATE_W-1:0] stage_next [3];
  logic [ACCUMULATE_W-1:0] stage [3];
  logic [2:0] stage_enable;

  assign stage_next[0] = accumulate_next;
  assign stage_next[1] = {accumulate_word, accumulate_count};
  assign stage_next[2] = {fetch_word, fetch_count};
  assign stage_enable = {fetch_valid, issue, update_valid};
  assign {accumulate_word, accumulate_count} = stage[0];
  assign {fetch_word, fetch_count} = stage[1];
  assign {add_word, add_count} = stage[2];

  for (genvar g = 0; g < 3; g++) begin : g_stage
    for (genvar s = 0; s < STAGE_SLICES; s++) begin : g_slice
      localparam int LOW = s * ACCUMULATE_W / STAGE_SLICES;
      localparam int WIDTH = (s + 1) * ACCUMULATE_W / STAGE_SLICES - LOW;
      logic gated_clk;
      logic [WIDTH-1:0] slice;

      aer_clock_gate u_gate (
        .clk(clk),
        .enable(stage_enable[g]),
        .test_enable(test_enable),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          slice <= '0;
        end else begin
          slice <= stage_next[g][LOW +: WIDTH];
        end
      end

      assign stage[g][LOW +: WIDTH] = slice;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !update_valid) begin
      assert (accumulate_next == stage[0]) else $error("accumulate register changed with its clock gated");
    end
    if (rst_n && !issue) begin
      assert ((issue ? stage_next[1] : stage[1]) == stage[1]) else $error("fetch stage changed with its clock gated");
    end
    if (rst_n && !fetch_valid) begin
      assert ((fetch_valid ? stage_next[2] : stage[2]) == stage[2]) else $error("add stage changed with its clock gated");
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
      lost_held <= '0;
    end else begin
      forward_hit <= write_sampled & (ram_address == fetch_word);
      lost_held <= add_valid ? lost : '0;
    end
  end

  // The forward data is read only after a write, so it is clocked only by writes
  for (genvar s = 0; s < FORWARD_SLICES; s++) begin : g_forward_slice
    localparam int LOW = s * RAM_DATA_W / FORWARD_SLICES;
    localparam int WIDTH = (s + 1) * RAM_DATA_W / FORWARD_SLICES - LOW;
    logic gated_clk;
    logic [WIDTH-1:0] slice;

    aer_clock_gate u_gate (
      .clk(clk),
      .enable(write_sampled),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        slice <= '0;
      end else begin
        slice <= ram_write_data[LOW +: WIDTH];
      end
    end

    assign forward_data[LOW +: WIDTH] = slice;
  end

  always_ff @(posedge clk) begin
    if (rst_n && !write_sampled) begin
      assert ((write_sampled ? ram_write_data : forward_data) == forward_data) else $error("forward data changed with its clock gated");
    end
  end

  assign saturated = lost_held[0] + lost_held[1] + lost_held[2] + lost_held[3];

endmodule
