source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] recover.tcl]

set report_dir [stage_dir eco]

load_corner_stage route
read_built_constraints $::env(FUNC_SDC)
free_scan_enable
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
run_hook eco_start

# PARASITICS
# The sign-off run's own SPEF files are read where ECO_SPEF_DIR names them. They
# must be of this layout, so the default is a fresh extraction, and every round
# extracts its own result.
proc read_parasitics {from_signoff} {
  if {$from_signoff} {
    foreach {corner name} {slow SS fast FF} {
      set spef [file join $::env(ECO_SPEF_DIR) $name.spef]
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
  read_spef $spef
}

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

read_parasitics [info exists ::env(ECO_SPEF_DIR)]
set before_figures [timing_figures]
set found [violations]
puts "before ECO: $found"

# ROUTING OF CHANGES
# Cells that stay as they are keep their places. Only new and resized cells move,
# and only the nets on their pins are routed again. A cell that changed only its
# threshold voltage keeps its footprint and its wires.
proc footprint {inst} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {}]
}

# Every cell is taken whatever its status, so that fixed spares, taps and port
# cells count as unchanged and their nets keep their wires.
proc placement_snapshot {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [footprint $inst] {*}[$inst getLocation]]
  }
  return $placed
}

proc route_changes {placed} {
  set block [ord::get_db_block]
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name] \
        && [lindex [dict get $placed $name] 0] eq [footprint $inst]} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [footprint $inst] {*}[$inst getLocation]]} {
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
  global_route -end_incremental
  set_thread_count $::route_threads
  detailed_route -output_drc [file join $::report_dir drc.rpt] -verbose 1
  return [dict size $touched]
}

# POWER RECOVERY
# The resizing goes first and is routed and extracted, so that the swaps of threshold
# voltage, which keep every wire, are judged on the final parasitics.
set recovered 0
set recovery_figures {}
if {[info exists recovery_rules] && [llength $recovery_rules] > 0} {
  foreach phase {size vt} {
    set placed [placement_snapshot]
    global_route -start_incremental
    foreach rule $recovery_rules {
      if {[lindex $rule 1] ne $phase} {
        continue
      }
      set count [recover_power_by_slack $rule $recovery_margin $recovery_hold_margin $recovery_steps \
        $recovery_excluded $recovery_excluded_instances]
      lappend recovery_figures recovered_[lindex $rule 0] $count
      incr recovered $count
    }
    set nets [route_changes $placed]
    puts "power recovery, $phase: $nets nets routed again"
    read_parasitics 0
  }
  set found [violations]
  puts "power recovery: $recovered cells changed"
  puts "after power recovery: $found"
}

# ROUND
set rounds 0
set hold_cells 0
set hold_area 0.0
while {[failing $found] && $rounds < $eco_rounds} {
  incr rounds
  set placed [placement_snapshot]
  global_route -start_incremental
  if {[dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout] > 0} {
    repair_design
  }
  if {[dict get $found setup]} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[dict get $found hold_ss] || [dict get $found hold_ff]} {
    lassign [repair_hold $eco_hold_margin] cells area
    incr hold_cells $cells
    set hold_area [expr {$hold_area + $area}]
  }
  set nets [route_changes $placed]
  puts "ECO round $rounds: $nets nets routed again"

  read_parasitics 0
  set found [violations]
  puts "after ECO round $rounds: $found"
}

hold_scan_enable

# REPORTS
set figures [timing_figures]
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file join $report_dir setup.rpt]
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -digits 1 > [file join $report_dir hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir limits.rpt]
set clock_figures [report_clock_tree [file join $report_dir clock_tree.rpt]]
lappend figures eco_rounds $rounds hold_cells $hold_cells hold_area_um2 $hold_area {*}$recovery_figures
foreach {kind count} $found {
  lappend figures failing_$kind $count
}
lappend figures {*}$clock_figures
write_summary [file join $report_dir summary.rpt] $figures
puts [format "ECO: %d rounds, setup WNS %.1f ps at SS (%.1f before), hold WNS %.1f at FF (%.1f before)" \
  $rounds [dict get $figures setup_wns_ss] [dict get $before_figures setup_wns_ss] \
  [dict get $figures hold_wns_ff] [dict get $before_figures hold_wns_ff]]

run_hook eco_end
save_stage eco
