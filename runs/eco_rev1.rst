Revision 1 by a metal-only ECO (runs eco-rev1-1 to eco-rev1-6)
===============================================================

Revision 1 is the release 1.2 layout (``build/final``, DEF SHA-256 ``683ddb19...``) changed
in metal only: the edit list wires spare gates into the next state of the read-data
register's bits 2 and 8, and the metal-only ECO stage (``flow/eco_metal.tcl``) routes the new
and touched nets. The architecture plan holds V5 and every layer above it (M6, V6, M7, V7,
M8, V8, M9, V9 and Pad), so ``make rev1-layout`` runs the stage with ``ECO_LAYERS=M2-M5``
and then compares the release DEF with the ECO DEF on those layers
(``scripts/check_held_layers.py``). A difference there, a wiring fault or a violation left
by the route stops the stage.

Until the query's edit list was ready, the stage was tried with three lists written by hand
on the release layout, which change the function and were never signed off for equivalence.
List A makes one new net: a spare NAND2 in group 85 on ``u_report_engine._0085_`` (the
waiting flag of line 0) and ``u_config_regs.u_slave._018_``, whose wire runs on M6, drives a
spare inverter beside it. List B adds one line to A that moves ``rebuffer356/A`` off
``u_config_regs.u_slave._022_`` onto the new net. List C makes two new nets between group
85 and group 64, about 70 um apart, and a third existing net gains a load.

The plain incremental route does not hold the masks
---------------------------------------------------

Run eco-rev1-1 routed list A as the ECO round of the sign-off notes describes it, with
dbWire_destroy on the touched nets and the signal layers set to M2 to M5 for the route. The
design's own layers are M2 to M7, so the router took every net with wire above M5 as
unrouted::

    [WARNING DRT-9675] 4213 nets have wire above the top routing layer and are routed anew.
    [WARNING DRT-9910] 42705 violations are left after 0 rounds; this call does not close the route.

Run eco-rev1-2 kept the design's layers and gave only the four rerouted nets the range M2 to
M5 (``set_net_routing -layers``). The route ended clean and changed only those four nets,
but ``u_config_regs.u_slave._018_``, which gains a load, lost its M6 span (2 V5 and 3 M6
shapes). The stage now keeps the whole wire of a touched net that reaches above the range
and lets the detailed route go on from it to the new pin (run eco-rev1-3: the same four nets
changed, no held shape, 0 violations, 0 wiring faults).

Where a moved pin is the end of a branch on the held layers, the branch goes with it: in run
eco-rev1-4 (list B) the router took off ``_022_``'s M6 span to ``rebuffer356``, and the
comparison failed on 2 V5 and 3 M6 shapes of that net. An edit list must not take a pin off
such a branch; the stage stops if it does.

A longer route moves neighbours. In run eco-rev1-5 (list C) the router changed 49 nets that
the list does not touch, 12 of them on the held layers (19 V5, 59 M6, 20 V6 and 32 M7 shapes
added), as the sign-off notes warn for the router's neighbours and clock trunks.

Holding every other net
-----------------------

The stage now holds every net that it does not route for the length of the route: the net's
wire is detached from it, and the net is made special with the wire's shapes as special
wires, which the detailed route takes as fixed. After the route each held net gets its own
wire back. The sign-off notes describe this in a scratch session read from the DEF, with the
routed nets spliced into a patched DEF; in laypnr the same session works on the database, so
no splice is needed. In run eco-rev1-6 (list C)::

    eco: 7 edits, new nets: eco_test_busy eco_test_far; 6 nets to route again: ...
    eco: nets routed again on M2-M5 only; 1 nets keep their wires above M2-M5 and are extended: u_config_regs.u_slave._018_
    eco: 34277 nets held with their wires for the route
    eco: 418437 cells with the same masters, places and orientations
    held layers unchanged: build/rev1/final/purslane_snr.def against build/final/purslane_snr.def

Holding took under a second, and the whole stage 7 s. Only the seven routed nets differ from
the release. The route reached 0 violations in its sixth iteration. On this layout the
revision 1 configuration at 1.25 GHz passed the four layout checks that do not depend on the
function (``--only frozen,routing,drc,lvs``, 391 s)::

    PASS  frozen       16 of 16 items passed, 120 s
    PASS  lvs          7 of 7 items passed, 177 s
    PASS  routing      6 of 6 items passed, 245 s
    PASS  drc          3 of 3 items passed, 388 s

The frozen check found 7 nets rerouted and no change on the ten held layers.

.. list-table::
   :header-rows: 1

   * - Run
     - List
     - Method
     - Nets changed
     - Nets changed on held layers
     - Violations left
   * - eco-rev1-1
     - A
     - signal layers M2 to M5
     - 4,217
     - 4,214
     - 42,705
   * - eco-rev1-2
     - A
     - rerouted nets on M2 to M5
     - 4
     - 1
     - 0
   * - eco-rev1-3
     - A
     - and touched nets with wire above M5 extended
     - 4
     - 0
     - 0
   * - eco-rev1-4
     - B
     - as eco-rev1-3
     - 5
     - 1
     - 0
   * - eco-rev1-5
     - C
     - as eco-rev1-3
     - 56
     - 12
     - 0
   * - eco-rev1-6
     - C
     - and every other net held
     - 7
     - 0
     - 0

The comparison failed on two doctored copies of eco-rev1-6's DEF (``make check-rev1-faults``):
one M6 wire end moved by 1 nm, and one V5 via removed. The drill's stage without
``ECO_LAYERS`` wrote the same DEF as before (``b2138933...``); compared in the same way, the
drill changes 11 V5, 32 M6, 9 V6 and 17 M7 shapes of ``net403``.
