# Bank slice, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Sign-off holds scan off here (SCAN_CASE=1). The flow leaves scan_en free,
# so that the shift paths get hold repair at the core period.
set scan_case [expr {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE)}]
if {$scan_case} {
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every functional port is registered next to its pin and has 65% of the
# period outside the partition. The scan ports take the same budget.
set outside [at_mean_arrival clk]
set budget 613

# Reset from the top. It comes from the top's reset synchronizer in the
# centre column, which the slice's east pins face from at most about 100 um,
# so 400 ps outside leaves the slice the rest of the period to spread it over
# its 126 um to the clock gates' enables. With the register files under the
# north edge, the enable logic of the west rows lies 110 um from the pin,
# and at 613 ps outside the routed slice missed setup by 9.0 ps from rst_n
# to the clock-gate enables of u_fast_clear, u_tile and u_return (run 38).
set reset_budget 400
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Quad table
set table_inputs [get_ports {rd_valid rd_pos* wr_valid wr_pos* tile_cmd_valid tile_cmd_op* tile_clear_color*}]
set_input_delay {*}$outside -max $budget $table_inputs
set_input_delay {*}$outside -min 0 $table_inputs
set_output_delay {*}$outside -max $budget [get_ports tile_done]
set_output_delay {*}$outside -min 0 [get_ports tile_done]

# Sample router
set router_inputs [get_ports {wr_data* wr_mask* rb_pop}]
set router_outputs [get_ports {rb_valid rb_data*}]
set_input_delay {*}$outside -max $budget $router_inputs
set_input_delay {*}$outside -min 0 $router_inputs
set_output_delay {*}$outside -max $budget $router_outputs
set_output_delay {*}$outside -min 0 $router_outputs

# Tile port
set tile_inputs [get_ports {tile_ld_valid tile_ld_data* tile_st_ready}]
set tile_outputs [get_ports {tile_ld_ready tile_st_valid tile_st_data*}]
set_input_delay {*}$outside -max $budget $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max $budget $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs

# Scan
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Reset gating of valid and ready outputs
# Every valid and ready output is ANDed with rst_n, which the top asserts
# asynchronously. At release the gated registers still hold their reset
# values, so no output changes. Two core periods bound the assertion from
# the top's synchronizer through the partition to the next register.
set_max_delay 1886 -ignore_clock_latency -from [get_ports rst_n] -to [all_outputs]

# With scan_en free in the flow, its paths get ten core periods, because it
# changes only between shift and capture at the 10 ns test rate.
if {!$scan_case} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}
