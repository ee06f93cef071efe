# Top level, second revision floorplan

source flow/sru/base.tcl

# Each slice is 11.328 um narrower than the base's, so the centre column
# stands that far west and the east slices twice that. The die cedes a
# strip of 22.656 um at its east end.
set column_shift 11.328
set die_width 439.344
