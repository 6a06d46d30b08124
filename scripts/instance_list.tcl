# Usage: openroad -no_init -no_splash -exit scripts/instance_list.tcl
#   with DB (a routed database) and LIST (the file to write).
# Writes the die box and one line for each instance: name, master,
# master class and the instance's box in microns. Fill and decap cells
# are left out, since the ECO takes the fill out and puts it back.
foreach name {DB LIST} {
  if {![info exists ::env($name)]} {
    puts stderr "instance_list: $name is not set"
    exit 1
  }
}
if {![file exists $::env(DB)]} {
  puts stderr "instance_list: no database $::env(DB)"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set output [open $::env(LIST).new w]
set die [$block getDieArea]
puts $output [list die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^sg13g2_(fill|decap)} $master_name]} {
    continue
  }
  set box [$inst getBBox]
  puts $output [list inst [$inst getName] $master_name [$master getType] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  incr count
}
close $output
if {$count == 0} {
  puts stderr "instance_list: no instances in $::env(DB)"
  file delete $::env(LIST).new
  exit 1
}
file rename -force $::env(LIST).new $::env(LIST)
puts "instance_list: $count instances written to $::env(LIST)"
