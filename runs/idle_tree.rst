Clock-tree buffers that switch in idle, releases 1.2 and 1.1 (run idle-trace-1)
===============================================================================

Release 1.2 has 46 tree buffers switching in the idle run against 40 in release 1.1, and its
idle share rose from 5.9% to 6.7%. The release notes took the tone gate, which now takes its
clock six buffers down the free tree, as the likely source without tracing it. This run traces
every buffer and inverter that toggles in idle on both layouts.

What was run
------------

- Release 1.2 layout: ``make gds`` at e438dca (GDS f927a65e..., byte-equal to release 1.2),
  then ``signoff run signoff/purslane_snr.toml --only parasitics --out build/signoff_par``
  (parasitics PASS, 3 of 3 items, 178 s) for the typical corner's SPEF.
- ``scripts/power_compare.py`` at 1.125 GHz (``constraints/func.sdc``, 0.889 ns, sign-off's
  TT parasitics): workload 5.7572 mW, idle 0.3876 mW, 6.7%, the figures of run signoff-12.
- ``make idle-tree POWER_WORK=build/power/final_1125`` (``scripts/idle_tree.py``, commits
  4e20a51 and 1268748): both trees traced from ``clk`` and ``axil_clk`` through buffers,
  inverters and clock gates in the final netlist, each cell's output toggles read from the idle
  run's SAIF, its place from the final DEF and its idle power from the power run. The traced
  buffers equal the timer's clock cells of the run (the listing fails otherwise).
  ``make check-idle-tree-faults`` shows the listing failing on a missing activity file, on a
  line that is no SAIF and on activity without the root buffer's output.
- Release 1.1 layout: ``make gds`` at 3aaa2ef in a second clone (GDS d2e0f67e..., byte-equal to
  release 1.1), its final netlist simulated by the same comparison without parasitics (its power
  figures are estimates and are not compared; only the activity is used), then the listing:
  40 of 422 tree buffers switch in idle, the traced trees equal to the timer's clock cells.
- The release 1.2 flow with the tone gate back among the coarse gates by the ``clk`` pin (the
  floorplan part of e3109f0 undone in a scratch clone, not committed), built to GDS. Its count
  is of the tree cells that no gate stops, which on both release layouts are exactly the cells
  that switch in idle; its bench was not simulated.

Counts by branch
----------------

Buffers switching in idle, by branch. Idle power is that of the buffers in the release 1.2
power run; the share is of the idle standard-cell power (0.3876 mW).

===================================================================  ===  ===  ======  =====
branch of the buffer (what lies below it)                            1.2  1.1  1.2 uW  share
===================================================================  ===  ===  ======  =====
``clk`` root: coarse gates, tone gate and free-running registers       1    1    20.0   5.2%
``clk`` to the coarse gates by the pin                                 5    6    33.5   8.6%
``clk`` to the coarse gates and the tone gate                          0    2
``clk`` to the coarse gates, tone gate and free-running registers      0    1
``clk`` trunk to the tone gate and free-running registers              4    0    30.9   8.0%
``clk`` to the tone gate alone                                         1    0     5.0   1.3%
``clk`` to free-running registers alone                               17   13   105.9  27.3%
``axil_clk`` free tree (4 balance buffers at the port)                18   17    72.8  18.8%
any buffer behind a coarse gate, an SRAM gate copy or the tone gate    0    0
all                                                                   46   40   268.1  69.2%
===================================================================  ===  ===  ======  =====

The 1.1 column's rows with ``clk`` to the coarse gates add up to 10 buffers, of which 4 also
lead to the tone gate, then standing with the other gates by the pin.

What they are
-------------

The free-running registers on ``clk`` are 30 flip-flops that no gate stops: each bank pair's
``busy`` (8) and ``init_active`` (4), each line's ``load_previous`` (4), the report engine's
``waiting`` (4), the symbol tracker's ``drain_count`` (3), the read port's ``flight_valid`` (3)
and ``rpt_rd_data_valid``, the reset synchroniser (2) and ``tone_valid_q``. They lie from
x = 31 to 166 um at y = 42 to 64 um, and the tree clocks them at level 9, with the registers
behind the gates (latency 318 to 331 ps at the tree stage). On ``axil_clk`` the free tree
clocks 42 registers of the AXI4-Lite slave (``axil_rdata``, the handshake), the
``cfg_sync_load`` flags and the reset synchroniser, behind four ``axil_clk_delay`` buffers
that balance it to ``clk``.

The 28 ``clk`` buffers of release 1.2 (level from the port, place in um, fanout)::

    clkbuf_0_clk        BUFx16f 1  103.950  9.180  5  root
    clkbuf_leaf_0_clk   BUFx16f 2  104.706  3.510  4  coarse gates
    clkbuf_2_1__f_clk   BUFx4   3  107.298  2.970  1  coarse gates
    clkbuf_leaf_1_clk   BUFx16f 3  104.382  2.430  1  coarse gates
    clkbuf_leaf_2_clk   BUFx8   3  104.652  3.240  3  coarse gates
    clkbuf_leaf_3_clk   BUFx4   4  107.676  2.970  1  coarse gates
    clkbuf_1_0_0_clk    BUFx6f  2   54.594 41.040  1  trunk to the tone gate and free registers
    clkbuf_2_0_0_clk    BUFx12f 3   53.514 41.850  1  trunk to the tone gate and free registers
    clkbuf_3_0_0_clk    BUFx6f  4   36.882 56.160  1  trunk to the tone gate and free registers
    clkbuf_4_0__f_clk   BUFx12f 5   39.150 56.430  2  trunk to the tone gate and free registers
    clkbuf_leaf_4_clk   BUFx8   6    5.292 59.940  1  tone gate alone
    clkbuf_5_0_0_clk    BUFx12f 6   59.778 52.380  4  free registers
    clkbuf_6_0_0_clk    BUFx4   7    5.454 59.670  1  free registers (line 0's bank pair)
    clkbuf_7_0__f_clk   BUFx4   8    6.156 59.940  1  free registers (line 0's bank pair)
    clkbuf_6_1_0_clk, clkbuf_6_2_0_clk, clkbuf_6_3_0_clk (level 7), clkbuf_7_1__f_clk to
    clkbuf_7_4__f_clk (level 8), clkbuf_leaf_5_clk to clkbuf_leaf_11_clk (level 9, 1 to 8
    registers each): free registers, from x = 31 to 162 um

``make idle-tree`` writes the whole listing, with each buffer's net, toggles and what it clocks.

Release 1.2 against release 1.1
-------------------------------

Cell names are drawn anew by each build, so the two trees are compared by branch:

- To the coarse gates by the pin: 6 buffers with the root against 10 (4 fewer). In 1.1 the
  tone gate stood there and shared two of them with the report read port's gate.
- To the tone gate: one buffer of its own, ``clkbuf_leaf_4_clk`` beside it at the west pins
  (5.0 uW, 1.3% of idle), and a trunk of four from the die's centre to the west that it shares
  with the free-running registers (4 more).
- To the free-running registers alone: 17 against 13 (4 more). In 1.1 their delay stood as a
  chain of four buffers by the ``clk`` pin, then one buffer at the centre fanned out to three
  and to five leaves. In 1.2 the delay is the shared trunk, and the registers are reached
  through four buffers at level 7, five at level 8 and seven leaves; two of them
  (``clkbuf_6_0_0_clk``, ``clkbuf_7_0__f_clk``) stand by the tone gate at x = 5 to 6 um on the
  way to line 0's bank pair at x = 31 um.
- ``axil_clk``: 18 against 17 (1 more), a second branch at level 7 to the slave's handshake
  registers by the port.

Conclusion
----------

The tone gate's position is not the cause of the six. With it back among the coarse gates by
the ``clk`` pin, and everything else as in release 1.2, the same flow gave 51 ungated buffers
(33 on ``clk``, 18 on ``axil_clk``), not 40, and ``tone_valid`` to the gate's enable fell to
+15.3 ps at 800 ps at the tree stage (+111.7 ps by the west pins). In release 1.2 the gate costs
one buffer of its own. The rise comes from the way the tree builder reaches the 30
free-running registers spread along the middle of the block and delays them to the latency of
the gated branches: 21 buffers lead to them in 1.2 (17 alone and the trunk of 4), against 14 in
1.1; these take 35% of the idle standard-cell power. One more buffer is on ``axil_clk``.

The count moves by several buffers between builds of the same netlist and flow. At the tree
stage of the release 1.2 placement (``flow/cts.tcl`` in a scratch clone, not committed;
``tone_valid`` slack at 800 ps at the tree stage):

=====================================  =======  ==============
``clock_tree_synthesis`` with          ungated  ``tone_valid``
=====================================  =======  ==============
the release's options                       46       +111.7 ps
``-distance_between_buffers 150``           46       +111.7 ps
``-distance_between_buffers 100``           42       +102.9 ps
``-distance_between_buffers 70``            47       +105.6 ps
``-sink_clustering_max_diameter 100``       56       +101.6 ps
=====================================  =======  ==============

None of these lowers the count on its own terms: the one that fell (42) sits between two that
did not, and it cost the tone path 8.8 ps; the free-running registers kept 17 buffers in each.

Proposed fix
------------

Since the cause is not the tone gate's position, no tone-gate fix is made for the derivative,
and none is listed for the four-line block's next layout:

- ``flow/floorplan.tcl``, CLOCK GATES: unchanged. The tone gate stays by the west pins, where
  ``tone_valid`` keeps +111.7 ps at 800 ps at the tree stage; by the ``clk`` pin it keeps
  +15.3 ps and saves no idle buffer in this flow.
- ``flow/cts.tcl``: unchanged. The tree above the coarse gates by the pin is 6 buffers in
  release 1.2, the fewest of the layouts traced here (10 in 1.1, 15 with the gate by the
  pin), as DR-21 of the design review asks. No ``clock_tree_synthesis`` option tried lowers
  the free-running registers' 17 buffers.
- For the derivative: ``make power POWER_DESIGN=design_l2.json`` with its final netlist, DEF
  and sign-off TT parasitics, then ``make idle-tree`` on the same work folder, counts its
  buffers by branch. On this flow its ungated count is set by its free-running registers (in
  the four-line RTL, 30 at four lines, of which the bank pairs' 12, ``load_previous`` 4 and
  ``waiting`` 4 scale with the line count) and by its ``axil_clk`` tree; no figure is
  predicted here, since the four-line block alone gave 40 to 56 across the layouts above.
- What would lower the idle floor is fewer registers on the free clock, or a tree for them
  that is not delayed to the gated branches' latency; the first is an RTL change and the
  second changes hold and setup between these registers and the gated ones. Neither was tried.

Not run
-------

The release 1.1 layout's sign-off parasitics were not extracted, so its idle power figure is
release 1.1's own (5.9%), not remeasured. The layout with the tone gate by the pin was built to
GDS but neither simulated nor signed off, and the option trials stopped at the tree stage;
their counts are of the tree cells that no gate stops.
