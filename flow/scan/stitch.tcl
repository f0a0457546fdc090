# SCAN STITCH
# The placed scan flops are cut into equal columns from west to east, one chain each.
# A chain climbs its column from the south edge in bands of a few rows and snakes
# across each band. A lockup latch on the last flop's clock drives the scan output, so
# the next tile to the north gets half a cycle of hold.
set block [ord::get_db_block]
set db [ord::get_db]
set band_height [dbu $scan_band_height]

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($scan_chains)))}]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  return [$bterm getNet]
}

# A scan output is tied low until it is stitched. Its driver is cut off, and a tie
# cell or buffer that then drives nothing is removed.
proc free_output {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      foreach input [$driver getITerms] {
        set source [$input getNet]
        if {[$input isInputSignal] && $source ne "NULL"} {
          $input disconnect
          if {[llength [$source getITerms]] == 0 && [llength [$source getBTerms]] == 0} {
            odb::dbNet_destroy $source
          }
        }
      }
      odb::dbInst_destroy $driver
    }
  }
}

set lockup_master [$db findMaster $lockup_cell]
set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set column [lrange $flops [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]

  # ORDER
  set bands [dict create]
  foreach flop $column {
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

  # CONNECTIONS
  set previous [port_net "scan_in\[$k\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[llength $chains]_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  set last [lindex $order end]
  set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$k"]
  set box [$last getBBox]
  $lockup setLocation [$box xMin] [$box yMin]
  $lockup setPlacementStatus PLACED
  [$lockup findITerm D] connect $previous
  [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
  set output [port_net "scan_out\[$k\]"]
  free_output $output
  [$lockup findITerm Q] connect $output

  lappend chains [list $k $order]
}
global_connect

# CHAIN DESCRIPTION
# One line a flop, in shift order from scan_in. Each flop stores the inverse of its SI.
set handle [open [file join [stage_dir scan] $design.chains] w]
puts $handle "# chain position instance"
foreach chain $chains {
  lassign $chain k order
  puts $handle "chain $k scan_in\[$k\] scan_out\[$k\] flops [llength $order] lockup scan_lockup_$k inverting 1"
  set position 0
  foreach inst $order {
    puts $handle "$k $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
}
close $handle
puts "scan stitch: [llength $flops] flops in $scan_chains chains of up to $per_chain"
