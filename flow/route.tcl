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
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.3
}

# The window channels hold read registers at their edges and nothing else,
# so their horizontal layers need little room for pin access and keep a
# smaller reserve. Each carries about 270 signals of its two macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax] [$inst getOrient]]
  }
}
set channels 0
dict for {x stack} $columns {
  set stack [lsort -integer -index 0 $stack]
  for {set k 0} {$k < [llength $stack] - 1} {incr k} {
    lassign [lindex $stack $k] lower_y0 lower_y1 x1 lower_orient
    lassign [lindex $stack [expr {$k + 1}]] upper_y0 upper_y1 x1 upper_orient
    if {$lower_orient ne "MX" || $upper_orient ne "R0"} {
      continue
    }
    set region [list [expr {double($x) / $dbu}] [expr {double($lower_y1) / $dbu}] \
      [expr {double($x1) / $dbu}] [expr {double($upper_y0) / $dbu}]]
    set_global_routing_region_adjustment $region -layer Metal3 -adjustment 0.1
    set_global_routing_region_adjustment $region -layer Metal5 -adjustment 0.1
    incr channels
  }
}
if {$channels != 6} {
  error "expected six window channels, found $channels"
}
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
utl::teeFileBegin $reports/grt_summary.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
utl::teeFileEnd
write_db $build/grt.odb

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30

# FILL
# Fill cells only, since the kit's decap cells break a Metal1 rule.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies

# DETAILED ROUTE
set_thread_count $::env(ROUTE_CORES)
detailed_route \
  -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
write_db $build/routed.odb

check_antennas -report_file $reports/antenna.rpt
