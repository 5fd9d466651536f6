// Reset synchroniser of two plain flip-flops with a bypass for scan mode.
module rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic stage_first;
  logic stage_second;

  // SYNCHRONISER
  always_ff @(posedge clk) begin
    stage_first <= !rst_n;
    stage_second <= stage_first;
  end

  // SCAN BYPASS
  assign rst = scan_mode ? !rst_n : stage_second;

endmodule
