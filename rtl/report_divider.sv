// Pipelined divider giving one mean, rounded half up, per cycle.
module report_divider #(
  parameter int TAG_WIDTH = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [35:0]          in_dividend,    // taken times 64
  input  logic [9:0]           in_divisor,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [41:0]          out_mean,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // The quotient q = floor(dividend * 64 / divisor) takes two bits per stage, and the mean
  // floor((q + 1) / 2) is dividend * 32 / divisor rounded half up. The six zero bits of the
  // factor 64 enter the last three stages without being stored.
  localparam int STAGES = 21;
  localparam int HELD = 36;

  // Two restoring steps; returns the new remainder above the two quotient bits.
  // The remainder stays below the divisor, so the difference fits 11 bits with its sign.
  function automatic logic [11:0] divide_pair(
    input logic [9:0] partial,
    input logic [1:0] dividend_bits,
    input logic [9:0] divisor
  );
    logic [9:0]  remainder;
    logic [1:0]  quotient;
    logic [10:0] trial;
    logic [10:0] difference;
    remainder = partial;
    for (int step = 1; step >= 0; step--) begin
      trial = {remainder, dividend_bits[step]};
      difference = trial - {1'b0, divisor};
      quotient[step] = ~difference[10];
      if (difference[10]) begin
        remainder = trial[9:0];
      end else begin
        remainder = difference[9:0];
      end
    end
    return {remainder, quotient};
  endfunction

  // INPUT STAGE
  logic                 input_valid;
  logic [HELD-1:0]      input_work;
  logic [9:0]           input_divisor;
  logic [TAG_WIDTH-1:0] input_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_work <= '0;
      input_divisor <= '0;
      input_tag <= '0;
    end else begin
      input_valid <= in_valid;
      if (in_valid) begin
        input_work <= in_dividend;
        input_divisor <= in_divisor;
        input_tag <= in_tag;
      end
    end
  end

  // DIVISION STAGES
  // A stage holds the dividend bits still to come above the quotient bits found so far.
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam int WIDTH = (2 * stage > HELD) ? 2 * stage : HELD;
    localparam int PREVIOUS_WIDTH = (2 * stage - 2 > HELD) ? 2 * stage - 2 : HELD;
    localparam int REMAINDER_WIDTH = (2 * stage < 10) ? 2 * stage : 10;

    logic                      valid;
    logic [WIDTH-1:0]          work;
    logic [TAG_WIDTH-1:0]      tag;
    logic                      previous_valid;
    logic [9:0]                previous_remainder;
    logic [PREVIOUS_WIDTH-1:0] previous_work;
    logic [9:0]                previous_divisor;
    logic [TAG_WIDTH-1:0]      previous_tag;
    logic [1:0]                dividend_bits;
    logic [11:0]               step;
    logic [WIDTH-1:0]          next_work;

    if (stage == 1) begin : g_first
      assign previous_valid = input_valid;
      assign previous_remainder = '0;
      assign previous_work = input_work;
      assign previous_divisor = input_divisor;
      assign previous_tag = input_tag;
    end else begin : g_later
      assign previous_valid = g_stage[stage-1].valid;
      assign previous_remainder = 10'(g_stage[stage-1].g_carry.remainder);
      assign previous_work = g_stage[stage-1].work;
      assign previous_divisor = g_stage[stage-1].g_carry.divisor;
      assign previous_tag = g_stage[stage-1].tag;
    end

    if (2 * stage > HELD) begin : g_tail
      assign dividend_bits = 2'b00;
      assign next_work = {previous_work, step[1:0]};
    end else begin : g_held
      assign dividend_bits = previous_work[HELD-1:HELD-2];
      assign next_work = {previous_work[HELD-3:0], step[1:0]};
    end

    assign step = divide_pair(previous_remainder, dividend_bits, previous_divisor);

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
        work <= '0;
        tag <= '0;
      end else begin
        valid <= previous_valid;
        if (previous_valid) begin
          work <= next_work;
          tag <= previous_tag;
        end
      end
    end

    // The last stage passes on no remainder and no divisor. After k dividend bits the
    // remainder is below 2^k, so the first stages keep fewer bits.
    if (stage < STAGES) begin : g_carry
      logic [REMAINDER_WIDTH-1:0] remainder;
      logic [9:0]                 divisor;

      always_ff @(posedge clk) begin
        if (rst) begin
          remainder <= '0;
          divisor <= '0;
        end else if (previous_valid) begin
          remainder <= step[REMAINDER_WIDTH+1:2];
          divisor <= previous_divisor;
        end
      end
    end
  end

  // ROUNDING STAGE
  logic [41:0] quotient;

  assign quotient = g_stage[STAGES].work;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_mean <= '0;
      out_tag <= '0;
    end else begin
      out_valid <= g_stage[STAGES].valid;
      if (g_stage[STAGES].valid) begin
        out_mean <= {1'b0, quotient[41:1]} + {41'd0, quotient[0]};
        out_tag <= g_stage[STAGES].tag;
      end
    end
  end

endmodule
