Metal-only ECO drill (runs eco-drill-1 to eco-drill-8)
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

Edit list from the final database (run eco-drill-4)
---------------------------------------------------

Closing the layout at 800 ps rebuilt it, and repair named its nets anew, so the final layout
at 83a4a43 has no ``net1169``. Given the fixed list on that layout, the stage made a new,
undriven ``net1169`` for the spare's input and stopped at the 13th edit only because
``u_config_regs._1973_`` is now a cell without an A1 pin. Had the named cells kept their
pins, the list would have rewired unrelated logic, and only the equivalence check of the
sign-off would have caught it.

The drill's list is now written by ``scripts/eco_drill_edits.tcl`` into
``build/eco_drill/edits.txt``, from a query on the final database. It times the database at
both corners with extracted wires and the layout's constraints. A net qualifies if it is a
signal net with one combinational driver, no port and 16 or more load pins, every load timed
with at least 150 ps of setup and 30 ps of hold slack (worst of both corners). Clock trees,
tie nets, nets with a spare on them, and every net that the reset and scan control ports
reach through logic before a register are left out. The last rule takes the synchronised
resets, whose trees start at a gate of the synchroniser's scan bypass. For each qualifying
net and each free spare BUFx4, the load cells within 5 um of the spare (Manhattan, centre to
centre) move, nearest first, up to half of the net's load pins. The pair that moves the most
pins is chosen, then the least summed distance, then the names. The list's comment lines
give the net, its loads and slack, the spare and the moved loads. The fixed list
``eco/drill_spare_buffer.txt`` was removed. ``make check-eco-faults`` now moves the first
load cell of the generated list and reads the layout's constraints.

On the layout of 83a4a43, the query and the stage (``make eco-drill``) gave::

    # Net net367: driven by rebuffer367 (BUFx6f_ASAP7_75t_R), 59 load pins, worst slack over them +168.2 ps setup and +135.3 ps hold (both corners, extracted).
    # Chosen from 70 candidates among 176 signal nets with 16 or more loads and one combinational driver, all loads timed with at least 150 ps setup and 30 ps hold slack,
    # by the most load pins within 5.0 um (Manhattan) of a free spare BUFx4, up to half of the loads, then the least summed distance, then by name.
    # Spare spare_10_buf4_0 at (24.651, 75.465) um drives the new net net367_spare.
    # Moved: 29 load pins of 29 cells, 1.7 to 4.0 um from the spare; 30 load pins stay on net367.
    eco: 31 edits, 3 nets to route again: net367 net367_spare spare_10_tie_1
    eco: 418976 cells with the same masters, places and orientations

The moved pins are the A3 inputs of 29 AO32 cells in line 0's bank pair. The detailed route
left one violation after its first pass and none after its second. Two runs on the same
layout gave the same edits and the same DEF. ``make check-eco-faults`` passed, with the
stage stopping on ``g_line\[0\].u_bank_pair._1931_`` moved to (0, 0) and writing no
database. The sign-off (``make signoff-eco-drill``, 421 s) gave::

    PASS  frozen       4 of 4 items passed, 120 s
    PASS  electrical   13 of 13 items passed, 121 s
    PASS  slack        36 of 36 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  lvs          7 of 7 items passed, 173 s
    PASS  routing      6 of 6 items passed, 269 s
    PASS  drc          3 of 3 items passed, 417 s
    SIGNOFF PARTIAL purslane_snr-eco_drill (not signed off): 7 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Final layout (83a4a43)
     - Drill (eco-drill-4)
   * - Cells added, removed, resized, moved
     - not applicable
     - 0, 0, 0, 0
   * - Nets rerouted (frozen check)
     - not applicable
     - 3
   * - Worst setup slack at the 29 moved pins, SS
     - 261.6 ps
     - 204.0 ps
   * - Worst hold slack at the 29 moved pins, FF
     - 146.1 ps
     - 168.0 ps
   * - Worst setup slack at the 30 other loads, SS
     - 168.2 ps
     - 188.5 ps
   * - Worst hold slack at the 30 other loads, FF
     - 135.3 ps
     - 127.7 ps
   * - Stage report, setup / hold (``reports/slack.txt``)
     - +20.2 / +10.5 ps
     - +20.2 / +10.8 ps
   * - Setup slack, func, SS / TT / FF (sign-off)
     - +112.9 / +209.8 / +263.1 ps
     - +112.9 / +209.8 / +263.1 ps
   * - Hold slack, func, FF / TT / SS (sign-off)
     - +9.7 / +16.5 / +19.1 ps
     - +9.7 / +16.5 / +19.1 ps

The pin slacks were read with the router's own extraction on each database, at the layout's
period of 800 ps. The final layout's sign-off figures come from ``make signoff-timing`` on
the same build. The hold figure of the stage reports differs because the ECO stage times
its database after one reading of the constraints, while the final stage reads them again
on the extracted wires. Read the same way, both databases give +20.2 / +10.5 ps (read
again) and +20.2 / +10.8 ps (read once), so the edit left the block's slack unchanged.

The query's rules were tried on this one layout only. The DRC deck ran on 68 of the die's
336 windows. Gatesim, rtl, structure, crossings, placement, antenna, power, IR drop, clocks
and the project's own checks were not run on the drill, as in the earlier runs.

On the release 1.2 layout (run eco-drill-5)
-------------------------------------------

The query ran again on the release 1.2 layout (the final layout of run signoff-12, closed at
800 ps) and chose another net, as it is meant to, since repair names nets anew on every
layout (``build/eco_drill/edits.txt``)::

    # Net net403: driven by rebuffer403 (INVx13_ASAP7_75t_R), 64 load pins, worst slack over them +281.5 ps setup and +130.9 ps hold (both corners, extracted).
    # Chosen from 68 candidates among 182 signal nets with 16 or more loads and one combinational driver, ...
    # Spare spare_88_buf4_0 at (183.087, 75.465) um drives the new net net403_spare.
    # Moved: 32 load pins of 32 cells, 0.4 to 3.3 um from the spare; 32 load pins stay on net403.

The stage applied 34 edits, routed ``net403``, ``net403_spare`` and ``spare_88_tie_1``
again, and found all 418,437 cells with the same masters, places and orientations. The
drill's sign-off (``make signoff-eco-drill``, the 1.125 GHz grade's limits) passed every
check that it ran::

    PASS  electrical   13 of 13 items passed, 145 s
    PASS  slack        36 of 36 items passed, 147 s
    PASS  frozen       4 of 4 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  lvs          7 of 7 items passed, 233 s
    PASS  routing      6 of 6 items passed, 324 s
    PASS  drc          3 of 3 items passed, 500 s
    figures: wire_length_um=3.7898e+05 period_ns=0.889 setup_slack_ns=0.10673 hold_slack_ns=0.009892

The block's setup (+106.7 ps at 889 ps) and hold (+9.9 ps at FF) are those of the release
layout, and the frozen check found no change in logic, base layers, pins or outline. The
drill was signed off at 1.125 GHz only; its slack at 800 ps and the slack at the moved pins
were not read on this run. Gatesim, rtl, structure, crossings, placement, power, IR drop,
clocks and the project's own checks were not run on it.

The stage's own report after the edits read +8.5 ps of hold against the final stage's
+10.1 ps, with no timing change from the edits: it read the constraints before any wire was
loaded, so its port budgets counted from another register than the final stage's. The stage
now reads them again on the extracted wires, as the final stage does, and the same drill's
report reads +14.7 ps of setup and +10.1 ps of hold, equal to the final stage's. The drill's
DEF is written before that step and did not change.

Both grades and the slack at the drill's pins (run eco-drill-6)
---------------------------------------------------------------

``make gds views`` in a fresh clone of e438dca built the release 1.2 layout again, and its GDS
equals that of release 1.2 byte for byte (SHA-256 ``f927a65e...``). On it the query chose the
same edits as in eco-drill-5: 32 of ``net403``'s 64 loads behind ``spare_88_buf4_0``. The
list now declares the new net on a line of its own (``net net403_spare``, see eco-drill-7),
and the stage (``make eco-drill``) gave::

    eco: 34 edits, new nets: net403_spare; 3 nets to route again: net403 net403_spare spare_88_tie_1
    eco: 418437 cells with the same masters, places and orientations

The drill's DEF, netlist and GDS are byte-equal to those that the stage wrote before that
change from the same list without its net line. ``make signoff-eco-drill`` now runs the
1.125 GHz configuration (``signoff/purslane_snr_eco_drill.toml``, into
``build/signoff_eco_drill``) and the 1.25 GHz one
(``signoff/purslane_snr_eco_drill_1250.toml``, into ``build/signoff_eco_drill_1250``). The
second takes the grade's limits, design file and functional constraints and the same
``[frozen]`` section. Each run passed every check that it ran, on four cores, with other
jobs on the machine::

    1.125 GHz (1,296 s)                           1.25 GHz (783 s)
    PASS  frozen       4 of 4 items passed         PASS  frozen       4 of 4 items passed
    PASS  lvs          7 of 7 items passed         PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed       PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed       PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed         PASS  routing      6 of 6 items passed
    PASS  equiv        6 of 6 items passed         PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed         PASS  drc          3 of 3 items passed
    figures: ... period_ns=0.889                   figures: ... period_ns=0.8
        setup_slack_ns=0.10673                         setup_slack_ns=0.017731
        hold_slack_ns=0.009892                         hold_slack_ns=0.009892
    SIGNOFF PARTIAL purslane_snr-eco_drill         SIGNOFF PARTIAL purslane_snr-eco_drill_1250
    (not signed off): 7 passed                     (not signed off): 7 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-12), both grades
     - Drill at 1.125 GHz (eco-drill-6)
     - Drill at 1.25 GHz (eco-drill-6)
   * - Frozen check: logic, base layers, pins, outline
     - not applicable
     - 0 changes each (PASS)
     - 0 changes each (PASS)
   * - Cells added, removed, resized, moved
     - not applicable
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted (frozen check)
     - not applicable
     - 4
     - 4
   * - Setup slack, func, SS / TT / FF (sign-off)
     - +106.7 / +209.2 / +257.9 ps at 1.125 GHz; +17.7 / +120.2 / +168.9 ps at 1.25 GHz
     - +106.7 / +209.2 / +257.9 ps
     - +17.7 / +120.2 / +168.9 ps
   * - Hold slack, func, FF / TT / SS (sign-off)
     - +9.9 / +17.0 / +30.2 ps
     - +9.9 / +17.0 / +30.2 ps
     - +9.9 / +17.0 / +30.2 ps
   * - Wire length (sign-off)
     - 378,982 um
     - 378,983 um
     - 378,983 um

The four rerouted nets are ``net403``, ``net403_spare``, ``spare_88_tie_1`` and
``g_line\[3\].u_bank_pair._0490_``: a comparison of the two DEFs' nets finds these four
changed, the last a neighbour whose wires the detailed route changed. The detailed route left
one violation after its first pass and none after its second.

The slack at the drill's pins comes from ``scripts/eco_drill_slack.tcl``, which
``make signoff-eco-drill`` runs after the two sign-offs (``make eco-drill-slack``). It reads
the pins from the edit list: the source net's driver, the loads that stay on the source net,
the loads moved to the new net, and the spare's input and output. It times the final and
the drill's database with each grade's functional constraints, on wires extracted with the
router's rules and the constraints read again on them, as the final stage does. It writes
``build/eco_drill/slack/{final,drill}_{1125,1250}.txt``, worst per group and per pin. Setup
at SS and hold at FF, worst over each group, in ps:

.. list-table::
   :header-rows: 1

   * - Pins
     - 1.125 GHz, final
     - 1.125 GHz, drill
     - 1.25 GHz, final
     - 1.25 GHz, drill
   * - ``rebuffer403/Y`` (source driver), setup / hold
     - +370.5 / +130.9
     - +299.7 / +120.3
     - +281.5 / +130.9
     - +210.7 / +120.3
   * - 32 loads kept on ``net403``, setup / hold
     - +370.5 / +130.9
     - +386.9 / +120.3
     - +281.5 / +130.9
     - +297.9 / +120.3
   * - 32 loads moved to ``net403_spare``, setup / hold
     - +371.9 / +133.9
     - +299.7 / +166.4
     - +282.9 / +133.9
     - +210.7 / +166.4
   * - ``spare_88_buf4_0/A`` and ``/Y``, setup / hold
     - untimed (tie net, open output)
     - +299.7 / +166.4
     - untimed (tie net, open output)
     - +210.7 / +166.4

The moved loads lose 72.2 ps of setup at both grades, the spare's delay and its wires, and
gain 32.5 ps of hold; the kept loads, on a lighter net, gain 16.4 ps of setup and lose 10.6
ps of hold. The driver's slack after the edit is that of the paths through the spare. The
grades differ by the period's 89 ps at SS setup and not at all in hold. The report files
also give setup at FF and hold at SS.

Left out: the sign-off of the drill is partial at both grades. Gatesim, rtl, structure,
crossings, placement, antenna, power, IR drop, clocks and the project's own checks were not
run on it, and the DRC deck ran on 68 of the die's 336 windows. The pin slacks are the
router's extraction, not sign-off's, and only functional mode was reported at the pins.

A checked edit list (run eco-drill-7)
-------------------------------------

Given a connect line to a net that did not exist, the stage made the net and went on. With
the drill's list of eco-drill-6 in its earlier form (without the net line), and the net of its
first moved load (``g_line\[3\].u_bank_pair._1783_`` A3) mistyped as ``net403_spaer``, the
stage before this change made an undriven ``net403_spaer`` with that one load, routed it and
wrote its database::

    eco: 34 edits, 4 nets to route again: net403 net403_spaer net403_spare spare_88_tie_1
    eco: 418437 cells with the same masters, places and orientations

The stage now reads the whole list and checks every name before the first edit: each
instance, each pin, and each net, which must exist or be made by a ``net NAME`` line above
it. A ``net`` line for a net that exists, or a second one for the same name, is a fault. All
faulty lines are listed, and the stage stops with nothing changed. After the edits and
before routing, every input pin that the list names must be on a net, every touched net with
a load must have one driver, and every net that the list makes must have a load.
``scripts/eco_drill_edits.tcl`` writes the ``net`` line for the spare's new net.

``make check-eco-faults``, which ``make check-views-faults`` now runs first, keeps the moved
cell of eco-drill-4 and plants ten faulty copies of the drill's list. The stage must fail on
each with the expected message and write no database. In run eco-drill-7
(``make check-views-faults``, 35 s) every one failed as expected::

    eco: line 10 'connect g_line\[3\].u_bank_pair._1783_ A3 net403_spaer': no net net403_spaer, and no net line above makes it
    eco: line 10 'connect g_line\[3\].u_bank_pair._178_3 A3 net403_spare': no instance g_line\[3\].u_bank_pair._178_3
    eco: line 10 'connect g_line\[3\].u_bank_pair._1783_ a3 net403_spare': g_line\[3\].u_bank_pair._1783_ (AO32x1_ASAP7_75t_R) has no pin a3
    eco: line 10 'connect g_line\[3\].u_bank_pair._1783_ A3': cannot read it
    eco: line 8 'net net403_spare': net net403_spare is made twice
    eco: line 9 'net net403': net net403 exists already
    Error: eco_metal.tcl, 88 eco: stopped on 1 of 35 edit lines of build/eco_drill/faults/net.txt, nothing changed
    (the same for instance.txt, pin.txt and garbled.txt; 1 of 36 for twice.txt and existing.txt)
    eco: line 8 'connect spare_88_buf4_0 Y net403_spare': no net net403_spare, and no net line above makes it
    Error: eco_metal.tcl, 88 eco: stopped on 33 of 34 edit lines of build/eco_drill/faults/undeclared.txt, nothing changed
    Error: eco_metal.tcl, 141 eco: net net403_spare has 32 loads and 0 drivers after the edits
    Error: eco_metal.tcl, 132 eco: input pin g_line\[3\].u_bank_pair._1783_/A3 is left open
    Error: eco_metal.tcl, 141 eco: net net403_spare_unused, made by line 8, has no load
    check-eco-faults: the stage stopped on a moved cell and on each faulty edit list
    check-views-faults: the read-back and the drop-in check failed on every planted fault

Not planted: a ``reroute`` line for a missing net, and a connect to a dont_touch net, which
the stage rejects too. The checks find names that do not exist, not a mistyped name that
happens to be another net's: such a list still rewires the wrong net, and only the
sign-off's equivalence check catches it.

On the release 1.9 layout (run eco-drill-8)
-------------------------------------------

``make eco-drill signoff-eco-drill`` ran in the clone of run signoff-21 (commit 00a8b15) after
that run, on its final layout, with nothing else on the machine; it took 1,356 s in all. The
query chose another net, since the layout is another::

    # Net net380: driven by rebuffer380 (BUFx4_ASAP7_75t_R), 46 load pins, worst slack over them +208.7 ps setup and +113.2 ps hold (both corners, extracted).
    # Spare spare_88_buf4_0 at (183.087, 75.465) um drives the new net net380_spare.
    # Moved: 23 load pins of 23 cells, 0.6 to 4.9 um from the spare; 23 load pins stay on net380.

The stage gave::

    eco: 25 edits, new nets: net380_spare; 3 nets to route again: net380 net380_spare spare_88_tie_1
    eco: 418563 cells with the same masters, places and orientations

The drill's sign-off passed every check that it ran at both grades (frozen 4 of 4 with 0
changes in logic, base layers, pins and outline; lvs, electrical, slack, routing, equiv and
drc), ``SIGNOFF PARTIAL`` with 7 passed each. Its setup slack at SS is the release's, +119.2
ps at 1.125 GHz and +30.2 ps at 1.25 GHz, and its hold slack at FF +9.2 ps at both; the wire
length is 379,890 um against 379,877 um. A comparison of the two DEFs' nets finds only the
three nets that the stage routed again changed; the detailed route left no violation.

Slack at the drill's pins (``make eco-drill-slack``), setup at SS and hold at FF, worst over
each group, in ps:

.. list-table::
   :header-rows: 1

   * - Pins
     - 1.125 GHz, final
     - 1.125 GHz, drill
     - 1.25 GHz, final
     - 1.25 GHz, drill
   * - ``rebuffer380/Y`` (source driver) and the 23 loads kept on ``net380``, setup / hold
     - +297.7 / +113.2
     - +325.8 / +104.6
     - +208.7 / +113.2
     - +236.8 / +104.6
   * - 23 loads moved to ``net380_spare``, setup / hold
     - +428.1 / +120.2
     - +370.6 / +141.7
     - +339.1 / +120.2
     - +281.6 / +141.7
   * - ``spare_88_buf4_0/A`` and ``/Y``, setup / hold
     - untimed (tie net, open output)
     - +370.6 / +141.7
     - untimed (tie net, open output)
     - +281.6 / +141.7

The moved loads lose 57.5 ps of setup at both grades and gain 21.5 ps of hold; the kept
loads, on a lighter net, gain 28.1 ps of setup and lose 8.6 ps of hold. Left out, as in
eco-drill-6: the checks that the partial sign-off does not run, the DRC windows beyond the
sampled ones, and the pins' slack in shift mode.
