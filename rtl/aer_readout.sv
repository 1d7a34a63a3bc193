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
  localparam int SUM_STAGES = 2;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
  } record_tag_t;

  typedef struct packed {
    record_tag_t record;
    logic [1:0] rotation;
  } pixel_tag_t;

  typedef struct packed {
    logic [LANE_SUM_W-1:0] total;
    logic [LANE_SUM_W-1:0] early;
    logic [LANE_MOMENT_W-1:0] moment;   // sum of (bin mod 4) x count
  } lane_sum_t;

  typedef struct packed {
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
  pixel_tag_t issue_tag;
  pixel_tag_t read_tag [READ_STAGES];    // from the read to its data on channel_data
  pixel_tag_t data_tag;
  record_tag_t sum_tag [SUM_STAGES];     // through the two sum stages
  record_tag_t output_tag;
  pipeline_t pipeline_next;
  pipeline_t pipeline_q;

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
  assign issue_tag.record.valid = read_now;
  assign issue_tag.record.first = (pixel == '0);
  assign issue_tag.record.last = (pixel == '1);
  assign issue_tag.rotation = pixel[2:1] + pixel[6:5];
  assign data_tag = read_tag[READ_STAGES-1];
  assign output_tag = sum_tag[SUM_STAGES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < READ_STAGES; i++) begin
        read_tag[i] <= '0;
      end
      for (int i = 0; i < SUM_STAGES; i++) begin
        sum_tag[i] <= '0;
      end
      active <= 1'b0;
      record_valid <= 1'b0;
      record_last <= 1'b0;
      done <= 1'b0;
      totals_valid <= 1'b0;
    end else begin
      read_tag[0] <= issue_tag;
      for (int i = 1; i < READ_STAGES; i++) begin
        read_tag[i] <= read_tag[i-1];
      end
      sum_tag[0] <= data_tag.record;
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
      totals_valid <= output_tag.valid & output_tag.last;
    end
  end

  // DE-ROTATION AND LANE SUMS
  // Bin 4l+j of the pixel sits in lane l of bank index (j + rotation) mod 4.
  // Balanced adder trees keep the carry chains short.
  logic [COUNT_W-1:0] count [BINS];
  logic [COUNT_W-1:0] early_count [BINS];
  lane_sum_t [LANES-1:0] lane_next;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar j = 0; j < BANK_INDEXES; j++) begin : g_bin
      logic [1:0] index;

      assign index = 2'(j) + data_tag.rotation;
      assign count[4*l + j] = channel_data[index][COUNT_W*l +: COUNT_W];
      assign early_count[4*l + j] = (5'(4*l + j) < bin_boundary) ? count[4*l + j] : '0;
    end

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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_photons <= '0;
      total_moment <= '0;
    end else if (output_tag.valid) begin
      total_photons <= (output_tag.first ? '0 : total_photons) + TOTAL_PHOTONS_W'(pipeline_q.total);
      total_moment <= (output_tag.first ? '0 : total_moment) + TOTAL_MOMENT_W'(pipeline_q.moment);
    end
  end

endmodule
