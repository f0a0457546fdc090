source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] budgets.tcl]
source [file join [file dirname [info script]] channel.tcl]

set report_dir [stage_dir cts]

set clock_tree_options {}
run_hook madrone_fri/cts_start
run_hook madrone_fri/checks

load_corner_stage place
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Hand-built cells keep their size and place through repair.
set fixed_cells {}
proc clock_buffer {cell name loads location} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
    -buffer_name $name -net_name $name]
  set name [get_full_name $inst]
  lappend ::fixed_cells $name
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setSigType CLOCK
    }
  }
  return $name
}

proc output_net {name} {
  return [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own beside its pin, so that the parent
# sees one known driver or load there. The port nets and their buffers are then kept
# as they are, since repair would otherwise take the buffers out again.
proc port_facing {bterm} {
  set facing {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      lappend facing $iterm
    }
  }
  return $facing
}

set port_buffers 0
set port_nets {}
set port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk reg_clk}} {
    continue
  }
  set bare 0
  foreach iterm [port_facing $bterm] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set core [$block getCoreArea]
    lassign [port_centre [$bterm getName]] x y
    set x [expr {min(max($x, [microns [$core xMin]] + 0.5), [microns [$core xMax]] - 1.0)}]
    set y [expr {min(max($y, [microns [$core yMin]] + 0.5), [microns [$core yMax]] - 0.5)}]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list $x $y] \
      -buffer_name port_buffer -net_name port_net
    incr port_buffers
  }
  lappend port_nets [[$bterm getNet] getName]
  foreach iterm [port_facing $bterm] {
    lappend port_cells [[$iterm getInst] getName]
  }
}
detailed_placement
set_dont_touch [get_nets $port_nets]
set_dont_touch [get_cells $port_cells]
puts "port buffers: $port_buffers added, [llength $port_nets] port nets kept"

# SRAM CLOCK PINS
# The SRAMs leave the clock net until the tree stands. The tree builder would otherwise
# balance them as macros, and they are to be clocked ahead of their registers.
set sram_pins {}
foreach {name orient} $sram_row {
  set iterm [[$block findInst $name] findITerm clk]
  if {[$iterm getNet] ne [[$block findBTerm clk] getNet]} {
    fail "$name/clk is not on the clk net"
  }
  $iterm disconnect
  lappend sram_pins $name
}

# TILE BRANCHES
# Every tile turns its clock pin to the centre channel, so a buffer in the channel at
# each row's pin height feeds both tiles of the row over equal stubs. Two branch
# buffers halfway between rows 0 and 1 and rows 2 and 3 feed the rows, and the root
# at the columns' mid-height feeds the branches.
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile && [regexp {_c(\d+)_r(\d+)$} [$inst getName] -> column row]} {
    dict lappend rows $row [$inst findITerm clk]
  }
}
set channel_x [expr {([microns [[[$block findInst u_tile_c0_r0] getBBox] xMax]] + \
  [microns [[[$block findInst u_tile_c1_r0] getBBox] xMin]]) / 2}]

set row_y {}
set row_buffers {}
foreach row [lsort -integer [dict keys $rows]] {
  set pins [dict get $rows $row]
  if {[llength $pins] != 2} {
    fail "row $row has [llength $pins] tiles"
  }
  set y [mean [lmap iterm $pins {lindex [pin_centre $iterm] 1}]]
  lappend row_y $y
  lappend row_buffers [clock_buffer $clock_row_buffer clock_row \
    [get_pins [lmap iterm $pins {string cat [[$iterm getInst] getName] /clk}]] [list $channel_x $y]]
}

set south_y [expr {([lindex $row_y 0] + [lindex $row_y 1]) / 2}]
set north_y [expr {([lindex $row_y 2] + [lindex $row_y 3]) / 2}]
set south [clock_buffer $clock_branch_buffer clock_branch [get_pins [lmap name [lrange $row_buffers 0 1] {string cat $name /A}]] \
  [list $channel_x $south_y]]
set north [clock_buffer $clock_branch_buffer clock_branch [get_pins [lmap name [lrange $row_buffers 2 3] {string cat $name /A}]] \
  [list $channel_x $north_y]]
set root_y [expr {($south_y + $north_y) / 2}]
set root [clock_buffer $clock_root_buffer clock_root [get_pins [list $south/A $north/A]] [list $channel_x $root_y]]

# TOP REGISTERS
# The top's registers, and the clock gates ahead of gated registers, hang on a tap
# beside the root, from which the tree builder makes their tree. The tap is delayed
# below so that the registers meet the tiles' registers.
proc clock_port_loads {port} {
  set pins {}
  set block [ord::get_db_block]
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"] {
    set name [get_full_name [get_property $pin instance]]
    set inst [$block findInst $name]
    if {$name ni $::fixed_cells && ($inst eq "NULL" || ![[$inst getMaster] isBlock])} {
      lappend pins $pin
    }
  }
  return $pins
}

set top_tap [clock_buffer $clock_root_buffer clock_top_tap [clock_port_loads clk] \
  [list $channel_x [expr {$root_y + 1.0}]]]
set top_tap_net [[output_net $top_tap] getName]

# TRUNK
# The entry buffer sits at the clk pin on the west edge. Its trunk runs east over the
# free M6 band of column 0 to the root and the tap.
lassign [port_centre clk] pin_x pin_y
set core_west [microns [[$block getCoreArea] xMin]]
clock_buffer $clock_entry_buffer clock_entry [get_pins [list $root/A $top_tap/A]] \
  [list [expr {$core_west + 0.5}] $pin_y]

# The register port clock gets a buffer at its pin too.
lassign [port_centre reg_clk] pin_x pin_y
set core_south [microns [[$block getCoreArea] yMin]]
set register_entry [clock_buffer $clock_entry_buffer reg_clock_entry [clock_port_loads reg_clk] \
  [list $pin_x [expr {$core_south + 0.5}]]]
set register_tap_net [[output_net $register_entry] getName]
detailed_placement
set_dont_touch [get_cells $fixed_cells]

# TRUNK RULE
# The trunk's wires keep three times the spacing on M4 to M7, so that no signal runs on
# the next tracks.
create_ndr -name clock_trunk -spacing $trunk_spacing -width {*1}
set trunk_nets {}
foreach name $fixed_cells {
  if {[regexp {^(clock_entry|clock_root|clock_branch|clock_row|clock_top_tap)} $name]} {
    lappend trunk_nets [[output_net $name] getName]
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
puts "trunk rule: [llength $trunk_nets] nets"

# CLOCK TREE
# The registers behind a clock gate can lie apart, so each gated net gets a tree of
# its own first. The taps' trees are built after, and balance the gated registers
# through the gates and their trees.
set gated_nets {}
foreach inst [$block getInsts] {
  set gated_clock [$inst findITerm GCLK]
  if {$gated_clock ne "NULL" && [$gated_clock getNet] ne "NULL"} {
    lappend gated_nets [[$gated_clock getNet] getName]
  }
}
puts "clock gates: [llength $gated_nets] gated nets"

set_routing_layers -signal $signal_min_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
if {[llength $gated_nets] > 0} {
  clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers {*}$clock_tree_options
}
clock_tree_synthesis -clk_nets [list $top_tap_net $register_tap_net] -root_buf $clock_root_buffer \
  -buf_list $clock_buffers {*}$clock_tree_options
report_cts -out_file [file join $report_dir cts.rpt]

# The port budgets are read once the tree is complete, ahead of repair.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TOP DELAY
# The tile branches carry the tiles' own insertion delay behind their pins. The top's
# tap is delayed by buffers ahead of it until its registers' mean arrival at SS lies
# within half a buffer of the tiles' registers.
proc top_gap {} {
  return [expr {[mean [arrivals [tile_clock_pins] slow tile]] - [mean [arrivals [top_register_pins clk] slow]]}]
}

set step 15.0
set first_gap [top_gap]
set gap $first_gap
set delay_buffers 0
unset_dont_touch [get_cells $top_tap]
puts [format "top delay: tiles %.1f ps after the top" $gap]
while {$gap > $step / 2} {
  if {$delay_buffers >= 16} {
    fail [format "the top's registers are still %.1f ps ahead of the tiles'" $gap]
  }
  incr delay_buffers
  clock_buffer $clock_delay_buffer clock_top_delay [get_pins $top_tap/A] \
    [list $channel_x [expr {$root_y + 1.0 + 0.27 * $delay_buffers}]]
  detailed_placement
  estimate_parasitics -placement
  set gap [top_gap]
  set step [expr {max(5.0, ($first_gap - $gap) / $delay_buffers)}]
  puts [format "top delay: %d buffers, tiles %.1f ps after the top" $delay_buffers $gap]
}
set_dont_touch [get_cells $fixed_cells]

# SRAM CLOCKS
# Each SRAM clock pin gets a buffer of its own beside the pin, so that its load stays
# off the tree. The buffer's input joins the net, up the tree from the leaf buffer of
# the SRAM's input registers, at which the pin leads those registers at FF by the
# amount closest to sram_clock_lead. The fakeram inputs need more hold than a
# register's clock-to-output gives, and the lead covers the difference.
proc input_net {inst} {
  set input [get_pins -quiet $inst/A]
  if {$input eq ""} {
    set input [get_pins $inst/CLK]
  }
  return [get_nets -of_objects $input]
}

proc net_driver {net} {
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_full_name [get_property $driver instance]]
  }
  return ""
}

proc sram_lead {name corner} {
  set registers [arrivals [sram_registers $name] $corner]
  return [expr {[mean $registers] - [rise_arrival [get_pins $name/clk] $corner]}]
}

foreach name $sram_pins {
  set leaves [dict create]
  foreach pin [sram_registers $name] {
    set driver [net_driver [get_nets -of_objects $pin]]
    if {$driver ne ""} {
      dict incr leaves $driver
    }
  }
  if {[dict size $leaves] == 0} {
    fail "no clocked input registers found for $name"
  }
  set driver [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  # A net behind a clock gate would stop the SRAM clock with its registers, so the
  # taps start above the gate.
  set candidates {}
  while {$driver ne "" && $driver ni $fixed_cells} {
    if {[get_pins -quiet $driver/GCLK] ne ""} {
      set candidates {}
    }
    set net [input_net $driver]
    lappend candidates [$block findNet [get_full_name $net]]
    set driver [net_driver $net]
  }

  set sram_clock [[$block findInst $name] findITerm clk]
  $sram_clock connect [lindex $candidates 0]
  set buffer [clock_buffer $sram_clock_buffer clock_sram [get_pins $name/clk] [pin_centre $sram_clock]]
  set buffer_input [[$block findInst $buffer] findITerm A]

  # Each tap is tried straight and behind one delay buffer of each size. The buffer's
  # delay is close to the steps between taps, so the sizes fill the steps in.
  set options {}
  foreach net $candidates {
    $buffer_input disconnect
    $buffer_input connect $net
    estimate_parasitics -placement
    lappend options [list $net {} [sram_lead $name fast]]
  }
  set delay [clock_buffer [lindex $sram_delay_buffers 0] clock_sram_delay [get_pins $buffer/A] [pin_centre $sram_clock]]
  set delay_inst [$block findInst $delay]
  set delay_input [$delay_inst findITerm A]
  foreach net $candidates {
    $delay_input disconnect
    $delay_input connect $net
    foreach cell $sram_delay_buffers {
      replace_cell $delay $cell
      estimate_parasitics -placement
      lappend options [list $net $cell [sram_lead $name fast]]
    }
  }
  set best [lindex [lsort -real -index 0 [lmap option $options {
    list [expr {abs([lindex $option 2] - $sram_clock_lead)}] {*}$option}]] 0]
  lassign $best miss net cell lead

  $delay_input disconnect
  if {$cell eq ""} {
    set delay_output [[$delay_inst findITerm Y] getNet]
    $buffer_input disconnect
    [$delay_inst findITerm Y] disconnect
    odb::dbInst_destroy $delay_inst
    odb::dbNet_destroy $delay_output
    set ::fixed_cells [lsearch -all -inline -not -exact $::fixed_cells $delay]
    $buffer_input connect $net
  } else {
    $delay_input connect $net
    replace_cell $delay $cell
  }
  estimate_parasitics -placement
  set lead [sram_lead $name fast]
  puts [format "sram clock: %s on %s%s, %.1f ps ahead at FF" $name [$net getName] \
    [expr {$cell eq "" ? "" : " behind $cell"}] $lead]
}
detailed_placement
estimate_parasitics -placement
set_dont_touch [get_cells $fixed_cells]

block_channel

# REPAIR
# Setup goes first, then hold at both corners. The hold cells are counted as the
# instances that the hold repair adds.
read_port_budgets $::env(FUNC_SDC) {estimate_parasitics -placement}
repair_design
repair_timing -setup -setup_margin $setup_margin
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
free_scan_enable
repair_timing -hold -hold_margin $hold_margin
hold_scan_enable
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr hold_cells
  }
}

# DETAILED PLACEMENT
detailed_placement
free_channel
check_placement
estimate_parasitics -placement
check_supplies

# REPORTS
report_clock_skew -digits 1 > [file join $report_dir skew.rpt]
set clock_figures [report_top_clocks [file join $report_dir clock_tree.rpt]]
write_timing_reports $report_dir

set figures [top_figures]
lappend figures delay_buffers $delay_buffers hold_cells $hold_cells hold_area_um2 $hold_area \
  slvt_share [slvt_share] {*}$clock_figures
write_summary [file join $report_dir summary.rpt] $figures
puts [format "clock tree: setup WNS %.1f ps at SS, hold WNS %.1f at SS and %.1f at FF, %d hold cells, SLVT %.1f%%" \
  [dict get $figures setup_wns_ss] [dict get $figures hold_wns_ss] [dict get $figures hold_wns_ff] \
  $hold_cells [expr {100 * [slvt_share]}]]

if {[slvt_share] > $slvt_share_limit} {
  fail [format "SLVT cells are %.1f%% of the logic" [expr {100 * [slvt_share]}]]
}

run_hook madrone_fri/cts_end
save_stage cts
