# Back-end stage procedures

source flow/lib/flow.tcl

# Clock tree cells, all LVT
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set macro_clock_buffer BUFx4_ASAP7_75t_L

# Register-file clock pins run ahead of the flops by this much (ps)
set macro_clock_advance 60

# Repair margins in ps. The hold margin covers the few picoseconds by
# which a partition's hold reads worse in flat timing than alone.
# The router's routed wires read slower than its global-route estimate: its
# worst path went from -21.6 ps after the global-route repair to -40.1 ps
# once routed and extracted (run 28), so its repairs aim 15 ps higher.
set setup_margin [dict get {sru_slice 0 sru_router 15 sru 0} $::env(LEVEL)]
set hold_margin 10

# Slew and capacitance repairs aim this many percent under the limits,
# because every later stage reads the same wires slower. On the routed
# router, pins above 250 ps read a median 16% and at the 90th percentile
# 30% slower when extracted than on the global-route estimate, and 125 pins
# within the limit at global route went over it (run 26).
set slew_margin 20
set cap_margin 20

# Sinks and width in microns of the cluster under one leaf buffer. Left
# unset, the tree builder bounds a cluster only by an estimate of its load,
# which scales the sink region to a square first and so undercounts wire
# along the long side of a flat block. One router leaf took in a flop 66 um
# from the rest of its cluster, and that flop saw 84 ps of clock slew at
# typical (run 26). A width alone turns the estimate off and lets leaves
# grow to 30 sinks, so the size is set too. The width is scaled the same
# way, so it holds only along the short side of each clock's region. At
# 14 um no register leaf of the router reaches past 36 um from its buffer,
# and the four flops that no cluster takes hang on branch nets, 38 to 48 ps
# ahead of the mean. At 20 um a leaf reached 70 um.
set clock_cluster_size 12
set clock_cluster_diameter 14


# Hold repair may add buffers up to this share of the cells, since every
# scan shift path and port input needs some
set hold_buffer_percent 50

# Share of the failing endpoints that setup repair works on. The router
# repaired only its worst endpoint while its clock-gate enables failed at
# thousands, and a crossbar path 20.4 ps clear at global route then missed
# by 37.1 ps once routed (run 32). With the gates split, every level takes
# all of them.
set repair_tns_percent 100

# Last detailed-route iteration (counted from 0), which ROUTE_ITERATIONS
# overrides. Its first pass takes about 20 minutes on the slice. The router
# and the top are not yet routable in a few passes: the router's violations
# fell from 38,184 to 675 in 9 passes (2 h 12 min at 8 threads) and only to
# 192 in the next 11 (2 h 10 min); the top's fell to 717 in 5 passes (3 h
# 19 min at 6 threads). Until their floorplans and trees are reworked for
# routing, the router stops after 9 passes and the top after 6, and
# sign-off counts the violations left.
set route_iterations [setting ROUTE_ITERATIONS [dict get {sru_slice 64 sru_router 8 sru 5} $::env(LEVEL)]]

# Fillers only, since decap cells placed after routing can break spacing
# to wires. Gaps between SLVT cells take SLVT fillers.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Read a stage's database with both corners, the wire estimates and the
# constraints. Once the tree is built the port budgets follow it, so the
# constraints are read after the parasitics they measure the tree with.
proc open_stage_corners {previous parasitics} {
  global out_dir
  step "reading $previous"
  read_db $out_dir/$previous.odb
  read_level_libraries
  set_wire_estimates
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_clock_layer-$::max_routing_layer
  set ::clock_tree_built 1
  estimate_parasitics $parasitics
  read_constraints
}

# Kit and register-file views at both corners, and at the top the
# partitions' views, each corner's own
proc read_level_libraries {} {
  read_corner_libraries {slow fast}
  if {[info exists ::partition_masters]} {
    foreach corner {slow fast} {
      foreach master $::partition_masters {
        read_liberty -corner $corner [partition_view $master $corner]
      }
    }
  }
}

# Partitions are clock sinks of their own, balanced by their insertion delay
proc is_partition {master} {
  return [expr {[info exists ::partition_masters] && [$master getName] in $::partition_masters}]
}

# Register-file clock pins, taken off their nets as {instance pin net}
proc disconnect_macro_clocks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [is_partition [$inst getMaster]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} continue
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  step "took [llength $pins] register-file clock pins off the tree"
  return $pins
}

# Clock arrival in ps at a pin, late at the slow corner
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Register clock pins other than those of macros and clock gates
proc flop_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cell_of_pin $pin]
    if {[string match ICG* $cell] || [string match fakeregfile* $cell]} continue
    if {[info exists ::partition_masters] && $cell in $::partition_masters} continue
    lappend pins $pin
  }
  return $pins
}

proc get_cell_of_pin {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# Mean, least and greatest clock arrival over a list of pins
proc arrival_spread {pins} {
  set sum 0.0
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set time [clock_arrival $pin]
    set sum [expr {$sum + $time}]
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
  }
  set count [llength $pins]
  if {!$count} {
    return {0 0 0 0}
  }
  return [list $count [expr {$sum / $count}] $low $high]
}

# Give each register file a clock buffer of its own beside its pins, and
# feed it from the tree net that brings the pins closest to the flops' mean
# arrival less the advance. The tree builder would otherwise put the macros
# on a tree of their own, far from the flops' arrival.
proc hang_macro_clocks {pins advance} {
  if {![llength $pins]} return
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::macro_clock_buffer]
  estimate_parasitics -placement
  lassign [arrival_spread [flop_clock_pins]] count mean
  set target [expr {$mean - $advance}]

  # Candidate feeds: the clock port's net and every tree buffer's output
  set feeds [list [[[$block findBTerm clk] getNet] getName]]
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      lappend feeds [[[$inst findITerm Y] getNet] getName]
    }
  }

  # Group the pins by register file
  set groups {}
  foreach entry $pins {
    lassign $entry name pin_name
    dict lappend groups $name $pin_name
  }

  # Put a buffer beside each register file's clock pins, fed first from the port
  set port_net [$block findNet [lindex $feeds 0]]
  set index 0
  set macro_pins {}
  set hung {}
  dict for {name pin_names} $groups {
    set inst [$block findInst $name]
    lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found x y
    set buffer [odb::dbInst_create $block $master "clkbuf_regfile_$index"]
    $buffer setLocation [expr {$x - [$master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clk_regfile_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $port_net
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $net
    }
    foreach pin_name $pin_names {
      lappend macro_pins [get_pins "$name/$pin_name"]
    }
    set pin [lindex $macro_pins end]
    lappend hung $name $buffer $pin
    incr index
  }
  estimate_parasitics -placement

  # The feed's arrival plus the buffer stage as measured from the port
  set feed_times {}
  foreach feed $feeds {
    set driver [lindex [get_pins -quiet -of_objects [get_nets $feed] -filter "direction == output"] 0]
    lappend feed_times $feed [expr {$driver eq "" ? 0.0 : [clock_arrival $driver]}]
  }
  set port_time [dict get $feed_times [lindex $feeds 0]]
  foreach {name buffer pin} $hung {
    set stage [expr {[clock_arrival $pin] - $port_time}]
    set best ""
    set best_error 1e9
    dict for {feed time} $feed_times {
      set error [expr {abs($time + $stage - $target)}]
      if {$error < $best_error} {
        set best $feed
        set best_error $error
      }
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [$block findNet $best]
    puts [format "hang %s on %s through %s, stage %.1f ps" $name $best [$buffer getName] $stage]
  }

  # Legalize the new buffers and measure
  detailed_placement
  estimate_parasitics -placement
  lassign [arrival_spread [flop_clock_pins]] count mean
  lassign [arrival_spread $macro_pins] macro_count macro_mean macro_low macro_high
  step [format "register-file clocks %.1f to %.1f ps, %.1f ps ahead of the flops' mean %.1f ps" \
    $macro_low $macro_high [expr {$mean - $macro_mean}] $mean]
}

# Worst slack and total negative slack in ps at one corner
proc corner_slack {corner side} {
  set scene [sta::find_scene $corner]
  set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
  set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
  return [list [expr {min($worst, 0.0)}] $total $worst]
}

# Greatest slew in ps over a list of pins, and the pin
proc worst_slew {pins} {
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

# Cells other than taps and fillers, and how many of them are SLVT
proc cell_mix {} {
  set total 0
  set slvt 0
  set hold 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [physical_only $master] || [string match FILLER* [$master getName]]} continue
    incr total
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold
    }
  }
  return [list $total $slvt $hold]
}

# Figures of a stage, one line each, and the paths behind them
proc report_stage {name} {
  global out_dir
  set summary $out_dir/reports/${name}_summary.rpt
  set report $out_dir/reports/${name}_timing.rpt
  step "writing $summary"

  lassign [corner_slack slow max] setup_wns setup_tns setup_worst
  lassign [corner_slack fast min] hold_wns hold_tns hold_worst
  lassign [corner_slack slow min] slow_hold_wns
  set clock_pins [flop_clock_pins]
  lassign [arrival_spread $clock_pins] flops mean low high
  lassign [worst_slew $clock_pins] clock_slew clock_slew_pin
  lassign [cell_mix] cells slvt hold_buffers
  lassign [utilization] cell_area macro_area core_area ratio
  set lines [list \
    "level $::level, variant $::variant, stage $name" \
    [format "run time %.0f s" [expr {([clock milliseconds] - $::stage_start) / 1000.0}]] \
    [format "setup WNS %.1f ps, TNS %.1f ps, worst slack %.1f ps (slow)" $setup_wns $setup_tns $setup_worst] \
    [format "hold WNS %.1f ps, TNS %.1f ps, worst slack %.1f ps (fast); hold WNS %.1f ps (slow)" $hold_wns $hold_tns $hold_worst $slow_hold_wns] \
    [format "clock insertion at the flops %.1f ps mean, %.1f to %.1f ps (slow, late), spread %.1f ps over %d flops" $mean $low $high [expr {$high - $low}] $flops] \
    [format "clock slew at the flops at most %.1f ps, at %s (slow)" $clock_slew $clock_slew_pin] \
    [format "cells %d, SLVT %d (%.1f%%), hold buffers %d" $cells $slvt [expr {$cells ? 100.0 * $slvt / $cells : 0}] $hold_buffers] \
    [format "utilization %.1f%% (cells %.1f um2, macros %.1f um2)" [expr {100.0 * $ratio}] $cell_area $macro_area]]
  lappend lines {*}$::repair_notes
  set handle [open $summary w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]

  # Skew, worst paths of both kinds and the electrical checks
  tee -file $summary -append {report_clock_skew -setup -digits 1}
  tee -file $summary -append {report_clock_skew -hold -digits 1}
  tee -file $report -quiet {report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
  tee -file $report -append -quiet {report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
  tee -file $summary -append {report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20 -digits 1}

  # Register-file inputs need 50 ps of hold at the fast corner
  set macros [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]
  if {[llength $macros]} {
    set inputs [get_pins -of_objects $macros -filter "direction == input"]
    report_checks -path_delay min -scenes fast -to $inputs -group_path_count 5 -format end -digits 1 >> $summary
  }
}

# Extract the routed wires, annotate both corners and measure the tree and
# the ports on them. This comes after the database is written, because the
# extraction drops the router's patches.
proc annotate_extracted {name} {
  global out_dir
  set spef $out_dir/$name.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  step "extracted $spef"
  annotate_spef $spef
}

# Time both corners on one SPEF, with the port budgets measured on it
proc annotate_spef {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints
}

# Violations left in a detailed router's report
proc route_violations {file} {
  if {![file exists $file]} {
    error "flow: no router report $file"
  }
  set handle [open $file]
  set count 0
  set kinds {}
  while {[gets $handle line] >= 0} {
    if {[regexp {violation type: (.*)$} $line -> kind]} {
      incr count
      dict incr kinds [string trim $kind]
    }
  }
  close $handle
  return [list $count $kinds]
}

# Run a repair, keeping going when it gives up so that the later stages
# still show what is left. Whatever stopped it goes into the stage's figures.
set repair_notes {}
proc repair {args} {
  if {[catch {{*}$args} message]} {
    lappend ::repair_notes "[lindex $args 0] [lrange $args 1 2] stopped: $message"
    step "[lindex $args 0] stopped: $message"
  }
}

# Hold repair. A level that lists hold_delay_cells lets the repair use
# those delay buffers, which the platform's *xp* pattern bars elsewhere;
# they give more delay per cell than BUFx2, so fewer cells and nets.
proc repair_hold {margin percent} {
  if {[info exists ::hold_delay_cells]} {
    unset_dont_use [get_lib_cells [lmap cell $::hold_delay_cells {string cat */ $cell}]]
  }
  repair repair_timing -hold -hold_margin $margin -max_buffer_percent $percent
  if {[info exists ::hold_delay_cells]} {
    set_dont_use [get_lib_cells [lmap cell $::hold_delay_cells {string cat */ $cell}]]
  }
}

# Setup repair. Scan flops are barred with the platform's SDF* pattern, so
# repair could not size them, and the router's output selects (SDFHx1, 37
# loads behind one buffer) set its worst path at global route (run 32). The
# larger scan flops of the first Vt are free while setup is repaired.
set setup_sized_flops {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}
proc repair_setup {margin tns_percent} {
  set flops [get_lib_cells [lmap cell $::setup_sized_flops {string cat */ $cell}]]
  unset_dont_use $flops
  repair repair_timing -setup -setup_margin $margin -skip_last_gasp -repair_tns $tns_percent
  set_dont_use $flops
}

# Every instance's cell, to tell later which ones a repair added or resized
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalize only the cells added or resized since cell_masters was taken,
# with every other placed cell held where it is
proc legalize_new_cells {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Overflow of the last congestion table in a global router's log, as
# greatest horizontal, greatest vertical and total
proc route_overflow {file} {
  set handle [open $file]
  set overflow ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
      set overflow [list $horizontal $vertical $total]
    }
  }
  close $handle
  if {$overflow eq ""} {
    error "flow: no congestion table in $file"
  }
  return $overflow
}

# Split each clock gate that drives more than max_sinks registers into
# gates of at most max_sinks each, over groups of nearby registers, each
# gate placed at its group's centre. The tree builder hangs a whole subtree
# under a gate and then balances the gates' pins, so a gate over a wide
# group is clocked early by that subtree's depth, and its enable has that
# much less of the cycle. In run 28 the router's result gate (534 registers
# over 103 um) was clocked 178 ps into the tree against 342 ps at its
# registers, and its enable from res_valid missed setup by 40.1 ps; the
# output word gates (566 over 175 um) came at 146 ps and missed by 34.1 ps.
# Each new gate shares the first one's clock, enable and test enable, so
# the function is unchanged (sign-off's logic check takes cloned gates).
proc split_clock_gates {max_sinks} {
  set block [ord::get_db_block]
  set added 0
  set split 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    set gated [$output getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] <= $max_sinks} continue
    set groups [split_sink_group $sinks $max_sinks]
    incr split
    set index 0
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set x [expr {int($sum_x / [llength $group])}]
      set y [expr {int($sum_y / [llength $group])}]
      if {$index == 0} {
        set gate $inst
        set net $gated
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split_$index"]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_split_$index"]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr added
      }
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr index
    }
  }
  step "split $split clock gates over more than $max_sinks registers, adding $added gates"
}

# Halve a list of {iterm x y} across its longer side until each part has
# at most max_sinks
proc split_sink_group {sinks max_sinks} {
  if {[llength $sinks] <= $max_sinks} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set key [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $key $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sink_group [lrange $sorted 0 [expr {$half - 1}]] $max_sinks] \
    [split_sink_group [lrange $sorted $half end] $max_sinks]]
}

# Move the buffer that the tree builder puts at the root of each gate's
# subtree up in front of the gate, so that the gate drives the next level
# and is clocked one buffer later. The clock reaches the registers as
# before, and the gate's enable gains that buffer's delay. An ICGx1 in the
# root's place made its registers 25 ps later and the spread 61.5 ps
# against 36.8 ps (run 32's third tree), so the gate takes the root's drive.
proc raise_gate_root_buffers {} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
  set raised 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    if {![string match BUF* [[$root getMaster] getName]]} continue
    set below [[$root findITerm Y] getNet]
    set above [[$gate findITerm CLK] getNet]
    if {$below eq "NULL" || $above eq "NULL"} continue
    foreach iterm [list [$gate findITerm CLK] [$gate findITerm GCLK] [$root findITerm A] [$root findITerm Y]] {
      $iterm disconnect
    }
    [$root findITerm A] connect $above
    [$root findITerm Y] connect $gated
    [$gate findITerm CLK] connect $gated
    [$gate findITerm GCLK] connect $below
    $gate swapMaster $strong
    lassign [$gate getLocation] x y
    $root setLocation [expr {$x - [[$root getMaster] getWidth]}] $y
    incr raised
  }
  step "moved the root buffers of $raised gate subtrees in front of their gates"
}
