Release 1.6: revision 2 of the four-line block
==============================================

Release 1.6 adds revision 2 of the four-line block, ``purslane_snr`` laid out again in every
layer with revision 1's function, ``PARAMS`` [11:8] ``REVISION`` = 2 and a clock gate for each
SRAM macro, which cuts the block's own workload power by a third (``runs/power_rev2.rst``).
Its abstract is byte-equal to revision 0's, so it drops in for revision 0 or 1. It is signed
off at both grades from one layout, with ``signoff/purslane_snr_rev2.toml`` and
``signoff/purslane_snr_rev2_1250.toml``, and ``make signoff`` now signs off eight
configurations.

This record holds the work up to the release run. The release run itself, ``make signoff`` on
a clean checkout of the release commit with nothing else on the machine, has not been made
yet; its result, time and critical path will be added here.

Revision 2
----------

- Specification and model: ``doc/interface.rst`` gives revision 2 beside revisions 0 and 1,
  and ``doc/plan.rst`` (Revision 2) its power intent: each macro's gate, where it stands, its
  enable, the enable's budget at both grades and the SRAM clock lead. The model takes revision
  2, the released cases regenerate byte-equal, and ``tests/cases/rev2`` equals revision 1's
  cases except for the five ``PARAMS`` reads (``tests/test_rev2_cases.py``, commit 544e0cc).
- RTL: ``eco/rev2/rtl.patch`` on revision 1's copy (commit 25ab2ac). Every released netlist
  synthesises as before, and revision 0, the two-line derivative and the wide derivative
  rebuild byte-equal to their releases' sums with the changed flow (run flow-equal-2).
- Bench: revision 1's twelve runs pass on revision 2 in both simulators with the macro clock
  monitors, which run in every bench, mutant and gate-level run, and stop seven doctored
  controllers (runs rev2-bench-1, rev2-faults-1, rev2-mutants-1, rev2-gatesim-1,
  ``doc/verification.rst``, Revision 2).
- Layout: revision 0's die, pins, macro places, power grid, scan chains, spare cells (99
  groups, 1.98% of cell area) and hold repair; the macro gates stand beside their bank gates
  by the ``clk`` pin and climb the free tree for the lead (runs rev2-cts-1, rev2-cts-2,
  rev2-route-1).
- Sign-off: a whole ``signoff run --record`` of both configurations on a clean checkout of
  commit 42e2248 gave SIGNOFF PASS, 29 checks each (run rev2-record-1). Its own checks pass on
  the same layout (run rev2-own-1).
- Views: ``views/rev2/`` keeps the abstract, the Liberty at SS, TT and FF and the SDC of each
  grade under ``[[rebuilt]]``; the SHA-256 of the products are in
  ``views/release-1.6/purslane_snr_rev2.sha256``, which revision 2's own checks compare:

  .. code-block:: text

     37f702fa7edde4cbbdd92cf42f13c9b3fbeac80e5e2b30b87037cacfa3404575  build/rev2/final/purslane_snr.gds
     f2f1e29edd8b7a8208c468a598241b7b2cdc365d123cec6143e6dfd9b2884a5c  build/rev2/views/purslane_snr.v
     b3da5e9782cf4b98bbae9e7e6c297ccc8382fae26bf826921c8d231131c1cd76  build/rev2/views/purslane_snr_SS.spef
     02ecc51bce3148c828a2fd31623666687d83150534849832bfa538adfbdc52c0  build/rev2/views/purslane_snr_TT.spef
     b1b90fb34d476893caf885009f1ff473d3c31a309909196db91cad4bc95d304f  build/rev2/views/purslane_snr_FF.spef

.. list-table:: Revision 2's main figures (rev2-record-1, rev2-own-1, rev2-power-1)
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - 1.25 GHz
   * - Setup at SS, hold at FF
     - +108.7 ps, +9.3 ps
     - +19.7 ps, +9.3 ps
   * - Macro gate enables at SS (budget 439 and 350 ps for the enable's own delay)
     - +220 to +341 ps
     - +131 to +252 ps
   * - SRAM clock lead, mean at SS and FF
     - 52 to 110 and 32 to 69 ps
     - the same
   * - ``power_mw``, the block's own (estimate)
     - 31.28 mW, 7.28 mW (-32.8%)
     - 34.69 mW, 7.97 mW (-33.1%)
   * - Standard cells, workload and idle (own comparison)
     - 5.635 and 0.356 mW (6.3%)
     - 6.259 and 0.392 mW (6.3%)
   * - Hold buffers (scan, between gated branches, SRAM pins, other)
     - 444 (101, 178, 0, 165)
     - the same layout
   * - IR drop, wire, placed cells
     - 0.35%, 376 mm, 33,039
     - 0.39%

Findings of the review of release 1.5
-------------------------------------

- The run table's row w256-synth-0 named the synthesis tool; it now speaks of synthesis
  (commit f7a1b8c). The tools are named only in ``tools/``.
- Run time of ``make signoff``: the release run of 1.6 is to start with nothing beside it, CI
  included. The schedule now makes the patched copies of revisions 1 and 2 before the jobs,
  since the wide derivative's and revision 2's layouts start side by side and share revision
  1's copy, and starts revision 2's checks of a grade after revision 0's sign-off and checks of
  that grade, which they compare with.
- What ``make equivalence`` proves for the input stage's products. The sign-off's rtl check
  notes at every level that 216 to 220 compare points (``u_input_stage.cross_*`` and the
  squares' halves) rest on 20,000 random cycles; at revision 2 it is 218 of 21,162
  (rev2-record-1). ``make equivalence`` compares the placed, scan-stitched netlist with the RTL
  with its registers free, not paired one to one, so those registers are not compare points
  of their own there. What it proves is every output and every SRAM pin, 1,214 compare points
  at the four-line block, from a reset with ``scan_en`` at 0, for every input sequence, with
  none left open; the products reach the SRAM write data, so their whole effect there is
  proven, with no cycle bound. The runs (equivalence-1) gave, at each level:

  .. list-table::
     :header-rows: 1

     * - Level
       - Compare points (outputs, sequential inputs, SRAM pins)
       - Verdict
     * - ``purslane_snr``
       - 1,214 (75, 27, 1,112), none open
       - EQUIVALENT
     * - ``purslane_snr_l2``
       - 652 (75, 21, 556), none open
       - EQUIVALENT
     * - ``purslane_snr_w256``
       - 1,170 (75, 27, 1,068), none open
       - EQUIVALENT
     * - ``purslane_snr_rev2``
       - 1,238 (75, 51, 1,112), none open
       - EQUIVALENT
     * - ``purslane_snr_rev1``
       - none: the level has no placement of its own, so ``make equivalence`` has no netlist
         to compare
       - not run

  The log line of the four-line block's run (``build/equivalence/run.log``), with the tool's
  name left out::

      Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset, no tick of any clock counted: rst_n=0, axil_rst_n=0, all at once; the golden powers up in whatever state serves; control_rule: off (glitches on clocks and resets are not looked for); clock_gates: as_enables (a library clock gate may stand for the enable of its flip-flops); boxes, compared at their pins alone: 8; instances dropped: 0 in the golden, 3914 in the candidate

  The two derivatives' lines differ only in the boxes (4) and the dropped instances (3,207 and
  2,954, the tap cells), and revision 2's is the four-line block's word for word (run
  equivalence-2, on the layout of rev2-record-1, 35 s). Open: the products are not proven register by register; an error in
  them that could never reach a port or an SRAM pin would go unseen, and the proof is of the
  placed netlist, joined to the final one by the sign-off's complete equiv check. At revision
  1, no run of ``make equivalence`` covers the products at all: they rest on the sign-off's
  random cycles (219 and 220 of its compare points at the two grades, signoff-17).

CI
--

CI runs revision 2's bench sign-off (``make ci-rev2``) and its monitors' doctored copies
(``make bench-rev2-faults``), and ``make test`` runs its twelve runs in both simulators. With
the parts one after another CI took 2,583 s on an idle machine (run ci-18, commit 10b2dd0).
The parts share no build folder, so ``make ci`` now runs them side by side: 1,523 s with three
at once (ci-19) and 1,605 s with four at once and the levels first (ci-20, commit 81d5196),
about ten minutes of ``make test`` and 17 of ``make ci``, whose longest part is the wide
derivative's bench sign-off with its mutants and its flow. That is over the 20 minutes aimed
at.

Open
----

- The release run of eight configurations with the release bars, its time and its critical
  path.
- CI takes 25 to 27 minutes on an idle machine, not about 20.
- A mutant of revision 2's read capture flag (stuck at 1) survives the draw of ``--seed`` 2
  (rev2-mutants-2). By reading of the RTL it changes no output, since a capture is read only in
  the cycle after an edge at which the flag asks for it, but the sign-off's proof did not
  decide it (``doc/verification.rst``, Revision 2).
- As before: SRAM timing and power rest on typical-only views (estimates), DRC runs on sampled
  windows (68 of 336), LVS takes the SRAMs as black boxes.

Seen and left alone
-------------------

- Revision 2 has 444 hold buffers against revision 0's 381, none at the SRAM pins. The 178
  between gated branches (99 in revision 0) all delay paths from the configuration registers
  on ``axil_clk`` to registers on ``clk``, mostly behind ``u_cg_pipe`` and the report engine's
  inferred gates, and 11 from registers on ``axil_clk``'s free tree to registers on ``clk``'s;
  ``axil_clk`` arrives about 3 ps after ``clk``'s mean at FF on this layout against 5 ps
  before it on revision 0's.
- Revision 2's counts of tree buffers switching in idle moved on the free trees (47 against
  46, 23 on ``axil_clk`` against 18), although no branch switches that stands still in
  revision 0 and the idle power is lower (``runs/power_rev2.rst``).
- The pin monitor's bound of three chip-enable cycles in a row holds for the bank schedule's
  own traffic; a stream of symbols cut again within seven tones can give longer runs, as one
  mutant of the tone valid's register showed in the idle run, where the check stopped it.
