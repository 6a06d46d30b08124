proc fail {reason} {
  puts "CLOCK_TREE FAIL $reason"
  exit 1
}

# LIMITS AT THE SLOW CORNER
set core_skew_limit 0.50
set core_insertion_limit 3.0
set macro_lead_min 0.35
set macro_lead_max 0.65
set apb_skew_limit 0.30

# DESIGN AND PARASITICS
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
  source flow/parasitics.tcl
  read_db $db
  source $platform/setRC.tcl
  set ::clock_tree_built 1
  if {[info exists env(SPEF)]} {
    # The reader only warns about a name it cannot find and leaves that net
    # without wires, so every warning is made fatal.
    utl::teeStringBegin
    set status [catch {read_corner_parasitics $env(SPEF)} message]
    set log [utl::teeStringEnd]
    if {$status} {
      error $message
    }
    if {[regexp {WARNING STA-[0-9]+\] ([^\n]*)} $log -> warning]} {
      fail "$env(SPEF) does not match the design: $warning"
    }
    puts "database $db, parasitics from $env(SPEF)"
  } elseif {[info exists env(EXTRACT)] && $env(EXTRACT)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    # The timer sees extracted wires only through a parasitics file.
    set spef [file join $env(BUILD_DIR) check_extracted.spef]
    write_spef $spef
    read_spef $spef
    puts "database $db, parasitics extracted from its wires"
  } else {
    estimate_parasitics -placement
    puts "database $db, parasitics estimated from placement, so every figure is an estimate"
  }
  # The constraints follow the parasitics, as sign-off reads them, since
  # the port budgets count from the mean clock arrival seen at reading.
  read_constraints flow/fme_func.sdc
  foreach clock {core_clk apb_clk} {
    if {[llength [get_clocks -quiet $clock]] != 1} {
      fail "no clock $clock"
    }
    if {![get_property [get_clocks $clock] is_propagated]} {
      fail "$clock is not propagated"
    }
  }
  # The path tags are read straight from the search, so it is brought up
  # to date first.
  sta::find_timing
}

# The timer reports a pin's arrival as the worst over both corners, so the
# arrival of each corner is taken from the clock tags of the paths at the pin.
proc clock_arrivals {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        continue
      }
      set arrival [expr {[$path arrival] * 1e9}]
      if {![dict exists $found $corner $clock] || $arrival > [dict get $found $corner $clock]} {
        dict set found $corner $clock $arrival
      }
    }
    $paths finish
  }
  return $found
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [dict create count [llength $values] min $low max $high mean $mean skew [expr {$high - $low}]]
}

proc measure {} {
  global figures
  load_design

  # CLOCK NET FANOUT
  # The kit's fanout limit of eight holds on every clock net, antenna
  # diodes included.
  set clock_nets 0
  dict set figures fanout 0
  dict set figures over_fanout {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    incr clock_nets
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    dict set figures fanout [expr {max([dict get $figures fanout], $loads)}]
    if {$loads > 8} {
      dict lappend figures over_fanout "[$net getName] ($loads)"
    }
  }
  if {$clock_nets < 100} {
    fail "only $clock_nets clock nets found"
  }
  dict set figures clock_nets $clock_nets

  # REGISTER CLOCK PINS
  set registers [get_cells -quiet -filter {ref_name =~ sg13g2_sdf*} *]
  if {[llength $registers] == 0} {
    fail "no registers found"
  }
  set sinks {}
  set unclocked 0
  foreach cell $registers {
    set arrivals [clock_arrivals [$cell find_pin CLK]]
    set clocked 1
    foreach corner {slow fast} {
      if {![dict exists $arrivals $corner] || [dict size [dict get $arrivals $corner]] != 1} {
        set clocked 0
        continue
      }
      dict for {clock arrival} [dict get $arrivals $corner] {
        dict lappend sinks $corner,$clock $arrival
      }
    }
    if {!$clocked} {
      incr unclocked
    }
  }
  if {$unclocked} {
    fail "$unclocked of [llength $registers] registers have no single propagated clock at both corners"
  }

  # MACRO CLOCK PINS
  set macros [get_cells -quiet -filter {ref_name =~ RM_IHPSG13_1P_*} *]
  if {[llength $macros] == 0} {
    fail "no SRAM macros found"
  }
  foreach cell $macros {
    set arrivals [clock_arrivals [$cell find_pin A_CLK]]
    foreach corner {slow fast} {
      if {![dict exists $arrivals $corner core_clk]} {
        fail "[get_full_name $cell]/A_CLK has no core_clk arrival at the $corner corner"
      }
      dict lappend sinks $corner,macro [dict get $arrivals $corner core_clk]
    }
  }

  foreach corner {slow fast} {
    foreach group {core_clk apb_clk macro} {
      if {![dict exists $sinks $corner,$group]} {
        fail "no $group clock pins at the $corner corner"
      }
      dict set figures $corner $group [summary [dict get $sinks $corner,$group]]
    }
    set lead [expr {[dict get $figures $corner core_clk mean] - [dict get $figures $corner macro mean]}]
    dict set figures $corner lead $lead
  }
}

if {[catch measure message]} {
  fail "cannot run: $message"
}

# REPORT
# Limits apply at the slow corner only. A figure is judged as printed.
set failures {}
proc judged {corner name value low high} {
  global failures
  set text [format "%.3f" $value]
  if {$corner ne "slow"} {
    return $text
  }
  if {$low eq ""} {
    set range "at most $high"
    set problem "$name $text ns over $high ns"
  } else {
    set range "$low to $high"
    set problem "$name $text ns outside $low to $high ns"
  }
  if {$text > $high || $low ne "" && $text < $low} {
    lappend failures $problem
    return "$text ($range, FAIL)"
  }
  return "$text ($range)"
}

foreach corner {slow fast} {
  set core [dict get $figures $corner core_clk]
  set macro [dict get $figures $corner macro]
  set apb [dict get $figures $corner apb_clk]
  puts "$corner corner, late rising arrival in ns"
  puts [format "  core_clk registers %5d  min %.3f  max %.3f  mean %s  skew %s" \
    [dict get $core count] [dict get $core min] [dict get $core max] \
    [judged $corner "core_clk mean insertion" [dict get $core mean] "" $core_insertion_limit] \
    [judged $corner "core_clk skew" [dict get $core skew] "" $core_skew_limit]]
  puts [format "  SRAM clock pins    %5d  min %.3f  max %.3f  mean %.3f  lead on the registers %s" \
    [dict get $macro count] [dict get $macro min] [dict get $macro max] [dict get $macro mean] \
    [judged $corner "SRAM lead" [dict get $figures $corner lead] $macro_lead_min $macro_lead_max]]
  puts [format "  apb_clk registers  %5d  min %.3f  max %.3f  mean %.3f  skew %s" \
    [dict get $apb count] [dict get $apb min] [dict get $apb max] [dict get $apb mean] \
    [judged $corner "apb_clk skew" [dict get $apb skew] "" $apb_skew_limit]]
}

puts [format "clock nets %d, largest fanout %d (at most 8)" [dict get $figures clock_nets] [dict get $figures fanout]]
if {[llength [dict get $figures over_fanout]]} {
  lappend failures "clock nets over a fanout of 8: [join [dict get $figures over_fanout] {, }]"
}

if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "CLOCK_TREE PASS"
exit 0
