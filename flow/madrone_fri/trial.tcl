source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] budgets.tcl]

# TRIAL NET
# As in the tile. The macros' pins are left out with the other non-core cells.
set trial_buffer BUFx2
set trial_reach 12.0
set trial_setup_floor 200
set trial_hold_floor 20
set trial_excluded_masters {ICG* DLL* DHL* TIE* BUF* HB*}

set trial_figures top_figures
set trial_hooks {madrone_fri/checks madrone_fri_trial/start}

# CONSTRAINTS
# The port budgets as the top's own stages read them, on the start layout's extraction.
proc read_trial_constraints {spef} {
  read_port_budgets $::env(FUNC_SDC) [list extract_both_corners $spef]
}
