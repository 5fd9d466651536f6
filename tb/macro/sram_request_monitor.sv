// Monitor of one SRAM macro's chip enable against its bank's requests.
module sram_request_monitor (
  input logic clk,
  input logic rst,
  input logic ce,               // at the macro's pin
  input logic request,          // chip enable set up for the next cycle
  input logic init_active
);

  // ARMING
  // The checks start in the first reset, once the pin register has cleared; the start values
  // hold also where the simulator starts every other register at random.
  bit    checking = 1'b0;
  int    accesses = 0;
  int    init_accesses = 0;
  bit    request_last = 1'b0;
  bit    init_last = 1'b0;
  bit    enable_seen = 1'b0;
  bit    totals_shown = 1'b0;
  string name = $sformatf("%m");

  // FAILURES
  task automatic report(input string message);
    sram_clock_flags::failed = 1'b1;
    $display("BENCH FAIL: %s: %s (%0d ns)", name, message, $time);
    $error("%s: %s", name, message);
    $finish;
  endtask

  // EVERY FREE CLOCK CYCLE
  // At the falling edge, as the monitor of the macro's pins, which checks the clock edges against
  // the chip enable. A request seen at one falling edge raises the chip enable at the next.
  always @(negedge clk) begin
    if (!checking) begin
      if (rst === 1'b1 && ce === 1'b0) begin
        checking = 1'b1;
        request_last = 1'b0;
      end
    end else begin
      // chip enable high exactly in the cycle after each request
      if ($isunknown(ce)) begin
        report("chip enable unknown at its pins");
      end else if (ce && !request_last) begin
        report("chip enable high at its pins with no request in the cycle before");
      end else if (!ce && request_last) begin
        report("request with the chip enable low at its pins in the cycle after");
      end else if (ce && !enable_seen) begin
        enable_seen = 1'b1;
        $display("NOTE %m: first chip enable checked against its request at %0d ns", $time);
      end
      if ($isunknown(request) || $isunknown(rst)) begin
        report($sformatf("request (%b) or reset (%b) unknown", request, rst));
      end
      accesses += int'(request_last);
      init_accesses += int'(request_last && init_last);

      // a request in a reset cycle is dropped by the pin register's reset
      request_last = request === 1'b1 && rst === 1'b0;
      init_last = init_active === 1'b1;
    end

    // TOTALS
    if (sram_clock_flags::run_ending && !totals_shown) begin
      totals_shown = 1'b1;
      if (!checking) begin
        report("run ended with the checks never started");
      end
      $display("NOTE %m: %0d accesses, %0d of them in initialisation, and the chip enable high in the cycle after each and in no other",
               accesses, init_accesses);
    end
  end

  final begin
    if (!totals_shown && !sram_clock_flags::failed) begin
      $error("%s: run ended before the bench's end of test, accesses not totalled", name);
    end
  end

endmodule

// The requests are seen only in the bank controller, which a mutated copy or a netlist flattens,
// so these two monitors run in the RTL runs alone.
bind bank_pair sram_request_monitor u_request_monitor_a (
  .clk         (clk),
  .rst         (rst),
  .ce          (u_bank_a.u_macro.ce_in),
  .request     (ce_next[0]),
  .init_active (init_active)
);

bind bank_pair sram_request_monitor u_request_monitor_b (
  .clk         (clk),
  .rst         (rst),
  .ce          (u_bank_b.u_macro.ce_in),
  .request     (ce_next[1]),
  .init_active (init_active)
);
