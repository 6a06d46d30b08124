Release 1.2 work: spare cells and metal revision 1
==================================================

We built the base with spare cells from an empty build folder on a fresh
machine: ``make gds`` of 75537af, whose flow stages are those of every
later commit up to this record, with ``NUM_CORES`` 4 and ``ROUTE_CORES``
7. It ran from 13:25 to 17:08 (3 h 43 min), beside a CI run for its first
52 minutes. The three repair rounds after routing took 83 minutes, against
45 in the release 1.1 run. We then ran the own checks on the final
database, wrote its views, built the automotive stepping by ``make``, and
mapped metal revision 1 onto the base. This record keeps the figures of
that build. None of it is a release run.

Spare cells
-----------

The spare stage (``flow/spares.tcl``) placed 74 clusters of 25 cells on a
grid of 238.5 by 168.8 um, 1,850 cells and 25,376 um2, 1.83% of the
standard-cell area at global placement. Grid points on the macro columns
and the channels were dropped. The flops add 148 sinks to the core clock.

.. code-block:: text

   spare grid: 238.5 um by 168.8 um
   spare clusters: 74, 1850 cells, 25376 um2, 1.83% of the standard-cell area

Their cost in the clock network, from the tree stage's own report
(typical corner, every gate open) and ``scripts/clock_tree.tcl`` on the
final database:

=====================================  ===============  ==============
Figure                                 release 1.1      this build
=====================================  ===============  ==============
tree cells, area in um2                2,425, 64,299    2,606, 72,402
tree power at the tree stage           42.6 mW          47.31 mW
core_clk registers                     10,939           11,087
register skew at slow                  0.464 ns         0.455 ns
macro lead at slow                     0.500 ns         0.509 ns
largest clock net fanout               9                8
=====================================  ===============  ==============

The repair after routing now feeds a clock net only up to seven loads, and
no clock net is over eight. The flow's final report still lists three
placement buffers and one gate over a fanout of 8 (13, 13, 10 and 9).

Base: flow report and own checks
--------------------------------

.. code-block:: text

   worst slack max 0.169
   worst slack min 0.050
   core_clk registers 11087  min 2.717  max 3.172  mean 2.859 (at most 3.0)  skew 0.455 (at most 0.50)
   SRAM clock pins       14  min 2.290  max 2.438  mean 2.349  lead on the registers 0.509 (0.35 to 0.65)
   clock nets 2814, largest fanout 8 (at most 8)
   hold buffer share    1.23% (limit 10.0%)
   ECO share               0.14% (bar 4.0%)
   core 2761.4 x 1727.5 um, aspect 1.599, floorplan utilization 52.6%

Scan flush (eight chains, 43 and 1,583 to 1,584 flops), the scan capture
test (60 patterns) and the four-state reset simulation passed on the same
database. The views of this build differ from those of the earlier trial
build (below) in their Liberty timing and not in their LEF, and were
committed as ``views/fme`` (c3e6ea8).

Sign-off power of the base, split by ``scripts/power_breakdown.py`` on the
base's sign-off run of this build (typical corner, workload activity):

=============  ======  =======  ================
Kind            Cells       mW  release 1.1, mW
=============  ======  =======  ================
Clock network    2812   41.765  36.4
Registers       10982   49.975  50.0
Macros             14   23.607  23.6
Logic           80521   22.787  22.7
Spare cells      1850    0.948  none
Total          285376  139.081  132.8
=============  ======  =======  ================

The spares cost about 6.3 mW, of which 5.4 mW is the clock network that
now also reaches their 148 flops. The base stays under the goal of 160 mW.
One spare flop came out of the repair after routing as
``sg13g2_sdfrbpq_2``, since the flops are not held by dont_touch.

Metal revision 1 on the base
----------------------------

The first round of ``eco/metal.tcl`` found 26 clusters within 240 um of
the registers and pins that the change touches, holding every kind that it
needs at least twice over:

.. code-block:: text

   sdfrbpq_1      needed  3, free in the 26 clusters in reach  52
   mux2_1         needed  3, free in the 26 clusters in reach  26
   and2_1         needed  4, free in the 26 clusters in reach  52
   nor3_1         needed  2, free in the 26 clusters in reach  26
   inv_2, nand3_1, nor2_1, a21o_1, nand2_1: needed 1 each, 26 to 52 free

It mapped the change onto 17 spares (3 scan flops, 3 multiplexers, 4
and2, 2 nor3, and one each of inv_2, nand3, nor2, a21o and nand2), routed
48 nets again, and put 2 spare diodes on antenna faults: 19 spares in
use. The change's registers lie far apart: the command copy went beside
the scheduler in the south band and the compare's copy beside the compare
in the spine.

The second round read the 36 signal nets on used spares from the first
round's extraction. Seven were over 0.6 ns at the slow corner, up to
3.81 ns on the CTRL read select, which runs 1.3 mm from the APB side's
registers to ``core_read_data[1]``. Each got a chain of spare buffers, 18
in all. No change endpoint was under the hold margin (the least hold slack
was 0.176 ns), so no delay cell was used, and 43 nets were routed again.

.. code-block:: text

   half_only_keep_quarter: 2.204 ns over 932 um, 4 of its loads behind spare_17_buf_8_0 spare_18_buf_8_0 spare_20_buf_8_0
   spare_23_sdfrbpq_1_1_scan: 1.464 ns over 784 um, 3 of its loads behind spare_24_buf_8_0 spare_25_buf_8_0 spare_26_buf_8_0
   half_only_read_source: 1.736 ns over 1339 um, 1 of its loads behind spare_4_buf_8_0 spare_3_buf_8_0 spare_13_buf_8_0 spare_11_buf_8_0
   half_only_read_select: 3.814 ns over 1312 um, 1 of its loads behind spare_5_buf_8_0 spare_15_buf_8_0 spare_12_buf_8_0 spare_0_buf_8_0
   u_cfg.core_read_data\[1\]$_DFFE_PP_/D: hold slack 0.199 ns, setup slack 0.994 ns

The first attempt at the revision's first round stopped with a Tcl error
at its antenna pass, because ``eco/metal.tcl`` was edited while the run
read it. It was run again from the start on the unchanged first round.

Before the review fix of row H6, the second round would have read none of
these nets. A chain ends at the centre of the net's loads, so a net whose
loads lie far apart (the command copy's output feeds its own hold
multiplexer in the south band and the compare's in the spine) keeps a long
last leg behind its last buffer.

Sign-off runs of this build
---------------------------

``signoff run signoff/fme.toml`` in full, without ``--record`` (18:14 to
19:17, beside the revision's build and run), passed 30 checks, ``drc``
with the kit's extra rules among them (3,652 s). ``record`` failed, since
it compares with the figures that release 1.1 recorded, which the spares
change.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3652 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       15 of 18 items passed, 0 s
           fail cell_area_um2: 1.5719e+06, recorded as 1.5335e+06 (within 3.07e+04)
           fail excepted_endpoints: 5393, recorded as 5101 (within 0.02)
           fail power_mw: 139.08, recorded as 132.78 (within 2.66)
   SIGNOFF FAIL fme (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

``signoff run signoff/fme_m1.toml --only`` every check but bench,
coverage, mutants, drc and record (18:43 to 19:03) passed 26 checks.
``goals`` failed on the two bench figures, which only the bench check
measures. The bench, coverage and mutants of the patched copy passed in a
run of their own on 3f3a26a (``--only lock,design,bench,coverage,mutants``,
5 of 5). The stepping's revision was still in its first round when this
record was written, and the stepping and its revision were not signed off.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 551 s
   PASS  equiv        6 of 6 items passed, 305 s
   PASS  electrical   19 of 19 items passed, 293 s
   PASS  slack        39 of 39 items passed, 297 s
   ERROR goals        2 of 4 items passed, 0 s
   figures: synth_cells=75076 power_mw=139.08 setup_slack_ns=0.16884 hold_slack_ns=0.050185
   frozen figures: cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 101
   SIGNOFF FAIL fme_m1 (not signed off): 26 passed; failed: goals; not applicable: levels, faults; not run: bench, coverage, mutants, drc, record

``scripts/clock_tree.tcl``, the scan flush and the scan capture test
passed on the revision's database.

Earlier trial build
-------------------

An earlier build of the same spare plan (163b895), whose placement stage
was resumed by hand from its global placement after a stop, gave setup
+0.210 ns and hold +0.050 ns in the flow's report and 47.31 mW of tree
power. Its base's sign-off run passed every check it finished; its DRC was
cut short when the machine stopped, and that build was lost with the
machine. Its metal revision ran the second round without reading any
transition.
