# Scan chain reordering by clock leaf

namespace eval restitch {

  # Scan flop whose SI is on a net, or behind buffers that repair put on
  # it, if any
  proc next_flop {net {depth 0}} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
    }
    if {$depth < 10} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          set flop [next_flop [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
          if {$flop ne ""} {
            return $flop
          }
        }
      }
    }
    return ""
  }

  # Whether a net reaches another through buffers alone
  proc reaches {net target {depth 0}} {
    if {$net eq $target} {
      return 1
    }
    if {$depth > 20} {
      return 0
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        if {[reaches [[$inst findITerm Y] getNet] $target [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
    return 0
  }

  # Follow one chain from its scan_in to the pin that its last flop drives
  proc trace {block index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$net eq "NULL"} {
      return {}
    }

    # The new first flop takes the net that feeds the old one's SI
    set first [next_flop $net]
    if {$first eq ""} {
      error "restitch: scan_in\[$index\] reaches no scan flop"
    }
    set head [[$first findITerm SI] getNet]
    set flops {}
    set flop $first
    while {$flop ne ""} {
      if {[llength $flops] > 5000} {
        error "restitch: chain $index does not end"
      }
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
      set flop [next_flop $net]
    }

    # The outlet is the pin that starts the string of buffers serving
    # scan_out alone. Repair may have shared the buffers nearer the last
    # flop with its functional loads, and those must keep their signal.
    set port [$block findBTerm "scan_out\[$index\]"]
    set outlet $port
    set outlet_net [$port getNet]
    for {set steps 0} {$steps < 20} {incr steps} {
      set driver ""
      foreach iterm [$outlet_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne "" && [string match SDFH* [[$driver getMaster] getName]]} {
        break
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "restitch: scan_out\[$index\] is not driven through buffers"
      }
      set outlet [$driver findITerm A]
      set outlet_net [$outlet getNet]
      if {[llength [$outlet_net getITerms]] != 2 || [llength [$outlet_net getBTerms]] != 0} {
        break
      }
    }
    if {![reaches $net $outlet_net]} {
      error "restitch: chain $index does not reach scan_out\[$index\]"
    }
    return [list $head $flops $outlet]
  }

  # Keep each chain's flops, but visit them one clock leaf at a time, so
  # that shift paths cross from one leaf net to another only a few times
  # and need few hold buffers. Leaves come in the order of their mean
  # position along the placed chain, and flops keep their placed order
  # within a leaf, so the wire stays short.
  proc by_leaf {folder} {
    set block [ord::get_db_block]
    set chains {}
    foreach index [dict keys [chain_clocks]] {
      dict set chains $index [trace $block $index]
    }
    set before 0
    set after 0
    set orders {}
    foreach index [lsort -integer [dict keys $chains]] {
      lassign [dict get $chains $index] head flops outlet

      # Group the flops by leaf and rank the leaves
      set leaves {}
      set position 0
      foreach flop $flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $position $flop]
        incr position
      }
      set ranked {}
      dict for {leaf members} $leaves {
        set sum 0
        foreach member $members {
          incr sum [lindex $member 0]
        }
        lappend ranked [list [expr {double($sum) / [llength $members]}] $leaf]
      }
      set order {}
      foreach entry [lsort -real -index 0 $ranked] {
        foreach member [dict get $leaves [lindex $entry 1]] {
          lappend order [lindex $member 1]
        }
      }
      set order [end_near_outlet $order $outlet]
      incr before [crossings $flops]
      incr after [crossings $order]

      # Rewire SI along the new order and move the outlet to the new last flop
      foreach flop $order {
        [$flop findITerm SI] disconnect
      }
      set net $head
      foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
      }
      $outlet disconnect
      $outlet connect $net
      dict set orders $index $order
    }
    puts "restitch: [dict size $chains] chains, leaf crossings $before before and $after after"
    write_reports $folder $orders
  }

  # End the chain at the flop nearest its outlet, so that the last flop's
  # wire to scan_out stays short: that flop's leaf goes last, and the flop
  # last within it. Ranked by mean position alone, a leaf that spans the
  # block could end the chain far from its pin (the router's scan_out[0]
  # missed setup by 127 ps in functional mode on such a wire, run 23).
  proc end_near_outlet {order outlet} {
    if {[string match *dbBTerm* $outlet]} {
      set box [lindex [[lindex [$outlet getBPins] 0] getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [[$outlet getInst] getLocation] x y
    }
    set nearest ""
    set best 0
    foreach flop $order {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $flop
        set best $distance
      }
    }
    set last_leaf [[$nearest findITerm CLK] getNet]
    set rest {}
    set tail {}
    foreach flop $order {
      if {$flop eq $nearest} {
        continue
      }
      if {[[$flop findITerm CLK] getNet] eq $last_leaf} {
        lappend tail $flop
      } else {
        lappend rest $flop
      }
    }
    return [concat $rest $tail [list $nearest]]
  }

  # Steps of a chain whose two flops hang on different clock nets
  proc crossings {flops} {
    set count 0
    set previous ""
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr count
      }
      set previous $leaf
    }
    return $count
  }

  # Chain report and order of the new stitching, in the format of the first
  proc write_reports {folder orders} {
    # A later revision's first stitching report lies in this same folder,
    # so its clocks are read before the file is written again
    set clocks [chain_clocks]
    set report [open $folder/scan_chains.txt w]
    set order_file [open $folder/scan_order.txt w]
    puts $report "# Scan chains of $::env(LEVEL), $::env(VARIANT), reordered by clock leaf after the tree"
    puts $report "# Every SDFH flop drives QN only, so each stage inverts. Parity 1 means"
    puts $report "# scan_out shows the complement of the bit shifted in length cycles before."
    puts $report "# chain scan_in scan_out clock length parity first last"
    puts $order_file "# chain position instance"
    dict for {index flops} $orders {
      set length [llength $flops]
      puts $report [format "%d scan_in\[%d\] scan_out\[%d\] %s %d %d %s %s" $index $index $index \
        [dict get $clocks $index] $length [expr {$length % 2}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
      set position 0
      foreach flop $flops {
        puts $order_file "$index $position [$flop getName]"
        incr position
      }
    }
    close $report
    close $order_file
    puts "restitch: wrote $folder/scan_chains.txt and $folder/scan_order.txt"
  }

  # Clock column of the first stitching's report, by chain
  proc chain_clocks {} {
    set file $::env(BUILD)/$::env(LEVEL)/scan_chains.txt
    if {$::env(VARIANT) ne "base"} {
      set file $::env(BUILD)/$::env(LEVEL)/$::env(VARIANT)/scan_chains.txt
    }
    set handle [open $file]
    set clocks {}
    while {[gets $handle line] >= 0} {
      if {[regexp {^(\d+) scan_in\S+ scan_out\S+ (\S+) } $line -> index clock]} {
        dict set clocks $index $clock
      }
    }
    close $handle
    return $clocks
  }
}
