source [file join [file dirname [info script]] .. common.tcl]

set corner $::env(ABSTRACT_CORNER)
set out_dir [stage_dir abstract]

read_lef $tech_lef
foreach lef $std_cell_lefs {
  read_lef $lef
}
# The tile's power recovery leaves RVT cells in it.
foreach lib [cell_libs [string toupper $corner] {LVT SLVT RVT}] {
  read_liberty $lib
}
read_db $::env(TILE_DB)
set block [ord::get_db_block]
if {[$block getName] ne $tile} {
  fail "[$::env(TILE_DB)] holds [$block getName], not $tile"
}

# TIMING VIEW
# One corner a session, so that each view gets its own clock-to-output. The tile's
# constraints leave out the port drivers here, because the model would count the
# driver into every arc.
set ::timing_views 1
set stage $::env(TILE_ABSTRACT_STAGE)
if {$stage eq "place"} {
  read_sdc $::env(TILE_SDC)
} else {
  set ::clock_tree_built 1
  read_sdc $::env(TILE_SDC)
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl

# A routed tile is extracted, so the model carries the insertion delay of its real
# tree, against which the top's tree is balanced. The final tile takes the parasitics
# of its views, which equal the sign-off extraction.
if {$stage eq "final"} {
  read_spef $::env(TILE_SPEF)
} elseif {$stage in {route eco}} {
  set spef [file join $out_dir ${tile}_$corner.spef]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${tile}_$corner -cell_name $tile \
  [file join $out_dir ${tile}_$corner.lib]

if {$corner ne "ss"} {
  exit
}

# LEF
# The layers below M6 are closed inside the tile and drawn as they are along its
# edges, so the top can reach the pins. M6 is closed over the whole tile but for the
# bands that the tile keeps free for the top's clock and east-west nets, whatever the
# tile's own M6 wiring.
set raw [file join $out_dir $tile.full.lef]
write_abstract_lef -edge_detail $abstract_edge_detail $raw

set open_layer [[[ord::get_db] getTech] findLayer $abstract_open_layer]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $open_layer} {
    lappend bands [list [microns [$box yMin]] [microns [$box yMax]]]
  }
}
if {[llength $bands] == 0} {
  fail "the tile has no $abstract_open_layer bands to open"
}

set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set rects {}
set bottom 0.0
foreach band [lsort -real -index 0 $bands] {
  lassign $band low high
  if {$low > $bottom} {
    lappend rects [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $width $low]
  }
  set bottom $high
}
if {$bottom < $height} {
  lappend rects [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $width $height]
}

# The layer's blockages written by the router give way to these.
set handle [open $raw]
set lines [split [read $handle] "\n"]
close $handle
set text {}
set in_obstructions 0
set in_layer 0
set replaced 0
foreach line $lines {
  if {[regexp {^\s+OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s+END\s*$} $line]} {
    set in_obstructions 0
    set in_layer 0
  } elseif {$in_obstructions && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set in_layer [expr {$layer eq $abstract_open_layer}]
    if {$in_layer} {
      lappend text $line {*}$rects
      incr replaced
      continue
    }
  }
  if {!$in_layer} {
    lappend text $line
  }
}
if {$replaced != 1} {
  fail "$raw has $replaced $abstract_open_layer blockage sections, not one"
}

set handle [open [file join $out_dir $tile.lef] w]
puts -nonewline $handle [join $text "\n"]
close $handle
file delete $raw
puts "abstract: $tile [format %.3f $width] x [format %.3f $height] um, [llength $bands] $abstract_open_layer bands open"
