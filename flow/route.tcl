source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]

set report_dir [stage_dir route]

load_corner_stage cts
read_built_constraints $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
run_hook route_start

# GLOBAL ROUTE
# The M6 bands are closed by the floorplan's obstructions. The lower layers give up
# part of their capacity to pin access, M2 most.
set_routing_layers -signal $signal_min_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
foreach {layer share} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file [file join $report_dir congestion.rpt]
estimate_parasitics -global_routing

set figures [timing_figures]
puts [format "global route: setup WNS %.1f ps at SS, hold WNS %.1f at FF" \
  [dict get $figures setup_wns_ss] [dict get $figures hold_wns_ff]]

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
free_scan_enable
lassign [repair_hold $hold_margin] hold_cells hold_area
hold_scan_enable
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing

set figures [timing_figures]
write_summary [file join $report_dir global_route.rpt] $figures
puts [format "repaired on global routes: setup WNS %.1f ps TNS %.1f at SS, hold WNS %.1f at SS and %.1f at FF" \
  [dict get $figures setup_wns_ss] [dict get $figures setup_tns_ss] \
  [dict get $figures hold_wns_ss] [dict get $figures hold_wns_ff]]
run_hook global_route_end

# DETAILED ROUTE
set_thread_count $route_threads
set drc_report [file join $report_dir drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
set antennas [check_antennas -report_file [file join $report_dir antenna.rpt]]
check_supplies

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $report_dir $design.spef]
read_spef [file join $report_dir $design.spef]
set figures [timing_figures]
set clock_figures [report_clock_tree [file join $report_dir clock_tree.rpt]]
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file join $report_dir setup.rpt]
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -digits 1 > [file join $report_dir hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir limits.rpt]

set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
lappend figures route_violations $violations antenna_violations $antennas \
  hold_cells $hold_cells hold_area_um2 $hold_area {*}$clock_figures
write_summary [file join $report_dir summary.rpt] $figures
puts [format "routed: setup WNS %.1f ps TNS %.1f at SS, hold WNS %.1f at SS and %.1f at FF, %d route violations" \
  [dict get $figures setup_wns_ss] [dict get $figures setup_tns_ss] \
  [dict get $figures hold_wns_ss] [dict get $figures hold_wns_ff] $violations]

run_hook route_end
save_stage route
