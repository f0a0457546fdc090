source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
read_sdc $::env(FUNC_SDC)
run_hook scan_start

# SWAP
source [file join [file dirname [info script]] scan swap.tcl]
global_connect
check_supplies

# FIRST PLACEMENT
# A quick placement gives the flops' places for stitching. The placement stage places
# again with the chains in the netlist.
global_placement -density $place_density

# STITCH
source [file join [file dirname [info script]] scan stitch.tcl]
check_supplies

run_hook scan_end
save_stage scan
