# ECO edits on the routed database that repair_design and repair_timing
# do not make, for eco.tcl

# Place for a buffer that takes sinks off a net: their centroid, moved by
# the share pull of the way towards the net's driver
proc split_location {net sinks pull} {
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found driver_x driver_y
      set x [expr {$x + $pull * ($driver_x - $x)}]
      set y [expr {$y + $pull * ($driver_y - $y)}]
      break
    }
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

# Give the far sinks of a leaf clock net whose slew at a flop exceeds the
# limit (ps, slow corner) a buffer of their own. Leaf clock nets are routed
# on the signal layers, and run 45's global route sent one gate's leaf,
# whose two far flops lay 50 um from the rest, through M2 and M3 to 74 ps at
# the typical corner, against sign-off's 60 ps. The buffer stands the share
# pull of the way from the sinks' centroid to the leaf's buffer.
proc split_slow_clock_leaves {limit {pull 0.0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set slow {}
  foreach pin [flop_clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
      dict lappend slow [[$iterm getNet] getName] $iterm
    }
  }
  set index 0
  dict for {name sinks} $slow {
    set count [llength $sinks]
    set buffer [odb::dbInst_create $block $master "clkbuf_leaf_split_$index"]
    $buffer setLocation {*}[split_location [$block findNet $name] $sinks $pull]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_leaf_split_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $name]
    [$buffer findITerm Y] connect $net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    step "split $count flops over [format %.0f $limit] ps of clock slew off $name"
    incr index
  }
}

# Manhattan distance in microns from an ITerm to the nearest other pin of a net
proc pin_reach {iterm net} {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDefUnits]
  set best 1e12
  foreach other [$net getITerms] {
    if {$other eq $iterm} continue
    lassign [$other getAvgXY] found other_x other_y
    set best [expr {min($best, abs($other_x - $x) + abs($other_y - $y))}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set best [expr {min($best, abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
  }
  return [expr {$best / double($dbu)}]
}

# Nets of the clk tree ahead of any clock gate: the port's net and the
# outputs of the buffers that it reaches through buffers alone, but for the
# register files' own buffers
proc ungated_clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_regfile_* [$inst getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $nets
}

# Feed each register file's clock buffer (clkbuf_regfile_*) whose input
# net reaches it from more than reach um away from a nearer net of the
# ungated tree instead: of the nets with a pin within reach, the one that
# keeps the register file's clock arrival at the slow corner closest to what
# it is, each tried in turn. A tried net keeps its extracted wire, so the
# buffer's input reads the new driver's slew and no wire. The clock stage
# chooses the buffer's feed by arrival alone, and run 80's top hung the
# queue's register file on a partition's delay chain 185 um away, whose wire
# put 0.42 ns of slew at the buffer's input.
proc rehang_far_macro_clocks {reach} {
  set block [ord::get_db_block]
  set tree [ungated_clock_nets]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_regfile_* [$inst getName]]} continue
    set input [$inst findITerm A]
    set feed [$input getNet]
    set feed_reach [pin_reach $input $feed]
    if {$feed_reach <= $reach} continue
    set output_net [[$inst findITerm Y] getNet]
    set macro_pin ""
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        set macro_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        break
      }
    }
    set now [clock_arrival $macro_pin]

    # Widen the reach until some net of the tree passes within it
    set candidates {}
    for {set limit $reach} {![llength $candidates] && $limit <= 8 * $reach} {set limit [expr {2 * $limit}]} {
      dict for {name net} $tree {
        if {$net eq $feed || $net eq $output_net} continue
        if {[pin_reach $input $net] <= $limit} {
          lappend candidates $net
        }
      }
    }
    if {![llength $candidates]} {
      step [format "%s: no net of the tree within %.0f um; left on %s" [$inst getName] [expr {8 * $reach}] [$feed getName]]
      continue
    }
    set best ""
    set best_error 1e9
    foreach net $candidates {
      $input disconnect
      $input connect $net
      set time [clock_arrival $macro_pin]
      if {abs($time - $now) < $best_error} {
        set best $net
        set best_error [expr {abs($time - $now)}]
        set best_time $time
      }
    }
    $input disconnect
    $input connect $best
    step [format "%s moved from %s (%.0f um away) to %s (%.0f um) of %d nets tried: register-file clock %.1f ps, %.1f ps on the new feed" \
      [$inst getName] [$feed getName] $feed_reach [$best getName] [pin_reach $input $best] [llength $candidates] $now $best_time]
  }
}

# Next stronger cell of a buffer or inverter family of the same Vt, at
# least twice the drive where there is one, else the strongest
proc stronger_master {name} {
  if {![regexp {^(BUF|INV)x([0-9]+)(p[0-9]+)?(f?)_(ASAP7_75t_[A-Z]+)$} $name -> kind drive fraction suffix flavour]} {
    return ""
  }
  set sizes [dict create BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24} INV {1 2 3 4 5 6 8 11 13}]
  set current [expr {$drive + ($fraction eq "" ? 0.0 : 0.5)}]
  set chosen ""
  foreach size [dict get $sizes $kind] {
    set number [string trimright $size f]
    set master [[ord::get_db] findMaster "${kind}x${size}_$flavour"]
    if {$master eq "NULL" || $number <= $current} continue
    set chosen $master
    if {$number >= 2 * $current} break
  }
  return $chosen
}

# Swap the driver of each signal net with an input pin over limit ps of
# slew at the slow corner for a stronger cell of its family, up to three
# times while the pin stays over. Run 80's top left a BUFx16f 94 um from
# its BUFx3 driver at 0.332 ns, against sign-off's 0.32, and the round's
# repair_design stops at RSZ-0074 on the top before it repairs any slew.
proc upsize_slow_drivers {limit} {
  set clock_pins [flop_clock_pins]

  # Pins over the limit, by the instance that drives their net
  set slow {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit || $pin in $clock_pins} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      step [format "%s at %.1f ps: no cell of this level drives it" [get_full_name $pin] $slew]
      continue
    }
    dict lappend slow [$driver getName] $pin
  }
  set block [ord::get_db_block]
  set swapped 0
  dict for {name pins} $slow {
    set driver [$block findInst $name]
    set before [[$driver getMaster] getName]
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    for {set step 0} {$step < 3 && $worst > $limit} {incr step} {
      set master [stronger_master [[$driver getMaster] getName]]
      if {$master eq "" || ![$driver swapMaster $master]} break
      set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    }
    set after [[$driver getMaster] getName]
    if {$after ne $before} {
      incr swapped
    }
    step [format "%s (%s to %s): %d pins over %.0f ps, now at most %.1f ps" $name $before $after [llength $pins] $limit $worst]
  }
  step "$swapped of [dict size $slow] drivers of pins over [format %.0f $limit] ps of slew made stronger"
}

# Make the buffer of each leaf clock net with a flop over limit ps of slew
# at the slow corner stronger, up to a BUFx24, before
# split_slow_clock_leaves takes off the sinks that are still over. A split
# puts one more buffer in front of its flops: run 80's split made the two
# latest flops of the top, 118 ps after the earliest, against a skew bar of
# 94 ps. A stronger driver instead makes its leaf a little earlier.
proc upsize_slow_clock_leaves {limit} {
  set order [concat $::clock_buffers {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}]
  set slow {}
  foreach pin [flop_clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
      dict lappend slow [[$iterm getNet] getName] $pin
    }
  }
  set block [ord::get_db_block]
  dict for {name pins} $slow {
    set driver ""
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
    set before [[$driver getMaster] getName]
    set index [lsearch $order $before]
    if {$index < 0 || $index == [llength $order] - 1} {
      step "leaf $name: its buffer [$driver getName] is a $before, not one that a stronger clock buffer replaces"
      continue
    }
    set worst 0.0
    foreach master_name [lrange $order [expr {$index + 1}] end] {
      $driver swapMaster [[ord::get_db] findMaster $master_name]
      set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
      if {$worst <= $limit} break
    }
    step [format "leaf %s: %s %s to %s, worst flop clock slew %.1f ps" $name [$driver getName] $before \
      [[$driver getMaster] getName] $worst]
  }
}
