Release 1.3 (run signoff-15)
============================

Release 1.3 adds the two-line derivative ``purslane_snr_l2`` beside the four-line block,
which stays as released in 1.2.

- The derivative is the same RTL with ``LINES`` = 2, four ``fakeram_256x128`` macros in two
  bank pairs. Its design file, ``design_l2.json``, gives the define ``PURSLANE_SNR_LINES=2``
  among its RTL defines, which synthesis, the project's equivalence run, the bench's builds
  and every sign-off check read. The one-line change to the top RTL file (commit 89ce226)
  keeps 4 when the define is absent.
- It has its own cases in ``tests/cases/l2``, made by the reference model at ``LINES`` = 2,
  with the same nine runs; tones and register accesses reach lines 2 and 3
  (``doc/verification.rst``).
- Its floorplan was written down before its first placement (``doc/plan.rst``): a core of
  150.336 x 112.32 um as a fixed figure, 53.0% at the start, aspect 1.34, two facing pairs on
  the north edge with each bank controller in its channel, and the pins by the plan's table,
  which the floorplan check now holds for both levels and fails on a moved ``axil_clk``.
- One Makefile builds both levels (``LEVEL``), and ``make signoff`` signs off three
  configurations: ``purslane_snr`` at 1.125 GHz, ``purslane_snr_1250`` and
  ``purslane_snr_l2``, each with its own checks.
- The tree stage's ``axil_clk`` balance stops within half a buffer, as on the global routes
  (run l2-route-2); the four-line block's tree does not change.
- The four-line block's synthesised netlist, final DEF, GDS and every view rebuild byte-equal
  to release 1.2's, and its own checks hold them to the sums in
  ``views/release-1.2/purslane_snr.sha256``.
- The metal-only ECO stage stops on a net, instance or pin that does not exist, and its drill
  is signed off at both grades with ``frozen`` (runs eco-drill-6 and eco-drill-7). The tree
  buffers that switch in idle are traced by branch (run idle-trace-1, ``make idle-tree``).

The release run
---------------

Release 1.3 is commit b24675d on main. ``make signoff`` was run in a clean checkout of that
commit, with an empty ``build/`` (run signoff-15). For each level it rebuilt the design from
the RTL to GDS, built the hand-off views, ran the whole sign-off of each grade with the release
bars and then the project's own checks, and it ended with exit status 0 after 3,644 s. The
checkout was left unchanged. The same run on commit 328d735, whose build inputs are the same
(run signoff-14, 3,723 s), had passed the same way with the same figures.

All three configurations ended in **SIGNOFF PASS** with the release bars, 30 checks each:
``purslane_snr`` and ``purslane_snr_1250`` with ``rebuilt`` (6 of 6 kept views) and ``record``
(20 of 20 figures against their rows in ``runs/signoff.csv``), ``purslane_snr_l2`` with
``rebuilt`` (5 of 5 kept views in ``views/l2``) and ``record`` (20 of 20 against its own rows,
written by l2-record-1); not applicable were frozen, antenna, levels and faults. Every project
check passed for both levels and every grade: utilisation; for the four-line block the drop-in
against release 1.1's abstract and the 13 products against release 1.2's sums (all OK); the
scan flush of all eight chains; the four-state bench on each level's own cases; and for each
grade the clock report, the SLVT share, the idle power (6.7% at both grades, 12.1% for the
derivative), the tree buffers that switch in idle, the hold buffers by class and the SRAM
lead. The derivative's DEF, GDS, netlist and SPEF files came out byte-equal to those of
l2-record-1 and signoff-14. The excerpt is in ``signoff-15_excerpt.txt``.

CI (``.ci/run``) passed in 653 s on a fresh clone of b24675d with an empty HOME and a bare
system PATH (and in 680 s on e61a026).

Derivative against the four-line block at 1.125 GHz
----------------------------------------------------

The four-line block is run signoff-12 (its figures at 1.125 GHz; every later run repeated them
on the same layout); the typical corner of the own clock report comes from ``make
clock-report`` at commit c2f644a on signoff-15's build of both layouts, the report having
gained that corner after the release commit. The derivative is run l2-record-1, on the layout that signoff-14 and
signoff-15 rebuilt byte for byte. Power is the project's own comparison at TT, each level on
its own workload and idle runs; leakage is that of the standard cells in the workload run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``purslane_snr``
     - ``purslane_snr_l2``
   * - Setup slack, func, SS / TT / FF
     - at least 0
     - +106.7 / +209.2 / +257.9 ps
     - +35.6 / +201.6 / +253.8 ps
   * - Setup slack, shift, SS
     - at least 0
     - +3,586 ps
     - +3,675 ps
   * - Hold slack, func and shift, FF / TT / SS
     - at least +6 ps at FF (goal), repair margin 10 ps
     - +9.9 / +17.0 / +30.2 ps
     - +9.5 / +14.4 / +21.3 ps
   * - Worst setup path, SS
     - none
     - ``u_log2.out_log[4]`` to ``u_formatter.scale_low[23]``
     - ``u_log2.out_log[3]`` to ``u_formatter.scale_high[25]``
   * - Worst hold path, FF
     - none
     - between registers inside the block
     - ``u_merge_writeback.channel_i_merge1[18]`` to ``channel_q_merge1[22]``
   * - Named paths at SS (``make paths``): accumulator loop, ``tone_valid`` to the tone gate,
       ``rpt_tready``, report outputs, AXI4-Lite in / out, into / out of the SRAM pins,
       clock-gate enables
     - at least 0
     - +228.1, +213.6, +114.4, +217.9, +372.0 / +504.2, +376.4 / +438.4, +123.0 ps
     - +192.4, +195.3, +100.7, +147.2, +390.4 / +549.7, +373.9 / +484.9, +87.5 ps
   * - Synthesised cells (clock for the mapping)
     - about 50,000 / about 25,000; ceiling 100,000 / 50,000
     - 29,232 (800 ps)
     - 22,739 (889 ps)
   * - Placed cells, before fillers
     - as above
     - 32,928
     - 25,095
   * - Standard-cell area
     - none
     - 5,234 um2
     - 4,058 um2
   * - Die; core; aspect
     - aspect 1:1 to 1.4:1; four-line die at most 31,000 um2
     - 204.768 x 151.2 um (30,961 um2); 200.448 x 146.88 um; 1.36
     - 154.656 x 116.64 um (18,039 um2); 150.336 x 112.32 um; 1.34
   * - Utilisation, start / placed
     - 53% at the start
     - 52.5% / 56.3%
     - 53.0% / 57.9%
   * - Cells by threshold voltage: SLVT, LVT, RVT
     - SLVT at most 32%
     - 8.1%, 10.7%, 81.3%
     - 5.0%, 12.4%, 82.6%
   * - Standard-cell leakage, TT
     - none
     - 0.0348 mW
     - 0.0186 mW
   * - Standard-cell power on the workload / in idle, TT
     - idle at most 15% of load
     - 5.757 / 0.388 mW (6.7%), four lines at 70% of cycles
     - 2.604 / 0.316 mW (12.1%), two lines at 35% of cycles
   * - Tree buffers switching in idle
     - the tree above the coarse gates short
     - 46 of 498
     - 46 of 357
   * - Total power on the workload, TT, with 3 mW more per SRAM (estimate)
     - none
     - 34.8 mW
     - 17.3 mW
   * - Static IR drop
     - at most 3%
     - 0.38%
     - 0.43%
   * - Hold buffers: in all; scan shift, between gated branches, SRAM pins, other
     - none
     - 381; 108, 99, 0, 174
     - 422; 130, 130, 0, 162
   * - Clock latency, skew, port skew, clock-pin slew (sign-off)
     - own report for skew and insertion
     - 315, 25, 15, 37 ps
     - 316, 33, 14, 35 ps
   * - Mean clock arrival at SS / TT / FF (sign-off): clk; axil_clk
     - balanced
     - 315 / 221 / 169 ps; 311 / 216 / 163 ps
     - 316 / 223 / 171 ps; 306 / 214 / 162 ps
   * - clk at SS / TT / FF (own clock report): earliest to latest, skew
     - none
     - 305 to 329 ps, 24 ps / 213 to 230 ps, 17 ps / 163 to 177 ps, 15 ps
     - 305 to 335 ps, 30 ps / 212 to 240 ps, 29 ps / 160 to 186 ps, 27 ps
   * - axil_clk at SS / TT / FF
     - balanced to clk
     - 311 to 315 ps, 4 ps / 216 to 220 ps, 3 ps / 163 to 166 ps, 3 ps
     - 305 to 311 ps, 5 ps / 213 to 218 ps, 6 ps / 160 to 166 ps, 5 ps
   * - SRAM clock lead at SS / FF, mean over the launching flip-flops
     - hold at FF covered
     - 53 to 78 / 32 to 50 ps
     - 52 to 55 / 36 to 37 ps
   * - Setup into / out of the macro pins, SS
     - at least 0
     - +374 / +436 ps
     - +363 / +481 ps
   * - Wire length
     - none
     - 379 mm
     - 202 mm
   * - DRC, LVS, router violations
     - clean
     - 0 beyond a stock block's (68 of 336 windows), pass, 0
     - 0 beyond a stock block's (39 of 192 windows), pass, 0
   * - Drain, coverage, mutants
     - 8,192 cycles; 90%; 85% and 70%
     - 2,095 at most; 99.2% / 96.3%; 27 of 30, 18 of 20
     - 2,095 at most; 99.2% / 96.3%; 27 of 30, 19 of 20
   * - Spare cells
     - about 2% of cell area, a group within about 20 um
     - 99 groups, 2.0%, 11.9 um
     - 68 groups, 1.8%, 10.2 um

Cells by unit, synthesised and placed (``scripts/cell_count.py``; the placed count is of the
DEF before fillers, with the cells that layout stages add counted by kind; the four-line
block's synthesis maps for 800 ps and the derivative's for 889 ps):

.. list-table::
   :header-rows: 1

   * - Unit
     - ``purslane_snr`` synthesised
     - placed
     - ``purslane_snr_l2`` synthesised
     - placed
   * - Report engine
     - 13,977
     - 13,736
     - 12,718
     - 12,506
   * - Bank pairs
     - 5,338
     - 5,291
     - 2,667
     - 2,655
   * - Line control
     - 2,520
     - 2,451
     - 1,268
     - 1,257
   * - Merge and write-back
     - 1,700
     - 1,671
     - 1,490
     - 1,457
   * - Configuration registers and AXI4-Lite slave
     - 1,684
     - 1,630
     - 931
     - 885
   * - Input stage
     - 1,430
     - 1,392
     - 1,347
     - 1,311
   * - Group accumulator
     - 1,044
     - 1,030
     - 1,042
     - 999
   * - Report read port
     - 849
     - 825
     - 586
     - 564
   * - Symbol tracker
     - 404
     - 400
     - 409
     - 403
   * - Tone input
     - 246
     - 207
     - 246
     - 221
   * - Reset synchronisers, pipeline gate and top
     - 40
     - 22
     - 35
     - 23
   * - Repair (layout)
     -
     - 2,185
     -
     - 1,137
   * - Spare cells (layout)
     -
     - 990
     -
     - 680
   * - Clock tree (layout)
     -
     - 478
     -
     - 349
   * - Hold buffers (layout)
     -
     - 381
     -
     - 422
   * - Port buffers (layout)
     -
     - 219
     -
     - 218
   * - SRAM clock strings (layout)
     -
     - 20
     -
     - 8
   * - Total
     - 29,232
     - 32,928
     - 22,739
     - 25,095

The derivative's setup is set by the log unit's output into the formatter, as at 1.25 GHz in
the four-line block, since its synthesis maps for 889 ps and uses fewer fast cells (SLVT 5.0%
against 8.1%); its worst hold path is between two merge registers. Its idle share, 12.1%, is
near the plan's estimate of about 13%: its load is 45% of the four-line block's, while the
free tree, the AXI4-Lite domain and leakage stay. As many tree buffers switch in idle as in
the four-line block, 46, of which 22 are ``axil_clk``'s (18 in the four-line block; both
ports have four balance buffers), not traced further (``runs/derivative_l2.rst``).

Views
-----

``make LEVEL=purslane_snr_l2 views`` built the derivative's views, and their read-back
passed. ``views/l2/`` keeps its LEF, Liberty at SS, TT and FF and its SDC, which equal the
rebuilt ones. The views that the repository does not keep have these SHA-256 sums as
``make views`` writes them:

::

    6dd89428e3bfc003480f7d7703180ec4a5b8ed174bcbfba108fc192e957de7d7  purslane_snr.gds
    d6713279b235b3a9bc08cf4b0d0f59fcda0869ccd9fc9217657eb40d12636930  purslane_snr.v
    f87aec2c9d24b0832318ea871dd8dd264857af658e62d2bf408a52baef3ecac1  purslane_snr_SS.spef
    56e5e395a4e3bda35bb5006960b8ec783b8f16adb0cb5c69594ccc80f593341f  purslane_snr_FF.spef
    42e8f5e77071d8e122f2fceaff396070b33b6c38dceca2e0c5e4939c5076fb6a  purslane_snr_TT.spef

The four-line block's views and products are release 1.2's, byte for byte
(``runs/release-1.2.rst`` gives their sums, and ``views/release-1.2/purslane_snr.sha256``
holds them for the own checks).

Seen and left alone
-------------------

- Hold buffers between gated branches in the derivative rose from 36 to 130 when the tree's
  balance moved ``axil_clk`` from 24 ps behind ``clk`` to 10 ps ahead of it (l2-route-1 to
  l2-route-2); 99 of them sit where the branches part at the leaves. Nearly all of the
  derivative's hold buffers come from the scan-shift hold repair at the tree stage (397
  inserted there, 8 by the functional repair on the global routes), and the class counts those
  that also delay a functional path between gated branches. Not traced further; hold passes
  with +9.5 ps.
- The derivative's spare cells are 1.8% of its cell area, against about 2%: the flow budgets 2%
  of the placed cells, and the grid drops the points that fall on macros.
- The derivative's free-running registers and ``axil_clk``'s tree take most of its idle
  power; only fewer free-running registers (an RTL change) or a tree for them that is not
  balanced to the gated branches would lower it. Neither was tried.
- The ECO drill's sign-off (``--only``) leaves out gatesim, rtl, structure, crossings,
  placement, power, IR drop, clocks and the project's checks; its pin slacks use the layout
  tool's extraction. A mistyped name that is another existing net is still accepted by the
  ECO stage; only equivalence would catch it.
- A chip that holds both variants must rename one set of views, since both carry the module
  name ``purslane_snr`` (``doc/integration.rst``, Two-line derivative).
- The four-state fault check of the derivative (l2-faults-1) also fails in the two-state
  runs, so it shows no miss that only the four-state runs catch.
- As before: SRAM timing and power are estimates (typical-only views); DRC runs on a sample of
  windows; LVS treats the SRAMs as black boxes; the chip-level hold margin is from the sign-off
  command's notes; the derivative's mutant survivors are listed in ``doc/verification.rst``.
