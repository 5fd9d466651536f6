// Top for the power runs: the bench around a netlist, with its switching activity dumped over one window.
module power_trace;

  purslane_snr_tb bench ();

  string saif_file;
  longint from_ns;
  longint to_ns;

  // The SAIF counts from $dumpvars to the end of the simulation, so the run stops at the
  // window's end. Whether the run passes is judged by a run of the same binary without +saif.
  initial begin
    if ($value$plusargs("saif=%s", saif_file)) begin
      if (!$value$plusargs("from_ns=%d", from_ns) || !$value$plusargs("to_ns=%d", to_ns) || to_ns <= from_ns) begin
        $fatal(1, "POWER ERROR +saif needs +from_ns and +to_ns, from_ns before to_ns");
      end
      #(from_ns * 1ns);
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
      #((to_ns - from_ns) * 1ns);
      $display("POWER WINDOW %0d %0d", from_ns, to_ns);
      $finish;
    end
  end

endmodule
