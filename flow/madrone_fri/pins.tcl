# PORT ORDER
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend bits [list -1 $port]
    } elseif {[regexp "^[string map {\[ \\\[ \] \\\]} $name]\\\[(\\d+)\\\]\$" $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {[llength $bits] == 0} {
    fail "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc ports {names} {
  set list {}
  foreach name $names {
    lappend list {*}[port_bits $name]
  }
  return $list
}

# STRAP SPANS
# A pin slot whose wire would leave it straight into a supply strap of its own layer
# is skipped.
proc strap_spans {layer axis} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          if {$axis eq "x"} {
            lappend spans [list [$box xMin] [$box xMax]]
          } else {
            lappend spans [list [$box yMin] [$box yMax]]
          }
        }
      }
    }
  }
  return $spans
}

proc over_strap {spans position} {
  set clearance [dbu 0.1]
  foreach span $spans {
    if {$position > [lindex $span 0] - $clearance && $position < [lindex $span 1] + $clearance} {
      return 1
    }
  }
  return 0
}

# PIN SLOTS
# Slots alternate between two layers at half the pin pitch and sit on a track of
# their own layer. A group of count slots is centred on centre and kept inside the
# core's span of that edge. Results are {layer position} in database units.
proc edge_slots {edge count centre layers} {
  set axis [expr {$edge in {south north} ? "x" : "y"}]
  set step [dbu [expr {$::pin_pitch / 2.0}]]
  set core [[ord::get_db_block] getCoreArea]
  set low [expr {$axis eq "x" ? [$core xMin] : [$core yMin]}]
  set high [expr {$axis eq "x" ? [$core xMax] : [$core yMax]}]
  set straps [dict create]
  foreach layer $layers {
    dict set straps $layer [strap_spans $layer $axis]
  }

  set span [expr {round($count * $step * 1.2)}]
  set start [expr {max($low, min([dbu $centre] - $span / 2, $high - $span))}]
  set slots {}
  for {set k 0} {[llength $slots] < $count} {incr k} {
    set layer [lindex $layers [expr {$k % 2}]]
    lassign [track_line $layer $axis] origin pitch
    set position [expr {$start + $k * $step}]
    set position [expr {round(double($position - $origin) / $pitch) * $pitch + $origin}]
    if {$position > $high} {
      fail "pins on the $edge edge run past the core at [microns $position] um"
    }
    if {[over_strap [dict get $straps $layer] $position]} {
      continue
    }
    lappend slots [list $layer $position]
  }
  return $slots
}

proc place_edge {edge names centre layers} {
  set list [ports $names]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set half_length [expr {$::pin_length / 2}]
  foreach port $list slot [edge_slots $edge [llength $list] $centre $layers] {
    lassign $slot layer position
    set width [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    set position [microns $position]
    switch $edge {
      west {
        set location [list $half_length $position]
        set size [list $::pin_length $width]
      }
      east {
        set location [list [expr {[microns [$die xMax]] - $half_length}] $position]
        set size [list $::pin_length $width]
      }
      south {
        set location [list $position $half_length]
        set size [list $width $::pin_length]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
  }
  puts "pins: [llength $list] on the $edge edge around [format %.2f $centre] um"
}

set sram_middle [expr {$sram_edge_gap + $sram_height / 2}]
set feeder_middle [expr {$engine_band + $feeder_strip / 2}]
set arbiter_middle [expr {[microns $columns_top] + $arbiter_strip / 2}]
set columns_middle [microns [expr {([lindex $row_y 0] + $columns_top) / 2}]]

# M6 BANDS
# The free M6 bands of a tile are the gaps between its M6 blockages.
set band_middles {}
set covered {}
foreach box [$tile_master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend covered [list [$box yMin] [$box yMax]]
  }
}
set bottom 0
foreach span [lsort -integer -index 0 $covered] {
  if {[lindex $span 0] > $bottom} {
    lappend band_middles [expr {($bottom + [lindex $span 0]) / 2}]
  }
  set bottom [expr {max($bottom, [lindex $span 1])}]
}
if {[llength $band_middles] == 0} {
  fail "the tile abstract has no free M6 band"
}
set clock_y {}
foreach y $row_y {
  foreach middle $band_middles {
    set candidate [microns [expr {$y + $middle}]]
    if {$clock_y eq "" || abs($candidate - $columns_middle) < abs($clock_y - $columns_middle)} {
      set clock_y $candidate
    }
  }
}

# WEST EDGE
# The codeword enters beside the loader. The clock enters at the columns' mid-height,
# on the M6 band of column 0 that lies nearest, so that its trunk can run east over
# the tile to the centre channel.
place_edge west {cw_tvalid cw_tlast cw_tdata cw_tready} $sram_middle $stream_pin_layers
place_edge west {clk} $clock_y {M6 M6}

# EAST EDGE
# Coefficients leave beside the engine, commands enter beside the feeder, and
# results leave beside the arbiter.
place_edge east {cf_tvalid cf_tlast cf_tuser cf_tdata cf_tready} $sram_middle $stream_pin_layers
place_edge east {gc_tvalid gc_tlast gc_tdata gc_tready} $feeder_middle $stream_pin_layers
place_edge east {gr_tvalid gr_tlast gr_tuser gr_tdata gr_tready} $arbiter_middle $stream_pin_layers

# SOUTH EDGE
# The register port sits east of the table SRAM, with the resets and test pins
# beside it.
set table [$block findInst [lindex $sram_row end-1]]
set register_west [microns [[$table getBBox] xMax]]
set register_middle [expr {($register_west + [microns [[$block getCoreArea] xMax]]) / 2}]
place_edge south {reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata
  rst_n scan_en test_mode scan_in scan_out} $register_middle $south_pin_layers

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    fail "port [$bterm getName] has no place"
  }
}
