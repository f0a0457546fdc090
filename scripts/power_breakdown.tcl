set run $::env(POWER_RUN)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# INPUTS OF THE SIGN-OFF POWER CHECK
# The typical libraries of every Vt, the run's copies of the macro views, its final
# database and typical parasitics, and the activity of its workload.
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
      OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}

foreach lib [lsort [glob -nocomplain $run/power/macro*.lib]] {
  read_liberty $lib
}
# A placed database stands in for the final one with POWER_DEF, its wires estimated
# from the placement, so that a candidate's power can be foretold before routing.
if {[info exists ::env(POWER_DEF)]} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  # Macro views for a top's DEF, such as the kit's fakeram LEFs and the tile's abstract.
  foreach lef [expr {[info exists ::env(POWER_LEFS)] ? $::env(POWER_LEFS) : {}}] {
    read_lef $lef
  }
  read_def $::env(POWER_DEF)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  read_db $run/layout/final.odb

  set spef $run/parasitics/TT.spef
  set handle [open $spef]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# The run wrote its constraints in ns and pF.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

proc refuse {message} {
  puts stderr "REFUSED: $message"
  exit 1
}

# ACTIVITY
# The run's own workload, simulated on the run's final netlist.
set activity_netlist $run/layout/final.v
namespace eval ::so {}
source $run/activity/activity.tcl

# SAME NETLIST
# Activity is matched to pins by name, so a cell that the workload never saw gets
# none, and a renamed or moved one gets another's. The netlist that was simulated
# must hold the same cells under the same names as the one that is timed here.
proc netlist_masters {path} {
  set masters [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\(} $line -> master name]
        && $master ni {module input output inout wire assign}} {
      dict set masters [string map {\\ {}} $name] $master
    }
  }
  close $handle
  return $masters
}

proc logic_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set masters [string map {\\ {}} [$inst getName]] [$master getName]
        break
      }
    }
  }
  return $masters
}

proc first_names {names} {
  set shown [join [lrange [lsort $names] 0 4] ", "]
  return [expr {[llength $names] > 5 ? "$shown and [expr {[llength $names] - 5}] more" : $shown}]
}

if {![file readable $activity_netlist]} {
  refuse "cannot read $activity_netlist, the netlist that the activity comes from"
}
set simulated [netlist_masters $activity_netlist]
set timed [logic_masters]
set added {}
set changed {}
dict for {name master} $timed {
  if {![dict exists $simulated $name]} {
    lappend added $name
  } elseif {[dict get $simulated $name] ne $master} {
    lappend changed $name
  }
}
set removed {}
foreach name [dict keys $simulated] {
  if {![dict exists $timed $name]} {
    lappend removed $name
  }
}
puts [format "netlist: %d cells timed, %d simulated; %d new, %d gone, %d of another cell" \
  [dict size $timed] [dict size $simulated] [llength $added] [llength $removed] [llength $changed]]

# ANNOTATED PINS
# Every connected signal pin of a cell with Liberty counts, and a pin is annotated
# when its activity was set from the workload, not propagated or defaulted.
set pins 0
set unannotated {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ni {user saif vcd}} {
      lappend unannotated [get_full_name $pin]
    }
  }
}
set share [expr {$pins ? 100.0 * [llength $unannotated] / $pins : 100.0}]
puts [format "activity: %d of %d pins unannotated (%.2f%%)" [llength $unannotated] $pins $share]

set reasons {}
foreach {label names} [list new $added gone $removed "of another cell" $changed] {
  if {[llength $names]} {
    lappend reasons "[llength $names] cells $label ([first_names $names])"
  }
}
if {$share > 5.0} {
  lappend reasons [format "%.2f%% of pins unannotated, over 5%% (%s)" $share [first_names $unannotated]]
}
if {[llength $reasons]} {
  refuse "the activity does not come from a workload run on this netlist ($activity_netlist): [join $reasons {; }]"
}

proc mw {watts} {
  return [format %.4f [expr {$watts * 1e3}]]
}

# POWER
# No clock is defined, as in sign-off's own power run, so every clock pin keeps the
# rate that the workload gave it and a gated branch reads what it switched.
set parts {0.0 0.0 0.0 0.0}
set rows {}
foreach inst [sta::network_leaf_instances] {
  set values [sta::instance_power $inst [sta::cmd_scene]]
  set parts [lmap part $parts value $values { expr {$part + $value} }]
  lappend rows [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$values] \t]
}
lassign $parts internal switching leakage total
puts "total: [mw $total] mW (internal [mw $internal], switching [mw $switching], leakage [mw $leakage])"

# MACROS
# A hardened block's Liberty carries no power, so its copies read zero here.
set macro_total 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] - - - power
    set macro_total [expr {$macro_total + $power}]
    puts [format "macro %-28s %-18s %10s mW" [$inst getName] [[$inst getMaster] getName] [mw $power]]
  }
}

# INSTANCE TABLE
# The same columns as sign-off's instance report, for scripts/power_groups.py --estimate.
if {[info exists ::env(POWER_OUT)]} {
  file mkdir $::env(POWER_OUT)
  set table [open $::env(POWER_OUT)/instances.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  puts $table [join $rows \n]
  close $table
  set figures [open $::env(POWER_OUT)/report.json w]
  puts $figures [format {{"figures": {"power_mw": %.9f, "macro_power_mw": %.9f, "unannotated_pct": %.4f}}} \
    [expr {$total * 1e3}] [expr {$macro_total * 1e3}] $share]
  close $figures
  puts "wrote $::env(POWER_OUT)/instances.tsv and report.json"
}
