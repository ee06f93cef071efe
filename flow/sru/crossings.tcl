# Wires that cross a partition on M7
#
# A north slice's tile port runs from its south edge over its south
# neighbour on M7 to the block's south pins. Global routing cannot plan
# these wires: over a partition every layer up to M6 is blocked, and the
# router then counts M7 there as unreachable, so each of them overflows.
# The nets are held out of global routing and given guides of their own:
# a stack from M5 to M7 three gcells tall at each pin, reaching into the
# channel, and one M7 column between them, each a gcell wider than the
# pins' columns on either side. Detailed routing follows them.

# Box {x0 y0 x1 y1} in database units of a pin
proc pin_box {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# Nets from a block pin straight to a partition pin across another
# partition, with the two pin boxes
proc crossing_nets {} {
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[is_partition [$inst getMaster]]} {
      lappend partitions $inst
    }
  }
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set iterm [lindex $iterms 0]
    set owner [$iterm getInst]
    if {![is_partition [$owner getMaster]]} {
      continue
    }
    set outer [pin_box [[lindex [$bterm getBPins] 0] getBBox]]
    set inner [pin_box [$iterm getBBox]]
    set x [expr {([lindex $outer 0] + [lindex $outer 2]) / 2}]
    set y0 [expr {min([lindex $outer 1], [lindex $inner 1])}]
    set y1 [expr {max([lindex $outer 3], [lindex $inner 3])}]
    foreach other $partitions {
      if {$other eq $owner} {
        continue
      }
      set box [$other getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && $y0 < [$box yMin] && $y1 > [$box yMax]} {
        lappend nets [list $net $outer $inner]
        break
      }
    }
  }
  return $nets
}

# Hold the crossing nets out of global routing
proc hold_crossing_nets {} {
  set nets [crossing_nets]
  foreach entry $nets {
    [lindex $entry 0] setSpecial
  }
  step "[llength $nets] nets across a partition held out of global routing"
  return $nets
}

# Index of the gcell that holds coordinate value among the grid lines
proc gcell_index {lines value} {
  set index 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] <= $value} {
      set index $i
    }
  }
  return $index
}

# Gcell-aligned box from gcell indices, clamped to the die
proc gcell_box {xs ys ix0 iy0 ix1 iy1 die} {
  set nx [llength $xs]
  set ny [llength $ys]
  set ix0 [expr {max(0, $ix0)}]
  set iy0 [expr {max(0, $iy0)}]
  set x0 [lindex $xs $ix0]
  set y0 [lindex $ys $iy0]
  set x1 [expr {$ix1 + 1 < $nx ? [lindex $xs [expr {$ix1 + 1}]] : [$die xMax]}]
  set y1 [expr {$iy1 + 1 < $ny ? [lindex $ys [expr {$iy1 + 1}]] : [$die yMax]}]
  return [odb::new_Rect $x0 $y0 $x1 $y1]
}

# Give the held nets back and guide each along its column
proc guide_crossing_nets {nets} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "crossings: no gcell grid; run global routing first"
  }
  set xs [lsort -integer [$grid getGridX]]
  set ys [lsort -integer [$grid getGridY]]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  foreach entry $nets {
    lassign $entry net outer inner
    $net clearSpecial
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set ends {}
    foreach box [list $outer $inner] {
      lassign $box x0 y0 x1 y1
      lappend ends [list [gcell_index $xs [expr {($x0 + $x1) / 2}]] [gcell_index $ys [expr {($y0 + $y1) / 2}]]]
    }
    lassign [lindex $ends 0] ax ay
    lassign [lindex $ends 1] bx by
    set left [expr {min($ax, $bx) - 1}]
    set right [expr {max($ax, $bx) + 1}]
    set low [expr {min($ay, $by)}]
    set high [expr {max($ay, $by)}]
    foreach end $ends {
      lassign $end ex ey
      if {$ey == $low} {
        set stack [gcell_box $xs $ys $left $ey $right [expr {$ey + 2}] $die]
      } else {
        set stack [gcell_box $xs $ys $left [expr {$ey - 2}] $right $ey $die]
      }
      odb::dbGuide_create $net $m5 $m6 $stack 0
      odb::dbGuide_create $net $m6 $m7 $stack 0
      odb::dbGuide_create $net $m7 $m6 $stack 0
    }
    odb::dbGuide_create $net $m7 $m7 [gcell_box $xs $ys $left $low $right $high $die] 0
  }
  step "[llength $nets] nets across a partition guided on M7"
}
