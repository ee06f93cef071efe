# Bank slice settings

set top_module sru_slice

# Routing and power layers of a partition
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set power_pin_layer M6

# Keep-out around each register file, x then y in microns
set macro_halo {0.54 1.08}

# Global placement target density
set place_density 0.62

# Clock gates over more than this many registers are split by place before
# the tree, each with its subtree's root buffer moved in front of it, as in
# the router. With the register files against the north edge, the enables
# of the u_fast_clear, u_return and u_write gates, clocked about 150 ps
# ahead of the flops' mean, missed setup by 16.5 ps from rst_n (record:
# Slice register files away from the die ends).
set clock_gate_split_sinks 24
