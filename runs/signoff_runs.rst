Whole sign-offs (runs signoff-1 to signoff-4)
=============================================

Run signoff-1 judged the first routed layout (route-2, eco-1). It failed on five checks::

    fail slew/func/SS: 14 pins over; worst g_line[1].u_bank_pair.init_address[0]$_SDFFE_PP0P_/SE 0.3452 ns (at most 0.32)
    fail port_buffers: 90 ports meet logic with no buffer or pad between: axil_araddr[10], ...
    fail hold/shift/SS: -0.044586 ns (at least 0), axil_rst_n to u_axil_rst_sync.stage_first$_DFF_P_/D
    fail outputs: 5 of 75 outputs differ from the RTL: axil_arready, axil_awready, axil_bvalid, ...
    fail synth/test=reset_axil: ... write to 124 taken at an edge at which the AXI4-Lite domain is in reset

and on mutants (24 of 30 caught, 80% against 85%).

- The scan enable reaches every flip-flop and clock gate. Functional mode holds it by case
  analysis, so repair left its net alone, and 14 SE pins were over the slew limit. Every
  repair after the tree now buffers the ports under case analysis too.
- The tree stage now puts an RVT buffer on every port that switches.
- Shift mode times the reset ports as data, where functional mode cuts their hold. The tree
  stage now ends with a hold repair under the shift constraints (``flow/shift_hold.tcl``).
- The rtl and gatesim failures came from a layout that was older than the RTL: the AXI4-Lite
  slave's ready and valid had since been masked with its reset. The whole flow was run again
  from the current RTL (synthesis to GDS in 74 s).

Run signoff-2 judged that layout and passed. Mutants were not changed here; the new draw
caught enough of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - Verdict
     - FAIL (6 checks)
     - PASS (28 checks)
   * - Setup slack, func, SS
     - 29.6 ps
     - 23.0 ps
   * - Hold slack, worst mode and corner
     - -44.6 ps (shift)
     - 11.5 ps (FF)
   * - Slew violations
     - 14
     - 0
   * - Placed cells
     - not read
     - 35,679
   * - Cell area
     - 5,460 um2
     - 5,480 um2
   * - Wire length
     - 456 mm
     - 459 mm
   * - DRC and router violations
     - 0 and 0
     - 0 and 0

The DRC deck ran on 63 of the die's 315 windows, as signoff samples a die of this size. In run
signoff-2 the rtl check rested on random cycles for 104 of 21,170 points in the input
stage's products. The count varies with the machine's speed between runs.

The project's own checks on the same layout (signoff-2) all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock report, slow corner
     - clk 311 to 338 ps (mean 324, skew 26), axil_clk 319 to 322 ps (mean 320)
   * - Clock report, fast corner
     - clk 164 to 188 ps (mean 174, skew 24), axil_clk 167 to 171 ps (mean 169)
   * - Utilisation before fillers
     - 57.2% (limit 65%)
   * - SLVT share
     - 3.6% of cells (limit 32%)
   * - Idle power against load
     - 0.339 mW against 5.783 mW, 5.9% (limit 15%)
   * - Scan flush of the routed netlist
     - all eight chains pass

Later runs
----------

Run signoff-3 judged route-6, whose hold repair no longer padded ends that met the margin,
and passed, with the worst hold at 2.4 ps. Run signoff-4 judged route-8, with 7 to 8 ps of
hold margin in the flow, through ``make signoff`` from the rebuilt layout, and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-4
   * - Verdict
     - PASS (28 checks)
     - PASS (28 checks)
   * - Setup slack, func, SS
     - 38.5 ps
     - 36.0 ps
   * - Hold slack, FF (func and shift)
     - 2.4 ps
     - 4.7 ps
   * - Placed cells
     - 33,682
     - 33,857
   * - Cell area
     - 5,318 um2
     - 5,334 um2
   * - Wire length
     - 455 mm
     - 461 mm
   * - Clock latency and skew
     - 319 ps, 29.9 ps
     - 319 ps, 29.9 ps
   * - Idle power against load
     - 6.0%
     - 6.0% (0.345 mW against 5.735 mW)
   * - Utilisation before fillers, SLVT share
     - 56.6%, 4.4%
     - 56.7%, 4.5%
   * - Scan flush of the routed netlist
     - pass
     - pass

In signoff-4 the clock report read clk at 298 to 328 ps (mean 312, skew 30) and axil_clk
at 319 to 322 ps (mean 320) at the slow corner, and 158 to 181 ps (mean 169) and 168 to
171 ps (mean 169) at the fast one. The worst hold, 4.7 ps, is on scan inputs of bank 0's
read-data and write-data registers, 2.4 ps below the flow's own reading of 7.1 ps.
