// Controller of one line's two banks: pin registers, read capture, initialisation and slot priority.
module bank_pair (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                group_read_valid,
  input  logic                group_read_flush,
  input  logic                group_read_bank,
  input  logic [7:0]          group_read_address,
  input  logic                group_write_valid,
  input  logic                group_write_bank,
  input  logic [7:0]          group_write_address,
  input  logic [127:0]        group_write_data,
  input  logic                report_read_valid,
  input  logic                report_read_bank,
  input  logic [7:0]          report_read_address,
  output logic                report_read_ready,
  output logic [1:0][127:0]   read_data,
  output logic                init_done
);

  // Request cycle to read data in the capture register: pin register, macro edge, capture.
  localparam int READ_LATENCY = 3;
  // Group read request to its write-back request, set by the merge pipeline (at most 15 allowed).
  localparam int WRITE_DISTANCE = 5;

  logic                        bank_clk;
  logic                        init_active;
  logic [7:0]                  init_address;
  logic [READ_LATENCY-2:0]     busy;
  logic [1:0]                  read_here;
  logic [1:0]                  write_here;
  logic [1:0]                  report_take;
  logic [1:0]                  ce_next;
  logic [1:0]                  we_next;
  logic [1:0][7:0]             address_next;
  logic [127:0]                wdata_next;
  logic [1:0]                  ce_pin;
  logic [1:0]                  we_pin;
  logic [1:0][7:0]             address_pin;
  logic [127:0]                wdata_pin;
  logic [1:0]                  read_flag;
  logic [1:0][127:0]           macro_data;

  // INITIALISATION
  // The active flag opens the bank clock, so it runs on the free clock; the address counts behind the gate.
  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
    end else if (init_active) begin
      init_active <= init_address != 8'hFF;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      init_address <= '0;
    end else if (init_active) begin
      init_address <= init_address + 8'd1;
    end
  end

  assign init_done = !init_active;

  // SLOT PRIORITY: INITIALISATION, GROUP WRITE, GROUP READ, REPORT READ
  // A group read and write on one bank meet only after a cut symbol; the write wins.
  for (genvar bank = 0; bank < 2; bank++) begin : g_request
    assign read_here[bank] = group_read_valid && group_read_bank == 1'(bank);
    assign write_here[bank] = group_write_valid && group_write_bank == 1'(bank);
    assign report_take[bank] = report_read_valid && report_read_ready && report_read_bank == 1'(bank);
  end

  assign report_read_ready = !init_active && !read_here[report_read_bank] && !write_here[report_read_bank];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      ce_next[bank] = 1'b0;
      we_next[bank] = 1'b0;
      address_next[bank] = address_pin[bank];
      if (init_active) begin
        ce_next[bank] = 1'b1;
        we_next[bank] = 1'b1;
        address_next[bank] = init_address;
      end else if (write_here[bank]) begin
        ce_next[bank] = 1'b1;
        we_next[bank] = 1'b1;
        address_next[bank] = group_write_address;
      end else if (read_here[bank]) begin
        ce_next[bank] = 1'b1;
        address_next[bank] = group_read_address;
      end else if (report_take[bank]) begin
        ce_next[bank] = 1'b1;
        address_next[bank] = report_read_address;
      end
    end
  end

  always_comb begin
    wdata_next = wdata_pin;
    if (init_active) begin
      wdata_next = '0;
    end else if (group_write_valid) begin
      wdata_next = group_write_data;
    end
  end

  // BANK CLOCK
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      busy <= {busy[READ_LATENCY-3:0], |ce_next};
    end
  end

  clock_gate u_cg_bank (
    .clk         (clk),
    .enable      (rst || init_active || |ce_next || |busy),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // PIN REGISTERS
  always_ff @(posedge bank_clk) begin
    if (rst) begin
      ce_pin <= '0;
      we_pin <= '0;
      address_pin <= '0;
      wdata_pin <= '0;
    end else begin
      ce_pin <= ce_next;
      we_pin <= we_next;
      address_pin <= address_next;
      wdata_pin <= wdata_next;
    end
  end

  // MACROS
  sram_256x128 u_bank_a (
    .clk   (bank_clk),
    .ce    (ce_pin[0]),
    .we    (we_pin[0]),
    .addr  (address_pin[0]),
    .wdata (wdata_pin),
    .rdata (macro_data[0])
  );

  sram_256x128 u_bank_b (
    .clk   (bank_clk),
    .ce    (ce_pin[1]),
    .we    (we_pin[1]),
    .addr  (address_pin[1]),
    .wdata (wdata_pin),
    .rdata (macro_data[1])
  );

  // READ CAPTURE
  always_ff @(posedge bank_clk) begin
    if (rst) begin
      read_flag <= '0;
      read_data <= '0;
    end else begin
      read_flag <= ce_pin & ~we_pin;
      for (int bank = 0; bank < 2; bank++) begin
        if (read_flag[bank]) begin
          read_data[bank] <= macro_data[bank];
        end
      end
    end
  end

  // ASSERTIONS
  // The checks start with the first reset. Only the assertions read this register, so synthesis drops it,
  // and its start value holds also in simulations that start every other register at random.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_check
    assert property (@(posedge clk) disable iff (rst)
                     checks_armed && write_here[bank] |-> $past(read_here[bank], WRITE_DISTANCE)
                                                          && $past(group_read_address, WRITE_DISTANCE) == group_write_address)
      else $error("write-back to bank %0d not %0d cycles after its read", bank, WRITE_DISTANCE);
    assert property (@(posedge clk) disable iff (rst)
                     checks_armed && read_here[bank] && write_here[bank] |-> group_read_flush)
      else $error("group read and write on bank %0d in one cycle without a cut", bank);
  end

endmodule
