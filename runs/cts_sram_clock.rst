SRAM clocks ahead of their bank controllers (runs cts-1 to cts-5)
=================================================================

The plan wants each macro's clock pin 50 to 100 ps ahead of its bank controller's
flip-flops, so that the macro's 55 ps input hold needs no buffer chains. The clock pins come
off before the tree is built and go back on after it. The table gives the lead at the slow
corner, as the mean of early and late arrival.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock pins hung on
     - Lead
   * - cts-1
     - a leaf-level net of the bank's gated branch
     - -84 to -59 ps
   * - cts-2
     - two buffers from the bank's gate output
     - -26 to -6 ps
   * - cts-3
     - a copy of the bank's gate on the free tree, buffers 110 um apart
     - 55 to 69 ps

In cts-1 the chosen net's driver stood below the macro band, about 100 um from the pins,
which sit at the top of the 84 um pin edge. The 25 fF pin behind that wire arrived 163 ps
after the driver. In cts-2 the bank's gate (an ICGx1 at the south edge, as the plan places
the coarse gates) drove a 150 um trunk with a slew of 126 ps, and the path read::

    64.7 1069.8 ^ g_line[2].u_bank_pair.u_cg_bank.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   111.0 1194.3 ^ ..._sram_clock2069/Y (BUFx8_ASAP7_75t_R)

The register tree reaches the channel through four levels and a nested inferred gate, so it
takes about 150 ps from the gate's output, and a string of buffers over the same distance
takes no less. The fix gives each bank a copy of its gate, with the same enable and test
enable, next to the original. Its clock is taken from the level of the free tree at which
the lead first reaches 50 ps, one BUFx16f drives each macro's pin, and the stages stand
110 um apart, since a stage costs 40 to 50 ps at the slow corner. The copy is a clock gate
that signoff proves as an enable of the macro.

On routed wires
---------------

The lead grew by 30 to 60 ps from the placement estimate to the routed layout: route-3 read
97 to 130 ps at the slow corner, above the plan's window for three macros. The route stage
now measures the lead again on the global routes and moves each copy of the gate along the
free tree, a level (about 30 ps) at a time, until the lead is within a window on that
estimate. The routed lead comes out 5 to 13 ps longer than the estimate, so the window ended
at 55 to 80 ps. Where no level falls inside it, the copy stays on the level nearer its middle.

.. list-table::
   :header-rows: 1

   * - Run
     - Routed lead, slow
     - Routed lead, fast
   * - route-3
     - 97 to 130 ps
     - 33 to 58 ps
   * - route-5 (window 55 to 90 ps)
     - 68 to 101 ps
     - 22 to 43 ps
   * - route-6 (window 55 to 85 ps)
     - 59 to 88 ps
     - 18 to 31 ps
   * - route-7 (window 55 to 85 ps, new hold margins)
     - 63 to 101 ps
     - 15 to 43 ps
   * - route-8 (window 55 to 80 ps)
     - 66 to 98 ps
     - 17 to 40 ps

Hold buffers
------------

With the leads in place, hold repair at the fast corner with a 6 ps margin took 3,380 plain
buffers (cts-5), most of them on scan inputs between flip-flops of different gated
branches. Freeing the HB1 to HB4 hold cells (cts-4) cut that to 1,749, but their outputs
broke the library's slew limit at the slow corner::

    hold2992/Y                            320.00  604.57 -284.57 (VIOLATED)

583 pins were over, and HB1 alone still left 360 of them. The flow keeps the hold cells
barred.
