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
threads (12 in detailed routing). It was stopped five times, and each
time ``make signoff`` was started again in the same build folder at a
new commit. A stage whose inputs had not changed was kept by its input
stamp, and no stage was run by hand:

.. list-table::
   :header-rows: 1

   * - commit
     - stages run
     - why it was stopped
   * - 391ea8d
     - synthesis to the clock tree, route begun
     - antenna repair at global route without an end (1 below)
   * - 5633f4f
     - route begun
     - to build the automotive stepping beside the base's sign-off run
   * - 725885f
     - route, extraction, repair begun
     - DRT-0352 in the repair's antenna round (2 below)
   * - a7818ad
     - repair, final step, GDS, ECO begun
     - the ECO's transition repair skipped the scan enable tree
   * - 54061e3
     - ECO begun
     - RSZ-3006 at a held clock gate
   * - b4a2527
     - base sign-off, the two ECO rounds, the stepping's sign-off, own checks
     -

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

Base sign-off
-------------

The base's whole run (``signoff run signoff/fme.toml``, 7 jobs, inside
``make signoff``) ended:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 19 pins over; worst fanout32633/A 2.031 ns (at most 1.2), ANTENNA_361/A 2.031 ns (at most 1.2)
   fail slew/func/typ_1p20V_25C: 5 pins over; worst fanout32633/A 1.206 ns (at most 1.2), ANTENNA_361/A 1.206 ns (at most 1.2)
   fail setup/func/slow_1p08V_125C: -0.078961 ns (at least 0), u_interp.g_unit[0].sample_store[0][46]$_DFFE_PP_/Q to u_interp.g_unit[0].diagonal_inner[15]$_DFF_P_/D; 1 of 23005 endpoints miss, by 0.07896 ns in all
   fail hold/func/fast_1p32V_m40C: -0.004695 ns (at least 0), u_window.group_data[1][82]$_DFFE_PP_/Q to u_window.g_plane[1].g_group[1].u_sram.u_macro/A_DIN[18]; 1 of 23000 endpoints miss, by 0.004695 ns in all
   fail pending/rule/NW.b1: nothing fails under the pending row fme:drc:rule/NW.b1: remove the row
   SIGNOFF FAIL fme (not signed off): 25 passed; failed: drc, electrical; open: slack, record; not applicable: lock, frozen, rebuilt, levels, faults

The shift mode has the same slew and hold lines. DRC found no marker, so
the 2.4 um halo cleared NW.b1, and the check failed only on the row that
``signoff/pending`` still held. LVS, IR drop (0.13% on the worse rail),
antennas, clocks (port skew 0.155 ns, clock slew 118 ps), coverage (100%
of lines, 98.7% of branches) and mutants (28 of 30, 16 of 20) passed.
``lock`` was N/A because the clean checkout lay outside the folder that
holds the locked limits. ``signoff lock`` from the project folder passed.

The worst setup path is a ripple carry of about 30 stages in the
diagonal filter, with an ``sg13g2_o21ai_1`` driving 37 fF at 0.59 ns on
the way. The kit has no stronger o21ai, so the sizing-only repair after
routing cannot mend it. A synthesis probe with Yosys's Kogge-Stone carry
map (``synth -extra-map +/choices/kogge-stone.v``, outside the flow) gave
the path 25 stages in place of 32 and 0.32 ns more slack on the unplaced
netlist (3.177 against 2.856 ns), for 1,835 more cells.

Own checks in the same run: scan flush, four-state reset, floorplan
(53.0%, aspect 1.599), hold buffers (1.29%) and the ECO estimate (0.16%:
5 hold endpoints, 149 nets over 0.7 ns, at the RC corners now) passed.
The clock tree script failed: register skew 0.516 ns at slow against its
0.50 ns, and the macros' lead 0.286 ns at slow against its 0.35 to
0.65 ns. The tree step's estimate after placement had put the lead at
0.58 and 0.46 ns for the two columns.

The base's sign-off run and the ECO's routes ran side by side, and the
stepping's own sign-off run, started once its GDS was written, was killed
by the kernel's out-of-memory killer (python3 at 11 GB resident). The
stepping's run was started again alone with the same command, and
``scripts/signoff.sh`` now starts it only after the base's run has ended.

Automotive stepping
-------------------

The ECO (``eco/eco.tcl``) was first tried by hand on the final database of
3a67ebe, in a folder of its own. Its first version barred the two
smallest buffers from the transition repair, and the repair then took
the delay cells for buffers: three ``sg13g2_dlygate4sd3_1`` in a row on
one net, at 1.56 ns once routed. The delay cells are now barred too, and
a second round on the extracted result mends what the first round's new
nets show. In that trial the [frozen] table passed (ports, logic, clock
tree, pins, outline), hold passed at 60 ps, and one pin stood at
0.702 ns.

In this run the ECO worked on the base above:

.. list-table::
   :header-rows: 1

   * - round
     - before
     - cells
   * - first, on the base's final database
     - setup -0.079 ns, hold -0.025 ns at 60 ps, 463 slew lines over the
       0.63 ns target
     - 207 added, 261 resized (0.48% of 98,232)
   * - second, on the first round's extracted database
     - 11 slew lines
     - 5 added, 12 resized (0.02% of 98,447)

The flow's report on the final ECO database gives setup -0.079 ns (the
base's path), hold +0.025 ns at 60 ps with the scan enable free, and 5
pins over their limits: one macro data input at 0.71 ns against the
macro's 0.6 ns, the inputs of two macro clock leaves at 0.71 ns, and two
pins at 0.70 ns. The clock leaves sit on the frozen tree, whose nets and
buffers the ECO holds.

Lines of the stepping's whole run, as far as it had come when this record
was written (``drc``, ``lvs``, ``ir``, ``rtl`` and ``goals`` still
running; 22 checks had passed, ``mutants`` among them):

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 5 pins over; worst u_window.g_plane[1].g_group[1].u_sram.u_macro/A_DIN[54] 0.7119 ns (at most 0.5952), clk_macro_6_west_leaf/A 0.707 ns (at most 0.7)
   fail setup/func/slow_1p08V_125C: -0.078648 ns (at least 0), u_interp.g_unit[0].sample_store[0][46]$_DFFE_PP_/Q to u_interp.g_unit[0].diagonal_inner[15]$_DFF_P_/D; 1 of 23005 endpoints miss, by 0.07865 ns in all
   fail hold/func/fast_1p32V_m40C: -0.012927 ns (at least 0), mb_data[59] to u_mb_buf.access_data[59]$_DFFE_PP_/D; 21 of 23000 endpoints miss, by 0.1 ns in all
   PASS  frozen       5 of 5 items passed, 321 s

The hold misses are all at the ``mb_data`` input ports, which the flow's
report read at +0.025 ns. The port budgets count from a reference
register whose clock arrival is nearest the mean (``at_mean_arrival``),
and that register is chosen when the constraints are read. The ECO
session reads them before the parasitics, so it picks its reference from
clock arrivals without wires, while sign-off picks it with them. The
repair after routing, the report and the ECO estimate read them in the
same order. Reading the parasitics first is the next change; it has not
been tried.

Not run or not finished in this session: the stepping's DRC, LVS, IR
drop, RTL comparison and goals; ``make eco-views``; ``make
views`` on this revision's base.
