# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc stripe {grid layer strap} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}

# CORE GRID
# Rails and M5 and M6 straps serve the top's own rows and the SRAMs. The M8 and M9
# mesh covers the whole die, and its M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
stripe core M5 $m5_strap
stripe core M8 $m8_strap
stripe core M9 $m9_strap

# M6 ZONES
# M6 straps fill the zones between the tile rows only. Over the tiles the free M6
# bands stay open for the clock trunk and the east-west nets.
set core_bottom [microns [[$block getCoreArea] yMin]]
set core_top [microns [[$block getCoreArea] yMax]]
set zones [list [list $core_bottom [expr {[microns [lindex $row_y 0]] - $macro_halo}]]]
for {set row 1} {$row < 4} {incr row} {
  set below_top [microns [expr {[lindex $row_y [expr {$row - 1}]] + [$tile_master getHeight]}]]
  lappend zones [list [expr {$below_top + $macro_halo}] [expr {[microns [lindex $row_y $row]] - $macro_halo}]]
}
lappend zones [list [expr {[microns $columns_top] + $macro_halo}] $core_top]

set strap_width [dict get $m6_strap width]
set strap_pitch [dict get $m6_strap pitch]
set pair_height [expr {2 * $strap_width + [dict get $m6_strap spacing]}]
foreach zone $zones {
  lassign $zone zone_bottom zone_top
  set room [expr {$zone_top - $zone_bottom - $pair_height}]
  if {$room < 0} {
    fail "no room for an M6 strap pair between $zone_bottom and $zone_top um"
  }
  set count [expr {int($room / $strap_pitch) + 1}]
  set used [expr {($count - 1) * $strap_pitch + $pair_height}]
  set offset [expr {$zone_bottom + ($zone_top - $zone_bottom - $used) / 2 - $core_bottom}]
  add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing [dict get $m6_strap spacing] \
    -pitch $strap_pitch -offset $offset -number_of_straps $count
}

# Stacks from M6 to M9 pass M7 and M8, whose cuts need a wider pitch than pdngen's
# default arrays to keep the deck's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# TILES
# Each tile's M6 supply pins are reached from the M9 straps by stacked vias at every
# crossing. The tiles get no M8 straps, because a stack cannot pass beside a wide M8
# strap, and with the mesh's M8 over them half of each tile's M6 straps had no via.
# The tiles' own M6 straps spread the supply east and west between the M9 straps.
define_pdn_grid -name tiles -macro -cells $tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M9} -cut_pitch $stack_cut_pitch

# SRAMS
# The SRAMs' M4 supply rows meet the core's M5 straps, which run over them.
define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
