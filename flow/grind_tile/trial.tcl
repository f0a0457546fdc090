# TRIAL NET
# A spare buffer goes in front of one load of a net with a quarter of the period of
# setup slack and twice the hold margin. Driver and load lie within 12 um of the
# buffer, summed over both wires.
set trial_buffer BUFx2
set trial_reach 12.0
set trial_setup_floor 200
set trial_hold_floor 20
set trial_excluded_masters {ICG* DLL* DHL* TIE* BUF* HB*}

set trial_figures timing_figures

# CONSTRAINTS
# As the tile's own stages read them, on the start layout's extraction.
proc read_trial_constraints {spef} {
  read_built_constraints $::env(FUNC_SDC)
  extract_both_corners $spef
}
set trial_hooks {spare_trial_start}
