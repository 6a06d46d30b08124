First whole sign-off run
========================

``signoff run signoff/fme.toml`` (signoff 1.6d, ten jobs) on the routed
database and GDS built by ``make route``, ``flow/final.tcl`` and
``flow/gds.py`` of commit 08051e1, with the configuration before the
structure and crossing entries were added. Verdict lines:

.. code-block:: text

   PASS  lock, design, size, bench, coverage, placement, grid, equiv, macros,
         parasitics, corners, gatesim, constrained, exceptions, sdc, power,
         mutants, routing, ir, lvs
   FAIL  structure    4 of 6 items passed
   FAIL  antenna      0 of 1 items passed
   FAIL  crossings    1 of 2 items passed
   FAIL  electrical   9 of 19 items passed
   FAIL  slack        32 of 39 items passed
   FAIL  clocks       14 of 16 items passed
   FAIL  rtl          4 of 6 items passed
   FAIL  drc          3 of 4 items passed
   ERROR record       runs/signoff.csv has no row for fme: run once with --record
   SIGNOFF FAIL fme (not signed off): 21 passed; failed: rtl, structure, crossings, antenna, drc, slack, clocks, electrical, record

Lines of the failing checks:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.95662 ns (at least 0), u_window.rd_data[696]$_DFF_P_/Q to u_align.al_cur[280]$_DFFE_PP_/D; 183 of 23005 endpoints miss, by 38.56 ns in all
   fail hold/func/slow_1p08V_125C: -0.18745 ns (at least 0), u_window.group_data[0][168]$_DFFE_PP_/Q to u_window.g_plane[0].g_group[0].u_sram.u_macro/A_DIN[40]; 21 of 23000 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.13292 ns (at least 0), ... 150 of 23000 endpoints miss, by 5.357 ns in all
   fail slew/func/slow_1p08V_125C: 152 pins over; worst _123026_/A 2.912 ns (at most 1.2), u_window.rd_data[700]$_DFF_P_/SCD 2.84 ns (at most 1.2)
   fail capacitance/func/slow_1p08V_125C: 16 pins over; worst u_window.rd_data[701]$_DFF_P_/Q 451.6 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 237.64 ps (at most 150), u_window.rd_data[207]$_DFF_P_/CLK; 1 of 10979 pins over
   fail nets: 111 nets break an antenna rule: _000018_ on Metal3 at place22146/A (ratio 335.43, at most 200.00) and 110 more
   fail outputs: 12 of 214 outputs differ from the RTL: res_data[27], res_data[35], res_data[37], res_data[45], res_data[53] and 7 more
   fail registers: 3612 of 10478 registers' next states differ from the RTL
   fail constant_output: 22 constant outputs not listed under [[allow]]
   fail unread_input: 20 unread inputs not listed under [[allow]]
   fail unlisted/func: 5253 crossings with no [[crossing]] entry

Diagnosis
---------

- Setup, slew and capacitance share one cause. Each read register is fixed
  at its macro pin in a channel, and its output runs to the aligner in the
  spine, up to 800 um, with no buffer: the placement repair treated the
  fixed register's net as it found it, and nothing repaired it after
  routing. The same flops' scan inputs come from far neighbours in the
  stitch order. A buffer at each channel mouth, and repair after routing,
  are the next run.
- Hold misses are write data inputs of the macros. The macro clock leads
  its registers by 0.483 ns on average at slow but by less on some paths,
  and the macro's input hold at slow is 1.02 ns.
- The clock slew miss is one leaf cluster of read registers stretched
  along a channel.
- The antenna misses are long Metal3 routes made after the repair at
  global route.
- ``rtl`` matched the RTL and the netlist only in part: 660 RTL registers and
  583 netlist registers have no partner, in the lane sums and the
  interpolator's stores. The bench passes on both netlists (``gatesim``) and
  the final netlist is proved equal to the synthesized one (``equiv``). The
  unmatched points are not read yet.
- ``structure`` and ``crossings`` asked for the allowed constant outputs,
  unread inputs and crossing schemes to be listed. With the entries now in
  ``signoff/fme.toml``, ``signoff run --only structure,crossings`` passes
  both (7 of 7 and 8 of 8).

- DRC has 4 markers of NW.b1 (1.8 um between n-wells of different nets):
  the standard-cell rows stop 1.0 um from a macro's pin edge, and the fill
  cells of the nearest row come within 1.8 um of the n-well that each
  window macro has at the middle of that edge. The rows need a halo of at
  least 1.8 um there. Markers inside the kit's macros, such as Metal2
  spacing where two macros abut back to back, are not counted.
- ``record`` needs ``runs/signoff.csv``, written with ``--record`` once a
  whole run passes.

Static IR drop, with feeds only at the chip's TopMetal2 crossings: 1.84 mV
(0.15%) on VDD and 2.01 mV (0.17%) on VSS.

Own checks on the same database
-------------------------------

.. code-block:: text

   SCAN_FLUSH PASS        chains of 43, 1562 and 1563 flops
   RESET_X PASS           no control output unknown in 200 cycles after reset
   CHECK_FLOORPLAN PASS   core 2761.4 x 1727.5 um, aspect 1.599, 53.0%
   CLOCK_TREE PASS        slow: register skew 0.272 ns, mean insertion 1.679 ns, macro lead 0.483 ns
   HOLD_BUFFERS PASS      371 cells, 6058 um2, 0.39% of cell area
   ECO_ESTIMATE PASS      500 hold endpoints, 0 nets over 0.7 ns, 0.53%

The ECO estimate is not trusted: it reads no net over 0.7 ns at slow
where signoff finds 152 pins over 1.2 ns, and its count of hold endpoints
stops at exactly 500. Both are listed in ``signoff/pending``.
