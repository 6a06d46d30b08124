source [file join [file dirname [info script]] .. flow common.tcl]
set eco_dir [file dirname [file normalize [info script]]]

# Each round reads a routed database and its parasitics and writes a
# routed database, so that a second round can mend what the first one's
# new nets broke once they were routed.
read_db $::env(ECO_INPUT)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports

# PARASITICS
# The scaled copies are written beside a copy of the input's file, so
# that nothing is written into the base's folder. They are read ahead of
# the constraints, since the port budgets count from the registers' mean
# clock arrival as the timer sees it when the constraints are read: read
# after them, the budgets came from estimated wires, and the flow read
# +0.025 ns of hold at mb_data ports where sign-off read -0.013 ns.
source $flow_dir/parasitics.tcl
source $flow_dir/guides.tcl
set round [file rootname [file tail $::env(ECO_OUTPUT)]]
file copy -force $::env(ECO_SPEF) $build/${round}_input.spef
read_corner_parasitics $build/${round}_input.spef

set ::clock_tree_built 1
read_constraints $flow_dir/fme_func.sdc
read_constraints $eco_dir/fme_eco.sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05

proc report_slack {file} {
  utl::teeFileBegin $file
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -violators
  utl::teeFileEnd
}
report_slack $reports/eco_${round}_before.txt

# ROUTING STATE
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.3
set_global_routing_layer_adjustment Metal5 0.05
remove_fillers
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
}
set before {}
set standard_cells 0
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
  if {![[$inst getMaster] isBlock]} {
    incr standard_cells
  }
}
global_route -start_incremental

# CLOCK TREE
# The tree's topology is frozen, so its nets and buffers are held. The
# clock gates are left free: the kit has one size of them, and a held
# gate stops the repair where it buffers the scan enable in front of its
# test pin (RSZ-3006).
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$driver getMaster] getName]] && ![$driver isDoNotTouch]} {
        $driver setDoNotTouch 1
        lappend held $driver
      }
    }
  }
}
puts "clock nets and drivers held: [llength $held]"

# TRANSITIONS
# Nets over 0.63 ns are mended, mostly by a stronger driver. The two
# smallest buffers stay out, since a buffer on a routed net is sized
# before its own wires exist. So do the delay cells: with the small
# buffers barred, the repair took them for buffers and chained three of
# them on one net, at 1.56 ns once routed.
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use [list sg13g2_buf_1 sg13g2_buf_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 {*}$delay_cells]
# The test inputs' case analysis is lifted meanwhile, since the repair
# skips nets under it, and the base's scan enable tree reached 2.0 ns.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# SLOW NETS LEFT
# The repair left a few nets just over the limit: on the stepping of
# 73f658a an sg13g2_a22oi_1, which the kit has in no stronger size, drove
# 170 um of wire to one multiplexer input at 0.711 ns at the slow corner,
# in both rounds. Each signal net that still has a pin over 0.66 ns gets
# an sg13g2_buf_4 halfway between its driver and the centre of its loads,
# driving all the loads. Held clock nets and nets with a port are left.
set_max_transition 0.66 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slow_report [sta::redirect_string_end]
set_max_transition 0.7 [current_design]
set slow_nets {}
foreach line [split $slow_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$pin eq ""} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
    continue
  }
  dict set slow_nets [$net getName] $net
}
set slow_buffers 0
dict for {name net} $slow_nets {
  set driver "NULL"
  set loads {}
  set load_x 0
  set load_y 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set driver_x $x
      set driver_y $y
    } else {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      incr load_x $x
      incr load_y $y
    }
  }
  if {$driver eq "NULL" || [llength $loads] == 0} {
    continue
  }
  set x [expr {($driver_x + $load_x / [llength $loads]) / 2.0 / $dbu}]
  set y [expr {($driver_y + $load_y / [llength $loads]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list $x $y] \
    -buffer_name slow_eco_ -net_name slow_eco_
  incr slow_buffers
}
puts "slow nets over 0.66 ns given a buffer: $slow_buffers"

# SETUP
# Paths short of the margin are sized and buffered, with the same cells
# barred as above. A weak gate that drives a long wire needs a buffer,
# since the kit has no stronger size of it, and the second round sees
# the new buffers with their wires.
repair_timing -setup -setup_margin 0.1 -skip_gate_cloning -skip_buffer_removal
unset_dont_use $delay_cells

# HOLD ENDPOINTS
# Every endpoint under the margin at either corner gets delay cells in
# front of it, as in the base's repair after routing. The margin covers
# the nets that this session makes, which have no parasitics yet.
set hold_margin 0.02
set setup_floor 0.10

proc hold_slack {pin} {
  return [get_property $pin slack_min]
}

proc setup_slack {pin} {
  return [get_property $pin slack_max]
}

# The scan enable is freed for this step, so that the shift paths into
# the scan inputs are timed for hold too, at the same clock edges as in
# shift mode. Their setup at this period means nothing, so the setup
# floor is not applied to a scan input.
unset_case_analysis [get_ports scan_en]
set endpoints {}
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
  set pin [get_property $end endpoint]
  dict set endpoints [get_full_name $pin] $pin
}
puts "hold endpoints under [format %.3f $hold_margin] ns: [dict size $endpoints]"

set inserted 0
set unmet {}
dict for {name pin} $endpoints {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    lappend unmet [format "%s %.3f (port)" $name [hold_slack $pin]]
    continue
  }
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {[[$inst getMaster] isBlock]} {
    set step [expr {[$inst getOrient] eq "R0" ? -4 : 4}]
  } else {
    set step 0
  }
  set load $pin
  set cells 0
  while {[hold_slack $pin] < $hold_margin && $cells < 4} {
    set delay [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $load] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $step * ($cells + 1)}]] \
      -buffer_name hold_eco_ -net_name hold_eco_]]
    set cell_name [$delay getName]
    incr inserted
    incr cells
    foreach master [lrange $delay_cells 1 end] {
      if {[hold_slack $pin] >= $hold_margin} {
        break
      }
      set previous [[$delay getMaster] getName]
      replace_cell $cell_name $master
      if {![string match */SI $name] && [setup_slack $pin] < $setup_floor} {
        replace_cell $cell_name $previous
        break
      }
    }
    set load [get_pins $cell_name/A]
  }
  if {[hold_slack $pin] < $hold_margin} {
    lappend unmet [format "%s %.3f" $name [hold_slack $pin]]
  }
}
puts "delay cells inserted: $inserted"
foreach line $unmet {
  puts "hold still under the margin: $line"
}
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
# Cells that the ECO did not touch are locked, so that only new and
# resized cells move. A resized cell that was fixed, such as a read
# register, is freed for this step, since its wider master overlaps its
# neighbour.
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  dict set statuses $name [$inst getPlacementStatus]
  if {[dict get $before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

set added 0
set resized 0
set moved 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } else {
    lassign [dict get $before $name] master orient x y
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[dict get $before $name] eq [cell_state $inst]} {
      continue
    } else {
      incr moved
    }
  }
  lappend changed $inst
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set share [expr {100.0 * ($added + $resized + $moved + $removed) / $standard_cells}]
puts [format "ECO cells: %d added, %d resized, %d moved, %d removed, %.2f%% of %d standard cells" \
  $added $resized $moved $removed $share $standard_cells]

# ROUTING
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "nets to route again: $rerouted"
global_route -end_incremental -congestion_report_file $reports/eco_${round}_congestion.rpt -allow_congestion

set_thread_count $::env(ROUTE_CORES)
proc route_details {} {
  global reports round
  detailed_route \
    -output_drc $reports/eco_${round}_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}
route_details
for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
  repair_antennas sg13g2_antennanp -iterations 1
  clear_guide_congestion
  route_details
}
check_antennas -report_file $reports/eco_${round}_antenna.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies
foreach object $held {
  $object setDoNotTouch 0
}
write_db $::env(ECO_OUTPUT)
