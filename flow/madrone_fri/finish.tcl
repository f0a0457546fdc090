source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] budgets.tcl]
source [file join [file dirname [info script]] channel.tcl]

set final_dir [stage_dir final]

run_hook madrone_fri/checks

load_corner_stage eco
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
run_hook madrone_fri/finish_start

# FILL
# Every gap in the rows is filled, as the DRC deck asks, and the fillers join the
# supplies.
release_channel_cells
filler_placement $filler_cells
global_connect
check_placement
check_supplies

# FINAL VIEWS
save_stage final
write_verilog -remove_cells [concat $filler_cells [list $tap_cell]] [file join $final_dir $design.v]

# DROP ESTIMATE
# The platform gives M8 and M9 no resistance, and the drop analysis stops without it.
# The estimate feeds the grid from its M9 straps and counts the tiles by their timing
# views alone, so the sign-off run with the tiles' own power is the measure.
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set spef [file join $final_dir $design.spef]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_port_budgets $::env(FUNC_SDC) {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
set_pdnsim_net_voltage -net VDD -voltage $slow_supply
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS \
    -error_file [file join $final_dir ir_$net.errors] -voltage_file [file join $final_dir ir_$net.csv]
}

# REPORTS
set figures [top_figures]
write_timing_reports $final_dir
set clock_figures [report_top_clocks [file join $final_dir clock_tree.rpt]]
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    incr fillers
  }
}
lappend figures fillers $fillers slvt_share [slvt_share] {*}$clock_figures
write_summary [file join $final_dir summary.rpt] $figures

run_hook madrone_fri/finish_end
