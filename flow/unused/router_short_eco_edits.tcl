# ECO edits that the second revision's router asked for in runs 65 and 66
#
# Not sourced by the flow or by CI: no level's layout needs them, since
# both runs left routing violations and were dropped, and the router stands
# at run 62. They ran at commit b397020 (run 66; run 65 at commit 16dbee4),
# where flow/backend/eco_edits.tcl held the two edits and
# flow/backend/eco.tcl called them in the first ECO round when the level's
# settings set eco_trim_hold_margin or eco_load_slew_limit, split each slow
# leaf clock net when they set eco_clock_leaf_limit (with
# eco_clock_leaf_pull), and repaired hold through eco_repair_hold when they
# set eco_hold_setup_margin. To run them again, check out that commit.
# They need split_location from flow/backend/eco_edits.tcl.

# Give the sinks of a signal net whose input slew exceeds the limit (ps,
# slow corner), where there are two or more, a buffer of their own near
# their centroid (see split_location), so that the net's
# driver keeps only its near sinks and one pin at the new buffer, which the
# round's slew repair can then mend as a plain long wire. In the second
# revision's router (run 62) the clock gates split from
# u_queue.g_entry[1]'s share one scan-enable net over 100 um, whose far
# enable pins read 427 ps at the slow corner, and neither the global-route
# stage's nor the ECO's repair_design took them under the limit.
proc split_slow_loads {limit {pull 0.0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set clock_pins [flop_clock_pins]
  set slow {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit || $pin in $clock_pins} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    dict lappend slow [$net getName] $iterm
  }
  set index 0
  dict for {name sinks} $slow {
    set count [llength $sinks]
    if {$count < 2} continue
    set buffer [odb::dbInst_create $block $master "load_split_buffer_$index"]
    $buffer setLocation {*}[split_location [$block findNet $name] $sinks $pull]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "load_split_net_$index"]
    [$buffer findITerm A] connect [$block findNet $name]
    [$buffer findITerm Y] connect $net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    step "split $count sinks over [format %.0f $limit] ps of slew off $name"
    incr index
  }
}

# Take one delay cell out of each path that misses setup or meets it by
# less than setup_margin (ps), where the hold slack at both corners stays
# above margin (ps) without it. Hold repair on the
# global routes adds its cells against that stage's clock arrivals, and the
# routed tree can move the capture clock so that the cells overshoot: in
# the second revision's router (run 62), 18 rb_data inputs carried two
# HB4xp67 each, missed setup by up to 21.0 ps at the slow corner and met
# hold by 64 to 68 ps at the fast one, where each cell gives about 45 ps.
proc trim_hold_cells {margin setup_margin} {
  set block [ord::get_db_block]

  # Every choice is made before any edit: timing paths found before an
  # edit no longer hold after it
  set endpoints [lmap path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
    -group_path_count 100000 -endpoint_path_count 1] {get_full_name [get_property $path endpoint]}]
  set chosen {}
  foreach name $endpoints {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_ports -quiet $name]
    }

    # Each delay cell on the endpoint's shortest path at each corner, with
    # the hold slack left there without it
    set spare {}
    foreach corner {fast slow} {
      set hold [lindex [find_timing_paths -path_delay min -scenes $corner -to $endpoint] 0]
      if {$hold eq ""} continue
      set slack [get_property $hold slack]
      set previous ""
      foreach point [get_property $hold points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [get_full_name [get_cells -of_objects $pin]]
        set inst [$block findInst $cell]
        if {$inst ne "NULL" && [[$inst getMaster] getName] in $::hold_delay_cells && \
            [get_property $pin direction] eq "output" && $previous ne ""} {
          dict lappend spare $cell [expr {$slack - ($arrival - $previous)}]
        }
        set previous $arrival
      }
    }

    # The cell that leaves the most hold slack at the worse corner
    set best ""
    set best_left $margin
    dict for {cell lefts} $spare {
      if {[llength $lefts] != 2 || [dict exists $chosen $cell]} continue
      set left [tcl::mathfunc::min {*}$lefts]
      if {$left > $best_left} {
        set best $cell
        set best_left $left
      }
    }
    if {$best ne ""} {
      dict set chosen $best [list $name $best_left]
    }
  }

  # Hand each chosen cell's loads to its input net, unless its output
  # reaches a port
  set trimmed 0
  dict for {cell entry} $chosen {
    lassign $entry name left
    set inst [$block findInst $cell]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} continue
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr trimmed
    step [format "took %s off the path to %s, %.1f ps of hold left" $cell $name $left]
  }
  step "$trimmed delay cells taken off paths that miss setup or meet it by less than $setup_margin ps"
}

# Hold repair as repair_hold does it, where a level asks that no hold cell
# leave a path less setup slack than setup_margin (ps)
proc eco_repair_hold {margin percent setup_margin} {
  if {[info exists ::hold_delay_cells]} {
    unset_dont_use [get_lib_cells [lmap cell $::hold_delay_cells {string cat */ $cell}]]
  }
  repair repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent $percent
  if {[info exists ::hold_delay_cells]} {
    set_dont_use [get_lib_cells [lmap cell $::hold_delay_cells {string cat */ $cell}]]
  }
}
