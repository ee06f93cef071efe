# Bank slice floorplan

source flow/lib/flow.tcl
start_stage floorplan

# Read the netlist
read_platform_lefs
read_corner_libraries slow
read_verilog [setting NETLIST]
link_design $top_module
read_constraints
set_wire_estimates

# Die, core and rows
set core_area [list $core_margin_x $core_margin_y \
  [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl
step "die $die_width x $die_height um"

# Pair the register files that share write data, so each pair holds one half of both banks
set block [ord::get_db_block]
set pairs {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set data [[[$inst findITerm "wdata_in\[0\]"] getNet] getName]
  dict lappend pairs $data $inst
}
if {[dict size $pairs] != 2 || [llength [lindex [dict values $pairs] 0]] != 2} {
  error "floorplan: expected two pairs of register files sharing write data, found [dict values $pairs]"
}

# Place each pair against the north core edge from pairs_from, MY then R0,
# pins facing the gap. place_macro lifts a macro by up to one M4 track to
# put its pins on track, so the place asked for is one track lower.
set dbu [$block getDefUnits]
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitchY] / double($dbu)}]
set x [expr {$core_margin_x + $pairs_from}]
foreach instances [dict values $pairs] {
  lassign $instances west east
  set ram_width [expr {[[$west getMaster] getWidth] / double($dbu)}]
  set ram_height [expr {[[$west getMaster] getHeight] / double($dbu)}]
  set y [expr {$die_height - $core_margin_y - $ram_height - $m4_pitch}]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  set x [expr {$x + $ram_width + $pair_gap}]
  place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0
  set x [expr {$x + $ram_width + $pair_spacing}]
  step "pair [$west getName] [$east getName]"
}

# Fix the register files and give each its keep-out
lassign $macro_halo halo_x halo_y
set keep_x [expr {round($halo_x * $dbu)}]
set keep_y [expr {round($halo_y * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $keep_x $keep_y $keep_x $keep_y
  }
}

# Cut rows around the keep-outs and add taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Tile port on the south edge
set tile_pins [concat \
  [bus_bits tile_ld_valid] [bus_bits tile_ld_ready] [bus_bits tile_ld_data] \
  [bus_bits tile_st_valid] [bus_bits tile_st_ready] [bus_bits tile_st_data]]
set last [place_pin_row $tile_pins south M5 $tile_pins_from $tile_pin_pitch]
step "[llength $tile_pins] tile pins on the south edge, x $tile_pins_from to $last"

# Router pins at the north end of the east edge, bit i of both buses side by side
set router_pins [concat \
  [bus_bits rb_pop] [bus_bits rb_valid] [bus_bits wr_mask] \
  [interleave [bus_bits rb_data] [bus_bits wr_data]]]
set last [place_pin_row $router_pins east M4 $east_pins_top -$east_pin_pitch]
step "[llength $router_pins] router pins on the east edge, y $east_pins_top down to $last"

# Top-logic pins below them
set control_pins [concat \
  [bus_bits rd_valid] [bus_bits rd_pos] [bus_bits wr_valid] [bus_bits wr_pos] \
  [bus_bits tile_cmd_valid] [bus_bits tile_cmd_op] [bus_bits tile_clear_color] [bus_bits tile_done] \
  [bus_bits clk] [bus_bits rst_n] [bus_bits scan_en] [bus_bits scan_in] [bus_bits scan_out]]
set start [format %.3f [expr {$last - $east_group_gap}]]
set last [place_pin_row $control_pins east M4 $start -$east_pin_pitch]
step "[llength $control_pins] control pins on the east edge, y $start down to $last"
check_pins_placed

# Swap in scan flops
run_script [setting SCAN_REPLACE]

# Size up the synthesized netlist where it misses the clock before wires count
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap"
step "sized"

gate_macros
save_stage 2_floorplan
