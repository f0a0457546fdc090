# CHAIN PIN ORDER
# Each input bit gets a slot on the south edge and its output twin the same slot on
# the north edge. The scan pins are spread evenly over the row from west to east, in
# the order of the chains' columns.
set chain_groups {
  cmd_in_valid cmd_in_stop cmd_in_difficulty cmd_in_base cmd_in_digest
  res_in_valid res_in_hit res_in_nonce rst_in_n
}

proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend bits [list -1 $port]
    } elseif {[regexp "^$name\\\[(\\d+)\\\]\$" $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set data_bits {}
foreach group $chain_groups {
  lappend data_bits {*}[port_bits $block $group]
}
set scan_bits [port_bits $block scan_in]

set inputs {}
set between [expr {int(ceil([llength $data_bits] / double([llength $scan_bits] - 1)))}]
for {set k 0} {$k < [llength $scan_bits]} {incr k} {
  lappend inputs [lindex $scan_bits $k]
  lappend inputs {*}[lrange $data_bits [expr {$k * $between}] [expr {($k + 1) * $between - 1}]]
}

proc output_twin {port} {
  regsub {^(cmd|res)_in_} $port {\1_out_} port
  regsub {^rst_in_n$} $port {rst_out_n} port
  regsub {^scan_in\[} $port {scan_out[} port
  return $port
}

# CHAIN PIN SLOTS
# Every chain pin is on an M3 track. With the pins on one layer the top can line up a
# mirrored copy with its tracks as it does an upright one. Pins on M3 and M5, whose
# pitches differ, left a mirrored copy no such position.
proc layer_track {layer x} {
  set grid [[[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]] getGridX]
  set best [lindex $grid 0]
  foreach track $grid {
    if {abs($track - $x) < abs($best - $x)} {
      set best $track
    }
  }
  return $best
}

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

set span [expr {([llength $inputs] - 1) * $chain_pin_pitch}]
set first [expr {($die_width - $span) / 2}]

# CHAIN PINS
set pin_length 0.27
set width [microns [[[[ord::get_db] getTech] findLayer $chain_pin_layer] getWidth]]
set k 0
foreach port $inputs {
  set x [microns [layer_track $chain_pin_layer [dbu [expr {$first + $k * $chain_pin_pitch}]]]]
  place_pin -pin_name $port -layer $chain_pin_layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list $width $pin_length]
  place_pin -pin_name [output_twin $port] -layer $chain_pin_layer \
    -location [list $x [expr {$die_height - $pin_length / 2}]] -pin_size [list $width $pin_length]
  incr k
}

# CLOCK AND TEST PINS
# They sit at mid-height on the east edge, the clock in the middle. The middle is
# moved onto a track of the pin layer, since the router leaves a pin off its tracks
# with a violation.
proc layer_row {layer y} {
  set grid [[[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]] getGridY]
  set best [lindex $grid 0]
  foreach track $grid {
    if {abs($track - $y) < abs($best - $y)} {
      set best $track
    }
  }
  return $best
}

set width [microns [[[[ord::get_db] getTech] findLayer $side_pin_layer] getWidth]]
set middle [microns [layer_row $side_pin_layer [dbu [expr {$die_height / 2}]]]]
set offsets {0 1 -1}
foreach port $side_pins offset $offsets {
  set y [expr {$middle + $offset * $side_pin_pitch}]
  place_pin -pin_name $port -layer $side_pin_layer \
    -location [list [expr {$die_width - $pin_length / 2}] $y] -pin_size [list $pin_length $width]
}
