# Usage: openroad -no_init -no_splash -exit scripts/endpoint_hold.tcl
#   with BUILD_DIR, REPORT_MODE, REPORT_CORNER (and STEPPING_SDC) as for
#   flow/reports.tcl, and FROM and TO (a port and a pin).
# Reads the design as the hand-off timing reports do (parasitics before
# constraints), writes those reports into BUILD_DIR/views, and then
# reports the hold path from FROM to TO, so that one endpoint's figure can
# be set beside sign-off's.
foreach name {FROM TO} {
  if {![info exists ::env($name)]} {
    puts stderr "endpoint_hold: $name is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] .. flow reports.tcl]
set from [get_ports $::env(FROM)]
set to [get_pins $::env(TO)]
if {[llength $from] != 1 || [llength $to] != 1} {
  puts stderr "endpoint_hold: no port $::env(FROM) or no pin $::env(TO)"
  exit 1
}
report_checks -from $from -to $to -path_delay min -format full_clock_expanded -digits 4
