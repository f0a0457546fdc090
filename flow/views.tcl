source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set corner $::env(VIEW_CORNER)
set views_dir [stage_dir views]

# One corner a session. With both corners loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the top.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [dict get [list ss $slow_libs ff $fast_libs] $corner] {
  read_liberty $lib
}
read_db [file join $build_dir final $design.odb]
set block [ord::get_db_block]

# CONSTRAINTS
# The views are written without port drivers, since the model would count a driver
# into every arc.
set ::timing_views 1
read_built_constraints $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
run_hook views_start

# PARASITICS
# The extraction of the final layout (extract.tcl) serves both corners.
read_spef [file join $views_dir $design.spef]

# TIMING VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design \
  [file join $views_dir ${design}_$corner.lib]

if {$corner ne "ss"} {
  exit
}

# ABSTRACT
# Every used layer is closed over the die. On M6 only the rows between the bands
# are closed, so the top can route its clock spine and buses over the tile.
set full_lef [file join $views_dir $design.closed.lef]
write_abstract_lef -bloat_occupied_layers $full_lef

set m6 [[[ord::get_db] getTech] findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
if {[llength $bands] != $m6_band_count} {
  fail "found [llength $bands] M6 bands, expected $m6_band_count"
}

set die [$block getDieArea]
set rows {}
set bottom [$die yMin]
foreach band [lsort -integer -index 0 $bands] {
  lassign $band low high
  lappend rows [list $bottom $low]
  set bottom $high
}
lappend rows [list $bottom [$die yMax]]

set closed "    LAYER M6 ;\n"
foreach row $rows {
  lassign $row low high
  if {$high > $low} {
    append closed [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
      [microns [$die xMin]] [microns $low] [microns [$die xMax]] [microns $high]]
  }
}

set handle [open $full_lef]
set text [read $handle]
close $handle
set pattern {    LAYER M6 ;\n(\s+RECT[^\n]*;\n)+}
if {[regexp -indices $pattern [string range $text [string first "  OBS" $text] end] found] == 0} {
  fail "the abstract has no M6 obstruction to open"
}
set start [expr {[string first "  OBS" $text] + [lindex $found 0]}]
set end [expr {[string first "  OBS" $text] + [lindex $found 1]}]
set text [string replace $text $start $end $closed]

set handle [open [file join $views_dir $design.lef] w]
puts -nonewline $handle $text
close $handle
file delete $full_lef
puts "abstract: [llength $rows] M6 rows closed, [llength $bands] bands open"
