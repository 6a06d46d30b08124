source [file join [file dirname [info script]] common.tcl]

# The base's last repair round writes trimmed.odb; the automotive
# stepping's ECO writes repaired.odb in its own folder.
set final_input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "trimmed"}]
read_db $build/$final_input.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints $flow_dir/fme_func.sdc
set block [ord::get_db_block]

# Sign-off applies 5% on-chip variation, and so do the reports here.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set reports $build/reports

# NAMES
# A net that bears an instance's name is renamed, since Verilog readers
# reject the clash in the written netlist.
set instance_names {}
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed: $renamed"

# VIEWS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final_pg.v

# PICTURES
set plain {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 2400 {*}$plain $reports/routed.png

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/final.spef
source $flow_dir/parasitics.tcl
read_corner_parasitics $build/final.spef
# The port budgets count from the mean clock arrival that the timer sees
# when the constraints are read, so they are read again over the
# extracted parasitics, as sign-off reads them.
read_constraints $flow_dir/fme_func.sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# REPORTS
utl::teeFileBegin $reports/final_summary.txt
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
sta::redirect_file_begin $reports/final_paths.txt
sta::report_path_ends $worst
sta::redirect_file_end

