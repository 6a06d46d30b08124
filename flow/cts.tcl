source [file join [file dirname [info script]] common.tcl]

read_db $build/placed.odb
source $platform/setRC.tcl
source $flow_dir/parasitics.tcl
set_corner_rc $platform/setRC.tcl
read_constraints $flow_dir/fme_func.sdc
set block [ord::get_db_block]

# Sign-off applies 5% on-chip variation, and so does every repair from here.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports

# MACRO CLOCK PINS
# The macros get their own early branch after the register tree is built,
# so their clock pins are taken off the root net first.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm A_CLK]
    lappend macro_clock_pins $iterm
    set root_net [$iterm getNet]
    $iterm disconnect
  }
}
puts "macro clock pins taken off [$root_net getName]: [llength $macro_clock_pins]"

# REGISTER TREE
# The kit limits every net to a fanout of eight, clock nets too, so leaf
# clusters hold at most eight sinks.
# Clock nets run on Metal3 to Metal5, and the tree is sized for Metal4.
# The branches keep sg13g2_buf_16, for which the builder balances its
# levels. A leaf drives at most eight registers over about 60 um, about
# 40 fF, which sg13g2_buf_2 drives with a 0.1 ns edge at the typical corner,
# so the leaves start at that size and are sized up below where they are
# late. With sg13g2_buf_16 leaves the tree took 78 mW here against 39.
# Dummy loads only balance the builder's own estimate, so none are added.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
foreach {corner scale} $corner_scales {
  set_wire_rc -corner $corner -clock -layer Metal4
}
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_buffer sg13g2_buf_2 \
  -dont_use_dummy_load \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -repair_clock_nets

# SMALL GATED TREES
# Below about 140 sinks the tree builder clusters no registers: behind each
# of the filter and output buffer gates it hung one sg13g2_buf_16 per four
# registers and drove all 16 or 32 of them from one root buffer, over the
# kit's fanout limit of eight. Every gated tree of at most 300 registers is
# built again here: the registers are split in halves along the longer
# side of their box until each group holds at most eight, each group gets
# an sg13g2_buf_2 at its centre, the leaves are grouped by eight the same
# way under sg13g2_buf_8 buffers, and one sg13g2_buf_8 beside the gate
# drives the top level. The gate feeds and leaf sizes below set the
# arrival.
set small_tree_limit 300

proc split_groups {items limit} {
  set count [llength $items]
  set groups [expr {($count + $limit - 1) / $limit}]
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set left_groups [expr {$groups / 2}]
  set left_count [expr {int(round(double($count) * $left_groups / $groups))}]
  return [concat [split_groups [lrange $sorted 0 [expr {$left_count - 1}]] $limit] \
    [split_groups [lrange $sorted $left_count end] $limit]]
}

proc group_centre {group} {
  set x 0
  set y 0
  foreach item $group {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

set gated_buffers 0
proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc gated_buffer {master input_net} {
  global block gated_buffers
  set name "clkbuf_gated_$gated_buffers"
  incr gated_buffers
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "clknet_gated_[expr {$gated_buffers - 1}]"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  return $inst
}

set rebuilt_trees 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set buffers {}
  set sinks {}
  set queue [list $gated_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL" &&
          [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend buffers $inst
        lappend queue [$output getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  if {[llength $sinks] > $small_tree_limit} {
    continue
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set level [lmap iterm $sinks {list $iterm {*}[[$iterm getInst] getLocation]}]
  set master sg13g2_buf_2
  set nodes {}
  set leaf_count 0
  while {1} {
    set groups [split_groups $level 8]
    set nodes {}
    foreach group $groups {
      set inst [gated_buffer $master $gated_net]
      set net [[$inst findITerm X] getNet]
      foreach item $group {
        set load [lindex $item 0]
        $load disconnect
        $load connect $net
      }
      lassign [group_centre $group] x y
      place_at $inst $x $y
      lappend nodes [list [$inst findITerm A] $x $y]
    }
    if {$leaf_count == 0} {
      set leaf_count [llength $nodes]
    }
    if {[llength $nodes] <= 8} {
      break
    }
    set level $nodes
    set master sg13g2_buf_8
  }
  set top [gated_buffer sg13g2_buf_8 $gated_net]
  lassign [$gate getLocation] x y
  place_at $top $x $y
  foreach node $nodes {
    [lindex $node 0] disconnect
    [lindex $node 0] connect [[$top findITerm X] getNet]
  }
  incr rebuilt_trees
  puts [format "gated tree of %s rebuilt: %d registers, %d leaves, %d buffers removed" [$gate getName] \
    [llength $sinks] $leaf_count [llength $buffers]]
}
puts "small gated trees rebuilt: $rebuilt_trees"
detailed_placement

# FAR SINKS
# The tree builder hangs a few registers straight on a branch net, up to
# 800 um from its driver, and one such read register broke the clock slew
# limit. Each register more than 150 um from its driver moves to the
# nearest buffered net of its own tree that has a spare fanout.
proc tree_root {net} {
  global roots
  if {[dict exists $roots $net]} {
    return [dict get $roots $net]
  }
  set root $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set root [tree_root [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  dict set roots $net $root
  return $root
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Only leaf nets, which drive no clock buffer, take a moved register, so
# that it keeps about the depth of its neighbours: a move onto a branch
# net put one port register of the macroblock buffer 0.55 ns ahead of the
# mean.
proc drives_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set roots {}
set branch_nets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![drives_buffers $net]} {
    lappend branch_nets [list $net [tree_root $net] {*}[$inst getLocation]]
  }
}
set far_limit [expr {round(150 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} {
    continue
  }
  set root [tree_root $net]
  set best "NULL"
  set best_distance $far_limit
  foreach entry $branch_nets {
    lassign $entry candidate candidate_root candidate_x candidate_y
    set distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
    if {$candidate_root eq $root && $candidate ne $net && $distance < $best_distance &&
        [llength [$candidate getITerms]] < 9} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best ne "NULL"} {
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
  }
}
puts "registers moved from far branch nets: $moved"

# FAR LEAVES
# The builder also hangs some leaf buffers 350 to 900 um from the branch
# buffer that feeds them, and those leaves came out 0.3 ns after the median
# leaf, setting the register skew. Each leaf buffer more than 150 um from
# its driver moves to the nearest net of its own tree, at the same depth,
# that feeds other leaves, has a spare fanout and lies within 150 um or
# half the present distance.
proc tree_depth {net} {
  set depth 0
  set driver [net_driver $net]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    incr depth
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return $depth
}

set feeder_nets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [drives_buffers $net]} {
    lappend feeder_nets [list $net [tree_root $net] [tree_depth $net] {*}[$inst getLocation]]
  }
}
set moved_leaves 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [drives_buffers $output]} {
    continue
  }
  set input [$inst findITerm A]
  set net [$input getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} {
    continue
  }
  set root [tree_root $net]
  set depth [tree_depth $net]
  set best "NULL"
  set best_distance [expr {max($far_limit, (abs($x - $driver_x) + abs($y - $driver_y)) / 2)}]
  foreach entry $feeder_nets {
    lassign $entry candidate candidate_root candidate_depth candidate_x candidate_y
    set distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
    if {$candidate_root eq $root && $candidate_depth == $depth && $candidate ne $net &&
        $distance < $best_distance && [llength [$candidate getITerms]] < 9} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best ne "NULL"} {
    $input disconnect
    $input connect $best
    incr moved_leaves
  }
}
puts "leaf buffers moved from far branch nets: $moved_leaves"

set ::clock_tree_built 1
read_constraints $flow_dir/fme_func.sdc
estimate_parasitics -placement

# Mean arrival of the core_clk registers at the slow corner.
proc register_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [$pin instance]
    if {![string match sg13g2_sdf* [get_property [get_cells [get_full_name $inst]] ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "core_clk"} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}
set arrivals [register_arrivals]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "core_clk registers: %d, arrival %.3f to %.3f ns, mean %.3f ns" \
  [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $register_mean]

# MACRO BRANCH
# Each column gets two trunk buffers, one for its upper and one for its
# lower half, in front of the spine, and a leaf buffer in front of each
# macro's clock pin. One trunk for the whole column drove its seven leaves
# over about 4 mm of routed wire and gave the far leaves 0.70 ns edges,
# at the automotive stepping's limit, and a branch 0.35 ns slower than
# this step's estimate. Each trunk is fed from the tree net whose arrival
# brings its macro pins closest to 0.5 ns ahead of the registers' mean
# arrival.
set macro_lead 0.5
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set trunk_nets {}
set leaves 0
foreach side {west east} {
  set column {}
  foreach iterm $macro_clock_pins {
    set box [[$iterm getInst] getBBox]
    set west [expr {[$box xMin] < [[$block getCoreArea] xCenter]}]
    if {($side eq "west") == $west} {
      lappend column [list [$box yMin] $iterm]
    }
  }
  set column [lmap entry [lsort -integer -decreasing -index 0 $column] {lindex $entry 1}]
  set split [expr {([llength $column] + 1) / 2}]
  foreach half {upper lower} members [list [lrange $column 0 [expr {$split - 1}]] [lrange $column $split end]] {
    set trunk_net [odb::dbNet_create $block "clk_macro_${side}_$half"]
    $trunk_net setSigType CLOCK
    set trunk [odb::dbInst_create $block $trunk_master "clk_macro_${side}_${half}_trunk"]
    [$trunk findITerm X] connect $trunk_net
    set ys {}
    foreach iterm $members {
      set macro [$iterm getInst]
      set box [$macro getBBox]
      lassign [$iterm getAvgXY] found pin_x pin_y
      set offset [expr {round(6 * $dbu)}]
      set leaf_y [expr {[$macro getOrient] eq "R0" ? [$box yMin] - 2 * $offset : [$box yMax] + $offset}]
      set leaf_net [odb::dbNet_create $block "clk_macro_${leaves}_$side"]
      $leaf_net setSigType CLOCK
      set leaf [odb::dbInst_create $block $leaf_master "clk_macro_${leaves}_${side}_leaf"]
      [$leaf findITerm A] connect $trunk_net
      [$leaf findITerm X] connect $leaf_net
      $iterm connect $leaf_net
      place_near $leaf $pin_x $leaf_y
      lappend ys $leaf_y
      incr leaves
    }
    set box [[[lindex $members 0] getInst] getBBox]
    set trunk_x [expr {$side eq "west" ? [$box xMax] + round(20 * $dbu) : [$box xMin] - round(40 * $dbu)}]
    set ys [lsort -integer $ys]
    place_near $trunk $trunk_x [lindex $ys [expr {[llength $ys] / 2}]]
    dict set trunk_nets "$side $half" [list $trunk $members]
  }
}

# The branch delay is measured with the trunks on the root net. Each trunk
# then moves to the nearest root-tree buffer, ahead of every clock gate,
# whose output arrives early enough for the lead and has a spare fanout.
proc macro_arrival {column} {
  set values {}
  foreach iterm $column {
    lappend values [get_property [get_pins "[[$iterm getInst] getName]/A_CLK"] arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc in_root_tree {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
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
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 8 || ![in_root_tree $net]} {
    continue
  }
  lappend feeds [list $inst [get_property [get_pins "[$inst getName]/X"] arrival_max_rise]]
}
puts "root-tree feeds with spare fanout: [llength $feeds]"

# The trunks start on the root net for a first measure of their delay.
dict for {side entry} $trunk_nets {
  [[lindex $entry 0] findITerm A] connect $root_net
}
estimate_parasitics -placement

# The branch delay depends on the slew at the trunk, so the choice is made
# again with the trunk on its new feed until it settles.
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  dict for {side entry} $trunk_nets {
    lassign $entry trunk column
    set input [$trunk findITerm A]
    set trunk_input [get_property [get_pins "[$trunk getName]/A"] arrival_max_rise]
    set branch [expr {[macro_arrival $column] - $trunk_input}]
    set target [expr {$register_mean - $macro_lead - $branch}]
    lassign [$trunk getLocation] trunk_x trunk_y
    set best_net $root_net
    set best_cost 1e18
    foreach feed $feeds {
      lassign $feed inst arrival
      if {$arrival > $target + 0.05 || $arrival < $target - 0.15} {
        continue
      }
      # The kit's fanout limit of eight holds for a feed that takes both
      # trunks of a column.
      set feed_net [[$inst findITerm X] getNet]
      if {$feed_net ne [$input getNet] && [llength [$feed_net getITerms]] >= 9} {
        continue
      }
      lassign [$inst getLocation] x y
      set cost [expr {abs($x - $trunk_x) + abs($y - $trunk_y)}]
      if {$cost < $best_cost} {
        set best_net [[$inst findITerm X] getNet]
        set best_cost $cost
      }
    }
    if {$best_net ne [$input getNet]} {
      $input disconnect
      $input connect $best_net
      set changed 1
    }
    puts [format "macro trunk %s: branch %.3f ns, feed %s" $side $branch [$best_net getName]]
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}

# GATE FEEDS
# Each gate hangs where the builder put it on the ungated tree, and its
# registers' mean arrival lay 0.25 ns before to 0.40 ns after the mean of
# all core_clk registers: the lanes and the interpolator's pipeline early,
# the small filter, buffer and read word trees late. With the macro branch
# in place, each gate whose registers' mean lies more than 0.04 ns from the
# mean of all registers, as it stood before this step, moves to the net of
# the ungated tree, within 150 um and with a spare fanout, whose arrival
# brings that mean nearest the target. On the placement of 73f658a, this
# step and the leaf sizes left 328 registers more than 0.50 ns before the
# latest at this stage, against 3,260 without it. A gate
# more than 0.06 ns early that no later net can serve gets an sg13g2_buf_2
# in front of its clock pin in each round instead, up to four, and then
# stays where it is.
proc gate_registers {gate} {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_sdf* $master]} {
        lappend pins [get_pins "[$inst getName]/CLK"]
      }
    }
  }
  return $pins
}

proc ungated_net {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc core_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*" *] -filter "name == CLK"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "core_clk"} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

set gate_reach [expr {round(150 * $dbu)}]
set gate_band 0.04
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set pins [gate_registers $inst]
    if {[llength $pins] && [[tree_root [[$inst findITerm CLK] getNet]] getName] ne "apb_pclk"} {
      lappend gates $inst $pins
    }
  }
}
set gate_pads {}
set target [core_register_mean]
for {set round 0} {$round < 4} {incr round} {
  set feeds {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clk_macro_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [string match clkbuf_gate_pad_* [$inst getName]] ||
        ![ungated_net $net]} {
      continue
    }
    lappend feeds [list $net [get_property [get_pins "[$inst getName]/X"] arrival_max_rise] {*}[$inst getLocation]]
  }
  set moved 0
  set padded 0
  foreach {gate pins} $gates {
    set values [lmap pin $pins {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set error [expr {$mean - $target}]
    if {abs($error) <= $gate_band} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set current [$clock_pin getNet]
    set input [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]
    set want [expr {$input - $error}]
    lassign [$gate getLocation] x y
    set best "NULL"
    set best_cost [expr {abs($error) - 0.02}]
    foreach feed $feeds {
      lassign $feed net arrival feed_x feed_y
      if {$net eq $current || [llength [$net getITerms]] >= 9 ||
          abs($x - $feed_x) + abs($y - $feed_y) > $gate_reach} {
        continue
      }
      set cost [expr {abs($arrival - $want)}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {[dict exists $gate_pads [$gate getName]]} {
      set best "NULL"
    }
    if {$best ne "NULL"} {
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
      puts [format "  gate %s: registers %.3f ns against %.3f ns, clock pin moves from %s to %s" [$gate getName] \
        $mean $target [$current getName] [$best getName]]
    } elseif {$error < -0.06 && (![dict exists $gate_pads [$gate getName]] || [dict get $gate_pads [$gate getName]] < 4)} {
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_2 \
        -load_pins [list [get_pins "[$gate getName]/CLK"]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkbuf_gate_pad_ \
        -net_name clknet_gate_pad_]]
      [[$buffer findITerm X] getNet] setSigType CLOCK
      dict incr gate_pads [$gate getName]
      incr padded
      puts [format "  gate %s: registers %.3f ns against %.3f ns, padded" [$gate getName] $mean $target]
    }
  }
  puts [format "gate feeds, round %d: register mean %.3f ns, %d gates moved, %d padded" $round $target $moved $padded]
  if {$moved + $padded == 0} {
    break
  }
  estimate_parasitics -placement
}

# LEAF SIZES
# The trunks load the branch nets that feed them, so the leaves are sized
# once the macro branch is in place. Each leaf buffer is sized from the latest arrival at its registers against
# the median over all leaves of the core clock: one size up when later than
# the median by more than the band, one size down when earlier. A leaf whose
# registers see an edge slower than 0.15 ns at the slow corner goes up one
# size, to keep the typical corner's edges well under 150 ps.
set leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_band 0.05
set leaf_slew_limit 0.15

proc core_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::leaf_sizes [[$inst getMaster] getName]] < 0} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [drives_buffers $net] ||
        [[tree_root $net] getName] eq "apb_pclk"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins [get_pins "[[$iterm getInst] getName]/CLK"]
      }
    }
    if {[llength $pins]} {
      lappend leaves $inst $pins
    }
  }
  return $leaves
}

set leaves [core_leaves]
for {set round 0} {$round < 4} {incr round} {
  set latest {}
  foreach {inst pins} $leaves {
    set arrival 0.0
    set slew 0.0
    foreach pin $pins {
      set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    lappend latest [list $inst $arrival $slew]
  }
  set sorted [lsort -real -index 1 $latest]
  set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
  set up 0
  set down 0
  foreach entry $latest {
    lassign $entry inst arrival slew
    set size [lsearch -exact $leaf_sizes [[$inst getMaster] getName]]
    if {($arrival > $median + $leaf_band || $slew > $leaf_slew_limit) && $size < [llength $leaf_sizes] - 1} {
      replace_cell [$inst getName] [lindex $leaf_sizes [incr size]]
      incr up
    } elseif {$arrival < $median - $leaf_band && $slew < $leaf_slew_limit - 0.03 && $size > 0} {
      replace_cell [$inst getName] [lindex $leaf_sizes [incr size -1]]
      incr down
    }
  }
  puts [format "leaf sizes, round %d: %d leaves, median %.3f ns, earliest %.3f ns, latest %.3f ns, %d up, %d down" \
    $round [llength $latest] $median [lindex $sorted 0 1] [lindex $sorted end 1] $up $down]
  if {$up + $down == 0} {
    break
  }
  estimate_parasitics -placement
}
set counts {}
foreach {inst pins} $leaves {
  dict incr counts [[$inst getMaster] getName]
}
puts "leaf buffers: $counts"

# PLACEMENT OF THE BRANCH
detailed_placement
estimate_parasitics -placement
dict for {side entry} $trunk_nets {
  set arrival [macro_arrival [lindex $entry 1]]
  puts [format "macro clock pins %s: mean arrival %.3f ns, %.3f ns ahead of the registers" \
    $side $arrival [expr {$register_mean - $arrival}]]
}

write_db $build/tree.odb

# REPAIR
# The port budgets count from the clock arrival once the tree exists, so
# the constraints are read again before repair. Hold is repaired at both
# corners with a small margin ahead of the hold uncertainty.
read_constraints $flow_dir/fme_func.sdc
estimate_parasitics -placement
# The buffers at the channel mouths must stay, or the aligner gates drift
# back beside the columns at the next legalization.
set_dont_touch [get_cells read_mouth_*]
# Transitions are held to 0.66 ns, under the 0.7 ns that the automotive
# stepping will ask for, so that its ECO finds few slow nets.
repair_design -slew_margin 45 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_constraints
check_supplies

# REPORTS
estimate_parasitics -placement
utl::teeFileBegin $reports/cts_summary.txt
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

set worst [lrange [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] 0 19]
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 0 0 0 1 1 1 0 0
sta::set_report_path_digits 3
sta::redirect_file_begin $reports/cts_paths.txt
sta::report_path_ends $worst
sta::redirect_file_end

write_db $build/cts.odb
