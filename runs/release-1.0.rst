Release 1.0 (run signoff-7, commit 3c59f9e)
============================================

Release 1.0 is commit 3c59f9e on main. ``make signoff`` was run in a clean checkout of that
commit, with an empty ``build/``. It rebuilt the design from the RTL through synthesis,
floorplan, placement, clock trees, routing, the ECO round, fill and GDS, built the
hand-off views, ran the whole sign-off with the release bars and then the project's own
checks. It ended with exit status 0 after 1,348 s.

Sign-off
--------

The sign-off ended in **SIGNOFF PASS** with the release bars (29 checks passed; not
applicable: frozen, antenna, rebuilt, levels, faults). The record check compared the run's
main figures with ``runs/signoff.csv`` (written by run signoff-6) and all 20 lay within
their bounds; in fact every figure was equal, because the flow gives the same layout on
every run at its fixed thread counts. The final DEF and the three timing models came out
byte for byte equal to those of signoff-6. The goals passed: drain within 8,192 cycles, die
area at most 31,000 um2, and hold at FF of at least 6 ps in both modes. The excerpt is in
``signoff-7_excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Setup slack, func, SS / TT / FF
     - +24.7 / +204.4 / +256.4 ps
   * - Setup slack, shift, SS
     - +3,648 ps
   * - Hold slack, func and shift, FF / TT / SS
     - +10.2 / +19.3 / +30.5 ps
   * - Clock latency, skew, port skew, clock-pin slew
     - 309 ps, 34 ps, 23 ps, 37 ps
   * - Placed cells, cell area, utilisation
     - 33,251, 5,240 um2, 56.3% (28,670 synthesised cells, 6,707 registers)
   * - Die
     - 204.768 x 151.2 um, 30,961 um2
   * - Wire length, router violations, DRC markers beyond a stock block's
     - 443 mm, 0, 0
   * - Power on the workload, TT (SRAMs 29.2 mW, estimate)
     - 34.8 mW
   * - Static IR drop
     - 0.37%
   * - Drain, coverage, mutants
     - 2,095 cycles at most; 99.2% lines, 96.3% branches; 27 of 30 and 18 of 20

Project's own checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock report, SS
     - ``clk`` 292 to 324 ps (skew 32 ps), ``axil_clk`` 306 to 316 ps (skew 10 ps)
   * - Clock report, FF
     - ``clk`` 155 to 172 ps (skew 16 ps), ``axil_clk`` 156 to 167 ps (skew 12 ps)
   * - Utilisation
     - PASS (start 52.3%, placed before fill 56.3%)
   * - SLVT share
     - PASS, 4.2% (limit 32%)
   * - Idle against full-load standard-cell power, TT
     - PASS, 0.320 mW against 5.701 mW, 5.6% (limit 15%)
   * - Scan flush of the routed netlist
     - PASS on all eight chains (904 to 906 flops on ``clk``, 374 on ``axil_clk``)
   * - Bench in the four-state simulator
     - PASS, nine runs, no control output unknown after reset
   * - Hold buffers by class
     - 2,440: 133 scan shift, 152 between gated branches, 1,976 at SRAM pins, 179 other

The commits after 3c59f9e change only documents, records, CI's setup and the way the
layout picture is written. A clean checkout of a8a1b1a, the last of them that the build
reads, passed ``make signoff`` again in 1,347 s (run signoff-8) with the same verdict and
figures, a byte-for-byte equal DEF, and the checkout left unchanged.

``make views`` built every hand-off view (GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF at the three corners and SDC), and their read-back passed. CI (``.ci/run``) passed
in 334 s on a fresh clone of 3c59f9e with its later CI setup, and in 277 s on a8a1b1a, both
with an empty HOME and the system's bare PATH.

Not run, sampled or estimated
-----------------------------

- The SRAM has a typical-only timing and power view. Slack on paths to and from the
  macros and the SRAM share of power and IR drop are estimates.
- The DRC deck ran on 68 of the die's 336 windows, as sign-off samples a die of this size.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and
  extracted no devices, and the SRAMs are black boxes taken as their LEF pins.
- The rtl check is no full proof: in run signoff-7, 107 of 21,170 compare points (in the
  input stage's products) rested on 20,000 random cycles. The count varies with the
  machine's speed between runs. The equivalence checks compare with ``scan_en``
  at 0 and leave the scan outputs out, since shift is covered by the project's scan flush.
- The crossing check did not search shift mode, and the reset crossing in shift is listed
  with a reason, not verified.
- Power comes from zero-delay activity, so glitch power is left out.
- The 4 to 6 ps by which flat timing at a chip reads hold worse inside a block comes from
  the sign-off command's notes on closing; no run of ours measured it.
- Five mutants survive, each explained in ``doc/verification.rst``.
- Run signoff-7 rewrote ``doc/layout.png`` with the same pixels and a new time stamp in
  the file; the picture is now written without time stamps, and run signoff-8 left it
  unchanged.
