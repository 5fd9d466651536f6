// Holds one group word and feeds its four divisions to the divider on four cycles.
module report_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [35:0] in_noise,
  input  logic [35:0] in_quiet,
  input  logic [23:0] in_channel_i,     // signed
  input  logic [23:0] in_channel_q,     // signed
  input  logic        in_overrun,
  input  logic [9:0]  count_data_sync,
  input  logic [9:0]  count_quiet,
  input  logic [9:0]  count_sync,
  output logic        out_valid,
  output logic [35:0] out_dividend,
  output logic [9:0]  out_divisor,
  output logic [1:0]  out_kind,         // 0: channel I, 1: channel Q, 2: noise, 3: quiet
  output logic        out_overrun
);

  // GROUP WORD
  // Groups arrive at least four cycles apart, so the fourth division still reads this
  // word in the cycle the next one is loaded.
  logic [35:0] held_noise;
  logic [35:0] held_quiet;
  logic [23:0] held_channel_i;
  logic [23:0] held_channel_q;
  logic [3:0]  phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_noise <= '0;
      held_quiet <= '0;
      held_channel_i <= '0;
      held_channel_q <= '0;
      out_overrun <= 1'b0;
    end else if (in_valid) begin
      held_noise <= in_noise;
      held_quiet <= in_quiet;
      held_channel_i <= in_channel_i;
      held_channel_q <= in_channel_q;
      out_overrun <= in_overrun;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= {phase[2:0], in_valid};
    end
  end

  // DIVISION SELECT
  // The divider scales every dividend by 2^6, one bit more than the power means keep, for
  // its rounding step. Channel sums need 2^9, so they come shifted by three.
  logic [23:0] channel;
  logic [23:0] magnitude;

  assign channel = phase[0] ? held_channel_i : held_channel_q;
  assign magnitude = channel[23] ? 24'(-channel) : channel;

  assign out_valid = |phase;
  assign out_kind = {phase[2] | phase[3], phase[1] | phase[3]};

  always_comb begin
    if (phase[2]) begin
      out_dividend = held_noise;
      out_divisor = count_data_sync;
    end else if (phase[3]) begin
      out_dividend = held_quiet;
      out_divisor = count_quiet;
    end else begin
      out_dividend = {9'd0, magnitude, 3'd0};
      out_divisor = count_sync;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst) in_valid |-> ~|phase[2:0])
    else $error("group word within four cycles of the previous one");

endmodule
