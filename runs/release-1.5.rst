Release 1.5 (run signoff-17)
============================

Release 1.5 adds the derivative ``purslane_snr_w256``: revision 1 of the four-line block
with one ``fakeram7_256x256`` a line in place of two ``fakeram_256x128``, on the four-line
block's die and pins, signed off at 1.125 GHz. The four-line block at both grades, the
two-line derivative and revision 1 at both grades stay as released.

- ``doc/interface.rst`` describes the wide organisation before its RTL: the bank word with
  the group pair of an address, the even group in [127:0]; the schedule on the one port; the
  write-back that always carries the other half as last written; a group read that meets a
  write-back of another word and goes first while the write-back waits in the write pins, and
  one that meets a write-back of the same word and takes it as its data; the slot rule of
  report reads in each organisation and where the overrun point can move (DR-25, DR-26).
  The plan had the read go one cycle later; the merge's fixed pipeline cannot take a late
  read, so the write-back waits instead.
- RTL: ``rtl/bank_wide.sv`` (the controller), ``rtl/sram_256x256.sv`` (the macro's wrapper)
  and ``rtl/wide_write_word.sv`` (one shared stage that takes each write-back's other half from
  the newest copy of the word), chosen in the top's generate by the define
  ``PURSLANE_SNR_W256`` of ``design_w256.json``, which builds from revision 1's copy. Without
  the define the RTL elaborates as before: the released netlists synthesise byte-equal.
- The model takes the bank organisation as an option (``--banks wide``); the derivative's
  cases are in ``tests/cases/w256``, its runs with ``rpt_tready`` high byte-equal to revision
  1's (a unit test holds it), its back-pressure run with 47 added events.
- Flow: every stage reads the SRAM views by the masters of the level's design file and
  finds the macros by query; the level ``purslane_snr_w256`` has the four-line block's core,
  31.55 um channels with the controllers' flip-flops kept in them, and tree leaves that join
  their loads' channel. ``make signoff`` runs its jobs side by side, three at once.
- The README opens with the design, one picture and the table; revision 1's own checks
  compare its products with release 1.4's sums (``views/release-1.4/``).

The release run
---------------

Release 1.5 is commit 7cba5d1 on main. ``make signoff`` was run in a clean checkout of that
commit, with an empty ``build/`` (run signoff-17). For each level it rebuilt the design from the RTL to GDS (revision 1 from the
four-line block's final layout by its ECO stage), built the hand-off views, ran the whole
sign-off of each configuration with the release bars and then the project's own checks, three
jobs at a time at four cores a sign-off. It ended with exit status 0 after 11,887 s; the
first 46 minutes shared the machine with a CI run (ci-16), which slowed the first four
sign-offs to 2,561 to 3,526 s each. The checkout was left unchanged.

All six configurations ended in **SIGNOFF PASS** with the release bars:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Checks passed
     - Not applicable
     - Setup / hold slack
     - Sign-off time
   * - ``purslane_snr``
     - 30
     - frozen, antenna, levels, faults
     - +106.7 / +9.9 ps
     - 3,138 s
   * - ``purslane_snr_1250``
     - 30
     - frozen, antenna, levels, faults
     - +17.7 / +9.9 ps
     - 2,561 s
   * - ``purslane_snr_l2``
     - 30
     - frozen, antenna, levels, faults
     - +35.6 / +9.5 ps
     - 1,809 s
   * - ``purslane_snr_rev1``
     - 31 (``frozen`` 16 of 16)
     - antenna, levels, faults
     - +106.7 / +9.9 ps
     - 3,485 s
   * - ``purslane_snr_rev1_1250``
     - 31 (``frozen`` 16 of 16)
     - antenna, levels, faults
     - +17.7 / +9.9 ps
     - 3,526 s
   * - ``purslane_snr_w256``
     - 30
     - frozen, antenna, levels, faults
     - +20.1 / +8.7 ps
     - 3,733 s

``rebuilt`` passed in each (6, 6, 5, 6, 6 and 5 kept views) and ``record`` (20 of 20 figures
against each configuration's rows in ``runs/signoff.csv``). The equivalence check of every
configuration notes that it is not a full proof: 216 to 220 of its compare points (the input
stage's registers of the tone bus among them) rest on 20,000 random cycles, as in every
earlier release. The DRC deck ran on 68 of the 336 windows of each four-line die, the wide
derivative's among them, and on the two-line derivative's sample.

Every project check passed for each level and grade: revision 0's 13 products equal to
release 1.2's sums, the two-line derivative's 12 to release 1.3's and revision 1's 13 to
release 1.4's (all OK); the wide derivative's utilisation (53.9% at the start, 58.7% placed)
and its drop-in against the four-line block's abstract, which it equals byte for byte; the
scan flush of all eight chains of each layout; the four-state bench on each level's own cases
(12 runs for revision 1 and for the wide derivative); and for each grade the clock report,
the SLVT share (8.1%, 8.1%, 5.0%, 8.1%, 8.1%, 6.1%), the idle power (6.7%, 6.7%, 12.1%, 6.7%,
6.7%, 6.0%), the tree buffers that switch in idle, the hold buffers by class and the SRAM
lead. Every figure of the wide derivative equals that of its record run (w256-record-1 and
w256-own-1). The excerpt is in ``signoff-17_excerpt.txt``.

Run signoff-18 is ``make signoff`` in a clean checkout of 33eca56, the commit after the
release that gives the wide derivative's own checks the sums below. It was still running when
this record was written and was then stopped, so it is an incomplete run: in its
first 9,100 s all six sign-offs had ended in SIGNOFF PASS with the release bars and the same
check counts as in signoff-17 (``purslane_snr_w256`` 30, ``record`` 20 of 20 in each), and
the own checks of all four levels that no grade changes had passed, the wide derivative's
twelve products equal to ``views/release-1.5/purslane_snr_w256.sha256`` among them. Only
revision 1's two grade checks had started, and none had ended.

CI (``.ci/run``) passed on a fresh clone of 7cba5d1 with an empty HOME and a bare system
PATH in 2,780 s (run ci-16, alongside signoff-17; ci-15 took 1,042 s on an idle machine), and
on a fresh clone of 33eca56 in 4,823 s (run ci-17, at the lowest priority alongside
signoff-18). The commits after 33eca56 change only records and documents.

Run time
--------

This release asks ``make signoff`` to end within about two hours on 15 cores. Neither run on
record shows it, so the target is open. Signoff-17 took 11,887 s (3 h 18 min), and CI shared
its first 46 minutes; signoff-18 shared its first 80 minutes with CI. With other jobs beside
them, the sign-offs at ``-j 4`` took 2,561 to 3,733 s each, and the checks of a grade 1,610 to
2,340 s, most of it on one core: the power trace's simulator is built for each grade (498 to
759 s) and then runs the workload and the idle window. The jobs of signoff-17 add up to
31,253 s, so three slots need at least 10,418 s for them, whatever their order. What was not
measured is a run with the machine to itself, and a schedule that gives the single-core
checks slots of their own beside the sign-offs.

The wide derivative against the four-line block
-----------------------------------------------

``runs/derivative_w256.rst`` gives the table in full, from runs w256-record-1 and w256-own-1,
which signoff-17 repeated. In short, at 1.125 GHz: 31,922 synthesised cells against 29,232;
38,614 placed against 32,928, with 577 hold buffers against 381; cell area 6,038 against 5,234
um2 on the same die; setup +20.1 ps (the log unit into the formatter, as at the four-line
block's 1.25 GHz grade) against +106.7 ps; hold +8.7 against +9.9 ps; 32.8 mW on the workload
with 26.7 mW in the SRAMs, against 34.8 and 29.2 mW (estimates); static IR drop 0.47% with 6
mW a wide SRAM against 0.38%; report drain 2,097 cycles at most against 2,095; 528 mm of wire
against 379 mm; ``clk`` skew at SS 53 ps against 24 ps.

Products
--------

SHA-256 of the wide derivative's products as ``make`` builds them (signoff-17); the other
levels' are those of releases 1.2, 1.3 and 1.4, which ``views/release-1.2/``,
``views/release-1.3/`` and ``views/release-1.4/`` keep. ``views/release-1.5/`` keeps these, and
the wide derivative's own checks compare them from commit 33eca56 on; signoff-18, in a clean
checkout of 33eca56, rebuilt all twelve byte for byte.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/w256/synth/purslane_snr.v``
     - ``c55426cb0a408c645c20adaf6233b83e53e31353b6ca118abec109f71b0289fb``
   * - ``build/w256/final/purslane_snr.def``
     - ``86e9bf616a260276e901a3e14b45330c0efcaa264d8464a5b2af3554fd43f956``
   * - ``build/w256/final/purslane_snr.gds``
     - ``506a2a187a7031a7c900271c48bff0c3364440b00388e61217860f771ba446d2``
   * - ``build/w256/views/purslane_snr.v``
     - ``fab8971cced0596bd5477a3a92e2b2f934bc4400eaadd33be85c22db68319ecb``
   * - ``build/w256/views/purslane_snr_SS.spef``
     - ``c07489e6f5d6ae94476b2bb1c7204512ee9fd22225758fae8f563d5e7eb54980``
   * - ``build/w256/views/purslane_snr_TT.spef``
     - ``19a247fb0dbcc8aeb3b23f9414395f2dc45b404409b632f29e95e8d4af190bf3``
   * - ``build/w256/views/purslane_snr_FF.spef``
     - ``4f5d2e7b445076be7fdacdf62e708f09aae739e51fb2aca34d644d2683f03303``
   * - ``build/w256/views/purslane_snr.lef``
     - ``b9773560690bbe41e6c8a828840519f998a5b20e4f50eac2ec589ecd677919b6``
   * - ``build/w256/views/purslane_snr.sdc``
     - ``7dc43eb1a94395a56d5fcf5eedb576348bd2000aab2362de845715498cc147ea``
   * - ``build/w256/views/purslane_snr_SS.lib``
     - ``18ae62a841edc2539763a406fa69a65e30f7f7dfc01556a288a0ddba7bb33c5f``
   * - ``build/w256/views/purslane_snr_TT.lib``
     - ``ef0ade5f456f2042fb3a7eae5ca9b99f4c5a24b6dda046d4cd2a0423045c3906``
   * - ``build/w256/views/purslane_snr_FF.lib``
     - ``3163be8a0c93c47b1e9e71b7068eb3f2de39469665ef5b636efaa3458d8e02c2``

The kept views of ``views/w256/`` (abstract, SDC, Liberty at SS, TT and FF) equal the rebuilt
ones (``rebuilt``), and the abstract is byte-equal to the four-line block's
``views/purslane_snr.lef``.

Open, and seen and left alone
-----------------------------

- The design deviates from the plan at one point (DR-25): a group read that meets a
  write-back of another word goes first and the write-back waits in the write pins, instead
  of the read going one cycle later, since the merge's fixed pipeline cannot take a late read.
  ``doc/interface.rst`` and ``doc/design_review.rst`` describe the outcome.
- The starting utilisation, 53.9%, is 0.1 point inside the bound of 53 +- 1%.
- The wide derivative's ``clk`` skew at SS is 53 ps, twice the four-line block's; no limit
  applies to it, and the tree was not balanced again after its leaves moved into the channels.
- ``serve_flag`` taking its inverse changes only a damaged window's sums, so only the bench's
  write-back check sees it (``make bench-w256-faults``); the sign-off's mutant draws run
  without that check and would let it pass. A mutant that holds the bank clock's enable open
  changes only power.
- The cut events stall the line's report before the cut words, but ``rpt_tready`` rises at the
  cut symbol's last tone, so it is high at the cut group's own write-back.
- ``make signoff`` did not end within about two hours in either run on record (Run time,
  above).
- As before: SRAM timing and power are estimates (typical-only views, here the wide macro's
  too); DRC on sampled windows; LVS with SRAMs as black boxes; chip-level hold margin from the
  command's notes; mutant survivors listed in ``doc/verification.rst``; no chip-level run reads
  the views, so the drop-in rests on the abstract's outline and pins.
