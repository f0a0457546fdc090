# BOTH CORNERS
proc read_corner_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  set_dont_use $::dont_use
}

proc load_corner_stage {stage} {
  read_corner_libraries
  read_db [file join $::build_dir $stage $::design.odb]
}

# The port budgets count from the mean arrival of the built tree, so the constraints
# are read again once the tree stands.
proc read_built_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# SHIFT PATHS
# Hold repair and the power recovery's guard also time the chains as shift mode does.
# With scan_en free the scan flops' hold checks that need SE high count too, and the
# clock gates pass the clock as they do with scan_en held high. The functional
# constraints hold it low again for the reports, where a free scan_en is an input
# without a delay.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports scan_en]
}

# TIMING FIGURES
proc corner_slack {corner side} {
  return [sta::worst_slack -$side -scene $corner]
}

proc write_summary {path figures} {
  set handle [open $path w]
  foreach {name value} $figures {
    puts $handle [format "%-24s %s" $name $value]
  }
  close $handle
}

proc timing_figures {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set area [expr {[rsz::design_area] * 1e12}]
  return [list \
    setup_wns_ss [corner_slack slow max] \
    setup_tns_ss [sta::total_negative_slack -max -scene slow] \
    hold_wns_ss [corner_slack slow min] \
    hold_wns_ff [corner_slack fast min] \
    hold_tns_ff [sta::total_negative_slack -min -scene fast] \
    cell_area_um2 $area \
    utilization [expr {$area / $core_area}] \
    instances [llength [$block getInsts]]]
}

# CELL MIX
# Taps and fill are left out of the count.
proc slvt_share {} {
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {double($slvt) / $logic}]
}

# HOLD REPAIR
# The hold cells are counted as the instances that the repair adds. Returns their
# count and area in um2.
proc repair_hold {margin} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_timing -hold -hold_margin $margin
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr cells
    }
  }
  return [list $cells $area]
}
