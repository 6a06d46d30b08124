Second route: channel mouths and a repair after routing
=======================================================

This run takes the misses of the first whole sign-off run (``first_signoff.rst``)
one by one, each from its report, and rebuilds the design from synthesis
with the scripts of commit 3a67ebe (4 threads, 12 for detailed routing).
The stages were run one make target at a time. The repair stage was run
in a folder of its own, four times over, and its last results were
copied into ``build/fme/`` with their input stamps before ``make
signoff``.

Read data round the columns
---------------------------

The worst setup path of the first run started at a read register of the
east column and reached its first aligner gate through 1.7 mm of wire:

.. code-block:: text

   2  396.2928  2.4893  1.9743  4.3210 ^ u_window.rd_data[696]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   2  125.6438  1.1899  1.9883  6.3093 v _123241_/Y (sg13g2_inv_1)
                                       -0.9566   slack (VIOLATED)

The register sits at (2668, 1187) um in the middle channel of the east
column and the inverter at (2677, 866) um, in the channel below, so their
bounding box is 330 um. The route ran west along the channel to the spine
(x = 1980 um), down the spine, and east again along the lower channel,
since no vertical track crosses a macro. The placer judges wire by the
bounding box, so it saw no reason to keep such gates in the spine. About
60 aligner gates had been placed in the channels despite their soft
blockages, and the slew and capacitance misses were on the same nets.

Each read register now drives a ``sg13g2_buf_4`` fixed at the spine end of
its channel (``read_mouth_*``, 768 in all, in 16 rows by 8 columns per
channel), and the aligners are driven from these buffers. The placed
database has no aligner gate left in a channel (counted per cell type),
and its worst paths are in the interpolator and the macroblock buffer.

Figures that the flow got wrong
-------------------------------

``flow/final.tcl`` extracted the parasitics and reported timing without
reading them back, so its summary (setup +0.887 ns) was timed on pin
loads alone. The clock tree and ECO estimate scripts had the same fault
with ``EXTRACT=1``, which is where the 0.483 ns macro lead and the empty
count of slow nets came from. All three now read the parasitics file, and
``make signoff`` passes ``final.spef`` to the scripts. The figures of the
first run from these scripts are withdrawn.

The flow now applies the 5% on-chip variation of sign-off from the clock
tree on, so that its repairs see the slack that sign-off sees.

RTL comparison
--------------

The ``rtl`` check paired 3,612 registers wrongly because synthesis widened
the register arrays (``l1_difference`` became two words of 36 bits, where
the RTL has eight of 9). Register arrays are now mapped to flops word by
word before synthesis. The 83 RTL registers that synthesis merges into
another register or drops as constant are listed under ``[[retimed]]``.
A run of ``signoff --only rtl`` on the floorplan database then passed
(39 of 37,403 points on random cycles, the rest proved).

Other misses
------------

- Rows stop 2.0 um short of every macro in y (NW.b1 wanted 1.8 um).
- A register that the tree builder hangs on a branch net more than
  150 um from its driver moves to the nearest net of the same tree with
  a spare fanout (24 registers). One such read register, 800 um from its
  driver, broke the clock slew limit.
- Global route is followed by slew, setup and hold repair on its own
  parasitics, each with legalization and an incremental reroute.
- After detailed routing, antenna violations get diodes and are routed
  again, up to three rounds, and fill is placed last.
- A repair stage (``flow/repair.tcl``) works on the routed database with
  parasitics extracted in a session of their own. Extracting in the same
  session rewrote the router's wires in memory, and the next detailed
  route then stopped with DRT-1010 (non-orthogonal wires) on nets that
  the repair had not touched. That was also the cause of the DRT-1010 of
  the first run's trial. The stage repairs the scan enable tree, which the
  earlier repairs skip because it is under case analysis, puts delay cells
  in front of every endpoint under 0.04 ns of hold, legalizes, and routes
  again every net of a new, resized or moved cell.
- Transitions are repaired to 0.66 ns (a slew margin of 45%), below the
  0.7 ns of the automotive stepping.

Flow figures
------------

``make route`` on this commit, 4 threads (12 for detailed routing):

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
   * - placement (ideal clocks, no derate)
     - -0.610
     - -7.51
     -
   * - clock tree and repair (5% derate from here)
     - -0.110
     - -0.25
     - +0.019
   * - global route, before repair
     - -0.633
     - -50.97
     - -0.406
   * - global route, after repair
     - -0.452
     - -3.21
     - -0.130
   * - routed, extracted (``routed.spef``)
     - -0.220
     - -0.27
     - -0.027

Global route ended with no overflow (27% of the resources used), detailed
route with no violation, and the antenna rounds after it with none left
(79 nets, then 0 after one round).

The repair stage
----------------

The repair stage was run four times on the same routed database, each
time from the report of the one before, and each was judged by a whole
sign-off run. Setup is at the slow corner, the rest at every corner.

.. list-table::
   :header-rows: 1

   * - repair
     - setup (sign-off)
     - other misses
   * - slew repair over the whole design, delay cells
     - -0.325 ns, 15 endpoints, the macroblock buffer's read path
     - 27 macro inputs over their 0.6 ns limit, 3 macro outputs over
       64 fF, one port register 0.566 ns early, one clock pin at 150.08 ps
   * - as above at a slew margin of 20%, buffers at macro pins, clock pin
       repair, setup sizing to 0.1 ns
     - -0.396 ns, 26 endpoints, the interpolator
     - 8 pins over 1.2 ns, all behind one ``sg13g2_buf_1`` that the slew
       repair put on a data net (215 fF)
   * - slew repair held to the scan enable tree, setup sizing to 0.2 ns
     - -0.239 ns, 22 endpoints, ``u_interp.read_pointer`` to the window's
       write data registers
     - none besides setup
   * - as above, timed with the RC corners of sign-off
     - -0.048 ns, 5 endpoints, the interpolator's diagonal filter
     - hold -0.004 ns at fast, one macro input

In the first repair, the slew repair saw every net at its extracted load
and put small buffers on long data nets, sized for wires that were not
routed yet. The macro pin misses came from such buffers, left 400 um or
more from a macro pin. The second repair moved the macro pins to buffers
of their own, and put the port register back on a leaf net and the
macroblock buffers' clock leaves on a driver of their own, which cleared
every clock miss. Its slew repair still buffered data nets, and one
``sg13g2_buf_1`` drove 215 fF at 1.36 ns. The third repair holds every
net but the scan enable and test mode trees with dont_touch during the
slew repair, and it is the one in this commit.

The third repair left a setup miss through the high-fanout select tree
of the interpolator's read pointer (a chain of ``sg13g2_buf_1`` and
``sg13g2_buf_2`` at 0.35 to 0.7 ns a stage). The flow read that path at
+0.207 ns and sign-off at -0.239 ns. Timed by OpenROAD, sign-off's
database with the flow's parasitics file gave +0.207 ns, and the flow's
database with sign-off's slow parasitics file gave -0.239 ns, so the
files differ while their resistances and capacitances are the same: the
slow file says ``*C_UNIT 1.12 PF`` and the fast one ``*C_UNIT 0.88 PF``.
Sign-off times the slow corner with 12% more wire capacitance and the
fast corner with 12% less. ``flow/parasitics.tcl`` now reads the
extracted file once for each corner with the same scaling, in the repair
stage and in the final report. On the routed database this moved the
worst setup slack from -0.220 to -0.625 ns before repair.

Two other ideas were tried and dropped. The setRC script of the platform
sets 2 ohm per cut where the technology LEF gives 20, and the databases
carry the 2 ohm; setting the LEF's values before extraction gave an
identical parasitics file, so extraction does not read them. A repair
that also fixed the four nets over the fanout limit with buffers of four
times the drive or more was started and stopped, since sign-off passes
fanout on the third repair's database.

The fourth repair is the one in this commit. With the RC corners, the
flow's final report reads what sign-off reads: -0.048 ns of setup against
sign-off's -0.04773 ns, and -0.004 ns of hold against -0.00363 ns.

Sign-off lines of that run:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.04773 ns (at least 0), u_interp.g_unit[2].sample_store[0][46]$_DFFE_PP_/Q to u_interp.g_unit[2].diagonal_inner[15]$_DFF_P_/D; 5 of 23005 endpoints miss, by 0.1973 ns in all
   fail hold/func/fast_1p32V_m40C: -0.00363 ns (at least 0), u_window.group_data[2][144]$_DFFE_PP_/Q to u_window.g_plane[2].g_group[0].u_sram.u_macro/A_DIN[16]; 1 of 23000 endpoints miss, by 0.00363 ns in all
   fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2374.16, 1611.45) in fme, (397.36, 1611.45) in fme
   SIGNOFF FAIL fme (not signed off): 24 passed; failed: antenna, clocks, electrical; open: drc, slack, record

``antenna``, ``clocks`` and ``electrical`` failed only on pending rows that
the run found nothing under; those rows are removed in this commit. The
NW.b1 markers are the strips between the row under the top macro of each
column and the macro's n-well, which reaches 0.225 um below the outline
(1.565 um against 1.8 um); the halo of 2.0 um needs about 2.3 um there.

Own checks on the same database, with ``final.spef``:

.. code-block:: text

   core_clk registers 10936  min 1.857  max 2.523  mean 2.222 (at most 3.0)  skew 0.666 (at most 0.50, FAIL)
   SRAM clock pins       14  min 1.759  max 1.935  mean 1.842  lead on the registers 0.380 (0.35 to 0.65)
   hold buffer share    1.39% (limit 10.0%)
   ECO share               0.11% (bar 4.0%)
   SCAN_FLUSH PASS
   CHECK_FLOORPLAN PASS

Not done: the repair stage does not buffer, so paths that sizing cannot
mend stay; its hold and setup loops see no parasitics on the nets that
they change. The tree step's move of far registers should choose leaf
nets only; the repair stage now moves the one register that it put on a
branch net.
