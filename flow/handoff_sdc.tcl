source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set mode_sdc $::env(HANDOFF_MODE_SDC)
set raw_sdc $::env(HANDOFF_RAW_SDC)

run_hook $design/checks

# Both corners are loaded, so that each reference pin is picked near the mean arrival
# at SS and at FF alike.
read_corner_libraries
read_db [file join $build_dir final $design.odb]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build_dir views $design.spef]
}

# CONSTRAINTS
# The port budgets are resolved against the built tree, and the drivers stay in,
# because this file times the block itself and not its model.
read_built_constraints $mode_sdc
write_sdc -digits 6 $raw_sdc

# REFERENCE PINS
# at_mean_arrival may pick a register behind a clock gate. With the kit's own Liberty,
# OpenSTA disables the gate's unconditional CLK to GCLK arc once SE is held high,
# because a conditional falling arc beside it then holds. In shift mode such a pin has
# no rising clock in an integrator's session, and the budgets lose their reference.
# Each clock's reference is therefore the register nearest the mean arrival at both
# corners among those whose clock passes only buffers and inverters, and the cleaning
# step writes it into the budgets.
proc ungated {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} {
      return 0
    }
  }
}

proc mid_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

set block [ord::get_db_block]
set handle [open $::env(HANDOFF_REFERENCES) w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set means [dict create]
  foreach corner {slow fast} {
    dict set means $corner [mean_clock_arrival $name $corner]
  }
  set best {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set full [get_full_name $pin]
    set inst [$block findInst [string range $full 0 [expr {[string last / $full] - 1}]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![ungated [$inst findITerm [file tail $full]]]} {
      continue
    }
    set off 0.0
    foreach corner {slow fast} {
      set arrival [mid_arrival $pin $name $corner]
      if {$arrival eq ""} {
        set off {}
        break
      }
      set off [expr {max($off, abs($arrival - [dict get $means $corner]))}]
    }
    if {$off ne "" && ($best eq "" || $off < [lindex $best 1]
        || ($off == [lindex $best 1] && [string compare $full [lindex $best 0]] < 0))} {
      set best [list $full $off]
    }
  }
  if {$best eq ""} {
    fail "no register of $name has its clock through buffers alone"
  }
  puts $handle [format "%s %s %.3f" $name {*}$best]
  puts [format "reference of %s: %s, %.3f ps from the mean at the farther corner" $name {*}$best]
}
close $handle
