// AXI4-Stream output register for report beats.
module report_stream (
  input  logic        clk,
  input  logic        rst,
  input  logic        head_valid,
  input  logic [32:0] head_data,      // tlast above tdata
  output logic        stream_empty,
  output logic        popped,         // a beat left the FIFO in the cycle before
  output logic [31:0] rpt_tdata,
  output logic        rpt_tvalid,
  input  logic        rpt_tready,
  output logic        rpt_tlast
);

  // rpt_tready has little time left after the outside delay, so it only selects between
  // two next states prepared from registers (reset included).
  logic [33:0] state_now;
  logic [33:0] state_if_ready;
  logic [33:0] state_if_stalled;
  logic        popped_if_ready;
  logic        popped_if_stalled;

  assign state_now = {rpt_tvalid, rpt_tlast, rpt_tdata};

  always_comb begin
    if (rst) begin
      state_if_ready = '0;
      state_if_stalled = '0;
      popped_if_ready = 1'b0;
      popped_if_stalled = 1'b0;
    end else begin
      state_if_ready = {head_valid, head_data};
      state_if_stalled = rpt_tvalid ? state_now : {head_valid, head_data};
      popped_if_ready = head_valid;
      popped_if_stalled = head_valid & ~rpt_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    {rpt_tvalid, rpt_tlast, rpt_tdata} <= rpt_tready ? state_if_ready : state_if_stalled;
    popped <= rpt_tready ? popped_if_ready : popped_if_stalled;
  end

  assign stream_empty = ~rpt_tvalid;

endmodule
