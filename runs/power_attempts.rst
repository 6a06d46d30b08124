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

==============  ===========  =========  =========  =========
Kind (mW)       Release 1.0  Attempt 1  Attempt 2  Attempt 3
==============  ===========  =========  =========  =========
Clock network        65.418     49.382     45.487    pending
Registers            57.341     56.752     50.045    pending
Macros               44.103     44.103     23.607    pending
Logic                24.482     24.338     22.788    pending
Total               191.345    174.575    141.927    pending
==============  ===========  =========  =========  =========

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
