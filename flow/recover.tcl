# POWER RECOVERY
# Cells off the critical paths take a smaller size or the RVT flavour, which draws
# less internal power. A batch is taken at a time, from the cells with the most slack
# down, and every cell of a batch whose slack then lies under the margin goes back.
# The worst slack of a cell is that of its worst signal pin, inputs included, so a
# register's setup time and launch both count. A cell that no timed path crosses, such
# as the scan enable tree under case analysis, reads as late and stays as it is, since
# neither its delay nor its slew is judged there.
proc recovery_slack {inst} {
  set worst 1e9
  set timed 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) >= 1e6} {
      continue
    }
    set timed 1
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$timed ? $worst : -1e9}]
}

# The worst hold slack of a cell's signal pins. A register that takes RVT needs more
# hold at its D and SI pins, so every swap is judged on hold as well.
proc recovery_hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The master that a cell takes under one rule, or nothing.
proc recovery_master {master rule} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} $name -> cell flavour]} {
    return ""
  }
  lassign $rule - kind map
  switch $kind {
    size {
      if {![dict exists $map $cell]} {
        return ""
      }
      set new "[dict get $map $cell]_ASAP7_75t_$flavour"
    }
    vt {
      lassign $map from to
      if {$flavour ne $from} {
        return ""
      }
      set new "${cell}_ASAP7_75t_$to"
    }
  }
  set db [ord::get_db]
  return [$db findMaster $new]
}

# A rule is its name, its kind, its map, the cells that it takes (all if empty) and
# those that it leaves.
proc recover_power_by_slack {rule margin hold_margin steps excluded excluded_instances} {
  set block [ord::get_db_block]
  lassign $rule name kind map included left
  lappend excluded {*}$left
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [on_clock_net $inst]} {
      continue
    }
    if {[matches_any [$inst getName] $excluded_instances]} {
      continue
    }
    set cell [$master getName]
    if {[matches_any $cell $excluded]} {
      continue
    }
    if {[llength $included] > 0 && ![matches_any $cell $included]} {
      continue
    }
    if {[recovery_master $master $rule] ne ""} {
      lappend candidates $inst
    }
  }

  set changed 0
  foreach threshold $steps {
    set batch {}
    foreach inst $candidates {
      if {[recovery_slack $inst] >= $threshold} {
        set old [$inst getMaster]
        lappend batch [list $inst $old]
        $inst swapMaster [recovery_master $old $rule]
      }
    }

    # Every cell of the batch that a now late path crosses goes back.
    set kept $batch
    while {[llength $kept] > 0} {
      set late {}
      set next {}
      foreach entry $kept {
        set inst [lindex $entry 0]
        if {[recovery_slack $inst] < $margin || [recovery_hold_slack $inst] < $hold_margin} {
          lappend late $entry
        } else {
          lappend next $entry
        }
      }
      if {[llength $late] == 0} {
        break
      }
      foreach entry $late {
        lassign $entry inst old
        $inst swapMaster $old
      }
      set kept $next
    }

    set taken [dict create]
    foreach entry $kept {
      dict set taken [lindex $entry 0] 1
    }
    set candidates [lmap inst $candidates {expr {[dict exists $taken $inst] ? [continue] : $inst}}]
    incr changed [llength $kept]
    puts [format "power recovery %s at %s ps: %d of %d cells kept, setup WNS %.1f ps, hold WNS %.1f ps" \
      $name $threshold [llength $kept] [llength $batch] [sta::worst_slack -max] [sta::worst_slack -min]]
  }
  return $changed
}
