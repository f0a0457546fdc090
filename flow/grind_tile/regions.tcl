# SPINE AND LANES
# The chain and control registers form a vertical spine in the middle, with one lane
# on each side. A lane's registers are found by name, and its logic as their fan-in
# cone back to the next registers. Logic that both lanes read, and all the rest, goes
# to the spine. The regions guide the first placements and are released before repair,
# so that buffers and the clock tree can go anywhere.
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc matches {inst patterns} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc fanin_cone {registers} {
  set cone [dict create]
  set pending {}
  foreach register $registers {
    foreach iterm [$register getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[is_register $driver] || [dict exists $cone $driver]} {
        continue
      }
      dict set cone $driver 1
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [dict keys $cone]
}

proc area_of {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

set members [dict create west {} east {} spine {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || ![is_register $inst]} {
    continue
  }
  if {[matches $inst $west_lane_pattern]} {
    dict lappend members west $inst
  } elseif {[matches $inst $east_lane_pattern]} {
    dict lappend members east $inst
  } elseif {![matches $inst $spine_pattern]} {
    fail "register [$inst getName] belongs to no region"
  }
}

set west_logic [fanin_cone [dict get $members west]]
set east_logic [fanin_cone [dict get $members east]]
set shared [dict create]
foreach inst $west_logic {
  dict set shared $inst 1
}
set west_only {}
set east_only {}
foreach inst $east_logic {
  if {[dict exists $shared $inst]} {
    dict set shared $inst 2
  } else {
    lappend east_only $inst
  }
}
foreach inst $west_logic {
  if {[dict get $shared $inst] == 1} {
    lappend west_only $inst
  }
}
dict lappend members west {*}$west_only
dict lappend members east {*}$east_only

set placed [dict create]
foreach side {west east} {
  foreach inst [dict get $members $side] {
    dict set placed $inst 1
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![dict exists $placed $inst]} {
    dict lappend members spine $inst
  }
}

# REGION WIDTHS
# Each region gets the share of the core that its cells take, so all three start at the
# same density. A gap between them keeps rows free for cells that join no region.
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set gap [dbu $region_gap]
set usable [expr {$core_width - 2 * $gap}]
set total [expr {[area_of [dict get $members west]] + [area_of [dict get $members east]] + [area_of [dict get $members spine]]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set west_width [expr {round($usable * [area_of [dict get $members west]] / $total / $site_width) * $site_width}]
set east_width [expr {round($usable * [area_of [dict get $members east]] / $total / $site_width) * $site_width}]
set spine_left [expr {[$core xMin] + $west_width + $gap}]
set spine_right [expr {[$core xMax] - $east_width - $gap}]

proc add_region {name left right insts} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left [$core yMin] $right [$core yMax]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  if {[llength $insts] == 0} {
    fail "region $name finds no instances"
  }
  puts [format "region %s: %d instances, %.1f um wide" $name [llength $insts] [microns [expr {$right - $left}]]]
}

add_region lane_west [$core xMin] [expr {[$core xMin] + $west_width}] [dict get $members west]
add_region spine $spine_left $spine_right [dict get $members spine]
add_region lane_east [expr {[$core xMax] - $east_width}] [$core xMax] [dict get $members east]
