source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]

set report_dir [stage_dir cts]

load_corner_stage place
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set clock_tree_options {}
run_hook cts_start

# PORT BUFFERS
# Sign-off wants a buffer at every port that switches, so that the top sees one known
# load or driver there. Ports that placement left on logic or register pins get one.
# The port nets and their buffers are then kept as they are, since timing repair
# would otherwise take such buffers out again or hang logic on the port.
proc is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc facing_iterms {bterm} {
  set facing {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      lappend facing $iterm
    }
  }
  return $facing
}

set port_buffers 0
set port_nets {}
set port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set bare 0
  foreach iterm [facing_iterms $bterm] {
    if {![is_buffer [$iterm getInst]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
    incr port_buffers
  }
  lappend port_nets [[$bterm getNet] getName]
  foreach iterm [facing_iterms $bterm] {
    lappend port_cells [[$iterm getInst] getName]
  }
}
set_dont_touch [get_nets $port_nets]
set_dont_touch [get_cells $port_cells]
puts "port buffers: $port_buffers added, [llength $port_nets] port nets kept"
detailed_placement

# CLOCK TREE
# The tree is built at the slow corner from the clk pin. Each lane clock gate gets a
# subtree of its own, balanced against the free branch.
set_routing_layers -signal $signal_min_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
report_cts -out_file [file join $report_dir cts.rpt]

read_built_constraints $::env(FUNC_SDC)
estimate_parasitics -placement

# REPAIR
# Setup goes first, then hold at both corners.
repair_design
repair_timing -setup -setup_margin $setup_margin
free_scan_enable
lassign [repair_hold $hold_margin] hold_cells hold_area
hold_scan_enable

# DETAILED PLACEMENT
detailed_placement
check_placement
estimate_parasitics -placement
check_supplies

# CLOCK REPORTS
report_clock_skew -digits 1 > [file join $report_dir skew.rpt]
report_clock_latency -digits 1 > [file join $report_dir latency.rpt]
set clock_figures [report_clock_tree [file join $report_dir clock_tree.rpt]]

# TIMING REPORTS
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file join $report_dir setup.rpt]
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -digits 1 > [file join $report_dir hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir limits.rpt]

set figures [timing_figures]
set area [dict get $figures cell_area_um2]
lappend figures hold_cells $hold_cells hold_area_um2 $hold_area \
  hold_area_share [expr {$hold_area / $area}] slvt_share [slvt_share] {*}$clock_figures
write_summary [file join $report_dir summary.rpt] $figures
puts [format "clock tree: setup WNS %.1f ps at SS, hold WNS %.1f at SS and %.1f at FF, %d hold cells (%.1f%% of area), SLVT %.1f%%" \
  [dict get $figures setup_wns_ss] [dict get $figures hold_wns_ss] [dict get $figures hold_wns_ff] \
  $hold_cells [expr {100 * $hold_area / $area}] [expr {100 * [slvt_share]}]]

if {$hold_area / $area > $hold_area_limit} {
  fail [format "hold cells take %.1f%% of the cell area" [expr {100 * $hold_area / $area}]]
}
if {[slvt_share] > $slvt_share_limit} {
  fail [format "SLVT cells are %.1f%% of the logic" [expr {100 * [slvt_share]}]]
}

run_hook cts_end
save_stage cts
