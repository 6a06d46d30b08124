Hand-off reports of the automotive stepping: excerpts
=====================================================

Excerpts of the timing and IR reports that make eco-views wrote beside
the hand-off views of the automotive stepping, in the release run of
release 1.1 (make signoff in a fresh clone of 8e886e8, whose committed
views were those of 5836ffe by its sign-off step, then make eco-views in
the same clone), with the stepping's constraints (60 ps more hold
uncertainty, 0.7 ns transition). The timing reports come from
flow/reports.tcl, one session for each mode and corner with the
parasitics scaled to that corner; the IR reports are taken from the log
of that run's ir check of the stepping. Each excerpt is the report's
head: worst slack, total negative slack, and the first path's start and
end points and slack. Written by scripts/handoff_excerpts.py from the
folder build/fme_eco/views.

``timing_func_slow_setup.rpt``

.. code-block:: text

   setup, func mode, slow corner, worst 20 paths
   worst slack max 0.188
   tns max 0.000
   Startpoint: u_mb_buf.g_buf[1].u_sram.u_macro
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_mb_buf.mb_pixels[59]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
   0.188   slack (MET)

``timing_func_slow_hold.rpt``

.. code-block:: text

   hold, func mode, slow corner, worst 20 paths
   worst slack min 0.090
   tns min 0.000
   Startpoint: u_window.group_data[0][62]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_window.g_plane[0].g_group[2].u_sram.u_macro
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
   0.090   slack (MET)

``timing_func_fast_setup.rpt``

.. code-block:: text

   setup, func mode, fast corner, worst 20 paths
   worst slack max 2.301
   tns max 0.000
   Startpoint: mb_valid (input port clocked by core_clk)
   Endpoint: u_mb_buf.mb_ready$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
   2.301   slack (MET)

``timing_func_fast_hold.rpt``

.. code-block:: text

   hold, func mode, fast corner, worst 20 paths
   worst slack min 0.028
   tns min 0.000
   Startpoint: u_interp.g_unit[0].sample_store[1][10]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_interp.g_unit[0].sample[9]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
   0.028   slack (MET)

``timing_shift_slow_setup.rpt``

.. code-block:: text

   setup, shift mode, slow corner, worst 20 paths
   worst slack max 22.974
   tns max 0.000
   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: u_sched.rd_col[4]$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
   22.974   slack (MET)

``timing_shift_slow_hold.rpt``

.. code-block:: text

   hold, shift mode, slow corner, worst 20 paths
   worst slack min 0.090
   tns min 0.000
   Startpoint: u_window.group_data[0][62]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_window.g_plane[0].g_group[2].u_sram.u_macro
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
   0.090   slack (MET)

``timing_shift_fast_setup.rpt``

.. code-block:: text

   setup, shift mode, fast corner, worst 20 paths
   worst slack max 27.186
   tns max 0.000
   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: u_cfg.lambda_table[511]$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
   27.186   slack (MET)

``timing_shift_fast_hold.rpt``

.. code-block:: text

   hold, shift mode, fast corner, worst 20 paths
   worst slack min 0.028
   tns min 0.000
   Startpoint: u_interp.g_unit[0].sample_store[1][10]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_interp.g_unit[0].sample[9]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
   0.028   slack (MET)

``ir_VDD.rpt``

.. code-block:: text

   Supply voltage   : 1.20e+00 V
   Worstcase voltage: 1.20e+00 V
   Average voltage  : 1.20e+00 V
   Average IR drop  : 3.65e-04 V
   Worstcase IR drop: 1.35e-03 V
   Percentage drop  : 0.11 %

``ir_VSS.rpt``

.. code-block:: text

   Supply voltage   : 0.00e+00 V
   Worstcase voltage: 1.74e-03 V
   Average voltage  : 3.75e-04 V
   Average IR drop  : 3.75e-04 V
   Worstcase IR drop: 1.74e-03 V
   Percentage drop  : 0.14 %
