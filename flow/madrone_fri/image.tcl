source [file join [file dirname [info script]] .. common.tcl]

set stage $::env(IMAGE_STAGE)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def [file join $build_dir $stage $design.def]

# VIEWS
# The supply nets are hidden, since the M8 and M9 mesh would cover everything. The
# second view shows the SRAM band and the feeder strip up to the first tile row at
# four times the scale.
set block [ord::get_db_block]
set width [microns [[$block getDieArea] xMax]]
set first_row [microns [[$block getDieArea] yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile} {
    set first_row [expr {min($first_row, [microns [[$inst getBBox] yMin]])}]
  }
}
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}

save_image -resolution 0.25 {*}$options [file join $build_dir $stage $design.png]
save_image -resolution 0.0625 {*}$options -area [list 0 0 $width [expr {$first_row + 5}]] \
  [file join $build_dir $stage ${design}_south.png]
