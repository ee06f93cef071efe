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
