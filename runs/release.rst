Release 1.0: the release run
============================

One ``make signoff`` in a fresh clone of commit 2566cd5, made beside the
project folder with an empty HOME, in one piece (synthesis to GDS, the
timing views, both levels' sign-off runs with ``--record``, the
automotive stepping's build and every own script), with, in the same
clone, ``signoff run signoff/fme.toml --release``, ``signoff run
signoff/fme_eco.toml --release`` (each with its own ``--out``), and
``make views`` and ``make eco-views``. signoff 1.6d; flow threads pinned
(``NUM_CORES`` 4, ``ROUTE_CORES`` 12), sign-off runs at 7 threads.

The release runs did not wait for the end of ``make signoff``: the
base's started at 02:03, once the stepping was built, while the base's
recorded run was in its DRC, and the stepping's started once the base's
release run had ended, while the stepping's recorded run was going. Each
run read only built files, all final by then, and wrote only to its own
folder. The
machine's free memory fell to 5 GB at the lowest, while two sign-off runs
and the stepping's views ran side by side.

Times (UTC, 2026-12-23 to 24): clone and start 23:39, final database
01:22, base's recorded run 01:22 to 02:20, stepping built by 02:03,
base's release run 02:03 to 02:21, stepping's recorded run 02:20 to
03:14, stepping's release run 02:45 to 03:09, ``make signoff`` ended
03:14 with exit status 0.

Verdicts
--------

Excerpts of the runs' last lines (build/fme/reports/signoff.txt,
build/fme_eco/reports/signoff.txt and the release runs' output).

.. code-block:: text

   make signoff, base (--record):
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3228 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fme: 30 passed; not applicable: frozen, levels, faults, record

   make signoff, automotive stepping (--record):
   PASS  drc          3 of 3 items passed, 3462 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS fme_eco: 31 passed; not applicable: levels, faults, record

   signoff run signoff/fme.toml --release:
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  drc          3 of 3 items passed, 890 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fme: 31 passed; not applicable: frozen, levels, faults

   signoff run signoff/fme_eco.toml --release:
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 528 s
   PASS  drc          3 of 3 items passed, 1329 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fme_eco: 32 passed; not applicable: levels, faults

   scripts/signoff.sh:
   signoff: 12 passed, 0 failed

Figures
-------

.. code-block:: text

   fme:     synth_cells=78181 die_area_um2=4.8078e+06 cell_area_um2=1.6305e+06
            power_mw=191.34 setup_slack_ns=0.19579 hold_slack_ns=0.042787
   fme_eco: cell_area_um2=1.6342e+06 power_mw=191.41 setup_slack_ns=0.16172
            hold_slack_ns=0.023929 eco_changed_pct=0.67663

The recorded figures equal those of the closing run at 49c2d87, and
runs/signoff.csv came out unchanged. The committed Liberty and LEF views
of both steppings were byte for byte those that this run built (cmp).

Own checks
----------

.. code-block:: text

   core_clk registers 10936  min 2.315  max 2.810  mean 2.453 (at most 3.0)  skew 0.495 (at most 0.50)
   SRAM clock pins       14  min 1.910  max 2.083  mean 1.995  lead on the registers 0.458 (0.35 to 0.65)
   CLOCK_TREE PASS
   hold buffer share    0.69% (limit 10.0%)          base; 0.69% with the stepping's
   ECO share               0.13% (bar 4.0%)          estimate on the base
   core 2761.4 x 1727.5 um, aspect 1.599, floorplan utilization 53.3%
   scan flush: eight chains (43, 1,562 to 1,563 flops), pass on both databases
   four-state reset: pass

The stepping's changes, counted by ``make eco-picture`` (scripts run on
this clone's databases): 174 cells added (167 buffers of the ECO, 7
antenna diodes of its routes), 266 resized, none moved or removed, 440 of
98,940 instances without fill (0.445%). sign-off's ``eco_changed_pct``,
0.677%, counts on its own basis.

Flow and sign-off on the same endpoints
---------------------------------------

The automotive stepping's port hold, which an earlier stepping run read
at +0.025 ns in the flow and -0.013 ns in sign-off, read on the release
run's final ECO database at the fast corner, func mode, with the
stepping's constraints. The flow's figure comes from
``scripts/endpoint_hold.tcl`` (flow/reports.tcl's session: parasitics
read before the constraints, then ``report_checks`` on the one path);
sign-off's from its ``timing/func/fast_1p32V_m40C/sta.tsv`` of the
stepping's recorded run. Both count the port budget from the clock pin
of ``g_lane[0].u_lane.column_sum[1][84]$_DFF_P_``.

.. list-table::
   :header-rows: 1

   * - path
     - flow (ns)
     - sign-off (ns)
   * - ``mb_data[59]`` to ``u_mb_buf.access_data[59]$_DFFE_PP_/D``, hold
     - 0.0721
     - 0.072118
   * - worst hold, ``u_interp.buffer_pixel[1][226]`` to
       ``u_window.group_data[2][156]`` (``timing_func_fast_hold.rpt``)
     - 0.024
     - 0.023941
   * - worst setup at slow, ``u_mb_buf.g_buf[0].u_sram.u_macro`` to
       ``u_mb_buf.mb_pixels[47]`` (``timing_func_slow_setup.rpt``)
     - 0.162
     - 0.16172
