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
