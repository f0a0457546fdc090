source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. corners.tcl]

set corner $::env(VIEW_CORNER)
set views_dir [stage_dir views]

run_hook madrone_fri/checks

# One corner a session. With both corners loaded, the fast view would take the slow
# clock-to-output and hide hold misses in the chip above.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [dict get [list ss $slow_libs ff $fast_libs] $corner] {
  read_liberty $lib
}
read_db [file join $build_dir final $design.odb]

# CONSTRAINTS
# The views are written without port drivers, since the model would count a driver
# into every arc.
set ::timing_views 1
read_built_constraints $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
run_hook madrone_fri_views/start

# PARASITICS
# The extraction of the final layout (extract.tcl) serves both corners.
read_spef [file join $views_dir $design.spef]

# TIMING VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design \
  [file join $views_dir ${design}_$corner.lib]

if {$corner ne "ss"} {
  exit
}

# ABSTRACT
# The top leaves no routing room to the chip above, so every layer that it uses is
# closed over the whole die, but for M9. M9 holds only the supply straps, which are
# the block's supply pins, and a closed M9 would cover them.
set lef [file join $views_dir $design.lef]
write_abstract_lef -bloat_occupied_layers $lef

set handle [open $lef]
set text [read $handle]
close $handle
foreach net {VDD VSS} {
  if {![regexp "PIN $net\\s.*?USE \[A-Z\]+ ;.*?LAYER M9 ;.*?END $net" $text]} {
    fail "the abstract has no M9 shape for $net"
  }
}

if {[lsearch -exact {M8 M9} $max_routing_layer] >= 0} {
  fail "signals are routed up to $max_routing_layer, so M9 cannot be opened"
}
set obstructions [string first "\n  OBS" $text]
if {$obstructions < 0 || ![regexp -indices -start $obstructions {\n    LAYER M9 ;\n(     RECT[^\n]*;\n)+} $text found]} {
  fail "the abstract has no M9 obstruction to open"
}
set text [string replace $text [expr {[lindex $found 0] + 1}] [lindex $found 1]]
if {[regexp -start $obstructions {LAYER M9 ;} $text]} {
  fail "the abstract still has an M9 obstruction"
}
set handle [open $lef w]
puts -nonewline $handle $text
close $handle
puts "abstract: [llength [regexp -all -inline {\n  PIN } $text]] pins"
