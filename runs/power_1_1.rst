Release 1.1: power by kind and unit
===================================

Release 1.1, as built by its release run (make signoff in a fresh clone
of 8e886e8, "Release 1.1: the release run"). The figures are sign-off's
own power analysis at the typical corner with the activity of the
workload bench run, one row per leaf instance of the recorded base run's
power table. The run's ``power_mw`` is 132.78, and the rows below sum to
132.779 mW.

The tables were written by ``make power-breakdown`` in the release clone,
after its recorded run of the base:

.. code-block:: text

   python3 scripts/power_breakdown.py build/signoff/fme/power/instances.tsv build/fme/final.v \
     build/fme/reports/power_breakdown.rst --activity build/signoff/fme/activity/activity.tcl
   power_breakdown: 132.779 mW in 285907 instances, clock 36.441 mW, top 5.007 mW, written to build/fme/reports/power_breakdown.rst

Against release 1.0, by kind:

==============  ===========  ===========
Kind (mW)       Release 1.0  Release 1.1
==============  ===========  ===========
Clock network        65.418       36.441
Registers            57.341       50.019
Macros               44.103       23.607
Logic                24.482       22.711
Total               191.345      132.779
==============  ===========  ===========

The report follows as written.

Power by kind
-------------

=============  ======  =======  =======
Kind            Cells       mW    Share
=============  ======  =======  =======
Clock network    2502   36.441   27.4 %
Registers       10982   50.019   37.7 %
Macros             14   23.607   17.8 %
Logic           80379   22.711   17.1 %
Physical only  192030    0.000    0.0 %
Total          285907  132.779  100.0 %
=============  ======  =======  =======

The clock network holds 2502 cells, 2454 of them clock gates or named as tree cells and 48 more found in the netlist driving only clock pins or hanging on a clock net.

Power by unit and kind (mW)
---------------------------

============  =============  =========  ======  ======  =======
Unit          Clock network  Registers  Macros   Logic    Total
============  =============  =========  ======  ======  =======
g_lane[0]             2.963      6.025   0.000   3.967   12.955
g_lane[1]             2.935      5.995   0.000   3.847   12.777
g_lane[2]             2.807      6.063   0.000   3.523   12.394
u_align               2.532      4.183   0.000   4.136   10.851
u_apb                 0.091      0.088   0.000   0.002    0.181
u_apb_reset           0.000      0.004   0.000   0.000    0.004
u_cfg                 0.464      0.119   0.000   0.003    0.585
u_compare             2.681      2.620   0.000   0.152    5.453
u_core_reset          0.000      0.013   0.000   0.001    0.015
u_interp              7.946     13.658   0.000   3.973   25.577
u_mb_buf              0.707      1.092   1.528   0.867    4.194
u_ref_in              0.481      0.562   0.000   0.189    1.231
u_sched               1.356      1.791   0.000   0.049    3.196
u_window              6.685      7.807  22.079   1.790   38.361
top                   4.793      0.000   0.000   0.213    5.007
Total                36.441     50.019  23.607  22.711  132.779
============  =============  =========  ======  ======  =======

Units by name: 11025 cells (73.764 mW). Units by the registers, macros and clock gates reached first: 80730 cells (53.909 mW). Units by the driving cells: 415 cells (0.099 mW).

Left at top: 1689 cells (5.007 mW) whose nearest units are more than one and 18 cells (0.000 mW) with no unit on either side, together 5.007 mW or 3.8 % of the total. Physical-only cells (fill, antenna) are given to no unit.

Registers by unit
-----------------

============  =========  ======  =======
Unit          Registers      mW  uW each
============  =========  ======  =======
g_lane[0]          1035   6.025     5.82
g_lane[1]          1035   5.995     5.79
g_lane[2]          1031   6.063     5.88
u_align             586   4.183     7.14
u_apb                41   0.088     2.14
u_apb_reset           2   0.004     2.18
u_cfg               670   0.119     0.18
u_compare           490   2.620     5.35
u_core_reset          2   0.013     6.62
u_interp           3872  13.658     3.53
u_mb_buf            161   1.092     6.78
u_ref_in             89   0.562     6.31
u_sched             333   1.791     5.38
u_window           1635   7.807     4.77
Total             10982  50.019     4.55
============  =========  ======  =======

Clock gates
-----------

===================================================  =========  ==========  ======  ====
Clock gate                                           CLK (MHz)  GCLK (MHz)    Open    uW
===================================================  =========  ==========  ======  ====
g_lane[0].u_lane.u_clock_gate.u_cell                    140.00      105.66  75.5 %  6.59
g_lane[1].u_lane.u_clock_gate.u_cell                    140.00      105.66  75.5 %  6.75
g_lane[2].u_lane.u_clock_gate.u_cell                    140.00      105.66  75.5 %  6.57
u_cfg.u_clock_gate.u_cell                               140.00        0.61   0.4 %  2.18
u_interp.g_entry[0].g_plane[0].u_buffer_gate.u_cell     140.00       27.72  19.8 %  3.54
u_interp.g_entry[0].g_plane[1].u_buffer_gate.u_cell     140.00       27.72  19.8 %  3.56
u_interp.g_entry[0].g_plane[2].u_buffer_gate.u_cell     140.00       27.72  19.8 %  3.48
u_interp.g_entry[0].g_plane[3].u_buffer_gate.u_cell     140.00       27.72  19.8 %  3.51
u_interp.g_entry[1].g_plane[0].u_buffer_gate.u_cell     140.00       27.72  19.8 %  3.55
u_interp.g_entry[1].g_plane[1].u_buffer_gate.u_cell     140.00       27.72  19.8 %  3.58
u_interp.g_entry[1].g_plane[2].u_buffer_gate.u_cell     140.00       27.72  19.8 %  3.60
u_interp.g_entry[1].g_plane[3].u_buffer_gate.u_cell     140.00       27.72  19.8 %  3.64
u_interp.g_unit[0].u_pixel_gate.u_cell                  140.00       64.10  45.8 %  4.95
u_interp.g_unit[0].u_sample_gate.u_cell                 140.00       64.10  45.8 %  5.15
u_interp.g_unit[1].u_pixel_gate.u_cell                  140.00       64.10  45.8 %  4.85
u_interp.g_unit[1].u_sample_gate.u_cell                 140.00       64.10  45.8 %  5.04
u_interp.g_unit[2].u_pixel_gate.u_cell                  140.00       64.10  45.8 %  5.02
u_interp.g_unit[2].u_sample_gate.u_cell                 140.00       64.10  45.8 %  5.06
u_interp.g_unit[3].u_pixel_gate.u_cell                  140.00       64.10  45.8 %  5.01
u_interp.g_unit[3].u_sample_gate.u_cell                 140.00       64.10  45.8 %  5.07
u_interp.g_unit[4].u_pixel_gate.u_cell                  140.00       42.73  30.5 %  4.85
u_interp.g_unit[4].u_sample_gate.u_cell                 140.00       42.73  30.5 %  4.89
u_interp.g_unit[5].u_pixel_gate.u_cell                  140.00       42.73  30.5 %  4.87
u_interp.g_unit[5].u_sample_gate.u_cell                 140.00       42.73  30.5 %  4.96
u_interp.u_clock_gate.u_cell                            140.00      107.44  76.7 %  7.37
u_window.g_word[0].u_word_gate.u_cell                   140.00       59.82  42.7 %  4.66
u_window.g_word[1].u_word_gate.u_cell                   140.00       57.98  41.4 %  4.55
u_window.g_word[2].u_word_gate.u_cell                   140.00       58.90  42.1 %  4.67
u_window.u_read_gate.u_cell                             140.00       88.35  63.1 %  5.87
===================================================  =========  ==========  ======  ====

Clock rates are toggle rates from the activity file halved, and the open share is the GCLK toggle rate over the CLK toggle rate.

Clock network by master
-----------------------

==============  =====  ======
Master          Cells      mW
==============  =====  ======
sg13g2_buf_16    1065  27.625
sg13g2_buf_2      950   5.369
sg13g2_buf_4      340   1.972
sg13g2_buf_8      118   1.337
sg13g2_slgcp_1     29   0.137
Total            2502  36.441
==============  =====  ======
