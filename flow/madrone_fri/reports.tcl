# CLOCK ARRIVALS
# Mean of the early and late arrival of the rising clock edge at a pin.
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# TILE INSERTION
# The tile's timing model carries the delay from its clock pin to its registers as
# min and max clock tree paths, indexed by the slew at the pin. The mean of the two,
# at the pin's slew, is added to the arrival at the pin.
proc tile_insertion_tables {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    fail "$lib has no clk pin"
  }
  set section [string range $text $start [expr {$start + 4000}]]
  set tables {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $section]
    if {$at < 0} {
      fail "$lib gives no $kind clock tree path"
    }
    set timing [string range $section $at [expr {$at + 400}]]
    regexp {cell_rise\((\w+)\)[^v]*values\("([^"]+)"\)} $timing -> template values
    set definition [string range $text [string first "lu_table_template($template)" $text] end]
    regexp {index_1\("([^"]+)"\)} $definition -> index
    lappend tables [list [split $index ,] [split $values ,]]
  }
  return $tables
}

proc interpolate {table x} {
  lassign $table index values
  for {set k 1} {$k < [llength $index] - 1 && [lindex $index $k] < $x} {incr k} {}
  set x0 [lindex $index [expr {$k - 1}]]
  set x1 [lindex $index $k]
  set y0 [lindex $values [expr {$k - 1}]]
  set y1 [lindex $values $k]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

set tile_tables [dict create \
  slow [tile_insertion_tables $tile_slow_lib] \
  fast [tile_insertion_tables [file join $abstract_dir ${tile}_ff.lib]]]

proc tile_register_arrival {pin corner} {
  set arrival [rise_arrival $pin $corner]
  if {$arrival eq ""} {
    return {}
  }
  set slew [get_property $pin slew_max_rise]
  set insertion 0.0
  foreach table [dict get $::tile_tables $corner] {
    set insertion [expr {$insertion + [interpolate $table $slew] / 2}]
  }
  return [expr {$arrival + $insertion}]
}

# CLOCK GROUPS
proc tile_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tile} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  return $pins
}

proc top_register_pins {clock} {
  set pins {}
  set block [ord::get_db_block]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The registers that feed an SRAM's inputs, found through the logic in between.
proc sram_registers {name} {
  set inputs {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
      lappend inputs $pin
    }
  }
  set registers {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    if {![get_property $cell is_macro] && [get_pins -quiet [get_full_name $cell]/CLK] ne ""} {
      lappend registers [get_pins [get_full_name $cell]/CLK]
    }
  }
  return $registers
}

proc arrivals {pins corner {kind register}} {
  set times {}
  foreach pin $pins {
    set time [expr {$kind eq "tile" ? [tile_register_arrival $pin $corner] : [rise_arrival $pin $corner]}]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

# CLOCK TREE REPORT
# Arrivals at the top's registers and at the tiles' registers (pin and model) at both
# corners, and the lead of each SRAM clock pin over its input registers.
proc report_top_clocks {path} {
  set top_pins [top_register_pins clk]
  set tile_pins [tile_clock_pins]
  set register_pins [top_register_pins reg_clk]
  set handle [open $path w]
  puts $handle [format "%-8s %-34s %6s %8s %8s %8s %8s" corner group sinks min mean max spread]
  set figures {}
  foreach corner {slow fast} {
    set top [arrivals $top_pins $corner]
    set tiles [arrivals $tile_pins $corner tile]
    set all [concat $top $tiles]
    foreach {group times} [list top $top tiles $tiles all $all reg_clk [arrivals $register_pins $corner]] {
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $handle [format "%-8s %-34s %6d %8.1f %8.1f %8.1f %8.1f" $corner $group [llength $times] \
        $low [mean $times] $high [expr {$high - $low}]]
      lappend figures ${group}_latency_$corner [format %.1f [mean $times]] \
        ${group}_spread_$corner [format %.1f [expr {$high - $low}]]
    }
    foreach pin $tile_pins {
      puts $handle [format "%-8s %-34s %6d %8.1f" $corner [get_full_name $pin] 1 \
        [tile_register_arrival $pin $corner]]
    }
    set leads {}
    foreach {name orient} $::sram_row {
      set sram [rise_arrival [get_pins $name/clk] $corner]
      set registers [arrivals [sram_registers $name] $corner]
      set lead [expr {[mean $registers] - $sram}]
      lappend leads $lead
      puts $handle [format "%-8s %-34s %6d %8.1f %8.1f %8s %8s lead %.1f" $corner $name [llength $registers] \
        $sram [mean $registers] - - $lead]
    }
    lappend figures sram_lead_min_$corner [format %.1f [tcl::mathfunc::min {*}$leads]] \
      sram_lead_max_$corner [format %.1f [tcl::mathfunc::max {*}$leads]]
  }
  close $handle
  return $figures
}

# TIMING FIGURES
# The cell area leaves out macros, taps and fill. Utilization counts the taps too,
# against the top's rows.
proc top_figures {} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  return [list \
    setup_wns_ss [corner_slack slow max] \
    setup_tns_ss [sta::total_negative_slack -max -scene slow] \
    hold_wns_ss [corner_slack slow min] \
    hold_wns_ff [corner_slack fast min] \
    hold_tns_ff [sta::total_negative_slack -min -scene fast] \
    cell_area_um2 $cell_area \
    utilization [expr {($cell_area + $tap_area) / $row_area}] \
    instances [llength [$block getInsts]]]
}

proc write_timing_reports {dir} {
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [file join $dir setup.rpt]
  report_checks -path_delay min -scenes {slow fast} -group_path_count 20 -format full_clock_expanded \
    -digits 1 > [file join $dir hold.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $dir limits.rpt]
}
