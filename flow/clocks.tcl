# CLOCK ARRIVALS
# Mean of the early and late arrival of the rising edge at a register's clock pin.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

# The clock gate or port that heads the branch of a register, found by walking up
# through the tree's buffers and inverters.
proc clock_branch {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return open
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return root
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match $::clock_gate_pattern $master]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return [$inst getName]
    }
  }
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

# CHAIN REGISTERS
# The registers behind the chain inputs and ahead of the chain outputs, found by
# walking the netlist from the ports through logic up to the first register.
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc chain_registers {block} {
  set found [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(cmd_in_|res_in_|rst_in_n)} $name]} {
      lappend forward [$bterm getNet]
    } elseif {[regexp {^(cmd_out_|res_out_|rst_out_n)} $name]} {
      lappend backward [$bterm getNet]
    }
  }
  foreach {nets direction} [list $forward input $backward output] {
    set seen [dict create]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$direction eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach next [$inst getITerms] {
          if {$direction eq "input" ? [$next isOutputSignal] : [$next isInputSignal]} {
            lappend nets [$next getNet]
          }
        }
      }
    }
  }
  return $found
}

# CLOCK TREE REPORT
# Arrivals by branch at both corners, and at the registers that launch or capture the
# chains to the next tile, whose insertion delay the top's skew budget must match.
proc report_clock_tree {path} {
  set block [ord::get_db_block]
  set chain_registers [chain_registers $block]

  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    set inst [$block findInst $inst_name]
    set branch [clock_branch [$inst findITerm CLK]]
    foreach corner {slow fast} {
      set time [clock_arrival $pin $corner]
      if {$time eq ""} {
        continue
      }
      dict lappend arrivals $corner,$branch $time
      dict lappend arrivals $corner,all $time
      if {[dict exists $chain_registers [$inst getName]]} {
        dict lappend arrivals $corner,chain $time
      }
    }
  }

  set handle [open $path w]
  puts $handle [format "%-8s %-40s %6s %8s %8s %8s %8s" corner branch sinks min mean max spread]
  set figures {}
  foreach key [lsort [dict keys $arrivals]] {
    lassign [split $key ,] corner branch
    lassign [spread [dict get $arrivals $key]] count low mean high width
    puts $handle [format "%-8s %-40s %6d %8.1f %8.1f %8.1f %8.1f" $corner $branch $count $low $mean $high $width]
    if {$branch in {all chain}} {
      lappend figures ${branch}_latency_${corner} [format %.1f $mean] ${branch}_spread_${corner} [format %.1f $width]
    }
  }
  close $handle
  return $figures
}
