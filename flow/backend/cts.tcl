# Clock tree and timing repair after it

source flow/backend/backend.tcl
start_stage cts

# Read the placed level with both corners, clocks still ideal
step "reading 3_place_detail"
read_db $out_dir/3_place_detail.odb
read_level_libraries
read_constraints
set_wire_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Split wide clock gates into gates over nearby registers, so that no gate
# sits far up the tree. A later revision that keeps the base's chains
# clocks its registers in the base's groups (CLOCK_GROUPS).
set base_groups {}
if {[info exists ::env(CLOCK_GROUPS)] && $::env(CLOCK_GROUPS) ne ""} {
  source flow/backend/clock_groups.tcl
  set base_groups [clock_groups::read_file $::env(CLOCK_GROUPS)]
}
if {[info exists clock_gate_split_sinks]} {
  if {[dict size $base_groups]} {
    clock_groups::split_gates $base_groups $clock_gate_split_sinks
  } else {
    split_clock_gates $clock_gate_split_sinks
  }
  detailed_placement
  check_placement -verbose
}

# Build the tree over the flops and clock gates only
set macro_clocks [disconnect_macro_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets -dont_use_dummy_load
step "tree built"
if {[info exists clock_gate_split_sinks]} {
  raise_gate_root_buffers
}
if {[dict size $base_groups]} {
  clock_groups::count_crossings $::env(SCAN_ORDER)
}

# Legalize the tree's buffers
detailed_placement
step "legal"

# Take the port budgets from the tree as built
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# Balance the top's own tree against the partitions' insertion
if {[info exists partition_masters]} {
  source flow/sru/clock.tcl
  balance_partition_clocks
}

# Clock the registers behind each listed gate within half a buffer stage
# (13 ps) of the level's mean, with buffers between the gate and its
# subtree. A gate's subtree otherwise arrives early, and at the top the
# entry groups of the quad table spread over about 95 ps.
proc delay_gated_clocks {gates} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  foreach gate $gates {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
      error "cts: no clock gate $gate"
    }
    set output [$inst findITerm GCLK]
    set loads {}
    set nets [list [$output getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^S?DFF|^SDF} [[$load getMaster] getName]]} {
          lappend loads [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        } elseif {[regexp {^(BUF|INV|CKINV)} [[$load getMaster] getName]]} {
          lappend nets [[$load findITerm Y] getNet]
        }
      }
    }
    step "[llength $loads] registers behind $gate"
    lassign [$output getAvgXY] found x y
    for {set index 0} {$index < 8} {incr index} {
      estimate_parasitics -placement
      set level_mean [lindex [arrival_spread [flop_clock_pins]] 1]
      set gated_mean [lindex [arrival_spread $loads] 1]
      step [format "%s registers at %.1f ps, level mean %.1f ps" $gate $gated_mean $level_mean]
      if {$gated_mean >= $level_mean - 13.0} break
      set buffer [odb::dbInst_create $block $master "clkbuf_gate_delay_${index}_[$inst getId]"]
      $buffer setLocation [expr {$x + ($index + 1) * [$master getWidth]}] $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "clk_gate_delay_${index}_[$inst getId]"]
      $net setSigType CLOCK
      set feed [$output getNet]
      $output disconnect
      [$buffer findITerm Y] connect $feed
      [$buffer findITerm A] connect $net
      $output connect $net
    }
  }
}
if {[info exists late_clock_gates]} {
  delay_gated_clocks $late_clock_gates
  detailed_placement
  estimate_parasitics -placement
  read_constraints
}

# Hang the register files on the tree, ahead of the flops, and measure the
# port budgets again
hang_macro_clocks $macro_clocks $macro_clock_advance

# Restitch the chains leaf by leaf, now that the leaves are known. A later
# revision keeps the base's final chains, which it was placed with, so that
# its netlist keeps the base's logic.
if {$variant eq "base"} {
  source flow/scan/restitch.tcl
  restitch::by_leaf $out_dir
}
detailed_placement
estimate_parasitics -placement
read_constraints
report_stage 4_cts_tree

# Repair slew and capacitance, then setup and hold with both corners loaded
repair repair_design -slew_margin $slew_margin -cap_margin $cap_margin
step "design repaired"
repair_setup $setup_margin $repair_tns_percent
step "setup repaired"
repair_hold $hold_margin $hold_buffer_percent
step "hold repaired"

# Legalize the repair cells and join them to the supplies
detailed_placement
check_placement -verbose
global_connect
gate_supplies
step "legal"

save_stage 4_cts
estimate_parasitics -placement
report_stage 4_cts
