source [file join [file dirname [info script]] .. common.tcl]

load_stage floorplan
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
run_hook scan_start
run_hook madrone_fri/checks

set block [ord::get_db_block]
set db [ord::get_db]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    fail "port $name has no net"
  }
  return $net
}

proc excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SCAN SWAP
# Each of the top's own flops is replaced by its scan twin under the same name and
# place, with SE on scan_en. SDFH has only QN, like the DFFHQN that it replaces, so
# the function keeps its polarity. The synchronizers' flops stay as they are.
set twin_of [dict create]
foreach {flop twin} $scan_flop_map {
  dict set twin_of $flop $twin
}
set scan_enable [port_net scan_en]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^([^_]+)_(ASAP7_75t_.*)$} [$master getName] -> base suffix] || ![dict exists $twin_of $base]} {
    continue
  }
  if {[excluded [plain_name $inst]]} {
    incr kept
    continue
  }
  set twin [$db findMaster [dict get $twin_of $base]_$suffix]
  set group [$inst getGroup]
  lassign [$inst getLocation] x y
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set full_name [$inst getName]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $full_name]
  $scan_flop setLocation $x $y
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "scan swap: $swapped flops, $kept synchronizer flops kept"
if {$swapped == 0} {
  fail "scan swap found no flops"
}
global_connect
check_supplies

# FIRST PLACEMENT
# A quick placement gives the flops' places for stitching. The placement stage places
# again with the chains in the netlist.
global_placement -density $place_density

# CLOCK DOMAINS
# A flop belongs to the clock whose port net reaches its clock pin, straight or
# through one clock gate. Before the tree both clocks run straight from their pins.
proc gate_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
      return [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  return $net
}

set core_clock [port_net clk]
set register_clock [port_net reg_clk]
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set clock_net [gate_source [[$inst findITerm CLK] getNet]]
  if {$clock_net eq $core_clock} {
    lappend core_flops $flop
  } elseif {$clock_net eq $register_clock} {
    lappend register_flops $flop
  } else {
    fail "scan flop [plain_name $inst] is clocked by neither clk nor reg_clk"
  }
}

# CHAIN ORDER
# A chain climbs from the south edge in bands of a few rows and snakes across each
# band. The core flops are cut at their median x into a west and an east chain of
# equal length.
proc snake {flops} {
  set band_height [dbu $::scan_band_height]
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $band_height}] $flop
  }
  set order {}
  set westward 0
  foreach band [lsort -integer [dict keys $bands]] {
    set members [lsort -integer -index 1 [dict get $bands $band]]
    if {$westward} {
      set members [lreverse $members]
    }
    lappend order {*}[lmap flop $members {lindex $flop 0}]
    set westward [expr {!$westward}]
  }
  return $order
}

set core_flops [lsort -integer -index 1 $core_flops]
set half [expr {([llength $core_flops] + 1) / 2}]
set chains [list \
  [lindex $core_scan_chains 0] [snake [lrange $core_flops 0 [expr {$half - 1}]]] \
  [lindex $core_scan_chains 1] [snake [lrange $core_flops $half end]] \
  $register_scan_chain [snake $register_flops]]

# A scan output is tied low in the RTL until it is stitched. Its driver is cut off,
# and the buffers and tie cell behind it go once they drive nothing.
proc read_by_anything {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc drop_unread {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [read_by_anything [$iterm getNet]]} {
      return
    }
  }
  set sources {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      $iterm disconnect
      if {[$iterm isInputSignal]} {
        lappend sources $net
      } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $sources {
    if {[read_by_anything $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      drop_unread [$iterm getInst]
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc free_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      drop_unread $driver
    }
  }
}

# CLOCK GATES
# Synthesis ties the test enable of the gates that it infers low. Each one is moved
# to scan_en, so that shift mode clocks every flop behind a gate.
set gates 0
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SE]
  if {[$inst findITerm GCLK] eq "NULL" || $test_enable eq "NULL" || [$test_enable getNet] eq $scan_enable} {
    continue
  }
  set tie [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {$tie ne "NULL" && ![read_by_anything $tie]} {
    free_output $tie
    odb::dbNet_destroy $tie
  }
  incr gates
}
puts "scan gates: $gates clock gates on scan_en"

# STITCH
foreach {k order} $chains {
  if {[llength $order] == 0} {
    fail "chain $k has no flops"
  }
  set previous [port_net "scan_in\[$k\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_${k}_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }
  set output [port_net "scan_out\[$k\]"]
  free_output $output

  # The last flop's QN net may feed logic too, so the port hangs on it through a
  # buffer, which keeps the port apart from the functional net.
  set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_out_buffer_$k"]
  set box [[lindex $order end] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
}
global_connect
detailed_placement
check_placement
check_supplies

# CHAIN DESCRIPTION
# One line a flop, in shift order from scan_in. Each flop stores the inverse of its SI.
set handle [open [file join [stage_dir scan] $design.chains] w]
puts $handle "# chain position instance"
foreach {k order} $chains {
  puts $handle "chain $k scan_in\[$k\] scan_out\[$k\] flops [llength $order] lockup none inverting 1"
  set position 0
  foreach inst $order {
    puts $handle "$k $position [plain_name $inst]"
    incr position
  }
}
close $handle
puts "scan stitch: [llength $core_flops] core flops in chains $core_scan_chains,\
  [llength $register_flops] register port flops in chain $register_scan_chain"

run_hook scan_end
save_stage scan
