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

  logic signed [16:0] error_i;
  logic signed [16:0] error_q;
  logic signed [8:0]  high_i;
  logic signed [8:0]  high_q;
  logic signed [8:0]  low_i;
  logic signed [8:0]  low_q;
  logic [16:0]        high_square_i;
  logic [16:0]        high_square_q;
  logic signed [17:0] cross_i;
  logic signed [17:0] cross_q;
  logic [15:0]        low_square_i;
  logic [15:0]        low_square_q;
  logic [33:0]        power_sum;

  // STAGE 1: ERROR VECTOR
  always_ff @(posedge clk) begin
    if (rst) begin
      error_i <= '0;
      error_q <= '0;
    end else begin
      error_i <= $signed({rx_i[15], rx_i}) - $signed({dec_i[15], dec_i});
      error_q <= $signed({rx_q[15], rx_q}) - $signed({dec_q[15], dec_q});
    end
  end

  // STAGE 2: PARTIAL SQUARES
  // With e = h * 2^8 + l (h signed, l unsigned), e^2 = h^2 * 2^16 + h * l * 2^9 + l^2.
  assign high_i = error_i[16:8];
  assign high_q = error_q[16:8];
  assign low_i = $signed({1'b0, error_i[7:0]});
  assign low_q = $signed({1'b0, error_q[7:0]});

  always_ff @(posedge clk) begin
    if (rst) begin
      high_square_i <= '0;
      high_square_q <= '0;
      cross_i <= '0;
      cross_q <= '0;
      low_square_i <= '0;
      low_square_q <= '0;
    end else begin
      high_square_i <= 17'(high_i * high_i);
      high_square_q <= 17'(high_q * high_q);
      cross_i <= high_i * low_i;
      cross_q <= high_q * low_q;
      low_square_i <= 16'(low_i * low_i);
      low_square_q <= 16'(low_q * low_q);
    end
  end

  // STAGE 3: POWER
  assign power_sum = {1'b0, high_square_i, 16'b0}
                   + {1'b0, high_square_q, 16'b0}
                   + 34'(cross_i <<< 9)
                   + 34'(cross_q <<< 9)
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
