Release 1.1: the release run
============================

We made one ``make signoff`` in a fresh clone of commit 8e886e8 beside the
project folder, with an empty HOME, in one piece: synthesis to GDS, the
timing views, both levels' sign-off runs with ``--record``, the
automotive stepping's build and every own script. In the same clone we
then ran ``signoff run signoff/fme.toml --release`` and ``signoff run
signoff/fme_eco.toml --release``, each with its own ``--out``, and
``make power-breakdown``, ``make eco-picture``, ``make views`` and
``make eco-views``. signoff 1.6d. The flow's threads were pinned
(``NUM_CORES`` 4, ``ROUTE_CORES`` 7) and each sign-off run used 7.

The clone moved on three times, each time by a commit that changes only
files that no stage of ``make`` reads:

- 5836ffe, the timing views of both steppings, written by ``make views``
  and ``make eco-views`` on a build of 8e886e8's flow from attempt 3's
  routed database. It was pulled at 00:19, during the tree and route
  stages, two hours before the first sign-off run.
- 003a886, the base's figures in ``runs/signoff.csv`` as its recorded run
  wrote them, committed before the base's ``--release`` run.
- 071d498, the stepping's figures from its recorded run, committed
  before the stepping's ``--release`` run.

Release 1.1 is 071d498. The build reproduced the earlier build of the same
flow exactly: every database up to the third repair round had the same
size, and its Liberty and LEF views of both steppings were byte for
byte those of 5836ffe (cmp), which ``rebuilt`` confirmed.

The base's ``--release`` run started once the base's recorded run had
ended and beside the stepping's recorded run, which ``scripts/signoff.sh``
starts only after the base's. Memory fell to 1 GB free (8 GB available)
with the two sign-off runs and the base's timing reports side by side.

Times (UTC, 2026-12-24 to 25): clone and start 23:25, placement 00:12,
routed 01:27, final database 02:12, base's recorded run 02:14 to 03:15,
stepping and its views built by 02:59, stepping's recorded run 03:16 to 04:08,
base's release run 03:17 to 03:37, stepping's release run 04:12 to 04:30,
``make signoff`` ended 04:08 with exit status 0.

Verdicts
--------

Excerpts of the runs' last lines (build/fme/reports/signoff.txt,
build/fme_eco/reports/signoff.txt and the release runs' output).

.. code-block:: text

   make signoff, base (--record):
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 940 s
   PASS  drc          3 of 3 items passed, 3375 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fme: 30 passed; not applicable: frozen, levels, faults, record

   make signoff, automotive stepping (--record):
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  electrical   19 of 19 items passed, 214 s
   PASS  slack        39 of 39 items passed, 217 s
   PASS  frozen       5 of 5 items passed, 475 s
   PASS  drc          3 of 3 items passed, 3390 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fme_eco: 31 passed; not applicable: levels, faults, record

   signoff run signoff/fme.toml --release:
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1022 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1065 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fme: 31 passed; not applicable: frozen, levels, faults

   signoff run signoff/fme_eco.toml --release:
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 439 s
   PASS  mutants      2 of 2 items passed, 709 s
   PASS  drc          3 of 3 items passed, 1080 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fme_eco: 32 passed; not applicable: levels, faults

   scripts/signoff.sh:
   signoff: 12 passed, 0 failed

Figures
-------

.. code-block:: text

   fme:     synth_cells=74826 die_area_um2=4.8078e+06 cell_area_um2=1.5335e+06
            power_mw=132.78 setup_slack_ns=0.18453 hold_slack_ns=0.027088
   fme_eco: cell_area_um2=1.5381e+06 power_mw=132.87 setup_slack_ns=0.1883
            hold_slack_ns=0.028029 eco_changed_pct=0.72568

Against release 1.0 (``runs/release.rst``), the base's power fell from
191.34 to 132.78 mW and its cell area from 1.6305e6 to 1.5335e6 um2,
with 74,826 cells synthesized against 78,181. Setup fell from +0.196 to
+0.185 ns and hold from +0.043 to +0.027 ns. The split by kind and unit
is in "Release 1.1: power by kind and unit".

Mutants counted 30 of 30 and 17 of 20 control mutants in the recorded
run, which also runs the gate-enable bench, and 29 of 30 and 16 of 20 in
the ``--release`` run, which counts only the locked bench (survivors 29,
94, 95, 98 and 106 there).

Own checks
----------

.. code-block:: text

   core_clk registers 10939  min 2.700  max 3.164  mean 2.890 (at most 3.0)  skew 0.464 (at most 0.50)
   SRAM clock pins       14  min 2.339  max 2.449  mean 2.390  lead on the registers 0.500 (0.35 to 0.65)
   CLOCK_TREE PASS
   hold buffer share    1.19% (limit 10.0%)          base; 1.18% with the stepping's
   ECO share               0.15% (bar 4.0%)          estimate on the base
   core 2761.4 x 1727.5 um, aspect 1.599, floorplan utilization 52.6%
   scan flush: eight chains (43, 1,562 to 1,563 flops), pass on both databases
   four-state reset: pass

The stepping's changes, counted by ``make eco-picture`` on this clone's
databases: 244 cells added (232 buffers and one delay cell of the ECO,
11 antenna diodes of its routes), 235 resized, none moved or removed, 479
of 94,243 instances without fill (0.508%). sign-off's ``eco_changed_pct``
counts on its own basis. The ECO's own logs give 223 added and 228
resized in its first round (44 slow nets buffered), 10 and 7 in its
second (one).
