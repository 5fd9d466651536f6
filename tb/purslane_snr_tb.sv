module purslane_snr_tb;

  // LIMITS
  localparam int STIM_WORDS = 65536;
  localparam int EXPECT_WORDS = 262144;
  localparam int PACKET_BEATS = 514;
  localparam int MAX_PACKETS = EXPECT_WORDS / (PACKET_BEATS + 1) + 1;
  localparam int RESET_CYCLES = 16;
  localparam longint STALL_CYCLES = 20000;
  localparam longint END_QUIET_CYCLES = 1500;
  localparam longint DRAIN_LIMIT = 8192;
  localparam longint DRAIN_SETTLE = 16384;
  localparam int MAX_ERRORS = 10;
  localparam int MAX_POLLS = 1000;
  localparam logic [31:0] OVERRUN_WORD = 32'h07FF_FFFF;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;

  // STIMULUS OPCODES
  localparam logic [7:0] OP_SYM = 8'h01;
  localparam logic [7:0] OP_TONE = 8'h02;
  localparam logic [7:0] OP_IDLE = 8'h03;
  localparam logic [7:0] OP_AXI_WRITE = 8'h04;
  localparam logic [7:0] OP_AXI_READ = 8'h05;
  localparam logic [7:0] OP_RESET = 8'h06;
  localparam logic [7:0] OP_TREADY = 8'h07;
  localparam logic [7:0] OP_WAIT_INIT = 8'h08;
  localparam logic [7:0] OP_MARK = 8'h09;
  localparam logic [7:0] OP_END = 8'hFF;

  // EXPECTED RECORD KINDS
  localparam logic [3:0] KIND_PACKET = 4'h1;
  localparam logic [3:0] KIND_BEAT = 4'h2;
  localparam logic [3:0] KIND_END = 4'hF;

  // PACKET STATES
  localparam int PACKET_PENDING = 0;
  localparam int PACKET_RECEIVING = 1;
  localparam int PACKET_RECEIVED = 2;
  localparam int PACKET_SKIPPED = 3;
  localparam int PACKET_CUT = 4;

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

  // TEST CASE
  string test_name;
  string case_folder;
  logic [127:0] stim [STIM_WORDS];
  logic [39:0] expected [EXPECT_WORDS];
  bit loaded = 1'b0;
  bit finished = 1'b0;
  int error_count = 0;

  // expected packets in file order
  int packet_count = 0;
  int packet_record [MAX_PACKETS];
  int packet_line [MAX_PACKETS];
  bit packet_optional [MAX_PACKETS];
  int packet_state [MAX_PACKETS];
  int next_packet [4];
  longint close_cycle [int unsigned];

  // CLOCKS
  real period_ns;
  real high_ns;
  real low_ns;
  longint cycle;
  bit axil_edge;
  longint cycle_limit;

  // cycle counting is done here, before the edge, so that every process sees one value
  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    cycle = 0;
    axil_edge = 1'b0;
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
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    load_test();
    loaded = 1'b1;
    while (!finished) begin
      #(low_ns);
      cycle = cycle + 1;
      axil_edge = !axil_clk;
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // REPORTING
  // The verdict is printed once; later calls only stop the run again.
  task automatic finish_run();
    if (finished) begin
      $finish;
      return;
    end
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    error_count++;
    $display("BENCH FAIL: %s (cycle %0d, %0d ns)", message, cycle, $time);
    if (error_count >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic fail_fatal(input string message);
    fail(message);
    if (!finished) begin
      finish_run();
    end
  endtask

  // TONE DATA GENERATOR
  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // LOADING
  task automatic load_test();
    int index;
    int beats;
    logic [127:0] word;
    logic [39:0] record;
    longint estimate;
    bit stim_ended;
    bit expect_ended;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      fail_fatal("no +test=NAME given");
      return;
    end
    for (int i = 0; i < STIM_WORDS; i++) begin
      stim[i] = 'x;
    end
    for (int i = 0; i < EXPECT_WORDS; i++) begin
      expected[i] = 'x;
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    $readmemh({case_folder, "/", test_name, ".stim"}, stim);
    $readmemh({case_folder, "/", test_name, ".exp"}, expected);

    // stimulus: every opcode known, an END present, and a cycle budget
    estimate = 0;
    stim_ended = 1'b0;
    for (index = 0; index < STIM_WORDS && !stim_ended; index++) begin
      word = stim[index];
      if ($isunknown(word) || word == '0) begin
        fail_fatal($sformatf("stimulus word %0d of %s/%s.stim is missing or unknown before END", index,
                             case_folder, test_name));
        return;
      end
      case (word[127:120])
        OP_SYM: begin
          estimate += longint'(word[59:44]) + longint'(word[43:31]);
          if (word[30:23] != 0) begin
            estimate += longint'(word[43:31]) / longint'(word[30:23]);
          end
        end
        OP_TONE: estimate += longint'(word[39:24]) + 1;
        OP_IDLE: estimate += longint'(word[119:88]);
        OP_AXI_WRITE: estimate += 100;
        OP_AXI_READ: estimate += 100;
        OP_RESET: estimate += longint'(word[117:102]) + longint'(word[100:93]) + 10;
        OP_TREADY: estimate += 0;
        OP_WAIT_INIT: estimate += 4000;
        OP_MARK: estimate += 0;
        OP_END: stim_ended = 1'b1;
        default: begin
          fail_fatal($sformatf("stimulus word %0d has unknown opcode %02h", index, word[127:120]));
          return;
        end
      endcase
    end
    if (!stim_ended) begin
      fail_fatal("stimulus has no END command");
      return;
    end

    // expected reports: PACKET records each followed by exactly 514 BEAT records, then END
    expect_ended = 1'b0;
    index = 0;
    while (!expect_ended) begin
      if (index >= EXPECT_WORDS) begin
        fail_fatal("expected reports have no END record");
        return;
      end
      record = expected[index];
      if ($isunknown(record) || record == '0) begin
        fail_fatal($sformatf("expected record %0d of %s/%s.exp is missing or unknown before END", index,
                             case_folder, test_name));
        return;
      end
      if (record[39:36] == KIND_END) begin
        expect_ended = 1'b1;
      end else if (record[39:36] == KIND_PACKET) begin
        if (packet_count >= MAX_PACKETS) begin
          fail_fatal("too many expected packets");
          return;
        end
        beats = 0;
        while (index + 1 + beats < EXPECT_WORDS && !$isunknown(expected[index + 1 + beats])
               && expected[index + 1 + beats][39:36] == KIND_BEAT) begin
          beats++;
        end
        if (beats != PACKET_BEATS) begin
          fail_fatal($sformatf("expected packet at record %0d has %0d beats", index, beats));
          return;
        end
        packet_record[packet_count] = index;
        packet_line[packet_count] = int'(expected[index + 1][1:0]);
        packet_optional[packet_count] = record[32];
        packet_state[packet_count] = PACKET_PENDING;
        close_cycle[record[31:0]] = -1;
        packet_count++;
        index += 1 + PACKET_BEATS;
      end else begin
        fail_fatal($sformatf("expected record %0d has unknown kind %0h", index, record[39:36]));
        return;
      end
    end
    for (int line = 0; line < 4; line++) begin
      next_packet[line] = 0;
    end
    cycle_limit = 2 * estimate + 200000 + longint'(packet_count) * 2 * DRAIN_LIMIT;
    $display("NOTE run %s: %0d expected packets, cycle limit %0d, clk period %0.3f ns",
             test_name, packet_count, cycle_limit, period_ns);
  endtask

  // RESET HISTORY
  // Bit k holds the port value sampled k edges ago. The synchronizers assert and release two
  // edges after the port, so flops are cleared on the edge at which bit 2 is low and outputs
  // show it one sample later (bit 3). Outputs are judged only once the first reset has acted.
  localparam int FIRST_STREAM_CHECK = 5;
  localparam int FIRST_AXIL_CHECK = 9;
  logic [7:0] rst_history = 8'hFF;
  logic [7:0] axil_history = 8'hFF;
  bit stream_known = 1'b0;
  bit axil_known = 1'b0;
  longint last_progress = 0;

  task automatic sample_resets();
    rst_history = {rst_history[6:0], rst_n};
    if (cycle > RESET_CYCLES && rst_history[4:0] == 5'b11111) begin
      stream_known = 1'b1;
    end
    if (axil_edge) begin
      axil_history = {axil_history[6:0], axil_rst_n};
      if (cycle > RESET_CYCLES && axil_history[4:0] == 5'b11111) begin
        axil_known = 1'b1;
      end
    end
  endtask

  // REPORT STREAM RECEIVER AND CHECKS
  bit last_valid = 1'b0;
  bit last_ready = 1'b0;
  logic [31:0] last_data = '0;
  bit last_last = 1'b0;
  longint last_stall = -DRAIN_SETTLE;
  longint last_busy = 0;
  int receive_count = 0;
  logic [31:0] receive_header = '0;
  int current_packet = -1;
  int packet_errors = 0;
  int packets_received = 0;
  int packets_skipped = 0;
  int packets_cut = 0;
  longint beats_received = 0;
  longint drain_max = -1;
  longint drain_stalled_max = -1;
  int drain_packets = 0;

  function automatic string describe(input int packet);
    logic [31:0] header;
    logic [31:0] closing_tone;
    string note;
    header = expected[packet_record[packet] + 1][31:0];
    closing_tone = expected[packet_record[packet]][31:0];
    note = "";
    if (packet_optional[packet]) begin
      note = ", optional";
    end
    return $sformatf("expected packet %0d (line %0d window %0d, closing tone %0d%s)", packet,
                     header[1:0], header[31:16], closing_tone, note);
  endfunction

  task automatic match_packet(input logic [31:0] header0, input logic [31:0] header1);
    int line;
    int packet;
    line = int'(header0[1:0]);
    packet = next_packet[line];
    current_packet = -1;
    while (packet < packet_count && current_packet < 0) begin
      if (packet_line[packet] != line || packet_state[packet] != PACKET_PENDING) begin
        packet++;
      end else if (expected[packet_record[packet] + 1][31:0] == header0
                   && expected[packet_record[packet] + 2][31:0] == header1) begin
        current_packet = packet;
      end else if (packet_optional[packet]) begin
        packet++;
      end else begin
        fail($sformatf("packet with header %08h %08h received where %s with header %08h %08h is due",
                       header0, header1, describe(packet), expected[packet_record[packet] + 1][31:0],
                       expected[packet_record[packet] + 2][31:0]));
        return;
      end
    end
    if (current_packet < 0) begin
      fail($sformatf("packet with header %08h %08h (line %0d window %0d) matches no expected packet",
                     header0, header1, line, header0[31:16]));
      return;
    end
    for (int skipped = next_packet[line]; skipped < current_packet; skipped++) begin
      if (packet_line[skipped] == line && packet_state[skipped] == PACKET_PENDING) begin
        packet_state[skipped] = PACKET_SKIPPED;
        packets_skipped++;
        $display("NOTE %s not sent, skipped (cycle %0d)", describe(skipped), cycle);
      end
    end
    packet_state[current_packet] = PACKET_RECEIVING;
    next_packet[line] = current_packet + 1;
    packet_errors = 0;
  endtask

  task automatic complete_packet();
    logic [31:0] closing_tone;
    longint drain;
    packet_state[current_packet] = PACKET_RECEIVED;
    packets_received++;
    closing_tone = expected[packet_record[current_packet]][31:0];
    if (close_cycle[closing_tone] < 0) begin
      fail($sformatf("%s received but its closing tone was never driven", describe(current_packet)));
      return;
    end
    drain = cycle - close_cycle[closing_tone];
    // A stall lets reports of several lines queue up; after DRAIN_SETTLE cycles of rpt_tready high
    // the queue has drained, since windows close at most once every 4,096 cycles.
    if (last_stall < close_cycle[closing_tone] - DRAIN_SETTLE) begin
      drain_packets++;
      if (drain > drain_max) begin
        drain_max = drain;
      end
      if (drain > DRAIN_LIMIT) begin
        fail($sformatf("%s took %0d cycles from its closing tone to its last beat with rpt_tready high",
                       describe(current_packet), drain));
      end
    end else if (drain > drain_stalled_max) begin
      drain_stalled_max = drain;
    end
  endtask

  task automatic receive_beat(input logic [31:0] data, input logic last);
    logic [39:0] record;
    string note;
    beats_received++;
    if (receive_count == 0) begin
      receive_header = data;
    end else if (receive_count == 1) begin
      match_packet(receive_header, data);
    end else if (current_packet >= 0) begin
      record = expected[packet_record[current_packet] + 1 + receive_count];
      if (data != record[31:0] && !(record[32] && data == OVERRUN_WORD)) begin
        packet_errors++;
        note = "";
        if (record[32]) begin
          note = " or the overrun word";
        end
        if (packet_errors <= 4) begin
          fail($sformatf("%s beat %0d (group %0d): got %08h, expected %08h%s", describe(current_packet),
                         receive_count, receive_count - 2, data, record[31:0], note));
        end
      end
    end
    receive_count++;
    if (last && receive_count != PACKET_BEATS) begin
      fail($sformatf("rpt_tlast on beat %0d of a packet (header %08h)", receive_count - 1, receive_header));
    end
    if (!last && receive_count == PACKET_BEATS) begin
      fail($sformatf("rpt_tlast missing on the last beat of a packet (header %08h)", receive_header));
    end
    if (last || receive_count == PACKET_BEATS) begin
      if (current_packet >= 0 && receive_count == PACKET_BEATS) begin
        complete_packet();
      end
      receive_count = 0;
      current_packet = -1;
    end
  endtask

  task automatic check_stream();
    bit reset_recent;
    bit in_reset;
    reset_recent = rst_history[4:2] != 3'b111;
    in_reset = !rst_history[3];

    if (stream_known) begin
      if ($isunknown(rpt_tvalid) || $isunknown(rpt_tlast)) begin
        fail($sformatf("rpt_tvalid or rpt_tlast unknown (%b %b)", rpt_tvalid, rpt_tlast));
      end else if (rpt_tvalid && $isunknown(rpt_tdata)) begin
        fail($sformatf("rpt_tdata unknown while rpt_tvalid is high (%h)", rpt_tdata));
      end
    end
    if (in_reset && rpt_tvalid === 1'b1) begin
      fail("rpt_tvalid high while the compute domain is in reset");
    end
    if (last_valid && !last_ready && !reset_recent) begin
      if (rpt_tvalid !== 1'b1) begin
        fail("rpt_tvalid fell without a transfer");
      end else if (rpt_tdata !== last_data || rpt_tlast !== last_last) begin
        fail($sformatf("rpt_tdata or rpt_tlast changed while stalled (%08h %b, was %08h %b)", rpt_tdata,
                       rpt_tlast, last_data, last_last));
      end
    end

    if (rpt_tvalid === 1'b1 && rpt_tready === 1'b1) begin
      last_progress = cycle;
      receive_beat(rpt_tdata, rpt_tlast === 1'b1);
    end

    // a packet cut by rst_n is discarded
    if (!rst_history[2] && receive_count != 0) begin
      if (current_packet >= 0) begin
        packet_state[current_packet] = PACKET_CUT;
        if (packet_optional[current_packet]) begin
          $display("NOTE %s cut by rst_n after %0d beats (cycle %0d)", describe(current_packet),
                   receive_count, cycle);
        end else begin
          fail($sformatf("%s cut by rst_n after %0d beats but not optional", describe(current_packet),
                         receive_count));
        end
      end else begin
        $display("NOTE a packet cut by rst_n after %0d beats (cycle %0d)", receive_count, cycle);
      end
      packets_cut++;
      receive_count = 0;
      current_packet = -1;
    end

    last_valid = rpt_tvalid === 1'b1;
    last_ready = rpt_tready === 1'b1;
    last_data = rpt_tdata;
    last_last = rpt_tlast === 1'b1;
    if (rpt_tready !== 1'b1) begin
      last_stall = cycle;
    end
    if (rpt_tvalid !== 1'b0) begin
      last_busy = cycle;
    end
  endtask

  // AXI4-LITE MASTER
  localparam int WRITE_IDLE = 0;
  localparam int WRITE_ADDRESS = 1;
  localparam int WRITE_RESPONSE = 2;
  localparam int READ_IDLE = 0;
  localparam int READ_ADDRESS = 1;
  localparam int READ_DATA = 2;

  logic [47:0] write_queue [$];
  int write_state = WRITE_IDLE;
  bit write_address_done = 1'b0;
  bit write_data_done = 1'b0;
  logic [11:0] write_address = '0;
  int writes_issued = 0;
  int writes_completed = 0;
  int writes_dropped = 0;
  int read_state = READ_IDLE;
  bit read_requested = 1'b0;
  logic [11:0] read_address = '0;
  bit read_done = 1'b0;
  bit read_dropped = 1'b0;
  logic [31:0] read_data = '0;
  logic [31:0] axil_random = 32'h2545_F491;
  bit last_bvalid = 1'b0;
  bit last_bready = 1'b0;
  logic [1:0] last_bresp = '0;
  bit last_rvalid = 1'b0;
  bit last_rready = 1'b0;
  logic [31:0] last_rdata = '0;
  logic [1:0] last_rresp = '0;

  task automatic check_axil();
    bit reset_recent;
    bit in_reset;
    reset_recent = axil_history[4:2] != 3'b111;
    in_reset = !axil_history[3];

    if (axil_known) begin
      if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid})) begin
        fail($sformatf("AXI4-Lite control output unknown (awready %b wready %b bvalid %b arready %b rvalid %b)",
                       axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid));
      end
      if (axil_bvalid === 1'b1 && $isunknown(axil_bresp)) begin
        fail("axil_bresp unknown while axil_bvalid is high");
      end
      if (axil_rvalid === 1'b1 && $isunknown({axil_rresp, axil_rdata})) begin
        fail($sformatf("axil_rdata or axil_rresp unknown while axil_rvalid is high (%h)", axil_rdata));
      end
    end
    if (in_reset && (axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1
                     || axil_bvalid === 1'b1 || axil_rvalid === 1'b1)) begin
      fail("AXI4-Lite ready or valid high while the AXI4-Lite domain is in reset");
    end

    // the slave's flops are cleared at this edge, so no request may be taken at it
    if (!axil_history[2] && ((axil_awvalid && axil_awready === 1'b1) || (axil_wvalid && axil_wready === 1'b1))) begin
      fail($sformatf("write to %03h taken at an edge at which the AXI4-Lite domain is in reset (axil_rst_n low %0d edges)",
                     axil_awaddr, 8 - $countones(axil_history)));
    end
    if (!axil_history[2] && axil_arvalid && axil_arready === 1'b1) begin
      fail($sformatf("read of %03h taken at an edge at which the AXI4-Lite domain is in reset (axil_rst_n low %0d edges)",
                     axil_araddr, 8 - $countones(axil_history)));
    end
    if (last_bvalid && !last_bready && !reset_recent) begin
      if (axil_bvalid !== 1'b1) begin
        fail("axil_bvalid fell without a transfer");
      end else if (axil_bresp !== last_bresp) begin
        fail("axil_bresp changed while stalled");
      end
    end
    if (last_rvalid && !last_rready && !reset_recent) begin
      if (axil_rvalid !== 1'b1) begin
        fail("axil_rvalid fell without a transfer");
      end else if (axil_rdata !== last_rdata || axil_rresp !== last_rresp) begin
        fail("axil_rdata or axil_rresp changed while stalled");
      end
    end
    if (axil_bvalid === 1'b1 && write_state != WRITE_RESPONSE) begin
      fail("axil_bvalid high with no write awaiting its response");
    end
    if (axil_rvalid === 1'b1 && read_state != READ_DATA) begin
      fail("axil_rvalid high with no read awaiting its data");
    end
    if (axil_bvalid === 1'b1 && axil_bready === 1'b1 && axil_bresp !== 2'b00) begin
      fail($sformatf("write response %b is not OKAY", axil_bresp));
    end
    if (axil_rvalid === 1'b1 && axil_rready === 1'b1 && axil_rresp !== 2'b00) begin
      fail($sformatf("read response %b is not OKAY", axil_rresp));
    end

    last_bvalid = axil_bvalid === 1'b1;
    last_bready = axil_bready === 1'b1;
    last_bresp = axil_bresp;
    last_rvalid = axil_rvalid === 1'b1;
    last_rready = axil_rready === 1'b1;
    last_rdata = axil_rdata;
    last_rresp = axil_rresp;
  endtask

  // Handshakes are taken on the values seen at this edge; new requests go out with nonblocking
  // assignments and are seen by the slave at the next edge.
  task automatic step_axil_write();
    logic [47:0] request;
    bit slave_reset;
    slave_reset = !axil_history[2];

    if (write_state == WRITE_ADDRESS) begin
      if (axil_awvalid && axil_awready === 1'b1) begin
        write_address_done = 1'b1;
        axil_awvalid <= 1'b0;
      end
      if (axil_wvalid && axil_wready === 1'b1) begin
        write_data_done = 1'b1;
        axil_wvalid <= 1'b0;
      end
      if (write_address_done && write_data_done) begin
        write_state = WRITE_RESPONSE;
      end
    end else if (write_state == WRITE_RESPONSE) begin
      if (axil_bvalid === 1'b1 && axil_bready) begin
        writes_completed++;
        last_progress = cycle;
        write_state = WRITE_IDLE;
      end
    end

    // a response the slave drops in its reset is abandoned; a request not yet taken is held
    if (slave_reset && (write_state == WRITE_RESPONSE
                        || (write_state == WRITE_ADDRESS && (write_address_done || write_data_done)))) begin
      $display("NOTE write to %03h dropped by axil_rst_n (cycle %0d)", write_address, cycle);
      axil_awvalid <= 1'b0;
      axil_wvalid <= 1'b0;
      writes_completed++;
      writes_dropped++;
      write_state = WRITE_IDLE;
    end

    if (write_state == WRITE_IDLE && write_queue.size() != 0) begin
      request = write_queue.pop_front();
      write_address = request[47:36];
      axil_awaddr <= request[47:36];
      axil_wdata <= request[35:4];
      axil_wstrb <= request[3:0];
      axil_awvalid <= 1'b1;
      axil_wvalid <= 1'b1;
      write_address_done = 1'b0;
      write_data_done = 1'b0;
      write_state = WRITE_ADDRESS;
    end
    axil_bready <= write_state != WRITE_IDLE && axil_random[1:0] != 2'b00;
  endtask

  task automatic step_axil_read();
    bit slave_reset;
    slave_reset = !axil_history[2];

    if (read_state == READ_ADDRESS) begin
      if (axil_arvalid && axil_arready === 1'b1) begin
        axil_arvalid <= 1'b0;
        read_state = READ_DATA;
      end
    end else if (read_state == READ_DATA) begin
      if (axil_rvalid === 1'b1 && axil_rready) begin
        read_data = axil_rdata;
        read_done = 1'b1;
        read_dropped = 1'b0;
        last_progress = cycle;
        read_state = READ_IDLE;
      end
    end

    if (slave_reset && read_state == READ_DATA) begin
      $display("NOTE read of %03h dropped by axil_rst_n (cycle %0d)", read_address, cycle);
      read_done = 1'b1;
      read_dropped = 1'b1;
      read_state = READ_IDLE;
    end

    if (read_state == READ_IDLE && read_requested) begin
      read_requested = 1'b0;
      axil_araddr <= read_address;
      axil_arvalid <= 1'b1;
      read_state = READ_ADDRESS;
    end
    axil_rready <= read_state != READ_IDLE && axil_random[3:2] != 2'b00;
  endtask

  // RESET SEQUENCER
  bit reset_active = 1'b0;
  bit reset_low = 1'b0;
  bit reset_compute = 1'b0;
  bit reset_axil = 1'b0;
  int reset_count = 0;
  int reset_length = 0;

  task automatic step_resets();
    if (cycle == RESET_CYCLES) begin
      rst_n <= 1'b1;
      axil_rst_n <= 1'b1;
    end
    if (!reset_active) begin
      return;
    end
    last_progress = cycle;
    if (!reset_low) begin
      if (reset_count == 0) begin
        if (reset_compute) begin
          rst_n <= 1'b0;
        end
        if (reset_axil) begin
          axil_rst_n <= 1'b0;
        end
        reset_low = 1'b1;
        reset_count = reset_length;
      end else begin
        reset_count--;
      end
    end else begin
      reset_count--;
      if (reset_count == 0) begin
        rst_n <= 1'b1;
        axil_rst_n <= 1'b1;
        reset_active = 1'b0;
        reset_low = 1'b0;
      end
    end
  endtask

  // REPORT STREAM READY
  int tready_mode = 0;
  logic [7:0] tready_probability = '0;
  logic [31:0] tready_random = 32'h1;

  task automatic step_tready();
    case (tready_mode)
      0: rpt_tready <= 1'b1;
      1: begin
        tready_random = xorshift(tready_random);
        rpt_tready <= tready_random[7:0] < tready_probability;
      end
      default: rpt_tready <= 1'b0;
    endcase
  endtask

  // COMMAND SEQUENCER
  int program_counter = 0;
  bit command_active = 1'b0;
  logic [127:0] command = '0;
  logic [7:0] opcode = '0;
  int unsigned tone_sequence = 0;

  // state of SYM, TONE and IDLE
  int gap_left = 0;
  int tones_left = 0;
  int tone_number = 0;
  bit intra_gap = 1'b0;
  logic [31:0] symbol_state = '0;

  // state of waiting commands
  int write_ticket = 0;
  bit read_issued = 1'b0;
  int polls = 0;
  bit reset_started = 1'b0;

  task automatic drive_tone(input logic [1:0] line, input logic [1:0] kind, input logic [11:0] index,
                            input logic [15:0] rx_i, input logic [15:0] rx_q, input logic [15:0] dec_i,
                            input logic [15:0] dec_q);
    tone_valid <= 1'b1;
    tone_line <= line;
    tone_type <= kind;
    tone_index <= index;
    tone_rx_i <= rx_i;
    tone_rx_q <= rx_q;
    tone_dec_i <= dec_i;
    tone_dec_q <= dec_q;
    if (close_cycle.exists(tone_sequence)) begin
      close_cycle[tone_sequence] = cycle + 1;
    end
    tone_sequence++;
    last_progress = cycle;
  endtask

  task automatic drive_symbol_tone();
    logic [31:0] first;
    logic [31:0] second;
    logic [3:0] shift;
    logic signed [15:0] noise_i16;
    logic signed [15:0] noise_q16;
    logic signed [17:0] noise_i;
    logic signed [17:0] noise_q;
    logic signed [17:0] amplitude;
    logic signed [17:0] symbol_i;
    logic signed [17:0] symbol_q;
    logic [15:0] rx_i;
    logic [15:0] rx_q;
    logic [15:0] dec_i;
    logic [15:0] dec_q;
    logic element;

    first = xorshift(symbol_state);
    second = xorshift(first);
    symbol_state = second;
    shift = command[111:108] + 4'(tone_number >> 9);
    noise_i16 = second[15:0];
    noise_q16 = second[31:16];
    noise_i16 = noise_i16 >>> shift;
    noise_q16 = noise_q16 >>> shift;
    noise_i = 18'(noise_i16);
    noise_q = 18'(noise_q16);
    amplitude = $signed({2'b00, command[107:92]});
    element = command[115];

    symbol_i = first[0] ? -amplitude : amplitude;
    symbol_q = first[1] ? -amplitude : amplitude;
    if (command[117:116] == 2'd1) begin
      symbol_i = element ? -amplitude : amplitude;
      symbol_q = symbol_i;
    end else if (command[117:116] == 2'd2) begin
      symbol_i = '0;
      symbol_q = '0;
    end

    case (command[114:112])
      3'd0: begin
        dec_i = symbol_i[15:0];
        dec_q = symbol_q[15:0];
        rx_i = saturate16(symbol_i + noise_i);
        rx_q = saturate16(symbol_q + noise_q);
      end
      3'd1: begin
        rx_i = 16'h7FFF;
        rx_q = 16'h7FFF;
        dec_i = 16'h8000;
        dec_q = 16'h8000;
      end
      3'd2: begin
        rx_i = symbol_i[15:0];
        rx_q = symbol_q[15:0];
        dec_i = symbol_i[15:0];
        dec_q = symbol_q[15:0];
      end
      3'd3: begin
        rx_i = element ? 16'h8000 : 16'h7FFF;
        rx_q = rx_i;
        dec_i = '0;
        dec_q = '0;
      end
      default: begin
        fail_fatal($sformatf("SYM command %0d has unknown mode %0d", program_counter - 1, command[114:112]));
        return;
      end
    endcase
    drive_tone(command[119:118], command[117:116], 12'(tone_number), rx_i, rx_q, dec_i, dec_q);
  endtask

  function automatic bit required_packets_done();
    for (int packet = 0; packet < packet_count; packet++) begin
      if (packet_state[packet] != PACKET_RECEIVED && packet_state[packet] != PACKET_CUT
          && !packet_optional[packet]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic end_of_test();
    for (int packet = 0; packet < packet_count; packet++) begin
      if (packet_state[packet] == PACKET_PENDING && packet_optional[packet]) begin
        packet_state[packet] = PACKET_SKIPPED;
        packets_skipped++;
        $display("NOTE %s not sent, skipped", describe(packet));
      end
    end
    $display("NOTE run %s: %0d packets received, %0d optional packets not sent, %0d cut by reset, %0d beats, %0d tones, %0d writes (%0d dropped), %0d cycles",
             test_name, packets_received, packets_skipped, packets_cut, beats_received, tone_sequence,
             writes_completed, writes_dropped, cycle);
    if (drain_packets != 0) begin
      $display("FIGURE drain_cycles %0d", drain_max);
    end else if (packets_received != 0) begin
      $display("NOTE drain_cycles not measured: no packet drained with rpt_tready held high");
    end
    if (drain_stalled_max >= 0) begin
      $display("NOTE longest drain of a packet that met back-pressure: %0d cycles", drain_stalled_max);
    end
    finish_run();
  endtask

  // Starts the command in word stim[program_counter]; a command that takes no cycle completes here.
  task automatic start_command();
    logic [7:0] mark;
    command = stim[program_counter];
    opcode = command[127:120];
    program_counter++;
    last_progress = cycle;
    command_active = 1'b1;
    case (opcode)
      OP_SYM: begin
        gap_left = int'(command[59:44]);
        tones_left = int'(command[43:31]);
        tone_number = 0;
        intra_gap = 1'b0;
        symbol_state = command[91:60];
        if (tones_left < 1 || tones_left > 4096 || symbol_state == 0) begin
          fail_fatal($sformatf("SYM command %0d has %0d tones and seed %h", program_counter - 1, tones_left,
                               symbol_state));
        end
      end
      OP_TONE: begin
        gap_left = int'(command[39:24]);
        tones_left = 1;
        intra_gap = 1'b0;
      end
      OP_IDLE: begin
        gap_left = int'(command[119:88]);
        tones_left = 0;
        command_active = gap_left != 0;
      end
      OP_AXI_WRITE: begin
        write_queue.push_back({command[119:108], command[107:76], command[75:72]});
        writes_issued++;
        write_ticket = writes_issued;
        command_active = !command[71];
      end
      OP_AXI_READ: begin
        read_issued = 1'b0;
      end
      OP_RESET: begin
        reset_started = 1'b0;
        if (!command[119] && !command[118]) begin
          fail_fatal($sformatf("RESET command %0d pulses no reset", program_counter - 1));
        end
        if (command[119] && command[117:102] < 16'd4) begin
          fail_fatal($sformatf("RESET command %0d holds rst_n low for %0d cycles, under the minimum",
                               program_counter - 1, command[117:102]));
        end
        if (command[118] && command[117:102] < 16'd8) begin
          fail_fatal($sformatf("RESET command %0d holds axil_rst_n low for %0d clk cycles, under the minimum",
                               program_counter - 1, command[117:102]));
        end
      end
      OP_TREADY: begin
        tready_mode = int'(command[119:118]);
        tready_probability = command[117:110];
        tready_random = command[109:78] == 0 ? 32'h1 : command[109:78];
        if (tready_mode == 3) begin
          fail_fatal($sformatf("TREADY command %0d has unknown mode 3", program_counter - 1));
        end
        command_active = 1'b0;
      end
      OP_WAIT_INIT: begin
        read_issued = 1'b0;
        polls = 0;
      end
      OP_MARK: begin
        mark = command[87:80];
        case (mark)
          8'd0: $display("FIGURE idle_start_ns %0d", $time);
          8'd1: $display("FIGURE idle_end_ns %0d", $time);
          8'd2: $display("FIGURE load_start_ns %0d", $time);
          8'd3: $display("FIGURE load_end_ns %0d", $time);
          default: fail_fatal($sformatf("MARK command %0d has unknown name %0d", program_counter - 1, mark));
        endcase
        command_active = 1'b0;
      end
      OP_END: begin
      end
      default: fail_fatal($sformatf("unknown opcode %02h at stimulus word %0d", opcode, program_counter - 1));
    endcase
  endtask

  // Runs the active command for this cycle; used is set when the cycle is used up
  task automatic run_command(output bit used);
    used = 1'b1;
    case (opcode)
      OP_SYM, OP_TONE: begin
        if (gap_left != 0) begin
          gap_left--;
          last_progress = cycle;
          return;
        end
        if (intra_gap) begin
          intra_gap = 1'b0;
          last_progress = cycle;
          return;
        end
        if (opcode == OP_SYM) begin
          drive_symbol_tone();
          tone_number++;
          tones_left--;
          if (command[30:23] != 0 && tone_number % int'(command[30:23]) == 0 && tones_left != 0) begin
            intra_gap = 1'b1;
          end
        end else begin
          drive_tone(command[119:118], command[117:116], command[115:104], command[103:88], command[87:72],
                     command[71:56], command[55:40]);
          tones_left = 0;
        end
        if (tones_left == 0) begin
          command_active = 1'b0;
        end
        return;
      end
      OP_IDLE: begin
        gap_left--;
        last_progress = cycle;
        if (gap_left == 0) begin
          command_active = 1'b0;
        end
        return;
      end
      OP_AXI_WRITE: begin
        if (writes_completed >= write_ticket) begin
          command_active = 1'b0;
          used = 1'b0;
          return;
        end
        return;
      end
      OP_AXI_READ: begin
        if (!read_issued) begin
          read_address = command[119:108];
          read_requested = 1'b1;
          read_done = 1'b0;
          read_issued = 1'b1;
          return;
        end
        if (!read_done) begin
          return;
        end
        if (!read_dropped && (read_data & command[75:44]) !== (command[107:76] & command[75:44])) begin
          fail($sformatf("read of %03h returned %08h, expected %08h under mask %08h (stimulus word %0d)",
                         command[119:108], read_data, command[107:76], command[75:44], program_counter - 1));
        end
        command_active = 1'b0;
        used = 1'b0;
        return;
      end
      OP_RESET: begin
        if (!reset_started) begin
          if (reset_active) begin
            return;
          end
          reset_active = 1'b1;
          reset_low = 1'b0;
          reset_compute = command[119];
          reset_axil = command[118];
          reset_length = int'(command[117:102]);
          reset_count = int'(command[100:93]);
          reset_started = 1'b1;
          if (command[101]) begin
            command_active = 1'b0;
            used = 1'b0;
            return;
          end
          return;
        end
        if (reset_active) begin
          return;
        end
        command_active = 1'b0;
        used = 1'b0;
        return;
      end
      OP_WAIT_INIT: begin
        if (read_issued && read_done && !read_dropped && read_data[0] === 1'b1) begin
          command_active = 1'b0;
          used = 1'b0;
          return;
        end
        if (!read_issued || read_done) begin
          if (polls >= MAX_POLLS) begin
            fail_fatal($sformatf("initialisation not done after %0d reads of STATUS", polls));
            return;
          end
          polls++;
          read_address = STATUS_ADDRESS;
          read_requested = 1'b1;
          read_done = 1'b0;
          read_issued = 1'b1;
        end
        return;
      end
      OP_END: begin
        if (required_packets_done() && receive_count == 0 && cycle - last_busy >= END_QUIET_CYCLES
            && write_state == WRITE_IDLE && write_queue.size() == 0 && read_state == READ_IDLE
            && !reset_active) begin
          end_of_test();
        end
        return;
      end
      default: begin
      end
    endcase
  endtask

  task automatic step_commands();
    bit used;
    used = 1'b0;
    tone_valid <= 1'b0;
    while (!used && !finished) begin
      if (!command_active) begin
        if (program_counter >= STIM_WORDS) begin
          fail_fatal("stimulus ran past its last word");
          return;
        end
        start_command();
      end else begin
        run_command(used);
      end
    end
  endtask

  // WATCHDOG
  task automatic check_watchdog();
    int shown;
    if (cycle - last_progress > STALL_CYCLES) begin
      shown = 0;
      for (int packet = 0; packet < packet_count && shown < 4; packet++) begin
        if (packet_state[packet] == PACKET_PENDING && !packet_optional[packet]) begin
          $display("NOTE still missing: %s", describe(packet));
          shown++;
        end
      end
      fail_fatal($sformatf("watchdog: no progress for %0d cycles in command %0d (opcode %02h)", STALL_CYCLES,
                           program_counter - 1, opcode));
    end else if (cycle > cycle_limit) begin
      fail_fatal($sformatf("watchdog: cycle limit %0d reached", cycle_limit));
    end
  endtask

  // EVERY CLK EDGE
  always @(posedge clk) begin
    if (loaded && !finished) begin
      sample_resets();
      if (cycle >= FIRST_STREAM_CHECK) begin
        check_stream();
      end
      if (axil_edge && cycle >= FIRST_AXIL_CHECK) begin
        check_axil();
      end
      if (axil_edge) begin
        axil_random = xorshift(axil_random);
        step_axil_write();
        step_axil_read();
      end
      step_resets();
      step_tready();
      if (cycle > RESET_CYCLES) begin
        step_commands();
      end
      if (!finished) begin
        check_watchdog();
      end
    end
  end

endmodule
