source [file join [file dirname [info script]] common.tcl]

set report_dir [stage_dir place]

load_stage scan
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# The clock stays ideal until the tree is built. Its latency and leaf slew are
# estimates, so that clock gate checks and setup times see realistic values.
set_clock_latency $clock_latency_estimate [get_clocks clk]
set_clock_transition $clock_slew_estimate [get_clocks clk]
set_max_fanout $max_fanout [current_design]
run_hook place_start

# RELEASE GUIDES
# The regions have set the spine and the lanes in the scan placement. Repair and
# timing buffers must be free to go next to their loads.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# GLOBAL PLACEMENT
global_placement -timing_driven -incremental -density $place_density
source [file join [file dirname [info script]] spares.tcl]

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement
estimate_parasitics -placement

# CHECKS
check_constraints [file join $report_dir check_setup.rpt]
check_supplies

set scan_tree_loads 0
foreach net [$block getNets] {
  set loads 0
  set enable 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
    if {[[$iterm getMTerm] getName] eq "SE"} {
      set enable 1
    }
  }
  if {$enable && $loads > $scan_tree_loads} {
    set scan_tree_loads $loads
  }
}
puts "scan enable tree: at most $scan_tree_loads loads on one net"
if {$scan_tree_loads > $max_fanout} {
  fail "scan enable net drives $scan_tree_loads loads"
}

# REPORTS
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file join $report_dir setup.rpt]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -digits 1 > [file join $report_dir hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir limits.rpt]

set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
set area [expr {[rsz::design_area] * 1e12}]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$area / $core_area}]
set cells [llength [$block getInsts]]

set handle [open [file join $report_dir summary.rpt] w]
foreach {name value} [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns \
  hold_tns $hold_tns cell_area_um2 $area utilization $utilization instances $cells] {
  puts $handle [format "%-16s %s" $name $value]
}
close $handle
puts [format "placed: setup WNS %.1f TNS %.1f, hold WNS %.1f, area %.1f um2, utilization %.3f, %d instances" \
  $setup_wns $setup_tns $hold_wns $area $utilization $cells]

run_hook place_end
save_stage place
write_verilog -remove_cells [list $tap_cell] [file join $report_dir $design.v]
