source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow madrone_fri budgets.tcl]

run_hook madrone_fri/checks
run_hook madrone_fri_correlation/start

read_corner_libraries
read_db $::env(CORRELATION_DB)

# CONSTRAINTS
# shared: one reference register for both corners, as the flow read them up to
# release 2.3. corner: each corner's reference, as the flow reads them now.
# Sign-off's own extraction is read, so that the constraints alone differ.
proc read_signoff_parasitics {} {
  foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner [file join $::env(CORRELATION_SPEF_DIR) $name.spef]
  }
}

switch -- $::env(CORRELATION_METHOD) {
  shared {
    read_built_constraints $::env(FUNC_SDC)
    read_signoff_parasitics
  }
  corner {
    read_port_budgets $::env(FUNC_SDC) read_signoff_parasitics
  }
  default {
    fail "unknown method $::env(CORRELATION_METHOD)"
  }
}

proc path_object {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return $port
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "no port or pin $name"
  }
  return $pin
}

# PATHS
# Each line of the list: side, corner, endpoint, startpoint. A register's output pin
# stands for its register, so it is taken with -through.
set handle [open $::env(CORRELATION_PATHS)]
set out [open $::env(CORRELATION_OUT) w]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] side corner endpoint startpoint
  set start [path_object $startpoint]
  set end [path_object $endpoint]
  set from [expr {[get_ports -quiet $startpoint] ne "" ? "-from" : "-through"}]
  set paths [find_timing_paths -path_delay $side -scenes $corner $from $start -to $end]
  if {[llength $paths] == 0} {
    fail "no $side path at $corner from $startpoint to $endpoint"
  }
  set slack [get_property [lindex $paths 0] slack]
  puts $out [join [list $side $corner $endpoint $startpoint [format %.3f $slack]] "\t"]
}
close $handle
close $out
