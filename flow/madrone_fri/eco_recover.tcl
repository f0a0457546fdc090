source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. corners.tcl]
source [file join [file dirname [info script]] reports.tcl]

# The changed layout is timed in a session of its own, as sign-off times it: the
# constraints are read on the changed tree, so that the port budgets take the
# reference arrivals of that tree, and then its parasitics.
set build_dir $::env(ECO_BUILD)
set change_dir [stage_dir change]
set report_dir [stage_dir final]

run_hook madrone_fri/checks

read_corner_libraries
read_db [file join $change_dir $design.odb]
read_built_constraints $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
run_hook madrone_fri_eco/change_start
set block [ord::get_db_block]
set spef [file join $change_dir $design.spef]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set handle [open $::env(ECO_START_SUMMARY)]
set released_figures [dict create {*}[read $handle]]
close $handle
set released_setup_wns [dict get $released_figures setup_wns_ss]
set released_hold_wns [dict get $released_figures hold_wns_ff]

set added_cells [dict create]
set handle [open [file join $change_dir added_cells.txt]]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set added_cells $name 1
}
close $handle
set touched [dict create]
set handle [open [file join $change_dir rerouted_nets.txt]]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set touched $name 1
}
close $handle

# SETUP RECOVERY
# The added multiplexers, the taps on the feeder's registers and the coupling of the
# new long wires cost the paths near them some picoseconds, and the new wires beside
# the clock trunk move the reference arrival of the port budgets. A path through the
# change must end at least 8 ps above the released worst slack, and a released path
# that ends within 12 ps of the released worst slack must keep its released slack to
# within the picosecond that extraction scatters by. The cells of a path that misses its aim are swapped
# to their SLVT flavour, whose layout and pins are the same, so no wire changes.
# Registers, hold buffers and the cells of the clock tree keep their flavour.
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set released_paths [dict create]
set handle [open $::env(ECO_START_PATHS)]
foreach line [split [string trim [read $handle]] "\n"] {
  dict set released_paths [lindex $line 0] [lindex $line 1]
}
close $handle

set change_target [expr {$released_setup_wns + 8.0}]
set scatter 1.0
set window [expr {$released_setup_wns + 12.0}]
set swapped {}
for {set round 1} {$round <= 6} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $window]
  set candidates [dict create]
  set missed 0
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    set endpoint [get_full_name [[$end path] pin]]
    set insts {}
    set through 0
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      lappend insts $inst
      if {[dict exists $added_cells [$inst getName]]
          || ([$iterm getNet] ne "NULL" && [dict exists $touched [[$iterm getNet] getName]])} {
        set through 1
      }
    }
    if {$through} {
      set aim $change_target
    } elseif {[dict exists $released_paths $endpoint]} {
      set aim [dict get $released_paths $endpoint]
    } else {
      set aim $released_setup_wns
    }
    if {$slack >= $aim - $scatter} {
      continue
    }
    incr missed
    puts [format "eco: %s at %.1f ps, aim %.1f ps" $endpoint $slack $aim]
    foreach inst $insts {
      if {[clock_cell $inst] || [string match hold* [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL faster]
          && ![string match SDF* $master] && [[ord::get_db] findMaster $faster] ne "NULL"} {
        dict set candidates [$inst getName] $faster
      }
    }
  }
  if {[dict size $candidates] == 0} {
    puts "eco: recovery round $round, $missed paths below their aim and nothing left to swap"
    break
  }
  foreach {name faster} $candidates {
    set inst [$block findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $faster]
    lappend swapped $name
  }
  puts "eco: recovery round $round, $missed paths below their aim, [dict size $candidates] cells swapped to SLVT"
}

set released_swapped 0
set handle [open [file join $report_dir swapped.rpt] w]
foreach name $swapped {
  set origin [expr {[dict exists $added_cells $name] ? "added" : "released"}]
  if {$origin eq "released"} {
    incr released_swapped
  }
  puts $handle "$name $origin [[[$block findInst $name] getMaster] getName]"
}
close $handle
puts "eco: [llength $swapped] cells swapped to SLVT, $released_swapped of them released"

# FINAL VIEWS
# A swap keeps every shape, so the change stage's parasitics stand.
save_stage final
write_verilog -remove_cells [concat $filler_cells [list $tap_cell]] [file join $report_dir $design.v]
file copy -force $spef [file join $report_dir $design.spef]

# REPORTS
set figures [top_figures]
write_timing_reports $report_dir
set clock_figures [report_top_clocks [file join $report_dir clock_tree.rpt]]
lappend figures cells_added [dict size $added_cells] nets_rerouted [dict size $touched] \
  cells_swapped [llength $swapped] released_cells_swapped $released_swapped released_setup_wns $released_setup_wns released_hold_wns $released_hold_wns \
  slvt_share [slvt_share] {*}$clock_figures
write_summary [file join $report_dir summary.rpt] $figures
puts [format "ECO: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [dict get $figures setup_wns_ss] [dict get $figures hold_wns_ff]]

run_hook madrone_fri_eco/change_end
