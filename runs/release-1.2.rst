Release 1.2 (run signoff-13)
============================

Release 1.2 adds a 1.25 GHz speed grade to the block without changing its place on the
chip. One layout is closed at 800 ps and signed off twice: at 1.125 GHz with the
specification's limits (``signoff/purslane_snr.toml``) and at 1.25 GHz with the grade's
limits (``signoff/purslane_snr_1250.toml``). The RTL is that of releases 1.0 and 1.1,
frozen at a44a946.

- Synthesis maps the RTL for 800 ps. Release 1.1's routed database failed 265 endpoints at
  800 ps (run grade-1); the layout built from the same RTL mapped for 800 ps had none failing
  at the tree stage (route-14). The accumulator loop kept 59 ps at 800 ps on 1.1's database,
  so it stays one adder (``runs/speed_grade_1250.rst``).
- The core is release 1.1's as a fixed figure. The abstract is byte-equal to release 1.1's,
  and the project's drop-in check holds its outline and pins to 1.1's.
- The tone gate stands by the west pins and is clocked late: ``tone_valid`` to its enable
  went from +15.3 to +111.7 ps at the tree stage at 800 ps (DR-13).
- Functional hold is repaired first on the global routes, after the second clock balance,
  and every stage reads the constraints again on its wires. The hold buffers fell from 561
  to 381, between gated branches from 214 to 99, and at the SRAM pins from 34 to none
  (case 3 of the review, ``doc/design_review.rst``).
- Each grade has its own functional constraints, design file (clock periods), sign-off
  configuration, rows in ``runs/signoff.csv`` and SDC in ``views/``. ``make signoff`` signs
  off both, and the project's checks of clocks, SLVT, idle power, hold buffers and SRAM lead
  run for each grade.

Release 1.2 is commit 7283e3e on main. ``make signoff`` was run in a clean checkout of that
commit, with an empty ``build/``. It rebuilt the design from the RTL to GDS, built the
hand-off views, ran the whole sign-off with the release bars at both grades and then the
project's own checks, and ended with exit status 0 after 2,458 s. The checkout was left unchanged.

Both grades ended in **SIGNOFF PASS** with the release bars: 30 checks passed at each,
``rebuilt`` (6 of 6 kept views equal to the rebuilt ones) and ``record`` (20 of 20 figures
against the grade's rows in ``runs/signoff.csv``, written by signoff-12) among them; not
applicable were frozen, antenna, levels and faults. Every project check passed: the
utilisation, the drop-in against release 1.1's abstract, the scan flush of all eight
chains, the bench in the four-state simulator, and for each grade the clock report, the
SLVT share, the idle power, the hold buffers by class and the SRAM lead. The final DEF, the
kept views and the GDS, netlist and SPEF files came out byte for byte equal to those of
signoff-12. The excerpt is in ``signoff-13_excerpt.txt``.

CI (``.ci/run``) passed in 324 s on a fresh clone of 7283e3e with an empty HOME and a bare
system PATH.

Before and after
----------------

Release 1.1 is run signoff-10 (``make signoff-record`` on 8135f34, whose build inputs are
those of release 1.1). Release 1.2 is run signoff-12 (``make signoff-record`` on b4b0c13 and
684cf02, with the same build inputs as the release commit), which the clean checkout of the
release repeated. Standard-cell power is the project's own comparison at TT on the netlist's
workload and idle runs, each at its grade's period; leakage is the sum over the standard
cells in the sign-off power check's instance table (TT, workload).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1 (889 ps)
     - Release 1.2 at 1.125 GHz
     - Release 1.2 at 1.25 GHz
   * - Setup slack, func, SS / TT / FF
     - at least 0
     - +35.4 / +179.7 / +237.2 ps
     - +106.7 / +209.2 / +257.9 ps
     - +17.7 / +120.2 / +168.9 ps
   * - Setup slack, shift, SS
     - at least 0
     - +3,645 ps
     - +3,586 ps
     - +3,586 ps
   * - Hold slack, func and shift, FF / TT / SS
     - at least +6 ps at FF, repair margin 10 ps
     - +9.8 / +15.7 / +31.4 ps
     - +9.9 / +17.0 / +30.2 ps
     - the same
   * - Hold buffers in all
     - at most 700
     - 561
     - 381
     - the same layout
   * - Hold buffers: scan shift, between gated branches, SRAM pins, other
     - at most 152 between branches, 200 at SRAM pins
     - 135, 214, 34, 178
     - 108, 99, 0, 174
     - the same layout
   * - SRAM clock lead at SS / FF, mean over the launching flip-flops
     - hold at FF covered
     - 53 to 75 / 35 to 49 ps
     - 53 to 78 / 32 to 50 ps
     - the same
   * - Setup into / out of the macro pins, SS
     - at least 0
     - +223 / +446 ps
     - +374 / +436 ps
     - +285 / +347 ps
   * - Placed cells
     - ceiling 100,000
     - 32,263 (990 spare cells)
     - 32,928 (990 spare cells)
     - the same layout
   * - Synthesised cells, standard-cell area
     - none
     - 28,670; 5,180 um2
     - 29,232; 5,234 um2
     - the same layout
   * - Cells by threshold voltage: SLVT, LVT, RVT
     - SLVT at most 32%
     - 4.4%, 10.4%, 85.3%
     - 8.1%, 10.7%, 81.3%
     - the same layout
   * - Standard-cell leakage, TT
     - none
     - 0.0217 mW
     - 0.0348 mW
     - 0.0348 mW
   * - Standard-cell power on the workload / in idle, TT
     - idle at most 15% of load
     - 5.585 / 0.330 mW (5.9%)
     - 5.757 / 0.388 mW (6.7%)
     - 6.394 / 0.426 mW (6.7%)
   * - Total power on the workload, TT, with 3 or 3.34 mW more per SRAM (estimate)
     - none
     - 34.7 mW
     - 34.8 mW
     - 38.6 mW
   * - Clock latency, skew, port skew, clock-pin slew (sign-off)
     - own report for skew and insertion
     - 311, 23, 15, 37 ps
     - 315, 25, 15, 37 ps
     - the same
   * - clk at SS / FF (own clock report)
     - none
     - 295 to 320 / 155 to 173 ps
     - 305 to 329 / 163 to 177 ps
     - the same
   * - axil_clk at SS / FF
     - balanced to clk
     - 307 to 317 / 156 to 168 ps
     - 311 to 315 / 163 to 166 ps
     - the same
   * - Utilisation, start / placed
     - 53% start
     - 52.3% / 56.1%
     - 52.5% / 56.3%
     - the same
   * - Die, abstract
     - at most 31,000 um2; release 1.1's outline and pins
     - 30,961 um2
     - 30,961 um2, abstract byte-equal to 1.1's
     - the same
   * - Wire length
     - none
     - 387 mm
     - 379 mm
     - the same
   * - Static IR drop
     - at most 3%
     - 0.37%
     - 0.38%
     - 0.42%
   * - DRC, LVS, router violations
     - clean
     - 0 beyond a stock block's, pass, 0
     - 0 beyond a stock block's, pass, 0
     - the same
   * - Drain, coverage, mutants
     - 8,192 cycles; 90%; 85% and 70%
     - 2,095 at most; 99.2% / 96.3%; 27 of 30, 18 of 20
     - 2,095 at most; 99.2% / 96.3%; 27 of 30, 18 of 20
     - the same
   * - RTL pipeline depths
     - none
     - as in the plan's pipeline table
     - unchanged
     - unchanged

Setup at 1.25 GHz is set by the log unit's output into the formatter (+17.7 ps, from
``u_report_engine.u_log2.out_log[4]`` to ``u_report_engine.u_formatter.scale_low[23]``);
at TT and FF the ``rpt_tready`` port path to the FIFO's read pointer has the least slack.
Leakage grew by 60%, since the mapping for 800 ps uses twice the SLVT cells, and the idle
share rose from 5.9% to 6.7%. 46 tree buffers switch in idle against 40 in release 1.1; the
tone gate now takes its clock six buffers down the free tree (``clkbuf_0_clk`` to
``clkbuf_leaf_4_clk``), the likely source of the six more, which was not traced further.
Traced later, for release 1.3 (run idle-trace-1, ``runs/idle_tree.rst``): the six more are
in the tree to the free-running registers, and with the tone gate back by the ``clk`` pin the
same flow gave 51, so the tone gate's place is not their source.

Views
-----

``make views`` built every hand-off view, and their read-back passed. The kept views in
``views/`` (LEF, Liberty at SS, TT and FF, and the SDC of each grade) equal the rebuilt ones,
and the LEF is byte-equal to release 1.1's. The views that the repository does not keep
have these SHA-256 sums as ``make views`` writes them:

::

    f927a65ec8ec1ba434425a758d2b59e36b7a407654e1584511f1c67b5c1dbb67  purslane_snr.gds
    5cde5bc80d1903a0444a86251768822eb27c826cb6cb6a9174a0e2550d309dc4  purslane_snr.v
    680bbf86bf999e49d77a45fae6aa82fcffc944545ad48c893e519ba14bd71577  purslane_snr_SS.spef
    dd2d05fc8c692d631eefc4b83adc1c304c6faa8b7e2a1ed48bd50b38a64ff81b  purslane_snr_FF.spef
    963b2c5708ef80cedcf301e182169fb12d1ff3c07bb91d97046bd916437b927f  purslane_snr_TT.spef

The same sums came from signoff-12 and signoff-13, built apart. The SPEF files name the tool
that wrote them in their header, so their sums change with its version.

Earlier releases
----------------

A fresh clone checked out at release 1.1's commit 3aaa2ef, with an empty ``build/``, built
to GDS again with ``make gds`` in 60 s, and its GDS was byte-equal to release 1.1's
(d2e0f67e...). Its whole sign-off was not run again here. Release 1.0 was not rebuilt.

Not checked, or resting on estimates
------------------------------------

- Timing and power at the SRAMs rest on their typical-only views with a 10% derate.
- The DRC deck ran on 68 of the die's 336 windows, as the sign-off samples a die of this
  size. LVS traces metal to pins with the SRAMs as black boxes.
- The rtl check of run signoff-13 left 108 of 21,170 compare points to random cycles at each
  grade. The count varies with the machine's speed between runs.
- The chip-level hold margin rests on the sign-off command's notes and was not measured
  by a flat run.
- The ECO drill (eco-drill-5) was signed off at 1.125 GHz with frozen, equiv, routing,
  slack, electrical, drc and lvs only, and its frozen check starts from the release's DEF,
  since the check still cannot read the router's database (run frozen-probe).
- Five mutant survivors stand as explained in ``doc/verification.rst``.
