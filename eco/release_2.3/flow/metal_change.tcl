source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] spare_edit.tcl]
source [file join [file dirname [info script]] $design metal.tcl]

set metal_dir $::env(METAL_DIR)
file mkdir $metal_dir
foreach hook $metal_hooks {
  run_hook $hook
}

read_corner_libraries
read_db $::env(METAL_START)
read_built_constraints $::env(FUNC_SDC)
free_scan_enable
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

extract_both_corners [file join $metal_dir start.spef]
set before_figures [top_figures]

# QUERY
# The nets that carry each function are found in the start netlist by their truth
# tables over the registers that the function names.
set query_file [file join $metal_dir query.tcl]
set query_command [list python3 [file join [file dirname [info script]] .. scripts logic_query.py] \
  --netlist $::env(METAL_START_NETLIST) --liberty {*}[cell_libs SS] --register $metal_register --out $query_file]
foreach {name expression} $metal_targets {
  lappend query_command --target $name $expression
}
if {[catch {exec {*}$query_command 2>@1} query_log]} {
  fail "the logic query failed: $query_log"
}
puts $query_log
source $query_file

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name in the database"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in the database"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "net [$net getName] has no driving cell"
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc centre_microns {inst} {
  return [lmap value [inst_centre $inst] {microns $value}]
}

# TARGET REGISTER
set register [find_inst $query_register($metal_register)]
set register_d [$register findITerm D]
set old_next [$register_d getNet]
set register_place [centre_microns $register]
puts [format "metal change: register %s at (%.2f, %.2f) um, next state on %s" \
  [$register getName] {*}$register_place [$old_next getName]]

# FUNCTION SOURCES
# A function that no net carries is taken from the AND of a pair of nets, the pair
# whose drivers lie nearest the register.
proc function_source {name anchor} {
  set exact $::query_exact($name)
  if {[llength $exact] > 0} {
    set best {}
    foreach net_name $exact {
      set net [find_net $net_name]
      set place [centre_microns [[net_driver $net] getInst]]
      set span [distance $place $anchor]
      if {$best eq {} || $span < [lindex $best 0]} {
        set best [list $span [list $net]]
      }
    }
    return [lindex $best 1]
  }
  set best {}
  foreach pair $::query_pairs($name) {
    set nets [lmap net_name $pair {find_net $net_name}]
    set span 0.0
    foreach net $nets {
      set span [expr {$span + [distance [centre_microns [[net_driver $net] getInst]] $anchor]}]
    }
    if {$best eq {} || $span < [lindex $best 0]} {
      set best [list $span $nets]
    }
  }
  if {$best eq {}} {
    fail "no net or pair of nets carries $name"
  }
  return [lindex $best 1]
}

set open_nets [function_source open $register_place]
set read_nets [function_source status_read $register_place]
if {[llength $open_nets] != 1} {
  fail "the open term must come from one net, the query gave [llength $open_nets]"
}
set open_net [lindex $open_nets 0]
foreach net [concat $open_nets $read_nets] {
  puts [format "metal change: source %s driven by %s at (%.2f, %.2f) um" [$net getName] \
    [pin_name [net_driver $net]] {*}[centre_microns [[net_driver $net] getInst]]]
}

# SPARES
proc cluster_of {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  return $cluster
}

proc free_spares {base} {
  set spares [dict create]
  foreach inst [unused_spares $base] {
    dict set spares [cluster_of $inst] $inst
  }
  return $spares
}

# The gates sit in the cluster nearest the register that has every kind they need.
set gate_kinds [list $metal_merge $metal_inverter]
if {[llength $read_nets] == 2} {
  lappend gate_kinds $metal_and
}
set free [dict create]
foreach kind [lsort -unique [concat $gate_kinds $metal_repeater]] {
  dict set free $kind [free_spares $kind]
}
set logic_cluster {}
foreach cluster [dict keys [dict get $free $metal_merge]] {
  set complete 1
  foreach kind $gate_kinds {
    if {![dict exists [dict get $free $kind] $cluster]} {
      set complete 0
    }
  }
  if {!$complete} {
    continue
  }
  set span [distance [centre_microns [dict get $free $metal_merge $cluster]] $register_place]
  if {$logic_cluster eq {} || $span < [lindex $logic_cluster 1]} {
    set logic_cluster [list $cluster $span]
  }
}
if {$logic_cluster eq {}} {
  fail "no cluster has a free [join $gate_kinds {, }]"
}
set logic_cluster [lindex $logic_cluster 0]
set logic_place [centre_microns [dict get $free $metal_merge $logic_cluster]]

# REPEATERS
# From the open term's driver towards the gates, each repeater is the free buffer
# within the span that lies nearest the gates.
set repeaters {}
set here [centre_microns [[net_driver $open_net] getInst]]
while {[distance $here $logic_place] > $metal_repeater_span} {
  set best {}
  dict for {cluster spare} [dict get $free $metal_repeater] {
    set place [centre_microns $spare]
    if {$spare in $repeaters || [distance $here $place] > $metal_repeater_span
        || [distance $place $logic_place] >= [distance $here $logic_place]} {
      continue
    }
    if {$best eq {} || [distance $place $logic_place] < [lindex $best 1]} {
      set best [list $spare [distance $place $logic_place]]
    }
  }
  if {$best eq {}} {
    fail [format "no free %s within %.0f um of (%.2f, %.2f) um on the way to cluster %s" \
      $metal_repeater $metal_repeater_span {*}$here $logic_cluster]
  }
  lappend repeaters [lindex $best 0]
  set here [centre_microns [lindex $best 0]]
}

# CHANGE
# The spares and their tie nets are held against repair, so the hold is lifted for
# the edit and set again after it.
proc take_spare {spare inputs output_name} {
  set block [ord::get_db_block]
  $spare setDoNotTouch 0
  set changed {}
  foreach iterm [signal_iterms $spare input] {
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $inputs $pin]} {
      fail "no net given for [$spare getName]/$pin"
    }
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect [dict get $inputs $pin]
    $tie setDoNotTouch 1
    lappend changed $tie [dict get $inputs $pin]
  }
  set driven [odb::dbNet_create $block $output_name]
  [lindex [signal_iterms $spare output] 0] connect $driven
  $spare setDoNotTouch 1
  lappend changed $driven
  return [list $driven $changed]
}

set cells_before [cell_snapshot]
set wires_before [wire_snapshot]
global_route -start_incremental

set changed {}
set used {}
set net $open_net
set index 0
foreach spare $repeaters {
  lassign [take_spare $spare [dict create A $net] metal_open_[incr index]] net nets
  lappend changed {*}$nets
  lappend used $spare
}
set open_repeated $net

if {[llength $read_nets] == 2} {
  set spare [dict get $free $metal_and $logic_cluster]
  lassign [take_spare $spare [dict create A [lindex $read_nets 0] B [lindex $read_nets 1]] metal_status_read] \
    read_net nets
  lappend changed {*}$nets
  lappend used $spare
} else {
  set read_net [lindex $read_nets 0]
}

set merge_spare [dict get $free $metal_merge $logic_cluster]
lassign [take_spare $merge_spare [dict create A1 $read_net A2 $open_repeated B $old_next] metal_rdata_n] merged nets
lappend changed {*}$nets
lappend used $merge_spare

set spare [dict get $free $metal_inverter $logic_cluster]
lassign [take_spare $spare [dict create A $merged] metal_rdata] next nets
lappend changed {*}$nets
lappend used $spare

$register_d disconnect
$register_d connect $next
lappend changed $old_next

set changed [lsort -unique $changed]
route_changed_nets $changed [file join $metal_dir drc.rpt]

# WHAT CHANGED
set moved [changed_names $cells_before [cell_snapshot]]
if {[llength $moved] > 0} {
  fail "the change moved or replaced [llength $moved] cells: [lrange $moved 0 9]"
}
set rerouted [changed_names $wires_before [wire_snapshot]]
set connected [lsort [lmap changed_net $changed {$changed_net getName}]]
set others [lmap name $rerouted {expr {$name in $connected ? [continue] : $name}}]
puts "metal change: nets connected anew: [join $connected {, }]"
puts "metal change: [llength $rerouted] nets with new wires, [llength $others] of them not connected anew"
if {[llength $others] > 0} {
  fail "the router changed the wires of nets that the change did not connect: [lrange $others 0 9]"
}

set handle [open [file join $metal_dir used_spares.txt] w]
foreach spare $used {
  puts $handle [$spare getName]
}
close $handle
foreach spare $used {
  puts [format "metal change: spare %s at (%.2f, %.2f) um" [$spare getName] {*}[centre_microns $spare]]
}

# ROUTE LENGTH
# The open term's path from its driver to the gates, net by net.
set route_length 0.0
set path_nets [list $open_net]
foreach spare $repeaters {
  lappend path_nets [[lindex [signal_iterms $spare output] 0] getNet]
}
foreach path_net $path_nets {
  set wire [$path_net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
  set route_length [expr {$route_length + $length}]
  puts [format "metal change: net %s routed %.1f um" [$path_net getName] $length]
}

# EXTRACTED TIMING
# The new path is timed through the open term's input of the merging gate.
extract_both_corners [file join $metal_dir $design.spef]
set figures [top_figures]
hold_scan_enable
set merge_open [$merge_spare findITerm A2]
lassign [pin_slacks $merge_open] open_setup open_hold
lassign [pin_slacks $register_d] register_setup register_hold
report_checks -path_delay max -scenes slow -through [sta::db_to_sta_pin $merge_open] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file join $metal_dir setup.rpt]
report_checks -path_delay min -scenes fast -through [sta::db_to_sta_pin $merge_open] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file join $metal_dir hold.rpt]
report_checks -path_delay max -scenes slow -to [sta::db_to_sta_pin $register_d] -format full_clock_expanded \
  -digits 1 > [file join $metal_dir register_setup.rpt]
report_checks -path_delay min -scenes fast -to [sta::db_to_sta_pin $register_d] -format full_clock_expanded \
  -digits 1 > [file join $metal_dir register_hold.rpt]

set handle [open [file join $metal_dir rerouted.txt] w]
puts $handle [join $rerouted "\n"]
close $handle
lappend figures register [$register getName] open_net [$open_net getName] \
  status_read_nets [join [lmap read $read_nets {$read getName}] ,] \
  logic_cluster $logic_cluster repeaters [llength $repeaters] spares_used [llength $used] \
  open_route_um [format %.1f $route_length] \
  open_setup_ss $open_setup open_hold_ff $open_hold register_setup_ss $register_setup register_hold_ff $register_hold \
  setup_wns_ss_before [dict get $before_figures setup_wns_ss] hold_wns_ff_before [dict get $before_figures hold_wns_ff] \
  nets_connected [llength $changed] nets_rerouted [llength $rerouted] nets_rerouted_other [llength $others]
write_summary [file join $metal_dir summary.rpt] $figures
puts [format "metal change: open term at the gate %.1f ps setup at SS, %.1f ps hold at FF; register D %.1f ps setup, %.1f ps hold; setup WNS %.1f ps (%.1f before), hold WNS %.1f ps at FF (%.1f before)" \
  $open_setup $open_hold $register_setup $register_hold [dict get $figures setup_wns_ss] [dict get $before_figures setup_wns_ss] \
  [dict get $figures hold_wns_ff] [dict get $before_figures hold_wns_ff]]

# VIEWS
# As the final stage writes them: fill stays where it stood, and the netlist leaves
# out fill and taps.
write_db [file join $metal_dir $design.odb]
write_def [file join $metal_dir $design.def]
write_verilog -remove_cells [concat $filler_cells [list $tap_cell]] [file join $metal_dir $design.v]
