proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name in the database"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in the database"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "net [$net getName] has no driving cell"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_microns {inst} {
  return [lmap value [inst_centre $inst] {microns $value}]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc pin_name {iterm} {
  return [string map {\\ {}} [$iterm getName]]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

# UNUSED SPARES
# A spare is free while its inputs sit on its cluster's tie nets and its output is open.
proc unused_spares {base} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match ${base}_ASAP7_75t_* [[$inst getMaster] getName]]} {
      continue
    }
    set free 1
    foreach iterm [signal_iterms $inst input] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![regexp {^spare_\d+_(low|high)$} [$net getName]]} {
        set free 0
      }
    }
    foreach iterm [signal_iterms $inst output] {
      if {[$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      lappend spares $inst
    }
  }
  if {[llength $spares] == 0} {
    fail "no unused spare $base"
  }
  return $spares
}

proc cluster_of {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  return $cluster
}

# The unused spares of one kind by cluster.
proc free_spares {base} {
  set spares [dict create]
  foreach inst [unused_spares $base] {
    dict set spares [cluster_of $inst] $inst
  }
  return $spares
}

# CANDIDATE NETS
# One core cell drives the net and core cells load it at data pins alone, so no port,
# macro, clock, chain or tie net is taken.
proc candidate_loads {spares reach excluded_masters} {
  set block [ord::get_db_block]
  set reach [dbu $reach]
  set places [lmap spare $spares {list $spare [inst_centre $spare]}]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0
        || [string match spare_* [$net getName]]} {
      continue
    }
    set drivers {}
    set loads {}
    set usable 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getType] ne "CORE" || [matches_any [$master getName] $excluded_masters]} {
        set usable 0
        break
      }
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } elseif {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
          set usable 0
          break
        }
        lappend loads $iterm
      }
    }
    if {!$usable || [llength $drivers] != 1 || [llength $loads] == 0} {
      continue
    }
    set driver [lindex $drivers 0]
    set driver_place [inst_centre [$driver getInst]]
    foreach load $loads {
      set load_place [inst_centre [$load getInst]]
      foreach place $places {
        lassign $place spare centre
        set span [expr {[distance $centre $driver_place] + [distance $centre $load_place]}]
        if {$span <= $reach} {
          lappend found [list $span [$net getName] [pin_name $load] $net $driver $load $spare]
        }
      }
    }
  }
  return [lsort -integer -index 0 [lsort -index 2 [lsort -index 1 $found]]]
}

# A net that no clock times, or that carries a clock, is passed over.
proc net_slacks {driver} {
  set pin [sta::db_to_sta_pin $driver]
  if {[llength [get_property $pin clocks]] > 0} {
    return {}
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "" || $hold eq "" || abs($setup) > 1e6 || abs($hold) > 1e6} {
    return {}
  }
  return [list $setup $hold]
}

proc choose_trial_load {candidates setup_floor hold_floor} {
  set looked 0
  foreach candidate $candidates {
    lassign $candidate distance - - net driver load spare
    incr looked
    set slacks [net_slacks $driver]
    if {$slacks eq {}} {
      continue
    }
    lassign $slacks setup hold
    if {$setup >= $setup_floor && $hold >= $hold_floor} {
      return [list $net $driver $load $spare [microns $distance] $setup $hold $looked]
    }
  }
  fail "no net within reach of a spare keeps $setup_floor ps of setup and $hold_floor ps of hold slack"
}

# FUNCTION SOURCES
# Of the nets that the logic query gives for a function (query_exact and query_pairs),
# the one whose driver lies nearest the anchor. A function that no net carries is
# taken from the AND of a pair of nets, the pair whose drivers lie nearest it.
proc function_source {name anchor} {
  set exact $::query_exact($name)
  if {[llength $exact] > 0} {
    set best {}
    foreach net_name $exact {
      set net [find_net $net_name]
      set place [centre_microns [[net_driver $net] getInst]]
      set span [distance $place $anchor]
      if {$best eq {} || $span < [lindex $best 0]} {
        set best [list $span [list $net]]
      }
    }
    return [lindex $best 1]
  }
  set best {}
  foreach pair $::query_pairs($name) {
    set nets [lmap net_name $pair {find_net $net_name}]
    set span 0.0
    foreach net $nets {
      set span [expr {$span + [distance [centre_microns [[net_driver $net] getInst]] $anchor]}]
    }
    if {$best eq {} || $span < [lindex $best 0]} {
      set best [list $span $nets]
    }
  }
  if {$best eq {}} {
    fail "no net or pair of nets carries $name"
  }
  return [lindex $best 1]
}

# SPARE CONNECTION
# The inputs named in the dictionary leave their tie nets for the nets given with them,
# and the others stay tied. The output drives the named net, which is created unless
# the block already holds it without a driver, and the loads move onto that net. The
# placement stage holds every spare and tie net against repair, so the hold is lifted
# for the edit and set again after it.
proc take_spare {spare inputs output {loads {}}} {
  set block [ord::get_db_block]
  set output_iterm [lindex [signal_iterms $spare output] 0]
  if {[$output_iterm getNet] ne "NULL"} {
    fail "spare [$spare getName] already drives [[$output_iterm getNet] getName]"
  }
  set input_iterms [dict create]
  foreach iterm [signal_iterms $spare input] {
    dict set input_iterms [[$iterm getMTerm] getName] $iterm
  }
  dict for {pin net} $inputs {
    if {![dict exists $input_iterms $pin]} {
      fail "spare [$spare getName] has no input $pin"
    }
  }
  set driven [$block findNet $output]
  if {$driven ne "NULL"} {
    foreach iterm [$driven getITerms] {
      if {[$iterm isOutputSignal]} {
        fail "net $output is driven by [pin_name $iterm]"
      }
    }
    foreach bterm [$driven getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        fail "net $output is driven by port [$bterm getName]"
      }
    }
  }

  $spare setDoNotTouch 0
  set changed {}
  dict for {pin net} $inputs {
    set iterm [dict get $input_iterms $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $tie setDoNotTouch 1
    lappend changed $net $tie
  }
  if {$driven eq "NULL"} {
    set driven [odb::dbNet_create $block $output]
  }
  foreach load $loads {
    if {[$load getNet] ne "NULL"} {
      lappend changed [$load getNet]
    }
    $load disconnect
    $load connect $driven
  }
  $output_iterm connect $driven
  $spare setDoNotTouch 1
  lappend changed $driven

  set unique {}
  foreach net $changed {
    if {$net ni $unique} {
      lappend unique $net
    }
  }
  return [list $driven $unique]
}

# SNAPSHOTS
# A wire is compared by its length, entry count and bounding box.
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc wire_snapshot {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires [$net getName] {}
      continue
    }
    set box [$wire getBBox]
    dict set wires [$net getName] [list [$wire getLength] [$wire count] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $wires
}

proc changed_names {before after} {
  set changed {}
  dict for {name value} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $value} {
      lappend changed $name
    }
  }
  dict for {name value} $before {
    if {![dict exists $after $name]} {
      lappend changed $name
    }
  }
  return [lsort $changed]
}

proc layout_snapshot {} {
  return [list [cell_snapshot] [wire_snapshot]]
}

# WHAT CHANGED
# A metal-only change moves no cell, and only the nets that it connected anew may get
# new wires. The rerouted nets are listed before the check, for the diagnosis.
proc check_change {before changed prefix rerouted_file} {
  lassign $before cells_before wires_before
  set moved [changed_names $cells_before [cell_snapshot]]
  if {[llength $moved] > 0} {
    fail "the change moved or replaced [llength $moved] cells: [lrange $moved 0 9]"
  }
  set rerouted [changed_names $wires_before [wire_snapshot]]
  set connected [lsort [lmap net $changed {$net getName}]]
  set others [lmap name $rerouted {expr {$name in $connected ? [continue] : $name}}]
  puts "$prefix: nets connected anew: [join $connected {, }]"
  puts "$prefix: [llength $rerouted] nets with new wires, [llength $others] of them not connected anew"

  set handle [open $rerouted_file w]
  puts $handle [join $rerouted "\n"]
  close $handle
  if {[llength $others] > 0} {
    fail "the router changed the wires of nets that the change did not connect: [lrange $others 0 9]"
  }
  return [list nets_connected [llength $changed] nets_rerouted [llength $rerouted] nets_rerouted_other [llength $others]]
}

# ROUTING OF CHANGES
# Only the nets whose connections changed lose their wires.
proc route_changed_nets {nets drc_report} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set_thread_count $::route_threads
  detailed_route -output_drc $drc_report -verbose 1

  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  if {$violations > 0} {
    fail "$violations route violations after the change, see $drc_report"
  }
}

# PARASITICS
# The kit has one set of extraction rules, read for both corners.
proc extract_both_corners {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc pin_slacks {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}
