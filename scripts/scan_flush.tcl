set out $::env(SCAN_FLUSH_OUT)
read_db $::env(SCAN_FLUSH_DB)
set block [ord::get_db_block]
set failures {}

# Buffers, delay cells and inverters from repair, hold fixing and the clock
# tree are walked through on the way to the next scan flop or clock port.
proc passes {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# CLOCK DOMAINS
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set inst [$source getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[passes $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domain {}
set domain_size {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    lappend failures "[$inst getName] is a flop without scan ($master)"
  }
  if {![string match sg13g2_sdf* $master]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  dict set domain $inst $port
  dict incr domain_size $port
}

# CHAIN TRACE
# Every scan input reached from a net, through pass cells, is a scan load.
# Each load carries the parity of the inverters passed on the way.
proc scan_loads {net} {
  set loads {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend loads [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads [list flop $inst $inverted]
      } elseif {[passes $inst] && [output_net $inst] ne "NULL"} {
        set inverts [string match sg13g2_inv* [[$inst getMaster] getName]]
        lappend pending [output_net $inst] [expr {$inverted ^ $inverts}]
      }
    }
  }
  return $loads
}

set chain_domain {0 apb_pclk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk}
set on_chain {}
set lengths {}
set chain_inverted {}
set cell_position {}
dict for {chain expected_domain} $chain_domain {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set parity 0
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend failures "chain $chain: [llength $loads] scan loads on [$net getName] after $length flops"
      break
    }
    lassign [lindex $loads 0] kind load inverted
    set parity [expr {$parity ^ $inverted}]
    if {$kind eq "port"} {
      set end [$load getName]
      break
    }
    set flop $load
    if {[dict exists $on_chain $flop]} {
      lappend failures "chain $chain: [$flop getName] is already on chain [dict get $on_chain $flop]"
      break
    }
    dict set on_chain $flop $chain
    dict set cell_position $flop [list $chain $length $parity]
    if {[dict get $domain $flop] ne $expected_domain} {
      lappend failures "chain $chain: [$flop getName] is clocked from '[dict get $domain $flop]'"
    }
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend failures "chain $chain: traced to '$end' after $length flops, expected scan_out\[$chain\]"
  }
  puts "chain $chain: $length scan flops, scan_in\[$chain\] to $end"
  lappend lengths $chain $length
  dict set chain_inverted $chain $parity
}

# DOMAIN TOTALS
dict for {port count} $domain_size {
  set chained 0
  dict for {chain expected_domain} $chain_domain {
    if {$expected_domain eq $port} {
      incr chained [dict get $lengths $chain]
    }
  }
  puts "clock domain $port: $count scan flops, $chained on its chains"
  if {$chained != $count} {
    lappend failures "clock domain '$port' has $count scan flops but $chained on chains"
  }
}
if {[dict size $on_chain] != [dict size $domain]} {
  lappend failures "[dict size $domain] scan flops, [dict size $on_chain] on chains"
}

if {[llength $failures]} {
  set named {}
  foreach failure $failures {
    if {[regexp {^chain \d+} $failure chain]} {
      lappend named $chain
    }
  }
  foreach failure [lrange $failures 0 19] {
    puts "TRACE FAIL $failure"
  }
  puts "SCAN_FLUSH FAIL trace [join [lsort -unique $named] {, }] ([llength $failures] problems)"
  exit 1
}

set file [open $out/chains.txt w]
dict for {chain length} $lengths {
  puts $file "$chain $length"
}
close $file

# NETLIST
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

# Verilator refuses an instance that shares its name with a net, as the tie
# cells do, so those instances are renamed in the written netlist.
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
  }
}
write_verilog -remove_cells $physical $out/fme.v

# SCAN CELL LIST
# Scan capture needs each flop's place on its chain, the inverter parity from
# scan_in to its SCD pin and the clock gate in its clock path, under the
# names written above.
proc clock_gate {net} {
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set inst [$source getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      return $inst
    }
    if {![passes $inst] || [string match sg13g2_inv* [[$inst getMaster] getName]]} {
      return "unknown"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "unknown"
}

set file [open $out/scan_cells.txt w]
dict for {chain length} $lengths {
  puts $file "chain $chain $length [dict get $chain_inverted $chain]"
}
set gate_index {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    puts $file "gate [dict size $gate_index] [string map {\\ {}} [$inst getName]]"
    dict set gate_index $inst [dict size $gate_index]
  } elseif {[[$inst getMaster] isBlock]} {
    puts $file "macro [[$inst getMaster] getName] [string map {\\ {}} [$inst getName]]"
  }
}
dict for {flop place} $cell_position {
  set gate [clock_gate [[$flop findITerm CLK] getNet]]
  if {$gate eq "unknown"} {
    set index "?"
  } elseif {$gate eq ""} {
    set index "-"
  } else {
    set index [dict get $gate_index $gate]
  }
  puts $file "flop [join $place] $index [string map {\\ {}} [$flop getName]]"
}
close $file
