Release 1.4 (run signoff-16)
============================

Release 1.4 adds revision 1 of the four-line block: the release 1.2 layout changed in metal
only, as a change after tape-out would be made, with one more status bit. Revision 0 and the
two-line derivative stay as released.

- Revision 1 adds ``STATUS`` [2] ``REPORT_BUSY``, which reads 1 while any line's report waits,
  runs or has a beat before or on the report stream, and 0 whenever ``STATUS`` [1] reads 1,
  and ``PARAMS`` [11:8] ``REVISION`` = 1. ``doc/interface.rst`` describes both revisions: the
  new bits, the latency from a close (``C`` + 4) and from the last beat (``E``), the value at
  every edge around each reset, and the firmware's low-power sequence.
- ``rtl/``, the bench, the cases, the constraints and the flow of revision 0 are as
  released. The change is the patch ``eco/rev1/rtl.patch`` with the bench's
  ``eco/rev1/bench.patch``, which make applies to a copy under ``build/rev1/src``; the model
  takes the revision as an option and writes revision 1's cases into ``tests/cases/rev1``,
  and revision 0's and the derivative's cases regenerate byte-equal. The copy is resynthesised
  (29,587 cells), and that netlist is the equivalence reference.
- ``scripts/eco_rev1_edits.py`` derives the edit list from the release netlist, the copy's
  netlist and the release DEF: 33 edits, nine spare gates of groups 76, 81, 86 and 97 (NAND2,
  NOR2 and AOI22), eleven existing nets that carry a part of a term exactly, and nine new
  nets. It proves the edited netlist's next states equal to the copy's before it writes the
  list, and stops on a netlist with one more changed register and on a wrong term (runs
  eco-rev1-7, rev1-faults-2).
- The metal-only stage routes the new and touched nets on M2 to M5 and holds every other net
  with its wires, then compares the two DEFs on V5 and above. The plain incremental route had
  changed those layers on 4,214 nets, and for a 70 um test net on 12 neighbours (eco-rev1-1,
  eco-rev1-5). On the release layout the ECO changed 30 nets and eight masks, V1 to M5, with
  0 cells added, removed, resized or moved (eco-rev1-8).
- ``make signoff`` signs off five configurations: ``purslane_snr``, ``purslane_snr_1250``,
  ``purslane_snr_l2``, ``purslane_snr_rev1`` and ``purslane_snr_rev1_1250``. The revision 1
  configurations carry a ``[frozen]`` table against the release DEF that keeps ports, clock
  tree, base layers, pins, pin order and outline and holds V5, M6, V6, M7, V7, M8, V8, M9, V9
  and Pad. The derivative's own checks now compare its products with release 1.3's sums
  (``views/release-1.3/purslane_snr_l2.sha256``), and its locked limits hold its outline as a
  goal of at most 18,100 um2.

The release run
---------------

Release 1.4 is commit 938df0d on main. ``make signoff`` was run in a clean checkout of that
commit, with an empty ``build/`` (run signoff-16). For each level it rebuilt the design from
the RTL to GDS (revision 1 from the release layout by its ECO stage), built the hand-off
views, ran the whole sign-off of each grade with the release bars and then the project's own
checks, and it ended with exit status 0 after 6,675 s. The checkout was left unchanged.

All five configurations ended in **SIGNOFF PASS** with the release bars: ``purslane_snr``,
``purslane_snr_1250`` and ``purslane_snr_l2`` with 30 checks each, and ``purslane_snr_rev1``
and ``purslane_snr_rev1_1250`` with 31, ``frozen`` (16 of 16 items, the ten held layers
among them) added. ``rebuilt`` (6, 6, 5, 6 and 6 kept views) and ``record`` (20 of 20 figures
against each configuration's rows in ``runs/signoff.csv``) passed for each; not applicable
were antenna, levels and faults, and frozen for the first three. Every project check passed
for each level and grade: revision 0's 13 products equal to release 1.2's sums and the
derivative's 12 to release 1.3's (all OK); for revision 1 the drop-in against release 1.1's
abstract and its abstract byte-equal to revision 0's; the scan flush of all eight chains of
each layout; the four-state bench on each level's own cases (12 runs for revision 1); and for
each grade the clock report, the SLVT share (8.1%, 8.1%, 5.0%), the idle power (6.7%, 12.1%,
6.7%), the tree buffers that switch in idle, the hold buffers by class and the SRAM lead.
Revision 1's DEF, GDS, netlist and SPEF files came out byte-equal to those of eco-rev1-9 to
eco-rev1-13. The excerpt is in ``signoff-16_excerpt.txt``.

CI (``.ci/run``, now with revision 1's twelve runs in both simulators in ``make test``, its
bench faults and its sign-off of lock, design and bench in ``make ci``) passed in 832 s on a
fresh clone of 938df0d with an empty HOME and a bare system PATH.

Revision 1 against revision 0
-----------------------------

Revision 0 is run signoff-12 (every later run repeated its figures on the same layout).
Revision 1 is runs eco-rev1-9 and eco-rev1-10 (``signoff run --record`` of its two
configurations), eco-rev1-8 (the stage and ``make rev1-slack``) and eco-rev1-13 (its own
checks), on the layout that signoff-16 rebuilt byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 0
     - Revision 1
   * - Setup slack, func, SS, 1.125 / 1.25 GHz
     - +106.7 / +17.7 ps
     - +106.7 / +17.7 ps (the same worst paths)
   * - Setup slack, shift, SS
     - +3,586 ps
     - +3,586 ps
   * - Hold slack, FF, func and shift, both grades
     - +9.9 ps (9.892)
     - +9.9 ps (9.858), on revision 0's worst hold path, which the ECO does not touch
   * - New path, busy state to ``axil_rdata[2]``, setup at SS (``make paths``)
     - no such path
     - +300.8 ps at 889 ps, +211.8 ps at 800 ps (``u_report_engine.waiting[0]`` to
       ``axil_rdata[2]/D``)
   * - Drivers of the nets that gain a load, worst setup at SS / hold at FF, 800 ps
     - +115.6 / +30.6 ps
     - +99.8 / +36.8 ps (``u_report_engine._1828_``, the credit term)
   * - Moved pins (the two AO32 inputs), setup / hold, 800 ps
     - +221.1 / +43.8 ps
     - +158.0 / +36.8 ps
   * - Cells added, removed, resized, moved
     - not applicable
     - 0, 0, 0, 0; nine spare gates wired in
   * - Nets rerouted (frozen check); new nets
     - not applicable
     - 30; 9, 64.4 um on M2 to M5, the longest 17.5 um
   * - Masks changed
     - not applicable
     - V1, M2, V2, M3, V3, M4, V4, M5 (per-layer XOR of the two GDS files); M1, the base
       layers and V5 to Pad as released
   * - Wire length
     - 378,982 um
     - 379,121 um
   * - Synthesised cells (equivalence reference)
     - 29,232
     - 29,587 (the resynthesised copy)
   * - Standard-cell power, workload / idle, TT, 1.125 GHz
     - 5.757 / 0.388 mW (6.7%)
     - 5.758 / 0.388 mW (6.7%)
   * - Total power, TT, 1.125 / 1.25 GHz (estimate)
     - 34.8 / 38.6 mW
     - 34.8 / 38.6 mW
   * - Static IR drop, 1.125 / 1.25 GHz
     - 0.38% / 0.42%
     - 0.38% / 0.42%
   * - SLVT share; hold buffers
     - 8.1%; 381
     - 8.1%; 381
   * - clk at SS (own report), sign-off latency, skew, port skew, clock-pin slew
     - 305 to 329 ps; 315, 25, 15, 37 ps
     - the same
   * - Coverage, mutants
     - 99.2% / 96.3%; 27 of 30, 18 of 20
     - 99.2% / 96.3%; 27 of 30, 18 of 20 on the copy, and 14 hand-made mutants of the
       changed lines killed
   * - Abstract; 1.125 GHz SDC; 1.25 GHz SDC; timing models
     - as kept in ``views/``
     - byte-equal; byte-equal; other reference registers for the same budgets; arcs within
       fractions of a picosecond

Products
--------

SHA-256 of revision 1's products as ``make`` builds them (signoff-16, the same in
eco-rev1-9 to eco-rev1-13); revision 0's and the derivative's are those of releases 1.2 and
1.3, which ``views/release-1.2/`` and ``views/release-1.3/`` keep.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/rev1/synth/purslane_snr.v`` (equivalence reference)
     - ``630f17f121ff7947555209e09f2e7faab6df0dd922c372b9988bc87985fc0ff3``
   * - ``build/rev1/final/purslane_snr.def``
     - ``ff8a5e3146bf920a182084b5dfd29aaa50ad7041b2872f63d7fce21b92879722``
   * - ``build/rev1/final/purslane_snr.gds``
     - ``8081511636403d86a0cd82cf66d4f54c7ac61af839482bed056e09275f81603f``
   * - ``build/rev1/views/purslane_snr.v``
     - ``e49b01cabe80bfcbe740641410cfa9426fea320c3c559b787d47063c3711599b``
   * - ``build/rev1/views/purslane_snr_SS.spef``
     - ``5fcfc9b0213ff23756a050686fd91368c81ca0e7671e76a41d18a444d7f41dd3``
   * - ``build/rev1/views/purslane_snr_TT.spef``
     - ``c4ea97aec4432324e2bce7cb640a5a8214ebcfda188274dc32ee8410d824d1bf``
   * - ``build/rev1/views/purslane_snr_FF.spef``
     - ``8cec74e71096c9d0d46672a1c70d1a054c742082b7b10f8e3a164e21bb167aee``

The kept views of ``views/rev1/`` (abstract, SDC of each grade, Liberty at SS, TT and FF)
equal the rebuilt ones (``rebuilt`` in both revision 1 configurations).

Seen and left alone
-------------------

- The bench has no revision 1 ``long`` run, and its twelve runs are the sign-off's maximum,
  so the new cases are packed into three runs (``report_busy``, ``busy_stall`` and
  ``busy_reset``) that repeat their events at the four phases of the read rhythm.
- None of the sign-off's three mutant draws on revision 1 fell on the changed lines; 14
  hand-made mutants of those lines stand in (rev1-hand-mutants-1). The five survivors are
  revision 0's.
- The edit generator finds a term's inputs by random simulation and then proves the term
  over them exhaustively; a missing input would show as a conflict. Its check compares 9,044
  points on random vectors, and the sign-off's ``equiv`` proves the layout's netlist against
  the copy's.
- The stage stops if an edit list moves a pin that ends a branch of wire on M6 or above
  (eco-rev1-4); such a list must use another net.
- The pin slacks of ``make rev1-slack`` use the layout tool's extraction and functional mode
  only; the sign-off's timing covers both modes on its own extraction.
- Whether the DRC deck's 68 sampled windows of 336 cover the new wires was not checked.
- ``make check-rev1-faults`` and ``make check-rev1-edits-faults`` are run by hand, not by
  ``make signoff`` or CI (runs rev1-faults-2 and the record of eco-rev1-8).
- A chip takes revision 0's or revision 1's views, not both: both are ``purslane_snr``.
- Revision 1's products have no sums file that its own checks compare, as revision 0's and
  the derivative's have; the sums above serve for the next release.
- As before: SRAM timing and power are estimates (typical-only views); DRC on 68 of 336
  (four-line) and 39 of 192 (derivative) windows; LVS with SRAMs as black boxes; chip-level
  hold margin from the command's notes; mutant survivors listed in ``doc/verification.rst``.
