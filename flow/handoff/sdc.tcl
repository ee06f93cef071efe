# Constraints of one mode, written out plain

source flow/lib/flow.tcl
start_stage handoff_sdc

# Read the final layout with its extracted wires
set source_odb [setting HANDOFF_ODB]
step "reading $source_odb"
read_db $source_odb
read_corner_libraries slow
if {[info exists partition_masters]} {
  read_partition_libraries slow
}
read_spef [setting HANDOFF_SPEF]

# Port budgets count from the propagated clock's mean arrival
set ::clock_tree_built 1
read_sdc [setting HANDOFF_MODE_SDC]

set output [setting HANDOFF_SDC]
write_sdc -no_timestamp $output
step "wrote $output from [setting HANDOFF_MODE_SDC]"
