# Timing and electrical ECO on the routed database

source flow/backend/backend.tcl
start_stage eco
source flow/backend/eco_edits.tcl
step "reading 5_route"
read_db $out_dir/5_route.odb
read_level_libraries
set_wire_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Time on the wires that the route stage extracted. Extracting here would
# drop the router's patches from the database in memory, and detailed
# routing would then rebuild the whole block.
annotate_spef $out_dir/5_route.spef
report_stage 5_eco_before

# Any repair needs detailed routing again, and a round is kept only if its
# routing leaves no more violations than the route stage did. A top routed
# with violations still gets its rounds, whose routing carries on from them.
set before [lindex [route_violations $out_dir/reports/5_route_drc.rpt] 0]
step "$before routing violations left by the route stage"

# Delay each partition's clock pin, one buffer at a time, while its
# registers come earlier than the top's own by more than half a buffer. The
# tree was balanced against the views at hand then, and a partition's final
# views can differ: run 32's router reached its registers 49 ps sooner than
# run 26's, against which the top of run 33 was balanced.
proc balance_partitions_final {} {
  source flow/sru/clock.tcl
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  lassign [arrival_spread [flop_clock_pins]] count mean
  dict for {name entry} [partition_arrivals] {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set total [lindex $entry 2]
    step [format "%s registers %+.1f ps from the top's" $name [expr {$total - $mean}]]
    for {set index 0} {$index < 6 && $mean - $total > 13.0} {incr index} {
      set buffer [odb::dbInst_create $block $master "clkbuf_${name}_final_delay_$index"]
      $buffer setLocation [expr {$x - ($index + 1) * [$master getWidth]}] [expr {$y - 2 * [$master getHeight]}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "clk_${name}_final_delay_$index"]
      $net setSigType CLOCK
      set feed [$pin getNet]
      $pin disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $pin connect $net
      set total [lindex [dict get [partition_arrivals] $name] 2]
      step [format "%s final delay %d: registers %+.1f ps from the top's" $name $index [expr {$total - $mean}]]
    }
  }
}

# Hold misses at both corners, as {corner endpoint} and slack in ps
proc hold_misses {} {
  set misses {}
  foreach corner {fast slow} {
    set paths [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < 0} {
        dict set misses [list $corner [get_full_name [get_property $path endpoint]]] $slack
      }
    }
  }
  return $misses
}

# Misses that the ECO made: new ones, and old ones that got worse
proc eco_hold_misses {before} {
  set made {}
  dict for {key slack} [hold_misses] {
    if {![dict exists $before $key] || $slack < [dict get $before $key] - 0.05} {
      dict set made $key $slack
    }
  }
  return $made
}

set misses_before [hold_misses]
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
step "[dict size $misses_before] hold misses and $violations slew and capacitance violations before the ECO"

# At the top, the wires that cross a partition on M7 stay as routed:
# incremental global routing cannot plan them (flow/sru/crossings.tcl)
set block [ord::get_db_block]
if {$level eq "sru"} {
  source flow/sru/crossings.tcl
  set kept 0
  foreach entry [crossing_nets] {
    [lindex $entry 0] setDoNotTouch 1
    incr kept
  }
  step "$kept nets across a partition kept out of the repairs"
}

# Each round repairs on extracted wires, routes the changes and extracts
# them again, until the ECO has made no hold miss and left no slew or
# capacitance violation. A net that a repair changes keeps its extracted
# wire until it is routed again, so hold repair cannot see what slew
# repair did to it. In run 26 a scan net that slew repair split still read
# 24 fF of load, against 8 fF once routed, and its endpoint went from 24.4
# to -8.7 ps of hold slack. The hold margin keeps routing from taking back
# what hold repair gained. Every round routes the whole block once more,
# about 25 minutes on the router at 8 threads.
set eco_rounds 3
set eco_hold_margin 5

# The top's rounds work on a finished die: each pass of its detailed
# routing takes 10 to 13 minutes whatever the round changed, and run 41's
# round left 7 violations after six passes. So it repairs hold only to
# 2 ps, meets setup by Vt swaps first whatever else is left, routes up to
# ten passes, and tears up the nets of any violation that routing left.
set eco_vt_first [expr {$level eq "sru"}]
set eco_route_iterations $route_iterations
if {$level eq "sru"} {
  set eco_hold_margin 2
  set eco_route_iterations [expr {max($route_iterations, 9)}]
}
set eco_hold_percent 5

# Slew and capacitance margins in percent. Here the wires are extracted,
# so the margin only covers the repair's own estimate of the wires it
# adds. Without one, repair_design left a 56 um net with 357 ps at its
# load as it was (run 26). A margin of 20% added 173 buffers, against 65
# at 10%, and detailed routing then stopped in its third pass on a pin
# without an access point (DRT-1231).
set eco_slew_margin 10
set eco_cap_margin 10

# Setup repair in a round only resizes cells and swaps their Vt, which keeps
# every net's pins: buffering needs the incremental global route, on which
# repair stopped (RSZ-0074) and whose guides then broke detailed routing.
# Its margin in ps covers the routing of the round's changes. The routed
# router of run 38 missed setup by 0.7 ps on two clock-gate enables, which
# no stage after the global route repairs.
set eco_setup_margin 5
proc eco_setup_repair {margin} {
  set flops [get_lib_cells [lmap cell $::setup_sized_flops {string cat */ $cell}]]
  unset_dont_use $flops
  repair repair_timing -setup -setup_margin $margin -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp -repair_tns 100
  set_dont_use $flops
}

# Worst setup slack in ps over both corners
proc eco_setup_slack {} {
  return [expr {min([lindex [corner_slack slow max] 2], [lindex [corner_slack fast max] 2])}]
}
# Route the round, as {stopped count kinds torn}: the router's error if it
# stopped, its violations and their kinds, and the nets torn up on the way.
# Detailed routing can stop on a pin that has no access point among the
# routed wires around it, on a net that the round did not touch (DRT-1231
# in run 28's ECO, at a scan enable pin). The wires of each such pin's net
# are torn up too and the routing is run again, a few times at most.
proc eco_route {round block {tag ""}} {
  global out_dir eco_route_iterations
  set drc $out_dir/reports/5_eco_drc_$round.rpt
  set attempt 0
  set stopped ""
  set torn 0
  while {1} {
    set route_log $out_dir/reports/5_eco_route_${round}${tag}_$attempt.log
    if {![catch {tee -file $route_log [list detailed_route -output_drc $drc -verbose 1 -droute_end_iter $eco_route_iterations]} message]} {
      set stopped ""
      break
    }
    set stopped $message
    set handle [open $route_log]
    set pins {}
    foreach {match pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $handle]] {
      lappend pins $pin
    }
    close $handle
    set nets {}
    foreach pin [lsort -unique $pins] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
        lappend nets [$net getName]
      }
    }
    step "eco round $round: detailed routing stopped: $message; tore up [llength $nets] nets at pins without access: [join [lrange $nets 0 9] {, }]"
    incr attempt
    if {![llength $nets] || $attempt > 3} break
    incr torn [llength $nets]
  }
  if {$stopped ne ""} {
    return [list $stopped 0 "" $torn]
  }
  lassign [route_violations $drc] count kinds
  return [list "" $count $kinds $torn]
}

# Setup misses that routing left are met first by swapping cells to a
# faster Vt alone. A swap keeps the cell's footprint and pins, so the routed
# wires stand and nothing is routed again. Run 41's top missed setup by
# 12.4 ps once routed; its first round's resizes (8 up-sizes, 40 swaps) and
# the hold buffers of the round's 5 ps margin took 2,190 nets to route
# again, whose last pass left 7 violations, so the round was dropped. On
# the same wires, swaps alone (78 cells) met setup with 5.4 ps to spare and
# moved no hold slack. The round runs only where setup is all that is
# left: where a hold miss or a slew or capacitance violation needs routing
# anyway, the routed rounds repair setup along with it, as before. It is
# kept only if it makes no hold miss and gains setup slack.
set eco_vt_margin 10
proc eco_vt_repair {margin} {
  set flops [get_lib_cells [lmap cell $::setup_sized_flops {string cat */ $cell}]]
  unset_dont_use $flops
  repair repair_timing -setup -setup_margin $margin -sequence vt_swap -skip_pin_swap \
    -skip_size_down -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -repair_tns 100
  set_dont_use $flops
}
set vt_swaps {}
set vt_round_kept 0
set incremental_open 0
set setup_left [expr {[eco_setup_slack] < 0.0}]
if {$setup_left && ($eco_vt_first || (![dict size $misses_before] && !$violations))} {
  # The resizer's callbacks need the global router's state (without it a
  # swap stopped the session in GlobalRouter::addDirtyNet)
  global_route -start_incremental
  set masters [cell_masters]
  set slack_before [eco_setup_slack]
  step [format "eco Vt round: setup %.1f ps before" $slack_before]
  eco_vt_repair $eco_vt_margin
  set db [ord::get_db]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [[$inst getMaster] getName]
    if {[dict get $masters $name] ne $now} {
      lappend vt_swaps [list $name [dict get $masters $name] $now]
    }
  }
  set made [eco_hold_misses $misses_before]
  set slack_after [eco_setup_slack]
  set footprints 1
  foreach swap $vt_swaps {
    lassign $swap name old new
    if {[[$db findMaster $old] getWidth] != [[$db findMaster $new] getWidth]} {
      set footprints 0
    }
  }
  step [format "eco Vt round: %d cells swapped, setup %.1f ps after, %d hold misses made" \
    [llength $vt_swaps] $slack_after [dict size $made]]
  if {![llength $vt_swaps] || [dict size $made] || !$footprints || $slack_after <= $slack_before} {
    foreach swap $vt_swaps {
      lassign $swap name old new
      [$block findInst $name] swapMaster [$db findMaster $old]
    }
    set vt_swaps {}
    set made {}
    step "eco Vt round: undone"
  } else {
    set vt_round_kept 1
    set setup_left [expr {$slack_after < 0.0}]
    set handle [open $out_dir/5_eco_vt_swaps.txt w]
    foreach swap $vt_swaps {
      puts $handle $swap
    }
    close $handle
    report_stage 5_eco_0
  }

  # Leave the incremental route open for the first round: ended and
  # started again here, it lost a net's route, and the round's slew repair
  # stopped on it (RSZ-0074 in run 45)
  set incremental_open 1
}

# With the Vt round kept and setup met, nothing may be left for a routed round
if {$vt_round_kept && !$setup_left && ![dict size $misses_before] && !$violations && !$before} {
  set eco_rounds 0
  step "eco: the Vt round left nothing to repair, so no round is routed"
}

set kept_round 0
set rerouted 0
set dropped 0
set made {}
set slew_left 0
set cap_left 0
set torn_total 0
set open_total 0
set setup_left [expr {[eco_setup_slack] < 0.0}]
set best_round 0
set best_score 0
set best_figures {}
for {set round 1} {$round <= $eco_rounds} {incr round} {

  # Snapshot every net's pins and every instance's place, so that only the
  # wires that this round's repairs touch are torn up
  set net_pins {}
  foreach net [$block getNets] {
    dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  set masters [cell_masters]

  # Repair slew and capacitance in the first round and wherever they are
  # left, then hold. Setup repair is left to the earlier stages: here it
  # stopped on the incremental global route (RSZ-0074), whose guides then
  # broke detailed routing.
  step "eco round $round: repairing"
  if {!$incremental_open} {
    global_route -start_incremental
  }
  set incremental_open 0
  if {$round == 1 && $level eq "sru"} {
    balance_partitions_final
    rehang_far_macro_clocks 30.0
    upsize_slow_clock_leaves 60.0
    split_slow_clock_leaves 60.0
    upsize_slow_drivers 260.0
  }

  if {$round == 1 || $slew_left || $cap_left} {
    repair repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  }
  if {$setup_left} {
    eco_setup_repair $eco_setup_margin
  }
  repair_hold $eco_hold_margin $eco_hold_percent

  # Legalize only the new and resized cells. Moving any other cell would put
  # its pins under wires that are not torn up.
  legalize_new_cells $masters
  check_placement -verbose

  # Tear up the wires of every net whose pins changed or moved
  set torn 0
  foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne [$inst getLocation]} {
          set changed 1
          break
        }
      }
    }
    if {$changed && [$net getWire] ne "NULL" && ![$net isSpecial]} {
      odb::dbWire_destroy [$net getWire]
      incr torn
    }
  }
  step "tore up the wires of $torn nets"

  # Tear up the signal nets of the violations that routing left
  if {$round == 1 && $before} {
    set handle [open $out_dir/reports/5_route_drc.rpt]
    set violated {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
      lappend violated $name
    }
    close $handle
    set count 0
    foreach name [lsort -unique $violated] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr count
    }
    incr torn $count
    step "tore up the wires of $count nets in the violations left by routing"
  }

  # Tear up too the nets that run over a new, resized or moved cell on M1
  # to M3. The router keeps every wire that it did not tear up, so a cell
  # set under such a wire leaves a violation that no pass can mend (run 28's
  # ECO stayed at 1,423 from its fourth pass to its ninth).
  set boxes {}
  set grow [expr {round(0.3 * [$block getDefUnits])}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] && [dict get $places $name] eq [$inst getLocation]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  set neighbours 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set over 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {M1 M2 M3}} continue
      set guide_box [$guide getBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$guide_box xMax] > $x0 && [$guide_box xMin] < $x1 && [$guide_box yMax] > $y0 && [$guide_box yMin] < $y1} {
          set over 1
          break
        }
      }
      if {$over} break
    }
    if {$over} {
      odb::dbWire_destroy [$net getWire]
      incr neighbours
    }
  }
  incr torn $neighbours
  step "tore up the wires of $neighbours more nets over [llength $boxes] new, resized or moved cells"
  global_route -end_incremental -allow_congestion
  global_connect
  gate_supplies

  # Count the cells added or resized, and the signal nets left without
  # wires: the torn ones, those of new cells, and any that the incremental
  # global route cleared
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr changed
    }
  }
  set open 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr open
    }
  }
  step "eco round $round: $changed cells added or resized, $open signal nets without wires"
  if {!$changed && !$open} {
    break
  }

  # Route, and drop the round if the router stops or leaves more
  # violations than the route stage did
  lassign [eco_route $round $block] stopped count kinds retorn
  incr torn $retorn

  # Routed around the block's other wires, run 34's round left 3,636
  # violations on the router (14 cells changed, 531 nets torn up). Where the
  # level allows it, every signal wire is then torn up and the block routed
  # again on its guides, as the route stage did, once in the stage.
  if {($stopped ne "" || $count > $before) && !$rerouted && [setting ECO_FULL_REROUTE [expr {$level ne "sru"}]]} {
    set rerouted 1
    if {$stopped ne ""} {
      step "eco round $round: detailed routing stopped: $stopped"
    } else {
      step "eco round $round: detailed routing left $count violations, against $before before"
    }
    set all 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr all
    }
    step "eco round $round: tore up the wires of all $all routed nets; routing the block again on its guides"
    lassign [eco_route $round $block full] stopped count kinds retorn
    incr torn $all
  }
  if {$stopped ne ""} {
    step "eco round $round: detailed routing stopped: $stopped; the round is dropped"
    set dropped $round
    set drop_reason "detailed routing stopped: $stopped"
    break
  }
  step "eco round $round: $count routing violations: $kinds"
  if {$count > $before} {
    step "eco round $round: detailed routing left $count violations, against $before before; the round is dropped"
    set dropped $round
    set drop_reason "its routing left $count violations, against $before before"
    break
  }
  incr torn_total $torn
  incr open_total $open

  # Extract the round's database in a session of its own, which leaves the
  # router's patches in this one, and time on the SPEF here
  save_stage 5_eco_$round
  set ::env(EXTRACT_NAME) 5_eco_$round
  flush stdout
  exec [setting OPENROAD openroad] -no_init -no_splash -threads [setting FLOW_THREADS 4] -exit \
    flow/backend/extract.tcl >@ stdout 2>@ stderr
  annotate_spef $out_dir/5_eco_$round.spef
  set kept_round $round
  report_stage 5_eco_$round

  # Check what the round left, and keep the best round so far: fewest hold
  # misses made, then fewest slew and capacitance violations, then the
  # least setup miss. Another round runs while something is left and the
  # round did better than the best before it. Run 38's router round left 12
  # slew violations on scan-enable pins of nets that it had routed again,
  # against 6 before it, and the rule of fewer violations each round
  # stopped the ECO there.
  set made [eco_hold_misses $misses_before]
  set slew_left [sta::max_slew_violation_count]
  set cap_left [sta::max_capacitance_violation_count]
  set setup_slack [eco_setup_slack]
  set setup_left [expr {$setup_slack < 0.0}]
  step [format "eco round %d: %d hold misses made by the ECO, %d slew and %d capacitance violations, setup %.1f ps" \
    $round [dict size $made] $slew_left $cap_left $setup_slack]
  set left [expr {$slew_left + $cap_left}]
  set score [expr {[dict size $made] * 1e6 + $left * 1e3 + max(0.0, -$setup_slack)}]
  set improved [expr {!$best_round || $score < $best_score}]
  if {$improved} {
    set best_round $round
    set best_score $score
    set best_figures [list $made $slew_left $cap_left]
  }
  if {![dict size $made] && !$left && !$setup_left} {
    break
  }
  if {!$improved} {
    break
  }
  set violations $left
}
if {$best_round} {
  if {$best_round != $kept_round} {
    step "eco: round $best_round did best, and is kept in place of round $kept_round"
  }
  set kept_round $best_round
  lassign $best_figures made slew_left cap_left
  foreach kind {summary timing} {
    file copy -force $out_dir/reports/5_eco_${kept_round}_$kind.rpt $out_dir/reports/5_eco_$kind.rpt
  }
}

# Keep the last round that was routed and extracted. Without one, keep the
# routed database itself, whose patches the session's own database may
# have lost.
if {$kept_round} {
  file rename -force $out_dir/5_eco_$kept_round.odb $out_dir/5_eco.odb
  file rename -force $out_dir/5_eco_$kept_round.spef $out_dir/5_eco.spef
  file copy -force $out_dir/reports/5_eco_drc_$kept_round.rpt $out_dir/reports/5_eco_drc.rpt
  step "kept round $kept_round as 5_eco.odb"
} elseif {$vt_round_kept} {
  # Only the Vt round is kept: its swaps go onto the routed database
  flush stdout
  set ::env(SWAP_FROM) $out_dir/5_route.odb
  set ::env(SWAP_TO) $out_dir/5_eco.odb
  set ::env(SWAP_LIST) $out_dir/5_eco_vt_swaps.txt
  exec [setting OPENROAD openroad] -no_init -no_splash -exit flow/backend/swap_masters.tcl >@ stdout 2>@ stderr
  file copy -force $out_dir/reports/5_route_drc.rpt $out_dir/reports/5_eco_drc.rpt
  foreach kind {summary timing} {
    file copy -force $out_dir/reports/5_eco_0_$kind.rpt $out_dir/reports/5_eco_$kind.rpt
  }
  step "wrote 5_eco.odb: 5_route.odb with the Vt round's [llength $vt_swaps] swaps"
} else {
  file copy -force $out_dir/5_route.odb $out_dir/5_eco.odb
  file mtime $out_dir/5_eco.odb [clock seconds]
  file copy -force $out_dir/reports/5_route_drc.rpt $out_dir/reports/5_eco_drc.rpt
  step "copied 5_route.odb to 5_eco.odb"
}
if {$dropped && [file exists $out_dir/reports/5_eco_drc_$dropped.rpt]} {
  file rename -force $out_dir/reports/5_eco_drc_$dropped.rpt $out_dir/reports/5_eco_drc_dropped.rpt
}
foreach file [glob -nocomplain $out_dir/5_eco_*.odb $out_dir/5_eco_*.spef $out_dir/reports/5_eco_drc_*.rpt $out_dir/reports/5_eco_route_*.log] {
  if {[file tail $file] ne "5_eco_drc_dropped.rpt"} {
    file delete $file
  }
}

# The figures of an ECO that changed nothing, or whose first routing was
# dropped, are those of the routed database
if {!$kept_round && !$vt_round_kept} {
  file copy -force $out_dir/reports/5_route_summary.rpt $out_dir/reports/5_eco_summary.rpt
}
lassign [route_violations $out_dir/reports/5_eco_drc.rpt] count kinds
set handle [open $out_dir/reports/5_eco_summary.rpt a]
puts $handle "routing violations $count: $kinds"
puts $handle "ECO rounds routed $kept_round, nets torn up $torn_total, nets routed $open_total, Vt swaps kept [llength $vt_swaps]"
if {$dropped == 1} {
  puts $handle "ECO dropped, so the routed database was kept: $drop_reason"
} elseif {$dropped} {
  puts $handle "ECO round $dropped dropped, so round $kept_round was kept: $drop_reason"
}
if {$kept_round} {
  if {[dict size $made]} {
    set list [lmap {key slack} $made {format "%s %s %.1f ps" {*}$key $slack}]
    puts $handle "hold misses made by the ECO and left: [dict size $made]: [join [lrange $list 0 9] {, }]"
    step "eco: [dict size $made] hold misses made by the ECO are left: [join [lrange $list 0 9] {, }]"
  }
  if {$slew_left || $cap_left} {
    puts $handle "slew violations left $slew_left, capacitance violations left $cap_left"
    step "eco: $slew_left slew and $cap_left capacitance violations are left"
  }
}
close $handle
