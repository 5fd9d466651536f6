// West-edge tone registers, clocked only in cycles that carry a tone.
module tone_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        tone_valid,
  input  logic [1:0]  tone_line,
  input  logic [11:0] tone_index,
  input  logic [1:0]  tone_type,
  input  logic [15:0] tone_rx_i,
  input  logic [15:0] tone_rx_q,
  input  logic [15:0] tone_dec_i,
  input  logic [15:0] tone_dec_q,
  output logic        tone_valid_q,
  output logic [1:0]  tone_line_q,
  output logic [11:0] tone_index_q,
  output logic [1:0]  tone_type_q,
  output logic [15:0] tone_rx_i_q,
  output logic [15:0] tone_rx_q_q,
  output logic [15:0] tone_dec_i_q,
  output logic [15:0] tone_dec_q_q
);

  logic tone_clk;

  // The gate takes the port itself, not its register, so that the first tone after a gap is captured.
  clock_gate u_cg_tone (
    .clk         (clk),
    .enable      (tone_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (tone_clk)
  );

  // VALID ON THE FREE CLOCK
  always_ff @(posedge clk) begin
    if (rst) begin
      tone_valid_q <= 1'b0;
    end else begin
      tone_valid_q <= tone_valid;
    end
  end

  // TONE FIELDS
  always_ff @(posedge tone_clk) begin
    if (rst) begin
      tone_line_q <= '0;
      tone_index_q <= '0;
      tone_type_q <= '0;
      tone_rx_i_q <= '0;
      tone_rx_q_q <= '0;
      tone_dec_i_q <= '0;
      tone_dec_q_q <= '0;
    end else begin
      tone_line_q <= tone_line;
      tone_index_q <= tone_index;
      tone_type_q <= tone_type;
      tone_rx_i_q <= tone_rx_i;
      tone_rx_q_q <= tone_rx_q;
      tone_dec_i_q <= tone_dec_i;
      tone_dec_q_q <= tone_dec_q;
    end
  end

endmodule
