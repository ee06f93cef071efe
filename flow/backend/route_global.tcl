# Global route and timing repair on its parasitics

source flow/backend/backend.tcl
start_stage route_global

# At the top, balance the partitions' clock pins on a first global route
set source 4_cts
if {$level eq "sru"} {
  flush stdout
  exec [setting OPENROAD openroad] -no_init -no_splash -threads [setting FLOW_THREADS 4] -exit \
    flow/sru/clock_route.tcl >@ stdout 2>@ stderr
  set source 5_route_global_clock
}
open_stage_corners $source -placement

# Route with more room on M2 and M3 in the slice, where its first detailed
# route left most of its violations. The router is denser and overflows
# with that, so it keeps the platform's adjustment. Global routing keeps
# going over overflow so that congestion shows.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
if {$level eq "sru_router"} {

  # Take the tree's non-default rules off the router's clock nets. The root
  # of each gated subtree has double spacing, and global routing spent its
  # extra iterations giving them up one net at a time.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}
if {$level eq "sru_slice"} {
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.2
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
}

# Hold the top's wires across a slice out of global routing
if {$level eq "sru"} {
  source flow/sru/crossings.tcl
  set crossing [hold_crossing_nets]
}
tee -file $out_dir/reports/5_route_global_congestion.rpt [list global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $out_dir/reports/5_route_global_congestion.xml]
step "routed, overflow [route_overflow $out_dir/reports/5_route_global_congestion.rpt]"

# Measure the tree and the ports on the routed estimate
estimate_parasitics -global_routing
read_constraints
report_stage 5_route_global_before_repair

# Repair, then legalize the repairs' own cells and route again only the
# nets that changed. Legalizing every cell here moved 3,675 um of cells in
# all (up to 11.9 um) after 162 hold buffers in run 37, and the incremental
# route of every moved net then overflowed at the router's south-west port
# registers and sent one port register's 6 um net through a 120 um detour,
# which the last slew repair buffered along its way (-110.9 ps).
set masters [cell_masters]
global_route -start_incremental
repair repair_design -slew_margin $slew_margin -cap_margin $cap_margin
legalize_new_cells $masters
global_route -end_incremental -allow_congestion
step "design repaired"

estimate_parasitics -global_routing
set masters [cell_masters]
global_route -start_incremental
repair_setup $setup_margin $repair_tns_percent
# A variant may repair hold here to less margin (route_hold_margin), and
# leave the rest to the ECO on the routed wires
repair_hold [expr {[info exists route_hold_margin] ? $route_hold_margin : $hold_margin}] $hold_buffer_percent
legalize_new_cells $masters
global_route -end_incremental -allow_congestion
step "timing repaired"

# Repair slew and capacitance once more on the final routes. The
# incremental routing above redraws every net with a moved pin, and in run
# 26 it took one net from 19.5 to 28.6 fF of wire and its loads from 299 to
# 476 ps of slew. Only the repair's own cells move here, so that only the
# nets it changed are routed again.
estimate_parasitics -global_routing
set masters [cell_masters]
global_route -start_incremental
repair repair_design -slew_margin $slew_margin -cap_margin $cap_margin
legalize_new_cells $masters
tee -file $out_dir/reports/5_route_global_congestion.rpt -append [list global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $out_dir/reports/5_route_global_congestion_final.xml]
step "design repaired on the final routes"

# Guide the held wires along their columns
if {$level eq "sru"} {
  guide_crossing_nets $crossing
}
check_placement -verbose
global_connect
gate_supplies
save_stage 5_route_global

# Figures on the final estimate
estimate_parasitics -global_routing
report_stage 5_route_global
set handle [open $out_dir/reports/5_route_global_summary.rpt a]
puts $handle "global-route overflow (H, V, total) [route_overflow $out_dir/reports/5_route_global_congestion.rpt]"
close $handle
