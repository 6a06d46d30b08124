# AUTOMOTIVE STEPPING
# Read after the mode's own constraints, in every mode.
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.7 [current_design]
