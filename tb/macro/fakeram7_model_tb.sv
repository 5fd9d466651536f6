// Self-checking test of the 256x256 SRAM macro model: replace on write, old word on read, unknown where stated.
module fakeram7_model_tb;

  logic         clk;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [255:0] wdata;
  logic [255:0] rdata;
  logic         probe;
  logic         four_state;
  int           errors;

  // Halves differ, so that a model that swaps or merges them fails too
  localparam logic [255:0] FIRST = {{16{8'hC3}}, {16{8'h3C}}};
  localparam logic [255:0] SECOND = {{16{8'hA5}}, {16{8'h5A}}};
  localparam logic [255:0] THIRD = {{32{4'b0110}}, 128'd0};
  localparam logic [255:0] NEIGHBOUR = {{16{8'h0F}}, {16{8'hF0}}};

  fakeram7_256x256 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // ONE ACCESS PER CYCLE, DRIVEN AWAY FROM THE RISING EDGE
  task automatic access(input logic enable, input logic write, input logic [7:0] address,
                        input logic [255:0] data);
    @(negedge clk);
    ce = enable;
    we = write;
    addr = address;
    wdata = data;
    @(posedge clk);
    #1;
  endtask

  task automatic expect_word(input string what, input logic [255:0] expected);
    if (rdata !== expected) begin
      errors++;
      $error("%s: read %h, expected %h", what, rdata, expected);
    end
  endtask

  task automatic expect_unknown(input string what);
    if (four_state && !$isunknown(rdata)) begin
      errors++;
      $error("%s: read %h, expected unknown bits", what, rdata);
    end
  endtask

  initial begin
    errors = 0;
    probe = 1'bx;
    four_state = $isunknown(probe);
    ce = 1'b0;
    we = 1'b0;
    addr = 8'd0;
    wdata = '0;

    // POWER-UP CONTENTS
    access(1'b1, 1'b0, 8'd7, '0);
    expect_unknown("power-up word");

    // WRITE REPLACES THE WORD
    // All ones first, so that a write that ORs shows on known bits in the four-state simulator too
    access(1'b1, 1'b1, 8'd3, '1);
    access(1'b1, 1'b1, 8'd3, FIRST);
    access(1'b1, 1'b1, 8'd3, SECOND);
    access(1'b1, 1'b0, 8'd3, '0);
    expect_word("word after two writes", SECOND);

    // A WRITE RETURNS THE OLD WORD
    access(1'b1, 1'b1, 8'd3, THIRD);
    expect_word("read data of a write", SECOND);
    access(1'b1, 1'b0, 8'd3, '0);
    expect_word("word after the third write", THIRD);

    // A WRITE LEAVES OTHER WORDS
    access(1'b1, 1'b1, 8'd4, NEIGHBOUR);
    access(1'b1, 1'b1, 8'd4, FIRST);
    access(1'b1, 1'b0, 8'd3, '0);
    expect_word("word beside two writes", THIRD);
    access(1'b1, 1'b0, 8'd4, '0);
    expect_word("neighbour after two writes", FIRST);

    // A WRITE OF ZERO CLEARS AN UNKNOWN WORD
    access(1'b1, 1'b1, 8'd9, '0);
    access(1'b1, 1'b0, 8'd9, '0);
    expect_word("word written to zero", '0);

    // NO READ, NO DATA
    access(1'b0, 1'b0, 8'd3, '0);
    expect_unknown("read data after a cycle without access");
    access(1'b1, 1'b0, 8'd3, '0);
    expect_word("word kept through an idle cycle", THIRD);

    // UNKNOWN ADDRESS CORRUPTS THE ARRAY
    if (four_state) begin
      access(1'b1, 1'b0, 8'bx, '0);
      access(1'b1, 1'b0, 8'd3, '0);
      expect_unknown("word after an unknown address");
    end

    if (errors == 0) begin
      $display("PASS fakeram7 model (%0s)", four_state ? "four-state" : "two-state");
    end else begin
      $display("FAIL fakeram7 model: %0d errors", errors);
    end
    $finish;
  end

endmodule
