# SPARE CELL GRID
# The spine between the two macro columns is split into five columns, and
# the grid carries that pitch over the whole width of the south band. Its
# rows are half the pitch of the facing macro pairs, so every channel
# mouth and every pair's register rows has a row of clusters beside it.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set spine_west 0
set spine_east [$core xMax]
set pair_bottoms {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMax] < ([$core xMin] + [$core xMax]) / 2} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
  if {[string match u_window* [$inst getName]] && [$inst getOrient] eq "MX"} {
    lappend pair_bottoms [$box yMin]
  }
}
set pair_bottoms [lsort -integer -unique $pair_bottoms]
set pitch_x [expr {($spine_east - $spine_west) / 5}]
set pitch_y [expr {([lindex $pair_bottoms end] - [lindex $pair_bottoms 0]) / ([llength $pair_bottoms] - 1) / 2}]
puts [format "spare grid: %.1f um by %.1f um" [expr {double($pitch_x) / $dbu}] [expr {double($pitch_y) / $dbu}]]

# CLUSTER
# Every cluster holds the same mix. Inputs are tied low through tie cells
# of its own, eight pins to a tie, and outputs stay open. The flops are
# scan flops on the core clock and the core reset, so the tree, the scan
# chains and the reset tree take them in as they are built. Every other
# spare is held by dont_touch, which on a flop would stop the tree builder.
set spare_mix {
  sg13g2_sdfrbpq_1 2
  sg13g2_mux2_1 1
  sg13g2_a21o_1 1
  sg13g2_a21oi_1 1
  sg13g2_nand3_1 1
  sg13g2_nor3_1 1
  sg13g2_and2_1 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_2 2
  sg13g2_buf_2 1
  sg13g2_buf_8 1
  sg13g2_dlygate4sd3_1 1
  sg13g2_antennanp 2
}
set tie_loads 8
set cluster_width [expr {round(48 * $dbu)}]

set clock_net [[$block findBTerm clk] getNet]
set reset_net [$block findNet core_rst_n]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$reset_net eq "NULL"} {
  error "no core reset net core_rst_n"
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# BLOCKED AREAS
# A cluster stays out of the macros with a margin, the keep-outs and
# channels, and the fixed read registers and mouth buffers.
set margin [expr {round(12 * $dbu)}]
set blocked {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc cluster_free {x y} {
  global blocked cluster_width row_height core
  set ux [expr {$x + $cluster_width}]
  set uy [expr {$y + 3 * $row_height}]
  if {$x < [$core xMin] || $ux > [$core xMax] || $y < [$core yMin] || $uy > [$core yMax]} {
    return 0
  }
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $ux > $bx0 && $y < $by1 && $uy > $by0} {
      return 0
    }
  }
  return 1
}

# PLACEMENT
# A grid point whose box is blocked moves up or down by up to a quarter of
# the row pitch, and is dropped if that finds no free box. The cells are
# set down in two rows and legalized with the logic.
set clusters 0
set held {}
set spare_cells 0
set spare_area 0
set first_x [expr {$spine_west + $pitch_x / 2}]
while {$first_x - $pitch_x > [$core xMin]} {
  incr first_x [expr {-$pitch_x}]
}
for {set centre_y [expr {[$core yMin] + $pitch_y / 2}]} {$centre_y < [$core yMax]} {incr centre_y $pitch_y} {
  for {set centre_x $first_x} {$centre_x < [$core xMax]} {incr centre_x $pitch_x} {
    set x [expr {[$core xMin] + ($centre_x - $cluster_width / 2 - [$core xMin]) / $site_width * $site_width}]
    set found 0
    for {set step 0} {$step * $row_height <= $pitch_y / 4 && !$found} {incr step} {
      foreach direction {1 -1} {
        set y [expr {[$core yMin] + (($centre_y - [$core yMin]) / $row_height + $direction * $step) * $row_height}]
        if {[cluster_free $x $y]} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      puts [format "spare grid point at %.0f %.0f um is blocked" [expr {double($centre_x) / $dbu}] \
        [expr {double($centre_y) / $dbu}]]
      continue
    }

    set cell_x $x
    set cell_y $y
    set inputs {}
    foreach {master_name count} $spare_mix {
      set master [[ord::get_db] findMaster $master_name]
      for {set copy 0} {$copy < $count} {incr copy} {
        set kind [string map {sg13g2_ {}} $master_name]
        set inst [odb::dbInst_create $block $master "spare_${clusters}_${kind}_$copy"]
        if {$cell_x + [$master getWidth] > $x + $cluster_width} {
          set cell_x $x
          incr cell_y $row_height
        }
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus PLACED
        incr cell_x [$master getWidth]
        incr spare_cells
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        if {$master_name eq "sg13g2_sdfrbpq_1"} {
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm RESET_B] connect $reset_net
          [$inst findITerm SCE] connect $scan_enable
          lappend inputs [$inst findITerm D]
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
        lappend held $inst
      }
    }

    set tie_master [[ord::get_db] findMaster sg13g2_tielo]
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_loads} {
      set tie [odb::dbInst_create $block $tie_master "spare_${clusters}_tie_[expr {$first / $tie_loads}]"]
      set net [odb::dbNet_create $block "spare_${clusters}_tie_[expr {$first / $tie_loads}]_net"]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $tie_loads - 1}]] {
        $iterm connect $net
      }
      if {$cell_x + [$tie_master getWidth] > $x + $cluster_width} {
        set cell_x $x
        incr cell_y $row_height
      }
      $tie setLocation $cell_x $cell_y
      $tie setPlacementStatus PLACED
      incr cell_x [$tie_master getWidth]
      lappend held $tie $net
      incr spare_cells
      set spare_area [expr {$spare_area + [$tie_master getWidth] * [$tie_master getHeight]}]
    }
    incr clusters
  }
}

# Supplies go on before dont_touch, which would refuse them.
global_connect
foreach object $held {
  $object setDoNotTouch 1
}

set logic_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match spare_* [$inst getName]]} {
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
  }
}
puts [format "spare clusters: %d, %d cells, %.0f um2, %.2f%% of the standard-cell area" $clusters $spare_cells \
  [expr {double($spare_area) / $dbu / $dbu}] [expr {100.0 * $spare_area / $logic_area}]]
if {$clusters < 40} {
  error "only $clusters spare clusters found room"
}
