source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] channel.tcl]

set report_dir [stage_dir place]

load_stage scan
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set_max_fanout $max_fanout [current_design]

# IDEAL CLOCK MODEL
# The built tree balances the top's registers against the tiles' registers, and the
# timer already takes the tile model's own insertion off at the tile pins of an ideal
# clock. Only the SRAM clock pins, which the tree leads on purpose, get a latency of
# their own, and every sink gets the leaf slew that the tree will give.
set_clock_latency $sram_clock_lead [get_clocks clk]
foreach {name orient} $sram_row {
  set_clock_latency 0 [get_pins $name/clk]
}
set_clock_transition $clock_slew_estimate [get_clocks clk]
run_hook place_start
run_hook madrone_fri/checks

# RELEASE GUIDES
# The strips have held the feeder, arbiter and register port in the scan placement.
# Repair buffers join no region, so the regions go before repair. The resume register
# and the port edge cells keep theirs through this stage, since the placer would pull
# the first to the channel and the others to the core reset in the south strip.
foreach group [$block getGroups] {
  if {[$group getName] ni $held_regions} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[$region getName] ni $held_regions} {
    odb::dbRegion_destroy $region
  }
}

proc own_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

block_channel

# GLOBAL PLACEMENT
# The global placer leaves a few hundred cells over the SRAMs, the tiles and the
# rowless gaps between SRAM backs, and legalization moves some by up to 35 um. The
# cells are legalized before repair, so that repair sees the wires they will have.
global_placement -timing_driven -incremental -density $place_density
detailed_placement
source [file join [file dirname [info script]] .. spares.tcl]
estimate_parasitics -placement

# REPAIR
# Setup is repaired once on ideal clocks. Without it the reset paths to the far ports
# and the butterfly's adders swung from -100 to -12 ps between placements.
set area_before [own_cell_area]
repair_design
set area_design [own_cell_area]
repair_timing -setup
set area_setup [own_cell_area]
puts [format "placement repair: %.1f um2 for design rules, %.1f um2 for setup" \
  [expr {$area_design - $area_before}] [expr {$area_setup - $area_design}]]

# DETAILED PLACEMENT
detailed_placement
foreach name $held_regions {
  odb::dbGroup_destroy [$block findGroup $name]
  odb::dbRegion_destroy [$block findRegion $name]
}
free_channel
check_placement
estimate_parasitics -placement

# CHECKS
# The reset pins are asynchronous and bounded by set_max_delay alone, so they alone
# may lack an input delay. Every other finding stops the stage.
set report [file join $report_dir check_setup.rpt]
check_setup -verbose > $report
set handle [open $report]
set lines [split [read $handle] "\n"]
close $handle
set findings {}
set section ""
foreach line $lines {
  if {[regexp {^Warning: (.*)$} $line -> finding]} {
    set section $finding
    if {![string match "*input ports missing set_input_delay*" $finding]} {
      lappend findings $finding
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> port] && [string match "*missing set_input_delay*" $section]} {
    if {$port ni $asynchronous_inputs} {
      lappend findings "$port has no input delay"
    }
  }
}
if {[llength $findings] > 0} {
  fail "constraints incomplete, see $report: [join $findings {; }]"
}
check_supplies

set scan_tree_loads 0
foreach net [$block getNets] {
  set loads 0
  set enable 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
    if {[[$iterm getMTerm] getName] eq "SE"} {
      set enable 1
    }
  }
  if {$enable && $loads > $scan_tree_loads} {
    set scan_tree_loads $loads
  }
}
puts "scan enable tree: at most $scan_tree_loads loads on one net"
if {$scan_tree_loads > $max_fanout} {
  fail "scan enable net drives $scan_tree_loads loads"
}

# REPORTS
# Timing is at SS with the derates and uncertainty of the constraints, on ideal clocks.
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file join $report_dir setup.rpt]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -digits 1 > [file join $report_dir hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir limits.rpt]

set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]

# Utilization counts the top's own cells, taps included, against the rows left
# beside the macros.
set cell_area 0.0
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set utilization [expr {$cell_area / $row_area}]

set handle [open [file join $report_dir summary.rpt] w]
foreach {name value} [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns \
  hold_tns $hold_tns cell_area_um2 $cell_area row_area_um2 $row_area utilization $utilization \
  own_cells $cells taps $taps \
  repair_design_um2 [expr {$area_design - $area_before}] repair_setup_um2 [expr {$area_setup - $area_design}]] {
  puts $handle [format "%-16s %s" $name $value]
}
close $handle
puts [format "placed: setup WNS %.1f TNS %.1f, hold WNS %.1f, %d own cells and %d taps of %.1f um2, utilization %.3f" \
  $setup_wns $setup_tns $hold_wns $cells $taps $cell_area $utilization]

run_hook place_end
save_stage place
