Hold buffers (runs route-3 to route-8)
======================================

The layout that passed sign-off in run signoff-2 carried 4,867 hold buffers in 35,679 cells.
Sign-off read its worst hold slack as 11.5 ps at the fast corner, and the flow's own
extraction read 11.6 ps, although the repairs had asked for margins of 6, 6 and 4 ps. The
router pads ends that already meet the margin unless it is told not to, so most of those
buffers bought slack that nobody asked for.

.. list-table::
   :header-rows: 1

   * - Run
     - Margins (tree, route, ECO)
     - Padding of ends that meet them
     - Hold buffers
     - Worst hold, fast
     - Worst setup, slow
   * - route-3
     - 6, 6, 4 ps
     - yes
     - 4,867
     - 11.6 ps
     - 16.4 ps
   * - route-4
     - 3, 3, 2 ps
     - no
     - 3,202
     - 2.4 ps
     - 27.8 ps
   * - route-5
     - 5, 5, 4 ps
     - no
     - 2,818
     - 4.3 ps
     - 20.9 ps
   * - route-6
     - 5, 5, 4 ps
     - no
     - 2,835
     - 4.2 ps
     - 30.5 ps
   * - route-8
     - 8, 8, 7 ps
     - no
     - 3,084
     - 7.1 ps
     - 30.3 ps

Run signoff-3 passed on route-6 but read the worst hold as 2.4 ps, 1.8 ps below the flow's
own extraction, on a scan input of a read-data flip-flop::

    func/FF hold  0.0024  u_tone_input.tone_index_q[11] -> g_line[0].u_bank_pair.read_data[75]

Flat timing across a chip on this kit reads hold inside a block 4 to 6 ps worse than the
block alone (the sign-off command's notes on closing, section "asap7, at 20,000 cells and
more"), so the margins went up to 8 ps at the tree, on global routes and in shift, and
7 ps on the routed database (route-8, 3,084 hold buffers, 7.1 ps by the flow's
extraction). That costs 249 buffers over route-6, and still 1,783 fewer than route-3.
Sign-off then read +4.7 ps (signoff-4), still short of that margin; the closure of hold and
the count of buffers by path class are in ``hold_closure.rst``.
