# RC CORNERS
# Sign-off times the slow corner with 12% more wire capacitance and the
# fast corner with 12% less. The extracted file is read once for each
# corner with its capacitance unit scaled to match.
proc read_corner_parasitics {spef} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef]_$corner.spef
    set input [open $spef]
    set output [open $scaled w]
    set found 0
    while {[gets $input line] >= 0} {
      if {!$found && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
        set line "*C_UNIT $scale PF"
        set found 1
      }
      puts $output $line
    }
    close $input
    close $output
    if {!$found} {
      error "$spef has no *C_UNIT 1 PF line to scale"
    }
    read_spef -corner $corner $scaled
  }
}

# The estimates before extraction are scaled the same way: the platform's
# wire capacitances are set again for each corner, times its factor, so
# that the repairs at placement, clock tree and global route see the
# slack that sign-off will see.
set corner_scales {slow 1.12 fast 0.88}
proc set_corner_rc {rc_file} {
  set input [open $rc_file]
  set lines [split [read $input] "\n"]
  close $input
  set count 0
  foreach {corner scale} $::corner_scales {
    foreach line $lines {
      if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer r c]} {
        set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
        incr count
      } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> kind r c]} {
        set_wire_rc -corner $corner $kind -resistance $r -capacitance [expr {$c * $scale}]
        incr count
      } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> via r]} {
        set_layer_rc -corner $corner -via $via -resistance $r
        incr count
      } elseif {[regexp {^\s*set_(layer|wire)_rc} $line]} {
        error "$rc_file: line not understood: $line"
      }
    }
  }
  if {$count != 2 * 13} {
    error "$rc_file: [expr {$count / 2}] settings read for each corner, 13 expected"
  }
}
