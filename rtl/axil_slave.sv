// AXI4-Lite slave handshakes with registered ready, valid and read data.
module axil_slave (
  input  logic        axil_clk,
  input  logic        axil_rst,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        write_enable,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic [11:0] read_address,
  input  logic [31:0] read_data
);

  // WRITE CHANNELS
  // Address and data are taken together. Ready rises for one cycle after both valids are
  // seen with no response pending. Ready and valid are masked by the reset, because the
  // registers that hold them clear only at the edge after the reset asserts, and no
  // transfer may complete at that edge.
  logic write_ready;
  logic response_valid;

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      write_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      write_ready <= axil_awvalid & axil_wvalid & ~write_ready & (~response_valid | axil_bready);
      if (write_enable) begin
        response_valid <= 1'b1;
      end else if (axil_bready) begin
        response_valid <= 1'b0;
      end
    end
  end

  assign write_enable = write_ready & ~axil_rst & axil_awvalid & axil_wvalid;
  assign write_address = axil_awaddr;
  assign write_data = axil_wdata;
  assign write_strobe = axil_wstrb;
  assign axil_awready = write_ready & ~axil_rst;
  assign axil_wready = write_ready & ~axil_rst;
  assign axil_bvalid = response_valid & ~axil_rst;
  assign axil_bresp = 2'b00;

  // READ CHANNELS
  // The read data are taken at the handshake edge, before a write accepted at the same
  // edge changes the register.
  logic read_ready;
  logic read_enable;
  logic read_valid;

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      read_ready <= 1'b0;
      read_valid <= 1'b0;
      axil_rdata <= '0;
    end else begin
      read_ready <= axil_arvalid & ~read_ready & (~read_valid | axil_rready);
      if (read_enable) begin
        read_valid <= 1'b1;
        axil_rdata <= read_data;
      end else if (axil_rready) begin
        read_valid <= 1'b0;
      end
    end
  end

  assign read_enable = read_ready & ~axil_rst & axil_arvalid;
  assign read_address = axil_araddr;
  assign axil_arready = read_ready & ~axil_rst;
  assign axil_rvalid = read_valid & ~axil_rst;
  assign axil_rresp = 2'b00;

endmodule
