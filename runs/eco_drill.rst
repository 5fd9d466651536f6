Metal-only ECO drill (runs eco-drill-1 to eco-drill-3)
======================================================

The metal-only ECO stage (``flow/eco_metal.tcl``, ``make eco-drill``) was tried once on a
copy of the final layout of run spare-1, with an edit that changes no function. The net
``net1169`` is the output of a repair buffer in the AXI4-Lite configuration registers. It
has 49 load pins, at least 1,221 ps of setup slack at SS and 143 ps of hold slack at FF. The
edit list (``eco/drill_spare_buffer.txt``) moves the A1 and B1 pins of its eight AO33x2
loads that stand 3.5 to 4.4 um from spare group 86 behind that group's BUFx4
(``spare_86_buf4_0``), on a new net ``net1169_spare``.

The stage applied the 18 edits, took the wires of the three touched nets away
(``net1169``, ``net1169_spare`` and the spare's tie net ``spare_86_tie_1``) and routed them
incrementally. The detailed route left one M2 spacing marker after its first pass and none
after its second, and DRT-1231 did not occur. The stage then found all 415,528 cells with
the same masters, places and orientations, and wrote the database, DEF, netlist and GDS in
5 s. After this run the stage's own extraction before the edits was removed, since it drops
the router's patches from the database that the stage writes. The DEF that the committed
stage writes is equal to the one judged here.

Run eco-drill-1 took the release's database as the frozen start, and the frozen check could
not read it::

    ERROR frozen       0 of 1 items passed, 55 s
            error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

The router writes a newer schema than the sign-off's reader takes, so the configuration
(``signoff/purslane_snr_eco_drill.toml``) now starts from the release's DEF. Run
eco-drill-2 passed every check that it ran::

    PASS  frozen       4 of 4 items passed, 100 s
    PASS  electrical   13 of 13 items passed, 103 s
    PASS  slack        36 of 36 items passed, 104 s
    PASS  lvs          7 of 7 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  routing      6 of 6 items passed, 196 s
    PASS  drc          3 of 3 items passed, 294 s
    SIGNOFF PARTIAL purslane_snr-eco_drill (not signed off): 7 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release (spare-1)
     - Drill (eco-drill-2)
   * - Cells added, removed, resized, moved
     - not applicable
     - 0, 0, 0, 0
   * - Nets rerouted (frozen check)
     - not applicable
     - 6 (the three touched and three neighbours)
   * - Worst setup slack at the 16 moved pins, SS
     - 1,221.6 ps
     - 1,172.3 ps
   * - Worst hold slack at the 16 moved pins, FF
     - 146.5 ps
     - 171.8 ps
   * - Worst hold slack at the 33 other loads, FF
     - 142.9 ps
     - 138.9 ps
   * - Block setup slack, sign-off, func SS
     - 30.8 ps
     - 30.8 ps
   * - Block hold slack, sign-off, FF
     - 7.7 ps
     - 7.7 ps
   * - Wire length (sign-off)
     - 437,053 um
     - 437,064 um

The pin slacks come from the router's own extraction on each database. The drill is not the
release layout, and ``make signoff`` does not build it. Gatesim, rtl, structure, crossings,
placement, power, IR drop, clocks and the project's own checks were not run on it. The net's
name comes from repair, so the edit list holds only for this layout and must be chosen again
after any change that rebuilds it.

On the release layout (run eco-drill-3)
---------------------------------------

The SRAM clock change and the second balance of ``axil_clk`` came after eco-drill-2, and
neither touches the placement stage, so ``net1169``, its eight AO33 loads and spare group
86 kept their names and places, and the same edit list applied. The stage ran on a copy
of the release layout of run signoff-10 (``make eco-drill``), followed by its sign-off
(``make signoff-eco-drill``, 308 s)::

    eco: 18 edits, 3 nets to route again: net1169 net1169_spare spare_86_tie_1
    eco: 420238 cells with the same masters, places and orientations
    PASS  frozen       4 of 4 items passed, 97 s
    PASS  electrical   13 of 13 items passed, 101 s
    PASS  slack        36 of 36 items passed, 101 s
    PASS  lvs          7 of 7 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 169 s
    PASS  routing      6 of 6 items passed, 240 s
    PASS  drc          3 of 3 items passed, 303 s
    SIGNOFF PARTIAL purslane_snr-eco_drill (not signed off): 7 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release (signoff-10)
     - Drill (eco-drill-3)
   * - Cells added, removed, resized, moved
     - not applicable
     - 0, 0, 0, 0
   * - Nets rerouted (frozen check)
     - not applicable
     - 3
   * - Setup slack, func, SS / TT / FF (sign-off)
     - +35.4 / +179.7 / +237.2 ps
     - +35.4 / +179.7 / +237.2 ps
   * - Hold slack, func, FF / TT / SS (sign-off)
     - +9.8 / +15.7 / +31.4 ps
     - +9.8 / +15.7 / +31.4 ps

The slack at the moved pins was not read on this run. The same checks as in eco-drill-2
were left out.
