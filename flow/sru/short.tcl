# Top level, second revision floorplan

source flow/sru/base.tcl

# Each slice is 11.328 um narrower than the base's, so the centre column
# stands that far west and the east slices twice that. The die cedes a
# strip of 22.656 um at its east end.
set column_shift 11.328
set die_width 439.344

# Bump columns start 3 um east of the base's. With the base's first column
# at 18.5 um, the ninth VSS column would stand on the east edge with one of
# its straps inside the core, and the power stage stops on a group that is
# not whole.
set bump_first_x 21.5
