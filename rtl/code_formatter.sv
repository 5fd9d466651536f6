// Turns a log2 value into an SNR, QLN or Hlog code with offset, rounding and clamps.
module code_formatter #(
  parameter int TAG_WIDTH = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [21:0]          in_log,
  input  logic                 in_zero,      // the mean was zero
  input  logic                 in_none,      // no measurement
  input  logic                 in_hlog,      // 0: SNR or QLN, 1: Hlog
  input  logic [15:0]          in_offset,    // signed, 1/16 code step
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [9:0]           out_code,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // code = floor((OFFSET * 2^24 - K * L + K * F * 2^16 + 2^27) / 2^28)
  localparam int SCALE_POWER = 24660;
  localparam int SCALE_HLOG = 123302;
  localparam logic [41:0] BIAS_POWER = 42'(longint'(SCALE_POWER) * 8 * 65536 + 134217728);
  localparam logic [41:0] BIAS_HLOG = 42'(longint'(SCALE_HLOG) * 16 * 65536 + 134217728);

  // SCALE
  // K * L is taken in two parts, K = 8192 Kh + 2 Kl, to keep each stage short.
  localparam int HIGH_POWER = SCALE_POWER / 8192;
  localparam int LOW_POWER = (SCALE_POWER % 8192) / 2;
  localparam int HIGH_HLOG = SCALE_HLOG / 8192;
  localparam int LOW_HLOG = (SCALE_HLOG % 8192) / 2;

  logic                 scale_valid;
  logic [25:0]          scale_high;
  logic [29:0]          scale_low;
  logic [15:0]          scale_offset;
  logic                 scale_zero;
  logic                 scale_none;
  logic                 scale_hlog;
  logic [TAG_WIDTH-1:0] scale_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
      scale_high <= '0;
      scale_low <= '0;
      scale_offset <= '0;
      scale_zero <= 1'b0;
      scale_none <= 1'b0;
      scale_hlog <= 1'b0;
      scale_tag <= '0;
    end else begin
      scale_valid <= in_valid;
      if (in_valid) begin
        if (in_hlog) begin
          scale_high <= 26'(in_log) * 26'(HIGH_HLOG);
          scale_low <= 30'(in_log) * 30'(LOW_HLOG);
        end else begin
          scale_high <= 26'(in_log) * 26'(HIGH_POWER);
          scale_low <= 30'(in_log) * 30'(LOW_POWER);
        end
        scale_offset <= in_offset;
        scale_zero <= in_zero;
        scale_none <= in_none;
        scale_hlog <= in_hlog;
        scale_tag <= in_tag;
      end
    end
  end

  // OFFSET, BIAS AND ROUNDING
  // The sum keeps its bits from 2^28 up, which is the floor of the division.
  logic [41:0] offset_term;
  logic [41:0] bias;

  assign offset_term = {{2{scale_offset[15]}}, scale_offset, 24'd0};
  assign bias = scale_hlog ? BIAS_HLOG : BIAS_POWER;

  logic                 sum_valid;
  logic signed [13:0]   rounded;
  logic                 sum_zero;
  logic                 sum_none;
  logic                 sum_hlog;
  logic [TAG_WIDTH-1:0] sum_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      rounded <= '0;
      sum_zero <= 1'b0;
      sum_none <= 1'b0;
      sum_hlog <= 1'b0;
      sum_tag <= '0;
    end else begin
      sum_valid <= scale_valid;
      if (scale_valid) begin
        rounded <= 14'((offset_term + bias - {3'd0, scale_high, 13'd0} - {11'd0, scale_low, 1'b0}) >> 28);
        sum_zero <= scale_zero;
        sum_none <= scale_none;
        sum_hlog <= scale_hlog;
        sum_tag <= scale_tag;
      end
    end
  end

  // CLAMP
  logic [9:0]         top_code;
  logic signed [13:0] top_limit;
  logic [9:0]         code;

  assign top_code = sum_hlog ? 10'd1022 : 10'd254;
  assign top_limit = {4'd0, top_code};

  always_comb begin
    if (sum_none) begin
      code = sum_hlog ? 10'd1023 : 10'd255;
    end else if (sum_zero) begin
      code = top_code;
    end else if (rounded < 0) begin
      code = 10'd0;
    end else if (rounded > top_limit) begin
      code = top_code;
    end else begin
      code = rounded[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_code <= '0;
      out_tag <= '0;
    end else begin
      out_valid <= sum_valid;
      if (sum_valid) begin
        out_code <= code;
        out_tag <= sum_tag;
      end
    end
  end

endmodule
