The 1.25 GHz speed grade (runs grade-1, route-14 to route-16)
=============================================================

The 1.25 GHz grade closes the block at 800 ps on release 1.1's outline and pins. Its limits
are the specification's for the grade: ``clk`` at 800 ps and ``axil_clk`` at 1,600 ps in
``func``, the external delays unchanged in time (tone bus 355 ps, report stream 445 ps,
AXI4-Lite 800 ps), 3.34 mW per SRAM for IR drop, and every other limit as at 1.125 GHz.
``constraints/func_1250.sdc`` differs from ``constraints/func.sdc`` only in the period, the
bounds on the two reset inputs and the scan ports of the AXI4-Lite chain.

Release 1.1 at 800 ps (run grade-1)
-----------------------------------

Release 1.1's routed database (run signoff-11, commit 3aaa2ef) was timed against the
grade's constraints on sign-off's slow-corner parasitics (``scripts/grade_paths.tcl``, the
same report that every stage now writes as ``reports/paths.txt``)::

    failing setup endpoints at SS: 265, total -5115.3 ps

    unit                                                             endpoints    worst
    u_report_engine.u_log2                                                  16    -53.6
    u_report_engine.u_formatter                                             18    -53.5
    u_input_stage                                                           16    -48.3
    u_report_engine.u_divider.g_stage[*].g_carry                           147    -40.7
    u_report_engine.u_channel_power                                         59    -40.7
    u_report_engine.u_fifo                                                   2    -17.9
    u_report_engine.u_divider.g_stage[*]                                     3    -16.8
    g_line[*].u_line_control                                                 1     -8.6
    u_merge_writeback                                                        1     -3.1
    u_report_engine                                                          2     -2.3

    named path                        slack  start -> end
    accumulator loop                   59.1  u_group_accumulator.sum[17] -> u_group_accumulator.sum[36]
    tone_valid to the tone gate        26.1  tone_valid -> u_tone_input.u_cg_tone.u_icg/ENA
    rpt_tready                        -17.9  rpt_tready -> u_report_engine.u_fifo.read_pointer[4]
    report stream outputs              75.8  u_report_engine.u_stream.rpt_tvalid -> rpt_tvalid
    AXI4-Lite inputs                  181.0  axil_araddr[3] -> u_config_regs.u_slave.axil_rdata[5]
    AXI4-Lite outputs                 368.0  u_axil_rst_sync.stage_second -> axil_arready
    into the SRAM pins                151.5  g_line[1].u_bank_pair.wdata_pin[116] -> ...u_bank_b.u_macro/wd_in[116]
    out of the SRAM pins              356.4  ...u_bank_a.u_macro/rd_out[46] -> g_line[2].u_bank_pair.read_data[46]
    clock gate enables                  2.1  u_symbol_tracker.group_read_line[1] -> g_line[3]...u_icg_sram/ENA

The accumulator loop has 59 ps in hand at 800 ps, so it stays a one-adder loop and needs no
carry-save redesign. The failures are the report engine's arithmetic, the input stage's
squarers and the ``rpt_tready`` port path, all of them mapped by synthesis for 889 ps.

Synthesis at 800 ps (run route-14)
----------------------------------

The layout flow was run again from synthesis with the grade's constraints and the core fixed
at release 1.1's 200.448 x 146.88 um, the RTL unchanged. Synthesis maps for the period that
it is given, and at 800 ps it gave 29,240 cells and 4,209 um2 of cells (28,670 and 4,151 at
889 ps), a starting utilisation of 52.5%. The tree stage, timed with the clock arrivals that
its tree gives and with scan flip-flops, clock gates, OCV and uncertainty in, had no failing
endpoint::

    worst slack max 13.7
    failing setup endpoints at SS: 0, total 0.0 ps
    accumulator loop                  112.2
    tone_valid to the tone gate        15.3
    rpt_tready                         13.7  rpt_tready -> u_report_engine.u_stream.popped

No report asked for an RTL change, so the RTL stayed as frozen at a44a946: the divider, the
channel power multiplier, the log unit, the formatter and the squarers were not cut. Sign-off
of route-14 (slack, electrical) at 1.25 GHz read +32.4 ps of setup and +4.5 ps of hold at FF,
from ``tone_dec_i[6]`` to ``u_tone_input.tone_dec_i_q[6]``, under the hold goal of 6 ps,
while the flow's last report read +9.5 ps.

Hold after the second clock balance (run route-15)
--------------------------------------------------

Two causes were read from route-14 and from release 1.1's records.

- The port budgets count from the register nearest the mean clock arrival, and the
  constraints choose that register when they are read. The ECO and final stages read them
  before any wire was loaded, so their register differed from sign-off's, and a tone input's
  hold read 5 ps better in the flow than at sign-off. The route, ECO and final stages now
  read the constraints again once the wires are estimated or extracted.
- The tree stage repaired hold on placement estimates, before the route stage balanced
  ``axil_clk`` against ``clk`` again on the global routes. In release 1.1 (route-12) that
  balance added a delay buffer to ``axil_clk`` and left the buffers placed for the old
  balance in the layout: hold buffers between gated branches rose from 152 to 214. The same
  stage reached the SRAM gate copies' hold at +2.2 ps on estimates (line 0) and placed
  buffers at those macros' pins, while the global routes gave them +31.7 ps. Functional hold
  is now repaired first on the global routes, after both balances and the SRAM lead's second
  tuning.

The tree stage now leaves hold unrepaired (-51.7 ps at FF on estimates), and the route stage
placed 83 hold buffers where the tree stage had placed 422.

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS, 1.25 GHz sign-off
     - hold at FF, sign-off
     - hold buffers (scan, between branches, SRAM pins, other)
   * - route-14 (before)
     - +32.4 ps
     - +4.5 ps
     - 451 (126, 145, 0, 180)
   * - route-15 (after)
     - +23.9 ps
     - +9.7 ps
     - 471 (127, 101, 0, 243)

The class "other" grew by 63, all of them from input ports, since their budgets now count
from the same register as sign-off's. Setup moved to the ``rpt_tready`` path
(``rpt_tready`` to ``u_report_engine.u_stream.popped``, +23.9 ps).

The tone gate by the west pins (run route-16)
---------------------------------------------

``tone_valid`` drives the tone gate's enable straight from the port, so the first tone after
a gap is captured, and the gate stood with the other coarse gates by the south ``clk`` pin,
clocked at about 42 ps. The floorplan now stands it by the west pins at ``tone_valid``'s
height, next to the tone registers, and the tree clocks it late, after the wire across the
block.

.. list-table::
   :header-rows: 1

   * - run
     - tone_valid to the tone gate, tree stage
     - the same, final
     - worst setup, tree stage
   * - route-15 (before)
     - +15.3 ps
     - +51.1 ps
     - +13.7 ps (``rpt_tready``)
   * - route-16 (after)
     - +111.7 ps
     - +120.5 ps
     - +14.8 ps (an SRAM gate copy's enable)

Sign-off of route-16 at 1.25 GHz (slack, electrical, clocks) passed with +17.7 ps of setup,
from ``u_report_engine.u_log2.out_log[4]`` to ``u_report_engine.u_formatter.scale_low[23]``,
and +9.9 ps of hold at FF. At TT and FF the worst setup path is ``rpt_tready`` to
``u_report_engine.u_fifo.read_pointer``, whose 445 ps outside the block does not scale with
the corner.

Two traces left open in release 1.1
------------------------------------

Setup at TT and FF fell by 20 to 25 ps from release 1.0 to 1.1 while SS gained 11 ps. In
signoff-11 the worst setup path at TT (+179.7 ps) and at FF (+237.2 ps) is ``rpt_tready``
to ``u_report_engine.u_fifo.read_pointer[4]``, and at SS it is the log unit (+35.4 ps). The
port's 445 ps outside the block is the same at every corner, so at TT and FF that path has
the least slack, and it follows the port's wire and its register's clock arrival against
the mean, not the logic that sets SS. Route-16 shows the same at 1.25 GHz: ``rpt_tready`` to
``read_pointer`` at TT (+120.2 ps) and FF (+168.9 ps), the log unit to the formatter at SS.

The 34 SRAM-pin hold buffers of release 1.1 (its final database timed with
``constraints/func.sdc``, each buffer by its shortest path) served the macros of lines 0
and 3 only::

      4 g_line[0].u_bank_pair.u_bank_a.u_macro/addr_in
      2 g_line[0].u_bank_pair.u_bank_a.u_macro/wd_in
     18 g_line[0].u_bank_pair.u_bank_b.u_macro/wd_in
      6 g_line[3].u_bank_pair.u_bank_a.u_macro/wd_in
      4 g_line[3].u_bank_pair.u_bank_b.u_macro/wd_in

Those two lines' gate copies had climbed to the clock port at the tree stage and stopped
there with +2.2 and +9.0 ps of hold into their pins on placement estimates, under the
10 ps repair margin, so the tree stage's repair buffered the pins. On the global routes the
same copies read +31.7 and +38.1 ps, and the buffers were no longer needed. With hold
repaired first on the global routes (route-15), no hold buffer stands at a macro pin.

Sign-off of the release layout (run signoff-12)
-----------------------------------------------

``make signoff-record`` on the layout of route-16 passed at both grades on the third
attempt. The first (commit c5a11a4) listed the scan shift mode first, through the shared
settings, so the crossing check took shift as the main mode and asked for an entry between
the two test clocks; it was stopped, and each configuration now lists its functional mode
first (commit b4b0c13). The second passed at 1.125 GHz, and at 1.25 GHz its power check
found the workload run at 889 ps, the first clock's period in the design file, against the
grade's 800 ps, which left the IR check without a power figure::

    FAIL  power        3 of 4 items passed, 484 s
            fail period/clk: the workload test=workload runs clk at 0.889 ns, and the mode func signs it off at 0.8 ns
    ERROR ir           0 of 1 items passed, 484 s

The grade now has its own design file, ``design_1250.json``, with ``clk`` at 800 ps and
``axil_clk`` at 1,600 ps, so that the bench and the workload run at the grade's periods
(commit 684cf02), and the third attempt passed at 1.25 GHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - 1.25 GHz
   * - Setup at SS, func
     - +106.7 ps
     - +17.7 ps
   * - Setup at TT and FF, func
     - +209.2 and +257.9 ps
     - +120.2 and +168.9 ps
   * - Hold at FF, func and shift
     - +9.9 ps
     - +9.9 ps
   * - Power on the workload (sign-off)
     - 34.8 mW
     - 38.6 mW
   * - Static IR drop
     - 0.38%
     - 0.42%
   * - Idle against full load, standard cells (own check)
     - 6.7% (0.388 / 5.757 mW)
     - 6.7% (0.426 / 6.394 mW)
   * - Hold buffers (scan, between gated branches, SRAM pins, other)
     - 381 (108, 99, 0, 174)
     - the same layout
   * - Placed cells, cell area, wire
     - 32,928, 5,234 um2, 379 mm
     - the same layout
