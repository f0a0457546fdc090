# CLOCK CHANNEL
# The centre channel between row 0's and row 3's clock pins carries the tile clock
# trunk. Repeaters legalized there drew the feeder-to-arbiter buses beside the trunk,
# so every repair and legalization from placement on runs with the channel blocked.
# The cells that the tree puts there are firm, so that legalization leaves them in
# place. The blockage goes again before each check, since the channel's taps lie
# under it.
proc channel_box {} {
  set block [ord::get_db_block]
  set south [[$block findInst u_tile_c0_r0] getBBox]
  set north [[$block findInst u_tile_c1_r3] getBBox]
  return [list [$south xMax] [expr {([$south yMin] + [$south yMax]) / 2}] \
    [$north xMin] [expr {([$north yMin] + [$north yMax]) / 2}]]
}

proc channel_blockage {} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq [channel_box]} {
      return $blockage
    }
  }
  return ""
}

proc block_channel {} {
  set block [ord::get_db_block]
  lassign [channel_box] x0 y0 x1 y1
  set firm 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      $inst setPlacementStatus FIRM
      incr firm
    }
  }
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  puts "clock channel: blocked, $firm cells in it kept firm"
}

proc free_channel {} {
  set blockage [channel_blockage]
  if {$blockage eq ""} {
    fail "the clock channel's blockage is missing"
  }
  odb::dbBlockage_destroy $blockage
}

# Only the cells in the channel go back to placed, so that the fixed spares stay
# fixed.
proc release_channel_cells {} {
  lassign [channel_box] x0 y0 x1 y1
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] eq "FIRM" && [$box xMax] > $x0 && [$box xMin] < $x1 \
        && [$box yMax] > $y0 && [$box yMin] < $y1} {
      $inst setPlacementStatus PLACED
    }
  }
}
