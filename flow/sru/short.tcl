# Top level, second revision floorplan

source flow/sru/base.tcl

# Each slice is 11.328 um narrower than the base's, so the centre column
# stands that far west and the east slices twice that. The die cedes a
# strip of 22.656 um at its east end.
set column_shift 11.328
set die_width 439.344

# The east slices' tile pins stand 22.656 um west of their block pins, so
# each tile wire jogs that far. On tracks at the slice pins (the base's
# plan) both east slices' wires jogged in the south channel, about 188 of
# them across each cut at x 350 to 413 um, and detailed routing ended there
# with 1,031 violations, every one at y < 8 um (run 63). A north slice's
# wire takes its M7 track at its buffer instead and jogs in the middle
# channel, next to its own pins, which halves the south channel's load.
set crossing_track_end outer
