# SCAN SWAP
# Each plain flop is replaced by its scan twin under the same name and place, with SE
# on scan_en and SI left open until the chains are stitched. SDFH has only QN, like the
# DFFHQN that it replaces, so the functional path keeps its polarity. Flops without a
# twin (the synchronizers' DFFASRHQN) stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

set twin_of [dict create]
foreach {flop twin} $scan_flop_map {
  dict set twin_of $flop $twin
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^([^_]+)_(ASAP7_75t_.*)$} [$master getName] -> base suffix]} {
    continue
  }
  if {![dict exists $twin_of $base]} {
    continue
  }
  set twin [$db findMaster [dict get $twin_of $base]_$suffix]
  set name [$inst getName]
  set group [$inst getGroup]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  $scan_flop setLocation $x $y
  $scan_flop setOrient $orient
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}

puts "scan swap: $swapped flops"
if {$swapped == 0} {
  fail "scan swap found no flops"
}
