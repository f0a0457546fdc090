# STRIPS
# The feeder's and the arbiter's registers are held in their strips, and the register
# port's front end and the synchronizers near their pins. The regions hold registers only, since the logic has no names
# to find, and the logic follows them. Other cells may still use a region's room.
proc add_region {name boxes patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    fail "region $name finds no instances"
  }
  puts "region $name: $members instances"
}

# A region's boxes less one box, for regions that go round another.
proc cut_out {boxes hole} {
  lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
  set pieces {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$hole_x0 >= $x1 || $hole_x1 <= $x0 || $hole_y0 >= $y1 || $hole_y1 <= $y0} {
      lappend pieces $box
      continue
    }
    if {$hole_y0 > $y0} {
      lappend pieces [list $x0 $y0 $x1 $hole_y0]
    }
    if {$hole_y1 < $y1} {
      lappend pieces [list $x0 $hole_y1 $x1 $y1]
    }
    set middle_y0 [expr {max($y0, $hole_y0)}]
    set middle_y1 [expr {min($y1, $hole_y1)}]
    if {$hole_x0 > $x0} {
      lappend pieces [list $x0 $middle_y0 $hole_x0 $middle_y1]
    }
    if {$hole_x1 < $x1} {
      lappend pieces [list $hole_x1 $middle_y0 $x1 $middle_y1]
    }
  }
  return $pieces
}

# The span of a port group's pins along its edge, in database units.
proc pin_span {pattern} {
  set low {}
  set high {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      if {$low eq {} || [$box yMin] < $low} {
        set low [$box yMin]
      }
      if {$high eq {} || [$box yMax] > $high} {
        set high [$box yMax]
      }
    }
  }
  if {$low eq {}} {
    fail "no pins match $pattern"
  }
  return [list $low $high]
}

set core [$block getCoreArea]

# PORT EDGES
# Each stream's port gate registers, and the coefficient stream's slice, sit by their
# pins, so that the gates and the slice see short wires to the ports. A box spans its
# group's pins and reaches into the strip that the group's pins face.
set edge_boxes [dict create]
foreach {group edge pins depth patterns} $port_edge_groups {
  lassign [pin_span $pins] low high
  set low [expr {max([$core yMin], $low - [dbu $port_edge_reach])}]
  set high [expr {min([$core yMax], $high + [dbu $port_edge_reach])}]
  if {$edge eq "west"} {
    set box [list [$core xMin] $low [expr {[$core xMin] + [dbu $depth]}] $high]
  } else {
    set box [list [expr {[$core xMax] - [dbu $depth]}] $low [$core xMax] $high]
  }
  dict set edge_boxes $group $box
}

# The grind command's gate takes the feeder strip's east end, and the grind result's
# the arbiter strip's, since their pins face the strips and the tile column beside them.
set feeder_box [list [$core xMin] [dbu $engine_band] [$core xMax] [lindex $row_y 0]]
set arbiter_box [list [$core xMin] $columns_top [$core xMax] [$core yMax]]
foreach {group strip} [list command $feeder_box result $arbiter_box] {
  lassign [dict get $edge_boxes $group] x0 - x1 -
  dict set edge_boxes $group [list $x0 [lindex $strip 1] $x1 [lindex $strip 3]]
}
foreach {group edge pins depth patterns} $port_edge_groups {
  add_region ${group}_edge [list [dict get $edge_boxes $group]] $patterns
}

# The resume register loads the feeder's next base, so it takes the arbiter strip's
# south rows straight above it, over column 1. Its bus then runs north over the column
# and keeps out of the centre channel, where the tile clock trunk runs. Regions may not
# overlap, so the arbiter's strip goes round it.
set resume_west [[[$block findInst u_tile_c1_r3] getBBox] xMin]
set resume_east [expr {$resume_west + [dbu $resume_width]}]
set resume_north [expr {$columns_top + [dbu $resume_height]}]
set resume_box [list $resume_west $columns_top $resume_east $resume_north]
add_region resume [list $resume_box] $resume_pattern
add_region feeder [cut_out [list $feeder_box] [dict get $edge_boxes command]] $feeder_pattern
add_region arbiter [cut_out [cut_out [list $arbiter_box] $resume_box] [dict get $edge_boxes result]] $arbiter_pattern
set register_box [list [dbu $register_west] [$core yMin] [$core xMax] [dbu $engine_band]]
add_region register_port [cut_out [list $register_box] [dict get $edge_boxes coefficient]] $register_port_pattern
