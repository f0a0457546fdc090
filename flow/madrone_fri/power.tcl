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

# M9 OVER THE TILES
# Sign-off feeds the grid at the M9 pins and draws each tile's current at the middle
# of the tile's M6 supply straps, so the drop grows with the distance from there to
# the nearest stack. The M9 pairs are laid out from one centred over column 0, at a
# pitch that divides the span between the columns' centres, so another lies centred
# over column 1 too.
set pair_offset [expr {([dict get $m9_strap width] + [dict get $m9_strap spacing]) / 2}]
set core_west [microns [[$block getCoreArea] xMin]]
set centres [lmap x $column_x {expr {[microns $x] + $tile_width / 2}}]
set span [expr {[lindex $centres 1] - [lindex $centres 0]}]
set m9_pitch [expr {$span / $m9_pitches_per_span}]
set m9_offset [expr {fmod([lindex $centres 0] - $pair_offset - $core_west, $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width [dict get $m9_strap width] -spacing [dict get $m9_strap spacing] \
  -pitch $m9_pitch -offset $m9_offset
puts [format "M9 pairs: pitch %.3f um, centred on the tile columns at %.3f and %.3f um" $m9_pitch {*}$centres]

# M6 STRAPS
# M6 straps run wherever the top has cells: between the tile rows, in the centre
# channel and at the die's edges. Over the tiles the free M6 bands stay open for the
# clock trunk and the east-west nets, so each tile is covered by an M6 obstruction
# while the grid is built, and the obstructions go again afterwards.
set m6 [[$db getTech] findLayer M6]
set covers {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    lappend covers [odb::dbObstruction_create $block $m6 [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# The strip under the SRAM row carries the SRAM pins east to the register port, so
# the straps start at the row's lower edge and leave the strip's M6 to the router.
set sram_bottom [microns [[$block getCoreArea] yMax]]
foreach {name orient} $sram_row {
  set sram_bottom [expr {min($sram_bottom, [microns [[[$block findInst $name] getBBox] yMin]])}]
}
set core_bottom [microns [[$block getCoreArea] yMin]]
set m6_offset [expr {fmod($sram_bottom - $core_bottom, [dict get $m6_strap pitch])}]
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
  -pitch [dict get $m6_strap pitch] -offset $m6_offset

# Stacks from M6 to M9 cut V6 as bars, whose default pitch leaves 34 nm between them
# where the deck asks for 45. Each stack also leaves an M7 piece as wide as the M9
# strap, and the deck allows M7 no wider than 0.64 um, so the M9 straps are 0.6 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $upper_cut_pitch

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
foreach cover $covers {
  odb::dbObstruction_destroy $cover
}
