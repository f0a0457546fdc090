source [file join [file dirname [info script]] .. common.tcl]

set design_dir [file dirname [info script]]

read_libraries
read_verilog [file join $build_dir synth $design.v]
link_design $design
read_sdc $::env(FUNC_SDC)
run_hook floorplan_start
run_hook madrone_fri/checks

set block [ord::get_db_block]
set db [ord::get_db]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no master $name"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]

# OWN CELL AREA
# The top's own cells are counted with the area of their scan twins, as in the tile.
set twin_of [dict create]
foreach {flop twin} $scan_flop_map {
  dict set twin_of $flop $twin
}
set own_area 0.0
set own_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^([^_]+)_(ASAP7_75t_.*)$} [$master getName] -> base suffix] && [dict exists $twin_of $base]} {
    set master [$db findMaster [dict get $twin_of $base]_$suffix]
  }
  set own_area [expr {$own_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr own_cells
}

# OUTLINE
# The width holds two tile columns, the centre channel and a margin at each side. The
# height stacks the SRAM band with the engine logic, the feeder strip, four tile rows
# with their channels and the arbiter strip.
lassign [master_size $tile] tile_width tile_height
set sram_width 0.0
set sram_height 0.0
foreach {name orient} $sram_row {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no SRAM $name"
  }
  lassign [master_size [[$inst getMaster] getName]] width height
  set sram_width [expr {$sram_width + $width}]
  set sram_height [expr {max($sram_height, $height)}]
}
set sram_row_width [expr {$sram_width + 2 * $sram_pair_channel + 2 * $sram_gap}]

set die_width [round_up [expr {2 * $edge_margin + 2 * $tile_width + $centre_channel}] $site_width]
set core_margin [expr {4 * $row_height}]
set core_width [expr {$die_width - 2 * $core_margin}]

# The engine band keeps the released height, so that the outline and the pins stay
# where the integrator has them. Its utilization is reported against the target.
set beside [expr {($core_width - $sram_west_room - $sram_row_width) * ($sram_edge_gap + $sram_height)}]
set engine_band [expr {$engine_band_rows * $row_height}]
set above [expr {$engine_band - $sram_edge_gap - $sram_height}]
set band_utilization [expr {$own_area / ($beside + $above * $core_width)}]
if {$above < $engine_above_min} {
  fail [format "%.2f um above the SRAMs, under the least of %.2f um" $above $engine_above_min]
}
set columns_height [expr {4 * $tile_height + 3 * $tile_channel}]
set die_height [round_up [expr {$engine_band + $feeder_strip + $columns_height + $arbiter_strip}] $row_height]

puts [format "own cells: %d, %.1f um2 with scan twins" $own_cells $own_area]
puts [format "outline: die %.3f x %.3f um, engine band %.2f um, %.2f um2 of rows beside the SRAMs, utilization %.3f" \
  $die_width $die_height $engine_band $beside $band_utilization]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_min_layer-$max_routing_layer

# MACROS, TAPS, GRID, PINS AND REGIONS
source [file join $design_dir macros.tcl]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
source [file join $design_dir power.tcl]
source [file join $design_dir pins.tcl]
source [file join $design_dir regions.tcl]
check_supplies

run_hook floorplan_end
save_stage floorplan
