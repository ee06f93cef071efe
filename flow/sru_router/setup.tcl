# Sample router settings

set top_module sru_router

# Routing and power layers of a partition
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set power_pin_layer M6

# Global placement target density
set place_density 0.62

# Clock gates whose registers capture the shader's late regw_ready. The
# tree clocks them about 40 ps early, and the cts stage delays them.
set late_clock_gates {u_queue.u_out_clock_gate.u_icg}
