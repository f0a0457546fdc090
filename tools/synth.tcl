source $::env(FLOW_SETTINGS)

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# LIBRARIES
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set_dont_use $dont_use
set_thread_count $threads

# SOURCES
set rtl_options {}
foreach parameter [split [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}]] {
  if {$parameter ne ""} {
    lappend rtl_options -parameter $parameter
  }
}
read_rtl -top $design -ignore_assertions {*}$rtl_options {*}$::env(RTL_FILES)

# REGISTERS
# Registers keep their names and polarity, so the RTL check at sign-off and the
# scan swap can follow them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
# Synthesis times with 10% more late derate than the constraints, as room for the
# wires and resizing that placement adds. With 5% the chain input adders came out as
# long AND chains that missed by 15 ps after placement.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_timing_derate -late 1.15 -cell_delay
set_timing_derate -late 1.15 -net_delay

# KEPT CELLS
set kept [get_cells -quiet -hierarchical -filter {ref_name =~ ICG* || ref_name =~ DFFASRHQN*}]
if {[llength $kept] > 0} {
  set_dont_touch $kept
}

# The reset synchronizers' test bypass cells stay apart, so that case analysis on
# test_mode cuts the raw reset pin off at them.
set bypass [get_cells -quiet -hierarchical *u_bypass_*]
if {[llength $bypass] > 0} {
  set_dont_touch $bypass
}

# CLOCK GATES
# Where the settings name a gate cell, registers of the listed instances that load
# under an enable of at least the given width get an inferred gate. The cell stays
# barred for every other use.
if {[info exists clock_gate_cell]} {
  set_dont_use -unless_named $clock_gate_cell
  set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits {*}$clock_gated_instances
}

# BUILD
# SYNTH_WORDS also writes the design as read, in word-level cells with the flip-flops
# under their netlist names, as a reference that pairs registers by name.
set build_options [list -stages $out_dir/stages]
if {[info exists ::env(SYNTH_WORDS)]} {
  lappend build_options -words $::env(SYNTH_WORDS)
}
synthesize {*}$build_options
if {[info exists clock_gate_cell]} {
  write_hints $out_dir/hints
}

# RESULTS
write_netlist $out_dir/$design.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
