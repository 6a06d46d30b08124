Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synthesis, LANES 3 and 4
     - synthesis
     -
     -
     -
     -
     -
     - 1,161,425 and 1,292,144
     - sizing.rst
   * - first placement, a65ffff
     - placement
     - -0.541
     - -6.341
     - not run
     - 30,455 (trial route)
     - not run
     - 1,323,302 (scan netlist)
     - first_placement.rst
   * - placement, 349c9b3
     - placement
     - -0.180
     - -0.319
     - not run
     - 26,375 (trial route)
     - not run
     - 1,307,143 (scan netlist)
     - first_placement.rst
   * - placement, write data registers fixed at the pins (not kept)
     - placement
     - -1.898
     - -31.350
     - not run
     - not converged after 50 iterations
     - not run
     - 1,307,143 (scan netlist)
     - channel_congestion.rst
   * - placement, channels kept free, 75c6b95
     - placement
     - -0.349
     - -7.183
     - not run
     -
     - not run
     - 1,307,143 (scan netlist)
     - channel_congestion.rst
   * - clock tree and repair, 75c6b95
     - clock tree
     - +0.051
     - 0
     - +0.021 (225 hold buffers)
     - 495 (15 iterations at 0.3)
     - not run
     - 1,561,594 (after repair)
     - clock_tree.rst
   * - first route, 08051e1
     - GDS, whole sign-off
     - -0.957
     - -38.56
     - -0.187 (slow), -0.133 (fast)
     - 0
     - 0 (router); 4 (KLayout, NW.b1)
     - 1,563,978 (no fill)
     - first_route.rst, first_signoff.rst
