// Channel power aI*aI + aQ*aQ from two means given on consecutive cycles.
module channel_power #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic                 in_second,     // 0: aI starts the sum, 1: aQ completes it
  input  logic [31:0]          in_mean,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [63:0]          out_power,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // PARTIAL PRODUCTS
  // The square is split into six 16 x 8 products so that no stage holds a full multiplier:
  // a^2 = h*h1 2^40 + h*h0 2^32 + h*l1 2^25 + h*l0 2^17 + l*l1 2^8 + l*l0, for a = {h, l},
  // h = {h1, h0} and l = {l1, l0}.
  logic                 product_valid;
  logic                 product_second;
  logic [TAG_WIDTH-1:0] product_tag;
  logic [5:0][23:0]     product;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_second <= 1'b0;
      product_tag <= '0;
      product <= '0;
    end else begin
      product_valid <= in_valid;
      if (in_valid) begin
        product_second <= in_second;
        product_tag <= in_tag;
        product[5] <= 24'(in_mean[31:16]) * 24'(in_mean[31:24]);
        product[4] <= 24'(in_mean[31:16]) * 24'(in_mean[23:16]);
        product[3] <= 24'(in_mean[31:16]) * 24'(in_mean[15:8]);
        product[2] <= 24'(in_mean[31:16]) * 24'(in_mean[7:0]);
        product[1] <= 24'(in_mean[15:0]) * 24'(in_mean[15:8]);
        product[0] <= 24'(in_mean[15:0]) * 24'(in_mean[7:0]);
      end
    end
  end

  // SQUARE
  logic                 square_valid;
  logic                 square_second;
  logic [TAG_WIDTH-1:0] square_tag;
  logic [63:0]          square;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
      square_second <= 1'b0;
      square_tag <= '0;
      square <= '0;
    end else begin
      square_valid <= product_valid;
      if (product_valid) begin
        square_second <= product_second;
        square_tag <= product_tag;
        square <= {product[5], 40'd0} + {8'd0, product[4], 32'd0} + {15'd0, product[3], 25'd0} + {23'd0, product[2], 17'd0} + {32'd0, product[1], 8'd0} + {40'd0, product[0]};
      end
    end
  end

  // SUM OF SQUARES
  logic sum_valid;
  logic sum_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_second <= 1'b0;
      out_tag <= '0;
      out_power <= '0;
    end else begin
      sum_valid <= square_valid;
      if (square_valid) begin
        sum_second <= square_second;
        out_tag <= square_tag;
        if (square_second) begin
          out_power <= out_power + square;
        end else begin
          out_power <= square;
        end
      end
    end
  end

  assign out_valid = sum_valid & sum_second;

endmodule
