source [file join [file dirname [info script]] common.tcl]

set design_dir [file join [file dirname [info script]] $design]

read_libraries
read_verilog [file join $build_dir synth $design.v]
link_design $design
read_sdc $::env(FUNC_SDC)
check_constraints [file join [stage_dir floorplan] check_setup.rpt]
run_hook floorplan_start

# OUTLINE
# The outline is the released one, which the top's rows of tiles and the abstract pin
# table hold. The starting utilization counts the synthesized cells with the area that
# the scan twins add.
set block [ord::get_db_block]
set db [ord::get_db]
set twin_of [dict create]
foreach {flop twin} $scan_flop_map {
  dict set twin_of $flop $twin
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  regexp {^([^_]+)_(ASAP7_75t_.*)$} [$master getName] -> base suffix
  if {[dict exists $twin_of $base]} {
    set twin [$db findMaster [dict get $twin_of $base]_$suffix]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set start_utilization [expr {$cell_area / ($core_width * $core_height)}]

puts [format "outline: %.2f um2 of cells, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.3f" \
  $cell_area $core_width $core_height $die_width $die_height $start_utilization]
if {$start_utilization < [lindex $utilization_band 0] || $start_utilization > [lindex $utilization_band 1]} {
  fail "starting utilization $start_utilization is outside $utilization_band"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_min_layer-$max_routing_layer

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# GRID, PINS AND REGIONS
source [file join $design_dir power.tcl]
source [file join $design_dir pins.tcl]
source [file join $design_dir regions.tcl]
check_supplies

run_hook floorplan_end
save_stage floorplan
