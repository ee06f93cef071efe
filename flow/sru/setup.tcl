# Top level settings

set top_module sru

# Routing layers of the top. M8 and M9 carry power only.
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Hardened partitions, each with a LEF abstract and a Liberty view a corner
set partition_masters {sru_slice sru_router}

# Keep-out around the partitions and the register file, x then y in microns
set macro_halo {0.54 1.08}

# Global placement target density, a little above the top region's own
# utilization, so that its logic spreads over the whole region
set place_density 0.50

# Driver of a wire that crosses a partition on M7
set crossing_driver BUFx4_ASAP7_75t_L

# Hold repair may use the kit's delay buffers. Each tile input needs some
# hold delay in front of its slice, and its cells must fit in the south
# channel beside the port buffers (run 29 took 1,671 BUFx2).
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Slew limit in ps on every net of the top, below the library's 320
set max_slew 150

proc partition_view {master kind} {
  set folder [setting [string toupper $master]_VIEWS]
  if {$kind eq "lef"} {
    set path $folder/$master.lef
  } else {
    set path $folder/${master}_$kind.lib
  }
  if {![file exists $path]} {
    error "flow: no $kind view of $master at $path"
  }
  return $path
}

proc read_partition_lefs {} {
  foreach master $::partition_masters {
    read_lef [partition_view $master lef]
  }
}

proc read_partition_libraries {corner} {
  foreach master $::partition_masters {
    read_liberty [partition_view $master $corner]
  }
}

# Bounding box of an instance in microns
proc inst_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Mean insertion delay of a partition's clock tree, from its timing view
proc partition_insertion {master corner} {
  set handle [open [partition_view $master $corner] r]
  set text [read $handle]
  close $handle
  set delays {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> delay]} {
      return 0.0
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# With ideal clocks OpenSTA takes a partition's insertion delay off its
# setup and hold arcs but leaves it in its clock-to-output arcs, so a path
# launched in a partition would carry it against registers clocked at zero.
# The top's tree is to reach each partition's clock pin that much earlier,
# so the late (max) latency of those pins is set to minus the insertion delay.
# This holds for setup only, and hold is judged after the tree.
proc advance_partition_clocks {corner} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::partition_masters} continue
    set delay [partition_insertion $master $corner]
    set_clock_latency -max [expr {-$delay}] [get_pins [$inst getName]/clk]
    step [format "%s clock pin advanced by %.1f ps" [$inst getName] $delay]
  }
}

# Setup repair aims this many ps above the clock, in place of the back
# end's 0 for the top: the release loop had 0.2 ps to spare at global route
# and -36.2 ps once routed and extracted (run 33)
set setup_margin 25
