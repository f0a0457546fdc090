source [file join [file dirname [info script]] sta_setup.tcl]

proc optional {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

set out [open [setting MODEL_OUT] w]

# LIBRARIES
# The kit's cells drive the wrapper's ports.
read_libraries [setting MODEL_KIT_LIBS] [optional MODEL_LIB]

# DESIGN
# The wrapper around the model, or the final netlist with its parasitics.
read_verilog [setting MODEL_WRAPPER]
link_design [setting MODEL_TOP]
read_sdc [setting MODEL_SDC]
if {[optional MODEL_SPEF] ne ""} {
  read_spef [optional MODEL_SPEF]
}

if {[optional MODEL_GROUPS] eq "" && [optional MODEL_ARC_FROM] eq ""} {
  puts "Error: neither MODEL_GROUPS nor MODEL_ARC_FROM is set"
  exit 1
}
puts $out "corner [setting MODEL_CORNER]"

# PORT GROUPS
# Each line of the groups file holds a group's name, in or out, and its ports.
set lines {}
if {[optional MODEL_GROUPS] ne ""} {
  set handle [open [setting MODEL_GROUPS]]
  set lines [split [read $handle] "\n"]
  close $handle
}
foreach line $lines {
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

# ARCS FROM UNCLOCKED INPUTS
# The delay from each input in MODEL_ARC_FROM to every output that it reaches, for
# each edge at the output. No clock launches these paths, so no clock latency enters.
foreach name [optional MODEL_ARC_FROM] {
  set input [get_ports $name]
  foreach edge {rise fall} {
    set ends [find_timing_paths -path_delay max -from $input -${edge}_to [all_outputs] \
      -group_path_count [llength [all_outputs]] -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      set path [$end path]
      set delay [expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}]
      puts $out [format "arc %s %s %s %.3f" $name [get_full_name [$end pin]] $edge $delay]
    }
  }
}
puts $out "# end"
close $out
