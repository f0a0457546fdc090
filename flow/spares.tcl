# SPARE CELLS
# Clusters of spare gates and flops stand beside the registers, so that a later fix can
# be made in metal alone. Each cluster's gate inputs and flop D pins sit on a tie cell
# pair of its own, its gate outputs are left open, and its flops are clocked from the
# free-running clock of their domain, enabled by scan_en and spliced into a chain of
# that domain. Every spare is fixed from here on.
#
# The clusters are placed once the global placement stands, and the later legalization
# moves the other cells round them. At release 2.1 the top's registers moved by a
# median of 6 to 39 um between the scan stage's first placement and this one, so only
# this placement shows where each unit's registers lie. The top's registers are taken
# after its first legalization, since its global placement leaves some over the tiles.
set spare_dir [stage_dir place]

proc spare_master {base} {
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$::spare_flavour]
  if {$master eq "NULL"} {
    fail "no spare master $base"
  }
  return $master
}

proc box_microns {box} {
  return [format "%.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
      set net [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  fail "register [$inst getName] has no clock port"
}

# CLUSTER SIZE
set spare_gates {}
set spare_sites 0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {base count} $spare_cells {
  for {set i 0} {$i < $count} {incr i} {
    lappend spare_gates [list $base $i]
    incr spare_sites [expr {[[spare_master $base] getWidth] / $site_width}]
  }
}
incr spare_sites [expr {[llength $spare_domains] * [[spare_master $spare_flop] getWidth] / $site_width}]
set row_sites [expr {int(ceil(double($spare_sites) / $spare_rows)) + 4}]
set footprint_width [microns [expr {$row_sites * $site_width}]]
set footprint_height [microns [expr {$spare_rows * $row_height}]]

# PLAN
# The registers, the core and what a cluster must keep clear of go to the planner,
# which returns the cluster centres and the clock domains that each one serves.
set plan_path [file join $spare_dir spares.plan]
set handle [open $plan_path w]
puts $handle "core [box_microns [$block getCoreArea]]"
puts $handle "reach $spare_reach"
puts $handle "margin $spare_margin"
puts $handle "pitch $footprint_height"
puts $handle "row_height [microns $row_height]"
puts $handle "footprint $footprint_width $footprint_height"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $handle [format "row %.3f %.3f %.3f" [microns [$box yMin]] [microns [$box xMin]] [microns [$box xMax]]]
}
if {[llength $spare_grid] == 2} {
  puts $handle "grid $spare_grid"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [dbu $spare_halo]
    puts $handle [format "blocked %.3f %.3f %.3f %.3f" [microns [expr {[$box xMin] - $halo}]] \
      [microns [expr {[$box yMin] - $halo}]] [microns [expr {[$box xMax] + $halo}]] [microns [expr {[$box yMax] + $halo}]]]
  }
}
foreach blockage [$block getBlockages] {
  puts $handle "blocked [box_microns [$blockage getBBox]]"
}
set core [$block getCoreArea]
foreach {edge depth} $spare_keepouts {
  set depth [dbu $depth]
  switch $edge {
    south { set box [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $depth}]] }
    north { set box [list [$core xMin] [expr {[$core yMax] - $depth}] [$core xMax] [$core yMax]] }
    default { fail "unknown keep-out edge $edge" }
  }
  puts $handle [format "blocked %.3f %.3f %.3f %.3f" {*}[lmap value $box {microns $value}]]
}
set registers 0
foreach inst [$block getInsts] {
  if {![matches_any [[$inst getMaster] getName] $spare_register_masters]} {
    continue
  }
  set box [$inst getBBox]
  puts $handle [format "register %s %.3f %.3f %s" [string map {\\ {}} [$inst getName]] \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [clock_domain $inst]]
  incr registers
}
close $handle
if {$registers == 0} {
  fail "spares found no registers"
}

set clusters_path [file join $spare_dir spares.clusters]
if {[catch {exec python3 [file join [file dirname [info script]] spares.py] $plan_path --out $clusters_path} message]} {
  fail "spare plan: $message"
}
puts $message

# ROWS
# The free spans of each row, less the fixed cells that stand in it.
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc overlaps {y left right} {
  if {![dict exists $::taken $y]} {
    return 0
  }
  foreach span [dict get $::taken $y] {
    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
      return 1
    }
  }
  return 0
}

# The free place for a run of cells in row y nearest to x, snapped to the sites.
proc free_place {y x width} {
  if {![dict exists $::row_spans $y]} {
    fail "no row at y [microns $y] for spare cells"
  }
  set best {}
  foreach span [dict get $::row_spans $y] {
    lassign $span left right orient
    set start [expr {$left + (($x - $left) / $::site_width) * $::site_width}]
    for {set step 0} {$step < 400} {incr step} {
      foreach position [list [expr {$start + $step * $::site_width}] [expr {$start - $step * $::site_width}]] {
        if {$position >= $left && $position + $width <= $right && ![overlaps $y $position [expr {$position + $width}]]} {
          set distance [expr {abs($position - $x)}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $position $orient]
          }
          break
        }
      }
      if {$best ne {} && [lindex $best 0] <= $step * $::site_width} {
        break
      }
    }
  }
  if {$best eq {}} {
    fail "no room for spare cells at y [microns $y]"
  }
  return [lrange $best 1 2]
}

# SCAN ENABLE
# A spare flop takes the scan_en net of the nearest scan flop whose net has room
# below the fanout limit, so it joins the tree that placement has begun to buffer.
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_leaves {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || [$inst findITerm SI] eq "NULL" || [$enable getNet] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend enable_leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$enable getNet]]
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc scan_enable_leaf {x y} {
  set x [dbu $x]
  set y [dbu $y]
  set ranked [lsort -integer -index 0 [lmap leaf $::enable_leaves {
    list [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}] [lindex $leaf 2]
  }]]
  foreach entry $ranked {
    set net [lindex $entry 1]
    if {[input_count $net] < $::max_fanout} {
      return $net
    }
  }
  fail "no scan_en net has room for a spare flop"
}

# CLUSTERS
set spare_flops {}
set clusters 0
set spare_count 0
set handle [open $clusters_path]
foreach line [split [string trim [read $handle]] "\n"] {
  set domains [lassign $line - k centre_x centre_y]
  if {$spare_core_domain ni $domains} {
    set domains [linsert $domains 0 $spare_core_domain]
  }
  set high [odb::dbNet_create $block "spare_${k}_high"]
  set low [odb::dbNet_create $block "spare_${k}_low"]
  set cells {}
  foreach gate $spare_gates {
    lassign $gate base i
    set inst [odb::dbInst_create $block [spare_master $base] "spare_${k}_${base}_$i"]
    lappend cells $inst
  }
  foreach domain $domains {
    if {$domain ni $spare_domains} {
      fail "cluster $k serves clock $domain, which has no spare flops"
    }
    set flop [odb::dbInst_create $block [spare_master $spare_flop] "spare_${k}_${spare_flop}_$domain"]
    [$flop findITerm CLK] connect [[$block findBTerm $domain] getNet]
    [$flop findITerm SE] connect [scan_enable_leaf $centre_x $centre_y]
    [$flop findITerm D] connect $low
    lappend cells $flop
    lappend spare_flops [list $flop $domain]
  }

  # Widest cells first, each into the row that is shortest so far.
  set first_row [expr {[dbu $centre_y] - $spare_rows * $row_height / 2}]
  set first_row [expr {[$core yMin] + (($first_row - [$core yMin] + $row_height / 2) / $row_height) * $row_height}]
  set rows {}
  for {set r 0} {$r < $spare_rows} {incr r} {
    lappend rows [list [expr {$first_row + $r * $row_height}] 0 {}]
  }
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
    set rows [lsort -integer -index 1 $rows]
    lassign [lindex $rows 0] y width members
    set rows [lreplace $rows 0 0 [list $y [expr {$width + [[$inst getMaster] getWidth]}] [concat $members [list $inst]]]]
  }
  foreach row $rows {
    lassign $row y width members
    lassign [free_place $y [expr {[dbu $centre_x] - $width / 2}] $width] x orient
    dict lappend taken $y [list $x [expr {$x + $width}]]
    foreach inst $members {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
  }

  # TIES
  foreach inst $cells {
    set base [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
    if {$base eq $spare_tie_high} {
      [$inst findITerm H] connect $high
      continue
    }
    if {$base eq $spare_tie_low} {
      [$inst findITerm L] connect $low
      continue
    }
    if {$base eq $spare_flop} {
      continue
    }
    set tie [expr {[matches_any $base $spare_high_inputs] ? $high : $low}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie
      }
    }
  }
  incr clusters
  incr spare_count [llength $cells]
}
close $handle
global_connect

# CHAINS
# Each spare flop goes into a chain of its clock domain, after the nearest flop that
# has a successor. The chains of a domain take equal shares, so they stay balanced.
set chains [dict create]
set chain_domain [dict create]
set chain_header [dict create]
set handle [open [file join $build_dir scan $design.chains]]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain (\d+) } $line -> k]} {
    dict set chain_header $k $line
  } elseif {[regexp {^(\d+) (\d+) (\S+)$} $line -> k position name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "chain $k names $name, which the design lacks"
    }
    dict lappend chains $k $inst
    if {![dict exists $chain_domain $k]} {
      dict set chain_domain $k [clock_domain $inst]
    }
  }
}
close $handle

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach domain $spare_domains {
  set domain_chains [dict keys [dict filter $chain_domain value $domain]]
  set flops [lmap entry $spare_flops {expr {[lindex $entry 1] eq $domain ? [lindex $entry 0] : [continue]}}]
  if {[llength $flops] == 0} {
    continue
  }
  if {[llength $domain_chains] == 0} {
    fail "no chain is clocked by $domain"
  }
  set share [expr {int(ceil(double([llength $flops]) / [llength $domain_chains]))}]
  set added [dict create]
  foreach k $domain_chains {
    dict set added $k 0
  }
  set flops [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $flops]
  foreach flop $flops {
    lassign [centre $flop] x y
    set best {}
    foreach k $domain_chains {
      if {[dict get $added $k] >= $share} {
        continue
      }
      set order [dict get $chains $k]
      for {set i 0} {$i < [llength $order] - 1} {incr i} {
        lassign [centre [lindex $order $i]] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $k $i]
        }
      }
    }
    lassign $best - k i
    set order [dict get $chains $k]
    set next [lindex $order [expr {$i + 1}]]

    # The link is taken at the next flop's SI, since timing-driven placement may have
    # buffered the QN net that feeds it.
    set link [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    set spliced [odb::dbNet_create $block "[$flop getName]_scan"]
    [$flop findITerm SI] connect $link
    [$flop findITerm QN] connect $spliced
    [$next findITerm SI] connect $spliced
    dict set chains $k [linsert $order [expr {$i + 1}] $flop]
    dict incr added $k
  }
}

# CHAIN DESCRIPTION
# The scan stage's description with the spare flops in their places.
set handle [open [file join $spare_dir $design.chains] w]
puts $handle "# chain position instance"
foreach k [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $k]
  puts $handle [regsub {flops \d+} [dict get $chain_header $k] "flops [llength $order]"]
  set position 0
  foreach inst $order {
    puts $handle "$k $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
}
close $handle

# HOLD
# The gates, ties and their nets are kept from every later repair. The flops stay
# free for the tree builder, and the flow's own steps pass them by name.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_(high|low)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts [format "spares: %d cells in %d clusters, %d flops" $spare_count $clusters [llength $spare_flops]]
