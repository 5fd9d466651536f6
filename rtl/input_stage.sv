// Error vector and its power over three pipeline stages.
module input_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,
  input  logic [15:0] dec_i,
  input  logic [15:0] dec_q,
  output logic [33:0] power
);

  logic [16:0] forward_i;
  logic [16:0] forward_q;
  logic [15:0] backward_i;
  logic [15:0] backward_q;
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic [15:0] high_square_i;
  logic [15:0] high_square_q;
  logic [15:0] cross_i;
  logic [15:0] cross_q;
  logic [15:0] low_square_i;
  logic [15:0] low_square_q;
  logic [33:0] power_sum;

  // STAGE 1: ERROR MAGNITUDE
  // Both differences are formed at once and the non-negative one is kept, so |e| fits 16 bits.
  assign forward_i = {rx_i[15], rx_i} - {dec_i[15], dec_i};
  assign forward_q = {rx_q[15], rx_q} - {dec_q[15], dec_q};
  assign backward_i = dec_i - rx_i;
  assign backward_q = dec_q - rx_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude_i <= '0;
      magnitude_q <= '0;
    end else begin
      magnitude_i <= forward_i[16] ? backward_i : forward_i[15:0];
      magnitude_q <= forward_q[16] ? backward_q : forward_q[15:0];
    end
  end

  // STAGE 2: PARTIAL SQUARES
  // With |e| = h * 2^8 + l, e^2 = h^2 * 2^16 + h * l * 2^9 + l^2.
  always_ff @(posedge clk) begin
    if (rst) begin
      high_square_i <= '0;
      high_square_q <= '0;
      cross_i <= '0;
      cross_q <= '0;
      low_square_i <= '0;
      low_square_q <= '0;
    end else begin
      high_square_i <= magnitude_i[15:8] * magnitude_i[15:8];
      high_square_q <= magnitude_q[15:8] * magnitude_q[15:8];
      cross_i <= magnitude_i[15:8] * magnitude_i[7:0];
      cross_q <= magnitude_q[15:8] * magnitude_q[7:0];
      low_square_i <= magnitude_i[7:0] * magnitude_i[7:0];
      low_square_q <= magnitude_q[7:0] * magnitude_q[7:0];
    end
  end

  // STAGE 3: POWER
  assign power_sum = {2'b0, high_square_i, 16'b0}
                   + {2'b0, high_square_q, 16'b0}
                   + {9'b0, cross_i, 9'b0}
                   + {9'b0, cross_q, 9'b0}
                   + {18'b0, low_square_i}
                   + {18'b0, low_square_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      power <= '0;
    end else begin
      power <= power_sum;
    end
  end

endmodule
