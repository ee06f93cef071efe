# Sample router settings

set top_module sru_router

# Routing and power layers of a partition
set min_routing_layer M2
set max_routing_layer M6
# Clock wires on M5 and M6. On M4 and up, the routed tree detoured through
# M4 (78% used at global route) and its flops spread over 110 ps, against
# 51 ps on the tree stage's estimate, which takes M5 (run 23).
set min_clock_layer M5
set power_pin_layer M6

# Global placement target density
set place_density 0.62

# Hold repair may use the kit's delay buffers: the router's hold buffers
# were 8,313 of its 36,588 cells, all BUFx2 (run 23)
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Clock gates over more than this many registers are split by place before
# the tree: the result and output-word gates were clocked 164 and 196 ps
# ahead of their registers, and their enables missed setup (run 28). Gates
# of 64 registers still came 111 ps ahead (run 32's first tree), since the
# tree hangs two buffer levels under each.
set clock_gate_split_sinks 24

# Signal wires of the estimates 12% more capacitive, to match extraction
set wire_cap_scale 1.12

# Free row beside each port register, in microns: room for a BUFx2 and an
# HB4 delay cell, or an inverter and a BUFx2
set port_flop_gap 0.648
