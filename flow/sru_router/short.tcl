# Sample router, second revision floorplan

source flow/sru_router/base.tcl

# The core holds the scan-inserted cells of run 28 (4,304 um2 at the base's
# floorplan) at 55%, so at the base's width it needs 156 rows and the die
# is 45.36 um tall. The north pin strip keeps its depth.
set die_height 45.36

# The router stands 11.328 um west of its base place, so its north pins
# move east by as much and stay under the block's pins
set north_pins_from 45.328

# Slice pins on the side edges keep their distance from the north edge
set side_pins_top 43.964

# Target density. The short core is 65.4% full, so the placer takes no
# target under 0.66 (a target of 0.62 gave the same placement). At 0.70,
# run 52 packed the mask copy into the west 60 um at 250 um2 of its cells
# in each 20 um column, against about 115 in the base, and global routing
# overflowed where its wires leave it eastward, at x 42 to 50 um; at 0.66
# (run 53) global routing ended with no overflow.
set place_density 0.66

# Clock wires on M4 to M6, as in the slice. The short core has 10% fewer
# horizontal tracks than the base's for the same wires, and with the clock
# on M5 and M6 alone the tree took a fifth of M6, where 495 of run 43's 661
# global-route overflows lay.
set min_clock_layer M4

# VDD and VSS M5 straps half a pitch apart. Side by side, both nets' via
# stacks to the M2 rails fall in one global-route column, whose horizontal
# capacity they cut to about 19 tracks: run 50's global route overflowed 223
# times, all in those columns. On the same placement with the straps 2.7 um
# apart it overflowed 40 times, 2 of them horizontal. Every rail still
# meets a strap of its net every 5.4 um.
set m5_strap_spacing 2.58

# Hold is repaired on the global routes only where it misses, and the ECO
# repairs the rest on the routed wires. With the stage's 10 ps margin, 330
# endpoints took hold buffers among the packed cells, the incremental route
# ended congested and the last slew repair did not end (run 60's trials);
# with none, 34 buffers went in and the stage ended with hold met (run 61).
set route_hold_margin 0
