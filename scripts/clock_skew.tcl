source [file join [file dirname [info script]] flat_setup.tcl]

# CLOCK ARRIVALS
# The late rising arrival at the clock pin of every flop on the core clock. Latches
# (the lockup latches) and the SRAMs, whose clock is set early on purpose, are left out.
set clock [get_clocks [setting FLAT_CLOCK]]
set pins [all_registers -clock_pins -edge_triggered -clock $clock]
if {[llength $pins] == 0} {
  fail "no flops on clock [setting FLAT_CLOCK]"
}

set handle [open $out w]
puts $handle "# corner $corner, clock [setting FLAT_CLOCK], arrival in ps"
foreach pin $pins {
  set name [get_full_name $pin]
  puts $handle "[level_of $name] $name [get_property $pin arrival_max_rise]"
}
puts $handle "# end"
close $handle
puts "clock skew: [llength $pins] flops written to $out"
