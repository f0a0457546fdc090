# TRACK ALIGNMENT
# A macro may only move in whole sites and rows. It is moved on until a track of its
# layer runs through every signal pin of its master with a wire of the layer's width
# inside the pin. The router finds no access to a pin of wire width whose centre lies
# off the track, so such pins must be centred exactly.
proc track_line {layer axis} {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

proc crosses_track {layer axis low high} {
  lassign [track_line $layer $axis] origin step
  set width [[[[ord::get_db] getTech] findLayer $layer] getWidth]
  set offset [expr {($low + $high - 2 * $origin) % (2 * $step)}]
  set distance [expr {min($offset, 2 * $step - $offset)}]
  return [expr {$distance <= $high - $low - $width}]
}

# Pin spans across their layer's direction, in the master's own frame:
# {layer axis low high}, with axis x for vertical layers.
proc pin_spans {master} {
  set spans {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] == 0} {
          continue
        }
        if {[$layer getDirection] eq "VERTICAL"} {
          lappend spans [list [$layer getName] x [$box xMin] [$box xMax]]
        } else {
          lappend spans [list [$layer getName] y [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return $spans
}

proc aligned {spans axis origin extent mirrored} {
  foreach span $spans {
    lassign $span layer span_axis low high
    if {$span_axis ne $axis} {
      continue
    }
    if {$mirrored} {
      lassign [list [expr {$extent - $high}] [expr {$extent - $low}]] low high
    }
    if {![crosses_track $layer $axis [expr {$origin + $low}] [expr {$origin + $high}]]} {
      return 0
    }
  }
  return 1
}

# The position nearest to target, in whole steps of the site or row, where the pins
# line up, in database units.
proc track_position {master axis target step mirrored} {
  set spans [pin_spans $master]
  set extent [expr {$axis eq "x" ? [$master getWidth] : [$master getHeight]}]
  set start [expr {round(double($target) / $step) * $step}]
  for {set k 0} {$k < 200} {incr k} {
    foreach origin [list [expr {$start + $k * $step}] [expr {$start - $k * $step}]] {
      if {[aligned $spans $axis $origin $extent $mirrored]} {
        return $origin
      }
    }
  }
  fail "no track-aligned $axis position for [$master getName] near [microns $target] um"
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set site_step [dbu $site_width]
set row_step [dbu $row_height]
set tile_master [$db findMaster $tile]

# TILE COLUMNS
# Column 1 is mirrored east to west, so both columns turn their clock pins to the
# centre channel. Stacked tiles keep one x, so their chain pins meet straight across
# each channel.
set tiles {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  if {![regexp {_c(\d+)_r(\d+)$} [$inst getName] -> column row]} {
    fail "tile [$inst getName] has no column and row in its name"
  }
  lappend tiles [list $column $row $inst]
}
if {[llength $tiles] != 8} {
  fail "found [llength $tiles] tiles, not 8"
}

set column_x [list \
  [track_position $tile_master x [dbu $edge_margin] $site_step 0] \
  [track_position $tile_master x [dbu [expr {$edge_margin + $tile_width + $centre_channel}]] $site_step 1]]
set row_y {}
set target [dbu [expr {$engine_band + $feeder_strip}]]
for {set row 0} {$row < 4} {incr row} {
  set y [track_position $tile_master y $target $row_step 0]
  lappend row_y $y
  set target [expr {$y + [$tile_master getHeight] + [dbu $tile_channel]}]
}
for {set row 1} {$row < 4} {incr row} {
  set channel [microns [expr {[lindex $row_y $row] - [lindex $row_y [expr {$row - 1}]] - [$tile_master getHeight]}]]
  if {$channel > $tile_channel_limit} {
    fail "channel below row $row is $channel um"
  }
}

foreach entry $tiles {
  lassign $entry column row inst
  place_at $inst [lindex $column_x $column] [lindex $row_y $row] [lindex {R0 MY} $column]
}
set columns_top [expr {[lindex $row_y 3] + [$tile_master getHeight]}]

# Track alignment may move each row by about a micron, which the arbiter strip absorbs.
set arbiter_room [expr {$die_height - [microns $columns_top]}]
if {$arbiter_room < 0.75 * $arbiter_strip} {
  fail "only $arbiter_room um are left above the tile columns for the arbiter"
}

# SRAM ROW
# The SRAMs stand on the south edge from west to east, leaving room for the codeword
# input at the west. The pin channels lie inside each pair.
set x [dbu [expr {$core_margin + $sram_west_room}]]
set gaps [list $sram_pair_channel $sram_gap $sram_pair_channel $sram_gap 0]
foreach {name orient} $sram_row gap $gaps {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set y [track_position $master y [dbu $sram_edge_gap] $row_step 0]
  set x [expr {int(ceil(double($x) / $site_step)) * $site_step}]
  place_at $inst $x $y $orient
  set x [expr {$x + [$master getWidth] + [dbu $gap]}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    fail "macro [$inst getName] is not placed"
  }
}
