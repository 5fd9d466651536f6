The two-line derivative purslane_snr_l2 (runs l2-synth-1, l2-route-1, l2-route-2, l2-record-1, fourline-check-1)
=================================================================================================================

The derivative is the block's RTL with ``LINES`` = 2: four ``fakeram_256x128`` macros in two
bank pairs, signed off at 1.125 GHz with ``signoff/purslane_snr_l2.toml``, which includes its
locked limits (the four-line block's at 1.125 GHz, with a cell ceiling of 50,000) and the
settings that both levels share, the hold goal of 6 ps at FF in both modes among them. Its
design file, ``design_l2.json``, gives the define ``PURSLANE_SNR_LINES=2`` among its RTL
defines and passes ``+cases=tests/cases/l2`` to every bench run. ``make LEVEL=purslane_snr_l2``
builds it in ``build/l2`` with the four-line block's flow: synthesis takes the define through
``SYNTH_DEFINES``, the project's equivalence run gives it to the reference with ``-D``, and the
sign-off command reads it from the design file for every check that elaborates the RTL. The
layout is closed at its sign-off period, 889 ps (``constraints/func.sdc``).

Trial synthesis (run l2-synth-1)
--------------------------------

At commit fdebecd (RTL of 89ce226), synthesis at 889 ps gave 22,739 cells, 5,312 flip-flops,
493 clock gates and 3,331 um2 of cell area beside 5,618 um2 of macros, 9% under the estimate
of about 25,000 cells. The count by unit is in ``doc/plan.rst`` (Sizes); the shared units keep
their size and the bank pairs, line controls and line registers halve. The floorplan's figures
were chosen from this count before the first placement: core 150.336 x 112.32 um (53.0%,
aspect 1.34), band of two facing pairs on the north edge, pins by the plan's table. Its text in
``doc/plan.rst`` (Floorplan, Two-line derivative) was committed (fd404f4) while that first
placement ran, before any layout commit.

First layout (run l2-route-1, commit 9403d92)
----------------------------------------------

The flow ran from synthesis to GDS in 44 s at its pinned thread counts. The placement had no
failing setup endpoint on ideal clocks (+12.5 ps), the floorplan check passed (outline, 53.0%,
four macros with channels of 14.38 um, 0 cells in a keep-out, 81 west, 143 east and 20 south
pins, the coarse gates by their pins and the tone gate by ``tone_valid``, eight chains of 729 to
731 flip-flops on ``clk`` and 206 on ``axil_clk``, 68 spare flip-flops in no chain), and the
final stage read +41.6 ps of setup and +10.2 ps of hold. Sign-off of the layout checks alone
(``--only`` without the bench, whose cases were not yet written) passed 20 checks; ``ir`` and
``goals`` could not run without the bench's workload.

The clock report showed ``axil_clk`` 24 ps behind ``clk`` at SS (339.8 against 316.1 ps mean).
The tree stage's balance added a fifth BUFx4 at a gap of 11.4 ps, which took it to -20.9 ps,
since it stopped only under 9 ps; the route stage's balance, which stops under 16 ps (half a
buffer), could not take it back, as it only adds delay.

Balance within half a buffer (run l2-route-2, commit 194c010)
---------------------------------------------------------------

The tree stage now stops within half a buffer too (16 ps), as its comment said. The
derivative's balance stopped at 11.4 ps and read 7.8 ps on the global routes, and the final
clock report gives ``axil_clk`` 305 to 311 ps and ``clk`` 305 to 335 ps at SS. The four-line
block's gaps at the tree stage are 120.4, 89.1, 56.9, 24.6 and -7.6 ps, none between 9 and
16 ps, so its tree does not change (fourline-check-1 below). Stage by stage (setup at SS /
hold at FF, the flow's own extraction or estimates, ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
   * - Placement (ideal clocks)
     - +12.5
     -
   * - Tree (before hold repair)
     - +19.5
     - -40.1
   * - Global routes, after hold repair
     - +30.9
     - +10.3
   * - Detailed routes
     - +30.2
     - +5.4
   * - ECO and final
     - +30.2
     - +10.5

Global routing left 122 gcell edges over their adjusted capacity, all with free tracks, and
detailed routing ended with no violation. The named paths at the final stage: accumulator loop
+186.9 ps, ``tone_valid`` to the tone gate +193.7 ps, ``rpt_tready`` +99.5 ps, report outputs
+170.1 ps, AXI4-Lite inputs +384.8 ps and outputs +546.1 ps, into and out of the SRAM pins
+363.1 and +480.7 ps, clock-gate enables +81.3 ps.

Sign-off and own checks (run l2-record-1, build inputs of 2088ec0)
--------------------------------------------------------------------

``make LEVEL=purslane_snr_l2 signoff-record-level`` wrote the derivative's rows in
``runs/signoff.csv``. Every check passed but ``rebuilt``, whose kept views in ``views/l2``
were still those of l2-route-1; ``make release-views`` then copied the new ones (328d735).
Figures: setup at SS +35.6 ps (TT +201.6, FF +253.8), shift +3,675 ps; hold at FF +9.5 ps in
both modes (TT +14.4, SS +21.3); 22,739 synthesised and 25,095 placed cells, 4,058 um2 of
cell area, 202 mm of wire; 17.25 mW on the workload (SRAMs 14.6 mW with 3 mW each counted),
IR drop 0.43%; clock latency 316 ps, skew 33 ps, port skew 20 ps, clock-pin slew 35 ps;
coverage 99.2% of lines and 96.3% of branches, mutants 27 of 30 and 19 of 20; drain 2,095
cycles at most.

``make LEVEL=purslane_snr_l2 own-checks`` passed every check: utilisation 53.0% at the start
and 57.9% placed; scan flush of all eight chains; the four-state runs of the bench on the
derivative's cases; the clock report (above); SLVT 5.0% (LVT 12.4%); idle against load
standard-cell power 12.1% (0.316 against 2.604 mW at TT, limit 15%); hold buffers 422 (scan
130, between gated branches 130, SRAM pins 0, other 162); SRAM lead 52 to 55 ps at SS and 36
to 37 ps at FF on average, setup into the macro pins at least +363 ps at SS.

Idle: tree buffers that switch (DR-21)
--------------------------------------

``make idle-tree`` on the derivative's own idle run lists 46 of its 357 tree buffers
switching in idle, which take 0.234 of the 0.316 mW of idle standard-cell power:

.. list-table::
   :header-rows: 1

   * - Branch
     - Buffers
     - Switching in idle
     - Idle uW
   * - ``clk`` free tree to the coarse gates, the tone gate and free-running registers
     - 4
     - 4
     - 42.4
   * - ``clk`` free tree to the coarse gates alone
     - 4
     - 4
     - 28.4
   * - ``clk`` free tree to the tone gate and free-running registers
     - 1
     - 1
     - 15.2
   * - ``clk`` free tree to free-running registers alone
     - 15
     - 15
     - 60.3
   * - ``axil_clk`` free tree
     - 22
     - 22
     - 88.1
   * - Behind a coarse gate, an SRAM gate copy or the tone gate
     - 311
     - 0
     - 0

The coarse gates stand together by the ``clk`` pin, two to five buffers below it: the bank
gates, their SRAM copies, the pipeline gate and the report gate two or three, the report read
port's gate and the tone gate five, on the trunk that the tree builder shares with the
free-running registers. The tone gate's position is not what makes the free tree grow (run
idle-trace-1 in ``runs/idle_tree.rst``), so the derivative keeps it by the west pins, with
``tone_valid`` to its enable at +193.7 ps. The share, 12.1%, is near the plan's estimate of
about 13% and under the 15% limit.

Four-line block unchanged (run fourline-check-1)
------------------------------------------------

A clean checkout at 9403d92 (the Makefile that builds either level), and again at 194c010
(the tree stage's balance), built the four-line block with ``make gds views``: its synthesised
netlist, final DEF, GDS, hand-off netlist, the three SPEF files and the six kept views were
byte-equal to release 1.2's (run signoff-12's products), and ``make checks check-faults``
passed, the new ``axil-clk`` fault failing the floorplan check with "pins: axil_clk is on the
south edge, not the east". Since then ``views/release-1.2/purslane_snr.sha256`` holds those
13 sums, and the four-line block's own checks compare every rebuild with them
(``sha256sum --check``, which ``make check-views-faults`` sees fail on a changed sum).
