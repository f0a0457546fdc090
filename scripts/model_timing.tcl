source [file join [file dirname [info script]] sta_setup.tcl]

set out [open [setting MODEL_OUT] w]

# LIBRARIES
# The kit's cells drive the wrapper's ports.
read_libraries [setting MODEL_KIT_LIBS] [setting MODEL_LIB]

# DESIGN
# The wrapper around the model, or the final netlist with its parasitics.
read_verilog [setting MODEL_WRAPPER]
link_design [setting MODEL_TOP]
read_sdc [setting MODEL_SDC]
if {[info exists ::env(MODEL_SPEF)] && $::env(MODEL_SPEF) ne ""} {
  read_spef $::env(MODEL_SPEF)
}

# PORT GROUPS
# Each line of the groups file holds a group's name, in or out, and its ports.
puts $out "corner [setting MODEL_CORNER]"
set handle [open [setting MODEL_GROUPS]]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] < 3} {
    continue
  }
  set ports [get_ports [lrange $line 2 end]]
  set side [expr {[lindex $line 1] eq "in" ? "-from" : "-to"}]

  # An output group takes the paths that a clock launches. The reset pins' one-period
  # bounds to the port gates ignore clock latency, while the model's constraints move
  # each output budget by the clock's arrival, so those paths cannot be compared here.
  set launch [expr {$side eq "-to" ? [list -from [all_clocks]] : {}}]
  foreach {delay check} {max setup min hold} {
    set worst {}
    foreach end [find_timing_paths -path_delay $delay {*}$launch $side $ports -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {[$end slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      puts $out "group [lindex $line 0] [lindex $line 1] $check none"
    } else {
      puts $out [format "group %s %s %s %.3f" [lindex $line 0] [lindex $line 1] $check $worst]
    }
  }
}
close $handle
puts $out "# end"
close $out
