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
   * - second route (channel mouths), placement
     - placement
     - -0.610
     - -7.509
     - not run
     -
     - not run
     - 2,659,283 with macros (56%)
     - second_route.rst
   * - second route, clock tree and repair
     - clock tree
     - -0.110 (5% derate)
     - -0.246
     - +0.019
     -
     - not run
     - 2,799,906 with macros (59%)
     - second_route.rst
   * - second route, routed
     - detailed route
     - -0.220 (extracted, no RC corners)
     - -0.267
     - -0.027
     - 0
     - 0 (router), 0 antenna nets
     - 2,822,027 with macros (59%)
     - second_route.rst
   * - repair after routing, first version
     - GDS, whole sign-off
     - -0.325 (sign-off)
     - -1.998
     - met
     - 0
     - 0 (router); KLayout not finished
     - 2,822,027 with macros
     - second_route.rst
   * - repair after routing, second version
     - GDS, whole sign-off
     - -0.396 (sign-off)
     - -2.843
     - met
     - 0
     - 0 (router); KLayout not finished
     - 2,821,975 with macros
     - second_route.rst
   * - repair after routing, third version
     - GDS, whole sign-off
     - -0.239 (sign-off)
     - -1.905
     - met
     - 0
     - 0 (router); KLayout not finished
     - 2,822,053 with macros
     - second_route.rst
   * - repair after routing with sign-off's RC corners, 3a67ebe
     - GDS, whole sign-off
     - -0.048 (sign-off)
     - -0.197
     - -0.004 (fast)
     - 0
     - 0 (router); 2 (KLayout, NW.b1)
     - 2,822,461 with macros
     - second_route.rst
   * - third route (RC corners in the estimates), 391ea8d
     - global route
     - -1.087 (estimate)
     - -95.55
     - -0.530 (estimate)
     - 33 (mouths of the east column)
     - not run
     - not measured
     - third_route.rst
   * - third route, reserve 0.05 on Metal3 and Metal5, 725885f
     - routed, extracted
     - -0.133
     - -0.398
     - -0.026 (fast)
     - 0
     - 0 (router)
     - not measured
     - third_route.rst
   * - third route, repair after routing, a7818ad (make signoff at b4a2527)
     - GDS, whole sign-off
     - -0.079 (sign-off)
     - -0.079
     - -0.005 (fast)
     - 0
     - 0 (router); 0 (KLayout)
     - 2,837,892 with macros (59%)
     - third_route.rst
   * - automotive stepping, two ECO rounds, b4a2527
     - GDS, whole sign-off
     - -0.079 (sign-off)
     - -0.079
     - -0.013 (fast, 60 ps)
     - 0
     - 0 (router); KLayout not finished
     - 2,842,623 with macros (60%)
     - third_route.rst
   * - fourth route (Kogge-Stone carries, control-net trees, two repair rounds), bdc77d9 to 8b5111a
     - GDS, whole sign-off of the base
     - pass (sign-off)
     - pass
     - pass
     - 0
     - pass (sign-off drc)
     - not kept (database lost)
     - fourth_route.rst
   * - fifth route, closing run, 49c2d87
     - GDS, whole sign-off of the base: SIGNOFF PASS
     - +0.196 (sign-off)
     - 0
     - +0.043 (fast)
     - 0
     - 0 (router); pass (sign-off drc)
     - 1,630,460 standard cells (sign-off)
     - fifth_route.rst
   * - automotive stepping on the fifth route, closing run, 49c2d87
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.162 (sign-off)
     - 0
     - +0.024 (fast, 60 ps)
     - 0
     - 0 (router); pass (sign-off drc)
     - 1,634,190 standard cells (sign-off)
     - fifth_route.rst
   * - release run, release 1.0, 2566cd5
     - GDS, recorded and --release sign-off of the base: SIGNOFF PASS in both
     - +0.196 (sign-off)
     - 0
     - +0.043 (fast)
     - 0
     - 0 (router); pass (sign-off drc, with and without the extra rules)
     - 1,630,460 standard cells (sign-off)
     - release.rst
   * - automotive stepping, release run, 2566cd5
     - GDS, recorded and --release sign-off: SIGNOFF PASS in both
     - +0.162 (sign-off)
     - 0
     - +0.024 (fast, 60 ps)
     - 0
     - 0 (router); pass (sign-off drc, with and without the extra rules)
     - 1,634,190 standard cells (sign-off)
     - release.rst
   * - power attempt 1: the tree of 73f658a on release 1.0's design and placement
     - final database; sign-off power and clocks only: clocks FAIL
     - +0.098 (flow)
     - 0
     - +0.022 (flow)
     - not read
     - not run
     - 1,599,391 standard cells (flow)
     - power_attempts.rst
   * - power attempt 2, 73f658a (clock gates, window reads, tree)
     - GDS, whole sign-off of both levels: SIGNOFF FAIL (electrical, clocks, rebuilt, goals)
     - +0.189 (sign-off)
     - 0
     - +0.033 (fast)
     - not read
     - pass (sign-off drc)
     - 1,575,857 standard cells (sign-off 1.5759e6)
     - power_attempts.rst
   * - power attempt 3, 5cdf1b1 (tree and repair for the gated design)
     - GDS, whole sign-off of both levels: SIGNOFF PASS; own clock tree check FAIL (skew 0.545 ns)
     - +0.189 (flow)
     - 0
     - +0.046 (flow)
     - not read
     - pass (sign-off drc)
     - 1,533,237 standard cells (flow)
     - power_attempts.rst
   * - third repair round, one pad per early register buffer, on attempt 3's second round
     - final database; own clock tree check FAIL (skew 0.506 ns)
     - not read
     - 0
     - not read
     - not read
     - not run
     - not read
     - power_attempts.rst
   * - third repair round, 8e886e8, on attempt 3's second round
     - final database and the stepping's; own clock tree check PASS (skew 0.464 ns)
     - +0.185 (flow)
     - 0
     - +0.027 (flow); +0.028 (stepping, 60 ps)
     - not read
     - not run
     - 1,533,521 standard cells (flow)
     - power_attempts.rst
   * - release run, release 1.1, 071d498 (make signoff in a clone of 8e886e8)
     - GDS, recorded and --release sign-off of the base: SIGNOFF PASS in both
     - +0.185 (sign-off)
     - 0
     - +0.027 (fast)
     - 0
     - 0 (router); pass (sign-off drc, with and without the extra rules)
     - 1,533,522 standard cells (sign-off)
     - release_1_1.rst
   * - automotive stepping, release run, release 1.1
     - GDS, recorded and --release sign-off: SIGNOFF PASS in both
     - +0.188 (sign-off)
     - 0
     - +0.028 (fast, 60 ps)
     - 0
     - 0 (router); pass (sign-off drc, with and without the extra rules)
     - 1,538,114 standard cells (sign-off)
     - release_1_1.rst
   * - base with spares, 75537af (make gds from an empty build folder)
     - GDS; own checks PASS; sign-off: 30 passed, record failed against release 1.1
     - +0.169 (flow)
     - 0
     - +0.050 (flow)
     - not read
     - 0 (router)
     - 1,568,790 standard cells (own hold buffer script)
     - spares_1_2.rst
   * - automotive stepping on the base with spares
     - GDS; not signed off
     - +0.184 (flow)
     - 0
     - +0.030 (flow, 60 ps)
     - not read
     - 0 (router)
     - not read
     - spares_1_2.rst
   * - metal revision 1 on the base with spares
     - GDS; sign-off without DRC (see record)
     - +0.169 (flow)
     - 0
     - +0.050 (flow)
     - not read
     - 0 (router)
     - unchanged cells
     - spares_1_2.rst
