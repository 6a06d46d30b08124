Release 1.0: power by kind and unit
===================================

Release 1.0 (commit 2566cd5), as built by the release run. The figures
are sign-off's own power analysis at the typical corner
(``typ_1p20V_25C`` Liberty and parasitics) with the activity of the
workload bench run, taken one row per leaf instance from that run's power
table. "Release 1.0: the release run" gives 191.3 mW under Figures
(``power_mw=191.34``). The sum of the 285,862 rows is 191.345 mW, so the
two agree to the rounding of the recorded figure.

The tables below were written by this command, on the release run's build
folder as kept on the build machine (about 11 s on one thread):

.. code-block:: text

   python3 scripts/power_breakdown.py \
     /var/cache/hartberg-fme/release_build/signoff/fme/power/instances.tsv \
     /var/cache/hartberg-fme/release_build/fme/final.v \
     build/power_1_0/power_breakdown.rst \
     --activity /var/cache/hartberg-fme/release_build/signoff/fme/activity/activity.tcl

   power_breakdown: 191.345 mW in 285862 instances, clock 65.418 mW, top 5.761 mW, written to build/power_1_0/power_breakdown.rst

In a tree that holds the sign-off run's folders, ``make power-breakdown``
runs the same command and writes ``build/fme/reports/power_breakdown.rst``.
The target was run once with ``BUILD_DIR`` and ``SIGNOFF_OUT`` pointed at
the release files, and its report was identical (cmp) to the one below.

Where the power goes
--------------------

- The clock network takes 65.4 mW, a third of the total. Of this,
  62.7 mW is in 2,609 ``sg13g2_buf_16`` cells. The clock gates themselves
  cost 36 uW together.
- The 10,979 registers take 57.3 mW, 5.22 uW each on average. In every
  unit whose registers are clocked on at least 63 % of cycles, a register
  costs 4.93 uW (``u_interp``) to 7.13 uW (``u_align``) on average.
  ``u_cfg``, whose registers are nearly all behind a gate open 0.4 % of
  cycles, averages 0.18 uW a register, and ``u_apb`` on the APB clock
  2.15 uW.
- The 14 macros take 44.1 mW. The window store's 12 macros take
  42.6 mW (3.55 mW each), the macroblock buffer's two 1.5 mW.
- Logic takes 24.5 mW, 12.8 % of the total.
- By unit, ``u_window`` (64.4 mW) and ``u_interp`` (45.5 mW) lead, and
  the three lanes take 48.6 mW together.

Which clock reaches each unit's registers was traced once from the same
netlist (each clock pin back to a clock gate or a port, in a one-off
Python session that is not part of the script). The registers of
``u_align``, ``u_compare``, ``u_mb_buf``, ``u_ref_in``, ``u_sched`` and
843 of ``u_window``'s run on the ungated core clock, the lanes and
``u_interp`` behind their own gates, 801 of ``u_window``'s behind its
read gate, 653 of ``u_cfg``'s behind its gate, and ``u_apb`` on the APB
clock. The split of the top row and the names of the netlist-found clock
cells below come from the same session.

Unnamed cells are given to a unit by the registers, macros and clock
gates their output reaches in the fewest stages, and failing that by
their driving cells. What reaches more than one unit stays at top:
5.761 mW, 3.0 % of the total. Of this, 5.563 mW is clock network, mostly
(4.86 mW) the ungated registers' tree above the point where it splits by
unit, including 57 leaf buffers whose registers belong to more than one
unit.

Not checked
-----------

- Cell area is not in the power table and was not read.
- The unit split of unnamed cells is a rule of thumb on connectivity. It
  moves no power between kinds and leaves the total unchanged.
- 43 clock cells (42 ``clock_pad`` buffers and one ``sg13g2_buf_16``
  ``wire`` buffer) are counted as clock network because the netlist shows
  them driving only clock pins. Their names alone would not have placed
  them there.

Power by kind
-------------

=============  ======  =======  =======
Kind            Cells       mW    Share
=============  ======  =======  =======
Clock network    3627   65.418   34.2 %
Registers       10979   57.341   30.0 %
Macros             14   44.103   23.0 %
Logic           83872   24.482   12.8 %
Physical only  187370    0.000    0.0 %
Total          285862  191.345  100.0 %
=============  ======  =======  =======

The clock network holds 3627 cells, 3584 of them clock gates or named as tree cells and 43 more found in the netlist driving only clock pins or hanging on a clock net.

Power by unit and kind (mW)
---------------------------

============  =============  =========  ======  ======  =======
Unit          Clock network  Registers  Macros   Logic    Total
============  =============  =========  ======  ======  =======
g_lane[0]             5.993      6.119   0.000   3.725   15.838
g_lane[1]             6.448      6.101   0.000   3.783   16.333
g_lane[2]             6.693      6.123   0.000   3.660   16.477
u_align               2.890      4.178   0.000   4.927   11.995
u_apb                 0.080      0.088   0.000   0.001    0.169
u_apb_reset           0.000      0.004   0.000   0.000    0.004
u_cfg                 0.386      0.121   0.000   0.004    0.511
u_compare             2.911      2.625   0.000   0.138    5.674
u_core_reset          0.034      0.014   0.000   0.001    0.048
u_interp             21.126     19.077   0.000   5.302   45.505
u_mb_buf              0.815      1.095   1.527   0.835    4.271
u_ref_in              0.259      0.567   0.000   0.173    0.999
u_sched               1.490      1.799   0.000   0.045    3.334
u_window             10.730      9.429  42.576   1.689   64.425
top                   5.563      0.000   0.000   0.198    5.761
Total                65.418     57.341  44.103  24.482  191.345
============  =============  =========  ======  ======  =======

Units by name: 10999 cells (101.480 mW). Units by the registers, macros and clock gates reached first: 84419 cells (80.061 mW). Units by the driving cells: 1424 cells (4.043 mW).

Left at top: 1632 cells (5.761 mW) whose nearest units are more than one and 18 cells (0.000 mW) with no unit on either side, together 5.761 mW or 3.0 % of the total. Physical-only cells (fill, antenna) are given to no unit.

Registers by unit
-----------------

============  =========  ======  =======
Unit          Registers      mW  uW each
============  =========  ======  =======
g_lane[0]          1035   6.119     5.91
g_lane[1]          1035   6.101     5.90
g_lane[2]          1031   6.123     5.94
u_align             586   4.178     7.13
u_apb                41   0.088     2.15
u_apb_reset           2   0.004     2.19
u_cfg               670   0.121     0.18
u_compare           490   2.625     5.36
u_core_reset          2   0.014     6.85
u_interp           3872  19.077     4.93
u_mb_buf            161   1.095     6.80
u_ref_in             89   0.567     6.38
u_sched             333   1.799     5.40
u_window           1632   9.429     5.78
Total             10979  57.341     5.22
============  =========  ======  =======

Clock gates
-----------

====================================  =========  ==========  ======  ====
Clock gate                            CLK (MHz)  GCLK (MHz)    Open    uW
====================================  =========  ==========  ======  ====
g_lane[0].u_lane.u_clock_gate.u_cell     140.00      105.66  75.5 %  6.56
g_lane[1].u_lane.u_clock_gate.u_cell     140.00      105.66  75.5 %  6.49
g_lane[2].u_lane.u_clock_gate.u_cell     140.00      105.66  75.5 %  6.58
u_cfg.u_clock_gate.u_cell                140.00        0.61   0.4 %  2.18
u_interp.u_clock_gate.u_cell             140.00      107.44  76.7 %  7.12
u_window.u_read_gate.u_cell              140.00       88.35  63.1 %  6.89
====================================  =========  ==========  ======  ====

Clock rates are toggle rates from the activity file halved, and the open share is the GCLK toggle rate over the CLK toggle rate.

Clock network by master
-----------------------

==============  =====  ======
Master          Cells      mW
==============  =====  ======
sg13g2_buf_16    2609  62.656
sg13g2_buf_8      221   1.787
sg13g2_buf_4       78   0.435
sg13g2_inv_4      266   0.289
sg13g2_inv_2      206   0.110
sg13g2_inv_1      229   0.074
sg13g2_slgcp_1      6   0.036
sg13g2_inv_8        9   0.019
sg13g2_inv_16       3   0.014
Total            3627  65.418
==============  =====  ======
