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
# from the placement, so that a level's power can be foretold before routing.
if {[info exists ::env(POWER_DEF)]} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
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
namespace eval ::so {}
source $run/activity/activity.tcl

proc power_groups {} {
  with_output_to_variable text {report_power -digits 9}
  set groups [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
        -> name internal switching leakage total]} {
      dict set groups $name [list $internal $switching $leakage $total]
    }
  }
  if {[dict size $groups] != 6} {
    puts stderr "power report not read: [dict keys $groups]"
    exit 1
  }
  return $groups
}

proc mw {watts} {
  return [format %.4f [expr {$watts * 1e3}]]
}

# WITHOUT CLOCKS
# As in sign-off's own power run, every pin keeps the workload's activity.
set plain [power_groups]
puts "total without clocks: [mw [lindex [dict get $plain Total] 3]] mW"

# MACROS
# A hardened block's Liberty carries no power, so its copies read zero here.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
foreach inst $macros {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  puts [format "macro %-28s %-18s %10s mW" [get_full_name $inst] [get_property $inst ref_name] [mw $total]]
}

# WITH CLOCKS
# The clocks of the run's functional mode let the timer find the clock network. It
# then takes the activity of clock pins from the clock's period. The run's copies of
# the macro views turn each clock-to-output arc into a combinational one, which would
# carry the clock on into the data nets, so the arcs from a macro's clock pin are cut.
# The timer then takes no activity at the macros' outputs, so their nets and the logic
# that they drive read lower than without clocks.
foreach inst $macros {
  set_disable_timing -from clk $inst
}
source $run/power/mode.sdc
set groups [power_groups]
puts [format "%-14s %12s %12s %12s" group "dynamic mW" "leakage mW" "total mW"]
foreach name {Clock Sequential Combinational Macro Pad Total} {
  lassign [dict get $groups $name] internal switching leakage total
  puts [format "%-14s %12s %12s %12s" $name [mw [expr {$internal + $switching}]] [mw $leakage] [mw $total]]
}
