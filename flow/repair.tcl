source [file join [file dirname [info script]] common.tcl]

# ROUNDS
# The first round reads the routed database; the second reads the first
# round's result with its own extraction, so that its hold figures are the
# ones sign-off will read, and mends only setup and hold. The third reads
# the second's result with its own extraction, and mends the early end of
# the register clock arrivals that the second round's moves left, then
# setup and hold again: on the routed database of 5cdf1b1, the second
# round's pads and leaf moves were never timed again, and the read gate's
# registers ended 0.545 ns ahead of the latest register.
set round [expr {[info exists ::env(REPAIR_ROUND)] ? $::env(REPAIR_ROUND) : 1}]
if {$round == 1} {
  set stage_in routed
  set stage_out repaired
} elseif {$round == 2} {
  set stage_in repaired
  set stage_out retouched
} elseif {$round == 3} {
  set stage_in retouched
  set stage_out trimmed
} else {
  error "REPAIR_ROUND is $round, 1, 2 or 3 expected"
}
puts "repair round $round: $stage_in to $stage_out"
read_db $build/$stage_in.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports

# PARASITICS
# They are read ahead of the constraints, since the port budgets count
# from the registers' mean clock arrival as the timer sees it when the
# constraints are read, and sign-off sees it with these parasitics.
source $flow_dir/parasitics.tcl
source $flow_dir/guides.tcl
read_corner_parasitics $build/$stage_in.spef
set ::clock_tree_built 1
read_constraints $flow_dir/fme_func.sdc

# Sign-off applies 5% on-chip variation, and so does every repair from here.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The buffers at the channel mouths are placed FIRM by the floorplan. The
# fourth route found three of them no longer fixed after the repairs, so
# each legalization here reports any that lost the status, with its place,
# and fixes it again where it stands. In the fifth route the same three
# lost it at the end of the route stage (detailed route, an antenna round,
# fill), in place, and no repair round unfixed any.
proc keep_mouths_fixed {step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set loose 0
  foreach inst [$block getInsts] {
    if {[string match read_mouth_* [$inst getName]] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lassign [$inst getLocation] x y
      puts [format "mouth buffer %s was %s after %s, at (%.2f, %.2f) um, %s: fixed again" [$inst getName] \
        [$inst getPlacementStatus] $step [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [[$inst getMaster] getName]]
      $inst setPlacementStatus FIRM
      incr loose
    }
  }
  puts "mouth buffers no longer fixed after $step: $loose"
}

proc report_slack {file} {
  utl::teeFileBegin $file
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -violators
  utl::teeFileEnd
}
report_slack $reports/${stage_out}_before.txt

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
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
global_route -start_incremental

if {$round == 1} {
# SCAN ENABLE
# The earlier repairs skip nets under case analysis, which left the scan
# enable tree with slow branches, so it is repaired here with the case
# analysis lifted. Every other net is held by dont_touch meanwhile: let
# loose on the whole design, this repair put small buffers on data nets,
# sized for wires that were not routed yet, and one of them later drove
# 215 fF at 1.36 ns.
set scan_nets {}
set pending [list [[$block findBTerm scan_en] getNet] [[$block findBTerm scan_mode] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $scan_nets [$net getName]]} {
    continue
  }
  dict set scan_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {![dict exists $scan_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "scan enable and test mode nets: [dict size $scan_nets]"
# Buffers of drive 1 and 2 are barred here too: the tree is built at
# placement from drive 4 up.
set small_cells [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}]
set_dont_use $small_cells
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 45 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
unset_dont_use $small_cells
foreach net $held {
  $net setDoNotTouch 0
}

# MACRO PINS
# The macros' own limits are tighter than the core's, 0.6 ns of transition
# on an input and 64 fF on an output at the slow corner. Buffers that the
# repairs had left 400 um or more from a macro pin broke both. A macro
# output whose nearest load is over 100 um away gets a buffer at the pin,
# and an input over 0.45 ns gets a strong driver 4 um in front of it.
proc pin_position {iterm} {
  lassign [$iterm getAvgXY] found x y
  set inst [$iterm getInst]
  set step [expr {[$inst getOrient] eq "R0" ? -4.0 : 4.0}]
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu + $step}]]
}

set pin_buffers 0
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
foreach pin [get_pins -of_objects $macros -filter "direction == output"] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set nearest 1e18
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lassign [$other getAvgXY] found other_x other_y
      set nearest [expr {min($nearest, abs($other_x - $x) + abs($other_y - $y))}]
    }
  }
  if {$nearest > 100 * $dbu} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
      -location [pin_position $iterm] -buffer_name pin_buffer_ -net_name pin_buffer_
    incr pin_buffers
  }
}
puts "buffers at macro outputs: $pin_buffers"

set strong_drivers 0
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {[get_property $pin slew_max] <= 0.45} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] \
    -location [pin_position [sta::sta_to_db_pin $pin]] -buffer_name pin_buffer_ -net_name pin_buffer_
  incr strong_drivers
}
puts "strong drivers at macro inputs: $strong_drivers"

}

# CLOCK PINS
# The tree step moved each register that hung far from its driver to the
# nearest net of its tree with a spare fanout, and one port register of
# the macroblock buffer landed on a branch net 0.55 ns ahead of the mean,
# over the port skew limit. A register on a net that also drives clock
# buffers and is clocked over 0.15 ns ahead of the mean moves to a leaf
# net of its tree with a spare fanout: at 0.35 ns, read registers left on
# branch nets 0.22 ns ahead of the mean set the register skew at 0.516 ns.
# The leaf is taken within 80 um of the register, and among those the one
# whose arrival is nearest the mean; the fourth route took the nearest
# leaf within 300 um.
# A register with a slow clock edge moves the same way, or, with no leaf
# in reach, gets a buffer of its own beside it. Late leaves are fed from
# an earlier branch (below). The second round repeats all of this on its
# own extraction, and there moves any register clocked over 0.20 ns ahead
# of the mean, on whatever net. The aim is a register skew near 0.40 ns
# against the 0.50 ns of the clock tree check; the fourth route ended at
# 0.603 ns, with the latest register 0.36 ns after the mean.
# A clock net takes a new load only while it has six at most. The antenna
# repair after the reroute may add a diode to it, and the kit's fanout
# limit of eight counts the diode too: in release 1.1 two branch nets that
# had been fed up to eight loads here ended at nine.
set clock_net_full 8

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc drives_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc clock_root {net} {
  set driver [clock_driver $net]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver [clock_driver $net]
  }
  return $net
}

proc register_arrivals {} {
  set arrivals {}
  set ::sta_pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*" *] -filter "name == CLK"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "core_clk"} {
      set iterm [sta::sta_to_db_pin $pin]
      dict set arrivals $iterm [get_property $pin arrival_max_rise]
      dict set ::sta_pins $iterm $pin
    }
  }
  return $arrivals
}

proc leaf_nets {} {
  set leaves {}
  foreach net [$::block getNets] {
    set driver [clock_driver $net]
    if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]] &&
        ![drives_buffers $net] && ![string match clk_macro_* [$driver getName]] &&
        ![string match clock_local_* [$driver getName]]} {
      set arrival [get_property [get_pins "[$driver getName]/X"] arrival_max_rise]
      dict set leaves $net [list [clock_root $net] {*}[$driver getLocation] $arrival]
    }
  }
  return $leaves
}

# Moves a register's clock pin to the leaf net in reach whose driver's
# arrival is nearest the target, and within reach_cost of it; returns the
# new net or NULL. The macros' own leaves and the registers' own buffers are
# no candidates.
set move_reach [expr {80 * $dbu}]
proc move_to_leaf {clock_pin target reach_cost} {
  upvar #0 leaves leaves
  set inst [$clock_pin getInst]
  set net [$clock_pin getNet]
  set driver [clock_driver $net]
  if {$driver eq "NULL" || [string match clock_local_* [$driver getName]]} {
    return "NULL"
  }
  set root [clock_root $net]
  lassign [$inst getLocation] x y
  set best "NULL"
  set best_cost 1e18
  dict for {candidate entry} $leaves {
    lassign $entry candidate_root candidate_x candidate_y candidate_arrival
    set distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
    if {$candidate eq $net || $candidate_root ne $root || $distance > $::move_reach ||
        [llength [$candidate getITerms]] >= $::clock_net_full} {
      continue
    }
    set cost [expr {abs($candidate_arrival - $target)}]
    if {$cost <= $reach_cost && $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  if {$best ne "NULL"} {
    foreach changed_net [list $net $best] {
      if {[$changed_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed_net getWire]
      }
    }
    lassign [dict get $leaves $best] best_root best_x best_y best_arrival
    puts [format "  %s moves from %s to %s, leaf driver at %.3f ns and %.0f um" [$inst getName] [$net getName] \
      [$best getName] $best_arrival [expr {double(abs($x - $best_x) + abs($y - $best_y)) / $::dbu}]]
    $clock_pin disconnect
    $clock_pin connect $best
  }
  return $best
}

# A leaf whose latest register is clocked over 0.20 ns after the mean
# moves its buffer's input to a branch net of its tree, within 150 um,
# with a spare fanout, whose arrival brings the leaf's mean nearest the
# registers' mean. On the clock tree database of the fourth route's
# netlist, timed on placement estimates, the late tail was whole leaves of
# four to eight registers 0.22 to 0.33 ns after the mean, behind a few
# upper branch nets, with no spare place on a nearby leaf for the
# registers themselves.
set refeed_reach [expr {150 * $dbu}]
proc branch_nets {} {
  set branches {}
  foreach net [$::block getNets] {
    set driver [clock_driver $net]
    if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]] &&
        [drives_buffers $net] && ![string match clk_macro_* [$driver getName]]} {
      dict set branches $net [list [clock_root $net] {*}[$driver getLocation] \
        [get_property [get_pins "[$driver getName]/X"] arrival_max_rise]]
    }
  }
  return $branches
}

# Leaves whose latest register is over 0.20 ns after the mean, each with
# its driver, the arrival at the driver's input and the leaf's own mean.
proc late_leaves {arrivals mean} {
  set by_net {}
  dict for {clock_pin arrival} $arrivals {
    dict lappend by_net [$clock_pin getNet] $arrival
  }
  set late {}
  dict for {net leaf_arrivals} $by_net {
    set latest [tcl::mathfunc::max {*}$leaf_arrivals]
    set driver [clock_driver $net]
    if {$latest <= $mean + 0.20 || $driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] ||
        [string match clock_local_* [$driver getName]] || [drives_buffers $net]} {
      continue
    }
    set leaf_mean [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]
    set input_pin [get_pins "[$driver getName]/A"]
    lappend late [list $net $driver $latest $leaf_mean [get_property $input_pin arrival_max_rise] \
      [get_property $input_pin slew_max]]
  }
  return $late
}

proc refeed_late_leaves {late branches mean} {
  set refed 0
  foreach entry $late {
    lassign $entry net driver latest leaf_mean input_arrival input_slew
    set input [$driver findITerm A]
    set input_net [$input getNet]
    set target [expr {$input_arrival - ($leaf_mean - $mean)}]
    set root [clock_root $net]
    lassign [$driver getLocation] x y
    set best "NULL"
    set best_cost 1e18
    dict for {candidate branch} $branches {
      lassign $branch candidate_root candidate_x candidate_y candidate_arrival
      if {$candidate eq $input_net || $candidate_root ne $root || [llength [$candidate getITerms]] >= $::clock_net_full ||
          abs($x - $candidate_x) + abs($y - $candidate_y) > $::refeed_reach ||
          $candidate_arrival > $input_arrival - 0.08} {
        continue
      }
      set cost [expr {abs($candidate_arrival - $target)}]
      if {$cost <= 0.10 && $cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    if {$best eq "NULL"} {
      puts [format "  late leaf %s: latest %.3f ns, mean %.3f ns, input edge %.3f ns, no branch in reach" \
        [$net getName] $latest $leaf_mean $input_slew]
      continue
    }
    foreach changed_net [list $input_net $best] {
      if {[$changed_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed_net getWire]
      }
    }
    lassign [dict get $branches $best] best_root best_x best_y best_arrival
    puts [format "  late leaf %s: latest %.3f ns, mean %.3f ns, buffer input moves from %s (%.3f ns) to %s (%.3f ns) at %.0f um" \
      [$net getName] $latest $leaf_mean [$input_net getName] $input_arrival [$best getName] $best_arrival \
      [expr {double(abs($x - $best_x) + abs($y - $best_y)) / $::dbu}]]
    $input disconnect
    $input connect $best
    incr refed
  }
  puts "late leaves fed from earlier branches: $refed"

}

# A far register with no leaf in reach gets a buffer of its own beside it,
# fed from the net that drives the nearest leaf buffer of its tree within
# 300 um whose arrival lies between 0.15 ns before the mean and 0.10 ns
# before the latest register, where that net has a spare fanout, so that
# it is clocked like that leaf. The buffer
# beside the branch's driver is the last resort: on the routed database
# of the first tree with small gated trees rebuilt, one port register of
# the macroblock buffer hung on a delay net near the root, got such a
# buffer 104 um away, and was clocked 0.93 ns before the mean. Fed from
# the nearest leaf's net whatever its arrival, four such registers came
# out 1.2 to 1.4 ns before the mean. With that bound, 12 of 21 such
# registers found no leaf within 300 um, so the search goes on to 800 um,
# and 8 found none with a spare fanout on its feeding net even there, so a
# leaf net with a spare fanout, one buffer delay early, also serves. A
# window around the mean alone found no leaf for 8 of them either, since
# the ungated tree's leaves, which such registers hang on, arrive after
# the mean of all registers.
proc leaf_feed {clock_pin low high reach} {
  upvar #0 leaves leaves
  set root [clock_root [$clock_pin getNet]]
  lassign [[$clock_pin getInst] getLocation] x y
  set best "NULL"
  set best_distance [expr {$reach * $::dbu}]
  dict for {candidate entry} $leaves {
    lassign $entry candidate_root candidate_x candidate_y candidate_arrival
    if {$candidate_root ne $root || $candidate_arrival < $low || $candidate_arrival > $high} {
      continue
    }
    set distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set feed [[[clock_driver $candidate] findITerm A] getNet]
    if {[llength [$feed getITerms]] >= $::clock_net_full} {
      continue
    }
    set best $feed
    set best_distance $distance
  }
  if {$best ne "NULL"} {
    return $best
  }
  # Failing that, a leaf net with a spare fanout, about one buffer delay
  # earlier than the target.
  set best_distance [expr {$reach * $::dbu}]
  dict for {candidate entry} $leaves {
    lassign $entry candidate_root candidate_x candidate_y candidate_arrival
    if {$candidate_root ne $root || $candidate_arrival + 0.08 < $low || $candidate_arrival + 0.08 > $high ||
        [llength [$candidate getITerms]] >= $::clock_net_full} {
      continue
    }
    set distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Every figure is read before the first change, since a pin moved on or
# off a net drops that net's extracted parasitics for the rest of the
# session. In the fourth route, read registers moved off a branch net left
# the one still on it, 287 um from its driver, looking fast in this check,
# and it ended at 406 ps of clock transition at the typical corner.
proc repair_clock_pins {round outlier} {
  upvar #0 leaves leaves
  set leaves [leaf_nets]
  set branches [branch_nets]
  set arrivals [register_arrivals]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set late [late_leaves $arrivals $mean]
  set far {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*" *] -filter "name == CLK"] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || ![drives_buffers $net]} {
      continue
    }
    dict set ::sta_pins $iterm $pin
    lassign [[$iterm getInst] getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $::dbu}]
    if {$distance > 80} {
      lappend far $iterm $distance
    }
  }
  set slow {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*" *] -filter "name == CLK"] {
    if {[get_property $pin slew_max] > 0.16} {
      lappend slow $pin [get_property $pin slew_max]
    }
  }
  set sorted [lsort -real -stride 2 -index 1 $arrivals]
  puts [format "register clock arrivals: %d, mean %.3f ns, earliest %.3f ns, latest %.3f ns" \
    [dict size $arrivals] $mean [lindex $sorted 1] [lindex $sorted end]]
  foreach {clock_pin arrival} [concat [lrange $sorted 0 9] [lrange $sorted end-9 end]] {
    set inst [$clock_pin getInst]
    set net [$clock_pin getNet]
    set driver [clock_driver $net]
    lassign [$inst getLocation] x y
    if {$driver eq "NULL"} {
      puts [format "  %s %.3f ns on %s, no driver" [$inst getName] $arrival [$net getName]]
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    puts [format "  %s %.3f ns, slew %.3f ns, net %s of %d pins, driver %s %s at %.0f um" \
      [$inst getName] $arrival [get_property [dict get $::sta_pins $clock_pin] slew_max] [$net getName] \
      [llength [$net getITerms]] [$driver getName] [[$driver getMaster] getName] \
      [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $::dbu}]]
  }

  # Registers far out on branch nets first. Each is moved to a leaf in
  # reach, or else gets a buffer of its own beside the branch's driver,
  # which takes the long wire off the branch net. In the fourth route's
  # netlist, read registers hung on read clock branch nets 160 to 490 um
  # from their drivers: they were the earliest registers, 0.24 ns ahead of
  # the mean, their edges were slow, and the long wires slowed the edges
  # at the inputs of the leaves on the same nets. A trial on its routed
  # database put a buffer beside each such register instead: its branch
  # net kept the long wire, and ten leaves behind three of those nets came
  # out 0.22 to 0.28 ns after the mean, with 0.37 to 0.48 ns input edges.
  # The same trial put a repeater halfway along a long branch in front of
  # two late leaves, which made them 0.08 ns later, so that is not done.
  set done {}
  set far_moved 0
  set far_buffers 0
  set feed_buffers 0
  foreach {iterm distance} $far {
    set inst [$iterm getInst]
    set driver [clock_driver [$iterm getNet]]
    puts [format "  far register %s: %.0f um from %s" [$inst getName] $distance [$driver getName]]
    dict set done $iterm 1
    if {[dict exists $arrivals $iterm] && [move_to_leaf $iterm [expr {$mean - 0.03}] 0.12] ne "NULL"} {
      incr far_moved
      continue
    }
    set window [list [expr {$mean - 0.15}] [expr {[lindex $sorted end] - 0.10}]]
    set feed [leaf_feed $iterm {*}$window 300]
    if {$feed eq "NULL"} {
      set feed [leaf_feed $iterm {*}$window 800]
    }
    if {$feed ne "NULL"} {
      lassign [$inst getLocation] x y
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [dict get $::sta_pins $iterm]] \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] -buffer_name clock_local_ -net_name clock_local_]]
      [[$buffer findITerm X] getNet] setSigType CLOCK
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $feed
      puts [format "  far register %s: own buffer fed from %s" [$inst getName] [$feed getName]]
      incr feed_buffers
      continue
    }
    lassign [$driver getLocation] x y
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list [dict get $::sta_pins $iterm]] \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] -buffer_name clock_local_ -net_name clock_local_]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    incr far_buffers
  }
  puts "far registers moved to leaf nets: $far_moved"
  puts "far registers given a buffer fed at leaf depth: $feed_buffers"
  puts "far registers given a buffer beside their branch's driver: $far_buffers"

  # Then slow clock edges. A leaf driven by an sg13g2_buf_2, _4 or _8 goes
  # up one size for all of its registers at once. On the routed database
  # of the first tree sized for its loads, this step gave 240 registers an
  # sg13g2_buf_8 each on their leaf nets, whose input pins loaded the
  # sg13g2_buf_2 leaves so much that the register left on one of them saw
  # a 195 ps edge at the typical corner, over the 150 ps of the clock slew
  # limit.
  set slow_moved 0
  set local_buffers 0
  set sized_leaves {}
  set leaf_steps {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  foreach {pin slew} $slow {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $done $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set driver [clock_driver $net]
    if {$driver ne "NULL" && ![drives_buffers $net] && ![string match clock_local_* [$driver getName]] &&
        ![string match clk_macro_* [$driver getName]]} {
      set step [lsearch -exact $leaf_steps [[$driver getMaster] getName]]
      if {[dict exists $sized_leaves $net]} {
        dict set done $iterm 1
        continue
      }
      if {$step >= 0 && $step < 3} {
        puts [format "  slow clock edge at %s: %.3f ns on %s, leaf %s sized to %s" [$inst getName] $slew \
          [$net getName] [$driver getName] [lindex $leaf_steps [expr {$step + 1}]]]
        replace_cell [$driver getName] [lindex $leaf_steps [expr {$step + 1}]]
        dict set sized_leaves $net 1
        dict set done $iterm 1
        continue
      }
    }
    puts [format "  slow clock edge at %s: %.3f ns on %s" [$inst getName] $slew [[$iterm getNet] getName]]
    dict set done $iterm 1
    if {[dict exists $arrivals $iterm] && [move_to_leaf $iterm [expr {$mean - 0.03}] 0.12] ne "NULL"} {
      incr slow_moved
      continue
    }
    lassign [$inst getLocation] x y
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] -buffer_name clock_local_ -net_name clock_local_]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    incr local_buffers
  }
  puts "registers with a slow clock edge moved to leaf nets: $slow_moved"
  puts "registers given a clock buffer of their own: $local_buffers"
  puts "leaves sized up for slow clock edges: [dict size $sized_leaves]"

  # A leaf fed again from an earlier branch loads that branch, and in the
  # second round of 5cdf1b1 three other leaves under it came out 0.06 ns
  # later, which nothing timed again. The third round is the last, so it
  # leaves the late end as it stands.
  if {$round < 3} {
    refeed_late_leaves $late $branches $mean
  }

  set moved 0
  dict for {clock_pin arrival} $arrivals {
    if {[dict exists $done $clock_pin]} {
      continue
    }
    if {$round == 1} {
      set move [expr {$arrival < $mean - 0.15 && [drives_buffers [$clock_pin getNet]]}]
    } else {
      set move [expr {$arrival < $mean - $outlier}]
    }
    if {$move && [move_to_leaf $clock_pin [expr {$mean - 0.03}] [expr {abs($arrival - $mean) - 0.05}]] ne "NULL"} {
      dict set done $clock_pin 1
      incr moved
    }
  }
  puts "early registers moved to leaf nets: $moved"

  # EARLY TAIL
  # What is still over 0.45 ns ahead of the latest register is delayed: a
  # leaf by a buffer in front of its driver, as long as its own latest
  # register stays 0.10 ns clear of the latest, and a register on any
  # other net by a buffer of its own. On the first round's database of
  # 5d86ff6, two read clock leaves at the end of a 400 um branch wire stood
  # 0.36 ns after the mean with no branch in reach, and only 5 registers
  # were over 0.49 ns ahead of them (51 over 0.47 ns).
  set latest [lindex $sorted end]
  set floor [expr {$latest - 0.45}]
  set early {}
  dict for {clock_pin arrival} $arrivals {
    if {$arrival < $floor && ![dict exists $done $clock_pin]} {
      dict lappend early [$clock_pin getNet] $clock_pin
    }
  }
  set by_net {}
  dict for {clock_pin arrival} $arrivals {
    dict lappend by_net [$clock_pin getNet] $arrival
  }
  set padded_leaves 0
  set padded_registers 0
  set refed_locals 0
  dict for {net pins} $early {
    set driver [clock_driver $net]
    # A register's own buffer that is still early moves its input to the
    # net of a leaf near the target arrival, as for a far register above.
    if {$driver ne "NULL" && [string match clock_local_* [$driver getName]] && [llength $pins] == 1} {
      set feed [leaf_feed [lindex $pins 0] [expr {$mean - 0.15}] [expr {$latest - 0.10}] 800]
      set input [$driver findITerm A]
      if {$feed ne "NULL" && $feed ne [$input getNet]} {
        foreach changed_net [list [$input getNet] $feed] {
          if {[$changed_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$changed_net getWire]
          }
        }
        $input disconnect
        $input connect $feed
        puts [format "  early register %s: %.3f ns behind %s, which is now fed from %s" \
          [[[lindex $pins 0] getInst] getName] [dict get $arrivals [lindex $pins 0]] [$driver getName] [$feed getName]]
        incr refed_locals
        continue
      }
      # In the third round, such a buffer with no leaf in its window gets
      # pads in front of it: the read gate's registers behind their own
      # buffers stood 0.55 ns ahead of the latest register after the second
      # round of 5cdf1b1, since every leaf of their small tree was early
      # too. A pad that drives one buffer input moved two of them by
      # 0.043 ns on that database, so there is one pad for each 0.04 ns
      # under the floor, three at most.
      if {$round >= 3} {
        set arrival [dict get $arrivals [lindex $pins 0]]
        set pads [expr {max(1, min(3, int(ceil(($floor - $arrival) / 0.04))))}]
        lassign [$driver getLocation] x y
        set load [get_pins "[$driver getName]/A"]
        for {set pad 0} {$pad < $pads} {incr pad} {
          set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $load] \
            -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] -buffer_name clock_pad_ -net_name clock_pad_]]
          [[$buffer findITerm X] getNet] setSigType CLOCK
          set load [get_pins "[$buffer getName]/A"]
        }
        puts [format "  early register %s: %.3f ns behind %s, %d pads" \
          [[[lindex $pins 0] getInst] getName] $arrival [$driver getName] $pads]
        incr padded_registers
      }
      continue
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] ||
        [string match clock_local_* [$driver getName]]} {
      continue
    }
    if {![drives_buffers $net]} {
      set leaf_latest [tcl::mathfunc::max {*}[dict get $by_net $net]]
      if {$leaf_latest + 0.10 > $latest} {
        continue
      }
      lassign [$driver getLocation] x y
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_pins "[$driver getName]/A"]] \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] -buffer_name clock_pad_ -net_name clock_pad_]]
      [[$buffer findITerm X] getNet] setSigType CLOCK
      puts [format "  early leaf %s: %d of its registers under %.3f ns, latest %.3f ns, padded" [$net getName] \
        [llength $pins] $floor $leaf_latest]
      incr padded_leaves
      continue
    }
    foreach clock_pin $pins {
      set inst [$clock_pin getInst]
      lassign [$inst getLocation] x y
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [dict get $::sta_pins $clock_pin]] \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] -buffer_name clock_local_ -net_name clock_local_]]
      [[$buffer findITerm X] getNet] setSigType CLOCK
      puts [format "  early register %s: %.3f ns on %s, padded" [$inst getName] [dict get $arrivals $clock_pin] [$net getName]]
      incr padded_registers
    }
  }
  puts "early leaves padded: $padded_leaves, early registers padded: $padded_registers"
  puts "early registers' own buffers fed again: $refed_locals"
  return $mean
}

if {$round >= 2} {
  repair_clock_pins $round 0.20
}

if {$round == 1} {
set arrival_mean [repair_clock_pins 1 0.15]

# MACRO LEAD
# The tree step chose each macro trunk's feed from estimated wires, and
# the routed branch came out up to 0.35 ns slower, which left the macros
# 0.29 ns ahead of the registers where the plan asks for 0.5 ns. With the
# routed parasitics, each trunk moves to the root-tree buffer, ahead of
# every clock gate, whose arrival brings its macros closest to 0.5 ns
# ahead of the registers' mean, nearest first among those within 0.05 ns.
set macro_lead 0.5
proc in_root_tree {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
set feeds {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clk_macro_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![drives_buffers $net] || ![in_root_tree $net]} {
    continue
  }
  lappend feeds [list $inst [get_property [get_pins "[$inst getName]/X"] arrival_max_rise]]
}
set trunk_moves 0
foreach trunk [lsort [get_cells clk_macro_*_trunk]] {
  set trunk_name [get_full_name $trunk]
  set trunk_inst [sta::sta_to_db_inst $trunk]
  set macro_arrivals {}
  foreach leaf_pin [[[$trunk_inst findITerm X] getNet] getITerms] {
    set leaf [$leaf_pin getInst]
    if {$leaf eq $trunk_inst} {
      continue
    }
    foreach sink [[[$leaf findITerm X] getNet] getITerms] {
      if {[[[$sink getInst] getMaster] isBlock]} {
        lappend macro_arrivals [get_property [get_pins "[[$sink getInst] getName]/A_CLK"] arrival_max_rise]
      }
    }
  }
  if {[llength $macro_arrivals] == 0} {
    error "trunk $trunk_name reaches no macro"
  }
  set macro_mean [expr {[tcl::mathop::+ {*}$macro_arrivals] / [llength $macro_arrivals]}]
  set trunk_input [get_property [get_pins $trunk_name/A] arrival_max_rise]
  set branch [expr {$macro_mean - $trunk_input}]
  set target [expr {$arrival_mean - $macro_lead - $branch}]
  set input [$trunk_inst findITerm A]
  set current [$input getNet]
  lassign [$trunk_inst getLocation] trunk_x trunk_y
  set best "NULL"
  set best_cost 1e18
  foreach feed $feeds {
    lassign $feed inst arrival
    set net [[$inst findITerm X] getNet]
    if {abs($arrival - $target) > 0.05 || ($net ne $current && [llength [$net getITerms]] >= $::clock_net_full)} {
      continue
    }
    lassign [$inst getLocation] x y
    set cost [expr {abs($x - $trunk_x) + abs($y - $trunk_y)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  set lead [expr {$arrival_mean - $macro_mean}]
  if {abs($lead - $macro_lead) > 0.05 && $best ne "NULL" && $best ne $current} {
    foreach changed_net [list $current $best] {
      if {[$changed_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed_net getWire]
      }
    }
    $input disconnect
    $input connect $best
    incr trunk_moves
    puts [format "macro trunk %s: lead %.3f ns, branch %.3f ns, feed %s moves to %s" \
      $trunk_name $lead $branch [$current getName] [$best getName]]
  } else {
    puts [format "macro trunk %s: lead %.3f ns, branch %.3f ns, feed %s stays" \
      $trunk_name $lead $branch [$current getName]]
  }
}
puts "macro trunks moved: $trunk_moves"

}

# SETUP
# Paths still short of the margin are sized up in place, which needs no
# new net.
repair_timing -setup -setup_margin 0.2 -skip_buffering -skip_gate_cloning -skip_buffer_removal

# HOLD ENDPOINTS
# Endpoints under the hold margin at either corner, from the extracted
# routes. The resizer's own hold repair re-estimated the whole design for
# every buffer here, so the delay cells are chosen and placed by this loop.
# The nets that the loop makes have no parasitics in this session, and at
# a margin of 0.04 ns one macro input ended 4 ps short at sign-off, so the
# margin is 0.05 ns.
set hold_margin 0.05
set setup_floor 0.10
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc hold_slack {pin} {
  return [get_property $pin slack_min]
}

proc setup_slack {pin} {
  return [get_property $pin slack_max]
}

set endpoints {}
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
  set pin [get_property $end endpoint]
  dict set endpoints [get_full_name $pin] $pin
}
puts "hold endpoints under [format %.3f $hold_margin] ns: [dict size $endpoints]"

# Each delay cell goes 4 um in front of its endpoint, on the side away
# from the macro, and is widened or doubled until hold is met, as long as
# setup keeps its floor.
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
    # The command adds a number to the names that it is given.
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
      if {[setup_slack $pin] < $setup_floor} {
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

# LEGALIZATION
keep_mouths_fixed "repair round $round"
detailed_placement
keep_mouths_fixed "legalization of round $round"
check_placement -verbose
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    lappend changed $inst
  }
}
puts "new, resized or moved cells: [llength $changed]"

# ROUTING
# Every net on a new, resized or moved cell loses its wires and is routed
# again.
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
global_route -end_incremental -congestion_report_file $reports/${stage_out}_congestion.rpt -allow_congestion

set_thread_count $::env(ROUTE_CORES)
proc route_details {} {
  global reports stage_out
  detailed_route \
    -output_drc $reports/${stage_out}_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}
route_details
for {set antenna_round 1} {$antenna_round <= 3 && [check_antennas]} {incr antenna_round} {
  repair_antennas sg13g2_antennanp -iterations 1
  clear_guide_congestion
  route_details
}
check_antennas -report_file $reports/${stage_out}_antenna.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
keep_mouths_fixed "detailed route of round $round"
check_placement -verbose
check_supplies
write_db $build/$stage_out.odb
