# Bank slice, second revision floorplan

source flow/sru_slice/base.tcl

# The core holds the base's scan-inserted cells and register files
# (2,539 um2 at the base's floorplan) at 55%, so it needs 4,616 um2. At the
# base's height that is 2,083 sites, and the die is again 0.024 um over a
# whole number of M5 tracks. The slice loses 11.328 um at its east edge,
# where its router and control pins move with the edge, and keeps its
# register files and tile pins where the base has them.
set die_width 114.648
