// Monitor of one SRAM macro's clock pin against its chip enable, bound into every macro model.

// The bench's clock and flags that the monitors read: its compute reset, the idle run's measured
// interval, and the last clk cycle before the verdict. A copy bound into the bench keeps them, so
// that the bench names nothing of the monitor and the design elaborates without the bench.
package sram_clock_flags;
  logic clk = 1'b0;
  logic reset_n = 1'b1;
  bit   idle_measured = 1'b0;
  bit   run_ending = 1'b0;
  bit   failed = 1'b0;              // set by the first monitor that stops the run
endpackage

module sram_clock_flag_copy (
  input logic clk,
  input logic rst_n,
  input bit   idle_measured,
  input bit   run_ending
);

  // The flags are copied before the clock, in the one process, so that a monitor woken by the
  // copied clock reads the flags of that instant in every simulator. A copy waits on the clock
  // alone: in Verilator, a package variable written by a combinational block misses the bench's
  // changes made in a clocked process.
  always @(clk) begin
    sram_clock_flags::reset_n = rst_n;
    sram_clock_flags::idle_measured = idle_measured;
    sram_clock_flags::run_ending = run_ending;
    sram_clock_flags::clk = clk;
  end

endmodule

bind purslane_snr_tb sram_clock_flag_copy u_clock_flags (
  .clk           (clk),
  .rst_n         (rst_n),
  .idle_measured (idle_measured),
  .run_ending    (run_ending)
);

module sram_clock_monitor #(
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8,
  parameter int BITS = 128
) (
  input logic                  macro_clk,
  input logic                  ce,
  input logic                  we,
  input logic [ADDR_WIDTH-1:0] address,
  input logic [BITS-1:0]       write_data
);

  // The specification's minimum low time of rst_n. Held that long, the reset has passed the
  // synchroniser and cleared the pin registers, also from a random start.
  localparam int RESET_CYCLES = 4;
  // Longest run of chip-enable cycles outside initialisation. A bank's group reads and
  // write-backs come at least two cycles apart, the closest after a cut symbol, and a report read,
  // one in four cycles at most, can fill that gap. Symbols cut again within seven tones can bring
  // them closer and need a higher limit.
  localparam int RUN_LIMIT = 3;

  // ARMING
  // The start values hold also where the simulator starts every other register at random.
  bit     checking = 1'b0;
  int     reset_cycles = 0;
  int     edges = 0;
  int     edges_base = 0;
  int     edges_last = 0;
  int     enabled_cycles = 0;
  int     initialisations = 0;
  bit     ce_last = 1'b0;
  int     run_cycles = 0;
  int     run_init_cycles = 0;
  int     run_longest = 0;
  bit     idle_last = 1'b0;
  longint idle_cycles = 0;
  bit     edge_seen = 1'b0;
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
  // The checks run at the falling edge of the bench's clock, half a cycle after the rising edge
  // that the macro's gate passes or holds back, so that the pins and the bench's flags have
  // settled. The chip enable seen at one falling edge gives the macro edge that follows.
  always @(negedge sram_clock_flags::clk) begin
    got = edges - edges_last;
    edges_last = edges;
    idle = sram_clock_flags::idle_measured;
    if (sram_clock_flags::reset_n === 1'b0) begin
      reset_cycles++;
    end else begin
      reset_cycles = 0;
    end
    if (!checking) begin
      if (reset_cycles >= RESET_CYCLES && ce === 1'b0 && macro_clk === 1'b0) begin
        checking = 1'b1;
        edges_base = edges;
        ce_last = 1'b0;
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
      enabled_cycles += int'(ce_last);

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

      // RUNS OF CHIP-ENABLE CYCLES
      // Initialisation writes zeros to every word in address order, one word a cycle after a
      // reset; it is recognised at the pins as the leading part of a run in which the Nth cycle
      // writes zeros to word N. Past it, a run of chip-enable cycles ends within the limit, so a
      // pin register that holds its chip enable after the access stops the run.
      if ($isunknown(ce)) begin
        report("chip enable unknown at its pins");
      end else if (ce) begin
        if (run_init_cycles == run_cycles && run_cycles < WORD_DEPTH && we === 1'b1
            && address === ADDR_WIDTH'(run_cycles) && write_data === '0) begin
          run_init_cycles++;
          initialisations += int'(run_init_cycles == WORD_DEPTH);
        end
        run_cycles++;
        if (run_cycles - run_init_cycles > run_longest) begin
          run_longest = run_cycles - run_init_cycles;
        end
        if (run_cycles - run_init_cycles > RUN_LIMIT) begin
          report($sformatf("chip enable high at its pins for %0d cycles in a row outside initialisation",
                           run_cycles - run_init_cycles));
        end
      end else begin
        run_cycles = 0;
        run_init_cycles = 0;
      end
      ce_last = ce;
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
      $display("NOTE %m: %0d macro clock edges in %0d cycles with the chip enable high, %0d initialisations; longest run outside them %0d cycles (limit %0d)",
               edges - edges_base, enabled_cycles, initialisations, run_longest, RUN_LIMIT);
    end
  end

  // A run that ends before the bench's end of test fails anyway; one that passes must not end
  // without the totals, which would mean that the bench's flags never reached the monitor.
  final begin
    if (!totals_shown && !sram_clock_flags::failed) begin
      $error("%s: run ended before the bench's end of test, edges not totalled", name);
    end
  end

endmodule

// Every macro instance gets a monitor, in the design, in a mutated copy and in a netlist.
bind fakeram_256x128 sram_clock_monitor #(
  .WORD_DEPTH (WORD_DEPTH),
  .ADDR_WIDTH (ADDR_WIDTH),
  .BITS       (BITS)
) u_clock_monitor (
  .macro_clk  (clk),
  .ce         (ce_in),
  .we         (we_in),
  .address    (addr_in),
  .write_data (wd_in)
);
