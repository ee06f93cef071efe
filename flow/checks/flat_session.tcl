# Flat and skew check sessions

source [file dirname [info script]]/../lib/flow.tcl

set failures {}

# Report a failed check
proc fail {name detail} {
  lappend ::failures $name
  puts "FAIL $::subject $name: $detail"
}

# Print the summary line and leave, with status 1 after any failure
proc finish {summary} {
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  puts [format "%s %s: %s, %.0f s: %s" $::check $::subject $summary $seconds $verdict]
  exit [expr {$verdict eq "FAIL"}]
}

# A count with its noun, as in "1 endpoint" or "2 endpoints"
proc counted {count noun} {
  return "$count $noun[expr {$count == 1 ? "" : "s"}]"
}

# Text that a report command prints
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$code} {
    error $message
  }
  return $text
}

# Fail on drivers that the SPEFs left unannotated, and list them. A driver
# whose net reaches no other pin or port has no wire to annotate, so it is
# let through: an output pin without a net, an input port that drives no
# pin (such as the router's rb_valid, which only its RTL checks read), and
# an output that nothing reads (such as unused register-file data bits).
proc check_annotation {} {
  set drivers {missing {} partial {}}
  set section ""
  foreach line [split [captured {report_parasitic_annotation -report_unannotated}] \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $name -> partly]} {
      set section [expr {$partly eq "" ? "missing" : "partial"}]
    } elseif {$section ne "" && $name ne ""} {
      if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
        set wired [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0}]
      } else {
        set pin [sta::find_pin $name]
        set wired 0
        if {$pin ne "NULL" && [$pin net] ne "NULL"} {
          set net [$pin net]
          set wired [expr {[llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0}]
        }
      }
      if {$wired} {
        dict lappend drivers $section $name
      }
    }
  }
  if {$section eq ""} {
    fail parasitics "no driver counts in the annotation report"
    return
  }
  set missing [llength [dict get $drivers missing]]
  set partial [llength [dict get $drivers partial]]
  if {$missing || $partial} {
    set listing $::report_dir/[string map {/ _} $::subject]_unannotated.rpt
    set handle [open $listing w]
    puts $handle "Unannotated drivers\n[join [dict get $drivers missing] \n]"
    puts $handle "\nPartly annotated drivers\n[join [dict get $drivers partial] \n]"
    close $handle
    fail parasitics "[counted $missing "unannotated driver"] and $partial partly annotated, listed in $listing"
  }
}

# Read a mode's constraints with the clocks propagated, as sign-off does
proc read_mode_sdc {sdc mode} {
  step "reading $sdc"

  # Sign-off holds scan and test mode off in the functional mode
  if {$mode eq "func"} {
    set ::env(SCAN_CASE) 1
  }

  # Port budgets count from the built tree's mean arrival, so the
  # constraints are read after the parasitics they measure it on.
  set ::clock_tree_built 1
  if {[catch {read_sdc_strict $sdc} message]} {
    fail constraints $message
    finish "stopped at the constraints"
  }
  set_propagated_clock [all_clocks]

  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so
  # in shift every gated register would go untimed. The gates' SE is held
  # at 0 instead, with ENA free, which passes the clock through the same
  # CLK to GCLK arc. Sign-off's own timing needs no such step.
  if {$mode eq "shift"} {
    set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
    if {[llength $gates]} {
      set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
      step "held SE at 0 on [llength $gates] clock gates"
    }
  }
}

# Load the top and its partitions flat at one corner, with the parasitics
# and the mode's constraints, in sta. Every partition netlist is read as
# a module, so each instance is expanded rather than timed from a view.
proc open_flat {mode corner} {
  global build variant estimate
  set design [setting FLAT_DESIGN sru]
  set netlists [setting FLAT_NETLISTS [list \
    $build/sru/$variant/final.v $build/sru_slice/$variant/final.v $build/sru_router/$variant/final.v]]
  set sdc [setting FLAT_SDC constraints/sru/$mode.sdc]

  # SPEF of the top, then one for each partition instance
  set spefs [dict create {} [setting FLAT_TOP_SPEF $build/sru/$variant/6_final.spef]]
  set instances {}
  foreach {instance level} {u_slice0 sru_slice u_slice1 sru_slice u_slice2 sru_slice u_slice3 sru_slice u_router sru_router} {
    lappend instances $instance=$build/$level/$variant/6_final.spef
  }
  foreach entry [setting FLAT_PARTITION_SPEFS $instances] {
    if {![regexp {^([^=]+)=(.+)$} $entry -> instance file]} {
      error "flat: FLAT_PARTITION_SPEFS takes INSTANCE=FILE, not $entry"
    }
    dict set spefs $instance $file
  }

  # Check the files before the long Liberty read
  foreach file [concat $netlists [list $sdc]] {
    if {![file readable $file]} {
      fail inputs "no file $file"
    }
  }
  if {$estimate} {
    puts "ESTIMATE: no SPEF is read, so every net carries its pin loads only."
    puts "ESTIMATE: the figures below are estimates for development, and the check can't pass on them."
  } else {
    foreach file [lsort -unique [dict values $spefs]] {
      if {![file readable $file]} {
        fail parasitics "no SPEF $file"
      }
    }
  }
  if {[llength $::failures]} {
    finish "stopped before reading the design"
  }

  # Read the kit's cells and the register file at this corner only
  sta::set_thread_count [setting FLAT_THREADS 1]
  step "reading the $corner Liberty"
  suppress_msg 1212
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }

  # Link the top with its partitions expanded
  step "reading [counted [llength $netlists] netlist]"
  if {[catch {
    foreach netlist $netlists {
      read_verilog $netlist
    }
    link_design $design
  } message]} {
    fail link $message
    finish "stopped at the link"
  }

  # Stop on any cell without a Liberty view. Taps and end caps have no
  # view either, but they have no pins, so they are let through.
  set black_boxes {}
  set cells 0
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    if {[get_property $cell liberty_cell] eq "NULL"} {
      if {[llength [get_pins -quiet -of_objects $cell]]} {
        lappend black_boxes "[get_full_name $cell] ([get_property $cell ref_name])"
      }
      continue
    }
    incr cells
  }
  if {[llength $black_boxes]} {
    fail link "[counted [llength $black_boxes] cell] without a Liberty view, among them [lrange $black_boxes 0 4]"
    finish "stopped at the link"
  }
  step "linked $design, [counted $cells cell]"

  # Annotate the extracted parasitics, each partition under its instance
  if {!$estimate} {
    dict for {instance file} $spefs {
      step "reading [expr {$instance eq {} ? "the top's" : "${instance}'s"}] SPEF $file"
      set path [expr {$instance eq {} ? {} : [list -path $instance]}]
      if {[catch {read_spef {*}$path $file} message]} {
        fail parasitics "$file: $message"
      }
    }
    check_annotation
    if {[llength $::failures]} {
      finish "stopped at the parasitics"
    }
  }

  read_mode_sdc $sdc $mode
  return $cells
}
