# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 BANDS
# A third of the M6 tracks stay free for the top's clock branches and east-west nets,
# in bands that run across the whole tile. The straps fill the rows between them.
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set die_height [microns [[$block getDieArea] yMax]]
set band_height [expr {$die_height * $m6_band_share / $m6_band_count}]
set bands {}
for {set i 0} {$i < $m6_band_count} {incr i} {
  set centre [expr {(2 * $i + 1) * $die_height / (2 * $m6_band_count)}]
  lappend bands [list [expr {$centre - $band_height / 2}] [expr {$centre + $band_height / 2}]]
}

# STRAPS AND RAILS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] \
  -spacing [dict get $m5_strap spacing] -pitch [dict get $m5_strap pitch] \
  -offset [dict get $m5_strap offset]

set strap_width [dict get $m6_strap width]
set strap_pitch [dict get $m6_strap pitch]
set pair_height [expr {2 * $strap_width + [dict get $m6_strap spacing]}]
set zone_bottom $core_bottom
foreach band [concat $bands [list [list $core_top $core_top]]] {
  set zone_top [expr {min([lindex $band 0], $core_top)}]
  set room [expr {$zone_top - $zone_bottom - $pair_height - 0.4}]
  if {$room >= 0} {
    set count [expr {int($room / $strap_pitch) + 1}]
    set used [expr {($count - 1) * $strap_pitch + $pair_height}]
    set offset [expr {$zone_bottom + ($zone_top - $zone_bottom - $used) / 2 - $core_bottom}]
    add_pdn_stripe -grid core -layer M6 -width $strap_width \
      -spacing [dict get $m6_strap spacing] -pitch $strap_pitch -offset $offset \
      -number_of_straps $count
  }
  set zone_bottom [lindex $band 1]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# BAND BLOCKAGES
set m6 [[[ord::get_db] getTech] findLayer M6]
set die_width [microns [[$block getDieArea] xMax]]
foreach band $bands {
  odb::dbObstruction_create $block $m6 0 [dbu [lindex $band 0]] [dbu $die_width] [dbu [lindex $band 1]]
}
