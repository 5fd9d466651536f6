The derivative with wide SRAMs, first layouts (runs flow-equal-1, w256-synth-1, w256-place-1 to w256-place-3, w256-route-1)
===========================================================================================================================

The derivative ``purslane_snr_w256`` is built with the four-line block's flow. Every stage now
reads the SRAM views by the masters that the level's design file lists (``FLOW_MACROS``) and
finds the macros by query: the floorplan and the power grid take the instances of block
masters, the path report and the SRAM derate of the constraints the cells that are memories.
The floorplan stands the macros west to east in facing pairs, with the channel a figure of the
level. Figures are at SS with ideal clocks unless a row says otherwise, and the global routes
over a placement come from ``make place-congestion`` (the route stage's layers, no repair).

Released levels unchanged (run flow-equal-1, commit 50b5ecc)
------------------------------------------------------------

The four-line block, the two-line derivative and revision 1 were rebuilt from synthesis to the
hand-off views (``make LEVEL=... gds views``, revision 1 by its metal-only stage), and every
sum of ``views/release-1.2``, ``views/release-1.3`` and ``views/release-1.4`` checks OK:
netlist, final DEF, GDS, the views' netlist, SPEF at three corners, abstract, constraints and
the timing models. The floorplan and placement of both
(DEF, ODB, floorplan and placed netlists, chain and spare lists, stage reports) equal those of
the main build byte for byte. ``make checks check-faults`` passes at both levels.

Synthesis (run w256-synth-1, commit 47f67ea, RTL of 9388466)
------------------------------------------------------------

31,926 cells, 7,502 flip-flops, 643 clock gates and 4,709.5 um2 of cells by the kit's
abstracts beside the four macros' 11,172 um2: a start of 53.9% in the fixed core, 0.1% under
the project's bound. The constraints' SRAM derate used to name ``fakeram_256x128`` and would
have matched no cell of this level; it now applies to the wide macro as well.

Channel of 30.25 um (run w256-place-1, commit 2a599c5)
------------------------------------------------------

Placement stopped in the spare-cell step::

    spare: 110 groups, 104 on a 12.9 um grid and 6 where the grid left a gap
    Error: place.tcl, 12 no free run of 3.888 um near spare group 107

The band left strips of rows 1.08 and 1.51 um wide along both of its ends, 84 um high, where
no group fits. The channel went to the widest that the core allows, 31.55 um, after which no
row survives beside the band, as in the four-line block (commit 095b96a).

Flip-flops free against in the channels (runs w256-place-2 and w256-place-3)
----------------------------------------------------------------------------

With the four-line block's scan swap the controllers' flip-flops are made anew after the
channel groups are formed and are placed freely (commit 095b96a). A channel's 1,100 write-pin
and capture flip-flops then stood under its mouth, between the macro pins above and the merge
and shared other-half stage in the middle, about 50 um away. The global route overflowed on
the mouths and along the band's lower edge, and its detours nearly doubled the wire. Keeping
the flip-flops in their channel's group through the scan swap (commit 3655988) puts them next
to their pins.

.. list-table:: ``make LEVEL=purslane_snr_w256 floorplan place checks place-congestion``
   :header-rows: 1

   * - Run
     - Placed setup ps
     - Placed use
     - Channel density
     - Overflow tracks
     - Die above 100%
     - Global wire mm
     - On global routes
   * - Four-line block, release placement (800 ps)
     - -9.7
     - 55.3%
     - 0.08
     - 775
     - 1.2%
     - 457
     - 4 failing, -58.4 ps
   * - w256-place-2, flip-flops free
     - -8.0
     - 57.2%
     - 0.09
     - 25,196
     - 18%
     - 869
     - 296 failing, -292.4 ps
   * - w256-place-3, flip-flops in the channels
     - +30.6
     - 57.3%
     - 0.26
     - 63
     - 2.5%
     - 599
     - 86 failing, -137.5 ps

Overflow by region (tracks): w256-place-2 had 10,419 in the channels, 12,228 in the 10 um
below the band, 2,090 over the macros and 459 elsewhere; w256-place-3 has 32, 16, 8 and 7. The
floorplan check passes on both (four macros in two facing pairs, 0 cells in a
keep-out, pins on their sides, eight chains of 1,018 to 1,019 and 374 flip-flops). The worst
placed path of w256-place-2 was in the formatter (``rounded[11]``, -8.0 ps), away from the
banks. On the global routes of w256-place-3, before any repair, the worst path runs from the
merge's ``bank_merge2`` through a 63-load buffer and the shared stage's word assembly to line
1's ``wdata_pin[140]`` in its channel, -137.5 ps, with wires of 19 to 21 fF driven by INVx1 and
AO32x1; 73 of the 86 failing ends are the shared stage's ``other_word1`` (-53.9 ps). Into the
macro pins +405.3 ps, out of them +447.8 ps.

Through the whole flow (run w256-route-1, commit 3655988)
---------------------------------------------------------

``make LEVEL=purslane_snr_w256 route gds views check-views-faults`` ran to the views in about
three minutes. The tree stage read +33.4 ps of setup after repair. The SRAM gate copies
climbed to the ``clk`` port with hold into the macro pins still -36.1 to -11.3 ps at FF on
placement estimates; on the global routes they read +29.4 to +36.3 ps. The route stage's
global route ended with 57 gcell edges over the adjusted capacity by 58 tracks, all with free
tracks, and detailed routing with 0 violations on 519.5 mm of wire (379.0 mm in the four-line
block). Final: setup +16.9 ps at SS, hold +10.1 ps at FF, 48 hold buffers over the stages,
104 spare groups (1.81% of the cell area). The views' read-back passes, and the abstract drops
in for the four-line block's (``check_dropin.py`` against ``views/purslane_snr.lef``, 246 pins);
the drop-in check failed on the copy with ``tone_valid`` moved by 0.5 um and on the one a row
taller. No sign-off ran: the level has no configuration yet.

RTL and the other half (runs w256-synth-0, w256-cycle-model-1)
--------------------------------------------------------------

The first RTL (a1fbf15) took the other half at the merge's second stage from the newest of
the write-back formed then, the line's last write-back and the capture. It synthesised to
31,557 cells (w256-synth-0, by the synthesis tool's area 53.0%), and revision 1's twelve runs
passed on it with revision 1's cases. A cycle model of the controller and the merge, with a
new value for every merged half, then found stale other halves in 83 of 200 random streams
of cuts: a cut group read one cycle after another group of its line lost its capture to that
group's read before the second stage took it. The fix (9388466) takes the other half at the
first stage, replaces it at the second from a write-back of the same word formed then, lets
a write-back of the same word go ahead of a group read and be its data, and has a read that
misses the macro take the write pins into the capture. ``model/wide_bank.py`` and
``tests/test_wide_bank.py`` keep the model: 180 random streams, 173,893 write-backs, 47,587
reads that missed the macro, no stale half; each of the four sources left out gives stale
halves (w256-cycle-model-1). The random storms of the bench found the first RTL's fault the
same way on the RTL itself: every storm stopped within 48,000 cycles, while the twelve
sign-off runs passed (w256-storm-1).

Cases and bench (runs w256-cases-1, w256-bench-1, w256-storm-1, w256-faults-1, w256-signoff-bench-1)
------------------------------------------------------------------------------------------------

The cases come from ``model/cases.py --revision 1 --banks wide`` (``make cases-w256``). The
wide late bound reads one group every 7 cycles while the report's own line reads and writes
groups, 6 otherwise; a flat 7 changed three runs with ``rpt_tready`` high (a reset cuts a
report, and a slower bound reads fewer groups before it). Against revision 1's cases
(w256-cases-1, commit f24ae0c):

- Byte-equal: the ten runs that keep ``rpt_tready`` high and ``busy_stall``.
- ``backpressure.stim``: revision 1's words up to its closing status reads, then 28 cut
  events (cuts after 1 to 7 tones of an even and of an odd group, followed by a symbol of
  the same line or of another line, the line's report stalled with ``rpt_tready`` low before
  the cut words); the closing reads expect ``CUT`` = 29 and mask ``OVERRUN`` of all four lines.
- ``backpressure.exp``: revision 1's 7 closes and 5 packets, every beat and loose flag
  unchanged, then 56 closes and packets. The 28 stalled reports read groups 0 to 13
  measured, 14 to 61 loose, 62 to the cut group overrun and every later group measured, so
  the other half of an even cut group's word keeps the closed window's sums.
- No beat of revision 1's part changed. In ``backpressure`` line 0's first two reports are
  overrun from groups 140 and 147 under the late bound and 263 and 264 under the early one,
  so a one-group move of the overrun point (DR-26) stays inside the loose range.

The bench is revision 1's copy with no change; the wide SRAM's model
(``tb/macro/fakeram7_256x256.sv``, its own test fails on a copy that ORs on write) carries the
check of every group write-back, bound into each wide controller: the half that was not
merged must equal the model's current contents, with no exception. Netlists have no such
module, so the check is empty in gate-level runs. Results (w256-bench-1): twelve runs pass in
Verilator (1.96 s in all, longest 0.52 s) and in the four-state simulator (3.13 s), drain
2,093 cycles (2,095 in ``backtoback``). The storms (``make bench-w256-storm``, w256-storm-1):
four seeds drive the same stream in both simulators, 64,577 to 175,462 write-backs a run,
575 to 2,569 within 7 cycles of another to the same word, 1.0 to 2.7 s a run, no stale half.
``make bench-w256-faults`` (w256-faults-1, in CI) stops the bench on a controller that zeroes
the other half (``workload``, both simulators), on a word stage that takes the other half
from the capture alone (``backpressure``), and in the storms on each other-half source left
out and on a missed read that ignores the write pins. Coverage and mutants
(``signoff run --only lock,design,bench,coverage,mutants``, w256-signoff-bench-1): 99.3% of
lines and 96.6% of branches, ``bank_wide`` and ``wide_write_word`` fully covered; 27 of 30 and
18 of 20 mutants at the default seed, no survivor in ``wide_write_word``. At other seeds three
mutants of ``bank_wide`` pass the twelve runs (``write_now`` without its no-read term,
``read_served`` inverted, ``serve_flag`` taking the inverse) and fail the storms; one (``|busy``
held at 1 in the bank clock's enable) changes only power.

Sign-off (runs w256-signoff-1, w256-cts-2, w256-record-1, w256-own-1)
---------------------------------------------------------------------

The first whole sign-off of the derivative (w256-signoff-1) passed 28 checks and failed two:
``record``, since the level had no row in ``runs/signoff.csv`` yet, and ``clocks``::

    FAIL  clocks       14 of 16 items passed, 443 s
            fail slew/func/TT: 61.115 ps (at most 60), g_line[1].u_bank_wide.read_data[249]$_SDFFE_PP0P_/CLK; 12 of 7502 pins over

The tree builder reported a largest slew of 104 ps at a register before repair, against 59
ps in the four-line block, and a wider leaf cluster span did not change it. The leaf buffer of
that flip-flop stood 84 um below it: the channel's region keeps every cell that is not in its
group out, so the tree's leaves for the controllers' flip-flops stood below the band and
drove their clock pins over the channel's whole height. The tree stage now lets a buffer whose
loads are all clock pins of one group's cells join that group at the middle of its loads, at
levels that keep their controllers' flip-flops in the channels (99 buffers here; the released
levels are not touched). ``clocks`` and ``slack`` then passed (w256-cts-2), and the record run
(w256-record-1, ``make LEVEL=purslane_snr_w256 signoff-record-level``) gave::

    SIGNOFF PASS purslane_snr_w256: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its own checks on that layout (w256-own-1, ``make LEVEL=purslane_snr_w256 own-checks``): start
53.9% and 58.7% placed, drop-in against the four-line block's abstract, eight scan chains
flushed, the twelve runs in the four-state simulator, SLVT 6.1%, idle 6.0% of the workload's
standard-cell power with 41 of 558 tree buffers switching in idle, 577 hold buffers (22 at
the SRAM pins), and the SRAM clocks 47.7 to 65.7 ps ahead at FF with hold into the macro pins
+31.2 ps or more. The clock report gives ``clk`` 318.7 to 371.7 ps at SS (skew 53.0 ps) and
170.0 to 199.7 ps at FF, ``axil_clk`` 341.1 to 343.4 ps at SS.

.. list-table:: The derivative against the four-line block at 1.125 GHz (four-line block: signoff-12 and release 1.2's own checks; derivative: w256-record-1 and w256-own-1)
   :header-rows: 1

   * - Figure
     - ``purslane_snr``
     - ``purslane_snr_w256``
   * - SRAM macros
     - 8 ``fakeram_256x128``, 11,236 um2
     - 4 ``fakeram7_256x256``, 11,172 um2
   * - Synthesised cells
     - 29,232
     - 31,922
   * - Placed cells (sign-off's count)
     - 32,928
     - 38,614
   * - Cell area in the final layout
     - 5,234 um2
     - 6,038 um2
   * - Starting and placed utilisation
     - 52.5%, 56.3%
     - 53.9%, 58.7%
   * - Setup at SS, func
     - +106.7 ps (laid out at 800 ps)
     - +20.1 ps (log unit to formatter)
   * - Hold at FF, func and shift
     - +9.9 ps
     - +8.7 ps
   * - Power on the workload at TT
     - 34.8 mW, SRAMs 29.2 mW
     - 32.8 mW, SRAMs 26.7 mW (estimates)
   * - Static IR drop
     - 0.38% (3 mW a SRAM)
     - 0.47% (6 mW a wide SRAM)
   * - Report drain
     - 2,095 cycles at most
     - 2,097 cycles at most
   * - Wire
     - 379 mm
     - 528 mm
   * - Global route over the placement, channels
     - 775 tracks over, channel density 0.08
     - 63 tracks over, 32 of them in the channels, density 0.26
   * - Clock skew at SS, ``clk``
     - 24 ps
     - 53 ps
   * - Hold buffers (at the SRAM pins)
     - 381
     - 577 (22)
   * - Idle against load, standard cells at TT
     - 6.7%
     - 6.0% (0.383 against 6.357 mW)

What went unchecked
-------------------

- The SRAM figures rest on the wide macro's typical-only views, as for the narrow macro:
  timing at its pins, its power and so the IR drop are estimates.
- The derivative's clock skew at SS is 53 ps (44 ps before the leaves moved into the
  channels, 30 ps as the tree stage built it), twice the four-line block's. No limit applies
  to it, and the tree was not balanced again after the move.
- ``serve_flag`` taking its inverse changes only a damaged window's sums, so only the bench's
  write-back check sees it; the sign-off's mutant draws, which run without that check, would
  let it pass. The bank clock's enable held open changes only power.
- The 28 cut events stall the line's report before the cut words, but ``rpt_tready`` rises at
  the cut symbol's last tone, so it is high at the cut group's own write-back.
- No chip-level run reads the views: the drop-in rests on the abstract's outline and pins.
