source [file join [file dirname [info script]] common.tcl]

read_db $build/cts.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints $flow_dir/fme_func.sdc
set reports $build/reports

# GLOBAL ROUTE
# TopMetal1 and TopMetal2 carry supplies only. Clock nets stay off Metal2,
# which the cell pins crowd.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
# The horizontal layers keep a smaller reserve, since the read data of each
# channel leaves through its mouth on Metal3 and Metal5 alone, and that is
# where the router left its last overflow with 0.3 on every layer.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.3
set_global_routing_layer_adjustment Metal5 0.15

# A remaining overflow is let through, reported, and judged by the detailed
# router's violation count.
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose -allow_congestion

proc report_slack {file} {
  utl::teeFileBegin $file
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  utl::teeFileEnd
}
estimate_parasitics -global_routing
report_slack $reports/grt_summary.txt

# HOLD REPAIR
# Hold is repaired again with the routed wire estimates, which are longer
# than the placement's. Setup reads pessimistic here and waits for the
# extracted database.
global_route -start_incremental
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_incremental.rpt -allow_congestion
estimate_parasitics -global_routing
report_slack $reports/grt_repaired.txt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30

# FILL
# Fill cells only, since the kit's decap cells break a Metal1 rule.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies
write_db $build/grt.odb

# DETAILED ROUTE
set_thread_count $::env(ROUTE_CORES)
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
write_db $build/routed.odb

check_antennas -report_file $reports/antenna.rpt
