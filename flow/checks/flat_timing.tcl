# Flat timing of the top

source [file dirname [info script]]/flat_session.tcl

set check flat_timing
set level flat
set variant [setting VARIANT base]
set build [setting BUILD build]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set stage $mode/$corner
set subject $stage
set estimate [string is true -strict [setting FLAT_ESTIMATE 0]]
set report_dir [setting FLAT_REPORTS $build/checks/flat_timing]
file mkdir $report_dir
if {![dict exists {slow max fast min} $corner]} {
  error "flat: FLAT_CORNER must be slow or fast, not $corner"
}
# Setup is judged at SS, hold at both corners
set checked [dict get {slow {max min} fast min} $corner]
set other [dict get {slow {} fast max} $corner]
set kinds {max setup min hold}
step "start"

set cells [open_flat $mode $corner]

# Find endpoints that no constraint reaches
step "checking for unconstrained endpoints"
set listing [captured {check_setup -verbose -unconstrained_endpoints}]
set unconstrained 0
foreach {line count} [regexp -all -inline {There (?:is|are) (\d+) unconstrained endpoints?} $listing] {
  incr unconstrained $count
}
set report $report_dir/${mode}_$corner.rpt
if {$unconstrained} {
  fail constraints "[counted $unconstrained "unconstrained endpoint"], listed in $report"
}

# Worst and total negative slack in ps, and the failing endpoints. The
# timer gives a slack of about 1e30 s when no path is timed.
proc slack_figures {side} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1.0} {
    return [list "" 0.0 0]
  }
  return [list [sta::time_sta_ui $worst] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]]
}

# Take both kinds of slack
step "timing"
set figures {}
foreach side {max min} {
  lassign [slack_figures $side] worst total count
  if {$worst eq ""} {
    dict set figures $side "[dict get $kinds $side]: no constrained paths"
  } else {
    dict set figures $side [format "%s WNS %.1f ps, TNS %.1f ps, %s" \
      [dict get $kinds $side] [expr {min($worst, 0.0)}] $total [counted $count "failing endpoint"]]
  }
  dict set worst_slack $side $worst
}
foreach side $checked {
  step [dict get $figures $side]
}

# Write the figures, the worst paths and the unconstrained endpoints
set handle [open $report w]
puts $handle "Flat timing of [setting FLAT_DESIGN sru], mode $mode, $corner corner, [counted $cells cell]"
puts $handle [expr {$estimate ? "Parasitics: none (estimate), clocks propagated" : "Parasitics: extracted, clocks propagated"}]
foreach side $checked {
  puts $handle "Checked at this corner: [dict get $figures $side]"
}
foreach side $other {
  puts $handle "Not checked at this corner: [dict get $figures $side]"
}
close $handle
foreach side [concat $checked $other] {
  set endpoints {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_property $end endpoint]
    if {$endpoint ni $endpoints && [llength $endpoints] < 5} {
      lappend endpoints $endpoint
    }
  }
  dict set worst_endpoints $side $endpoints
  set handle [open $report a]
  puts $handle "\nWorst [dict get $kinds $side] paths\n"
  close $handle
  foreach endpoint $endpoints {
    report_checks -to $endpoint -path_delay $side -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
  }
}
set handle [open $report a]
puts $handle [expr {$unconstrained ? $listing : "Every endpoint is constrained."}]
close $handle
step "wrote $report"

# Fail on negative slack of each checked kind
foreach side $checked {
  set kind [dict get $kinds $side]
  set worst [dict get $worst_slack $side]
  if {$worst eq ""} {
    fail $kind "no constrained paths"
  } elseif {$worst < 0} {
    fail $kind "[dict get $figures $side], the worst at [get_full_name [lindex [dict get $worst_endpoints $side] 0]]"
  }
}
if {$estimate} {
  fail estimate "timed without SPEFs (FLAT_ESTIMATE=1), so the figures are estimates"
}
set summary [join [lmap side $checked {dict get $figures $side}] ", "]
finish "$summary, [counted $unconstrained "unconstrained endpoint"], [counted $cells cell][expr {$estimate ? ", estimate" : ""}]"
