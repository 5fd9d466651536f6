Release 1.1 (run signoff-11)
============================

Release 1.1 keeps the RTL of release 1.0, frozen at a44a946, and changes the layout in
three ways:

- The SRAM clock lead is set at the fast corner, where the macros' input hold is checked,
  and each macro's last clock buffer stays next to its clock pin. The hold buffers fall from
  2,440 to 561, and from 1,976 to 34 at the SRAM pins (``runs/sram_lead.rst``, DR-11 in
  ``doc/design_review.rst``).
- The block carries 99 groups of spare cells, and ``flow/eco_metal.tcl`` is a metal-only ECO
  stage on the routed database. A drill on a copy of the release layout passed its own
  sign-off with ``frozen`` (``runs/spare_cells.rst``, ``runs/eco_drill.rst``).
- The abstract, the three timing models and the SDC of the release layout are kept in
  ``views/``, and every whole sign-off holds them equal to the rebuilt ones (``rebuilt``).

Release 1.1 is commit 3aaa2ef on main. ``make signoff`` was run in a clean checkout of that
commit, with an empty ``build/``. It rebuilt the design from the RTL to GDS, built the
hand-off views, ran the whole sign-off with the release bars and then the project's own
checks, and ended with exit status 0 after 1,289 s. The checkout was left unchanged.

The sign-off ended in **SIGNOFF PASS** with the release bars: 30 checks passed, ``rebuilt``
(5 of 5 kept views equal to the rebuilt ones) and ``record`` (20 of 20 figures against
``runs/signoff.csv``, written by signoff-10) among them; not applicable were frozen,
antenna, levels and faults. Every project check passed: the clock report, utilisation, SLVT
share, idle power, scan flush of all eight chains, the bench in the four-state simulator
and the hold buffers by class. The final DEF, the kept views and the GDS, netlist and SPEF
files came out byte for byte equal to those of signoff-10. The excerpt is in
``signoff-11_excerpt.txt``.

CI (``.ci/run``) passed in 334 s on a fresh clone of 3aaa2ef with an empty HOME and a bare
system PATH.

Before and after
----------------

Release 1.0 is run signoff-7 (a clean checkout of 3c59f9e). Release 1.1 is run signoff-10
(``make signoff-record`` on commit 8135f34, whose build inputs are those of the release),
which the clean checkout of the release commit repeated. Standard-cell power is the
project's own comparison at TT on the netlist's workload and idle runs; leakage is the sum
over the standard cells in the sign-off power check's instance table (TT, workload).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0
     - Release 1.1
   * - Setup slack, func, SS / TT / FF
     - at least +20 ps at SS
     - +24.7 / +204.4 / +256.4 ps
     - +35.4 / +179.7 / +237.2 ps
   * - Setup slack, shift, SS
     - at least 0
     - +3,648 ps
     - +3,645 ps
   * - Hold slack, func and shift, FF / TT / SS
     - at least +6 ps at FF, repair margin 10 ps
     - +10.2 / +19.3 / +30.5 ps
     - +9.8 / +15.7 / +31.4 ps
   * - Hold buffers in all
     - at most 700
     - 2,440
     - 561
   * - Hold buffers: scan shift, between gated branches, SRAM pins, other
     - at most 200 at SRAM pins
     - 133, 152, 1,976, 179
     - 135, 214, 34, 178
   * - SRAM clock lead at SS / FF, mean over the launching flip-flops
     - hold at FF covered
     - 61 to 92 / 19 to 36 ps
     - 53 to 75 / 35 to 49 ps
   * - Setup into / out of the macro pins, SS
     - at least 0
     - +104 / +448 ps
     - +223 / +446 ps
   * - Placed cells
     - ceiling 100,000
     - 33,251
     - 32,263 (990 spare cells)
   * - Standard-cell area
     - none
     - 5,240 um2
     - 5,180 um2 (104 um2 of spares)
   * - Standard-cell leakage, TT
     - none
     - 0.0214 mW
     - 0.0217 mW
   * - Standard-cell power on the workload / in idle, TT
     - idle at most 15% of load
     - 5.701 / 0.320 mW (5.6%)
     - 5.585 / 0.330 mW (5.9%)
   * - Total power on the workload, TT (SRAMs 29.2 mW, estimate)
     - none
     - 34.8 mW
     - 34.7 mW
   * - Clock latency, skew, port skew, clock-pin slew (sign-off)
     - own report for skew and insertion
     - 309, 34, 23, 37 ps
     - 311, 23, 15, 37 ps
   * - clk at SS / FF (own clock report)
     - none
     - 292 to 324 / 155 to 172 ps
     - 295 to 320 / 155 to 173 ps
   * - axil_clk at SS / FF
     - balanced to clk
     - 306 to 316 / 156 to 167 ps
     - 307 to 317 / 156 to 168 ps
   * - SLVT share
     - at most 32%
     - 4.2%
     - 4.4%
   * - Utilisation, start / placed
     - 53% start
     - 52.3% / 56.3%
     - 52.3% / 56.1%
   * - Die
     - at most 31,000 um2
     - 30,961 um2
     - 30,961 um2
   * - Wire length
     - none
     - 443 mm
     - 387 mm
   * - Static IR drop
     - at most 3%
     - 0.37%
     - 0.37%
   * - DRC, LVS, router violations
     - clean
     - 0 beyond a stock block's, pass, 0
     - 0 beyond a stock block's, pass, 0
   * - Drain, coverage, mutants
     - 8,192 cycles; 90%; 85% and 70%
     - 2,095 at most; 99.2% / 96.3%; 27 of 30, 18 of 20
     - 2,095 at most (``bench_max_drain_cycles``), 2,093 in the workload run
       (``bench_drain_cycles``); 99.2% / 96.3%; 27 of 30, 18 of 20

Hold buffers between gated branches rose from 152 to 214. The tree stage balances
``axil_clk`` against ``clk`` on placement estimates, and with the spare cells in, the routes
then sped the ``axil_clk`` tree up by 27 ps; the buffers that the tree stage put on paths
between the two clocks stayed after the route stage balanced them again (route-12,
route-13). Setup at TT and FF fell by 20 to 25 ps while SS gained 11 ps. The cause was not
traced.

Views
-----

``make views`` built every hand-off view, and their read-back passed. The kept views in
``views/`` (LEF, Liberty at SS, TT and FF, SDC) equal the rebuilt ones. The views that the
repository does not keep have these SHA-256 sums as ``make views`` writes them:

::

    d2e0f67e36b84d3e75c4c155da5fd19e77b8d730031ac6d08fbef4fe6209a4d4  purslane_snr.gds
    4d8f74dec309163596a648667769598bd2b58823562f6619d341731a41c150c9  purslane_snr.v
    cac5f202d828ed80023d16e724f2d4d343428a71200671a771e23043f5b73835  purslane_snr_SS.spef
    a0debd6eaf230b2c92b5151f5df0151b7fe0810a5417a51349d687f5ae290721  purslane_snr_FF.spef
    496ce2169546b89b413505e54c7426e9563aabd7b2bc5f4426024162cf1b0d6a  purslane_snr_TT.spef

The GDS is written the same way every time: the same database streamed twice, and the
layouts of signoff-10 and signoff-11, built apart, gave the same bytes. The SPEF files name the tool that wrote them in
their header, so their sums change with its version.

Not checked, or resting on estimates
------------------------------------

- Timing and power at the SRAMs rest on their typical-only views with a 10% derate.
- The DRC deck ran on 68 of the die's 336 windows, as the sign-off samples a die of this
  size. LVS traces metal to pins with the SRAMs as black boxes.
- The rtl check of run signoff-11 left 103 of 21,170 compare points to random cycles. The
  count varies with the machine's speed between runs.
- The chip-level hold margin rests on the sign-off command's notes and was not measured
  by a flat run.
- The ECO drill's sign-off ran frozen, equiv, routing, slack, electrical, drc and lvs only.
- Five mutant survivors stand as explained in ``doc/verification.rst``.
