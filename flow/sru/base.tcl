# Top level, base floorplan

# Die in microns, long edges against the shader core (north) and the
# raster and tile write-back (south)
set die_width 462.0
set die_height 96.0
set core_margin 1.08

# Partitions from the die edges. The side and middle channels follow from
# these and the partitions' sizes, and must not exceed channel_max. The
# south and router's north gaps hold rows for the port buffers and their
# hold buffers, and the north slices keep only the core margin above them.
set slice_gap_x 3.0
set slice_gap_north 1.26
set slice_gap_south 4.74
set router_gap_north 4.0
set channel_max 10.0

# Deferred-quad queue at the south-west corner of the top region, pins
# facing east towards the table
set queue_inset {1.08 2.16}

# North, south and west pins keep their places in the second revision,
# which narrows each slice, moves the centre column west by as much and
# cedes twice that at the east end of the die. Each pin therefore stays
# inside the span that its partition covers in both revisions, with room
# for a narrowing of up to second_narrowing (11.328 um at 55%).
set second_narrowing 14.0

# How far west of its base place the centre column stands in this revision
set column_shift 0.0

# A north slice's tile pins sit this far east of its south neighbour's
set tile_pin_offset 0.144

# Pitch of the pin rows in microns
set north_pitch 0.096
set south_pitch 0.384
set west_pitch 0.096
set east_pitch 0.096

# Bumps for each supply on a 50 um grid, VSS half a pitch east of VDD,
# with 16 um pads. Each pad sits over a group of M9 straps of its net, here
# four straps of the deck's widest M9 (2.0 um) spanning 15.8 um. With the
# first column at 18.5 um, the last VDD strap ends 35.6 um from the east
# edge and the first VSS strap starts 35.6 um from the west edge.
set bump_pitch 50.0
set bump_pad 16.0
set bump_first_x 18.5
set bump_straps_per_pad 4
set bump_strap_spacing 4.6
set bump_strap_width 2.0
