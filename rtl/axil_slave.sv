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
  // seen with no response pending.
  logic write_ready;

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      write_ready <= 1'b0;
      axil_bvalid <= 1'b0;
    end else begin
      write_ready <= axil_awvalid & axil_wvalid & ~write_ready & (~axil_bvalid | axil_bready);
      if (write_enable) begin
        axil_bvalid <= 1'b1;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
    end
  end

  assign write_enable = write_ready & axil_awvalid & axil_wvalid;
  assign write_address = axil_awaddr;
  assign write_data = axil_wdata;
  assign write_strobe = axil_wstrb;
  assign axil_awready = write_ready;
  assign axil_wready = write_ready;
  assign axil_bresp = 2'b00;

  // READ CHANNELS
  // The read data are taken at the handshake edge, before a write accepted at the same
  // edge changes the register.
  logic read_ready;
  logic read_enable;

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      read_ready <= 1'b0;
      axil_rvalid <= 1'b0;
      axil_rdata <= '0;
    end else begin
      read_ready <= axil_arvalid & ~read_ready & (~axil_rvalid | axil_rready);
      if (read_enable) begin
        axil_rvalid <= 1'b1;
        axil_rdata <= read_data;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  assign read_enable = read_ready & axil_arvalid;
  assign read_address = axil_araddr;
  assign axil_arready = read_ready;
  assign axil_rresp = 2'b00;

endmodule
