# Top-level floorplan

source flow/lib/flow.tcl
start_stage floorplan

# Read the netlist with the partitions as blocks
read_platform_lefs
read_partition_lefs
read_corner_libraries slow
read_partition_libraries slow
read_verilog [setting NETLIST]
link_design $top_module
read_constraints

# Partition sizes from their abstracts
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_master [$db findMaster sru_slice]
set router_master [$db findMaster sru_router]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set router_width [expr {[$router_master getWidth] / double($dbu)}]
set router_height [expr {[$router_master getHeight] / double($dbu)}]
step "slice $slice_width x $slice_height um, router $router_width x $router_height um"

# Centre column between the slice columns, and the channels around the router
set column_west [expr {$slice_gap_x + $slice_width}]
set column_east [expr {$die_width - $slice_gap_x - $slice_width}]
set side_channel [expr {($column_east - $column_west - $router_width) / 2.0}]
set middle_channel [expr {$die_height - $slice_gap_north - $slice_gap_south - 2 * $slice_height}]
foreach {name value} [list "side channel" $side_channel "middle channel" $middle_channel] {
  if {$value <= 0 || $value > $channel_max} {
    error [format "floorplan: %s of %.3f um, outside 0 to %.3f um" $name $value $channel_max]
  }
}
step [format "side channels %.2f um, middle channel %.2f um" $side_channel $middle_channel]

# Die and core, then rows cut back to the centre column, the top's own
# region. Rows under the south slices run the die's width, for the tile
# ports' buffers.
set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set west [expr {round($column_west * $dbu)}]
set east [expr {round($column_east * $dbu)}]
set channel_top [expr {round(($slice_gap_south - [lindex $macro_halo 1]) * $dbu)}]
set channel_rows 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  lassign [$row getOrigin] x y
  if {$y + [[$row getSite] getHeight] <= $channel_top} {
    incr channel_rows
    continue
  }
  set row_east [expr {$x + [$row getSiteCount] * $site_width}]
  set first [expr {max($x, $x + (($west - $x + $site_width - 1) / $site_width) * $site_width)}]
  set sites [expr {(min($row_east, $east) - $first) / $site_width}]
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $first $y $orient HORIZONTAL $sites $site_width
  }
}
step [format "die %.3f x %.3f um, rows from x %.3f to %.3f um, %d rows the die's width in the south channel" $die_width $die_height $column_west $column_east $channel_rows]
if {$channel_rows < 4} {
  error "floorplan: $channel_rows rows in the south channel, too few for the tile ports' buffers"
}

# Place the slices two by two, the east ones mirrored to face the column
set north_y [expr {$die_height - $slice_gap_north - $slice_height}]
set east_x [expr {$die_width - $slice_gap_x - $slice_width}]
set placements [list \
  u_slice0 [list $slice_gap_x $north_y] R0 \
  u_slice1 [list $slice_gap_x $slice_gap_south] R0 \
  u_slice2 [list $east_x $north_y] MY \
  u_slice3 [list $east_x $slice_gap_south] MY]

# Router in the centre column, below the north pin stubs
set router_x [expr {$column_west + $side_channel}]
set router_y [expr {$die_height - $router_gap_north - $router_height}]
lappend placements u_router [list $router_x $router_y] R0
foreach {name location orientation} $placements {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "floorplan: no partition instance $name"
  }
  place_macro -macro_name $name -location $location -orientation $orientation
  $inst setPlacementStatus FIRM
  step "$name at [inst_box $inst] $orientation"
}

# Queue register file at the south-west corner of the top region
set queues {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend queues $inst
  }
}
if {[llength $queues] != 1} {
  error "floorplan: expected one register file in the top's own logic, found [llength $queues]"
}
set queue [lindex $queues 0]
lassign $queue_inset inset_x inset_y
place_macro -macro_name [$queue getName] -location [list [expr {$router_x + $inset_x}] [expr {$core_margin + $inset_y}]] -orientation MY
$queue setPlacementStatus FIRM
step "[$queue getName] at [inst_box $queue] MY"

# Cut rows around the blocks, add taps and keep cells clear of the edges
lassign $macro_halo halo_x halo_y
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_macro_halo -macro_name [$inst getName] -halo [list $halo_x $halo_y $halo_x $halo_y]
  }
}

# Pin box {x0 y0 x1 y1} in microns of the partition pin on a port's net
proc partition_pin_box {port_name inst_name} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set net [[$block findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq $inst_name} {
      set box [$iterm getBBox]
      return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  error "floorplan: port $port_name does not reach $inst_name"
}

proc partition_pin_x {port_name inst_name} {
  lassign [partition_pin_box $port_name $inst_name] x0 y0 x1 y1
  return [expr {($x0 + $x1) / 2.0}]
}

# How far west of their base places a partition's west and east edges
# stand in this revision. A slice loses column_shift at its edge that faces
# the centre column, which stands that far west, and the east slices twice
# that.
proc base_shifts {inst_name} {
  set step $::column_shift
  switch -- $inst_name {
    u_slice0 - u_slice1 { return [list 0.0 $step] }
    u_router { return [list $step $step] }
    u_slice2 - u_slice3 { return [list $step [expr {2 * $step}]] }
  }
  error "floorplan: no base place for $inst_name"
}

# Span in x that a partition covers in both revisions, short of the
# base die's east tenth. It loses shift microns at its east end.
proc kept_span {inst_name shift} {
  lassign [inst_box [[ord::get_db_block] findInst $inst_name]] x0 y0 x1 y1
  lassign [base_shifts $inst_name] west east
  set base_width [expr {$::die_width + 2 * $::column_shift}]
  return [list [expr {$x0 + $west}] [expr {min($x1 + $east - $shift, 0.9 * $base_width)}]]
}

proc check_window {pins window} {
  lassign $window low high
  foreach {name x} $pins {
    if {$x < $low || $x > $high} {
      error [format "floorplan: pin %s at x %.3f um lies outside %.3f to %.3f um" $name $x $low $high]
    }
  }
}

# Place pins at given x on the north or south edge
proc place_edge_pins {pins edge layer} {
  set y [expr {$edge eq "north" ? $::die_height - 0.12 : 0.12}]
  foreach {name x} $pins {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.024 0.24} -placed_status
  }
}

# Shader buses on the north edge, each pin straight above its router pin.
# A port that the router takes on another edge (res_ready, driven by the
# top's own logic) goes at the east end of the row.
lassign [inst_box [$block findInst u_router]] router_x0 router_y0 router_x1 router_y1
set north_pins {}
set others {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match regw_* $name] || [string match res_* $name]} {
    lassign [partition_pin_box $name u_router] x0 y0 x1 y1
    if {$y1 >= $router_y1 - 0.001} {
      lappend north_pins $name [expr {($x0 + $x1) / 2.0}]
    } else {
      lappend others $name
    }
  }
}
set x [tcl::mathfunc::max {*}[dict values $north_pins]]
foreach name [lsort $others] {
  set x [expr {$x + $north_pitch}]
  lappend north_pins $name $x
}
set centre_span [kept_span u_router $second_narrowing]
check_window $north_pins $centre_span
check_window $north_pins [list $router_x0 $router_x1]
place_edge_pins $north_pins north M5
step "[expr {[llength $north_pins] / 2}] shader pins on the north edge, [llength $others] of them past the router's"

# Tile ports on the south edge under their slices. A north slice's wires
# cross its south neighbour on M7, so its pins sit just east of the
# neighbour's. A mirrored east slice's pins stand as far west of their base
# places as its east edge, and the block pins keep the base's x.
foreach slice {0 1 2 3} shift [list $second_narrowing $second_narrowing [expr {2 * $second_narrowing}] [expr {2 * $second_narrowing}]] {
  set offset [expr {($slice in {0 2} ? $tile_pin_offset : 0.0) + ($slice in {2 3} ? 2 * $column_shift : 0.0)}]
  set pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match tile${slice}_* $name]} {
      lappend pins $name [format %.3f [expr {[partition_pin_x $name u_slice$slice] + $offset}]]
    }
  }
  check_window $pins [kept_span u_slice$slice $shift]
  lassign [inst_box [$block findInst u_slice$slice]] x0 y0 x1 y1
  check_window $pins [list $x0 $x1]
  place_edge_pins $pins south M5
  step "[expr {[llength $pins] / 2}] tile$slice pins on the south edge"
}

# Quad intake, clock and reset at the south centre, clock in the middle
set south_pins [concat [bus_bits quad_desc 0 31] [bus_bits quad_valid] [bus_bits rst_n] \
  [bus_bits clk] [bus_bits quad_ready] [bus_bits quad_desc 32 63]]
set south_centre [expr {([lindex $centre_span 0] + [lindex $centre_span 1]) / 2.0}]
set start [expr {$south_centre - ([llength $south_pins] - 1) * $south_pitch / 2.0}]
set last [place_pin_row $south_pins south M5 $start $south_pitch]
check_window [list first $start last $last] $centre_span
step [format "%d intake pins on the south edge, x %.3f to %.3f um" [llength $south_pins] $start $last]

# Scan on the west edge and APB on the east, level with the middle channel
lassign [inst_box [$block findInst u_slice1]] x0 y0 x1 middle_bottom
lassign [inst_box [$block findInst u_slice0]] x0 middle_top
set middle [expr {($middle_bottom + $middle_top) / 2.0}]

# Scan chains, each chain's input beside its output
set west_pins [concat [interleave [bus_bits scan_in] [bus_bits scan_out]] [bus_bits scan_en] [bus_bits test_mode]]
set start [expr {$middle - ([llength $west_pins] - 1) * $west_pitch / 2.0}]
set last [place_pin_row $west_pins west M4 $start $west_pitch]
step [format "%d test pins on the west edge, y %.3f to %.3f um" [llength $west_pins] $start $last]

# APB bus
set east_pins [concat [bus_bits apb_pclk] [bus_bits apb_presetn] [bus_bits apb_psel] \
  [bus_bits apb_penable] [bus_bits apb_pwrite] [bus_bits apb_paddr] [bus_bits apb_pwdata] \
  [bus_bits apb_prdata] [bus_bits apb_pready] [bus_bits apb_pslverr]]
set start [expr {$middle - ([llength $east_pins] - 1) * $east_pitch / 2.0}]
set last [place_pin_row $east_pins east M4 $start $east_pitch]
step [format "%d APB pins on the east edge, y %.3f to %.3f um" [llength $east_pins] $start $last]
check_pins_placed

# Swap in scan flops in the top's own logic
run_script [setting SCAN_REPLACE]

gate_macros
save_stage 2_floorplan
