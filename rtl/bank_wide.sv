// Controller of one line's wide bank: pin registers, write-back in flight, read capture and slot priority.
module bank_wide (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                group_read_valid,
  input  logic [7:0]          group_read_address,
  input  logic                group_write_valid,
  input  logic                group_write_half,
  input  logic [7:0]          group_write_address,
  input  logic [255:0]        group_write_word,
  input  logic                report_read_valid,
  input  logic [7:0]          report_read_address,
  output logic                report_read_ready,
  output logic [1:0][127:0]   read_data,
  output logic [255:0]        last_write_word,
  output logic [7:0]          last_write_address,
  output logic                init_done
);

  // Request cycle to read data in the capture register: pin register, macro edge, capture.
  localparam int READ_LATENCY = 3;
  // Group read request to its write-back request, set by the merge pipeline.
  localparam int WRITE_DISTANCE = 5;

  logic                        bank_clk;
  logic                        init_active;
  logic [7:0]                  init_address;
  logic [READ_LATENCY-2:0]     busy;
  logic [WRITE_DISTANCE-2:0]   read_history;
  logic                        write_due_next;
  logic                        write_now;
  logic                        write_held;
  logic                        waiting_now;
  logic                        read_now;
  logic                        read_served;
  logic                        report_take;
  logic                        write_waiting;
  logic                        write_half;
  logic [7:0]                  write_address;
  logic                        ce_next;
  logic                        we_next;
  logic [7:0]                  address_next;
  logic [255:0]                wdata_next;
  logic                        group_write_next;
  logic                        write_half_next;
  logic                        ce_pin;
  logic                        we_pin;
  logic [7:0]                  address_pin;
  logic [255:0]                wdata_pin;
  logic                        group_write_pin;  // checks only
  logic                        write_half_pin;   // checks only
  logic                        serve_pin;
  logic                        read_flag;
  logic                        serve_flag;
  logic [255:0]                macro_data;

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

  // GROUP READ HISTORY
  // Every group read has its write-back exactly WRITE_DISTANCE cycles later, so the history
  // tells one cycle ahead that a write-back is due.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_history <= '0;
    end else begin
      read_history <= {read_history[WRITE_DISTANCE-3:0], group_read_valid};
    end
  end

  assign write_due_next = read_history[WRITE_DISTANCE-2];

  // SLOT PRIORITY: INITIALISATION, WRITE-BACK, GROUP READ, REPORT READ
  // A group read that meets a write-back of another word takes the macro, and the write-back
  // waits in the write pins for the next free cycle, since the merge needs the read data at a
  // fixed cycle. A write-back of the same word goes first and is itself the read's data, and
  // so is the waiting write-back when another one is due in the next cycle: a read that does
  // not reach the macro takes the write pins' word into the capture two cycles later.
  assign write_now = group_write_valid
                     && (!group_read_valid || write_due_next || group_write_address == group_read_address);
  assign write_held = group_write_valid && !write_now;
  assign waiting_now = write_waiting && (!group_read_valid || write_due_next);
  assign read_now = group_read_valid && !write_now && !waiting_now;
  assign read_served = group_read_valid && !read_now;

  // The cycle after a group read stays free of report reads, so that the capture register
  // keeps the group's word until the merge has taken its other half.
  assign report_read_ready = !init_active && !group_write_valid && !write_waiting && !group_read_valid
                             && !read_history[0];
  assign report_take = report_read_valid && report_read_ready;

  always_comb begin
    ce_next = 1'b0;
    we_next = 1'b0;
    address_next = address_pin;
    group_write_next = 1'b0;
    write_half_next = write_half_pin;
    if (init_active) begin
      ce_next = 1'b1;
      we_next = 1'b1;
      address_next = init_address;
    end else if (write_now) begin
      ce_next = 1'b1;
      we_next = 1'b1;
      address_next = group_write_address;
      group_write_next = 1'b1;
      write_half_next = group_write_half;
    end else if (waiting_now) begin
      ce_next = 1'b1;
      we_next = 1'b1;
      address_next = write_address;
      group_write_next = 1'b1;
      write_half_next = write_half;
    end else if (read_now) begin
      ce_next = 1'b1;
      address_next = group_read_address;
    end else if (report_take) begin
      ce_next = 1'b1;
      address_next = report_read_address;
    end
  end

  always_comb begin
    wdata_next = wdata_pin;
    if (init_active) begin
      wdata_next = '0;
    end else if (group_write_valid) begin
      wdata_next = group_write_word;
    end
  end

  // WRITE IN FLIGHT
  // The write pins and this address hold the last write until the next one, so together they
  // give the newest contents of that word.
  always_ff @(posedge bank_clk) begin
    if (rst) begin
      write_waiting <= 1'b0;
      write_half <= 1'b0;
      write_address <= '0;
    end else begin
      if (init_active) begin
        write_address <= init_address;
      end else if (group_write_valid) begin
        write_half <= group_write_half;
        write_address <= group_write_address;
      end
      if (write_held) begin
        write_waiting <= 1'b1;
      end else if (waiting_now) begin
        write_waiting <= 1'b0;
      end
    end
  end

  assign last_write_word = wdata_pin;
  assign last_write_address = write_address;

  // BANK CLOCK
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      busy <= {busy[READ_LATENCY-3:0], ce_next};
    end
  end

  clock_gate u_cg_bank (
    .clk         (clk),
    .enable      (rst || init_active || ce_next || |busy || group_write_valid || write_waiting),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // PIN REGISTERS
  always_ff @(posedge bank_clk) begin
    if (rst) begin
      ce_pin <= 1'b0;
      we_pin <= 1'b0;
      address_pin <= '0;
      wdata_pin <= '0;
      group_write_pin <= 1'b0;
      write_half_pin <= 1'b0;
      serve_pin <= 1'b0;
    end else begin
      ce_pin <= ce_next;
      we_pin <= we_next;
      address_pin <= address_next;
      wdata_pin <= wdata_next;
      group_write_pin <= group_write_next;
      write_half_pin <= write_half_next;
      serve_pin <= read_served;
    end
  end

  // MACRO
  sram_256x256 u_bank (
    .clk   (bank_clk),
    .ce    (ce_pin),
    .we    (we_pin),
    .addr  (address_pin),
    .wdata (wdata_pin),
    .rdata (macro_data)
  );

  // READ CAPTURE
  always_ff @(posedge bank_clk) begin
    if (rst) begin
      read_flag <= 1'b0;
      serve_flag <= 1'b0;
      read_data <= '0;
    end else begin
      read_flag <= ce_pin && !we_pin;
      serve_flag <= serve_pin;
      if (read_flag) begin
        read_data <= macro_data;
      end else if (serve_flag) begin
        read_data <= wdata_pin;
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

  assert property (@(posedge clk) disable iff (rst)
                   checks_armed && group_write_valid |-> $past(group_read_valid, WRITE_DISTANCE))
    else $error("write-back not %0d cycles after its group read", WRITE_DISTANCE);
  assert property (@(posedge clk) disable iff (rst)
                   checks_armed && group_write_valid |-> !write_waiting)
    else $error("a write-back arrived while another one waits");

endmodule
