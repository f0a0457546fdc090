source [file join [file dirname [info script]] flat_setup.tcl]

# REGISTERS BY LEVEL
set launch [dict create]
set capture [dict create]
foreach pin [all_registers -clock_pins] {
  dict lappend launch [level_of [get_full_name $pin]] $pin
}
foreach pin [all_registers -data_pins] {
  dict lappend capture [level_of [get_full_name $pin]] $pin
}
set levels [lsort [dict keys $launch]]
if {[llength $block_instances] == 0 || "top" ni $levels} {
  fail "the flat run needs the top's own registers and at least one block instance"
}

# PATHS
# Every path from the registers of one level to those of another, one per endpoint,
# setup and hold as FLAT_CHECKS asks (max, min or both).
set handle [open $out w]
puts $handle "# corner $corner, slack in ps"
set count 0
foreach check [setting FLAT_CHECKS] {
  foreach from $levels {
    foreach to $levels {
      if {$from eq $to || ![dict exists $capture $to]} {
        continue
      }
      set kind [expr {$from eq "top" ? "top_to_tile" : ($to eq "top" ? "tile_to_top" : "tile_to_tile")}]
      set ends [find_timing_paths -path_delay $check -from [dict get $launch $from] \
        -to [dict get $capture $to] -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        set start [get_full_name [[[$end path] start_path] pin]]
        set slack [format %.1f [expr {[$end slack] * 1e12}]]
        puts $handle "$kind $check $from $to $slack $start [get_full_name [[$end path] pin]]"
        incr count
      }
    }
  }
}
puts $handle "# end"
close $handle
puts "flat timing: $count path ends written to $out"
