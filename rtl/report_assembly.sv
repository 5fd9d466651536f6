// Collects the three codes of a group into one report beat.
module report_assembly (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [9:0]  in_code,
  input  logic [1:0]  in_kind,      // 0: SNR, 1: QLN, 2: Hlog
  input  logic        in_overrun,
  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic        beat_last
);

  logic [7:0] held_snr;
  logic [7:0] held_qln;
  logic [8:0] group;

  // Codes arrive in the order SNR, QLN, Hlog
  always_ff @(posedge clk) begin
    if (rst) begin
      held_snr <= '0;
      held_qln <= '0;
    end else if (in_valid) begin
      if (in_kind == 2'd0) begin
        held_snr <= in_code[7:0];
      end
      if (in_kind == 2'd1) begin
        held_qln <= in_code[7:0];
      end
    end
  end

  assign beat_valid = in_valid & (in_kind == 2'd2);
  assign beat_data = {5'd0, in_overrun, in_code, held_qln, held_snr};

  // Group count; every report has exactly 512 group beats
  always_ff @(posedge clk) begin
    if (rst) begin
      group <= '0;
    end else if (beat_valid) begin
      group <= group + 1'b1;
    end
  end

  assign beat_last = group == 9'd511;

endmodule
