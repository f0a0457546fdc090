source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. corners.tcl]
source [file join [file dirname [info script]] reports.tcl]

# The released top's settings and views stay as they are. Only the outputs go to the
# change's own build folder.
set build_dir $::env(ECO_BUILD)
set report_dir [stage_dir change]

run_hook madrone_fri/checks

read_corner_libraries
read_db $::env(ECO_START_DB)
read_built_constraints $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
run_hook madrone_fri_eco/change_start

# START
# Every cell and net of the released layout is recorded, so that repair can only add
# buffers on the nets that the change touches, and no released cell moves. The router
# follows every edit from here on.
remove_fillers
set_routing_layers -signal $signal_min_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
foreach {layer share} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# The released layout's own worst slacks, from its final stage's summary, are the floor
# that the change's paths must keep.
set handle [open $::env(ECO_START_SUMMARY)]
set released_figures [dict create {*}[read $handle]]
close $handle
set released_setup_wns [dict get $released_figures setup_wns_ss]
set released_hold_wns [dict get $released_figures hold_wns_ff]
puts [format "eco: released layout setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  $released_setup_wns $released_hold_wns]

# Registers by their RTL names, without the escapes and the synthesis suffix.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^([^$]+)\$} $name -> base]} {
    dict set registers $base $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    fail "no register $name in the released layout"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# RESET TAPS
# The synchronous core reset is buffered from the reset synchronizer's bypass cell. A
# region takes the net of the buffer nearest to it, so no new wire crosses the die.
proc reset_net_near {x y} {
  set root [[[$::block findInst u_core_reset.u_bypass_sync] findITerm Y] getNet]
  set best $root
  set best_distance inf
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set source [driver $net]
    if {$source ne "NULL"} {
      lassign [pin_location $source] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $best
}

# REGIONS
# Each part of the change is placed among the registers that it reads and writes.
proc region_of {prefix} {
  set xs {}
  set ys {}
  foreach {name inst} $::registers {
    if {[string match $prefix.* $name]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set margin [dbu 3.0]
  return [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

# PORT BINDINGS
# Each input of a part is a released register's QN, a released D function, or the
# reset. Each output replaces the net on a released D pin, or feeds the other part.
proc bind_registers {bindings port_base register_base count pin} {
  upvar $bindings map
  for {set bit 0} {$bit < $count} {incr bit} {
    dict set map "$port_base\[$bit\]" [pin_net [register "$register_base\[$bit\]"] $pin]
  }
}

set register_box [region_of u_reg_core]
set arbiter_box [region_of u_arbiter]
proc box_centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

set register_ports [dict create]
dict set register_ports rst_n [reset_net_near {*}[box_centre $register_box]]
bind_registers register_ports state_qn u_reg_core.state 3 QN
bind_registers register_ports address_qn u_reg_core.address_q 12 QN
dict set register_ports write_qn [pin_net [register u_reg_core.write_q] QN]
dict set register_ports wdata0_qn [pin_net [register {u_reg_core.wdata_q[0]}] QN]

set abort_net [odb::dbNet_create $block u_reg_core.grind_abort]
dict set register_ports grind_abort $abort_net

set arbiter_ports [dict create]
dict set arbiter_ports rst_n [reset_net_near {*}[box_centre $arbiter_box]]
dict set arbiter_ports grind_abort $abort_net
bind_registers arbiter_ports feeder_state_qn u_feeder.state 2 QN
bind_registers arbiter_ports next_base_qn u_feeder.next_base 64 QN
dict set arbiter_ports last_batch_issued_qn [pin_net [register u_feeder.last_batch_issued] QN]
dict set arbiter_ports bad_command_qn [pin_net [register u_feeder.bad_command] QN]

# FEEDER TAPS
# The feeder's registers lie at the other end of the columns. Each one that the arbiter
# strip reads gets a small buffer beside it, so that its released net takes one pin and
# a short stub, and the long wire and its repair buffers hang on the new net.
set tap_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set taps {}
foreach port [dict keys $arbiter_ports] {
  if {![string match feeder_state_qn* $port] && ![string match next_base_qn* $port]
      && $port ni {last_batch_issued_qn bad_command_qn}} {
    continue
  }
  set net [dict get $arbiter_ports $port]
  set tap [odb::dbInst_create $block $tap_master eco_abort_tap_[llength $taps]]
  [$tap findITerm A] connect $net
  set tapped [odb::dbNet_create $block eco_abort_tap_net_[llength $taps]]
  [$tap findITerm Y] connect $tapped
  lassign [pin_location [driver $net]] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  lappend taps $tap
  dict set arbiter_ports $port $tapped
}
bind_registers arbiter_ports slot_valid_qn u_arbiter.slot_valid 2 QN
bind_registers arbiter_ports slot_hit_qn u_arbiter.slot_hit 2 QN
bind_registers arbiter_ports outstanding_qn u_arbiter.outstanding 2 QN
dict set arbiter_ports result_loaded_qn [pin_net [register u_arbiter.result_loaded] QN]

# The released D pins, whose nets become inputs of the change and whose pins take its
# outputs.
set d_pins [dict create]
for {set bit 0} {$bit < 64} {incr bit} {
  dict set d_pins "gr_tdata\[$bit\]" [register "u_arbiter.gr_tdata\[$bit\]"]
}
dict set d_pins gr_tvalid [register u_arbiter.gr_tvalid]
dict set d_pins result_loaded [register u_arbiter.result_loaded]
dict set d_pins {gr_tuser[0]} [register {u_arbiter.gr_tuser[0]}]
dict set d_pins {gr_tuser[1]} [register {u_arbiter.gr_tuser[1]}]
set d_outputs [dict create]
foreach {signal inst} $d_pins {
  regexp {^([^\[]+)(.*)$} $signal -> base index
  dict set arbiter_ports ${base}_d$index [pin_net $inst D]
  set output [odb::dbNet_create $block eco_abort_${base}_next$index]
  dict set arbiter_ports ${base}_next$index $output
  dict set d_outputs $signal $output
}

# BUILD
# The parts' flip-flops become the released top's scan flop. Their names follow the
# RTL, as synthesis gives them, and the other cells and nets take a prefix of the change.
set scan_flop SDFHx1_ASAP7_75t_L
set new_flops {}
proc build_part {part prefix ports delta} {
  upvar #0 $delta list
  set made_nets [dict create]
  foreach entry $list {
    lassign $entry master name connections
    if {[string match DFFHQN* $master]} {
      set master $::scan_flop
      set inst_name [string map {[ \\[ ] \\]} "$prefix.$name"]
    } else {
      set inst_name eco_abort_${part}$name
    }
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
      fail "no master $master"
    }
    set inst [odb::dbInst_create $::block $lib_master $inst_name]
    if {$inst eq "NULL"} {
      fail "cannot create $inst_name"
    }
    lappend ::new_insts $inst
    if {$master eq $::scan_flop} {
      lappend ::new_flops [list $inst $prefix]
    }
    foreach {pin net_name} $connections {
      if {$pin eq "CLK"} {
        continue
      }
      if {[dict exists $ports $net_name]} {
        set net [dict get $ports $net_name]
      } elseif {[dict exists $made_nets $net_name]} {
        set net [dict get $made_nets $net_name]
      } else {
        set net [odb::dbNet_create $::block eco_abort_${part}$net_name]
        dict set made_nets $net_name $net
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        fail "$master has no pin $pin"
      }
      $iterm connect $net
    }
  }
}

set new_insts $taps
source [file join $::env(ECO_DELTA_DIR) abort_delta_register.tcl]
set register_delta $delta_instances
source [file join $::env(ECO_DELTA_DIR) abort_delta_arbiter.tcl]
set arbiter_delta $delta_instances
build_part register u_reg_core $register_ports register_delta
set register_count [llength $new_insts]
set register_first [llength $taps]
build_part arbiter u_arbiter $arbiter_ports arbiter_delta

# The released D pins move to the change's outputs.
foreach {signal inst} $d_pins {
  set iterm [$inst findITerm D]
  $iterm disconnect
  $iterm connect [dict get $d_outputs $signal]
}
puts "eco: [llength $new_insts] cells added, [llength $new_flops] of them flip-flops"

# PLACEMENT
# Each new cell starts at the mean of the released pins that it connects to within its
# region, or of its new neighbours, and is then legalized with every released cell
# locked.
proc clamp {value low high} {
  return [expr {max($low, min($high, $value))}]
}
set position [dict create]
foreach inst $new_insts index [lsort -integer [lsearch -all $new_insts *]] {
  if {$index < $register_first} {
    continue
  }
  set box [expr {$index < $register_count ? $register_box : $arbiter_box}]
  dict set position [$inst getName] [list {*}[box_centre $box] $box]
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst [lrange $new_insts $register_first end] {
    lassign [dict get $position [$inst getName]] x y box
    lassign $box x0 y0 x1 y1
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set other_name [$other_inst getName]
        if {[dict exists $position $other_name]} {
          lassign [dict get $position $other_name] ox oy
        } else {
          lassign [pin_location $other] ox oy
          if {$ox < $x0 || $ox > $x1 || $oy < $y0 || $oy > $y1} {
            continue
          }
        }
        set sum_x [expr {$sum_x + $ox}]
        set sum_y [expr {$sum_y + $oy}]
        incr count
      }
    }
    if {$count > 0} {
      dict set position [$inst getName] [list [clamp [expr {int($sum_x / $count)}] $x0 $x1] \
        [clamp [expr {int($sum_y / $count)}] $y0 $y1] $box]
    }
  }
}
foreach inst [lrange $new_insts $register_first end] {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Released cells that left their place, by name, with their old and new places.
proc moved_start_cells {} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_insts $name]
        && [lrange [dict get $::start_insts $name] 1 2] ne [$inst getLocation]} {
      lappend moved "$name [dict get $::start_insts $name] -> [[$inst getMaster] getName] [$inst getLocation]"
    }
  }
  return $moved
}

proc lock_start {status} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_insts [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus $status
    }
  }
}
lock_start LOCKED
detailed_placement
lock_start PLACED
check_placement

# CLOCK AND SCAN
# Each new flop joins the scan enable net of the nearest released flop of its region.
# A region with few new flops hangs them on that flop's leaf of the tree. A larger one
# is split into groups along x, and each group gets a copy of its nearest leaf buffer,
# driven from the same branch, since the leaves are already near the fanout limit. The
# new flops of a region are then stitched, nearest first, into the chain ahead of that
# region's released flop that lies closest to them.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc nearest_register {inst prefix} {
  set best NULL
  set best_distance inf
  foreach {name other} $::registers {
    if {![string match $prefix.* $name] || [$other findITerm SI] eq "NULL"} {
      continue
    }
    set d [distance $inst $other]
    if {$d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  return $best
}

foreach entry $new_flops {
  lassign $entry inst prefix
  set neighbour [nearest_register $inst $prefix]
  [$inst findITerm SE] connect [pin_net $neighbour SE]
}

set leaf_group_size 13
set leaf_buffers {}
foreach prefix {u_reg_core u_arbiter} {
  set flops {}
  foreach entry $new_flops {
    if {[lindex $entry 1] eq $prefix} {
      lassign [[lindex $entry 0] getLocation] x
      lappend flops [list $x [lindex $entry 0]]
    }
  }
  set flops [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}]
  if {[llength $flops] <= 4} {
    foreach inst $flops {
      set clock [pin_net [nearest_register $inst $prefix] CLK]
      [$inst findITerm CLK] connect $clock
      puts "eco: [$inst getName] on clock net [$clock getName]"
    }
    continue
  }
  set groups [expr {([llength $flops] + $leaf_group_size - 1) / $leaf_group_size}]
  set size [expr {([llength $flops] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $flops [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set leaf [[driver [pin_net [nearest_register [lindex $members 0] $prefix] CLK]] getInst]
    set branch [pin_net $leaf A]
    set buffer [odb::dbInst_create $block [$leaf getMaster] eco_abort_clock_leaf_$group]
    lappend new_insts $buffer
    lappend leaf_buffers $buffer
    [$buffer findITerm A] connect $branch
    set leaf_net [odb::dbNet_create $block clknet_eco_abort_leaf_$group]
    $leaf_net setSigType CLOCK
    [$buffer findITerm Y] connect $leaf_net
    foreach inst $members {
      [$inst findITerm CLK] connect $leaf_net
    }
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    puts "eco: [llength $members] new flops on [$leaf_net getName], a copy of [$leaf getName] on [$branch getName]"
  }
}
lock_start LOCKED
detailed_placement
lock_start PLACED

foreach prefix {u_reg_core u_arbiter} {
  set flops {}
  foreach entry $new_flops {
    if {[lindex $entry 1] eq $prefix} {
      lappend flops [lindex $entry 0]
    }
  }
  set first [lindex $flops 0]
  set target [nearest_register $first $prefix]
  set chain_net [pin_net $target SI]
  set order {}
  set current [driver $chain_net]
  set current [expr {$current eq "NULL" ? $target : [$current getInst]}]
  while {[llength $flops] > 0} {
    set best_index 0
    set best_distance inf
    foreach flop $flops index [lsort -integer [lsearch -all $flops *]] {
      set d [distance $current $flop]
      if {$d < $best_distance} {
        set best_index $index
        set best_distance $d
      }
    }
    set current [lindex $flops $best_index]
    lappend order $current
    set flops [lreplace $flops $best_index $best_index]
  }
  set si [$target findITerm SI]
  $si disconnect
  foreach flop $order {
    [$flop findITerm SI] connect $chain_net
    set chain_net [pin_net $flop QN]
  }
  $si connect $chain_net
  puts "eco: [llength $order] new flops stitched ahead of [$target getName]"
}

global_connect

# REPAIR
# Released cells and nets that the change does not touch are kept as they are, so
# repair can only add buffers on the new and touched nets.
set touched [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {signal inst} $d_pins {
  set net [pin_net $inst D]
  dict set touched [$net getName] $net
}
proc keep_start {flag} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_insts [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
  foreach net [$::block getNets] {
    if {[dict exists $::start_nets [$net getName]] && ![dict exists $::touched [$net getName]]
        && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch $flag
    }
  }
}
keep_start 1

# The new scan links join flops a few microns apart, and the released top's hold margin
# at sign-off is 13 ps, so the change's own paths are repaired to a wider margin than
# the released ECO stage's.
set change_hold_margin 25
estimate_parasitics -placement
lock_start LOCKED
repair_design
puts "eco: after repair_design, [llength [moved_start_cells]] released cells moved"
repair_timing -setup -setup_margin $eco_setup_margin
puts "eco: after setup repair, [llength [moved_start_cells]] released cells moved"
repair_timing -hold -hold_margin $change_hold_margin
puts "eco: after hold repair, [llength [moved_start_cells]] released cells moved"
detailed_placement
lock_start PLACED
check_placement

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted of them had wires"
puts "eco: before routing, [llength [moved_start_cells]] released cells moved"
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc [file join $report_dir drc.rpt] -verbose 1
keep_start 0

# FILL AND REPORTS
set moved [moved_start_cells]
if {[llength $moved] > 0} {
  fail "released cells moved: [join $moved {; }]"
}
filler_placement $filler_cells
global_connect
check_placement
check_supplies

set spef [file join $report_dir $design.spef]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# CHANGE RECORD
# The recovery stage judges paths against the change, so it gets the new cells and the
# nets that were routed again.
set added 0
set handle [open [file join $report_dir added_cells.txt] w]
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && [[$inst getMaster] getName] ni $filler_cells} {
    puts $handle [$inst getName]
    incr added
  }
}
close $handle
set handle [open [file join $report_dir rerouted_nets.txt] w]
foreach name [dict keys $touched] {
  puts $handle $name
}
close $handle

save_stage change
set figures [top_figures]
lappend figures cells_added $added nets_rerouted [dict size $touched] released_setup_wns $released_setup_wns \
  released_hold_wns $released_hold_wns
write_summary [file join $report_dir summary.rpt] $figures
puts [format "ECO: %d cells added, %d nets routed again, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  $added [dict size $touched] [dict get $figures setup_wns_ss] [dict get $figures hold_wns_ff]]

run_hook madrone_fri_eco/change_end
