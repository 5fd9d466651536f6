Release 1.8: the wide derivative signed off on the repaired RTL
===============================================================

Release 1.7 laid out every level again from the repaired RTL, and every level but the wide
derivative ``purslane_snr_w256`` was signed off. The wide derivative's new layout failed the
sign-off's clocks check and the project's starting-utilisation target (run signoff-20).
Release 1.8 changes only that level's flow settings and the flow steps that they turn on, and
lays the wide derivative out again. Every other level keeps release 1.7's products byte for
byte: its synthesis takes no options, its floorplan keeps the enable gates out of the channel
groups, and its ECO stage has no port limit. The changed synthesis, floorplan and ECO scripts,
run on release 1.7's inputs of revision 0, the two-line derivative and revision 2, gave
netlists equal to ``views/release-1.7`` and floorplan and ECO DEFs byte-equal to those of the
release builds (run flow-equal-2). The stages between them (placement, tree and routes) are
unchanged but for ``flow/clock_arrival.tcl``, whose added procedures only the ECO stage calls;
they were not run again.

What failed in release 1.7
--------------------------

.. code-block:: text

   fail port_skew/func/SS/clk  0.05283 ns (at most 0.04445), u_tone_input.tone_valid_q$_SDFF_PP0_/CLK
                               at 0.3723, mean 0.3195; 1 of 135 port registers over
   fail slew/func/TT           65.018 ps (at most 60), g_line[2].u_bank_wide.wdata_pin[238]$_SDFFE_PP0P_/CLK;
                               17 of 7506 pins over
   check_utilisation           starting utilisation 54.1% of a 29442 um2 core (target 53%)

Diagnosis, on release 1.7's routed database with the flow's extraction at SS and TT (scripts
outside the repository, run w256-diag-1):

- Clock-pin slew. The 17 pins belong to write-data flip-flops at line 2's macro pins, at the
  top of the channel (y = 141 to 146 um). Their clock gates are the enable gates that
  synthesis makes for eight register bits or more (``clockgate$_N``, upsized to ICGx5 and
  ICGx8DC by the repair). The floorplan put the controllers' cells in their channel's group
  but left every clock gate out, and a group's region keeps other cells out, so these gates
  stood at the foot of the band (y = 64 um) and drove their eight flip-flops over about
  80 um. Line 0's address flip-flops, on another such gate, got a BUFx16f from the tree
  builder at the pins and arrived at 449 to 456 ps at SS, 130 ps after the mean.
- Port skew. The ungated registers of ``clk`` (the tone bus's valid register, the reset
  synchronisers, the report read port's flags, the symbol tracker's drain counter and some
  bank controller flags) hang on seven leaves, 50 registers. Four of the leaves, with 25
  registers, share one sub-branch: the root buffer (BUFx16f), a BUFx12f, a BUFx6f at the west
  of the band (65, 59 um) that also feeds the tone gate by the west pins, then buffers at
  x = 119, 120 and 103 um, and the leaves back at x = 56 um. On the placement estimate with
  which the tree was built, ``tone_valid``'s register arrived at 333.0 ps against a mean of
  326.9 ps; on the routes, at 375.3 ps against 320.8 ps, with its three neighbour leaves at
  369.8 to 374.0 ps. Two nets of the sub-branch were routed 38 and 33 um longer than their
  half-perimeters (133 against 95 um, 150 against 117 um). The other three ungated leaves
  stood 22 to 26 ps after the mean, and the input of the register's own leaf at 304.8 ps.
- Utilisation. The repair's own logic is about 7 um2, and the changed RTL drew the synthesis
  tool's cells anew: 4,741.7 um2 against 4,709.5 um2 before the repair, 19.7 um2 of it in the
  report engine (the kit's abstracts, a per-unit comparison of the two synthesised netlists).

Changes (commit 7885a12)
------------------------

- Synthesis of the wide derivative at high effort for area (``SYNTH_OPTIONS_purslane_snr_w256
  := -effort high -goal area``; ``tools/synth.tcl`` passes ``SYNTH_OPTIONS`` to
  ``synthesize``). Three builds of the same RTL were compared before the choice (run
  w256-synth-2): ``-goal area`` alone kept the balanced build (15,749.3 um2 by Liberty,
  worst slack -147.5 ps by the synthesis estimate), ``-effort high`` gave 15,701.4 um2 and
  -202.1 ps, and ``-effort high -goal area`` 15,692.7 um2 and -98.9 ps, which is taken:
  4,685.1 um2 of cells by the kit's abstracts, a start of 53.9%. The report engine lost
  43.7 um2 and line control 11.5 um2. The four-line block synthesised with the changed script
  and no options is byte-equal to release 1.7's netlist.
- Enable gates in the channel group (``flow/floorplan.tcl``): where a level keeps its
  controllers' flip-flops in their channels (``FLOW_CHANNEL_FLOPS``), the clock gates that
  synthesis made for them join the group too; the RTL's own gates (``u_cg_``) stay by the
  clock port, where the floorplan places them.
- Port registers on the routed tree (``flow/eco.tcl``, ``flow/clock_arrival.tcl``): where a
  level sets ``PORT_LIMIT_level`` (30 ps for the wide derivative), the ECO stage finds the
  registers on paths from the input ports (the clocks and resets left out, since the resets'
  bounds ignore clock latency) and to the output ports, 135 on ``clk`` and 373 on
  ``axil_clk`` as the sign-off counts them, and a register later than the limit after its
  clock's mean at SS climbs one buffer, from its leaf's output to the leaf's input, if the
  clock there is within the limit of the mean. The moved pins are routed and the wires
  extracted again before the repair round. An early register, or a leaf whose input is not
  near the mean, stops the stage. Run on release 1.7's final databases, the step moved
  ``tone_valid``'s register of the wide derivative and nothing at the other levels, whose
  port registers stood within 13 ps of the mean; they set no limit.

Layout (run w256-layout-2)
--------------------------

``make LEVEL=purslane_snr_w256 final`` then ``signoff-products`` on 7885a12's inputs:

- Synthesis 31,369 cells and 7,506 registers by the synthesis tool's count; start 53.9%,
  placed 57.2% (limit 65%); the floorplan and placement checks pass, and the equivalence run
  ends EQUIVALENT.
- Floorplan: 3,457 and 3,473 cells in the two channel groups, the enable gates among them.
- Tree: 7,132 sinks of ``clk``, latency 309.6 to 349.1 ps by the tree builder's estimate,
  largest register slew 77.3 ps there against 107.4 ps in release 1.7; 119 leaf buffers
  joined their loads' group.
- ECO: ``tone_valid``'s register at 381.0 ps against a mean of 339.6 ps climbed from
  ``clknet_leaf_11_clk`` to ``clknet_8_2__f_clk`` and came to 333.2 ps on the routes; the
  detailed routes end with 0 violations.
- Routes: 513,890 um of wire against 561,721 um in release 1.7, flow slack +21.2 / +9.4 ps.
- By the flow's extraction the register clock pins reach at most 42.9 ps at TT. The enable
  gates' own clock pins, fed from the leaves at the foot of the band, reach 79 ps; the
  sign-off holds register clock pins, and the gates' outputs drive their flip-flops over a
  few um.

``signoff run --only clocks,slack,electrical`` on that layout (run w256-clocks-1): clocks 16
of 16 items passed (port skew 8.6 ps at SS, ``tone_valid``'s register at 330.6 ps against a
mean of 339.3 ps; clock-pin slew 41.0 ps at TT, none of 7,506 pins over), slack 36 of 36
(+29.3 / +7.8 ps), electrical 13 of 13. The pending item failed only on the two rows that
listed the misses, which were then removed.

``signoff run --record --only bench,size,routing,power,slack,exceptions,constrained,sdc,
placement`` renewed the wide derivative's rows of ``runs/signoff.csv`` (run w256-record-2,
commit a9b4903): wire 8.4% less, 31,365 synthesised cells against 32,348, 6,030.7 um2 of
cells, 33.015 mW. The reset exceptions end at 8 endpoints against 10: the high-effort build
maps each reset synchroniser's scan bypass with one gate input fewer on the reset's path
(``u_axil_rst_sync``: one input of one gate against two of another).

Release run (w256-release-1)
----------------------------

Release 1.8 is commit 7885a12, with the wide derivative's figures of ``runs/signoff.csv``
recorded after it in commit a9b4903. ``make signoff SIGNOFF_LEVELS=purslane_snr_w256
SIGNOFF_CORES=8`` ran in a clean checkout of a9b4903 with nothing else on the machine and
ended with exit 0 after 3,852 s (excerpt: ``runs/w256-release-1_excerpt.txt``):

.. list-table:: Release 1.8, the wide derivative's jobs
   :header-rows: 1

   * - Job
     - Result
     - Time
   * - Layout and views
     - products equal ``views/release-1.8/purslane_snr_w256.sha256``, as the layout of
       w256-layout-2 gave them in another checkout
     - 370 s
   * - Sign-off, ``signoff/purslane_snr_w256.toml`` with the release bars
     - SIGNOFF PASS, 30 checks; not applicable: frozen, antenna, levels, faults; setup +29.3 ps
       at SS, hold +7.8 ps at FF, shift +3,669 ps; clocks 16 of 16 items (port skew 8.6 ps at
       SS, clock-pin slew 41.0 ps at TT); ``rebuilt`` 5 of 5 and ``record`` 20 of 20
     - 1,948 s
   * - Level checks
     - start 53.9%, placed 58.7%; drop-in against the four-line block's abstract; products
       equal their sums; eight chains flushed; the twelve four-state runs pass
     - 134 s
   * - Grade checks
     - all pass (below)
     - 1,531 s

Own checks of the grade, on the layout and the sign-off's parasitics:

- Clock trees at SS: ``clk`` 317.7 to 391.4 ps (mean 339.7 ps, skew 73.8 ps), ``axil_clk``
  348.1 to 355.5 ps (skew 7.4 ps); at FF 171.9 to 211.6 ps and 182.4 to 188.6 ps. Release
  1.7's layout had ``clk`` at 301.0 to 455.5 ps (skew 154.5 ps).
- SLVT 6.2% of cells (limit 32%).
- Standard cells at TT: 6.555 mW on the workload and 0.450 mW in idle, 6.9% (limit 15%);
  50 of 514 tree buffers switch in idle.
- Hold buffers: 808 (scan shift 217, between gated branches 180, at the SRAM pins 149, from
  the ports 170, from the SRAM read data 84, within one gated branch 4, on no timed path 4).
- SRAM clock lead: the macros' clock 106.5 to 118.7 ps ahead of their controllers' flip-flops
  on average at SS and 59.1 to 67.1 ps at FF; setup into the macro pins +169.6 ps at least,
  out of them +541.8 ps, hold into them +29.6 ps.

Named paths (run w256-paths-2, ``make LEVEL=purslane_snr_w256 paths GRADE=w256`` on the
sign-off's SS parasitics): no failing endpoint; accumulator loop +220.2 ps, ``tone_valid`` to
the tone gate +202.5 ps, ``rpt_tready`` +85.7 ps, report outputs +148.2 ps, AXI4-Lite inputs
+289.5 ps and outputs +565.6 ps, into the SRAM pins +175.5 ps, out of them +541.8 ps, clock
gate enables +48.6 ps, report busy to the read data +273.4 ps.

Seen and left alone
-------------------

- Hold buffers: 808 against 629 in release 1.7's layout and 577 in release 1.5's. The class
  between gated branches grew from 109 to 180, the one at the SRAM pins from 134 to 149, and
  84 buffers now sit on paths from the SRAM read data, a class that release 1.7's layout did
  not have; the paths from the ports have 170 against 181. Not diagnosed; hold is met with
  7.8 ps at FF and the count has no limit.
- Idle power: 0.450 mW against 0.381 mW in release 1.7's layout, of which the tree buffers
  take 0.301 mW. The free tree to the free-running registers has 16 buffers switching in idle
  against 12 (115.7 against 91.4 uW). Not diagnosed; the share is 6.9% against a limit of 15%.
- The enable gates' own clock pins in the channel are fed from leaves at the foot of the
  band, with up to 79 ps of slew at TT by the flow's extraction (the sign-off holds register
  clock pins). The rule that moves a leaf into its loads' group takes only buffers whose loads
  are all register or gate clock pins, and those leaves also drive tree buffers. Applying the
  rule again until no buffer joined, so that such buffers follow the gates, moved 178 buffers
  against 119, made ``clk``'s mean arrival 366.9 ps at SS against 339.6 ps, and the ECO stage
  stopped on an input-stage port register 41.5 ps before the mean (run w256-cts-3, not
  committed); the rule stays as it is.
- The pending file is empty: every item of every level is closed.
