// Report engine's read port to the banks: slot handshake and read data in request order.
module report_read_port #(
  parameter int LINES = 4,
  parameter int LATENCY = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         rpt_rd_valid,
  input  logic [1:0]                   rpt_rd_line,
  input  logic [8:0]                   rpt_rd_group,
  output logic                         rpt_rd_ready,
  output logic                         rpt_rd_data_valid,
  output logic [127:0]                 rpt_rd_data,
  input  logic [LINES-1:0]             pair_ready,
  output logic [LINES-1:0]             pair_read_valid,
  output logic                         pair_read_bank,
  output logic [7:0]                   pair_read_address,
  input  logic [LINES-1:0][1:0][127:0] bank_read_data
);

  // The banks return read data in the capture registers one cycle before the port does.
  localparam int CAPTURE_DELAY = LATENCY - 1;

  logic                         read_clk;
  logic [3:0]                   ready_of_line;
  logic                         taken;
  logic [CAPTURE_DELAY-1:0]     flight_valid;
  logic [CAPTURE_DELAY-1:0][1:0] flight_line;
  logic [CAPTURE_DELAY-1:0]     flight_bank;
  logic [127:0]                 selected;

  // REQUEST
  for (genvar line = 0; line < 4; line++) begin : g_ready
    if (line < LINES) begin : g_present
      assign ready_of_line[line] = pair_ready[line];
      assign pair_read_valid[line] = rpt_rd_valid && rpt_rd_line == 2'(line);
    end else begin : g_absent
      assign ready_of_line[line] = 1'b1;
    end
  end

  assign rpt_rd_ready = ready_of_line[rpt_rd_line];
  assign taken = rpt_rd_valid && rpt_rd_ready;
  assign pair_read_bank = rpt_rd_group[0];
  assign pair_read_address = rpt_rd_group[8:1];

  // READS IN FLIGHT
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
      rpt_rd_data_valid <= 1'b0;
    end else begin
      flight_valid <= {flight_valid[CAPTURE_DELAY-2:0], taken};
      rpt_rd_data_valid <= flight_valid[CAPTURE_DELAY-1];
    end
  end

  clock_gate u_cg_report_read (
    .clk         (clk),
    .enable      (rst || taken || |flight_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      flight_line <= '0;
      flight_bank <= '0;
    end else begin
      flight_line <= {flight_line[CAPTURE_DELAY-2:0], rpt_rd_line};
      flight_bank <= {flight_bank[CAPTURE_DELAY-2:0], rpt_rd_group[0]};
    end
  end

  // READ DATA
  always_comb begin
    selected = '0;
    for (int line = 0; line < LINES; line++) begin
      if (flight_line[CAPTURE_DELAY-1] == 2'(line)) begin
        selected = bank_read_data[line][flight_bank[CAPTURE_DELAY-1]];
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (rst) begin
      rpt_rd_data <= '0;
    end else begin
      if (flight_valid[CAPTURE_DELAY-1]) begin
        rpt_rd_data <= selected;
      end
    end
  end

endmodule
