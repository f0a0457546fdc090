# STRIPS
# The feeder's and the arbiter's registers are held in their strips, and the register
# port's front end and the synchronizers near their pins. The regions hold registers only, since the logic has no names
# to find, and the logic follows them. Other cells may still use a region's room.
proc add_region {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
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

set core [$block getCoreArea]
add_region feeder [list [$core xMin] [dbu $engine_band] [$core xMax] [lindex $row_y 0]] $feeder_pattern
add_region arbiter [list [$core xMin] $columns_top [$core xMax] [$core yMax]] $arbiter_pattern
add_region register_port [list [dbu $register_west] [$core yMin] [$core xMax] [dbu $engine_band]] \
  $register_port_pattern
