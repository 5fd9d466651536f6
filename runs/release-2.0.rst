Release 2.0: cut groups dropped until the report's read of group 7
===================================================================

Release 2.0 repairs a fault of the RTL that every level shares (design review DR-37) and lays
out every level again from the repaired RTL: the four-line block at both grades, the two-line
derivative, revision 1 by its metal-only ECO on the new layout of revision 0, the wide
derivative and revision 2 at both grades. Ports, registers and abstracts are unchanged, so
each level drops in for its release 1.9 products. The release commit is 9852c52; the RTL and
layout change is commit b80eaad.

Fault and fix
-------------

On the wide derivative, with ``rpt_tready`` high, a window closed at C with no report running
or waiting, and a symbol of 9 tones followed from C + 1, then symbols of 1 and 2 tones. The
report's read of group 1, raised at C + 12, waited behind the short symbols' group reads and
write-backs on the line's one macro until C + 19, while the cut group 1 was written back at
C + 17 with the next window's epoch. Group 1 went out as ``0x07FFFFFF`` and ``OVERRUN`` rose by
one. Release 1.7's guard dropped the line's cut groups only until the report's read of group
0.

With two banks the RTL read group 1 in time, since the short symbols use bank 0 alone. The
specification's late bound does not guarantee it, though: it reads a group every 6 cycles (7
on the wide bank while the line is busy) from C + 9 and lets a cut group be written back 2
cycles after its last tone, so a symbol that starts at the close can overtake the report up
to group 6. A model search over a symbol of 1 to 79 tones from the close followed by four
kinds of short cuts, at both bounds and in both organisations, found loose beats with the
guard ending at group 0, 2, 4 or 5 and none with it ending at group 6, 7 or 8 (groups 1 and
3 were not tried).

The report engine's guard now holds while the report of the line has read fewer than eight
groups (``read_count[9:3] == 0`` instead of ``read_count == 0``), so the symbol tracker drops
the line's cut groups until the edge that accepts the read of group 7. Dropped groups belong
to a damaged window, whose sums are never reported. The ten reads of the header and groups 0
to 7 fit in the output FIFO's 16 entries, so a stall from the close on does not lengthen the
interval. The specification (Report stream), the plan and DR-37 state the rule.

Tests
-----

``cut_after_close`` gains 14 patterns at every level: a symbol from the close, or one or two
cycles after it, cut in each of groups 1 to 8 (after 9, 17 and on to 65 tones) with cuts of 1
and 2 tones behind it, and four storms behind symbols cut after 9, 17, 49 and 57 tones. It
holds 56 patterns and 112 packets, every beat exact. Every other case regenerates byte-equal,
the locked ones among them.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.9 RTL (directed-before-2)
     - Release 2.0 (directed-bench-2)
   * - Four-line block, two-line derivative, revision 1
     - four-line block run: pass
     - pass in both simulators
   * - Wide derivative
     - fails four patterns at group 1: (9, 1, 2) with the nine-tone symbol from C + 1, C + 2
       and C + 3, and the storm (9, 2, 1, 3); beat ``07ffffff`` where ``03ffff78`` was
       expected, and the ``OVERRUN`` read
     - pass in both simulators
   * - Revision 2 (41 patterns)
     - stops on the pin monitor at the cut after 17 tones, which the old guard keeps
     - pass in both simulators

Revision 2's SRAM pin monitor allows three chip-enable cycles in a row. A cut that the new
guard no longer drops in a group of bank A (after 49 or 65 tones), with two short cuts behind
it, gives four, and the run stopped there. Revision 2's run leaves those two patterns out, as
it leaves out the storms, so they go unchecked on revision 2.

Layouts
-------

Every level was laid out again by the flow from the repaired RTL (run rel20-layout-1). Two
stages needed a change.

- Wide derivative, ECO stage: 18 tone-bus port registers stood 30.9 to 38.2 ps after the mean
  arrival of ``clk``. The stage moved them one at a time, and each moved pin left its parent
  net to estimates, which put the next leaf 100 ps late and stopped the stage on
  ``tone_index_q[4]`` at 507.4 ps. Every register is now judged on the extracted wires before
  any pin moves (``flow/clock_arrival.tcl``). After the reroute the 18 registers stand 11.6 ps
  before to 8.2 ps after the mean of 319.2 ps.
- Revision 1, metal-only stage: the edits join ``rpt_tvalid``'s net, which runs on M6 in the
  new layout of revision 0. With M5 as the top layer the router moved its via to M6 one
  track, and the held-layer comparison stopped the stage; routing that net on M2 to M5 alone
  took its M6 wire away. The stage now routes on M2 to M6 and holds V6 and every layer above,
  and revision 1's ``[frozen]`` tables hold the same.

The new layouts moved the routed wire length of the two-line derivative, the wide derivative
and revision 2 by more than the record check's 2%, so ``signoff run --only routing --record``
renewed those figures before the release run (run rel20-record-1). The other recorded figures
were not renewed before the run.

The release run
---------------

Run signoff-22 is ``make signoff`` in a clean clone of commit 9852c52 with the locked
limits beside it. It rebuilt every level from its RTL to GDS and the hand-off views, ECOs
included, ran the sign-off of each of the eight configurations with the release bars and ran
every own check. It ended with exit status 2 after 11,879 s: two sign-offs failed.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS (func), hold at FF
     - Sign-off job
   * - ``purslane_snr``
     - SIGNOFF PASS, 30 checks
     - +112.5 ps, +8.3 ps
     - 2,744 s
   * - ``purslane_snr_1250``
     - SIGNOFF PASS, 30 checks
     - +23.5 ps, +8.3 ps
     - 2,466 s
   * - ``purslane_snr_l2``
     - SIGNOFF FAIL, 29 passed, failed: record
     - +40.0 ps, +7.7 ps
     - 1,694 s
   * - ``purslane_snr_rev1``
     - SIGNOFF PASS, 31 checks (frozen 14 of 14)
     - +112.5 ps, +8.8 ps
     - 3,063 s
   * - ``purslane_snr_rev1_1250``
     - SIGNOFF PASS, 31 checks (frozen 14 of 14)
     - +23.5 ps, +8.8 ps
     - 3,095 s
   * - ``purslane_snr_w256``
     - SIGNOFF FAIL, 27 passed, failed: slack, clocks, goals
     - +30.3 ps, +9.5 ps (func), -6.4 ps (shift)
     - 3,769 s
   * - ``purslane_snr_rev2``
     - SIGNOFF PASS, 30 checks
     - +115.1 ps, +8.8 ps
     - 3,230 s
   * - ``purslane_snr_rev2_1250``
     - SIGNOFF PASS, 30 checks
     - +26.1 ps, +8.8 ps
     - 3,189 s

The lock check ran and passed in every configuration. Every own check passed at every level,
the wide derivative's included: the products equal the sums in ``views/release-2.0/``, and
utilisation, drop-in, abstract, scan flush, four-state runs, clock report, SLVT share, idle
power, idle tree, hold buffers and SRAM lead pass, and revision 2's power targets against
revision 0's.

The two-line derivative failed only the comparison with the record::

    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 12, recorded as 10 (within 0.02)

The new netlist's reset synchronizer has one more gate behind ``rst_n``
(``u_rst_sync._07_``), which the exceptions from ``rst_n`` reach; the eight exceptions and
their reasons are unchanged. ``signoff run --only exceptions --record`` renewed the figure
(run rel20-record-2, commit 0f1c7e2), and run signoff-22-l2, ``make signoff
SIGNOFF_LEVELS=purslane_snr_l2`` in a clean clone of 0f1c7e2 with the locked limits beside
it, passed: SIGNOFF PASS with 30 checks and every own check, in 2,830 s, with the same
setup, hold and products as signoff-22. The release is therefore signed off in two runs, not
the one asked for.

The wide derivative failed three checks::

    fail hold/shift/FF: -0.006389 ns (at least 0), rst_n to u_rst_sync.stage_first$_DFF_P_/D
    fail slew/func/TT: 87.711 ps (at most 60), u_tone_input.tone_index_q[1]$_SDFF_PP0_/CLK; 15 of 7506 pins over
    fail hold_slack_shift_FF_ns: -0.006389 (at least 0.006)

The 15 pins are the tone-bus registers that the ECO stage moved onto their leaves' parent
net: the stage checked their arrival after the move (11.6 ps before to 8.2 ps after the
mean) but not the slew on that net, which now drives them over longer wires. Port skew is
35.0 ps against 44.45 ps, and before the move the registers stood 30.9 to 38.2 ps after the
mean, so a limit of 40 ps for the climb would have moved none. The hold miss is on the reset
input in shift mode, whose clock at the reset synchronizer arrives late in the branch of
free-running registers (clk 304 to 418 ps at SS over all registers); the flow repairs
shift-mode hold at the clock-tree stage on estimates and not after routing. Neither was
laid out again in this session, and both stand in ``signoff/pending``. The wide derivative's
IR drop rose to 1.06% from 0.47%, within the 3%, not diagnosed.

Run time
--------

signoff-22 took 11,879 s, over the two and a half hours asked for. From about 6,500 s to
9,700 s of it the machine also ran the record run of the two-line derivative (19 minutes)
and then signoff-22-l2 (47 minutes), so the figure is not one of a machine to itself.

Not run and seen
----------------

- The integration notes (``doc/integration.rst``) still give the figures of release 1.9's
  layouts (run signoff-21). They were not measured again on release 2.0's layouts.
- The other open items of release 1.9 stand (README, Releases).
