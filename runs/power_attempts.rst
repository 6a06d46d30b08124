Power recovery: the attempts
============================

Three attempts at the power goal (``power_mw`` at most 160), each built
through the whole flow and judged by sign-off's power analysis on the
workload. Release 1.0 is the starting point: 191.3 mW, of which the clock
network took 65.4 mW ("Release 1.0: power by kind and unit"). Power
figures are sign-off's own analysis at the typical corner; the split by
kind comes from ``scripts/power_breakdown.py`` on each run's power table
and netlist. Cell area is the placed standard-cell area (the flow's design
area less the 1,219,145 um2 of the 14 macros), which for release 1.0
gives sign-off's own 1,630,456 um2. Tree power is ``scripts/tree_power.tcl``
on the tree-stage database (``cts.odb``), at the typical corner with
every gate counted open, so it overstates what the workload draws.

Skew and lead are ``scripts/clock_tree.tcl`` on the final database and
its extracted parasitics at the slow corner, against the specification's
bars: core_clk register skew at most 0.50 ns, mean insertion at most
3.0 ns, macro lead 0.35 to 0.65 ns.

Power by kind
-------------

==============  ===========  =========  =========  =========  ===========
Kind (mW)       Release 1.0  Attempt 1  Attempt 2  Attempt 3  Release 1.1
==============  ===========  =========  =========  =========  ===========
Clock network        65.418     49.382     45.487     36.388       36.441
Registers            57.341     56.752     50.045     50.019       50.019
Macros               44.103     44.103     23.607     23.607       23.607
Logic                24.482     24.338     22.788     22.711       22.711
Total               191.345    174.575    141.927    132.725      132.779
==============  ===========  =========  =========  =========  ===========

Attempt 1: the tree alone
-------------------------

What changed
   The clock tree of 73f658a (``flow/cts.tcl``) on the release 1.0
   design: the RTL and every other flow step of e92f7d5, which are
   release 1.0's, built on release 1.0's placed database (identical by
   cmp). Leaves start at ``sg13g2_buf_2`` with no dummy loads, leaf
   buffers far from their branch buffer move to a near branch net of the
   same depth, and each leaf is sized against the median arrival once
   the macro branch is in place.

Gating
   Release 1.0's six unit gates, unchanged.

Figures
   - Tree power at the tree stage 46.0 mW (2,457 cells, 59,614 um2)
     against 77.5 mW (2,456 cells, 111,012 um2) for release 1.0's tree
     on the same placement.
   - Sign-off power 174.6 mW; clock network 49.4 mW.
   - Cell area 1,599,391 um2 against 1,630,456.
   - Flow's final timing: setup +0.098 ns, hold +0.022 ns.
   - Sign-off was run for ``power`` and ``clocks`` only
     (``--only power,clocks``). ``clocks`` failed: 6 register clock pins
     over the 150 ps clock slew limit at the typical corner, worst
     182.18 ps at ``u_window.rd_data[105]``.
   - Register skew 0.705 ns (FAIL), mean insertion 2.652 ns, macro lead
     0.648 ns.

What limits it
   At the tree stage the leaves spanned 2.41 to 2.70 ns; after routing
   the registers spanned 2.20 to 3.02 ns. The post-route repair then
   gave 246 registers with slow edges an ``sg13g2_buf_8`` each and padded
   2,245 early leaves. The per-register buffers load the small leaves
   they hang on, which is where the slew failures sit.

Attempt 2: clock gates, window reads and the tree
-------------------------------------------------

What changed
   Commit 73f658a: the RTL of e4bc42d (the eight macros of words w0 and
   w1 read only when the read is used; per-group read-word gates; per
   unit pixel and sample gates; per entry and plane output buffer gates;
   29 gates in all) with attempt 1's tree.

Gating
   Open shares in the workload, from the sign-off activity (the gate
   bench counts the same from the bench run): lanes 75.5 %, interpolator
   pipeline 76.7 %, read registers 63.1 %, read words 41.4 to 42.7 %,
   pixel and sample stores 45.8 % (units 0 to 3) and 30.5 % (units 4 and
   5), output buffer entries and planes 19.8 % each, configuration 0.4 %.

Figures
   - Synthesis 74,826 cells and 1,131,436 um2 against 78,181 and
     1,164,942 um2.
   - Tree power at the tree stage 48.1 mW (2,766 cells, 86,712 um2).
   - Sign-off power 141.9 mW: clock network 45.5, registers 50.0, macros
     23.6 (window store 22.1 against 42.6), logic 22.8.
   - Cell area 1,575,857 um2 (sign-off 1.5759e6).
   - Setup +0.189 ns, hold +0.033 ns (sign-off).
   - Sign-off of the base: SIGNOFF FAIL on four checks.
     ``electrical``: 8 clock buffer outputs over the kit's fanout of
     eight, worst 32, each the root buffer behind an output buffer or
     pixel gate. ``clocks``: 9 register clock pins over 150 ps at the
     typical corner, worst 194.54 ps at
     ``g_lane[1].u_lane.source_a[13]``. ``rebuilt``: the committed timing
     views are release 1.0's. ``goals``: the power goal was met, so its
     pending row had to go. Every other check passed, ``drc`` and ``lvs``
     included.
   - Register skew 0.777 ns (FAIL), mean insertion 2.852 ns, macro lead
     0.479 ns. The project's other own checks passed on this database.

What limits it
   - Below about 140 sinks the tree builder clustered no registers:
     behind each filter and buffer gate it hung one ``sg13g2_buf_16`` per
     four registers and drove all of them from one root buffer.
   - The gates sat where the builder put them, and their registers'
     means lay 0.25 ns before to 0.40 ns after the mean of all registers
     at the tree stage.
   - The post-route repair gave 282 registers with slow edges an
     ``sg13g2_buf_8`` each. The leaf ``clkbuf_leaf_55`` of lane 1, an
     ``sg13g2_buf_2``, ended driving seven such buffers and one register,
     the one with the 194.54 ps edge. Of the 48 registers more than
     0.45 ns before the latest, most hang behind such per-register
     buffers.

Attempt 3: the tree and the repair for the gated design
-------------------------------------------------------

What changed
   Commit 5cdf1b1: attempt 2's RTL; the tree step rebuilds every gated
   tree of at most 300 registers under the kit's fanout of eight and
   feeds each gate from the ungated tree where its registers meet the
   mean (208d149); the repair after routing sizes up slow leaves instead
   of giving each register a buffer (208d149), and clocks a far register
   through a buffer of its own fed from a leaf's net whose arrival lies
   between 0.15 ns before the mean and 0.10 ns before the latest register
   (cd7ffae, bd22cbf, 5cdf1b1); the stepping's ECO buffers the nets it
   leaves over 0.66 ns. Built from attempt 2's placed database (the same
   placement inputs), the route and repair at 7 threads. The route stage
   and all before it ran at 208d149's content; the three later commits
   change only the repair after routing, whose two rounds ran again.

Gating
   As attempt 2 (same RTL).

Figures
   - Tree power at the tree stage 42.6 mW (2,425 cells, 64,299 um2)
     against 48.1 mW for attempt 2's tree on the same placement.
   - Sign-off power 132.7 mW: clock network 36.4 (1,065
     ``sg13g2_buf_16`` against 1,649), registers 50.0, macros 23.6,
     logic 22.7.
   - Cell area 1,533,237 um2 (flow), against 1,575,857 and release 1.0's
     1,630,456.
   - Flow's final timing: setup +0.189 ns, hold +0.046 ns.
   - Register skew 0.545 ns (FAIL, bar 0.50), from 2.618 to 3.163 ns,
     mean insertion 2.888 ns, macro lead 0.499 ns. 13 registers lie more
     than 0.50 ns before the latest and 143 more than 0.45 ns.
   - Sign-off of the base, with the timing views of this build copied
     into ``views/fme`` before the run so that ``rebuilt`` compares them
     (``make signoff`` in a clone of 5cdf1b1 beside the project folder,
     with the pending rows of the power goal removed): SIGNOFF PASS, 29
     checks passed, ``drc`` (3,390 s) and ``lvs`` included; ``lock`` was
     N/A, since that clone has no lock folder beside it; sign-off's
     figures: power 132.72 mW, setup +0.189 ns, hold +0.046 ns, cell area
     1.5332e6 um2. The mutants run left survivors 94, 95 and 106, as in
     attempt 2. Of the own checks in the same run, scan flush, four-state
     reset, floorplan targets, hold buffers and the ECO estimate passed,
     and the clock tree check failed on the register skew above.
   - Automotive stepping, built by ``make eco`` in the same run: 230
     cells added and 233 resized in two rounds (0.48% and 0.02% of the
     standard cells), 44 and 1 slow nets buffered by the ECO; own hold
     buffer and scan flush checks passed. Its whole sign-off run in the same
     ``make signoff`` (its views copied in likewise): SIGNOFF PASS, 30
     checks passed, ``frozen`` (5 of 5), ``electrical`` (transition at
     0.7 ns), ``slack`` (hold at 60 ps) and ``drc`` (3,547 s) among them;
     power 132.82 mW, setup +0.186 ns, hold +0.027 ns, ``eco_changed_pct``
     0.719. ``scripts/signoff.sh`` ended with 11 of its steps passed and
     one failed, the clock tree check.

What limits it
   The early end is the read registers behind ``u_window.u_read_gate``
   (2.618 to 2.649 ns) and the read words of column group 2 (from
   2.696 ns), two small gated trees that the gate feeds left early; the
   late end is the ungated tree's leaves under the window's and the
   aligner's registers (3.147 to 3.149 ns) and one port register of the
   macroblock buffer behind its own buffer (3.163 ns). The early tail
   step gives each leaf more than 0.45 ns before the latest one
   ``sg13g2_buf_4`` in front of its driver per round. At the start of the
   second round the read gate's leaf ``clknet_gated_547`` stood at
   2.503 to 2.508 ns against a floor of 2.710 ns; its one pad moved it
   about 0.11 ns, to 2.62 ns in the final database, and no round
   followed.

   A trial on the same routed database gave each early leaf up to three
   pads in a chain (as many as its earliest register needed to reach the
   floor, with its latest kept 0.10 ns clear of the latest register).
   The read gate's leaf took two, but the final register skew came out
   0.629 ns (2.535 to 3.164 ns), worse than without it, and the change
   was not kept. Traced afterwards on that trial's final database
   (arrivals by gate group), its earliest registers were four read
   registers (``u_window.column_copies[19]`` to ``[22]``) behind buffers
   of their own, at 2.535 ns. The early tail step had found no leaf of
   their small tree in its window to feed those buffers from, and left
   them as they were.

Release 1.1: attempt 3 with a third repair round
------------------------------------------------

What changed
   Commit 8e886e8: the repair after routing gets a third round, on the
   second round's result and its own extraction. It pads the early end
   once more (a leaf more than 0.45 ns ahead of the latest register gets
   an ``sg13g2_buf_4`` in front of its driver, and a register's own
   buffer with no leaf in its window gets one pad for each 0.04 ns under
   that floor, three at most), then mends setup and hold as the second
   round does. It moves no late leaf, since a leaf fed from an earlier
   branch loads that branch: in the second round of attempt 3, three
   leaves under the branch that took four such leaves came out 0.06 ns
   later (3.088 to 3.147 ns), and nothing timed them again. The first
   two rounds are unchanged.

Trials
   Both on attempt 3's database after its second round (its first two
   rounds reused), with the third round and the final step run by hand:

   ======================================  =============  ==============  ==============
   Third round                             Register skew  Earliest (ns)   Latest (ns)
   ======================================  =============  ==============  ==============
   none (attempt 3)                        0.545 FAIL     2.618           3.163
   one pad for an early register's buffer  0.506 FAIL     2.658           3.164
   one pad for each 0.04 ns under floor    0.464          2.700           3.164
   ======================================  =============  ==============  ==============

   One ``sg13g2_buf_4`` in front of a buffer that drives one register
   moved it by 0.043 ns, against about 0.1 ns in front of a leaf of
   eight, so the second trial took three pads for each of the two read
   registers still 0.1 ns under the floor. The flow's final timing of
   the second trial: setup +0.185 ns, hold +0.027 ns (against +0.046 ns
   in attempt 3, since the padded registers capture later). Its
   automotive stepping (``make eco``): setup +0.188 ns, hold +0.028 ns at
   60 ps. The timing views of both steppings were written on these two
   databases and committed (5836ffe).

Release figures
   The release run of release 1.1 built the same databases from a fresh
   clone ("Release 1.1: the release run"): register skew 0.464 ns, sign-off
   power 132.78 mW (clock network 36.4, registers 50.0, macros 23.6,
   logic 22.7), cell area 1.5335e6 um2, setup +0.185 ns, hold +0.027 ns,
   SIGNOFF PASS on both levels. The clock network is 0.05 mW above
   attempt 3's, from the 17 ``sg13g2_buf_4`` pads that the third round
   added (2,502 clock network cells against 2,485).

Power by unit
-------------

The tables below are excerpts of ``scripts/power_breakdown.py``'s output
(its "Power by unit and kind" table, in mW), run on each attempt's
sign-off power table, final netlist and activity file, as in "Release
1.0: power by kind and unit".

Attempt 1:

============  =============  =========  ======  ======  =======
Unit          Clock network  Registers  Macros   Logic    Total
============  =============  =========  ======  ======  =======
g_lane[0]             3.670      6.050   0.000   3.707   13.426
g_lane[1]             4.757      6.028   0.000   3.765   14.550
g_lane[2]             6.019      6.117   0.000   3.647   15.782
u_align               2.632      4.170   0.000   4.893   11.695
u_apb                 0.081      0.088   0.000   0.001    0.170
u_apb_reset           0.000      0.004   0.000   0.000    0.004
u_cfg                 0.415      0.121   0.000   0.003    0.539
u_compare             1.810      2.582   0.000   0.131    4.522
u_core_reset          0.031      0.014   0.000   0.000    0.045
u_interp             15.085     18.788   0.000   5.291   39.164
u_mb_buf              0.672      1.082   1.526   0.824    4.104
u_ref_in              0.218      0.561   0.000   0.171    0.949
u_sched               0.889      1.771   0.000   0.040    2.699
u_window              8.851      9.378  42.577   1.671   62.478
top                   4.253      0.000   0.000   0.194    4.448
Total                49.382     56.752  44.103  24.338  174.575
============  =============  =========  ======  ======  =======


Attempt 2:

============  =============  =========  ======  ======  =======
Unit          Clock network  Registers  Macros   Logic    Total
============  =============  =========  ======  ======  =======
g_lane[0]             3.372      6.021   0.000   3.961   13.354
g_lane[1]             5.094      5.986   0.000   3.835   14.915
g_lane[2]             2.862      6.063   0.000   3.521   12.446
u_align               2.542      4.182   0.000   4.151   10.875
u_apb                 0.091      0.088   0.000   0.002    0.181
u_apb_reset           0.000      0.004   0.000   0.000    0.004
u_cfg                 0.450      0.119   0.000   0.003    0.572
u_compare             2.675      2.620   0.000   0.152    5.448
u_core_reset          0.000      0.013   0.000   0.001    0.015
u_interp             11.788     13.678   0.000   4.048   29.514
u_mb_buf              0.882      1.093   1.528   0.869    4.371
u_ref_in              0.243      0.562   0.000   0.200    1.005
u_sched               1.452      1.792   0.000   0.048    3.292
u_window              8.387      7.824  22.079   1.784   40.075
top                   5.649      0.000   0.000   0.212    5.861
Total                45.487     50.045  23.607  22.788  141.927
============  =============  =========  ======  ======  =======

Attempt 3:

============  =============  =========  ======  ======  =======
Unit          Clock network  Registers  Macros   Logic    Total
============  =============  =========  ======  ======  =======
g_lane[0]             2.963      6.025   0.000   3.966   12.954
g_lane[1]             2.930      5.995   0.000   3.847   12.772
g_lane[2]             2.807      6.063   0.000   3.523   12.394
u_align               2.532      4.183   0.000   4.136   10.851
u_apb                 0.091      0.088   0.000   0.002    0.181
u_apb_reset           0.000      0.004   0.000   0.000    0.004
u_cfg                 0.464      0.119   0.000   0.003    0.585
u_compare             2.681      2.620   0.000   0.152    5.453
u_core_reset          0.000      0.013   0.000   0.001    0.015
u_interp              7.946     13.658   0.000   3.972   25.576
u_mb_buf              0.707      1.092   1.528   0.867    4.193
u_ref_in              0.481      0.562   0.000   0.189    1.231
u_sched               1.356      1.791   0.000   0.049    3.196
u_window              6.636      7.807  22.079   1.790   38.312
top                   4.793      0.000   0.000   0.213    5.007
Total                36.388     50.019  23.607  22.711  132.725
============  =============  =========  ======  ======  =======

