Port budgets after the tree (runs route-1 and route-2)
======================================================

The first route read the constraints without ``clock_tree_built`` set, so every port delay
counted from an ideal clock while the registers had about 350 ps of insertion delay. Setup
missed on the scan outputs and hold repair padded every input::

    0.0  889.0   clock network delay (propagated)
    -445.0  417.0   output external delay
    -75.4   slack (VIOLATED)

    [INFO RSZ-0046] Found 479 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3557 hold buffers.

Every stage after the tree now sets ``clock_tree_built`` before it reads the constraints, so
that each port delay counts from the register nearest the mean arrival.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, slow
     - Setup TNS
     - Hold WNS, fast
     - Hold buffers in route
   * - route-1
     - -75.4 ps
     - -2128 ps
     - 9.7 ps
     - 3,557
   * - route-2
     - 21.3 ps
     - 0
     - 7.5 ps
     - 1,215

Both routed with no overflow and no violation left by the router.
