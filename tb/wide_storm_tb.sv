// Random storms of cut symbols under back-pressure on the derivative with one 256 x 256 SRAM per line.
module wide_storm_tb;

  // LIMITS
  localparam int RESET_CYCLES = 16;
  localparam int PACKET_BEATS = 514;
  localparam longint FLUSH_CYCLES = 400000;
  localparam longint CYCLE_LIMIT = 20000000;
  localparam int MAX_POLLS = 20000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] CUT_ADDRESS = 12'h010;
  // write-backs of one word at most this many cycles apart overlap; full groups are 8 apart
  localparam longint NEAR_CYCLES = 7;

  // DESIGN PORTS
  logic clk;
  logic rst_n;
  logic tone_valid;
  logic [1:0] tone_line;
  logic [11:0] tone_index;
  logic [1:0] tone_type;
  logic [15:0] tone_rx_i;
  logic [15:0] tone_rx_q;
  logic [15:0] tone_dec_i;
  logic [15:0] tone_dec_q;
  logic [31:0] rpt_tdata;
  logic rpt_tvalid;
  logic rpt_tready;
  logic rpt_tlast;
  logic axil_clk;
  logic axil_rst_n;
  logic [11:0] axil_awaddr;
  logic axil_awvalid;
  logic axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_wvalid;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready;
  logic [11:0] axil_araddr;
  logic axil_arvalid;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  purslane_snr dut (
    .clk(clk),
    .rst_n(rst_n),
    .tone_valid(tone_valid),
    .tone_line(tone_line),
    .tone_index(tone_index),
    .tone_type(tone_type),
    .tone_rx_i(tone_rx_i),
    .tone_rx_q(tone_rx_q),
    .tone_dec_i(tone_dec_i),
    .tone_dec_q(tone_dec_q),
    .rpt_tdata(rpt_tdata),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tready(rpt_tready),
    .rpt_tlast(rpt_tlast),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  int events;
  // shares of symbols in percent: full, of one tone, cut anywhere (the rest are cut in groups 0
  // to 3); symbols on another line than the last; symbols after a gap; tones after a gap
  int full_percent;
  int one_percent;
  int anywhere_percent;
  int other_line_percent;
  int gap_percent;
  int tone_gap_percent;
  int errors = 0;
  bit streaming = 1'b0;
  bit checking = 1'b0;
  longint cycle = 0;
  int seed;

  // RANDOM NUMBERS
  // An xorshift generator for each process that draws, so that both simulators draw the same
  // streams whatever order they run the processes of one edge in.
  logic [31:0] tone_random;
  logic [31:0] ready_random;

  function automatic int draw(ref logic [31:0] state, input int low, input int high);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return low + int'(state % 32'(high - low + 1));
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle == CYCLE_LIMIT) begin
      fail("watchdog: cycle limit reached");
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  end

  // CLOCKS
  // axil_clk is clk divided by two, its rising edges set in the same step as clk's
  real period_ns;
  real high_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(period_ns - high_ns);
      cycle = cycle + 1;
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // AXI4-LITE
  // One access at a time, driven from the clock edge like the design's own inputs; the sequence
  // posts a request and waits for its completion.
  bit request = 1'b0;
  bit request_done = 1'b0;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] response;
  bit access_busy = 1'b0;

  always @(posedge axil_clk) begin
    if (!access_busy && request && !request_done) begin
      access_busy = 1'b1;
      if (request_write) begin
        axil_awaddr <= request_address;
        axil_awvalid <= 1'b1;
        axil_wdata <= request_data;
        axil_wstrb <= 4'hF;
        axil_wvalid <= 1'b1;
        axil_bready <= 1'b1;
      end else begin
        axil_araddr <= request_address;
        axil_arvalid <= 1'b1;
        axil_rready <= 1'b1;
      end
    end else if (access_busy) begin
      if (axil_awvalid && axil_awready) begin
        axil_awvalid <= 1'b0;
      end
      if (axil_wvalid && axil_wready) begin
        axil_wvalid <= 1'b0;
      end
      if (axil_arvalid && axil_arready) begin
        axil_arvalid <= 1'b0;
      end
      if (axil_bvalid && axil_bready) begin
        axil_bready <= 1'b0;
        access_busy = 1'b0;
        request_done = 1'b1;
      end
      if (axil_rvalid && axil_rready) begin
        response = axil_rdata;
        axil_rready <= 1'b0;
        access_busy = 1'b0;
        request_done = 1'b1;
      end
    end
  end

  task automatic axil_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    request_write = write;
    request_address = address;
    request_data = data;
    request_done = 1'b0;
    request = 1'b1;
    wait (request_done);
    request = 1'b0;
    read_data = response;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    axil_access(1'b1, address, data, unused);
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    axil_access(1'b0, address, '0, data);
  endtask

  // TONE STREAM
  // The current symbol has its tones next_tone to last_tone - 1 still to come; a tone is
  // driven in each cycle without a gap.
  int symbol_line = 0;
  int symbol_type = 0;
  int next_tone = 0;
  int last_tone = 0;
  int gap = 0;
  int symbols = 0;
  int full_symbols = 0;

  function automatic int draw_length();
    int kind;
    int group;
    kind = draw(tone_random, 0, 99);
    if (kind < full_percent) begin
      return 4096;
    end
    if (kind < full_percent + one_percent) begin
      return 1;
    end
    // Only one draw in each statement, since operands may be evaluated in either order
    if (kind < 100 - anywhere_percent) begin
      group = draw(tone_random, 0, 3);
      return 8 * group + draw(tone_random, 1, 7);
    end
    group = draw(tone_random, 0, 510);
    return 8 * group + draw(tone_random, 1, 8);
  endfunction

  task automatic next_symbol();
    if (draw(tone_random, 0, 99) < other_line_percent) begin
      symbol_line = draw(tone_random, 0, 3);
    end
    symbol_type = 0;
    if (draw(tone_random, 0, 9) >= 7) begin
      symbol_type = draw(tone_random, 1, 2);
    end
    next_tone = 0;
    last_tone = draw_length();
    if (last_tone == 4096) begin
      full_symbols++;
    end
    gap = 0;
    if (draw(tone_random, 0, 99) < gap_percent) begin
      gap = draw(tone_random, 1, 10);
    end
    symbols++;
  endtask

  always @(posedge clk) begin
    tone_valid <= 1'b0;
    if (streaming) begin
      if (gap != 0) begin
        gap--;
      end else begin
        tone_valid <= 1'b1;
        tone_line <= 2'(symbol_line);
        tone_index <= 12'(next_tone);
        tone_type <= 2'(symbol_type);
        tone_rx_i <= 16'(draw(tone_random, 0, 4095)) - 16'd2048;
        tone_rx_q <= 16'(draw(tone_random, 0, 4095)) - 16'd2048;
        tone_dec_i <= 16'(draw(tone_random, 0, 255)) - 16'd128;
        tone_dec_q <= 16'(draw(tone_random, 0, 255)) - 16'd128;
        if (symbol_type == 2) begin
          tone_dec_i <= '0;
          tone_dec_q <= '0;
        end
        next_tone++;
        if (next_tone == last_tone) begin
          next_symbol();
        end else if (draw(tone_random, 0, 99) < tone_gap_percent) begin
          gap = draw(tone_random, 1, 2);
        end
      end
    end
  end

  // BACK-PRESSURE
  // Phases of 500 to 5,000 cycles with rpt_tready held high, random at 50% or 10%, or low.
  int ready_mode = 0;
  int ready_left = 0;

  always @(posedge clk) begin
    if (!streaming) begin
      rpt_tready <= 1'b1;
    end else begin
      if (ready_left == 0) begin
        ready_mode = draw(ready_random, 0, 3);
        ready_left = draw(ready_random, 500, 5000);
      end
      ready_left--;
      case (ready_mode)
        0: rpt_tready <= 1'b1;
        1: rpt_tready <= draw(ready_random, 0, 1) == 0;
        2: rpt_tready <= draw(ready_random, 0, 9) == 0;
        default: rpt_tready <= 1'b0;
      endcase
    end
  end

  // REPORT STREAM
  int beats = 0;
  int packets = 0;

  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown({rpt_tvalid, rpt_tlast})) begin
        fail($sformatf("rpt_tvalid %b, rpt_tlast %b", rpt_tvalid, rpt_tlast));
      end else if (rpt_tvalid && rpt_tready) begin
        if ($isunknown(rpt_tdata)) begin
          fail($sformatf("beat %0d with unknown data %h", beats, rpt_tdata));
        end
        beats++;
        if (rpt_tlast != (beats == PACKET_BEATS)) begin
          fail($sformatf("rpt_tlast %b at beat %0d of a packet", rpt_tlast, beats));
        end
        if (rpt_tlast) begin
          beats = 0;
          packets++;
        end
      end
    end
  end

  // WRITE-BACKS AT THE MACROS
  // Counted for the summary: every group write-back, and those within NEAR_CYCLES of a
  // write-back of the same word. Each is checked by the model's bound check.
  int writes = 0;
  int near_writes = 0;

  for (genvar line = 0; line < 4; line++) begin : g_count
    longint last_write [256];

    initial begin
      for (int word = 0; word < 256; word++) begin
        last_write[word] = -1000;
      end
    end

    always @(posedge dut.g_line[line].u_bank_wide.u_bank.u_macro.clk) begin
      if (checking && dut.g_line[line].u_bank_wide.u_bank.u_macro.ce_in === 1'b1
          && dut.g_line[line].u_bank_wide.u_bank.u_macro.we_in === 1'b1
          && dut.g_line[line].u_bank_wide.group_write_pin === 1'b1) begin
        writes++;
        if (cycle - last_write[dut.g_line[line].u_bank_wide.u_bank.u_macro.addr_in] <= NEAR_CYCLES) begin
          near_writes++;
        end
        last_write[dut.g_line[line].u_bank_wide.u_bank.u_macro.addr_in] = cycle;
      end
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] data;
    int polls;
    longint flush_start;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("events=%d", events)) begin
      events = 2000;
    end
    if (!$value$plusargs("full=%d", full_percent)) begin
      full_percent = 3;
    end
    if (!$value$plusargs("one=%d", one_percent)) begin
      one_percent = 27;
    end
    if (!$value$plusargs("anywhere=%d", anywhere_percent)) begin
      anywhere_percent = 15;
    end
    if (!$value$plusargs("other_line=%d", other_line_percent)) begin
      other_line_percent = 40;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 60;
    end
    if (!$value$plusargs("tone_gap=%d", tone_gap_percent)) begin
      tone_gap_percent = 15;
    end
    tone_random = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    ready_random = 32'(seed) * 32'h85EB_CA6B + 32'hC2B2_AE35;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    tone_valid = 1'b0;
    tone_line = '0;
    tone_index = '0;
    tone_type = '0;
    tone_rx_i = '0;
    tone_rx_q = '0;
    tone_dec_i = '0;
    tone_dec_q = '0;
    rpt_tready = 1'b1;
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // RESET AND CONFIGURATION: every line on, windows of one symbol
    repeat (RESET_CYCLES) @(posedge axil_clk);
    @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) @(posedge axil_clk);
    @(negedge clk);
    checking = 1'b1;
    for (int line = 0; line < 4; line++) begin
      axil_write(12'h104 + 12'(32 * line), 32'd1);
      axil_write(12'h100 + 12'(32 * line), 32'd1);
    end
    polls = 0;
    do begin
      axil_read(STATUS_ADDRESS, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < MAX_POLLS);
    if (data[0] !== 1'b1) begin
      fail("initialisation not done");
    end

    // STORM
    @(negedge clk);
    symbol_line = 0;
    next_symbol();
    streaming = 1'b1;
    wait (symbols > events);
    @(negedge clk);
    streaming = 1'b0;

    // FLUSH: every report out, then the counters
    flush_start = cycle;
    do begin
      axil_read(STATUS_ADDRESS, data);
    end while (data[2] !== 1'b0 && cycle - flush_start < FLUSH_CYCLES);
    if (data[2] !== 1'b0) begin
      fail($sformatf("REPORT_BUSY still %b %0d cycles after the last tone", data[2], cycle - flush_start));
    end
    repeat (16) @(posedge clk);
    @(negedge clk);
    if (beats != 0 || rpt_tvalid !== 1'b0) begin
      fail($sformatf("the stream stopped in a packet at beat %0d", beats));
    end
    axil_read(CUT_ADDRESS, data);
    $display("STORM seed %0d: %0d symbols (%0d full), CUT %0d, %0d packets, %0d group write-backs, %0d within %0d cycles of one to the same word, %0d cycles",
             seed, symbols, full_symbols, data[15:0], packets, writes, near_writes, NEAR_CYCLES, cycle);
    if (writes == 0 || near_writes == 0) begin
      fail("no overlapping write-backs");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
