Revision 2, the power recovery (runs rev2-synth-1 to rev2-own-1)
==================================================================

Revision 2 is revision 1's function laid out again in revision 0's die, with a clock gate for
each SRAM macro enabled by that macro's chip-enable pin register (``doc/plan.rst``, Revision
2). The figures below are at TT on the workload, from the sign-off's power report, unless a
row says otherwise. Revision 0's are from its own sign-off of each grade on its rebuilt
layout, byte-equal to release 1.2 (run rev0-power-1, ``signoff run --only power`` of
``purslane_snr.toml`` and ``purslane_snr_1250.toml``), which give signoff-17's 34.83 and
38.64 mW.

Layout
------

- Synthesis (rev2-synth-1, commit 25ab2ac): 29,214 cells and 4,214.5 um2 of cells at 800 ps,
  eight of them the macro gates (ICGx1, 0.262 um2 each); the floorplan starts at 52.5%, as
  derived in the plan.
- Tree, first try (rev2-cts-1, work before 42e2248): the macro gates stayed on the tree while
  it was built. The tree builder took their clock pins for sinks and hung them on a deep leaf
  (``clknet_leaf_10_clk``), about 150 ps below the bank gates' net. Climbing the free tree a
  level at a time, line 0's gates reached ``clknet_0_clk`` after the tuning's eight steps with
  hold into the macro pins at -0.8 ps at FF, short of the 10 ps repair margin::

      sram clock: g_line\[0\].u_bank_pair.u_cg_macro_a.u_icg on clknet_leaf_10_clk, hold -156.8 ps at fast
      ...
      sram clock: g_line\[0\].u_bank_pair.u_cg_macro_a.u_icg on clknet_0_clk, hold -0.8 ps at fast

- Tree (rev2-cts-2, commit 42e2248): the tree stage takes the macro gates off the tree with
  the macro pins and hangs each on its bank gate's clock net once the tree stands, where
  revision 0's copies started. Every gate then reached the margin within four steps, as
  revision 0's copies do, and the macros' clock arrives 22 to 68 ps ahead of the bank
  controller at SS.
- Route and final (rev2-route-1): setup +14.5 ps and, after the ECO stage, hold +10.4 ps on
  the flow's extraction at 800 ps, no overflow, no router violation, 376 mm of wire. A second build from synthesis
  gave the same GDS and netlist byte for byte, and so did the clean checkout of rev2-record-1.

Sign-off
--------

``signoff run --record`` of both configurations on a clean checkout of 42e2248 (rev2-record-1,
68 and 69 minutes side by side at four cores each): SIGNOFF PASS, 29 checks each, not
applicable frozen, antenna, levels, faults and record (the first record). The rtl check notes
218 of 21,162 compare points resting on 20,000 random cycles, as at the other levels
(``runs/release-1.6.rst``). The own checks of each grade ran on the same layout with the
sign-off's typical-corner parasitics (rev2-own-1).

.. list-table:: Revision 2 against revision 0 (signoff-12, signoff-17 and their own checks)
   :header-rows: 1

   * - Figure
     - Revision 0
     - Revision 2
   * - Cells, synthesised and placed
     - 29,232 and 32,928
     - 29,214 and 33,039
   * - Cell area, utilisation at the start and placed
     - 5,234 um2, 52.5% and 56.3%
     - 5,256 um2, 52.5% and 56.4%
   * - Setup at SS, 889 and 800 ps
     - +106.7 and +17.7 ps
     - +108.7 and +19.7 ps
   * - Hold at FF, both modes
     - +9.9 ps
     - +9.3 ps
   * - Macro gate enables, slack at SS, 889 and 800 ps
     - (no such path)
     - +220 to +341 and +131 to +252 ps; 208 to 265 ps from the pin register's clock pin
       against a budget of 439 and 350 ps
   * - SRAM clock lead, mean over the launching flip-flops, SS and FF
     - 53 to 78 and 32 to 50 ps
     - 52 to 110 and 32 to 69 ps
   * - Hold buffers: scan shift, between gated branches, SRAM pins, other
     - 381: 108, 99, 0, 174
     - 444: 101, 178, 0, 165
   * - Own workload power (``power_mw`` less the counted SRAMs), 1.125 and 1.25 GHz
     - 10.83 and 11.92 mW
     - 7.28 and 7.97 mW (-32.8% and -33.1%; at most 8.12 and 8.94 mW)
   * - ``power_mw``
     - 34.83 and 38.64 mW
     - 31.28 and 34.69 mW (at most 32.12 and 35.66 mW)
   * - Standard cells on the workload, own comparison
     - 5.757 and 6.394 mW
     - 5.635 and 6.259 mW
   * - Standard cells in idle, own comparison, and share
     - 0.388 and 0.426 mW, 6.7%
     - 0.356 and 0.392 mW, 6.3%
   * - Tree buffers switching in idle (clk, axil_clk)
     - 46 (28, 18), 268 uW
     - 47 (24, 23), 246 uW
   * - Static IR drop
     - 0.38% and 0.42%
     - 0.35% and 0.39%
   * - Report drain, most cycles
     - 2,095
     - 2,095
   * - Wire length
     - 379 mm
     - 376 mm
   * - clk insertion at SS, earliest to latest
     - 305 to 329 ps
     - 326 to 353 ps

Breakdown by class
------------------

``scripts/power_breakdown.py`` classes each instance of the sign-off's ``power/instances.tsv``
by its cell and by the clock network that it traces in the final netlist, and fails unless the
instances add up to ``power_mw`` less the counted SRAM power. Tree buffers are the tree
builder's; the other clock cells are those that the flow puts on clock paths itself, the SRAM
clock strings and the ``axil_clk`` delay buffers (rev2-power-1).

.. list-table:: mW at TT on the workload
   :header-rows: 1

   * - Class
     - Rev. 0, 1.125 GHz
     - Rev. 2, 1.125 GHz
     - Rev. 0, 1.25 GHz
     - Rev. 2, 1.25 GHz
   * - SRAM internal (estimate)
     - 4.184
     - 0.764
     - 4.649
     - 0.849
   * - SRAM leakage (estimate)
     - 1.031
     - 1.031
     - 1.031
     - 1.031
   * - SRAM switching (estimate)
     - 0.025
     - 0.001
     - 0.028
     - 0.001
   * - Tree buffers
     - 1.856
     - 1.781
     - 2.062
     - 1.979
   * - Clock gates
     - 0.419
     - 0.419
     - 0.465
     - 0.466
   * - Other clock cells
     - 0.048
     - 0.017
     - 0.053
     - 0.019
   * - Flip-flops
     - 2.383
     - 2.412
     - 2.647
     - 2.680
   * - Logic
     - 0.888
     - 0.854
     - 0.984
     - 0.946
   * - Total, the design's own
     - 10.833
     - 7.279
     - 11.919
     - 7.971

Of the 3.554 mW cut at 1.125 GHz, 3.444 mW is the SRAMs' share, which rests on the macro's
typical-only view: it charges 1.345 pJ to every clock edge, so it falls with the edges. The
macros now see one edge per access: each of line 0's macros takes 3,330 edges in 3,330
chip-enable cycles of the workload run, initialisation included (rev2-bench-1). The standard cells cut 0.110 mW
(0.121 mW at 1.25 GHz): the strings' buffers now switch only with their macro's accesses
(other clock cells, -0.031 mW), and the tree and logic are slightly smaller. Flip-flops rose
by 0.029 mW, most of it in the symbol tracker (+0.032 mW), whose placement moved.

.. list-table:: By unit, mW at TT on the workload, 1.125 GHz (1.25 GHz in brackets)
   :header-rows: 1

   * - Unit, with its gated branches
     - Revision 0
     - Revision 2
   * - Bank pairs with their macros
     - 5.877 (6.416)
     - 2.414 (2.567)
   * - Report engine
     - 2.019 (2.241)
     - 2.043 (2.269)
   * - Input stage, accumulator and merge
     - 2.039 (2.265)
     - 1.911 (2.123)
   * - Clock tree ahead of the gates
     - 0.282 (0.314)
     - 0.261 (0.290)
   * - Tone input
     - 0.159 (0.177)
     - 0.168 (0.186)
   * - Top level (port, hold and spare cells)
     - 0.158 (0.175)
     - 0.150 (0.166)
   * - Symbol tracker
     - 0.087 (0.097)
     - 0.119 (0.132)
   * - Line control
     - 0.110 (0.122)
     - 0.107 (0.119)
   * - Report read port
     - 0.068 (0.076)
     - 0.073 (0.081)
   * - Configuration registers
     - 0.029 (0.032)
     - 0.029 (0.032)
   * - Reset synchronisers
     - 0.005 (0.005)
     - 0.005 (0.005)

No further measure was taken. The report engine is the largest unit left, 2.04 mW, and its
data registers are already behind synthesis's gates; its stage valids were not gated, since
that keeps a stale valid (review DR-33). The bank pairs' remaining 2.41 mW is 1.03 mW of SRAM
leakage, 0.76 mW of SRAM clock and 0.62 mW of their controllers, of which the write-data pin
registers run three cycles per access; a narrower enable for them would save part of the
controllers' share, too little to justify a change of the RTL in this revision.

Idle and the tree
-----------------

In idle no macro edge is seen in the measured interval (18,153 cycles at 1.125 GHz,
rev2-bench-1), and no buffer behind a macro gate switches: every gated branch stands still,
the eight macro gates' strings among them. The idle standard-cell power is 0.356 mW against
revision 0's 0.388 mW. The two layouts' trees have no buffer in common, so the check holds
each buffer to the branch that it serves: no branch may switch in idle whose buffers all stand
still in revision 0's idle run (``scripts/idle_tree.py --baseline``). It passes at both grades,
and it prints the counts of every switching branch against revision 0's::

    idle_tree: 23 buffers switch in idle in the branch axil_clk free tree, against 18 in build/power/final_1125/idle_tree.txt
    idle_tree: 13 buffers switch in idle in the branch clk free tree to free-running registers, against 17 in build/power/final_1125/idle_tree.txt
    idle_tree: 6 buffers switch in idle in the branch clk free tree to the coarse gates, against 5 in build/power/final_1125/idle_tree.txt
    idle_tree: 47 buffers switch in idle against 46 in build/power/final_1125/idle_tree.txt, and 0 branches switch that stand still there: PASS

The counts moved on the free trees, which switch in idle in both layouts: 47 buffers against
46, with 246 against 268 uW. The ``clk`` free tree has 24 against 28, and the ``axil_clk``
free tree 23 against 18. The cause is the tree builder on a different placement, not the
macro gates, whose clock pins join the free tree only after it is built. The ``clk`` tree's
insertion came out 24 ps longer at SS (339 against 315 ps on average), so the balance of
``axil_clk`` took a fifth delay buffer on the global routes, where it stood 20.2 ps ahead, and
the builder gave ``axil_clk``'s 374 registers 18 buffers against 14. We left this as it is,
since the idle power is below revision 0's; a first version of the check, which held each
branch's count to revision 0's, failed on the two branches above.

Checks seen to fail
-------------------

``make LEVEL=purslane_snr_rev2 check-power-targets-faults GRADE=rev2_1125`` ran each check of
the power targets on a bad input made from revision 2's runs, and each failed: the breakdown at
the other grade's counted SRAM power no longer closes to the total, the breakdown with a bound
of 5 mW, the idle listing against a copy of itself in which its first switching branch stands
still, and the comparison with a bound of 1 mW on the standard cells' workload power.

What went unchecked
-------------------

- The SRAM share of the cut rests on the macro's typical-only view, which has no enable term
  in its clock energy; it is an estimate.
- The activity comes from zero-delay simulation, so glitch power is left out, as at every
  level.
- Power at SS and FF was not measured; the sign-off measures it at TT.
