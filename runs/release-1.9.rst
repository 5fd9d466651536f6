Release 1.9: every level signed off in one make signoff run
============================================================

Release 1.9 is commit 00a8b15. It changes no RTL, constraint, flow script or view against
releases 1.7 and 1.8; its one change beyond the records is the interface specification's
boundary of a ``SYNC_INDEX`` write kept through ``rst_n`` (section Resets). Run signoff-21 is
``make signoff`` in a clean clone of that commit, with nothing else on the machine. It rebuilt
every level from its RTL to GDS and the hand-off views, ECOs included, ran the sign-off of
each of the eight configurations with the release bars, and ran every own check. It ended
with exit status 0 after 13,957 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS (func), hold at FF
     - Sign-off job
   * - ``purslane_snr``
     - SIGNOFF PASS, 29 checks
     - +119.2 ps, +9.2 ps
     - 2,470 s
   * - ``purslane_snr_1250``
     - SIGNOFF PASS, 29 checks
     - +30.2 ps, +9.2 ps
     - 2,426 s
   * - ``purslane_snr_l2``
     - SIGNOFF PASS, 29 checks
     - +42.9 ps, +7.9 ps
     - 1,633 s
   * - ``purslane_snr_rev1``
     - SIGNOFF PASS, 30 checks (frozen 16 of 16)
     - +119.2 ps, +9.2 ps
     - 2,829 s
   * - ``purslane_snr_rev1_1250``
     - SIGNOFF PASS, 30 checks (frozen 16 of 16)
     - +30.2 ps, +9.2 ps
     - 2,792 s
   * - ``purslane_snr_w256``
     - SIGNOFF PASS, 29 checks
     - +29.3 ps, +7.8 ps
     - 4,386 s
   * - ``purslane_snr_rev2``
     - SIGNOFF PASS, 29 checks
     - +124.7 ps, +9.5 ps
     - 4,078 s
   * - ``purslane_snr_rev2_1250``
     - SIGNOFF PASS, 29 checks
     - +35.7 ps, +9.5 ps
     - 4,033 s

Every own check passed: each level's products equal its sums in ``views/release-1.7/`` or
``views/release-1.8/``, and the utilisation, drop-in, abstract, scan flush and four-state
runs pass. Each grade's clock report, SLVT share, idle power, idle tree, hold buffers and
SRAM lead passed, and revision 2's power targets against revision 0's. Every figure of the
README's table was read again from this run and is unchanged. ``make paths`` on the run's
parasitics (run signoff-21-paths) gave the named paths of the table again: ``tone_valid`` to
the tone gate +153.2 / +64.2 ps, +195.7 ps (two-line) and +202.5 ps (wide), ``rpt_tready``
+125.3 / +36.3, +79.6 and +85.7 ps.

The sign-off's ``lock`` check was not applicable in the run: the clone stood where the
sign-off finds no locked copy of the limits beside it. In the same clone afterwards,
``signoff lock`` gave LOCK PASS (0 of 55 locked files missing or changed), and ``signoff run
--only lock`` passed for each of the eight configurations (run signoff-21-lock). The clone's
files were not changed between the run and that check.

Run time
--------

The run took 13,957 s (3 h 53 min), over the two and a half hours asked for. This stays an
open item. The jobs' own times (``build/signoff_logs/*.status``) give the schedule:

.. list-table::
   :header-rows: 1

   * - Jobs
     - Seconds of work
     - From, to (s after the start)
   * - Five layouts with their views (143 to 383 s)
     - 1,267
     - 3 to 625
   * - Five levels' own checks (102 to 158 s)
     - 614
     - 210 to 13,100
   * - Eight sign-offs at ``-j 4`` (1,633 to 4,386 s)
     - 24,647
     - 625 to 9,554
   * - Eight grades' checks (1,396 to 2,137 s)
     - 13,570
     - 7,840 to 13,957

The jobs add up to 40,098 s, so three slots need at least 13,366 s; the run came within 5%
of that bound. The critical path is revision 0's layout (3 to 210 s), then revision 1's,
which waited for a slot until 312 s and ended at 625 s, then the sign-offs three at a time
(revision 2's two sign-offs last, 5,050 to 9,554 s), then the grades' checks three at a time;
revision 2's check of the 1.25 GHz grade waits for revision 0's of that grade (ended at
11,088 s) and for a slot (12,138 s), and ended the run. Against release 1.6's run (signoff-19,
36,052 s of work) the sign-offs take 2,397 s more and the grades' checks 2,056 s more. The
wide derivative's sign-off (4,386 s) and revision 2's (about 4,050 s each) are the longest.

Memory, sampled every 30 s, peaked at 34.3 GB used of 47 GB with three sign-offs running, so
a fourth slot of the same kind would not fit. From 9,554 s on only the grades' checks ran,
mostly on one core each. Slots of their own for the grades' checks beside the sign-offs were
not tried.

Not run and seen
----------------

- After the release commit, commit d61c660 moved the integration notes onto this run's
  figures (they had given those of signoff-12, l2-record-1 and w256-release-1) and corrected
  their note on revision 1's timing models, whose ``axil_araddr[11:2]`` setup arcs are up to
  95 ps longer at SS than revision 0's, not within fractions of a picosecond. Run eco-drill-8
  tried the metal-only ECO drill on this run's layout in the same clone, and every check of
  its partial sign-off passed at both grades. Neither changes a product of the release.
- The wide derivative's 808 hold buffers and 0.450 mW of idle power stand as in release 1.8,
  not diagnosed.
- The other open items of release 1.8 stand (README, Releases).
