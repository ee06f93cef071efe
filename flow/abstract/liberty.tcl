# Partition timing view of one corner

source flow/lib/flow.tcl
start_stage abstract_liberty

# Only this corner is loaded, or the fast view would get the slow clock-to-output
set corner [setting CORNER]
set source_odb [setting ABSTRACT_ODB]
step "reading $source_odb at the $corner corner"
read_db $source_odb
read_corner_libraries $corner
if {[info exists partition_masters]} {
  read_partition_libraries $corner
}
set_wire_estimates
read_sdc [setting ABSTRACT_SDC]

# Parasitics from the router when there are any, else from placement
set spef [setting ABSTRACT_SPEF none]
if {$spef ne "none"} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The insertion delay goes into the view as its clock tree path, the source latency never
if {[setting CLOCK_TREE 0]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set output [setting ABSTRACT_LIB]
if {[setting CLOCK_TREE 0]} {
  write_timing_model -library_name [file rootname [file tail $output]] -cell_name $top_module $output
} else {

  # Before the tree the arcs count from ideal registers, and the clock pin's
  # tree path would be only the unbuffered net, so it is dropped
  write_timing_model -library_name [file rootname [file tail $output]] -cell_name $top_module $output.full
  exec python3 [file dirname [info script]]/clock_tree.py $output.full $output >@ stdout
  file delete $output.full
}
step "wrote $output"
