set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build $::env(BUILD_DIR)
set views $build/views
set corner $::env(VIEW_CORNER)
file mkdir $views
set_thread_count $::env(NUM_CORES)

# One corner a session. With several corners loaded, the fast view took
# the slow corner's clock-to-output, which would hide hold misses at the
# chip level.
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C 1}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
lassign [dict get $corner_files $corner] cell_lib sram_corner capacitance_scale
read_liberty $platform/lib/$cell_lib.lib
foreach cell {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${cell}_$sram_corner.lib
}

# Wire capacitance follows the RC corner that sign-off uses with this
# corner.
read_db $build/final.odb
set input [open $build/final.spef]
set spef $views/fme_$corner.spef
set output [open $spef w]
while {[gets $input line] >= 0} {
  if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
    set line "*C_UNIT $capacitance_scale PF"
  }
  puts $output $line
}
close $input
close $output
read_spef $spef
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] fme_func.sdc]
if {[info exists ::env(STEPPING_SDC)]} {
  read_sdc $::env(STEPPING_SDC)
}

# The chip times the paths to and from the ports with its own drivers, so
# the arcs carry no driving cell of ours.
set_drive 0 [all_inputs]

write_timing_model -library_name fme_$corner $views/fme_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/fme.lef
}
