source [file join [file dirname [info script]] sta_setup.tcl]

set out [open [setting TIMING_OUT] w]

# LIBRARIES
read_libraries [setting TIMING_KIT_LIBS] \
  [expr {[info exists ::env(TIMING_MACRO_LIBS)] ? $::env(TIMING_MACRO_LIBS) : ""}]

# DESIGN
read_verilog [setting TIMING_NETLIST]
link_design [setting TIMING_TOP]
read_sdc [setting TIMING_SDC]
read_spef [setting TIMING_SPEF]

# SLACK
puts $out "corner [setting TIMING_CORNER]"
foreach {side check} {max setup min hold} {
  puts $out [format "%s %.3f" $check [expr {[sta::worst_slack_cmd $side] * 1e12}]]
}

# REFERENCE ARRIVALS
# The early and late clock arrival at each reference pin of the port budgets.
set handle [open [setting TIMING_SDC]]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $handle]]]
close $handle
foreach option $references {
  regexp {\{([^\}]+)\}} $option -> name
  sta::redirect_string_begin
  report_arrival [get_pins $name]
  set text [sta::redirect_string_end]
  foreach clock [all_clocks] {
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      puts $out [format "reference %s %s %.3f %.3f" [get_name $clock] $name $early $late]
    }
  }
}
puts $out "# end"
close $out
