# PORT BUDGETS AT EACH CORNER
# Sign-off times each corner in a session of its own and counts the port budgets from
# the register nearest that corner's mean clock arrival. A session with both corners
# names one reference register for both. The flow takes the register nearest the
# slow corner's mean, where setup is judged, and moves the early delays, which hold
# at FF reads, by the fast corner's difference between that register and the one
# nearest the fast corner's mean. The router credits an output path with the clock
# path that it shares with the reference, so the register is chosen as sign-off
# chooses it and not merely by its arrival. Output hold at FF keeps the slow
# register's shared path.
set budget_corners {max slow min fast}

# {corner {pin latency}} of the clock's rising-edge registers, as the SDC's helper
# measures them, and the register nearest the mean at each corner.
proc corner_references {clock} {
  set found [::clock_arrival::sinks $clock]
  set references [dict create]
  dict for {corner latencies} $found {
    set mean [::clock_arrival::mean $latencies]
    set ranked {}
    dict for {pin latency} $latencies {
      lappend ranked [list [expr {abs($latency - $mean)}] [get_full_name $pin] $latency]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name latency
    dict set references $corner [list $name $latency $mean]
  }
  return [list $found $references]
}

# The reference register of the clock's budgets and the picoseconds to add to its late
# and early delays.
proc budget_offsets {clock} {
  lassign [corner_references $clock] found references
  if {[dict size $references] == 0} {
    return {}
  }
  set shared_name [lindex [dict get $references slow] 0]
  set offsets [dict create shared $shared_name]
  foreach {side corner} $::budget_corners {
    lassign [dict get $references $corner] name latency mean
    set shared_latency {}
    dict for {pin value} [dict get $found $corner] {
      if {[get_full_name $pin] eq $shared_name} {
        set shared_latency $value
        dict set offsets shared_pin $pin
      }
    }
    if {$shared_latency eq ""} {
      fail "the shared reference $shared_name of $clock has no arrival at the $corner corner"
    }
    dict set offsets $side [expr {$latency - $shared_latency}]
    dict set offsets ${side}_reference $name
  }
  return $offsets
}

# set_input_delay or set_output_delay as the SDC gives it, split into its late and
# early parts with each corner's offset. Only budgets that name a reference register
# move, since the others count from the clock's source.
proc corner_budget {command sign arguments} {
  set clock ""
  set reference ""
  set sides {}
  set options {}
  set positional {}
  for {set k 0} {$k < [llength $arguments]} {incr k} {
    set word [lindex $arguments $k]
    switch -- $word {
      -clock {
        set clock [lindex $arguments [incr k]]
        lappend options -clock $clock
      }
      -reference_pin {
        set reference [lindex $arguments [incr k]]
        lappend options -reference_pin $reference
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend options $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  if {[llength $positional] != 2} {
    fail "$command $arguments: expected a delay and its objects"
  }
  lassign $positional delay objects
  if {$reference eq "" || ![dict exists $::port_budget_offsets $clock]} {
    ::flow_$command {*}$arguments
    return
  }
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  set offsets [dict get $::port_budget_offsets $clock]
  set position [lsearch -exact $options -reference_pin]
  set options [lreplace $options $position+1 $position+1 [dict get $offsets shared_pin]]
  set moved [dict create]
  foreach side $sides {
    dict set moved $side [expr {$delay + $sign * [dict get $offsets $side]}]
  }
  # A delay given for both sides keeps its late part at or above its early part,
  # which the router would otherwise swap.
  if {[llength $sides] == 2 && [dict get $moved max] < [dict get $moved min]} {
    dict set moved max [dict get $moved min]
  }
  dict for {side value} $moved {
    ::flow_$command {*}$options -$side $value $objects
  }
}

# The constraints are read once without references, so that the clocks are defined
# and the tree's arrivals can be measured on the session's parasitics, and again with
# them. The parasitics are read again after, since the constraints set the port loads
# anew.
proc read_port_budgets {sdc parasitics} {
  set ::clock_tree_built 0
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  uplevel #0 $parasitics

  set ::port_budget_offsets [dict create]
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set offsets [budget_offsets $clock]
    if {[llength $offsets] > 0} {
      dict set ::port_budget_offsets $clock $offsets
      puts [format "port budgets of %s: reference %s, setup at SS %+.2f ps (%s), hold at FF %+.2f ps (%s)" \
        $clock [dict get $offsets shared] [dict get $offsets max] [dict get $offsets max_reference] \
        [dict get $offsets min] [dict get $offsets min_reference]]
    }
  }

  rename ::set_input_delay ::flow_set_input_delay
  rename ::set_output_delay ::flow_set_output_delay
  proc ::set_input_delay {args} {
    corner_budget set_input_delay 1 $args
  }
  proc ::set_output_delay {args} {
    corner_budget set_output_delay -1 $args
  }
  set status [catch {read_sdc $sdc} message]
  rename ::set_input_delay {}
  rename ::set_output_delay {}
  rename ::flow_set_input_delay ::set_input_delay
  rename ::flow_set_output_delay ::set_output_delay
  if {$status} {
    fail "reading $sdc with each corner's budgets: $message"
  }
  set_propagated_clock [all_clocks]
  uplevel #0 $parasitics
}
