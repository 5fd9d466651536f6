// Report beat FIFO between the formatters and the stream register.
module report_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             consumer_ready,   // rpt_tready
  input  logic             consumer_empty    // the stream register holds no beat
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]       entries [DEPTH];
  logic [ADDRESS_WIDTH:0] write_pointer;
  logic [ADDRESS_WIDTH:0] read_pointer;

  // WRITE SIDE
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (rst) begin
        entries[entry] <= '0;
      end else if (write_valid && write_pointer[ADDRESS_WIDTH-1:0] == entry[ADDRESS_WIDTH-1:0]) begin
        entries[entry] <= write_data;
      end
    end
  end

  // READ SIDE
  assign head_valid = read_pointer != write_pointer;
  assign head_data = entries[read_pointer[ADDRESS_WIDTH-1:0]];

  // rpt_tready arrives late, so it only selects between two next pointers prepared from
  // registers (reset included): one for a taken beat, one for a stalled stream.
  logic [ADDRESS_WIDTH:0] pointer_if_ready;
  logic [ADDRESS_WIDTH:0] pointer_if_stalled;

  always_comb begin
    if (rst) begin
      pointer_if_ready = '0;
      pointer_if_stalled = '0;
    end else begin
      pointer_if_ready = head_valid ? read_pointer + 1'b1 : read_pointer;
      pointer_if_stalled = (head_valid && consumer_empty) ? read_pointer + 1'b1 : read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    read_pointer <= consumer_ready ? pointer_if_ready : pointer_if_stalled;
  end

  // ASSERTIONS
  // The engine's credits keep every write within the free entries.
  assert property (@(posedge clk) disable iff (rst) write_valid |-> (write_pointer - read_pointer) < (ADDRESS_WIDTH + 1)'(DEPTH))
    else $error("report FIFO written while full");

endmodule
