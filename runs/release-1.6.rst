Release 1.6: revision 2 of the four-line block
==============================================

Release 1.6 adds revision 2 of the four-line block, ``purslane_snr`` laid out again in every
layer with revision 1's function, ``PARAMS`` [11:8] ``REVISION`` = 2 and a clock gate for each
SRAM macro, which cuts the block's own workload power by a third (``runs/power_rev2.rst``).
Its abstract is byte-equal to revision 0's, so it drops in for revision 0 or 1. It is signed
off at both grades from one layout, with ``signoff/purslane_snr_rev2.toml`` and
``signoff/purslane_snr_rev2_1250.toml``, and ``make signoff`` now signs off eight
configurations.

Release 1.6 is commit 01e3a41. ``make signoff`` in a clean checkout of that commit, with an
empty ``build/`` and nothing else on the machine (run signoff-19), ended with exit 0 after
12,407 s: SIGNOFF PASS with the release bars for all eight configurations, and every own check
of every level and grade passed. The checkout was left unchanged. Excerpt:
``runs/signoff-19_excerpt.txt``.

.. list-table:: Release run signoff-19, one sign-off a row
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS, hold at FF
     - Job time
   * - ``purslane_snr``
     - SIGNOFF PASS, 30 checks
     - +106.7 ps, +9.9 ps
     - 2,826 s
   * - ``purslane_snr_1250``
     - SIGNOFF PASS, 30 checks
     - +17.7 ps, +9.9 ps
     - 2,369 s
   * - ``purslane_snr_l2``
     - SIGNOFF PASS, 30 checks
     - +35.6 ps, +9.5 ps
     - 1,658 s
   * - ``purslane_snr_rev1``
     - SIGNOFF PASS, 31 checks (frozen 16 of 16)
     - +106.7 ps, +9.9 ps
     - 3,209 s
   * - ``purslane_snr_rev1_1250``
     - SIGNOFF PASS, 31 checks (frozen 16 of 16)
     - +17.7 ps, +9.9 ps
     - 3,243 s
   * - ``purslane_snr_w256``
     - SIGNOFF PASS, 30 checks
     - +20.1 ps, +8.7 ps
     - 3,453 s
   * - ``purslane_snr_rev2``
     - SIGNOFF PASS, 30 checks
     - +108.7 ps, +9.3 ps
     - 2,757 s
   * - ``purslane_snr_rev2_1250``
     - SIGNOFF PASS, 30 checks
     - +19.7 ps, +9.3 ps
     - 2,735 s

In each sign-off ``rebuilt`` (5 or 6 kept views) and ``record`` (20 of 20 against the
configuration's rows in ``runs/signoff.csv``) passed; not applicable were ``frozen`` (except at
revision 1), ``antenna``, ``levels`` and ``faults``. Revision 2's figures equal those of its
record run rev2-record-1 (``power_mw`` 31.279 and 34.691 mW, 5,256 um2 of cells, 376 mm of
wire), and its own checks gave the figures of rev2-own-1 and rev2-own-2: utilisation 52.5% at
the start and 56.4% placed, the abstract byte-equal to revision 0's, the products equal to
``views/release-1.6/purslane_snr_rev2.sha256``, all eight scan chains flushed, twelve four-state
runs, SLVT 5.4%, standard cells 5.635 and 6.259 mW on the workload and 0.356 and 0.392 mW in
idle, the own workload power 7.279 and 7.971 mW, 47 tree buffers switching in idle in no
branch that stands still in revision 0, 444 hold buffers and the enables' slack of the table
below. The released levels rebuilt byte-equal to the sums of releases 1.2, 1.3, 1.4 and 1.5.

Run time
--------

The release run took 12,407 s (3 h 27 min) with the machine to itself, over the two and a half
hours asked for. The jobs' own times (``build/signoff_logs/*.status``, their starts taken from
the files' times less their seconds) give the schedule:

.. list-table:: The jobs of signoff-19, seconds from the start of the run
   :header-rows: 1

   * - Jobs
     - Seconds of work
     - From, to
   * - Five layouts with their views (155 to 390 s each; revision 1's after revision 0's)
     - 1,454
     - 3 to 779
   * - Five levels' own checks (124 to 198 s)
     - 834
     - 266 to 11,935
   * - Eight sign-offs at ``-j 4`` (1,658 to 3,453 s)
     - 22,250
     - 779 to 8,713
   * - Eight grades' checks (1,141 to 1,735 s)
     - 11,514
     - 7,475 to 12,407

The jobs add up to 36,052 s, so three slots need at least 12,017 s whatever their order: the
run came within 3% of that bound, and the slot count, not the order, set its time. The
critical path is revision 1's layout, which waits for revision 0's (779 s), then the
sign-offs, three at a time, which end at 8,713 s, then the grades' checks, which mostly ran
after them, three at a time, on about one core each: from 8,713 s on the load stood near 3 of
15 cores for the last hour. Each grade's check builds the power trace's simulator for its
netlist (482 s at revision 2) and runs the workload and the idle window. What would shorten
it, and was not run: slots of their own for the grades' checks beside the three sign-offs
(about 15 cores in use; by the same sums the sign-offs' slots then need about 7,900 s and the
last checks about 1,400 s after them), and one simulator build for the two grades of a
layout, which share a netlist.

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
  the same layout (run rev2-own-1). The release run signoff-19 signed both configurations off
  with the release bars, 30 checks each with ``record``, on the same layout.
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
- Run time of ``make signoff``: the release run of 1.6 (signoff-19) started with nothing
  beside it, CI included, and its time and critical path are under Run time. The schedule now makes the patched copies of revisions 1 and 2 before the jobs,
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

``make test`` and ``make -j 4 ci`` share no build folder either, but for the patched copies of
revisions 1 and 2 and the wide derivative's storm design file, which both read. From commit
2810e28, ``.ci/run`` makes those first and then runs the two side by side, with the test
command's output in ``build/ci_test.log``, shown once both have ended; it fails if either
fails. Run ci-21 (``.ci/run`` on a fresh clone of 2810e28 with an empty HOME and a bare PATH,
right after signoff-19 on an idle machine) passed in 658 s: the model's 112 unit tests took
250 s of it, the mutant draws of the bench sign-offs 148 and 172 s, and the three levels'
equivalence runs ended 7 to 9 minutes in. The overlap accounts for the ten minutes of ``make
test``; the rest of the gap to ci-20's 1,605 s was not traced, since ci-20's part times were
not kept. Run ci-22, the same on a fresh clone of 2018e71, passed in 647 s.

Open
----

- ``make signoff`` took 12,407 s for eight configurations (signoff-19), not about two and a
  half hours: three slots hold 36,052 s of jobs, a third of it in the grades' checks on about one
  core each (Run time).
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
