Revision 1 by a metal-only ECO (runs eco-rev1-1 to eco-rev1-13)
================================================================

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
unrouted: it routed 4,213 nets anew on M2 to M5 and left 42,705 violations, and 4,214 nets
lost their shapes on the held layers.

Run eco-rev1-2 kept the design's layers and gave only the four rerouted nets the range M2 to
M5 (a layer range per net, ``tools/eco_route.tcl``). The route ended clean and changed only those four nets,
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
routed nets spliced into a patched DEF; here the ECO stage's own session on the database
serves, so no splice is needed. In run eco-rev1-6 (list C)::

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

The query's edit list (runs eco-rev1-7 and eco-rev1-8)
------------------------------------------------------

``scripts/eco_rev1_edits.py`` (``make rev1-edits``) compares the release netlist with the
resynthesised copy (``make LEVEL=purslane_snr_rev1 synth``) and writes 33 edits
(``build/rev1/edits.txt``). Each changed register keeps its cell, and one input of the AO32
gate in front of its D pin moves to a new net that carries the old value OR the new term:

.. list-table::
   :header-rows: 1

   * - Register bit
     - Pin moved
     - Spare gates used
     - Existing nets that gain a load
   * - ``axil_rdata[2]`` (``STATUS`` [2])
     - ``u_config_regs.u_slave._122_/A1``, off ``u_config_regs._0445_``
     - ``spare_76_nor2_0``, ``spare_76_nand2_0``, ``spare_76_aoi22_0``, ``spare_81_aoi22_0``,
       ``spare_81_nand2_0``, ``spare_86_nand2_0``, ``spare_86_aoi22_0``
     - the report engine's ``_0457_``, ``_0020_``, ``_0450_``, ``_0461_`` and ``_0454_``
       (waiting flags, credit, state, ``rpt_tvalid``), ``net1598`` (synchronised reset),
       ``net518`` and ``net3066`` (address decode), ``u_config_regs._0444_``
   * - ``axil_rdata[8]`` (``PARAMS`` [8])
     - ``u_config_regs.u_slave._128_/A1``, off ``u_config_regs._0553_``
     - ``spare_97_aoi22_0``, ``spare_97_nand2_0``
     - ``u_config_regs._0350_``, ``net3066``, ``u_config_regs._0552_``

Nine spare gates of groups 76, 81, 86 and 97 drive nine new nets; an AOI22 serves as a NOR2
or a NAND2 with its inputs joined or left on their tie net. No spare flip-flop, buffer or
inverter is used.

In run eco-rev1-7 the comparison stopped the stage::

    held layers changed on net518: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6

``net518`` gains a load and has a 4 um M6 span, so the stage kept its wire, but the
incremental global route routed the net anew, since its pins had changed, and the detailed
route dropped the parts of the wire off that route (2 V5 and 3 M6 shapes). The pins that an
extended net gains now join it only after the global route, and the detailed route reaches
them from the net's wire. In run eco-rev1-8 (``make rev1-layout``, 26 s)::

    eco: 33 edits, new nets: rev1_axil_rdata_2_net_0 ... rev1_axil_rdata_8; 29 nets to route again: ...
    eco: nets routed again on M2-M5 only; 1 nets keep their wires above M2-M5 and are extended: net518
    eco: 34261 nets held with their wires for the route
    eco: 418437 cells with the same masters, places and orientations
    held layers unchanged: build/rev1/final/purslane_snr.def against build/final/purslane_snr.def

The route left 3 violations after its first iteration and none after its second, and the
wiring check found no fault. The edit script's own check (``--check-netlist``) found the
routed netlist equal to revision 1 on 5 passes of 65,536 random vectors at 9,044 points, and
each changed register's next state equal over all assignments of its term's support (2^26
and 2^10) on 8 backgrounds. The stage rebuilt the same DEF after a new patch copy, synthesis
and edit list from a later checkout. Both grades' configurations then passed the layout
checks (``--only frozen,equiv,routing,slack,electrical,drc,lvs``, 317 s and 304 s)::

    1.125 GHz                                       1.25 GHz
    PASS  frozen       16 of 16 items passed        PASS  frozen       16 of 16 items passed
    PASS  electrical   13 of 13 items passed        PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed        PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed          PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed          PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed          PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed          PASS  drc          3 of 3 items passed

The masks that changed
----------------------

The ECO changed 30 nets: the 9 new ones, the 8 tie nets of the four groups, the 2 nets that
lost the moved pins, the 10 existing nets that gain loads and were routed anew, and
``net518``. The comparison of the DEFs (``build/rev1/final/held_layers.txt``) counts shapes
per layer:

.. list-table::
   :header-rows: 1

   * - Layers
     - Shapes removed
     - Shapes added
   * - M1 (landing of VIA12 on cell pins)
     - 59
     - 68
   * - V1, M2, V2, M3
     - 59, 180, 37, 85
     - 68, 249, 79, 205
   * - V3, M4, V4, M5
     - 15, 28, 2, 3
     - 52, 97, 12, 18
   * - V5 to Pad
     - 0
     - 0

An XOR of the two GDS files per layer, flattened, in KLayout's Python module, differs on
V1, M2, V2, M3, V3, M4, V4 and M5 and on no other layer: the M1 landings of the new and
removed vias lie inside the cells' M1 pins. The ECO's cost is thus 8 masks, V1 to M5, with
M1, the base layers and every mask from V5 up as released.

Timing of the ECO
-----------------

``make rev1-slack`` times the release and revision 1 databases with each grade's functional
constraints, on the router's extraction (``build/rev1/slack``). Worst setup at SS and hold at
FF over each group of pins, in ps:

.. list-table::
   :header-rows: 1

   * - Pins
     - 1.125 GHz, release
     - 1.125 GHz, eco-rev1-8
     - 1.25 GHz, release
     - 1.25 GHz, eco-rev1-8
   * - 22 spare inputs and 9 spare outputs
     - untimed (tie nets, open outputs)
     - +297.2 / +36.8
     - untimed
     - +158.0 / +36.8
   * - ``_122_/A1`` and ``_128_/A1`` (the moved pins)
     - +348.0 / +43.8
     - +297.2 / +36.8
     - +221.1 / +43.8
     - +158.0 / +36.8
   * - Drivers of the 11 nets that gain loads
     - +204.6 / +30.6
     - +188.8 / +36.8
     - +115.6 / +30.6
     - +99.8 / +36.8

The worst driver is ``u_report_engine._1828_/Y`` (AND4, ``_0450_``), +99.8 ps at 800 ps;
every net that gains a load keeps positive setup and hold slack at both grades. On the
sign-off's slow-corner parasitics, the new named path of ``make paths`` from the busy state to
the read-data register runs from ``u_report_engine.waiting[0]`` to ``axil_rdata[2]/D`` with
+300.8 ps at 889 ps and +211.8 ps at 800 ps; revision 0's report says that it has no such
path. The new nets are 0.2 to 17.5 um long, 64.4 um in all, on M2 to M5 only: the longest,
``rev1_axil_rdata_2_net_3`` from group 86 to group 81, runs 12.3 um on M4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-12)
     - Revision 1 (eco-rev1-8, partial sign-off)
   * - Setup slack, func, SS, 1.125 GHz / 1.25 GHz
     - +106.7 / +17.7 ps
     - +106.7 / +17.7 ps
   * - Hold slack, FF, both modes and grades
     - +9.9 ps
     - +9.9 ps (9.858 against 9.892)
   * - Wire length (sign-off)
     - 378,982 um
     - 379,121 um
   * - Nets rerouted (frozen check)
     - not applicable
     - 30
   * - Cells added, removed, resized, moved
     - not applicable
     - 0, 0, 0, 0

The worst paths are those of the release at both grades. Hold moved by 0.034 ps on the
release's worst hold path (``u_report_engine.u_fifo.entries[9][2]`` to line 2's bank pair),
which the ECO does not touch; the new wires change the coupling of their neighbours.

Whole sign-off (runs eco-rev1-9 and eco-rev1-10)
------------------------------------------------

The revision 1 configurations (``signoff/purslane_snr_rev1.toml`` at 1.125 GHz and
``signoff/purslane_snr_rev1_1250.toml`` at 1.25 GHz) each ran whole with ``--record``, one
after the other, on eco-rev1-8's layout and the kept views of ``views/rev1`` (700 s and
732 s, 9.9 GB at most)::

    1.125 GHz (eco-rev1-9)                        1.25 GHz (eco-rev1-10)
    SIGNOFF PASS purslane_snr-rev1: 30 passed;    SIGNOFF PASS purslane_snr-rev1_1250: 30 passed;
    not applicable: antenna, levels, faults,      not applicable: antenna, levels, faults,
    record                                        record

Every check passed at both grades: the bench on the copy with its twelve runs, coverage,
mutants, gatesim, equiv against the resynthesised copy, rtl, crossings, frozen with the ten
held layers, the layout checks, timing, power, IR drop, DRC and LVS. Their figures are in
``runs/signoff.csv`` under ``purslane_snr-rev1`` and ``purslane_snr-rev1_1250``; against
release 1.2 the cell area, power (34.83 and 38.64 mW) and setup slack are the same, and the
synthesised copy has 29,587 cells against 29,232. Antenna is not applicable on the kit.

With the release bars (``--release``, runs eco-rev1-11 and eco-rev1-12, 744 s and 736 s),
which also compare the figures with those just recorded, both passed::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS purslane_snr-rev1: 31 passed; not applicable: antenna, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS purslane_snr-rev1_1250: 31 passed; not applicable: antenna, levels, faults

The router's own commands of the stage then moved to ``tools/eco_route.tcl``; the stage
rebuilt the same DEF, GDS and netlist, and the views the same files as ``views/rev1``.

The project's own checks on that layout (``make LEVEL=purslane_snr_rev1 own-checks``, run
eco-rev1-13, 1,275 s) all passed: the abstract drops in for release 1.1's and equals revision
0's, the scan flush shifted through all eight chains of the routed netlist with revision 0's
chain list, the copy's bench passed its twelve four-state runs, SLVT is 8.1%, idle power is
6.7% of load at both grades (5.76 and 6.39 mW of standard cells at load), and the clock
report, hold buffers (381) and SRAM clock lead were written for both grades.

Left unchecked
--------------

- The DRC deck ran on 68 of the die's 336 windows in each run, drawn by the sign-off;
  whether they cover the new wires was not looked at. The routing check and the router's
  own check covered every net.
- The pin slacks of ``make rev1-slack`` are the router's extraction, in functional mode only;
  the sign-off's figures are block-wide.
- ``make check-rev1-faults`` is not part of any other target; it failed as planned on
  doctored copies of eco-rev1-6's and eco-rev1-8's DEF.
- The stage holds the masks only where the edit list lets it: a moved pin at the end of a
  branch on the held layers (eco-rev1-4) stops it, and the list then needs another net.
