// Four-phase register port crossing from reg_clk into the core clock.
module aer_reg_if (
  input  logic reg_clk,
  input  logic reg_side_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic clk,
  input  logic core_rst_n,
  output logic access_valid,
  output logic access_write,
  output logic [7:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // REQUEST CAPTURE
  logic request_held;
  logic new_request;
  logic held_write;
  logic [7:0] held_addr;
  logic [31:0] held_wdata;

  assign new_request = reg_req & ~request_held;

  always_ff @(posedge reg_clk or negedge reg_side_rst_n) begin
    if (!reg_side_rst_n) begin
      request_held <= 1'b0;
    end else begin
      request_held <= reg_req;
    end
  end

  // These load only on a new request and hold until the core has seen the request fall, so they need no reset.
  always_ff @(posedge reg_clk) begin
    if (new_request) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // REQUEST INTO CORE
  logic core_request;
  logic request_seen;
  logic request_rise;

  aer_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(request_held),
    .q(core_request)
  );

  assign request_rise = core_request & ~request_seen;

  // CORE ACCESS
  logic core_ack;
  logic [31:0] read_hold;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      read_hold <= '0;
      core_ack <= 1'b0;
    end else begin
      request_seen <= core_request;
      access_valid <= request_rise;
      // The held fields cross here, enabled only by the synchronized request
      if (request_rise) begin
        access_write <= held_write;
        access_addr <= held_addr;
        access_wdata <= held_wdata;
      end
      if (access_valid) begin
        read_hold <= access_rdata;
      end
      if (access_valid) begin
        core_ack <= 1'b1;
      end else if (!core_request) begin
        core_ack <= 1'b0;
      end
    end
  end

  // ACKNOWLEDGE INTO REG_CLK
  logic reg_side_ack;

  aer_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(reg_clk),
    .rst_n(reg_side_rst_n),
    .d(core_ack),
    .q(reg_side_ack)
  );

  always_ff @(posedge reg_clk or negedge reg_side_rst_n) begin
    if (!reg_side_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_side_ack;
      if (reg_side_ack && !reg_ack) begin
        reg_rdata <= read_hold;
      end
    end
  end

endmodule
