source [file join [file dirname [info script]] .. flow common.tcl]
set eco_dir [file dirname [file normalize [info script]]]

# A metal revision rewires spare cells of its start database and touches
# no cell. The first round maps the gate-level change onto the spares and
# routes it. The second reads the first's extraction and mends hold and
# transition on the change's own paths, again with spares only.
set round [expr {[info exists ::env(METAL_ROUND)] ? $::env(METAL_ROUND) : "routed"}]
read_db $::env(METAL_INPUT)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports

# PARASITICS AND CONSTRAINTS
# As in the stepping's ECO, the parasitics go ahead of the constraints,
# and a copy of the input's file is scaled in this level's own folder.
source $flow_dir/parasitics.tcl
source $flow_dir/guides.tcl
file copy -force $::env(METAL_SPEF) $build/${round}_input.spef
read_corner_parasitics $build/${round}_input.spef
set ::clock_tree_built 1
read_constraints $flow_dir/fme_func.sdc
if {[info exists ::env(STEPPING_SDC)]} {
  read_constraints $::env(STEPPING_SDC)
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# START STATE
# Every cell must keep its master, place and orientation.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set before {}
set sinks {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
  foreach pin {CLK RESET_B SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set sinks "[$inst getName]/$pin" [[$iterm getNet] getName]
    }
  }
}

# ROUTING STATE
# The router starts its incremental mode ahead of any edit, so that it
# sees every pin that moves.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.3
set_global_routing_layer_adjustment Metal5 0.05
global_route -start_incremental

# REGISTERS BY RTL NAME
# Flop names carry the netlist's escapes and the synthesis suffix.
set registers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} rtl_name
    dict set registers $rtl_name $inst
  }
}

proc find_instance {name} {
  global block registers
  if {[dict exists $registers $name]} {
    return [dict get $registers $name]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no register or instance $name"
  }
  return $inst
}

# SPARES
# A spare is free while every input is on one of its cluster's tie nets and
# a gate's output is open.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      if {[$mterm getName] eq "D" && ($net eq "NULL" || ![string match spare_*_tie_* [$net getName]])} {
        return 0
      }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
        return 0
      }
    } elseif {$net ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc free_spares {kind} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_$kind" && [spare_free $inst]} {
      lappend found $inst
    }
  }
  return $found
}

set taken {}
proc nearest_spare {kind x y} {
  global taken
  set best "NULL"
  set best_distance 1e18
  foreach inst [free_spares $kind] {
    if {[dict exists $taken [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $kind left"
  }
  return $best
}

# A used spare and its tie nets leave dont_touch, since odb refuses to
# connect a held instance.
set touched {}
proc take_spare {inst} {
  global touched taken
  dict set taken [$inst getName] 1
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_tie_* [$net getName]]} {
      $net setDoNotTouch 0
      dict set touched [$net getName] $net
    }
  }
}

proc rewire {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# THE CHANGE
# The change file lists the spare cells by kind with the nets on their
# pins, and the register pins that move onto nets of the change. A plain
# name is a net that the change makes, reg:NAME the output of a register
# of the start database, pin:INSTANCE/PIN the net on that pin at the
# start, and out:NAME the output of a flop of the change, which stays on
# its scan chain. Registers are named as in the RTL.
source $::env(METAL_CHANGE)

if {$round eq "routed"} {

# BASE NETS
# They are all found before anything is rewired, so that pin:REGISTER/D
# is the net that the pin had at the start.
set base_nets {}
set base_points {}
proc base_net {ref} {
  global base_nets base_points
  if {[dict exists $base_nets $ref]} {
    return [dict get $base_nets $ref]
  }
  if {[regexp {^reg:(.+)$} $ref -> name]} {
    set inst [find_instance $name]
    set net [[$inst findITerm Q] getNet]
  } elseif {[regexp {^pin:(.+)/([A-Z0-9_]+)$} $ref -> name pin]} {
    set inst [find_instance $name]
    set net [[$inst findITerm $pin] getNet]
  } else {
    error "not a net of the base: $ref"
  }
  if {$net eq "NULL"} {
    error "$ref has no net"
  }
  dict set base_nets $ref $net
  dict set base_points $ref [$inst getLocation]
  return $net
}
foreach entry $spare_cells {
  foreach {pin ref} [lindex $entry 2] {
    if {[regexp {^(reg|pin):} $ref]} {
      base_net $ref
    }
  }
}
foreach move $moves {
  lassign $move name pin
  base_net "pin:$name/$pin"
}

# SPARES IN REACH
# The clusters with a cell within one grid pitch (240 um) of a register or
# pin that the change touches must hold every kind of cell that it needs
# twice over.
set reach [expr {240 * $dbu}]
set near_clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster] || [dict exists $near_clusters $cluster]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict for {ref point} $base_points {
    lassign $point base_x base_y
    if {abs($x - $base_x) + abs($y - $base_y) <= $reach} {
      dict set near_clusters $cluster 1
      break
    }
  }
}
set needed {}
foreach entry $spare_cells {
  dict incr needed [lindex $entry 1]
}
set short {}
dict for {kind count} $needed {
  set available 0
  foreach inst [free_spares $kind] {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    if {[dict exists $near_clusters $cluster]} {
      incr available
    }
  }
  puts [format "  %-14s needed %2d, free in the %d clusters in reach %3d" $kind $count [dict size $near_clusters] $available]
  if {$available < 2 * $count} {
    lappend short $kind
  }
}
if {[llength $short]} {
  error "the clusters in reach of the change hold less than twice its [join $short {, }]"
}

# MAPPING
# Each cell takes the nearest free spare of its kind to the centre of what
# it connects to: the base's registers and pins, and the spares already
# taken. A cell that drives a moved register pin goes next to that
# register instead, since it sits on the register's own path, which may be
# tight, while its other inputs come from the change. A flop keeps its
# output on its scan chain.
set used {}
set change_nets {}
set points_of_net {}
set moved_to {}
foreach move $moves {
  lassign $move name pin net_name
  dict lappend points_of_net $net_name [[find_instance $name] getLocation]
  dict lappend moved_to $net_name [[find_instance $name] getLocation]
}
set waiting $spare_cells
while {[llength $waiting]} {
  set later {}
  foreach entry $waiting {
    lassign $entry label kind pins
    set points {}
    foreach {pin ref} $pins {
      if {[dict exists $moved_to $ref]} {
        set points [dict get $moved_to $ref]
        break
      }
      if {[dict exists $base_points $ref]} {
        lappend points [dict get $base_points $ref]
      } elseif {[regexp {^out:(.+)$} $ref -> source] && [dict exists $used $source]} {
        lappend points [[dict get $used $source] getLocation]
      } elseif {[dict exists $points_of_net $ref]} {
        lappend points {*}[dict get $points_of_net $ref]
      }
    }
    if {[llength $points] == 0} {
      lappend later $entry
      continue
    }
    lassign [centre $points] x y
    set inst [nearest_spare $kind $x $y]
    take_spare $inst
    dict set used $label $inst
    lassign [$inst getLocation] spare_x spare_y
    puts [format "  %-16s %-10s %s at %.1f %.1f um, %.0f um from its centre" $label $kind [$inst getName] \
      [expr {double($spare_x) / $dbu}] [expr {double($spare_y) / $dbu}] \
      [expr {double(abs($spare_x - $x) + abs($spare_y - $y)) / $dbu}]]
    foreach {pin ref} $pins {
      if {![regexp {^(reg|pin|out):} $ref]} {
        dict lappend points_of_net $ref [$inst getLocation]
      }
    }
  }
  if {[llength $later] == [llength $waiting]} {
    error "nothing placed to put [join [lmap entry $later {lindex $entry 0}] {, }] near"
  }
  set waiting $later
}

proc change_net {ref} {
  global block change_nets used
  if {[regexp {^(reg|pin):} $ref]} {
    return [base_net $ref]
  }
  if {[regexp {^out:(.+)$} $ref -> label]} {
    set output [[dict get $used $label] findITerm Q]
    if {[$output getNet] eq "NULL"} {
      error "$label: [[dict get $used $label] getName] has no output net, so it is on no scan chain"
    }
    return [$output getNet]
  }
  if {![dict exists $change_nets $ref]} {
    set net [$block findNet "half_only_$ref"]
    if {$net ne "NULL"} {
      error "net half_only_$ref exists already"
    }
    dict set change_nets $ref [odb::dbNet_create $block "half_only_$ref"]
  }
  return [dict get $change_nets $ref]
}

foreach entry $spare_cells {
  lassign $entry label kind pins
  set inst [dict get $used $label]
  foreach {pin ref} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$label: sg13g2_$kind has no pin $pin"
    }
    rewire $iterm [change_net $ref]
  }
}
foreach move $moves {
  lassign $move name pin net_name
  rewire [[find_instance $name] findITerm $pin] [change_net $net_name]
}

# CHECKS
# Every net of the change has one driver and some load, and no spare input
# is left open.
dict for {ref net} $change_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "net [$net getName]: $drivers drivers, $loads loads"
  }
}
dict for {label inst} $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "$label: [[$iterm getMTerm] getName] left open"
    }
  }
}
set kinds {}
dict for {label inst} $used {
  dict incr kinds [[$inst getMaster] getName]
}
puts "spares used: [dict size $used]"
dict for {kind count} $kinds {
  puts "  $kind $count"
}

} else {

# TRANSITION
# Every signal net on a used spare, but its clock, reset, scan enable and
# ties, is read from the first round's extraction before any edit, since
# a net loses its wire load once a pin on it moves. One over 0.6 ns at the
# slow corner, under the stepping's 0.7 ns, gets a chain of free
# sg13g2_buf_8 spares from its driver to the centre of its loads: the
# first within 150 um of the driver, since the spare gates and flops are
# weak, and then one at most every 500 um. The change's registers can lie
# a whole spine apart (the command context from the scheduler to the
# compare runs about 2 mm). On a net of the base the chain takes only the
# change's loads, and the base's own stay on their driver.
set slow_limit 0.6
set first_reach [expr {150 * $dbu}]
set reach [expr {500 * $dbu}]
set change_nets {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]] || [spare_free $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK RESET_B SCE}
        || [string match spare_*_tie_* [$net getName]]} {
      continue
    }
    dict set change_nets [$net getName] $net
  }
}
set slow_nets {}
dict for {name net} $change_nets {
  set slowest 0
  set change_loads {}
  set loads {}
  set driver "NULL"
  set driven_by_change 0
  foreach iterm [$net getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slowest [expr {max($slowest, [get_property $pin slew_max])}]
    set spare [expr {[string match spare_* [[$iterm getInst] getName]]}]
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {$spare} {
        lappend change_loads $iterm
      }
    } else {
      set driver $iterm
      set driven_by_change $spare
    }
  }
  if {$slowest > $slow_limit} {
    if {$driver eq "NULL"} {
      error "net $name has no driver"
    }
    dict set slow_nets $name [list $net $slowest $driver [expr {$driven_by_change ? $loads : $change_loads}]]
  }
}
puts "nets of the change read: [dict size $change_nets], over [format %.2f $slow_limit] ns: [dict size $slow_nets]"
set buffered 0
dict for {name entry} $slow_nets {
  lassign $entry net slowest driver loads
  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y]
  }
  lassign [centre $points] end_x end_y
  lassign [$driver getAvgXY] found start_x start_y
  set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set stops {}
  if {$distance > $first_reach} {
    set fraction [expr {double($first_reach) / $distance}]
    set x [expr {$start_x + ($end_x - $start_x) * $fraction}]
    set y [expr {$start_y + ($end_y - $start_y) * $fraction}]
    lappend stops [list $x $y]
    set legs [expr {int(ceil(($distance - $first_reach) / double($reach)))}]
    for {set leg 1} {$leg <= $legs} {incr leg} {
      lappend stops [list [expr {$x + ($end_x - $x) * $leg / double($legs)}] \
        [expr {$y + ($end_y - $y) * $leg / double($legs)}]]
    }
  } else {
    lappend stops [list $end_x $end_y]
  }
  set feed $net
  set chain {}
  foreach stop $stops {
    lassign $stop x y
    set buffer [nearest_spare buf_8 [expr {round($x)}] [expr {round($y)}]]
    take_spare $buffer
    set driven [odb::dbNet_create $block "half_only_buffered_$buffered"]
    incr buffered
    rewire [$buffer findITerm A] $feed
    rewire [$buffer findITerm X] $driven
    set feed $driven
    lappend chain [$buffer getName]
  }
  foreach iterm $loads {
    rewire $iterm $feed
  }
  puts [format "  %s: %.3f ns over %.0f um, %d of its loads behind %s" $name $slowest \
    [expr {double($distance) / $dbu}] [llength $loads] [join $chain " "]]
}
puts "spare buffers used: $buffered"

# HOLD
# The endpoints of the change are the data and scan inputs of the flops
# that it uses, the scan inputs that those flops feed, and the register
# pins that it moved. One under the margin at either corner gets a spare
# delay cell in front of it, the nearest free one, up to three, as long as
# setup keeps its floor. The margin and the floor are the repair's after
# routing, since the new nets are timed without their wires here. The scan
# enable is freed, so that shift paths are timed too. Clock, reset and
# scan enable pins are never endpoints: a delay cell there would move a
# clock sink.
set hold_margin 0.05
set setup_floor 0.10
set endpoints {}
foreach inst [$block getInsts] {
  if {![string match spare_*sdf* [$inst getName]] || [spare_free $inst]} {
    continue
  }
  foreach pin {D SCD} {
    dict set endpoints [$inst findITerm $pin] 1
  }
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      dict set endpoints $iterm 1
    }
  }
}
foreach move $moves {
  lassign $move name pin
  dict set endpoints [[find_instance $name] findITerm $pin] 1
}
puts "hold endpoints of the change: [dict size $endpoints]"
unset_case_analysis [get_ports scan_en]
set delays 0
dict for {iterm unused} $endpoints {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins $name]
  for {set cells 0} {$cells < 3 && [get_property $pin slack_min] < $hold_margin} {incr cells} {
    lassign [$iterm getAvgXY] found x y
    set delay [nearest_spare dlygate4sd3_1 $x $y]
    set tie [[$delay findITerm A] getNet]
    take_spare $delay
    set net [$iterm getNet]
    set delayed [odb::dbNet_create $block "half_only_hold_$delays"]
    rewire [$delay findITerm A] $net
    rewire [$delay findITerm X] $delayed
    rewire $iterm $delayed
    if {[get_property $pin slack_max] < $setup_floor} {
      rewire $iterm $net
      rewire [$delay findITerm A] $tie
      [$delay findITerm X] disconnect
      dict unset touched [$delayed getName]
      odb::dbNet_destroy $delayed
      $delay setDoNotTouch 1
      puts [format "  %s: a delay cell would leave setup slack under %.2f ns" $name $setup_floor]
      break
    }
    incr delays
    puts [format "  %s: %s in front, hold slack now %.3f ns" $name [$delay getName] [get_property $pin slack_min]]
  }
  puts [format "  %s: hold slack %.3f ns, setup slack %.3f ns" $name [get_property $pin slack_min] \
    [get_property $pin slack_max]]
  if {[get_property $pin slack_min] < $hold_margin} {
    puts [format "hold still under the margin: %s %.3f" $name [get_property $pin slack_min]]
  }
}
set_case_analysis 0 [get_ports scan_en]
puts "spare delay cells used: $delays"

}

# ROUTING
# The nets whose pins changed lose their wires and are routed again.
# Antenna faults are mended by jumpers first, which need metal only, and
# then by a spare diode on the net.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets to route again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $reports/metal_${round}_congestion.rpt -allow_congestion

set_thread_count $::env(ROUTE_CORES)
proc route_details {} {
  global reports round
  detailed_route \
    -output_drc $reports/metal_${round}_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}
if {[dict size $touched]} {
  route_details
}
if {[check_antennas]} {
  repair_antennas sg13g2_antennanp -jumper_only -iterations 1
  clear_guide_congestion
  route_details
}
for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
  global_route -start_incremental
  set diodes 0
  dict for {name net} $touched {
    if {[$block findNet $name] eq "NULL" || [check_antennas -net $name] == 0} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y]
      }
    }
    lassign [centre $points] x y
    set diode [nearest_spare antennanp $x $y]
    take_spare $diode
    rewire [$diode findITerm A] $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr diodes
  }
  puts "spare diodes used in pass $pass: $diodes"
  global_route -end_incremental -allow_congestion
  route_details
}
check_antennas -report_file $reports/metal_${round}_antenna.rpt
if {[check_antennas]} {
  error "antenna faults left after the jumpers and three rounds of spare diodes"
}

# CELLS UNCHANGED
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    puts "cell changed: $name"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $before]} {
  error "the metal revision changed $changed cells, [llength [$block getInsts]] against [dict size $before]"
}

# Every clock, reset and scan enable pin keeps its net.
dict for {name net_name} $sinks {
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin
  set net [[[$block findInst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    error "$name moved from $net_name"
  }
}
check_placement -verbose
check_supplies

# SPARES USED
set output [open $reports/spares_used.txt w]
set used_count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![spare_free $inst] && ![string match *_tie_* [$inst getName]]} {
    puts $output "[$inst getName] [[$inst getMaster] getName]"
    incr used_count
  }
}
close $output
puts "spare cells in use after the $round round: $used_count"
write_db $::env(METAL_OUTPUT)
