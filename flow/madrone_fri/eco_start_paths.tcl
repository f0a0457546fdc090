source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. corners.tcl]

# RELEASED PATHS
# The released layout's setup slack at each endpoint near its worst, with the
# released extraction, so that the change stage can tell which paths it has slowed.
run_hook madrone_fri/checks

read_corner_libraries
read_db $::env(ECO_START_DB)
read_built_constraints $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
run_hook madrone_fri_eco/change_start
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

set window [expr {[corner_slack slow max] + 40.0}]
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $window]
set handle [open $::env(ECO_START_PATHS) w]
foreach end $ends {
  puts $handle [format "%s %.3f" [get_full_name [[$end path] pin]] [expr {[$end slack] * 1e12}]]
}
close $handle
puts [format "released paths: %d endpoints below %.1f ps" [llength $ends] $window]
