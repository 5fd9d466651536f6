// Configuration and status registers behind the AXI4-Lite slave.
module config_regs #(
  parameter int LINES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   axil_clk,
  input  logic                   axil_rst,
  input  logic                   scan_en,
  input  logic [11:0]            axil_awaddr,
  input  logic                   axil_awvalid,
  output logic                   axil_awready,
  input  logic [31:0]            axil_wdata,
  input  logic [3:0]             axil_wstrb,
  input  logic                   axil_wvalid,
  output logic                   axil_wready,
  output logic [1:0]             axil_bresp,
  output logic                   axil_bvalid,
  input  logic                   axil_bready,
  input  logic [11:0]            axil_araddr,
  input  logic                   axil_arvalid,
  output logic                   axil_arready,
  output logic [31:0]            axil_rdata,
  output logic [1:0]             axil_rresp,
  output logic                   axil_rvalid,
  input  logic                   axil_rready,
  output logic [LINES-1:0]       cfg_enable,
  output logic [LINES-1:0][9:0]  cfg_window_len,
  output logic [LINES-1:0][15:0] cfg_sync_pattern,
  output logic [LINES-1:0][3:0]  cfg_sync_length,
  output logic [LINES-1:0]       cfg_sync_load,
  output logic [LINES-1:0][3:0]  cfg_sync_load_index,
  output logic [LINES-1:0][15:0] cfg_snr_offset,
  output logic [LINES-1:0][15:0] cfg_qln_offset,
  output logic [LINES-1:0][15:0] cfg_hlog_offset,
  input  logic                   st_init_done,
  input  logic                   st_compute_reset,
  input  logic [15:0]            st_dropped,
  input  logic [15:0]            st_cut,
  input  logic [LINES-1:0][3:0]  st_sync_index,
  input  logic [LINES-1:0]       st_sync_aligned,
  input  logic [LINES-1:0]       st_sync_pending,
  input  logic [LINES-1:0][15:0] st_window_count,
  input  logic [LINES-1:0][15:0] st_overrun
);

  localparam logic [31:0] BLOCK_ID = 32'h50534E52;

  // Global registers at 0x000
  localparam logic [2:0] ADDRESS_ID = 3'd0;
  localparam logic [2:0] ADDRESS_PARAMS = 3'd1;
  localparam logic [2:0] ADDRESS_STATUS = 3'd2;
  localparam logic [2:0] ADDRESS_DROPPED = 3'd3;
  localparam logic [2:0] ADDRESS_CUT = 3'd4;

  // Line registers at 0x100 + 0x20 x line
  localparam logic [2:0] ADDRESS_LINE_CTRL = 3'd0;
  localparam logic [2:0] ADDRESS_WINDOW = 3'd1;
  localparam logic [2:0] ADDRESS_SYNC_PATTERN = 3'd2;
  localparam logic [2:0] ADDRESS_SYNC_INDEX = 3'd3;
  localparam logic [2:0] ADDRESS_SNR_OFFSET = 3'd4;
  localparam logic [2:0] ADDRESS_QLN_OFFSET = 3'd5;
  localparam logic [2:0] ADDRESS_HLOG_OFFSET = 3'd6;
  localparam logic [2:0] ADDRESS_LINE_STATUS = 3'd7;

  // AXI4-LITE SLAVE
  logic        write_enable;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:0] read_address;
  logic [31:0] read_data;

  axil_slave u_slave (
    .axil_clk      (axil_clk),
    .axil_rst      (axil_rst),
    .axil_awaddr   (axil_awaddr),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_bresp    (axil_bresp),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_araddr   (axil_araddr),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // CLOCK GATE
  logic config_clk;

  clock_gate u_cg_config (
    .clk         (axil_clk),
    .enable      (write_enable | axil_rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // WRITE DECODE
  logic [LINES-1:0] line_write;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      line_write[line] = write_enable & (write_address[11:7] == 5'b00010) & (write_address[6:5] == 2'(line));
    end
  end

  // LINE REGISTERS
  always_ff @(posedge config_clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (axil_rst) begin
        cfg_enable[line] <= 1'b0;
        cfg_window_len[line] <= 10'd1;
        cfg_sync_pattern[line] <= '0;
        cfg_sync_length[line] <= '0;
        cfg_sync_load_index[line] <= '0;
        cfg_snr_offset[line] <= '0;
        cfg_qln_offset[line] <= '0;
        cfg_hlog_offset[line] <= '0;
      end else if (line_write[line]) begin
        case (write_address[4:2])
          ADDRESS_LINE_CTRL: begin
            if (write_strobe[0]) begin
              cfg_enable[line] <= write_data[0];
            end
          end
          ADDRESS_WINDOW: begin
            if (write_strobe[0]) begin
              cfg_window_len[line][7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
              cfg_window_len[line][9:8] <= write_data[9:8];
            end
          end
          ADDRESS_SYNC_PATTERN: begin
            if (write_strobe[0]) begin
              cfg_sync_pattern[line][7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
              cfg_sync_pattern[line][15:8] <= write_data[15:8];
            end
            if (write_strobe[2]) begin
              cfg_sync_length[line] <= write_data[19:16];
            end
          end
          ADDRESS_SYNC_INDEX: begin
            if (write_strobe[0]) begin
              cfg_sync_load_index[line] <= write_data[3:0];
            end
          end
          ADDRESS_SNR_OFFSET: begin
            if (write_strobe[0]) begin
              cfg_snr_offset[line][7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
              cfg_snr_offset[line][15:8] <= write_data[15:8];
            end
          end
          ADDRESS_QLN_OFFSET: begin
            if (write_strobe[0]) begin
              cfg_qln_offset[line][7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
              cfg_qln_offset[line][15:8] <= write_data[15:8];
            end
          end
          ADDRESS_HLOG_OFFSET: begin
            if (write_strobe[0]) begin
              cfg_hlog_offset[line][7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
              cfg_hlog_offset[line][15:8] <= write_data[15:8];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // SYNC INDEX LOAD STROBES
  // These run on the free clock, since the gate closes after the write and the strobe
  // must fall one axil_clk cycle later.
  always_ff @(posedge axil_clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (axil_rst) begin
        cfg_sync_load[line] <= 1'b0;
      end else begin
        cfg_sync_load[line] <= line_write[line] & (write_address[4:2] == ADDRESS_SYNC_INDEX) & write_strobe[0];
      end
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    read_data = '0;
    if (read_address[11:5] == 7'd0) begin
      case (read_address[4:2])
        ADDRESS_ID: read_data = BLOCK_ID;
        ADDRESS_PARAMS: read_data = 32'(LINES);
        ADDRESS_STATUS: read_data = {30'd0, st_compute_reset, st_init_done};
        ADDRESS_DROPPED: read_data = {16'd0, st_dropped};
        ADDRESS_CUT: read_data = {16'd0, st_cut};
        default: read_data = '0;
      endcase
    end
    for (int line = 0; line < LINES; line++) begin
      if (read_address[11:7] == 5'b00010 && read_address[6:5] == 2'(line)) begin
        case (read_address[4:2])
          ADDRESS_LINE_CTRL: read_data = {31'd0, cfg_enable[line]};
          ADDRESS_WINDOW: read_data = {22'd0, cfg_window_len[line]};
          ADDRESS_SYNC_PATTERN: read_data = {12'd0, cfg_sync_length[line], cfg_sync_pattern[line]};
          ADDRESS_SYNC_INDEX: read_data = {22'd0, st_sync_pending[line], st_sync_aligned[line], 4'd0, st_sync_index[line]};
          ADDRESS_SNR_OFFSET: read_data = {16'd0, cfg_snr_offset[line]};
          ADDRESS_QLN_OFFSET: read_data = {16'd0, cfg_qln_offset[line]};
          ADDRESS_HLOG_OFFSET: read_data = {16'd0, cfg_hlog_offset[line]};
          ADDRESS_LINE_STATUS: read_data = {st_window_count[line], st_overrun[line]};
          default: read_data = '0;
        endcase
      end
    end
  end

endmodule
