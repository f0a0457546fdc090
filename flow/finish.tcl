source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set final_dir [stage_dir final]

load_stage eco
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
run_hook finish_start

# CELL FIGURES
# Taken before fill, which the areas leave out.
set core [$block getCoreArea]
set area [expr {[rsz::design_area] * 1e12}]
set figures [list cell_area_um2 $area \
  utilization [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}] \
  instances [llength [$block getInsts]] slvt_share [slvt_share]]
write_summary [file join $final_dir summary.rpt] $figures

# FILL
# Every gap in the rows is filled, as the DRC deck asks, and the fillers join the
# supplies.
filler_placement $filler_cells
global_connect
check_placement
check_supplies

# FINAL VIEWS
run_hook finish_end
save_stage final
write_verilog -remove_cells [concat $filler_cells [list $tap_cell]] [file join $final_dir $design.v]
