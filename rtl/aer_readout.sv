// Clear pass, pixel readout and lifetime record pipeline of the histogram banks.
module aer_readout
  import aer_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic start,
  input  logic [4:0] bin_boundary,
  input  logic format_credit,
  output logic format_take,
  output logic [1:0] readout_read,
  output logic [1:0] readout_clear,
  output logic [WORD_W-1:0] readout_word [2],
  output logic readout_group,
  input  logic [RAM_DATA_W-1:0] channel_data [BANK_INDEXES],
  output logic record_valid,
  output logic [LINK_W-1:0] record_data,
  output logic record_last,
  output logic clear_pass_done,
  output logic done,
  output logic totals_valid,
  output logic [TOTAL_PHOTONS_W-1:0] total_photons,
  output logic [TOTAL_MOMENT_W-1:0] total_moment
);

  localparam int LANES = RAM_DATA_W / COUNT_W;
  localparam int BINS = LANES * BANK_INDEXES;
  localparam int LANE_SUM_W = COUNT_W + 2;
  localparam int LANE_MOMENT_W = COUNT_W + 3;
  localparam int READ_STAGES = 4;
  localparam int SUM_STAGES = 3;
  localparam int MOMENT_LOW_W = 20;
  localparam int PHOTONS_LOW_W = 16;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
  } record_tag_t;

  typedef struct packed {
    logic [LANE_SUM_W-1:0] total;
    logic [LANE_SUM_W-1:0] early;
    logic [LANE_MOMENT_W-1:0] moment;   // sum of (bin mod 4) x count
  } lane_sum_t;

  typedef struct packed {
    logic [BANK_INDEXES-1:0] rotation;      // one-hot
    logic [BINS-1:0] early_mask;
    logic [BINS-1:0][COUNT_W-1:0] count;
    lane_sum_t [LANES-1:0] lane;
    logic [EARLY_W-1:0] early;
    logic [EARLY_W-1:0] total;
    logic [MOMENT_W-1:0] moment;
    logic [LINK_W-1:0] record;
  } pipeline_t;

  localparam int PIPELINE_W = $bits(pipeline_t);
  localparam int SLICES = (PIPELINE_W + 3) / 4;

  logic clearing;
  logic [WORD_W-1:0] clear_word;
  logic reading;
  logic [9:0] pixel;
  logic read_now;
  logic active;
  logic totals_final;
  record_tag_t issue_tag;
  record_tag_t read_tag [READ_STAGES];   // from the read to its data on channel_data
  logic [1:0] issue_rotation;
  logic [1:0] read_rotation [READ_STAGES-1];
  record_tag_t data_tag;
  logic [BANK_INDEXES-1:0] data_rotation;
  logic [BINS-1:0] data_early;
  record_tag_t sum_tag [SUM_STAGES];     // through the count and the two sum stages
  record_tag_t output_tag;
  pipeline_t pipeline_next;
  pipeline_t pipeline_q;

  // ROTATION DECODE
  logic [1:0] select_rotation;
  logic [BANK_INDEXES-1:0] rotation_next;
  logic [BINS-1:0] early_next;

  assign select_rotation = read_rotation[READ_STAGES-2];

  always_comb begin
    for (int k = 0; k < BANK_INDEXES; k++) begin
      rotation_next[k] = (select_rotation == 2'(k));
    end
    for (int b = 0; b < BINS; b++) begin
      early_next[b] = 5'(b) < bin_boundary;
    end
  end

  // CLEAR PASS AND PIXEL SEQUENCE
  assign read_now = reading & format_credit;
  assign format_take = read_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_word <= '0;
      clear_pass_done <= 1'b0;
      reading <= 1'b0;
      pixel <= '0;
      readout_read <= '0;
      readout_clear <= '0;
      readout_word[0] <= '0;
      readout_word[1] <= '0;
      readout_group <= 1'b0;
    end else begin
      clear_pass_done <= ~clearing;

      if (clearing) begin
        readout_clear <= 2'b11;
        readout_word[0] <= clear_word;
        readout_word[1] <= clear_word;
        clear_word <= clear_word + 1'b1;
        if (clear_word == '1) begin
          clearing <= 1'b0;
        end
      end else begin
        // Every read is followed by the clear of the same word in the next cycle
        readout_clear <= readout_read;
        readout_read <= '0;
        if (read_now) begin
          readout_read[pixel[0]] <= 1'b1;
          readout_word[pixel[0]] <= pixel[9:1];
          readout_group <= pixel[0];
        end
      end

      if (start) begin
        reading <= 1'b1;
        pixel <= '0;
      end else if (read_now) begin
        pixel <= pixel + 1'b1;
        if (pixel == '1) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // PIXEL TAGS
  assign issue_tag.valid = read_now;
  assign issue_tag.first = (pixel == '0);
  assign issue_tag.last = (pixel == '1);
  assign issue_rotation = pixel[2:1] + pixel[6:5];
  assign data_tag = read_tag[READ_STAGES-1];
  assign output_tag = sum_tag[SUM_STAGES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < READ_STAGES; i++) begin
        read_tag[i] <= '0;
      end
      for (int i = 0; i < READ_STAGES - 1; i++) begin
        read_rotation[i] <= '0;
      end
      for (int i = 0; i < SUM_STAGES; i++) begin
        sum_tag[i] <= '0;
      end
      active <= 1'b0;
      record_valid <= 1'b0;
      record_last <= 1'b0;
      done <= 1'b0;
      totals_final <= 1'b0;
      totals_valid <= 1'b0;
    end else begin
      read_tag[0] <= issue_tag;
      read_rotation[0] <= issue_rotation;
      for (int i = 1; i < READ_STAGES - 1; i++) begin
        read_rotation[i] <= read_rotation[i-1];
      end
      for (int i = 1; i < READ_STAGES; i++) begin
        read_tag[i] <= read_tag[i-1];
      end
      sum_tag[0] <= data_tag;
      for (int i = 1; i < SUM_STAGES; i++) begin
        sum_tag[i] <= sum_tag[i-1];
      end
      if (start) begin
        active <= 1'b1;
      end else if (output_tag.valid && output_tag.last) begin
        active <= 1'b0;
      end
      record_valid <= output_tag.valid;
      record_last <= output_tag.valid & output_tag.last;
      done <= output_tag.valid & output_tag.last;
      totals_final <= output_tag.valid & output_tag.last;
      totals_valid <= totals_final;
    end
  end

  // DE-ROTATION AND LANE SUMS
  // Bin 4l+j of the pixel sits in lane l of bank index (j + rotation) mod 4.
  // The rotation is decoded one cycle early into one-hot form, so that the bin multiplexers start
  // from flops. The de-rotated counts are registered before the adders, because the bus comes from
  // the far channels. The rotation and the early mask are pipeline registers, loaded only during a
  // readout, which is safe because the bin boundary changes only between frames.
  // Balanced adder trees keep the carry chains short.
  logic [BINS-1:0][COUNT_W-1:0] derotated;
  logic [BINS-1:0][COUNT_W-1:0] count;
  logic [BINS-1:0][COUNT_W-1:0] early_count;
  lane_sum_t [LANES-1:0] lane_next;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      derotated[b] = '0;
      for (int k = 0; k < BANK_INDEXES; k++) begin
        derotated[b] = derotated[b] | ({COUNT_W{data_rotation[(k - b) & (BANK_INDEXES - 1)]}} & channel_data[k][COUNT_W*(b/4) +: COUNT_W]);
      end
      early_count[b] = {COUNT_W{data_early[b]}} & count[b];
    end
  end

  assign pipeline_next.rotation = rotation_next;
  assign pipeline_next.early_mask = early_next;
  assign data_rotation = pipeline_q.rotation;
  assign data_early = pipeline_q.early_mask;
  assign pipeline_next.count = derotated;
  assign count = pipeline_q.count;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_next[l].total = (LANE_SUM_W'(count[4*l]) + LANE_SUM_W'(count[4*l + 1]))
                              + (LANE_SUM_W'(count[4*l + 2]) + LANE_SUM_W'(count[4*l + 3]));
    assign lane_next[l].early = (LANE_SUM_W'(early_count[4*l]) + LANE_SUM_W'(early_count[4*l + 1]))
                              + (LANE_SUM_W'(early_count[4*l + 2]) + LANE_SUM_W'(early_count[4*l + 3]));
    assign lane_next[l].moment = (LANE_MOMENT_W'(count[4*l + 1]) + LANE_MOMENT_W'(count[4*l + 3]))
                               + ((LANE_MOMENT_W'(count[4*l + 2]) + LANE_MOMENT_W'(count[4*l + 3])) << 1);
  end

  assign pipeline_next.lane = lane_next;

  // PIXEL SUMS
  // 4 x total1 + 8 x total2 + 12 x total3 adds the lane offsets to the moment
  lane_sum_t [LANES-1:0] lane;

  assign lane = pipeline_q.lane;
  assign pipeline_next.early = (EARLY_W'(lane[0].early) + EARLY_W'(lane[1].early))
                             + (EARLY_W'(lane[2].early) + EARLY_W'(lane[3].early));
  assign pipeline_next.total = (EARLY_W'(lane[0].total) + EARLY_W'(lane[1].total))
                             + (EARLY_W'(lane[2].total) + EARLY_W'(lane[3].total));
  assign pipeline_next.moment = ((MOMENT_W'(lane[0].moment) + MOMENT_W'(lane[1].moment))
                              + (MOMENT_W'(lane[2].moment) + MOMENT_W'(lane[3].moment)))
                              + (((MOMENT_W'(lane[1].total) + MOMENT_W'(lane[3].total)) << 2)
                              + ((MOMENT_W'(lane[2].total) + MOMENT_W'(lane[3].total)) << 3));

  // RECORD
  assign pipeline_next.record = {pipeline_q.moment, pipeline_q.total - pipeline_q.early, pipeline_q.early};
  assign record_data = pipeline_q.record;

  // PIPELINE REGISTERS
  for (genvar s = 0; s < SLICES; s++) begin : g_pipeline_slice
    localparam int LOW = 4 * s;
    localparam int WIDTH = (PIPELINE_W - LOW < 4) ? PIPELINE_W - LOW : 4;
    logic gated_clk;
    logic [WIDTH-1:0] slice;

    aer_clock_gate u_gate (
      .clk(clk),
      .enable(active),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        slice <= '0;
      end else begin
        slice <= pipeline_next[LOW +: WIDTH];
      end
    end

    assign pipeline_q[LOW +: WIDTH] = slice;
  end

  // FRAME TOTALS
  // A frame holds at most 1,024 x 16 x 65,535 photons, below 2^30, so the
  // photon total never reaches the 32-bit limit and carries no clamp.
  // Each total is split in two, and the carry of the low part reaches the high part one
  // cycle later, so totals_valid rises one cycle after the last record.
  logic [MOMENT_LOW_W-1:0] moment_low;
  logic [TOTAL_MOMENT_W-MOMENT_LOW_W-1:0] moment_high;
  logic [MOMENT_W-MOMENT_LOW_W-1:0] moment_upper;    // upper bits of the last pixel's moment
  logic moment_carry;
  logic [PHOTONS_LOW_W-1:0] photons_low;
  logic [TOTAL_PHOTONS_W-PHOTONS_LOW_W-1:0] photons_high;
  logic [EARLY_W-PHOTONS_LOW_W-1:0] photons_upper;
  logic photons_carry;
  logic restart;

  assign restart = output_tag.valid & output_tag.first;

  localparam int TOTALS_W = (TOTAL_MOMENT_W + MOMENT_W - MOMENT_LOW_W + 1) + (TOTAL_PHOTONS_W + EARLY_W - PHOTONS_LOW_W + 1);
  localparam int TOTAL_SLICES = (TOTALS_W + 5) / 6;

  logic [TOTALS_W-1:0] totals;
  logic [TOTALS_W-1:0] totals_next;
  logic [MOMENT_LOW_W-1:0] moment_low_next;
  logic [TOTAL_MOMENT_W-MOMENT_LOW_W-1:0] moment_high_next;
  logic [MOMENT_W-MOMENT_LOW_W-1:0] moment_upper_next;
  logic moment_carry_next;
  logic [PHOTONS_LOW_W-1:0] photons_low_next;
  logic [TOTAL_PHOTONS_W-PHOTONS_LOW_W-1:0] photons_high_next;
  logic [EARLY_W-PHOTONS_LOW_W-1:0] photons_upper_next;
  logic photons_carry_next;
  logic totals_enable;

  always_comb begin
    moment_low_next = moment_low;
    photons_low_next = photons_low;
    if (output_tag.valid) begin
      {moment_carry_next, moment_low_next} = (MOMENT_LOW_W + 1)'(output_tag.first ? '0 : moment_low) + (MOMENT_LOW_W + 1)'(pipeline_q.moment[MOMENT_LOW_W-1:0]);
      moment_upper_next = pipeline_q.moment[MOMENT_W-1:MOMENT_LOW_W];
      {photons_carry_next, photons_low_next} = (PHOTONS_LOW_W + 1)'(output_tag.first ? '0 : photons_low) + (PHOTONS_LOW_W + 1)'(pipeline_q.total[PHOTONS_LOW_W-1:0]);
      photons_upper_next = pipeline_q.total[EARLY_W-1:PHOTONS_LOW_W];
    end else begin
      moment_upper_next = '0;
      moment_carry_next = 1'b0;
      photons_upper_next = '0;
      photons_carry_next = 1'b0;
    end

    // The first pixel of a frame never follows the last of the one before, so no carry is pending at a restart
    if (restart) begin
      moment_high_next = '0;
      photons_high_next = '0;
    end else begin
      moment_high_next = moment_high + (TOTAL_MOMENT_W - MOMENT_LOW_W)'(moment_upper) + (TOTAL_MOMENT_W - MOMENT_LOW_W)'(moment_carry);
      photons_high_next = photons_high + (TOTAL_PHOTONS_W - PHOTONS_LOW_W)'(photons_upper) + (TOTAL_PHOTONS_W - PHOTONS_LOW_W)'(photons_carry);
    end
  end

  assign totals_next = {moment_high_next, moment_upper_next, moment_carry_next, moment_low_next,
                        photons_high_next, photons_upper_next, photons_carry_next, photons_low_next};
  assign {moment_high, moment_upper, moment_carry, moment_low,
          photons_high, photons_upper, photons_carry, photons_low} = totals;

  // Records arrive only while the readout is active, and the carries of the last one are added in the
  // cycle after, which totals_final marks.
  assign totals_enable = active | totals_final;

  for (genvar s = 0; s < TOTAL_SLICES; s++) begin : g_total_slice
    localparam int LOW = s * TOTALS_W / TOTAL_SLICES;
    localparam int WIDTH = (s + 1) * TOTALS_W / TOTAL_SLICES - LOW;
    logic gated_clk;
    logic [WIDTH-1:0] slice;

    aer_clock_gate u_gate (
      .clk(clk),
      .enable(totals_enable),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        slice <= '0;
      end else begin
        slice <= totals_next[LOW +: WIDTH];
      end
    end

    assign totals[LOW +: WIDTH] = slice;
  end

  always_ff @(posedge clk) begin
    if (rst_n && !totals_enable) begin
      assert (totals_next == totals) else $error("frame totals changed with their clock gated");
    end
  end

  assign total_moment = {moment_high, moment_low};
  assign total_photons = {photons_high, photons_low};

endmodule
