# Usage: DB=build/fme/cts.odb [SPEF=...] [REPORT=file] openroad -exit scripts/tree_power.tcl
# Power of the core clock tree at the typical corner, from its cells and the
# nets they drive, with the register clock pins on those nets as load. Every
# clock net toggles twice a period here, so a branch behind a clock gate is
# counted as if its gate were always open.
proc fail {reason} {
  puts "TREE_POWER FAIL $reason"
  exit 1
}

foreach name {DB} {
  if {![info exists env($name)]} {
    fail "$name is not set"
  }
}
if {![file isfile $env(DB)]} {
  fail "no database $env(DB)"
}
if {[info exists env(SPEF)] && ![file isfile $env(SPEF)]} {
  fail "no parasitics file $env(SPEF)"
}

# TYPICAL CORNER
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach cell {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${cell}_typ_1p20V_25C.lib
}
read_db $env(DB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc [file dirname [file normalize [info script]]]/../flow/fme_func.sdc
if {[info exists env(SPEF)]} {
  read_spef $env(SPEF)
} else {
  estimate_parasitics -placement
}

# CLOCK NETWORK CELLS
# A cell belongs to the tree when it drives a clock net and is not a
# register or a macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend cells $inst
      break
    }
  }
}
if {[llength $cells] == 0} {
  fail "no clock tree cells in $env(DB)"
}

set total 0.0
set area 0.0
set by_master {}
foreach inst $cells {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] internal switching leakage power
  set total [expr {$total + $power}]
  set cell_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  set area [expr {$area + $cell_area}]
  dict update by_master $master entry {
    if {![info exists entry]} {
      set entry {0 0.0 0.0 0.0}
    }
    lassign $entry count sum_internal sum_switching sum_area
    set entry [list [incr count] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
      [expr {$sum_area + $cell_area}]]
  }
}

# REPORT
if {[info exists env(REPORT)]} {
  utl::teeFileBegin $env(REPORT)
}
puts [format "%-18s %6s %10s %10s %10s" cell count internal_mw switching_mw area_um2]
foreach master [lsort [dict keys $by_master]] {
  lassign [dict get $by_master $master] count internal switching cell_area
  puts [format "%-18s %6d %10.3f %10.3f %10.0f" $master $count [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] $cell_area]
}
puts [format "tree cells %d, area %.0f um2, power %.3f mW" [llength $cells] $area [expr {$total * 1e3}]]
if {[info exists env(REPORT)]} {
  utl::teeFileEnd
}
