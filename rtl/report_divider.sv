// Pipelined divider giving one mean, rounded half up, per cycle.
module report_divider #(
  parameter int TAG_WIDTH = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [41:0]          in_dividend,
  input  logic [9:0]           in_divisor,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [41:0]          out_mean,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // The quotient is floor(dividend / divisor), two bits per stage. The caller scales the
  // dividend by one bit more than the mean needs, so the last stage rounds with (q + 1) / 2.
  localparam int STAGES = 21;

  // Two restoring steps; returns the new remainder above the shifted dividend and quotient bits.
  // The remainder stays below the divisor, so the difference fits 11 bits with its sign.
  function automatic logic [51:0] divide_pair(
    input logic [9:0]  partial,
    input logic [41:0] work,
    input logic [9:0]  divisor
  );
    logic [9:0]  remainder;
    logic [41:0] shifted;
    logic [10:0] trial;
    logic [10:0] difference;
    remainder = partial;
    shifted = work;
    for (int step = 0; step < 2; step++) begin
      trial = {remainder, shifted[41]};
      difference = trial - {1'b0, divisor};
      if (difference[10]) begin
        remainder = trial[9:0];
        shifted = {shifted[40:0], 1'b0};
      end else begin
        remainder = difference[9:0];
        shifted = {shifted[40:0], 1'b1};
      end
    end
    return {remainder, shifted};
  endfunction

  // PIPELINE REGISTERS
  logic                 stage_valid     [0:STAGES];
  logic [41:0]          stage_work      [0:STAGES];
  logic [9:0]           stage_divisor   [0:STAGES];
  logic [TAG_WIDTH-1:0] stage_tag       [0:STAGES];
  logic [9:0]           stage_remainder [1:STAGES];

  logic [51:0] stage_next [1:STAGES];

  always_comb begin
    stage_next[1] = divide_pair(10'd0, stage_work[0], stage_divisor[0]);
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_next[stage] = divide_pair(stage_remainder[stage-1], stage_work[stage-1], stage_divisor[stage-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage <= STAGES; stage++) begin
        stage_valid[stage] <= 1'b0;
        stage_work[stage] <= '0;
        stage_divisor[stage] <= '0;
        stage_tag[stage] <= '0;
      end
      for (int stage = 1; stage <= STAGES; stage++) begin
        stage_remainder[stage] <= '0;
      end
    end else begin
      // Input stage
      stage_valid[0] <= in_valid;
      if (in_valid) begin
        stage_work[0] <= in_dividend;
        stage_divisor[0] <= in_divisor;
        stage_tag[0] <= in_tag;
      end

      // Division stages
      for (int stage = 1; stage <= STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        if (stage_valid[stage-1]) begin
          stage_remainder[stage] <= stage_next[stage][51:42];
          stage_work[stage] <= stage_next[stage][41:0];
          stage_divisor[stage] <= stage_divisor[stage-1];
          stage_tag[stage] <= stage_tag[stage-1];
        end
      end
    end
  end

  // Rounding stage
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_mean <= '0;
      out_tag <= '0;
    end else begin
      out_valid <= stage_valid[STAGES];
      if (stage_valid[STAGES]) begin
        out_mean <= {1'b0, stage_work[STAGES][41:1]} + {41'd0, stage_work[STAGES][0]};
        out_tag <= stage_tag[STAGES];
      end
    end
  end

endmodule
