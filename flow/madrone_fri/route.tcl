source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] budgets.tcl]
source [file join [file dirname [info script]] channel.tcl]

set report_dir [stage_dir route]

run_hook madrone_fri/checks

load_corner_stage cts
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
run_hook madrone_fri/route_start

# GLOBAL ROUTE
# Signals stay on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the supply
# mesh. The lower layers give up part of their capacity to pin access, M2 most.
set_routing_layers -signal $signal_min_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
foreach {layer share} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
set congestion_report [file join $report_dir congestion.rpt]
file delete $congestion_report
global_route -congestion_report_file $congestion_report
read_port_budgets $::env(FUNC_SDC) {estimate_parasitics -global_routing}

# The report is written only where some gcell edge is over its capacity.
set overflow_edges 0
if {[file exists $congestion_report]} {
  set handle [open $congestion_report]
  set overflow_edges [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}

set figures [top_figures]
puts [format "global route: %d gcell edges over capacity, setup WNS %.1f ps at SS, hold WNS %.1f at FF" \
  $overflow_edges [dict get $figures setup_wns_ss] [dict get $figures hold_wns_ff]]

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
block_channel
repair_design
repair_timing -setup -setup_margin $setup_margin
free_scan_enable
repair_timing -hold -hold_margin $hold_margin
hold_scan_enable
detailed_placement
free_channel
check_placement
global_route -end_incremental
estimate_parasitics -global_routing

set figures [top_figures]
write_summary [file join $report_dir global_route.rpt] $figures
puts [format "repaired on global routes: setup WNS %.1f ps TNS %.1f at SS, hold WNS %.1f at SS and %.1f at FF" \
  [dict get $figures setup_wns_ss] [dict get $figures setup_tns_ss] \
  [dict get $figures hold_wns_ss] [dict get $figures hold_wns_ff]]
run_hook madrone_fri/global_route_end

# DETAILED ROUTE
set_thread_count $route_threads
set drc_report [file join $report_dir drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
set antennas [check_antennas -report_file [file join $report_dir antenna.rpt]]
check_supplies

# EXTRACTED TIMING
# The kit has one set of extraction rules, read for both corners. The port budgets
# keep the reference registers found on the global routes.
set spef [file join $report_dir $design.spef]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set figures [top_figures]
set clock_figures [report_top_clocks [file join $report_dir clock_tree.rpt]]
write_timing_reports $report_dir

set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
lappend figures overflow_edges $overflow_edges route_violations $violations antenna_violations $antennas \
  {*}$clock_figures
write_summary [file join $report_dir summary.rpt] $figures
puts [format "routed: setup WNS %.1f ps TNS %.1f at SS, hold WNS %.1f at SS and %.1f at FF, %d route violations" \
  [dict get $figures setup_wns_ss] [dict get $figures setup_tns_ss] \
  [dict get $figures hold_wns_ss] [dict get $figures hold_wns_ff] $violations]

run_hook madrone_fri/route_end
save_stage route
