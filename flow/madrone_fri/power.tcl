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
foreach cover $covers {
  odb::dbObstruction_destroy $cover
}
