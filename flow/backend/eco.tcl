# Timing and electrical ECO on the routed database

source flow/backend/backend.tcl
start_stage eco
step "reading 5_route"
read_db $out_dir/5_route.odb
read_level_libraries
set_wire_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Time on the wires that the route stage extracted. Extracting here would
# drop the router's patches from the database in memory, and detailed
# routing would then rebuild the whole block.
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_route.spef
}
set ::clock_tree_built 1
read_constraints
report_stage 5_eco_before

# Any repair needs detailed routing again. On the routed slice, with 11 new
# cells, each of its first two passes took as long as a first pass of the
# route stage; on the router the route stage's first three passes took 86
# minutes. A database that the route stage left with violations goes back
# to that stage instead, so here it is kept as routed.
set before [lindex [route_violations $out_dir/reports/5_route_drc.rpt] 0]
if {$before > 0} {
  file copy -force $out_dir/5_route.odb $out_dir/5_eco.odb
  file mtime $out_dir/5_eco.odb [clock seconds]
  file copy -force $out_dir/reports/5_route_drc.rpt $out_dir/reports/5_eco_drc.rpt
  file copy -force $out_dir/reports/5_route_summary.rpt $out_dir/reports/5_eco_summary.rpt
  set handle [open $out_dir/reports/5_eco_summary.rpt a]
  puts $handle "ECO not run: the routed database has $before routing violations, so it was kept as routed"
  close $handle
  step "eco: $before routing violations left by the route stage; no repair, copied 5_route.odb to 5_eco.odb"
  exit
}

# Snapshot every net's pins and every instance's place, so that only the
# wires that the repairs touch are torn up
set block [ord::get_db_block]
set net_pins {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
set places {}
set masters {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# At the top, the wires that cross a partition on M7 stay as routed:
# incremental global routing cannot plan them (flow/sru/crossings.tcl)
if {$level eq "sru"} {
  source flow/sru/crossings.tcl
  set kept 0
  foreach entry [crossing_nets] {
    [lindex $entry 0] setDoNotTouch 1
    incr kept
  }
  step "$kept nets across a partition kept out of the repairs"
}

# Repair slew, capacitance and hold misses on the extracted wires, with no
# margin, since every change here needs detailed routing again. Setup
# repair is left to the earlier stages: here it stopped on the incremental
# global route (RSZ-0074), whose guides then broke detailed routing.
global_route -start_incremental
repair repair_design
repair_hold 0 5

# Legalize only the new and resized cells. Moving any other cell would put
# its pins under wires that are not torn up.
set locked {}
foreach inst [$block getInsts] {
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
global_route -end_incremental -allow_congestion
global_connect
gate_supplies

# Route every signal net left without wires: the torn ones, those of new
# cells, and any that the incremental global route cleared
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open
  }
}
step "$open signal nets without wires"
if {$open} {
  detailed_route -output_drc $out_dir/reports/5_eco_drc.rpt -verbose 1 -droute_end_iter $route_iterations
} else {
  file copy -force $out_dir/reports/5_route_drc.rpt $out_dir/reports/5_eco_drc.rpt
}

# Count the routing violations against the routed database's
lassign [route_violations $out_dir/reports/5_eco_drc.rpt] count kinds
step "$count routing violations: $kinds"
set before [lindex [route_violations $out_dir/reports/5_route_drc.rpt] 0]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
step "$changed cells added or resized"

# Keep the routed database itself when nothing changed, because the
# extraction above drops the router's patches from the one in memory. It
# is also kept, and the ECO dropped, when the ECO's routing left more
# violations than it found.
set dropped [expr {$count > $before}]
if {$dropped} {
  step "eco: detailed routing left $count violations, against $before before; the ECO is dropped"
}
if {($changed || $open) && !$dropped} {
  save_stage 5_eco
} else {
  file copy -force $out_dir/5_route.odb $out_dir/5_eco.odb
  file mtime $out_dir/5_eco.odb [clock seconds]
  step "copied 5_route.odb to 5_eco.odb"
}

# The figures of a dropped ECO are those of the routed database
if {$dropped} {
  file copy -force $out_dir/reports/5_route_drc.rpt $out_dir/reports/5_eco_drc.rpt
  file copy -force $out_dir/reports/5_route_summary.rpt $out_dir/reports/5_eco_summary.rpt
  lassign [route_violations $out_dir/reports/5_route_drc.rpt] count kinds
} else {
  annotate_extracted 5_eco
  report_stage 5_eco
}
set handle [open $out_dir/reports/5_eco_summary.rpt a]
puts $handle "routing violations $count: $kinds"
puts $handle "nets torn up $torn, nets routed $open"
if {$dropped} {
  puts $handle "ECO dropped: its routing made things worse, so the routed database was kept"
}
close $handle
