proc fail {message} {
  puts stderr "FLAT ERROR: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

set corner [setting FLAT_CORNER]
set out [setting FLAT_OUT]
file delete $out

# LIBRARIES
foreach lib [setting FLAT_LIBS] {
  read_liberty [need_file $lib]
}

# DESIGN
# A routed run reads each level's final netlist and links the hierarchy, so that every
# tile instance can take its own level's parasitics. Before routing, a single placed
# level can be read from its DEF with wires estimated from the placement.
set placed_def [expr {[info exists ::env(FLAT_DEF)] ? $::env(FLAT_DEF) : ""}]
if {$placed_def ne ""} {
  foreach lef [setting FLAT_LEFS] {
    read_lef [need_file $lef]
  }
  read_def [need_file $placed_def]
} else {
  foreach netlist [setting FLAT_NETLISTS] {
    read_verilog [need_file $netlist]
  }
  link_design -hier [setting FLAT_TOP]
}

# A routed design is read as the sign-off reads it, with the tree built, so that the
# port budgets count from the mean clock arrival and not from the ideal edge.
if {$placed_def eq ""} {
  set ::clock_tree_built 1
}
read_sdc [need_file [setting FLAT_SDC]]
set_cmd_units -time ps
set_propagated_clock [all_clocks]

# PARASITICS
set block_instances {}
if {$placed_def ne ""} {
  source [need_file [setting FLAT_RC_SCRIPT]]
  estimate_parasitics -placement
} else {
  read_spef [need_file [setting FLAT_SPEF]]
  set block_spefs [expr {[info exists ::env(FLAT_BLOCK_SPEFS)] ? $::env(FLAT_BLOCK_SPEFS) : ""}]
  foreach {master spef} $block_spefs {
    need_file $spef
    set copies [get_cells -quiet -filter "ref_name == $master" *]
    if {[llength $copies] == 0} {
      fail "no instance of $master at the top"
    }
    foreach inst $copies {
      read_spef -path [get_full_name $inst] $spef
      lappend block_instances [get_full_name $inst]
    }
  }
}
puts "flat setup: corner $corner, [llength $block_instances] block instances"

# The level of a pin: the block instance that holds it, or top.
proc level_of {pin_name} {
  foreach inst $::block_instances {
    if {[string first "$inst/" $pin_name] == 0} {
      return $inst
    }
  }
  return top
}
