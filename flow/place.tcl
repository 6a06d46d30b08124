source [file join [file dirname [info script]] common.tcl]

read_db $build/pdn.odb
source $platform/setRC.tcl
source $flow_dir/parasitics.tcl
set_corner_rc $platform/setRC.tcl
read_constraints $flow_dir/fme_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports

# GLOBAL PLACEMENT
set placement_options {-density 0.62 -pad_left 1 -pad_right 1}
if {$::env(TIMING_DRIVEN)} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options
source $flow_dir/spares.tcl

# SCAN CHAINS
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] getName] ne "sg13g2_slgcp_1"} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# Each domain is walked in bands of ten rows, alternating direction, so
# that neighbours in a chain are neighbours on the die.
proc placement_order {insts} {
  global dbu
  set band [expr {round(37.8 * $dbu)}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set domains {}
set gate_sources {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name [$clock_net getName]
  if {![dict exists $gate_sources $net_name]} {
    dict set gate_sources $net_name [clock_port $clock_net]
  }
  dict lappend domains [dict get $gate_sources $net_name] $inst
}
if {[lsort [dict keys $domains]] ne {apb_pclk clk}} {
  error "scan flops clocked from [dict keys $domains], expected apb_pclk and clk"
}

set chains [list [placement_order [dict get $domains apb_pclk]]]
set core_flops [placement_order [dict get $domains clk]]
set core_chains 7
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [lrange $core_flops $first $last]
}

# A chain must not end on the first stage of a synchronizer, so the last
# flop that is not one moves to the end.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set keep [llength $flops]
  while {[regexp {\.stage1(\W|$)} [[lindex $flops [incr keep -1]] getName]]} {}
  lset chains $chain [concat [lreplace $flops $keep $keep] [list [lindex $flops $keep]]]
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop [lindex $chains $chain] {
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$output getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set unused [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous

  # The constant that drove the port in synthesis is removed.
  while {$unused ne "NULL" && [llength [$unused getITerms]] == 1 && [llength [$unused getBTerms]] == 0} {
    set driver [[lindex [$unused getITerms] 0] getInst]
    set source "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set source [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $unused
    set unused $source
  }
  puts "scan chain $chain: [llength [lindex $chains $chain]] flops"
}

# TIE CELLS
# Synthesis leaves one tie of each kind for the whole block. Its loads are
# shared out eight to a new tie cell, in placement order.
set tie_outputs {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set ties 0
foreach tie [$block getInsts] {
  set master [[$tie getMaster] getName]
  if {![dict exists $tie_outputs $master]} {
    continue
  }
  set net [[$tie findITerm [dict get $tie_outputs $master]] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend loads [$iterm getInst] $iterm
    }
  }
  if {[llength [$net getITerms]] <= 9 || [llength [$net getBTerms]]} {
    continue
  }
  set pins [concat {*}[lmap inst [placement_order [dict keys $loads]] {dict get $loads $inst}]]
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set shared [odb::dbInst_create $block [$tie getMaster] "cell_tie_$ties"]
    set shared_net [odb::dbNet_create $block "cell_tie_$ties"]
    [$shared findITerm [dict get $tie_outputs $master]] connect $shared_net
    set group [lrange $pins $first [expr {$first + 7}]]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $shared_net
    }
    $shared setLocation {*}[[[lindex $group 0] getInst] getLocation]
    $shared setPlacementStatus PLACED
    incr ties
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}
puts "cell tie cells: $ties"

write_db $build/global.odb

# CONTROL NET TREES
# The scan enable, the test mode and the resets each reach thousands of
# pins across the die. Built by the general repair, their trees were
# chains of drive-1 buffers on nets of 500 to 1,700 um, which read 2.08 ns
# of transition once routed. They are built first, alone, with drive 4
# and up, to a 0.6 ns target at the slow corner, while every other net is
# held. The scan controls are constant in functional mode and the repair
# skips constant nets, so their case analysis is lifted meanwhile.
estimate_parasitics -placement
buffer_ports
proc control_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks > 64} {
      lappend found $net
    }
  }
  return $found
}
set controls [control_nets]
set control_names [lsort [lmap net $controls {$net getName}]]
puts "control nets with over 64 loads: [llength $controls]: [join [lrange $control_names 0 19] { }]"
set held {}
foreach net [$block getNets] {
  if {$net ni $controls && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set small_cells [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}]
set_dont_use $small_cells
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 50 -cap_margin 30
unset_dont_use $small_cells
foreach net $held {
  $net setDoNotTouch 0
}

# REPAIR
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# LEGALIZATION
# The spares are fixed where legalization put them, so that no later step
# moves a cell that a metal revision may use.
detailed_placement
optimize_mirroring
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
check_placement -verbose

# CHECKS
global_connect
check_constraints
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
utl::teeFileBegin $reports/place_summary.txt
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

set worst [lrange [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] 0 19]
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 0 0 0 1 1 1 0 0
sta::set_report_path_digits 3
sta::redirect_file_begin $reports/place_paths.txt
sta::report_path_ends $worst
sta::redirect_file_end

write_db $build/placed.odb

# PICTURES
set plain {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 2400 {*}$plain $reports/placement.png
save_image -width 2400 {*}$plain -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $reports/rudy.png

# CONGESTION
# Bins over the macros only see Metal5 and are left out of the figure.
gui::dump_heatmap RUDY $reports/rudy.csv
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set values {}
set file [open $reports/rudy.csv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
  set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
  set covered 0
  foreach box $macros {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend values $value
  }
}
close $file
set values [lsort -real $values]
utl::teeFileAppendBegin $reports/place_summary.txt
utl::report [format "RUDY over %d bins outside the macros: median %.0f%%, 99th percentile %.0f%%, maximum %.0f%%, %.1f%% of bins above 100%%" \
  [llength $values] [lindex $values [expr {[llength $values] / 2}]] \
  [lindex $values [expr {[llength $values] * 99 / 100}]] [lindex $values end] \
  [expr {100.0 * ([llength $values] - [lsearch -real -bisect $values 100.0] - 1) / [llength $values]}]]
utl::teeFileEnd
