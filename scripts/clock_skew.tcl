source [file join [file dirname [info script]] flat_setup.tcl]

# CLOCK ARRIVALS
# The late rising arrival at the clock pin of every flop on the core clock. Latches
# (the lockup latches) are left out. The SRAM clock pins are clocked early on purpose,
# so they are written as macros, which the report lists apart from the flops. The
# netlist run reads no LEF, so the SRAMs are known by their Liberty memory group.
set clock [get_clocks [setting FLAT_CLOCK]]
set flops {}
set macros {}
foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
  if {[get_property [get_property [get_property $pin instance] liberty_cell] is_memory]} {
    lappend macros $pin
  } else {
    lappend flops $pin
  }
}
if {[llength $flops] == 0} {
  fail "no flops on clock [setting FLAT_CLOCK]"
}

set handle [open $out w]
puts $handle "# corner $corner, clock [setting FLAT_CLOCK], arrival in ps"
foreach pin $flops {
  set name [get_full_name $pin]
  puts $handle "[level_of $name] $name [get_property $pin arrival_max_rise]"
}
foreach pin $macros {
  puts $handle "macro [get_full_name $pin] [get_property $pin arrival_max_rise]"
}
puts $handle "# end"
close $handle
puts "clock skew: [llength $flops] flops and [llength $macros] macro clock pins written to $out"
