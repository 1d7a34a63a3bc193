// Change and enable counter of one register group over a bench run.
module aer_power_count #(
  parameter int WIDTH = 1,
  parameter int ENABLES = 1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] value,
  input  logic [ENABLES-1:0] enable,
  input  logic needed                      // the loaded value is used: valid after the edge, or pushed
);

  // Every input is sampled before the edge, so a change seen at one edge was loaded at the edge before
  // and is judged against the enables of that edge.
  logic [WIDTH-1:0] previous;
  logic [ENABLES-1:0] previous_enable;
  logic previous_needed;
  logic started = 1'b0;
  longint cycles = 0;
  longint loads = 0;
  longint high [ENABLES];
  longint missed [ENABLES];
  longint missed_needed [ENABLES];

  initial begin
    for (int e = 0; e < ENABLES; e++) begin
      high[e] = 0;
      missed[e] = 0;
      missed_needed[e] = 0;
    end
  end

  always @(posedge clk) begin
    if (started) begin
      cycles++;
      if (value != previous) begin
        loads++;
      end
      for (int e = 0; e < ENABLES; e++) begin
        if (previous_enable[e]) begin
          high[e]++;
        end else if (value != previous) begin
          missed[e]++;
          if (previous_needed) begin
            missed_needed[e]++;
          end
        end
      end
    end
    started <= 1'b1;
    previous <= value;
    previous_enable <= enable;
    previous_needed <= needed;
  end

  final begin
    string line;
    line = $sformatf("POWER_COUNT %m %0d %0d %0d", WIDTH, cycles, loads);
    for (int e = 0; e < ENABLES; e++) begin
      line = {line, $sformatf(" %0d %0d %0d", high[e], missed[e], missed_needed[e])};
    end
    $display("%s", line);
  end

endmodule
