source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] spare_edit.tcl]
source [file join [file dirname [info script]] $design trial.tcl]

set trial_dir [stage_dir trial]
foreach hook $trial_hooks {
  run_hook $hook
}

read_corner_libraries
read_db [file join $trial_dir start.odb]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
read_trial_constraints [file join $trial_dir start.spef]
free_scan_enable
set before_figures [$trial_figures]

# TRIAL NET
set candidates [candidate_loads [unused_spares $trial_buffer] $trial_reach $trial_excluded_masters]
lassign [choose_trial_load $candidates $trial_setup_floor $trial_hold_floor] \
  net driver load spare distance setup hold looked
lassign [pin_slacks $load] load_setup_before load_hold_before
puts [format "spare trial: net %s from %s to %s, spare %s, %.2f um of wire reach, net slack %.1f ps setup and %.1f ps hold (%d of %d candidates looked at)" \
  [$net getName] [pin_name $driver] [pin_name $load] [$spare getName] $distance $setup $hold $looked [llength $candidates]]

# CHANGE
set before [layout_snapshot]
global_route -start_incremental
lassign [take_spare $spare [dict create A $net] [$spare getName]_out [list $load]] driven changed
route_changed_nets $changed [file join $trial_dir drc.rpt]
set change_figures [check_change $before $changed "spare trial" [file join $trial_dir rerouted.txt]]

# EXTRACTED TIMING
extract_both_corners [file join $trial_dir $design.spef]
set figures [$trial_figures]
lassign [pin_slacks $load] load_setup load_hold
hold_scan_enable
report_checks -path_delay max -scenes slow -through [sta::db_to_sta_pin $load] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file join $trial_dir setup.rpt]
report_checks -path_delay min -scenes fast -through [sta::db_to_sta_pin $load] -format full_clock_expanded \
  -digits 1 > [file join $trial_dir hold.rpt]

lappend figures trial_net [$net getName] trial_driver [pin_name $driver] trial_load [pin_name $load] \
  trial_spare [$spare getName] trial_new_net [$driven getName] \
  load_setup_before $load_setup_before load_setup_after $load_setup \
  load_hold_before $load_hold_before load_hold_after $load_hold \
  setup_wns_ss_before [dict get $before_figures setup_wns_ss] hold_wns_ff_before [dict get $before_figures hold_wns_ff] \
  {*}$change_figures
write_summary [file join $trial_dir summary.rpt] $figures
puts [format "spare trial: setup WNS %.1f ps at SS (%.1f before), hold WNS %.1f at FF (%.1f before), load pin %.1f ps setup (%.1f before)" \
  [dict get $figures setup_wns_ss] [dict get $before_figures setup_wns_ss] \
  [dict get $figures hold_wns_ff] [dict get $before_figures hold_wns_ff] $load_setup $load_setup_before]

# TRIAL VIEWS
# As the final stage writes them: fill stays where it stood, and the netlist leaves
# out fill and taps.
write_db [file join $trial_dir $design.odb]
write_def [file join $trial_dir $design.def]
write_verilog -remove_cells [concat $filler_cells [list $tap_cell]] [file join $trial_dir $design.v]
