// Shift test of the eight scan chains of a placed or routed netlist.
module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MAX_BITS = 8192;
  localparam int MARGIN_BITS = 512;
  localparam int MIN_COMPARED = 64;
  localparam real PERIOD_NS = 10.0;

  // DESIGN PORTS
  logic clk;
  logic axil_clk;
  logic rst_n;
  logic axil_rst_n;
  logic scan_en;
  logic scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [31:0] rpt_tdata;
  logic rpt_tvalid;
  logic rpt_tlast;
  logic axil_awready;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;

  // Functional inputs stay low and both resets stay released while the chains shift.
  purslane_snr dut (
    .clk(clk),
    .rst_n(rst_n),
    .tone_valid(1'b0),
    .tone_line(2'd0),
    .tone_index(12'd0),
    .tone_type(2'd0),
    .tone_rx_i(16'd0),
    .tone_rx_q(16'd0),
    .tone_dec_i(16'd0),
    .tone_dec_q(16'd0),
    .rpt_tdata(rpt_tdata),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tready(1'b0),
    .rpt_tlast(rpt_tlast),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .axil_awaddr(12'd0),
    .axil_awvalid(1'b0),
    .axil_awready(axil_awready),
    .axil_wdata(32'd0),
    .axil_wstrb(4'd0),
    .axil_wvalid(1'b0),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(1'b0),
    .axil_araddr(12'd0),
    .axil_arvalid(1'b0),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(1'b0),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // EXPECTED CHAINS
  int expected_length [CHAINS];
  bit expected_inverted [CHAINS];
  int longest;
  int bit_count;
  logic [31:0] seed;

  // SHIFTED SEQUENCES
  bit sent [CHAINS][MAX_BITS];
  bit seen [CHAINS][MAX_BITS];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic read_plusargs();
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $fatal(1, "SCAN ERROR no +length%0d given", chain);
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $fatal(1, "SCAN ERROR no +inverted%0d given", chain);
      end
      expected_inverted[chain] = value != 0;
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 32'd1;
    end
    bit_count = longest + MARGIN_BITS;
    if (bit_count > MAX_BITS) begin
      $fatal(1, "SCAN ERROR chains of %0d flops exceed the bench's %0d bits", longest, MAX_BITS);
    end
  endtask

  // SEQUENCES
  // Each chain gets its own xorshift sequence, so a link that crosses chains shows.
  task automatic make_sequences();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = seed ^ (32'h9E37_79B9 * (chain + 1));
      for (int position = 0; position < bit_count; position++) begin
        state = xorshift(state);
        sent[chain][position] = state[7];
      end
    end
  endtask

  // SHIFT
  // scan_in changes and scan_out is read at the falling edge, half a cycle from either rising edge.
  task automatic shift();
    for (int position = 0; position < bit_count; position++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][position];
      end
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axil_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      axil_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][position] = scan_out[chain];
      end
    end
  endtask

  // A bit shifted in at edge k leaves at edge k + length - 1, so seen[k + delay] follows sent[k]
  // with delay = length - 1.
  function automatic bit follows(input int chain, input int delay, input bit inverted);
    for (int position = delay; position < bit_count; position++) begin
      if (seen[chain][position] != (sent[chain][position - delay] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string polarity(input bit inverted);
    string name;
    name = inverted ? "inverted" : "true";
    return name;
  endfunction

  // CHECK
  task automatic check_chains(output int failures);
    int found;
    int found_length;
    bit found_inverted;
    string verdict;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 0;
      found_length = 0;
      found_inverted = 1'b0;
      for (int delay = 0; delay <= bit_count - MIN_COMPARED; delay++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (follows(chain, delay, inverted[0])) begin
            found++;
            found_length = delay + 1;
            found_inverted = inverted[0];
          end
        end
      end
      if (found == 1 && found_length == expected_length[chain] && found_inverted == expected_inverted[chain]) begin
        verdict = "PASS";
      end else begin
        verdict = "FAIL";
        failures++;
      end
      if (found == 0) begin
        $display("SCAN chain %0d expected %0d flops %s, no shift of the sequence found: %s", chain,
                 expected_length[chain], polarity(expected_inverted[chain]), verdict);
      end else if (found > 1) begin
        $display("SCAN chain %0d expected %0d flops %s, %0d shifts match: %s", chain, expected_length[chain],
                 polarity(expected_inverted[chain]), found, verdict);
      end else begin
        $display("SCAN chain %0d expected %0d flops %s, found %0d flops %s: %s", chain, expected_length[chain],
                 polarity(expected_inverted[chain]), found_length,
                 polarity(found_inverted), verdict);
      end
    end
  endtask

  initial begin
    int failures;
    clk = 1'b0;
    axil_clk = 1'b0;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    read_plusargs();
    make_sequences();
    shift();
    check_chains(failures);
    $display("SCAN %0d bits shifted into each chain at %0.1f ns a cycle", bit_count, PERIOD_NS);
    if (failures == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
