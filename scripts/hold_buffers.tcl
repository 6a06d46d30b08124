proc fail {reason} {
  puts "HOLD_BUFFERS FAIL $reason"
  exit 1
}

# HOLD_BUFFERS_LIMIT tightens the limit, only to see the check fail.
set area_limit 10.0                 ;# percent of the standard-cell area
if {[info exists env(HOLD_BUFFERS_LIMIT)]} {
  set area_limit $env(HOLD_BUFFERS_LIMIT)
  if {![string is double -strict $area_limit]} {
    fail "HOLD_BUFFERS_LIMIT is not a number"
  }
}

# DESIGN
# The areas need no parasitics, but a SPEF that is given must still exist.
proc load_design {} {
  global env
  foreach {name value} {BUILD_DIR build/fme NUM_CORES 4} {
    if {![info exists env($name)]} {
      set env($name) $value
    }
  }
  set db [expr {[info exists env(DB)] ? $env(DB) : "build/fme/final.odb"}]
  if {![file isfile $db]} {
    fail "no database $db"
  }
  if {[info exists env(SPEF)] && ![file isfile $env(SPEF)]} {
    fail "no parasitics file $env(SPEF)"
  }
  source flow/common.tcl
  read_db $db
  puts "database $db"
}

# AREAS
# A hold buffer is an instance named hold<N>, as repair_timing -hold names them, or
# hold_eco_<N>, the delay cells of the repair after routing.
proc measure {} {
  global figures
  load_design
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match sg13g2_fill_* $name] || $name eq "sg13g2_antennanp"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold(_eco_)?[0-9]+$} [$inst getName]]} {
      incr count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  if {$cell_area <= 0} {
    fail "no standard cells found"
  }
  # A database after hold repair always holds some, so none found means the
  # naming has changed and the check would pass on nothing.
  if {$count == 0} {
    fail "no instances named hold<N> or hold_eco_<N> found"
  }
  set figures [list $count $hold_area $cell_area]
}

if {[catch measure message]} {
  fail "cannot run: $message"
}

# REPORT
lassign $figures count hold_area cell_area
set percent [expr {100 * $hold_area / $cell_area}]
puts [format "hold buffers         %d" $count]
puts [format "hold buffer area     %.1f um2" $hold_area]
puts [format "standard-cell area   %.1f um2 (fill cells and antenna diodes excluded)" $cell_area]
puts [format "hold buffer share    %.2f%% (limit %s%%)" $percent $area_limit]
if {$percent > $area_limit} {
  fail [format "hold buffers take %.2f%% of the standard-cell area, limit %s%%" $percent $area_limit]
}
puts "HOLD_BUFFERS PASS"
exit 0
