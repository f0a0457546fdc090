source $::env(FLOW_SETTINGS)

set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  set_dont_use $::dont_use
}

# Tool-specific additions live outside the flow, in the folder that FLOW_HOOKS names.
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

proc stage_dir {stage} {
  set dir [file join $::build_dir $stage]
  file mkdir $dir
  return $dir
}

proc load_stage {stage} {
  read_libraries
  read_db [file join $::build_dir $stage $::design.odb]
}

proc save_stage {stage} {
  set dir [stage_dir $stage]
  write_db [file join $dir $::design.odb]
  write_def [file join $dir $::design.def]
}

proc fail {message} {
  puts stderr "FLOW ERROR: $message"
  exit 1
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# CONSTRAINT CHECKS
# The stage stops on an unclocked register, a port or endpoint without timing, or a loop.
proc check_constraints {report} {
  check_setup -verbose > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set findings {}
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> finding]} {
      lappend findings $finding
    }
  }
  if {[llength $findings] > 0} {
    fail "constraints incomplete, see $report: [join $findings {; }]"
  }
}

# SUPPLY CHECKS
# Every supply pin of every cell must be on VDD or VSS.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        incr open
        if {$open <= 10} {
          puts "open supply pin [$inst getName]/[$mterm getName]"
        }
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are not connected"
  }
}
