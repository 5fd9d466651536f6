// Monitor of one SRAM macro's clock pin against its chip enable and the bank's requests.

// The bench's flags that the monitors read: the idle run's measured interval, and the last clk
// cycle before the verdict. A copy bound into the bench keeps them, so that the bench names
// nothing of the monitor and the design elaborates without the bench.
package sram_clock_flags;
  bit idle_measured = 1'b0;
  bit run_ending = 1'b0;
  bit failed = 1'b0;              // set by the first monitor that stops the run
endpackage

module sram_clock_flag_copy (
  input bit idle_measured,
  input bit run_ending
);

  // Each copy waits on a change of its own: in Verilator, a package variable written by a
  // combinational block misses the bench's changes made in a clocked process.
  always @(idle_measured) begin
    sram_clock_flags::idle_measured = idle_measured;
  end

  always @(run_ending) begin
    sram_clock_flags::run_ending = run_ending;
  end

endmodule

bind purslane_snr_tb sram_clock_flag_copy u_clock_flags (
  .idle_measured (idle_measured),
  .run_ending    (run_ending)
);

module sram_clock_monitor (
  input logic clk,
  input logic rst,
  input logic macro_clk,        // at the macro's pin
  input logic ce,               // at the macro's pin
  input logic request,          // chip enable set up for the next cycle
  input logic init_active
);

  // ARMING
  // The checks start in the first reset, once the pin register has cleared; the start values
  // hold also where the simulator starts every other register at random.
  bit     checking = 1'b0;
  int     edges = 0;
  int     edges_base = 0;
  int     edges_last = 0;
  int     accesses = 0;
  int     init_accesses = 0;
  bit     ce_last = 1'b0;
  bit     request_last = 1'b0;
  bit     init_last = 1'b0;
  bit     idle_last = 1'b0;
  longint idle_cycles = 0;
  bit     edge_seen = 1'b0;
  bit     enable_seen = 1'b0;
  bit     idle_seen = 1'b0;
  bit     totals_shown = 1'b0;
  int     got;
  bit     idle;
  string  name = $sformatf("%m");

  always @(posedge macro_clk) begin
    edges++;
  end

  // FAILURES
  // The run stops at the first failure also where the simulator goes on after an error.
  task automatic report(input string message);
    sram_clock_flags::failed = 1'b1;
    $display("BENCH FAIL: %s: %s (%0d ns)", name, message, $time);
    $error("%s: %s", name, message);
    $finish;
  endtask

  // EVERY FREE CLOCK CYCLE
  // The checks run at the falling edge, half a cycle after the rising edge that the gate passes
  // or holds back, so that the pins, the request and the bench's idle flag have settled. A
  // request seen at one falling edge raises the chip enable at the next and the macro edge one
  // cycle later.
  always @(negedge clk) begin
    got = edges - edges_last;
    edges_last = edges;
    idle = sram_clock_flags::idle_measured;
    if (!checking) begin
      if (rst === 1'b1 && ce === 1'b0 && macro_clk === 1'b0) begin
        checking = 1'b1;
        edges_base = edges;
        ce_last = 1'b0;
        request_last = 1'b0;
        idle_last = idle;
      end
    end else begin
      // edge exactly in the cycles with the chip enable high
      if (got > 1) begin
        report($sformatf("%0d macro clock edges in one clk cycle", got));
      end else if (got == 1 && !ce_last) begin
        report("macro clock edge with the chip enable low at its pins");
      end else if (got == 0 && ce_last) begin
        report("chip enable high at its pins with no macro clock edge");
      end else if (got == 1 && !edge_seen) begin
        edge_seen = 1'b1;
        $display("NOTE %m: first macro clock edge checked against the chip enable at %0d ns", $time);
      end

      // no edge in the idle run's measured interval, both marks' edges included
      if (idle || idle_last) begin
        idle_cycles++;
        if (got != 0) begin
          report("macro clock edge in the idle interval");
        end else if (!idle_seen) begin
          idle_seen = 1'b1;
          $display("NOTE %m: idle interval checked for macro clock edges from %0d ns", $time);
        end
      end
      if (idle_last && !idle) begin
        $display("NOTE %m: no macro clock edge in %0d clk cycles of the idle interval", idle_cycles);
      end

      // edges equal to accesses, initialisation included
      if (edges - edges_base != accesses) begin
        report($sformatf("%0d macro clock edges against %0d accesses", edges - edges_base, accesses));
      end
      accesses += int'(request_last);
      init_accesses += int'(request_last && init_last);

      // chip enable high only in the cycle after its request
      if ($isunknown(ce)) begin
        report("chip enable unknown at its pins");
      end else if (ce && !request_last) begin
        report("chip enable high at its pins with no request in the cycle before");
      end else if (ce && !enable_seen) begin
        enable_seen = 1'b1;
        $display("NOTE %m: first chip enable checked against its request at %0d ns", $time);
      end
      if ($isunknown(request) || $isunknown(rst)) begin
        report($sformatf("request (%b) or reset (%b) unknown", request, rst));
      end
      ce_last = ce === 1'b1;

      // a request in a reset cycle is dropped by the pin register's reset
      request_last = request === 1'b1 && rst === 1'b0;
      init_last = init_active === 1'b1;
      idle_last = idle;
    end

    // TOTALS
    // The bench raises its flag half a cycle before it prints the verdict.
    if (sram_clock_flags::run_ending && !totals_shown) begin
      totals_shown = 1'b1;
      if (!checking) begin
        report("run ended with the checks never started");
      end else if ($test$plusargs("test=idle") && idle_cycles == 0) begin
        report("idle run ended with no measured interval seen");
      end
      $display("NOTE %m: %0d macro clock edges for %0d accesses, %0d of them in initialisation",
               edges - edges_base, accesses, init_accesses);
    end
  end

  // A run that ends before the bench's end of test fails anyway; one that passes must not end
  // without the totals, which would mean that the bench's flags never reached the monitor.
  final begin
    if (!totals_shown && !sram_clock_flags::failed) begin
      $error("%s: run ended before the bench's end of test, edges and accesses not totalled", name);
    end
  end

endmodule

// Every macro of every bank pair gets a monitor. Netlists have no such module, so the bind is
// empty there.
bind bank_pair sram_clock_monitor u_clock_monitor_a (
  .clk         (clk),
  .rst         (rst),
  .macro_clk   (u_bank_a.u_macro.clk),
  .ce          (u_bank_a.u_macro.ce_in),
  .request     (ce_next[0]),
  .init_active (init_active)
);

bind bank_pair sram_clock_monitor u_clock_monitor_b (
  .clk         (clk),
  .rst         (rst),
  .macro_clk   (u_bank_b.u_macro.clk),
  .ce          (u_bank_b.u_macro.ce_in),
  .request     (ce_next[1]),
  .init_active (init_active)
);
