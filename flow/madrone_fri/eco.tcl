source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] budgets.tcl]
source [file join [file dirname [info script]] channel.tcl]

set report_dir [stage_dir eco]

run_hook madrone_fri/checks

load_corner_stage route
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
run_hook madrone_fri/eco_start

# PARASITICS
# The sign-off run's own SPEF files are read where ECO_SPEF_DIR names them. They
# must be of this layout, so the default is a fresh extraction, and every round
# extracts its own result.
proc read_parasitics {from_signoff} {
  if {$from_signoff} {
    foreach corner {slow fast} spef_corner {SS FF} {
      set spef [file join $::env(ECO_SPEF_DIR) $spef_corner.spef]
      if {![file exists $spef]} {
        fail "no parasitics for the $corner corner at $spef"
      }
      read_spef -corner $corner $spef
    }
    return
  }
  set spef [file join $::report_dir $::design.spef]
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

read_port_budgets $::env(FUNC_SDC) [list read_parasitics [info exists ::env(ECO_SPEF_DIR)]]
free_scan_enable

# Hold counts as failing below the ECO's margin, since sign-off reads the top's input
# port paths a few picoseconds worse than this extraction does.
proc violations {} {
  return [list \
    setup [expr {[corner_slack slow max] < 0}] \
    hold_ss [expr {[corner_slack slow min] < $::eco_hold_margin}] \
    hold_ff [expr {[corner_slack fast min] < $::eco_hold_margin}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

proc failing {found} {
  foreach {kind count} $found {
    if {$count > 0} {
      return 1
    }
  }
  return 0
}

set before_figures [top_figures]
set found [violations]
puts "before ECO: $found"

# ROUND
# Cells that stay as they are keep their places. Only new and resized cells move, and
# only the nets on their pins are routed again. Nothing is done while nothing fails.
set rounds 0
while {[failing $found] && $rounds < $eco_rounds} {
  incr rounds
  # Every cell is taken whatever its status, so that fixed spares and port cells count
  # as unchanged and their nets keep their wires.
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  block_channel
  if {[dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout] > 0} {
    repair_design
  }
  if {[dict get $found setup]} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[dict get $found hold_ss] || [dict get $found hold_ff]} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }

  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name] \
        && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  free_channel
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $net 1
      }
    }
  }
  foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO round $rounds: [dict size $touched] nets routed again"
  global_route -end_incremental
  set_thread_count $route_threads
  detailed_route -output_drc [file join $report_dir drc.rpt] -verbose 1

  read_parasitics 0
  set found [violations]
  puts "after ECO round $rounds: $found"
}

hold_scan_enable

# REPORTS
set figures [top_figures]
write_timing_reports $report_dir
set clock_figures [report_top_clocks [file join $report_dir clock_tree.rpt]]
lappend figures eco_rounds $rounds
foreach {kind count} $found {
  lappend figures failing_$kind $count
}
lappend figures {*}$clock_figures
write_summary [file join $report_dir summary.rpt] $figures
puts [format "ECO: %d rounds, setup WNS %.1f ps at SS (%.1f before), hold WNS %.1f at FF (%.1f before)" \
  $rounds [dict get $figures setup_wns_ss] [dict get $before_figures setup_wns_ss] \
  [dict get $figures hold_wns_ff] [dict get $before_figures hold_wns_ff]]

run_hook madrone_fri/eco_end
save_stage eco
