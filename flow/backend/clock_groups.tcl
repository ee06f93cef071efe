# Clock gates split as the base's

namespace eval clock_groups {

  # A base group that this placement spread out is halved until its sinks
  # span at most this width plus height (um). The base's reach 71 um, and
  # a short router leaf of 100 um read 140 ps of clock slew (run 59).
  variable max_span_um 50.0

  # register -> {gate leaf}
  proc read_file {path} {
    set groups {}
    set handle [open $path r]
    while {[gets $handle line] >= 0} {
      if {[string match "#*" $line]} continue
      if {![regexp {^(\S+) (\S+) (\S+)$} $line -> register gate leaf]} {
        error "clock groups: unreadable line in $path: $line"
      }
      dict set groups $register [list $gate $leaf]
    }
    close $handle
    if {![dict size $groups]} {
      error "clock groups: $path lists no register"
    }
    return $groups
  }

  # Split each wide gate into the base's groups, so that the base's chains,
  # ordered leaf by leaf under those gates, cross few subtrees here. A sink
  # that the base doesn't list joins the group whose centre is nearest.
  proc split_gates {groups max_sinks} {
    variable max_span_um
    set block [ord::get_db_block]
    set split 0
    set added 0
    set unlisted 0
    set halved 0
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated eq "NULL"} continue
      set sinks [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $sinks] <= $max_sinks} continue
      set name [$inst getName]
      set members {}
      set loose {}
      foreach iterm $sinks {
        set register [[$iterm getInst] getName]
        if {[dict exists $groups $register]} {
          set gate [lindex [dict get $groups $register] 0]
          if {$gate ne $name && [string first "${name}_split_" $gate] != 0} {
            error "clock groups: $register is clocked by $name here and by $gate in the base"
          }
          dict lappend members $gate $iterm
        } else {
          lappend loose $iterm
        }
      }
      foreach iterm $loose {
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 1e12
        dict for {gate list} $members {
          lassign [centre $list] cx cy
          set distance [expr {abs($cx - $x) + abs($cy - $y)}]
          if {$distance < $best_distance} {
            set best $gate
            set best_distance $distance
          }
        }
        dict lappend members $best $iterm
        incr unlisted
      }
      incr split

      # Halve the groups that this placement spread out
      set fitted {}
      dict for {gate list} $members {
        set parts [split_wide [lmap iterm $list {
          lassign [$iterm getAvgXY] found x y
          list $iterm $x $y
        }] [expr {$max_span_um * [$block getDefUnits]}]]
        set index 0
        foreach part $parts {
          set key [expr {$index ? "${gate}_$index" : $gate}]
          dict set fitted $key [lmap sink $part {lindex $sink 0}]
          incr index
        }
        incr halved [expr {[llength $parts] - 1}]
      }
      dict for {gate list} $fitted {
        lassign [centre $list] x y
        if {$gate eq $name} {
          set cell $inst
        } else {
          set cell [odb::dbInst_create $block [$inst getMaster] $gate]
          foreach pin {CLK ENA SE} {
            [$cell findITerm $pin] connect [[$inst findITerm $pin] getNet]
          }
          set net [odb::dbNet_create $block "[$gated getName][string range $gate [string length $name] end]"]
          $net setSigType CLOCK
          [$cell findITerm GCLK] connect $net
          foreach iterm $list {
            $iterm disconnect
            $iterm connect $net
          }
          incr added
        }
        $cell setLocation [expr {int($x)}] [expr {int($y)}]
        $cell setPlacementStatus PLACED
      }
    }
    step "split $split clock gates as the base does, adding $added gates ($unlisted sinks by place, $halved groups halved)"
  }

  # Halve a list of {iterm x y} across its longer side until the width
  # plus the height of each part is at most span (database units)
  proc split_wide {sinks span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span || [llength $sinks] < 2} {
      return [list $sinks]
    }
    set key [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $key $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_wide [lrange $sorted 0 [expr {$half - 1}]] $span] \
      [split_wide [lrange $sorted $half end] $span]]
  }

  proc centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  # The driver of a net (an iterm), or "" for a port
  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  # The first clock gate above a net, through buffers and inverters
  proc gate_above {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
      set iterm [driver $net]
      if {$iterm eq ""} {
        return "-"
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst getName]
      }
      set net [[$inst findITerm A] getNet]
    }
    error "clock groups: no end above [$net getName]"
  }

  # Shift paths between two leaves and between two gates, along the
  # listed chain order
  proc count_crossings {order_file} {
    set block [ord::get_db_block]
    set handle [open $order_file r]
    set previous_chain -1
    set previous_net ""
    set leaves 0
    set gates 0
    set cache {}
    while {[gets $handle line] >= 0} {
      if {[string match "#*" $line]} continue
      regexp {^(\S+) (\S+) (\S+)$} $line -> chain position register
      set net [[[$block findInst $register] findITerm CLK] getNet]
      if {![dict exists $cache $net]} {
        dict set cache $net [gate_above $net]
      }
      if {$chain == $previous_chain && $net ne $previous_net} {
        if {[dict get $cache $net] eq [dict get $cache $previous_net]} {
          incr leaves
        } else {
          incr gates
        }
      }
      set previous_chain $chain
      set previous_net $net
    }
    close $handle
    step "shift paths between two leaves of one gate: $leaves; between two gates: $gates"
  }
}
