Spare cells in the layout (run spare-1)
=======================================

Placement now puts 99 groups of spare cells on a 13.4 um grid over the rows, after the scan
chains are stitched, and fixes them before legalisation (``flow/spare_cells.tcl``). The
pitch follows from a budget of 2% of the cell area at placement. No point of the rows was
farther than 18 um from a group, so the grid alone served. The flow prints::

    spare: 99 groups, 99 on a 13.4 um grid and 0 where the grid left a gap
    spare: 99 groups, 103.9 um2, 1.93% of 5375 um2 of cells
    spare: worst distance from a logic cell to its nearest group 12.0 um (g_line\[3\].u_bank_pair._1458_)

The first sign-off run on this layout failed structure, equiv, rtl, crossings and gatesim
before they judged anything. Each tie cell and its net had the same name, and the netlist
reader refused it::

    ERROR: Cannot add cell `\spare_0_tie_0' because a signal with the same name was already created

The tie cells are now ``spare_<group>_tielo_<n>`` and their nets ``spare_<group>_tie_<n>``.
Three runs with ``--only`` covered 21 checks, and all passed (antenna is not applicable on
the kit). Slack, electrical, constrained, clocks and placement passed in the first run, on
the layout before the renaming, which differs from the final one only in those names. Lock,
design, bench, coverage, mutants, size, frozen, rebuilt, levels, goals, faults and record
were not run. No check flagged the tied inputs or the open outputs, so the
configuration lists no spare cell. The project's own checks pass: the floorplan check
(99 of 99 spare flops in no chain), ``make check-faults`` with a new doctored layout that
splices a spare flop into chain 5, the scan flush of the final netlist on all eight
chains, SLVT (4.3%), utilisation, the clock report and the hold buffer report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without spares (HEAD before this change)
     - spare-1
   * - Setup slack, final stage, SS
     - 19.4 ps
     - 21.2 ps
   * - Setup slack, sign-off, func SS
     - 24.7 ps (signoff-8)
     - 30.8 ps
   * - Hold slack, sign-off, FF
     - 10.2 ps (signoff-8)
     - 7.7 ps (goal at least 6 ps)
   * - Hold buffers
     - 2,440
     - 2,699
   * - Mean clock arrival at SS, ``clk`` and ``axil_clk``
     - 303.7 and 308.1 ps
     - 300.6 and 276.8 ps
   * - Cell area (sign-off)
     - 5,240 um2
     - 5,375 um2
   * - Wire length
     - 442,583 um (router)
     - 437,053 um (sign-off)

The worst hold path at FF runs from ``rpt_tready`` to ``u_report_engine.u_stream.popped``,
as before. The flow's final stage still reads 10.1 ps there, and sign-off reads 2.4 ps less,
as the flow's margin expects. The tree's balance loop now stops with ``axil_clk`` 8 ps
ahead of ``clk`` at placement estimates, where it stopped 15 ps behind before. After
routing that gap is 24 ps. The 259 more hold buffers (172 on SRAM pins, 81 between gated
branches) come with that tree and were not traced further. The idle power
comparison and ``make signoff`` were not run on this layout.
