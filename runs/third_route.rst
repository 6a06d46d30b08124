Third route: RC corners in the estimates, and the automotive ECO
================================================================

The second whole run missed setup by 0.048 ns and hold by 0.004 ns, and
its flow had read the slow corner 0.4 ns better than sign-off until the
repair after routing. The cause was the wire capacitance. Sign-off reads
the extracted file with 12% more capacitance at slow and 12% less at
fast, and the repair after routing already did the same, but placement,
the clock tree and global route still timed the platform's plain values.
This run gives every stage before extraction the same scaling
(``set_corner_rc`` in ``flow/parasitics.tcl``). On the clock tree
database of the second route the worst setup estimate moved from -0.110
to -0.328 ns, which is what the later repairs now aim at.

Other changes, each from a report of the second run:

- Rows stop 2.4 um short of every macro in y. At 2.0 um, the row under
  the top macro of each column ended 1.565 um from the macro's n-well
  (NW.b1, 2 markers).
- The tree step moves a far register onto a leaf net only. A move onto a
  branch net had clocked one port register 0.55 ns early.
- The repair after routing puts delay cells in front of every endpoint
  under 0.05 ns of hold, against 0.04 ns, since its new nets have no
  parasitics in that session.

How the run was made
--------------------

``make signoff`` was started on a clean checkout of 391ea8d, with 4
threads (12 in detailed routing). It was stopped twice, and each time
the cause was fixed and ``make signoff`` was started again in the same
build folder at the new commit. The stages whose inputs had not changed
were kept by their input stamps, so synthesis to the clock tree come
from the first start, routing from 5633f4f, and the repair after routing
and all later stages from a7818ad and 54061e3. No stage was run by hand.

1. The first global route left 33 overflow, in the mouths of the east
   column's middle channels (x 1980 to 1994 um, y 1166 to 1296 um):

   .. code-block:: text

      Metal3          956406        458193           47.91%             3 /  0 /  8
      Metal5          941778        104143           11.06%             4 /  0 / 21
      Total          3193405        874868           27.40%             8 /  2 / 33

   The antenna repair that follows inserted 243 diodes and then stayed in
   its incremental route for over 55 minutes (a stack sample showed
   ``FastRouteCore::mazeRouteMSMD`` under ``repairAntennas`` and
   ``updateDirtyRoutes``). The run was stopped. With a reserve of 0.05
   instead of 0.15 on Metal3 and Metal5, the layers that leave the
   mouths, the same clock tree database routed globally with no overflow,
   and the antenna repair then took minutes.
2. The repair after routing stopped in its first antenna round with
   ``[ERROR DRT-0352] Input route guides are congested``. Its incremental
   route had ended with overflow under ``-allow_congestion``, and the
   antenna repair's own reroute marked its 11 guides congested. Those
   guides are now written again without the mark (``flow/guides.tcl``).

Flow figures
------------

Slow-corner setup and fast-corner hold, both with the RC corners. The
routed figures read the extracted parasitics.

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
   * - placement
     - -0.558
     - -18.14
     -
   * - clock tree and repair
     - -0.484
     - -1.19
     - +0.027
   * - global route, before repair
     - -1.095
     - -102.49
     - -0.453
   * - global route, after repair
     - -0.808
     - -8.57
     - -0.128
   * - routed, extracted
     - -0.133
     - -0.40
     - -0.026
   * - after the repair stage (flow's final report)
     - -0.079
     - -0.08
     - -0.005

The routed, extracted database was 0.49 ns better than the second run's
at the same point (-0.625 ns). Global route ended with no overflow (25%
of the resources used) and detailed routing with no violation.

The repair stage buffered 45 macro outputs and 17 macro inputs, gave one
register a clock buffer of its own, sized 16 cells and put 90 delay cells
in front of hold endpoints. Its slew repair of the scan enable tree left
a fanout buffer that drives 2.01 ns once routed (``fanout35122``), over
the 1.2 ns limit. That buffer was sized before its wires existed, which
is the fault that the second run's first repair showed on data nets.
