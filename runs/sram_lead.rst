SRAM clock lead set at the fast corner (runs route-11 and signoff-10)
=====================================================================

In release 1.0, 1,976 of the 2,440 hold buffers sat on the 1,104 macro input pins. The
macro's typical-only view asks for 55 ps of hold at every corner (50 ps and the 10% derate),
and with the 8 ps uncertainty and the 10 ps repair margin a pin needs its launching
flip-flop's clock, clock-to-output and wire to arrive 73 ps after the macro's clock. The flow
tuned each macro's clock lead into a window of 55 to 80 ps at the slow corner, where that
hold is not checked.

``make sram-lead`` (``scripts/sram_lead.tcl``) now reports, for each macro, the lead of its
clock pin over the flip-flops that start the shortest path to each of its input pins, at SS
and FF, with the worst setup slack into the input pins and out of the read data at SS and
the worst hold slack into the input pins at FF, all on the platform's extraction of the
final layout. On the 1.0 layout (route-10)::

    macro                                    copy's clock         min_SS  mean_SS   min_FF  mean_FF  setup_in setup_out  hold_in
    g_line\[0\].u_bank_pair.u_bank_a.u_macro clk                    82.0     85.7     32.9     35.4     104.2     461.6     86.9
    g_line\[2\].u_bank_pair.u_bank_b.u_macro clknet_leaf_0_clk      58.9     61.4     17.1     18.7     199.8     456.1     44.7

The lead shrank by a factor of 2.5 to 3.5 from SS to FF, more than the clock tree does.

Cause
-----

Two things. First, the corner: the lead is cell and wire delay, shortest at FF, and the
window at SS left it at 17 to 36 ps there. Second, the last clock buffer of each macro
stood 87 um below its clock pin, at y = 61 um against a pin at y = 148 um::

    LOC g_line\[0\].u_bank_pair.u_bank_a.u_macro pin 19.72 148.368 driver BUFx16f_ASAP7_75t_R at 19.872 61.56

The flow put it next to the pin, in the bank controller's channel, but the channel is a
region kept for the bank controller's group, and legalisation moved every other cell out
of it. The wire left behind is RC delay that does not speed up at FF, while the flip-flops'
tree does, which is why the lead shrank so much more than the tree. The hold paths at the
tree stage read, at FF::

    47.0  207.0 ^ g_line[3].u_bank_pair.wdata_pin[3]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
    ...
    73.0  183.6 ^ g_line_3__u_bank_pair_u_cg_bank_u_icg_sram_clock2408/Y (BUFx16f_ASAP7_75t_R)
    -9.7   slack (VIOLATED)

Fix
---

- Each clock buffer that stands in a channel joins that channel's group, is fixed once it is
  legal, and is kept from repair (``flow/cts.tcl``). The last buffer now stands 2 um from its
  pin.
- The strings use BUFx6f stages 80 um apart in place of BUFx16f at 110 um. On placement
  estimates, with every copy at the clock port, the macro pins below the 10 ps hold margin
  before repair were 374 with BUFx16f at 110 um, 151 with BUFx12f at 110 um, 55 with BUFx6f
  at 110 um, 14 with BUFx6f at 80 um, and 25 and 114 with BUFx6f at 60 and 45 um. A larger
  buffer loads the stage before it more than it gains, and closer stages add more cell
  delay than they save in wire.
- Each copy of a bank's gate now climbs the free tree until hold into its macros' pins at
  FF keeps the 10 ps repair margin, and goes down only where setup into those pins at SS
  falls below 50 ps at the tree or 30 ps on the global routes (``tune_sram_clock`` in
  ``flow/clock_arrival.tcl``). Setup never bound: the copies stopped at the clock port or
  one level below it, with 300 to 378 ps of setup into the pins on the global routes.

Results
-------

The flow ran from synthesis to GDS, and sign-off ran ``--only slack,electrical,clocks`` on
the result (all three passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10 (release 1.0)
     - route-11
   * - Lead at SS, least and mean over the launching flip-flops
     - 59 to 89 ps, 61 to 92 ps
     - 56 to 67 ps, 59 to 70 ps
   * - Lead at FF, least and mean
     - 17 to 34 ps, 19 to 36 ps
     - 38 to 46 ps, 39 to 48 ps
   * - Setup into the macro pins, SS
     - +104 ps
     - +280 ps
   * - Setup out of the macro read data, SS
     - +448 ps
     - +455 ps
   * - Hold into the macro pins, FF
     - +44 ps
     - +38 ps
   * - Hold buffers: scan shift, between gated branches, SRAM pins, other
     - 133, 152, 1,976, 179
     - 129, 127, 12, 179
   * - Hold buffers in all
     - 2,440
     - 447
   * - Setup slack, func, SS (sign-off)
     - +24.7 ps
     - +50.2 ps
   * - Hold slack, FF (sign-off)
     - +10.2 ps
     - +10.1 ps

Setup into the macro pins gained because the hold buffers that padded those paths are gone.
The worst setup path of the block moved from the divider (stage 20 to 21, +19.4 ps on the
flow's extraction of route-10) to the log unit (+42.3 ps). Neither path holds a hold
buffer. Which change moved them was not traced, since repair and routing come out
differently with 2,000 fewer buffers.

On the release layout
---------------------

The spare cells (``runs/spare_cells.rst``) came in after route-11. With them, the
``axil_clk`` tree came out of routing 27 ps ahead of ``clk`` (route-12): the tree stage
balances the two on placement estimates, and the routes sped the small tree up more than
the large one. The route stage now balances them again on the global routes with one more
port buffer (route-13), and ``axil_clk`` arrives 5 ps after ``clk`` at SS. The hold buffers
that the tree stage had put between the two clocks' branches stayed.
Run signoff-10 (``make signoff-record`` on route-13) passed the whole sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7 (release 1.0)
     - signoff-10
   * - Lead at SS, least and mean over the launching flip-flops
     - 59 to 89 ps, 61 to 92 ps
     - 48 to 73 ps, 53 to 75 ps
   * - Lead at FF, least and mean
     - 17 to 34 ps, 19 to 36 ps
     - 32 to 48 ps, 35 to 49 ps
   * - Setup into the macro pins, SS
     - +104 ps
     - +223 ps
   * - Setup out of the macro read data, SS
     - +448 ps
     - +446 ps
   * - Hold into the macro pins, FF
     - +44 ps
     - +35 ps
   * - Hold buffers: scan shift, between gated branches, SRAM pins, other
     - 133, 152, 1,976, 179
     - 135, 214, 34, 178
   * - Hold buffers in all
     - 2,440
     - 561
   * - Setup slack, func, SS / hold slack, FF (sign-off)
     - +24.7 ps / +10.2 ps
     - +35.4 ps / +9.8 ps

Setup into the macro pins bound nowhere: the worst of it is +223 ps at SS, and every copy
of a bank's gate stands at the clock port or one level below it. What limits the lead is
the copies' place on the tree and the delay of the strings themselves. The macro pins
that the 34 remaining hold buffers serve were not traced.
