Second revision: floorplan and placement trial
==============================================

Run: every level of the ``short`` variant through detailed placement with
3 threads, ``make VARIANT=short FLOW_THREADS=3 BASE_BUILD=...`` with
``ABSTRACT_STAGE=3_place_detail``. Each level read the base's netlist and
scan order as they stand: the slice's of commit b16c6f6, the router's of run
28 and the top's of runs 25 to 33. The top was placed against LEF and slow
Liberty views written from the short partitions' placed databases, so its
partitions had no clock tree.

Outlines
--------

The outlines follow the specification's Second revision. At the floorplan
every partition holds exactly the base's cells (the same masters and the same
connections as the base's floorplan database: 7,726 cells in the slice,
22,686 in the router, 15,461 at the top), and every chain was stitched in the
base's order.

============== =============== ============ ========== ========== ======== ==========
level          die (um)        core (um2)   floorplan  placed     slack    congestion
============== =============== ============ ========== ========== ======== ==========
slice, base    125.976 x 43.2  5,079.4      50.0%      51.5%      +4.8     22.0%
slice          114.648 x 43.2  4,616.3      55.0%      56.6%      +6.7     26.5%
router, run 28 187.92 x 50.22  8,727.0      49.3%      52.2%      -3.9     45.4%
router         187.92 x 45.36  7,824.2      55.0%      58.1%      -37.3    53.4%
top, run 33    462.0 x 96.0                                       +0.6     18.3%
top            439.344 x 96.0                                     +2.0     19.0%
============== =============== ============ ========== ========== ======== ==========

Utilization is ``make check-utilization VARIANT=short STAGE=3_place_detail``
(floorplan: the scan-inserted netlist, placed: every logic cell). Slack is
the worst at SS with placement parasitics and ideal clocks, in ps, and
congestion the share of routing resources at a global route for estimate,
with no overflow on any layer in any run. The base top of run 33 was placed
on the partitions' final views.

The router's worst paths run from the output stage's select copy
``u_queue.g_select_copy[15].u_select.value_reg`` to ``regw_data`` (-37.3 ps
to ``regw_data[495]``), in a core 10% smaller than run 28's. It stays within
the first-pass figure of -47 ps.

The top's floorplan gave these channels, each within 10 um:

=============================== ===========
channel                         width (um)
=============================== ===========
beside the centre column        8.04, 8.06
between the slices              3.60
west edge, east edge            3.024, 3.0
north slices to north edge      1.248
south slices to south edge      4.752
router to north edge            3.984
=============================== ===========

The die is 439.344 um wide, so the strip is 22.656 um.

Kept pins
---------

``flow/checks/kept_pins.py`` compared the second revision's top at
floorplan and at placement with the base:

================================== =================================================
base                               result
================================== =================================================
floorplan of run 33                PASS: 1,104 north, 1,108 south and 124 west pins
                                   unmoved, 83 east pins 22.656 um west in order
placement of run 33                PASS, as above
pin list of run 33's floorplan     PASS, against the database and the short pin list
floorplan of run 25                FAIL: north and south pass, every west and east
                                   pin 1.728 um lower
================================== =================================================

Run 25's floorplan predates the gaps of run 30 (4.74 um south, 1.26 um
north), which moved the middle channel and with it the west and east pin
rows by 1.728 um, so that failure is the base's own change. A base top
floorplanned with this branch's scripts gave the pins of run 33 exactly. The
check's new database case (``make check-kept-pins-bad``) failed on every
planted fault, one line for each moved pin:

.. code-block:: text

   FAIL north pins: 1 wrong
     north pins: regw_ready at (227.676, 95.880) on M5, then (227.724, 95.880) on M5
   FAIL south pins: 1 wrong
     south pins: tile2_st_valid at (381.948, 0.120) on M5, then (359.292, 0.120) on M5
   FAIL east pin order: 2 wrong

Power grid
----------

The first power stage used the base's bump map and stopped:

.. code-block:: text

   Error: power.tcl, 88 power: VSS bump column 8 has 1 M9 straps, not 4

The ninth VSS column (x = 443.5 um) stands on the new east edge, and its
first strap (x = 436.6 um) still lies inside the core. The trial moved the
first bump column from 18.5 to 21.5 um to get past this. The bump map is the
chip's, so the power stage now keeps it and accepts a group that the die's
edge cuts, with each column's straps counted against those that lie wholly
inside the core. On this placement's floorplan the stage then gives 9 VDD
columns of 36 straps (648 feed points) and 9 VSS columns of 33 straps (594
points), the last with one strap.

Not checked
-----------

Nothing was routed, and no level has a clock tree, an extraction, a drop
analysis or a sign-off run. Each east slice's 260 tile pins stand 22.656 um
west of the block's tile pins, so these 520 wires run along the south
channel, and their routing is untested. ``make check-floorplan`` of the top
fails on the utilization window, the halos and the M9 supply for both
revisions, because its rules are the partitions'. The placements above were made
with the bump columns 3 um east, which changes no cell's place, only the M9
straps.
