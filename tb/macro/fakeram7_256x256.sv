// Simulation model of the 256x256 SRAM macro: a write replaces the word, a read returns the old word.
module fakeram7_256x256 #(
  parameter int BITS = 256,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [BITS-1:0] mem [WORD_DEPTH];

  // POWER-UP CONTENTS UNKNOWN
  initial begin
    for (int word = 0; word < WORD_DEPTH; word++) begin
      mem[word] = 'x;
    end
  end

  // ACCESS
  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int word = 0; word < WORD_DEPTH; word++) begin
          mem[word] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
