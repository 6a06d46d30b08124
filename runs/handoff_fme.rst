Hand-off reports of the consumer base: excerpts
===============================================

Excerpts of the timing and IR reports that make views wrote beside the
hand-off views of the consumer base, in the release run (make signoff in
a fresh clone of 2566cd5, then make views in the same clone). The timing
reports come from flow/reports.tcl, one session for each mode and corner
with the parasitics scaled to that corner; the IR reports are taken from
the log of that run's ir check. Each excerpt is the report's head: worst
slack, total negative slack, and the first path's start and end points
and slack. Written by scripts/handoff_excerpts.py from the folder
build/fme/views.

``timing_func_slow_setup.rpt``

.. code-block:: text

   setup, func mode, slow corner, worst 20 paths
   worst slack max 0.196
   tns max 0.000
   Startpoint: u_mb_buf.g_buf[1].u_sram.u_macro
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_mb_buf.mb_pixels[54]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
   0.196   slack (MET)

``timing_func_slow_hold.rpt``

.. code-block:: text

   hold, func mode, slow corner, worst 20 paths
   worst slack min 0.059
   tns min 0.000
   Startpoint: u_window.group_data[1][55]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_window.g_plane[1].g_group[2].u_sram.u_macro
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
   0.059   slack (MET)

``timing_func_fast_setup.rpt``

.. code-block:: text

   setup, func mode, fast corner, worst 20 paths
   worst slack max 2.232
   tns max 0.000
   Startpoint: mb_valid (input port clocked by core_clk)
   Endpoint: u_mb_buf.access_data[7]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
   2.232   slack (MET)

``timing_func_fast_hold.rpt``

.. code-block:: text

   hold, func mode, fast corner, worst 20 paths
   worst slack min 0.043
   tns min 0.000
   Startpoint: u_interp.buffer_pixel[1][226]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_window.group_data[2][156]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
   0.043   slack (MET)

``timing_shift_slow_setup.rpt``

.. code-block:: text

   setup, shift mode, slow corner, worst 20 paths
   worst slack max 23.447
   tns max 0.000
   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: g_lane[0].u_lane.u_clock_gate.u_cell
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
   23.447   slack (MET)

``timing_shift_slow_hold.rpt``

.. code-block:: text

   hold, shift mode, slow corner, worst 20 paths
   worst slack min 0.059
   tns min 0.000
   Startpoint: u_window.group_data[1][55]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_window.g_plane[1].g_group[2].u_sram.u_macro
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
   0.059   slack (MET)

``timing_shift_fast_setup.rpt``

.. code-block:: text

   setup, shift mode, fast corner, worst 20 paths
   worst slack max 27.375
   tns max 0.000
   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: g_lane[0].u_lane.u_clock_gate.u_cell
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
   27.375   slack (MET)

``timing_shift_fast_hold.rpt``

.. code-block:: text

   hold, shift mode, fast corner, worst 20 paths
   worst slack min 0.043
   tns min 0.000
   Startpoint: u_interp.buffer_pixel[1][226]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_window.group_data[2][156]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
   0.043   slack (MET)

``ir_VDD.rpt``

.. code-block:: text

   Supply voltage   : 1.20e+00 V
   Worstcase voltage: 1.20e+00 V
   Average voltage  : 1.20e+00 V
   Average IR drop  : 4.84e-04 V
   Worstcase IR drop: 1.76e-03 V
   Percentage drop  : 0.15 %

``ir_VSS.rpt``

.. code-block:: text

   Supply voltage   : 0.00e+00 V
   Worstcase voltage: 1.77e-03 V
   Average voltage  : 5.04e-04 V
   Average IR drop  : 5.04e-04 V
   Worstcase IR drop: 1.77e-03 V
   Percentage drop  : 0.15 %
