# Wires that cross a partition on M7
#
# A north slice's tile port runs from its buffer in the south channel over
# its south neighbour on M7 to the slice's pin. Global routing cannot plan
# these wires: over a partition every layer up to M6 is blocked, and the
# router then counts M7 there as unreachable, so each of them overflows.
# The nets are held out of global routing and get guides of their own. Each
# takes one M7 track clear of the supply straps and of the V6 arrays that
# join them to the partitions' M6 pins, and changes layer only in the
# channels on either side of the partition it crosses. The track stands at
# the pin named by crossing_track_end (inner: the partition's pin, outer: the
# other end), so that a net whose two ends lie at different x jogs in the
# channel at the other end.

# Clearance in microns between a planned track and a supply strap's edge
set strap_clearance 0.12

proc box_list {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc partition_inst {inst} {
  return [expr {[[$inst getMaster] getName] in $::partition_masters}]
}

# Nets with one partition pin and one other end (a block pin or a pin of
# the top's own cell) whose column crosses another partition, each as
# {net outer inner crossed} with boxes in database units
proc crossing_nets {} {
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[partition_inst $inst]} {
      lappend partitions $inst
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set bterms [$net getBTerms]
    set iterms [$net getITerms]
    if {[llength $bterms] + [llength $iterms] != 2} continue
    set inner ""
    set outer ""
    foreach iterm $iterms {
      if {[partition_inst [$iterm getInst]]} {
        if {$inner ne ""} {
          set inner ""
          break
        }
        set inner $iterm
        set owner [$iterm getInst]
      } else {
        set outer [box_list [$iterm getBBox]]
      }
    }
    if {$inner eq ""} continue
    foreach bterm $bterms {
      set outer [box_list [[lindex [$bterm getBPins] 0] getBBox]]
    }
    if {$outer eq ""} continue
    set inner_box [box_list [$inner getBBox]]
    set x [expr {([lindex $inner_box 0] + [lindex $inner_box 2]) / 2}]
    set y0 [expr {min([lindex $outer 1], [lindex $inner_box 1])}]
    set y1 [expr {max([lindex $outer 3], [lindex $inner_box 3])}]
    foreach other $partitions {
      if {$other eq $owner} continue
      set box [$other getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && $y0 < [$box yMin] && $y1 > [$box yMax]} {
        lappend nets [list $net $outer $inner_box [box_list $box]]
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

# M7 tracks clear of the supply straps, in database units
proc free_m7_tracks {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m7 [$tech findLayer M7]
  set clearance [expr {round($::strap_clearance * [$block getDefUnits])}]
  set half_width [expr {[$m7 getWidth] / 2}]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m7 || [$box isVia]} continue
        lappend straps [list [expr {[$box xMin] - $clearance - $half_width}] [expr {[$box xMax] + $clearance + $half_width}]]
      }
    }
  }
  set straps [lsort -integer -index 0 -unique $straps]
  set grid [$block findTrackGrid $m7]
  set tracks {}
  set index 0
  foreach x [lsort -integer [$grid getGridX]] {
    while {$index < [llength $straps] && [lindex $straps $index 1] < $x} {
      incr index
    }
    if {$index < [llength $straps] && [lindex $straps $index 0] <= $x} continue
    lappend tracks $x
  }
  if {![llength $straps]} {
    error "crossings: no M7 supply straps found"
  }
  return $tracks
}

# Give each net a free M7 track near the pin at crossing_track_end, in the
# pins' order
proc plan_tracks {nets} {
  set tracks [free_m7_tracks]
  set end [crossing_end_index]
  set entries [lsort -integer -index 0 [lmap entry $nets {
    lassign [lindex $entry $end] x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] $entry
  }]]
  set reach [expr {round(2.0 * [[ord::get_db_block] getDefUnits])}]
  set next 0
  set planned {}
  foreach item $entries {
    lassign $item x entry
    while {$next < [llength $tracks] && [lindex $tracks $next] < $x - $reach} {
      incr next
    }
    set best $next
    set index $next
    while {$index < [llength $tracks] && [lindex $tracks $index] <= $x + $reach} {
      if {abs([lindex $tracks $index] - $x) < abs([lindex $tracks $best] - $x)} {
        set best $index
      }
      incr index
    }
    if {$best >= [llength $tracks]} {
      error "crossings: no free M7 track left for [[lindex $entry 0] getName]"
    }
    lappend planned [list {*}$entry [lindex $tracks $best]]
    set next [expr {$best + 1}]
  }
  return $planned
}

# Index in a crossing entry of the pin whose column the track follows
proc crossing_end_index {} {
  set end [expr {[info exists ::crossing_track_end] ? $::crossing_track_end : "inner"}]
  switch -- $end {
    inner { return 2 }
    outer { return 1 }
    default { error "crossings: crossing_track_end is $end, not inner or outer" }
  }
}

# Guides on every layer from low to high in one box
proc stack_guides {net layers box} {
  set tech [ord::get_db_tech]
  for {set i 0} {$i < [llength $layers]} {incr i} {
    set layer [$tech findLayer [lindex $layers $i]]
    set other [$tech findLayer [lindex $layers [expr {$i + 1 < [llength $layers] ? $i + 1 : $i - 1}]]]
    odb::dbGuide_create $net $layer $other $box 0
  }
}

# Give the held nets back and guide each along its planned track
proc guide_crossing_nets {nets} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "crossings: no gcell grid; run global routing first"
  }
  set xs [lsort -integer [$grid getGridX]]
  set ys [lsort -integer [$grid getGridY]]
  set m7 [[ord::get_db_tech] findLayer M7]
  set shifts {}
  foreach entry [plan_tracks $nets] {
    lassign $entry net outer inner crossed track
    $net clearSpecial
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set track_column [gcell_index $xs $track]
    lassign $crossed cx0 cy0 cx1 cy1

    # Last gcell row under the crossed partition and first one over it
    set below [expr {[gcell_index $ys $cy0] - 1}]
    set above [gcell_index $ys $cy1]
    if {[lindex $ys $above] < $cy1} {
      incr above
    }

    # Stack and jog in the channel at each end, then the M7 column
    set ends {}
    foreach box [list $outer $inner] layers [list {M2 M3 M4 M5 M6 M7} {M4 M5 M6 M7}] {
      lassign $box x0 y0 x1 y1
      set column [gcell_index $xs [expr {($x0 + $x1) / 2}]]
      set row [gcell_index $ys [expr {($y0 + $y1) / 2}]]
      set left [expr {min($column, $track_column)}]
      set right [expr {max($column, $track_column)}]
      if {$row <= $below} {
        set stack [gcell_box $xs $ys $left $row $right $below $die]
      } else {
        set stack [gcell_box $xs $ys $left $above $right $row $die]
      }
      stack_guides $net $layers $stack
      lappend ends $row
    }
    set low [expr {min(0 + [lindex $ends 0], [lindex $ends 1])}]
    set high [expr {max(0 + [lindex $ends 0], [lindex $ends 1])}]
    odb::dbGuide_create $net $m7 $m7 [gcell_box $xs $ys $track_column $low $track_column $high $die] 0
    set near [lindex $entry [crossing_end_index]]
    lappend shifts [expr {abs($track - ([lindex $near 0] + [lindex $near 2]) / 2)}]
  }
  set dbu [$block getDefUnits]
  set largest [expr {[llength $shifts] ? [tcl::mathfunc::max {*}$shifts] / double($dbu) : 0.0}]
  set end [lindex {{} outer inner} [crossing_end_index]]
  step [format "%d nets across a partition guided on planned M7 tracks, each at most %.3f um from its %s pin" [llength $nets] $largest $end]
}
