Hold margin and scan chains by clock branch (runs route-9, route-10, signoff-6)
================================================================================

The frozen block passed sign-off in run signoff-5 with a worst hold slack of +4.7 ps at FF,
in both modes. Flat timing across a chip on this kit reads hold inside a block 4 to 6 ps
worse than the block alone, as the sign-off command's notes on closing say ("closing: tool
traps between a stock flow and sign-off", section "asap7, at 20,000 cells and more"), and
the same notes ask that the block keep that margin. That figure was not measured by a
run of the project. The block now keeps at least 6 ps at FF in both modes, and the sign-off
configuration holds it as a goal on ``hold_slack_func_FF_ns`` and ``hold_slack_shift_FF_ns``.

Hold buffers by path class
--------------------------

``scripts/hold_buffers.tcl`` (``make hold-buffers``) puts each hold buffer of the final
layout in the class of the shortest path through it, by that path's end: a scan input, a
flop's data input whose start flop hangs on another clock gate, an SRAM input pin, or
anything else. On the signoff-5 layout a third of the buffers sat on scan inputs::

    class                                buffers  share
    scan shift                               920  29.8%
    functional between gated branches        120   3.9%
    SRAM pins                               1865  60.5%
    other                                    179   5.8%
    total                                   3084

The chains were stitched by location alone, in vertical stripes, and 4,153 of the 6,699
pairs of neighbours hung on two different clock gates (579 gates, 570 of them inferred by
synthesis on register enables). The skew between two such branches falls on the scan path,
which has no logic to absorb it.

Fix
---

- ``flow/scan_stitch.tcl`` now keeps the flops of each clock branch (the nearest clock gate
  above the clock pin) together. A branch of more than 16 flops is cut in halves across its
  longer side until each group has at most 16. Groups are taken from west to east and cut
  into seven chains of equal length, and each chain climbs through the west half of its
  groups and comes down through the east half, as before. Chains hold 904 to 906 flops on
  ``clk`` and 374 on ``axil_clk``, and 676 of the 6,699 neighbour pairs now hang on two
  gates. Since the flops hang on 581 branches in eight chains, at least 573 pairs must.
  The scan flush passes on all eight chains.
- Every hold repair (tree, shift, global route and ECO) asks for 10 ps, where it asked for
  8, 8, 8 and 7 ps. Sign-off had read hold 1.8 and 2.4 ps below the flow's extraction in
  runs signoff-3 and signoff-4, so 10 ps at the flow leaves at least 7.6 ps at sign-off.

Run route-9 had both changes and failed sign-off's electrical check (``--only
slack,electrical``)::

    fail slew/func/SS: 12 pins over; worst rebuffer209/A 0.3988 ns (at most 0.32)
    fail slew/shift/SS: 12 pins over; worst rebuffer209/A 0.3988 ns (at most 0.32)

The pins are in the ``scan_en`` tree, where an INVx1 drove eleven inverters (26 fF).
Functional mode holds ``scan_en`` by case analysis, and the flow's timing then gives the
net no slew at all, so no repair saw it; the new placement had only moved it over the
limit. Every ``repair_design`` now runs with the case on ``scan_en`` and ``scan_mode``
lifted (``flow/scan_controls.tcl``). Run route-10 passed both checks, and run signoff-6
(``make signoff-record`` on the same layout, commit aa96beb) passed the whole sign-off.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (b69f2e6)
     - signoff-6 (aa96beb)
   * - Hold slack at FF, func and shift (sign-off)
     - +4.7 ps
     - +10.2 ps
   * - Hold slack at FF, flow's extraction after the ECO
     - +7.1 ps
     - +10.0 ps
   * - Hold buffers
     - 3,084
     - 2,440
   * - of them on scan inputs
     - 920
     - 133
   * - of them between two gated branches
     - 120
     - 152
   * - of them at SRAM pins
     - 1,865
     - 1,976
   * - of them from ports and untimed
     - 179
     - 179
   * - Setup slack at SS, func (sign-off)
     - +36.0 ps
     - +24.7 ps
   * - Placed cells
     - 33,857
     - 33,251
   * - Cell area
     - 5,334 um2
     - 5,240 um2
   * - Wire length
     - 461 mm
     - 443 mm

This time sign-off read hold 0.2 ps above the flow's extraction. Setup lost 11 ps, within
the spread of the earlier layouts (+23.0 to +38.5 ps in runs signoff-2 to signoff-5), and
the worst path is still in the report engine's divider::

    0.0247  u_report_engine.u_divider.g_stage[20].g_carry.divisor[0] -> u_report_engine.u_divider.g_stage[21].work[0]

What remains
------------

Four fifths of the remaining hold buffers sit on SRAM input pins. The macro's typical-only
view asks for 55 ps of hold (50 ps and the 10% derate). An earlier macro clock takes setup
from the paths into the macros and gives it to the paths out of them and to hold into them.
The flow set that lead at SS, where it is 62 to 93 ps, and it shrinks to 19 to 37 ps at FF
(route-10), where hold is checked, so each of the 1,104 macro inputs (138 a macro) takes one
or two buffers. Run route-11 sets the lead at FF instead (``runs/sram_lead.rst``). The paths between two gated branches are few
(152), and their clock paths part 9 or 10 cells below the ``clk`` port, at the leaf level
of the tree where the gates inferred by synthesis hang, not near the ``clk`` pin. The
clock structure was left as it is.
