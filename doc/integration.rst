Purslane-SNR integration notes
==============================

Purslane-SNR is delivered as one hard block, ``purslane_snr``, of 204.768 x 151.2 um on
ASAP7, and a chip places four copies of it. One layout serves two speed grades, 1.125 GHz
and 1.25 GHz, and is signed off at each. Release 2.0 delivers five layouts: the four-line
block (revision 0); its revision 1, changed in metal only (section Revision 1); its revision
2, laid out again with its workload power cut (section Revision 2); the two-line derivative
``purslane_snr_l2`` (section Two-line derivative); and the derivative ``purslane_snr_w256``
with one 256 x 256 SRAM a line (section Derivative with one wide SRAM a line). The four-line
block's abstract is byte-equal to that of release 1.1, and revisions 1 and 2 and the wide
derivative keep its outline and pins, so a chip's floorplan and routes take any of them
unchanged. The chip integration receives the views below, all made from the final
layout, and must provide at the block's pins what these notes ask for. The ports and their
behaviour are fixed in the interface specification.

Unless a figure names another run, it is from run signoff-21, ``make signoff`` on release
1.9, which built every level from a clean checkout and signed off all eight configurations,
or from ``make paths`` on that run's parasitics (run signoff-21-paths), and figures read from
a timing model were read from the views of release 1.9. Release 2.0 lays every level out
again for the fix of review DR-37, with the same ports, pins and abstracts, and its timing
models and constraints are the ones now kept in ``views/``. Its timing, power and clock
figures in these notes have not been measured again; the README gives those of its sign-off.

Views
-----

``make views`` builds the views in ``build/views/`` from the final layout
(``build/final/``) and then reads them back. The abstract, the three timing models and the
SDC of each grade are also kept in ``views/``, so the chip can read them without building
the block. The abstract and the timing models serve both grades. Every whole sign-off holds
those six files equal to the ones just built
(``[[rebuilt]]`` in the sign-off configuration), and ``make release-views`` copies the built
ones there after a change of the layout. The GDS, the netlist and the SPEF files are not
kept in the repository; the release record gives the SHA-256 of each as ``make views``
writes it, and the same layout gives the same files on every run.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``purslane_snr.lef``
     - Abstract with every pin shape of the layout. Each layer that the block uses is
       blocked over the whole outline, so the chip routes around the block and joins it
       only at its pins.
   * - ``purslane_snr_SS.lib``, ``purslane_snr_FF.lib``, ``purslane_snr_TT.lib``
     - Timing models at the slow (0.63 V, 100 C), fast (0.77 V, 0 C) and typical
       (0.70 V, 25 C) corners, in functional mode
   * - ``purslane_snr.v``
     - Final netlist, without fill and tap cells and without supply pins, as the kit's
       cell models have none
   * - ``purslane_snr_SS.spef``, ``purslane_snr_FF.spef``, ``purslane_snr_TT.spef``
     - Parasitics of the routed block, extracted with the platform's rules
   * - ``purslane_snr.sdc``, ``purslane_snr_1250.sdc``
     - The functional constraints of the 1.125 GHz and the 1.25 GHz grade as the timer
       writes them on the final layout
   * - ``purslane_snr.gds``
     - The final layout, with the standard cells as instances of the kit's cells

Each timing model is written in a session that holds only its own corner's libraries,
because with several corners loaded every model takes the slow corner's delays. The
models are written from the functional constraints without the ports' driving cell, which
the writer would otherwise count into every arc from the clock port. Each clock-to-output
arc has a late and an early table.

ASAP7 has one set of extraction rules, so the three SPEF files come from the same
extraction and differ only in the last digit of a few values. The written SDC holds every
port budget with the register that it was counted from as its reference pin, so it reads
without the sign-off command's procedures that the block's own constraints source.

The SRAM macros (``fakeram_256x128``) have no layout in the platform, so they stand in the
GDS as empty cells. The chip's GDS merge or its sign-off must treat them as black boxes, as
the block's own sign-off does.

Read-back
~~~~~~~~~

``scripts/check_views.py`` reads the abstract and each timing model back in OpenROAD and
holds them to the final DEF:

* the abstract has the die's size, and every pin has the DEF's direction, use, layer and
  shapes, with both supply pins on M9 only,
* each model has every port of the DEF with its direction, and marks exactly ``clk`` and
  ``axil_clk`` as clocks,
* timed in a wrapper with propagated clocks and 5 fF loads, the clock-to-output of
  ``rpt_tdata`` is later at SS than at TT, and later at TT than at FF, both late and early,
* the netlist's ports and every SPEF's ports are the DEF's signal pins.

``make check-views-faults`` plants one fault at a time in a copy of a view (a supply pin
on M8, a signal pin on M5, ``clk`` not marked as a clock, ``rpt_tready`` as an output, and
the SS and FF models exchanged) and requires the read-back to fail on each.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span
   * - West
     - M4
     - 81, the tone bus
     - y = 60.3 to 91.0 um
   * - East
     - M4
     - 35 of the report stream, then 108 of the AXI4-Lite slave with ``axil_clk`` and
       ``axil_rst_n``
     - y = 13.0 to 22.8 um and 23.1 to 53.9 um
   * - South
     - M5
     - 20: ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - x = 91.8 to 113.0 um

The supply pins are the block's M9 straps, vertical, 1.6 um wide and 147 um long (y =
2.151 to 149.049 um). ``VSS`` has ten straps starting at x = 3.76 um and ``VDD`` ten
starting at x = 6.96 um, each on a pitch of 21.6 um. M8 and M9 carry only power inside
the block, and signals stay on M1 to M7. The chip's power grid joins the block at these
straps.

Clocks
------

``clk`` is the compute clock: 889 ps in the 1.125 GHz grade and 800 ps in the 1.25 GHz grade.
``axil_clk`` is ``clk`` divided by two in the chip's clock controller, with rising edges
aligned. The chip reads the SDC of the grade that it runs: ``purslane_snr.sdc`` or
``purslane_snr_1250.sdc``. They differ only in the two periods, the bounds on the reset
inputs, the budget of the AXI4-Lite scan chain's ports, and the reference registers that they
name for the same budgets in time (section Views). The block's constraints declare
``axil_clk`` as a generated clock on its own port, so every path between the two clocks is a
single-cycle path. The timing models mark both ports as clocks but do not record that
relation, so the chip must declare ``axil_clk`` as a generated clock of ``clk`` at its
divider.

The two ports come from separate branches of the chip's clock tree. An integration limit
of 20 ps is set on the skew between ``clk`` and ``axil_clk`` at the block's pins, in both
directions, at every corner. The block's constraints add these 20 ps to the setup and hold
uncertainty between the two clocks, so a larger skew is not covered by the block's
sign-off.

Each model gives both clock pins a minimum and a maximum clock tree path, which the chip's
tree builder should take as the pins' insertion delay at that corner: balance the chip's
tree to the maximum, and count the spread between minimum and maximum as the block's own
skew. Both grades have the same figures, since the timing models serve both. They are read
from the kept views at zero input slew:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - SS
     - TT
     - FF
   * - ``clk``
     - 196 to 289 ps
     - 135 to 203 ps
     - 101 to 157 ps
   * - ``axil_clk``
     - 292 to 312 ps
     - 204 to 218 ps
     - 154 to 164 ps

The minimum of ``clk`` is that of the SRAM clock pins, which arrive ahead of their bank
controllers' registers by design, by 55 to 75 ps at SS and 38 to 44 ps at FF on average over
the flip-flops that drive the macro pins (the project's SRAM lead report). Over the registers
alone, the project's clock report gives ``clk`` at 290 to 314 ps at SS, 202 to 221 ps at TT
and 151 to 167 ps at FF, and ``axil_clk`` at 309 to 310 ps, 214 to 216 ps and 161 to
163 ps. That report times the clock pins on the block's own constraints, which drive every
input, the clock ports included, with a ``BUFx4_ASAP7_75t_R``, so its figures lie above the
models' clock tree paths at zero input slew.

Resets
------

Both resets are active low, asserted asynchronously at the port and released through a
two-stage synchroniser in their own domain. Both clocks must run while either reset is
asserted, because every register has a synchronous reset and every clock gate opens
during reset. The interface specification (section Resets) gives the minimum low times,
which are 4 ``clk`` cycles for ``rst_n`` and 4 ``axil_clk`` cycles for ``axil_rst_n``, and
what a reset of one domain does to the other. After ``rst_n`` releases, the block writes
every SRAM word once (256 cycles) and drops tones until then, which ``STATUS`` bit 0
shows.

The models have a setup check on each reset pin and no hold check. The constraints bound
the path from ``rst_n`` to its synchroniser to one ``clk`` period and that from
``axil_rst_n`` to one ``axil_clk`` period of the grade, and cut their hold, since each
synchroniser takes an asynchronous input.
``scan_mode`` must be held low in functional operation, since it bypasses the
synchronisers.

Port budgets
------------

The block's constraints give the chip the following share of each path outside the block. Each
budget is counted from the mean clock arrival at the block's registers. The timing models hold
the block's own share of these paths, counted from its clock pins. Every input is driven by a
``BUFx4_ASAP7_75t_R``, and every output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, late
     - Outside, early
   * - ``tone_*``
     - ``clk``
     - 355 ps
     - 0 ps
   * - ``rpt_tready``
     - ``clk``
     - 445 ps
     - 0 ps
   * - ``rpt_tdata``, ``rpt_tvalid``, ``rpt_tlast``
     - ``clk``
     - 445 ps
     - 0 ps
   * - ``axil_*`` inputs and outputs
     - ``axil_clk`` (1,778 or 1,600 ps)
     - 800 ps
     - 0 ps
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 445 ps
     - 0 ps
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``axil_clk``
     - 889 or 800 ps (half the period)
     - 0 ps

The block meets every budget at both grades. The worst setup slack of each port path at SS,
on sign-off's parasitics (run signoff-21-paths, ``make paths`` with ``GRADE=1125`` and
``GRADE=1250``), is:

.. list-table::
   :header-rows: 1

   * - Path
     - 1.125 GHz
     - 1.25 GHz
   * - ``tone_valid`` to the tone gate's enable
     - +153.2 ps
     - +64.2 ps
   * - ``rpt_tready`` to the enable of the report stream's clock gate
     - +125.3 ps
     - +36.3 ps
   * - Report stream outputs
     - +184.3 ps
     - +95.3 ps
   * - AXI4-Lite inputs
     - +405.0 ps
     - +227.0 ps
   * - AXI4-Lite outputs
     - +515.7 ps
     - +337.7 ps

The models leave 23 pins without an arc: ``scan_en`` and ``scan_mode``, which functional mode
holds low, ``axil_awaddr[1:0]``, ``axil_araddr[1:0]``, ``axil_wdata[31:20]`` and
``axil_wstrb[3]``, which no register reads, and ``axil_bresp`` and ``axil_rresp``, which are
tied to OKAY. Scan shift at 100 MHz has its own constraints (``constraints/shift.sdc``) and no
timing model.

Derates and estimates
---------------------

The model arcs already hold the block's 5% on-chip variation and the 10% that the block's
constraints put on the SRAM's typical-only view. A chip that derates the block's instance
again counts that variation twice, which is pessimistic by about 5% of each arc.

The SRAM's timing view is typical only, and the same view serves every corner. The block's
slack on paths to and from an SRAM rests on that view and is an estimate. No port arc
passes through an SRAM, since every SRAM pin meets a register of its bank controller.

Hold margin
-----------

Flat timing across a chip on this kit reads hold inside a block 4 to 6 ps worse than the block
alone, as the sign-off command's notes on closing say ("closing: tool traps between a stock
flow and sign-off", section "asap7, at 20,000 cells and more"). The block keeps at least 6 ps
of hold slack at FF in both modes for that, and its sign-off holds it as a goal. In run
signoff-21 the worst hold slack was +9.2 ps at FF in both modes at both grades, between
registers inside the block, so the chip's flat timing can expect about +3 ps or more inside
the block and should need no hold ECO there. The chip's flat timing should still include the
block's internal paths.

Power
-----

Power of one instance at TT (0.70 V, 25 C), from the netlist simulation's activity at each
grade's period and the parasitics that sign-off extracted (the project's own power runs):

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells
     - SRAMs (estimate)
     - Total
   * - Sustained workload (four lines, 70% of cycles), 1.125 GHz
     - 5.70 mW
     - 5.27 mW
     - 10.97 mW
   * - Sustained workload, 1.25 GHz
     - 6.34 mW
     - 5.74 mW
     - 12.08 mW
   * - Idle (no tones, no report, ``axil_clk`` running), 1.125 GHz
     - 0.39 mW
     - 1.03 mW
     - 1.42 mW
   * - Idle, 1.25 GHz
     - 0.43 mW
     - 1.03 mW
     - 1.46 mW

The SRAM figures come from the macro's abstract Liberty, which has a typical view only, so
they are estimates. Sign-off's own power run counts 3 mW more for each of the eight SRAMs at
1.125 GHz and 3.34 mW at 1.25 GHz, as the specification asks for the IR-drop budget, and
reads 34.8 mW and 38.6 mW in all on the workload. Leakage of the standard cells is
0.02 mW at TT; 11.7% of the cells are LVT and 3.8% SLVT, the rest RVT (the project's SLVT
check).

Power grid and IR drop
----------------------

The block's static IR drop is at most 0.37% of the supply at 1.125 GHz, with every SRAM
drawing 3 mW, and 0.41% at 1.25 GHz, with 3.34 mW each, the supply fed at the M9 straps. The
specification allows 3% per rail for the whole path from the chip's bumps to the block's
cells, and the drops add, so the chip's grid down to the block's M9 straps may use the
remaining 2.63% at 1.125 GHz and 2.59% at 1.25 GHz.

Spare cells
-----------

The block holds 99 groups of spare cells for a functional fix after tape-out that changes
only metal and vias. Placement puts them in after the scan chains are stitched, on a
13.3 um grid over the rows, and fixes them in place before legalisation. Every logic cell
has a group within 12.0 um of its centre. The spares take 103.9 um2, which is 2.0% of the
5,235 um2 of standard cells in the final layout, and they are all RVT.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Inputs held by
   * - ``spare_<group>_tielo_0``
     - ``TIELOx1_ASAP7_75t_R``
     - (drives ``spare_<group>_tie_0``)
   * - ``spare_<group>_flop_0``
     - ``SDFHx1_ASAP7_75t_R``
     - ``spare_<group>_tie_0`` (D, SI, SE and CLK)
   * - ``spare_<group>_aoi22_0``
     - ``AOI22x1_ASAP7_75t_R``
     - ``spare_<group>_tie_0``
   * - ``spare_<group>_tielo_1``
     - ``TIELOx1_ASAP7_75t_R``
     - (drives ``spare_<group>_tie_1``)
   * - ``spare_<group>_nand2_0``, ``spare_<group>_nor2_0``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - ``spare_<group>_tie_1``
   * - ``spare_<group>_inv1_0``, ``spare_<group>_inv2_0``
     - ``INVx1_ASAP7_75t_R``, ``INVx2_ASAP7_75t_R``
     - ``spare_<group>_tie_1``
   * - ``spare_<group>_buf2_0``, ``spare_<group>_buf4_0``
     - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
     - ``spare_<group>_tie_1``

A group stands in one row, 3.9 um long, in the order of the table. Every input is tied
low and every output is open. The kit has no 2:1 multiplexer, so the AOI22 serves as one
with inverters. The inverters and buffers are the drive strengths that the routed
netlist uses most. ``build/final/spare_cells.txt`` lists every spare with its group, cell
and lower-left corner in um, from the final database.

The spare flip-flops are in no scan chain, and their clock pin is tied low. On the nearest
leaf of the clock tree a spare flop would add a sink, load and idle clock power to the
tree. An ECO that needs one joins its CLK pin to the nearest leaf net by metal, and the
ECO's sign-off then times it. The other spares and the tie nets are marked dont_touch, so
that repair neither resizes nor removes them. The flops are left free, because the tree
builder stops on a dont_touch flop.

A metal-only ECO is a list of edits on the final database, applied by
``flow/eco_metal.tcl``. Each edit connects a pin to an existing net or to one that a
``net`` line above it declares, cuts a pin from its net, or names a net to be routed again.
The stage checks every name of the list before its first edit and stops on a net, instance
or pin that does not exist, on an input left open and on a net without exactly one driver.
It lifts dont_touch for the pins that it edits, routes only the touched nets again, and stops
before it writes anything if a cell was added, removed, swapped or moved.

The drill (``make eco-drill``) tries the stage on a copy of the final layout. Its list is
not kept in the repository, since repair names nets anew on every layout. It is written by
``scripts/eco_drill_edits.tcl`` from a query on the final database: a high-fanout signal
net with setup and hold slack in hand, part of whose loads move behind a free spare BUFx4
that stands within 5 um of them. The choice follows a fixed order, so the same layout
gives the same list. ``make signoff-eco-drill`` runs the sign-off's layout checks on the
drill's copy at both grades, with ``frozen`` against the release layout, and
``scripts/eco_drill_slack.tcl`` reports the slack at its pins before and after the edit. On the
release 1.9 layout (run eco-drill-8) the stage moved 23 of a net's 46 loads behind a spare
BUFx4 and routed three nets again, with no cell added, removed or moved, and every check that
the drill's sign-off ran passed at both grades, with the release's setup and hold slack.
Revision 1 is itself such an ECO, signed off in full (section Revision 1).

Revision 1
----------

Revision 1 is the four-line block's release layout changed in metal only (interface
specification, Report busy). Its views replace revision 0's in a chip with no change to the
chip's floorplan, routes or timing setup:

- The abstract is byte-equal to revision 0's: the same outline, the same pins on the same
  layers at the same places, and the same blockages. The change lies in V1 to M5, under the
  layers that the chip routes over the block.
- Ports, clocks, resets, modes and port budgets are revision 0's, and the notes above on
  clocks, resets, port budgets, derates, hold margin, power and the power grid hold for it as
  they stand. The 1.125 GHz constraints are byte-equal to revision 0's. The 1.25 GHz ones give
  the same budgets in time but name other reference registers for them: each is the register
  nearest its clock's mean arrival, and the new wires moved the arrivals by fractions of a
  picosecond.
- The timing models have revision 0's arcs. The setup arcs of ``axil_araddr[11:2]`` are up to
  95 ps longer at SS (64 ps at TT, 47 ps at FF), since the read address now also selects the
  new register bits through the spare gates, and their hold arcs up to 22 ps shorter. The
  AXI4-Lite inputs keep +336.2 ps at 1.125 GHz and +158.2 ps at 1.25 GHz of setup slack at SS
  against revision 0's +405.0 and +227.0 ps (``make paths``). Every other arc is within 4.3 ps
  of revision 0's, most within fractions of a picosecond, since the new wires change the
  coupling of their neighbours. Within the block there is one
  more path between the two clocks, from the report engine's state flip-flops on ``clk`` to
  the read-data register on ``axil_clk``, timed as a single-cycle path like the other status
  bits; it does not reach a port.
- Registers: ``STATUS`` [2] ``REPORT_BUSY`` and ``PARAMS`` [11:8] ``REVISION``, which reads
  1, so that ``PARAMS`` reads 0x104. Firmware that must run on both revisions reads
  ``REVISION`` first, since revision 0 has no ``REPORT_BUSY``.
- Low-power sequence: clear every line's ``LINE_CTRL`` [0] and stop the lines' tones at the
  equalizer, then, from the fourth ``clk`` edge after the last tone on, read ``STATUS`` until
  [2] reads 0; every report of a window closed at least four edges before that read has then
  left the block, and the clocks can stop or ``rst_n`` can assert.

``make LEVEL=purslane_snr_rev1 views`` builds revision 1's views in ``build/rev1/views`` from
its layout (``build/rev1/final``), and ``views/rev1/`` keeps its abstract, timing models and
constraints, which its sign-off holds equal to the rebuilt ones. Its module keeps the name
``purslane_snr``; a chip takes either revision's views, not both.

Revision 2
----------

Revision 2 of the four-line block is the block laid out again in every layer, with revision
1's function and a clock gate for each SRAM macro, so that a macro is clocked only in a cycle
in which it is accessed (``doc/plan.rst``, Revision 2). It drops in for revision 0 or 1 with
no change to the chip's floorplan or routes:

- The abstract is byte-equal to revision 0's (and so to revision 1's): the same die, the same
  pins on the same layers at the same places, and the same blockages. Ports, clocks, resets,
  modes and port budgets are revision 0's, and the notes above on clocks, resets, port
  budgets, derates, hold margin and the power grid hold for it as they stand.
- The timing models and the constraints are written from revision 2's own layout, which has
  its own placement and clock trees, so they must be taken from ``views/rev2/``, not from
  revision 0's. Their clock tree paths at zero input slew are ``clk`` 202 to 297 ps at SS,
  140 to 210 ps at TT and 105 to 164 ps at FF, and ``axil_clk`` 291 to 313 ps, 204 to 218 ps
  and 154 to 165 ps. Their arcs are revision 0's; the values differ, for example the clock to
  ``rpt_tdata`` of 454.8 ps at SS against 444.9 ps (the views' read-back, 5 fF), since
  ``clk`` reaches the registers 316 ps after its pin at SS on average against 302 ps (the
  project's clock report). The constraints give the same budgets in time and name other
  reference registers for them. A chip's timing must be rerun with these views.
- Registers: revision 1's, with ``PARAMS`` [11:8] ``REVISION`` reading 2, so that ``PARAMS``
  reads 0x204. Firmware that treats ``REVISION`` >= 1 as having ``REPORT_BUSY`` runs
  unchanged; firmware that compares it with 1 must accept 2.
- Power at TT on the sustained workload, from the sign-off's report with 3 mW (3.34 mW) counted
  per SRAM: 31.3 mW at 1.125 GHz and 34.7 mW at 1.25 GHz, against revision 0's 34.8 and 38.6 mW.
  The block's own share, 7.27 and 7.96 mW, is about a third below revision 0's; most of the
  cut rests on the SRAM's typical-only view and is an estimate. The standard cells draw 5.63
  and 6.26 mW on the workload and 0.32 and 0.35 mW in idle (the project's own comparison), at
  or below revision 0's, so the power grid and IR drop (0.32% and 0.35%) need nothing new.

``make LEVEL=purslane_snr_rev2 views`` builds revision 2's views in ``build/rev2/views``, and
``views/rev2/`` keeps its abstract, timing models and constraints, which its sign-off holds
equal to the rebuilt ones. The release record gives the SHA-256 of its GDS, netlist and
SPEF. Its module keeps the name ``purslane_snr``; a chip takes one revision's views.

Two-line derivative
-------------------

``purslane_snr_l2`` is the same block with ``LINES`` = 2 (four SRAM macros), for a
distribution point with fewer lines per instance. It is signed off at 1.125 GHz with
``signoff/purslane_snr_l2.toml``, against the four-line block's limits at that grade, and
built with ``make LEVEL=purslane_snr_l2``. Its ports, their widths, clocks, resets, modes and
port budgets are the four-line block's: the notes above on clocks, resets, port budgets,
derates and hold margin hold for it at 1.125 GHz, with the figures below. Tones for lines 2
and 3 are dropped and counted in ``DROPPED``, and their registers read 0 and ignore writes,
as the interface specification defines; ``PARAMS`` reads 2. The figures below are from runs
signoff-21 and signoff-21-paths and the derivative's kept views; ``runs/derivative_l2.rst``
records how the derivative was planned and laid out.

Its module keeps the name ``purslane_snr``, and so do its views: the LEF macro, the Liberty
cell, the netlist's module and the GDS's top cell. A chip that holds both variants cannot read
both sets of views under one name. It must give one variant another name, the same in its
LEF, Liberty, netlist, SPEF and GDS (for example ``purslane_snr_l2``), before its tools read
them together, or keep the two in libraries that its tools bind per instance. The project
delivers both under ``purslane_snr`` and makes no renamed copy.

Views and outline
~~~~~~~~~~~~~~~~~

``make LEVEL=purslane_snr_l2 views`` builds the same set of views in ``build/l2/views/``;
``views/l2/`` keeps its abstract, its three timing models and ``purslane_snr.sdc``, its
constraints at 1.125 GHz, and its sign-off holds them equal to the rebuilt ones. The die is
154.656 x 116.64 um (18,039 um2), the core 150.336 x 112.32 um, and the four macros stand in a
band on the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span
   * - West
     - M4
     - 81, the tone bus
     - y = 43.0 to 73.7 um
   * - East
     - M4
     - 35 of the report stream, then 108 of the AXI4-Lite slave with ``axil_clk`` and
       ``axil_rst_n``
     - y = 37.9 to 47.7 um and 48.0 to 78.8 um
   * - South
     - M5
     - 20: ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - x = 66.8 to 87.9 um

The supply pins are seven ``VSS`` and seven ``VDD`` straps on M9, 1.6 um wide, from y = 2.151
to 114.489 um, starting at x = 3.76 um (``VSS``) and 6.96 um (``VDD``) on a pitch of 21.6 um.

Clocks and port timing
~~~~~~~~~~~~~~~~~~~~~~

Insertion delay at the clock pins, from the kept views' clock tree paths at zero input slew
(minimum to maximum):

.. list-table::
   :header-rows: 1

   * - Clock pin
     - SS
     - TT
     - FF
   * - ``clk``
     - 253 to 343 ps
     - 175 to 239 ps
     - 131 to 185 ps
   * - ``axil_clk``
     - 313 to 336 ps
     - 219 to 235 ps
     - 166 to 177 ps

Over the registers alone, the project's clock report gives ``clk`` at 314 to 342 ps at SS,
218 to 239 ps at TT and 162 to 184 ps at FF, and ``axil_clk`` at 331 to 339 ps, 230 to 237 ps
and 174 to 178 ps; the SRAM clock pins arrive 52 to 58 ps ahead of their bank controllers'
flip-flops at SS and 34 to 38 ps at FF on average. The worst setup slack of each port path at
SS on sign-off's parasitics (``make LEVEL=purslane_snr_l2 paths``): ``tone_valid`` to the tone
gate's enable +195.7 ps, ``rpt_tready`` to the FIFO's read pointer +79.6 ps, report stream
outputs +155.5 ps, AXI4-Lite inputs +371.2 ps and outputs +595.1 ps. Hold at FF is at
least +7.9 ps in both modes, so the chip's flat timing can expect about +2 ps or more inside
the block.

Power, IR drop and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At TT on its own workload (two lines at the full tone rate, 35% of cycles), the derivative's
standard cells take 2.60 mW and its SRAMs 2.58 mW (estimate), 5.19 mW in all; in idle they
take 0.29 and 0.52 mW, 0.80 mW in all. Sign-off counts 3 mW more for each of the four SRAMs and
reads 17.2 mW on the workload, with a static IR drop of 0.37%, which leaves the chip's grid
2.63% of the 3%. It holds 68 groups of spare cells, the same groups as the four-line block on
a 12.0 um grid, 71.4 um2 or 1.8% of its 4,079 um2 of standard cells, with a group within
10.0 um of every logic cell.

Derivative with one wide SRAM a line
------------------------------------

``purslane_snr_w256`` is revision 1 of the four-line block with one ``fakeram7_256x256`` a
line in place of two ``fakeram_256x128``, for a memory supply that offers the wide macro
(interface specification, Wide banks). It drops into the chip's floorplan in place of an
instance of ``purslane_snr``:

- The abstract has the four-line block's outline (204.768 x 151.2 um) and its 246 pins with
  the same shapes, layers and places; the project's drop-in check holds it to the four-line
  block's abstract. The blockages differ, since the macros and the wires over them do.
- Ports, clocks, resets, modes and port budgets are the four-line block's at 1.125 GHz, and
  the notes above on clocks, resets, port budgets, derates and hold margin hold for it. It
  has one grade, 1.125 GHz; ``views/w256/`` keeps its abstract, timing models and SDC, and
  ``make LEVEL=purslane_snr_w256 views`` builds them with the netlist, SPEF and GDS in
  ``build/w256/views``.
- Registers are revision 1's: ``PARAMS`` reads 0x104, ``STATUS`` [2] is ``REPORT_BUSY``, and
  the low-power sequence of revision 1 holds.
- Timing models: the arcs are those of the four-line block, with other values. The worst
  path at SS runs through a carry stage of the report engine's divider, +29.3 ps in the
  sign-off. The wide controllers' clock gate enables keep +48.6 ps, ``tone_valid`` to the
  tone gate +202.5 ps, ``rpt_tready`` +85.7 ps and the AXI4-Lite inputs +289.5 ps (``make
  LEVEL=purslane_snr_w256 paths GRADE=w256``). The port registers stand within 9 ps of the
  mean clock arrival at SS, against 14 ps in the four-line block. Hold at FF is +7.8 ps in
  both modes, so the chip's flat timing can expect about +2 ps or more inside the block.
- Clock insertion from its models' clock tree paths at zero input slew: ``clk`` 186 to
  362 ps at SS, 133 to 259 ps at TT and 104 to 204 ps at FF, ``axil_clk`` 331 to 353 ps,
  231 to 248 ps and 175 to 188 ps. The spread of ``clk`` is wider than the four-line block's:
  the wide macros' clock pins lead their controllers' flip-flops by 106 to 119 ps at SS on
  average (the project's SRAM lead report), and the registers' arrivals spread over 74 ps at
  SS against 25 ps (the project's clock report).
- Power: 33.0 mW on the sustained workload at TT, of which the four wide SRAMs take 26.7 mW
  by their abstract Liberty (an estimate, as for the narrow macro). For static IR drop each
  wide SRAM counts 6 mW, twice the narrow macro's 3 mW for twice the bits an access moves;
  the block's drop is 0.47%.
- Slot rule: with ``rpt_tready`` high the reports are the four-line block's, cycle for
  cycle at the ports. When a stalled report resumes while its line streams the next window,
  the first group marked as overrun can be one group earlier than in the four-line block.

Its module keeps the name ``purslane_snr``, as do the two-line derivative's and revision 1's
views, so a chip that holds several variants must rename all but one, as noted for the
two-line derivative.
