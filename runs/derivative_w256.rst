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
