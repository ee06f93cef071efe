# Bank slice, base floorplan

# Die and core in microns. The core holds the scan-inserted cells (1,417 um2)
# and the four register files (1,124 um2) at 50%. The width is 0.024 um over
# a whole number of M5 tracks, so pins stay on track in both the R0 and the
# MY copies.
set die_width 125.976
set die_height 43.2
set core_margin_x 1.08
set core_margin_y 1.08

# Register-file pairs against the north core edge, from pairs_from east of
# the west core edge. The four register files draw most of the slice's
# power; at the west core edge they put two slices' files at each end of
# the die, away from the top's bump columns, and the top's drop read 5.39%
# (record: Slice register files away from the die ends). From 10.0 um they
# lie over a bump column of each supply in both the R0 and the MY copy. From
# 15.0 um the east pair reached over the tile port's logic, and global
# routing overflowed (90) over its R0 copy; from 10.0 um it ended with none
# and +2.8 ps of setup (record: Slice register files under the north edge).
set pair_gap 5.4
set pair_spacing 0.0
set pairs_from 10.0

# Tile port on the south edge, inside the span that both revisions and both
# orientations share, and clear of the block's east tenth in the MY copy
set tile_pins_from 46.0
set tile_pin_pitch 0.24

# Router and top-logic pins on the east edge, from the north end down
set east_pins_top 41.9
set east_pin_pitch 0.096
set east_group_gap 1.92
