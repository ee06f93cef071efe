Second revision: tile wires jog beside their own pins, router ECO edits
======================================================================

Top: where run 63's violations lay
----------------------------------

Run 63 routed the short top with 1,031 violations left. Read from its
``5_route_drc.rpt``, every one lies at y < 8 um and x 340 to 400 um, in the
south channel under the east slices (400 on M4, 318 on M2, 142 on M3). The
tile ports keep the base's x on the south edge, while the narrower slices'
tile pins stand 22.656 um further west at the east end, so each of the 520
east tile wires jogs 22.656 um. The wires of the north slice (``tile2_*``),
which cross ``u_slice3`` on M7, took their M7 tracks at their slice pins
(the base's plan in ``flow/sru/crossings.tcl``), so they jogged in the south
channel too: traced from the routed database, ``tile_ld_data[40]`` of
``u_slice2`` ran on M4 and M6 at y 1.7 to 4.6 um from x 403 to 380 before
rising on M7 at x 380.752. With both slices' buses in the 4.75 um channel,
about 188 wires crossed each vertical cut there (22.656 um over the pin
pitch of 0.24 um per slice), against some 250 horizontal tracks on M2, M4
and M6, whose M2 also serves the port buffers' rows.

The fix (commit 9bb1d54): in the second revision a crossing wire takes its
M7 track at its outer end, the buffer next to its block pin
(``crossing_track_end outer`` in ``flow/sru/short.tcl``), so a north slice's
wire rises at once and jogs in the middle channel beside its own pins. Each
channel then carries one bus's jog, about 94 wires a cut. The base keeps
``inner``, its plan before.

Run 64: the short top on the router's final views
-------------------------------------------------

Run 64 placed the short top again on the slice's final views (run 50) and
the router's final views (run 62), as a clean ``make signoff VARIANT=short``
does, with the fix above, at 8 threads.

================== ================ ============ ============ ============
stage              setup at SS (ps) hold at FF   overflow or  run time
                                    (ps)         violations
================== ================ ============ ============ ============
tree               +18.8            +10.1                     1,214 s
global route       +24.0            +10.0        0            626 s
routed, extracted  -0.7             +0.2         2            3,901 s
ECO (Vt round and  +11.0            +0.2         0            2,779 s
round 1)
================== ================ ============ ============ ============

Detailed routing went from 41,921 violations after its first pass to 2,910,
2,404, 90, 4 and 2 (two M3 shorts to VSS at x 202 to 213 um), against
28,442 to 1,031 in run 63. The ECO swapped 10 cells' Vt (setup from -0.7 to
+10.8 ps), and its first round added or resized 13 cells, tore up 389 nets
with the two of the violations, and routed them clean in 2,731 s. The
final database has 20,836 cells, 568 hold buffers and 2.6% SLVT cells.

The whole sign-off run (``signoff run signoff/sru-short.toml -j 6
--record``, 1,571 s) gives SIGNOFF FAIL on two checks and passes the other
28, among them slack (setup +11.0 ps at SS, hold +0.4 ps), clocks,
electrical, DRC, LVS, routing, equivalence and the frozen logic:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1140 s
           fail drop/VDD: 2.439 % (at most 2), 17.1 mV at u_slice2 (379.023, 72.429)
           fail drop/VSS: 2.83 % (at most 2), 19.8 mV at u_slice1 (60.345, 25.245)
   FAIL  levels       1 of 2 items passed, 0 s
           fail sru_router: build/signoff/sru_router-short/report.json says FAIL

The IR items fail at the partitions' centres, as in the base: sign-off puts
each partition's whole current on one node there (the ``tool:`` row of
``signoff/pending``). The levels item reads the router's own sign-off run.

On the final databases, ``make check-kept-pins VARIANT=short`` passes: 1,104
north, 1,108 south and 124 west pins keep x, y and layer, and the 83 east
pins move by -22.656 um in x in the same order, so the strip measured from
the two final dies is 22.656 um. ``make check-scan-shift LEVEL=sru
VARIANT=short`` shifts 800 cycles through the top's 9 chains and passes in
52 s. ``make check-four-state-gates VARIANT=short`` resets the second
revision's final netlists together (slice of run 50, router of run 62, top
of run 64) and passes its 240 checks in 50 s. ``make check-ir-spread
VARIANT=short``, with each partition's current spread over its pin straps,
reads 1.279% at worst (VSS, in ``u_slice0``) against 2.0%. ``make
handoff-variant VARIANT=short`` writes the short top's 12 hand-off views
(GDS, LEF, netlist, pin file, Liberty and SPEF at three corners, SDC of both
modes) in about 3 minutes.

.. image:: pictures/sru_short_routed.png

Router: ECO edits
-----------------

Run 62's routed router failed sign-off on three classes, each read from its
final database with both corners and its SPEF:

- Setup at 18 ``rb_data`` inputs (-21.0 ps at SS). ``read_data[177]``'s path
  holds two HB4xp67 (113 and 115 ps at SS); its capture clock comes 23.6 ps
  before the mean arrival that the port budget counts from, and its hold
  slack at FF is +67.9 ps, where each HB4 gives about 45 ps. The second HB4
  of each came from run 62's first ECO round, whose hold repair met setup
  on the wires before that round's routing.
- Slew at 16 enable pins: the clock gates split from
  ``u_queue.g_entry[1]``'s share one scan-enable net, ``net9681``, driven by
  a BUFx24 at (106.9, 17.1) um and reaching 29 pins from x 23 to 123 um;
  its far pins read 427 ps at SS. The global-route stage's repair_design read
  443 ps there and left it, and so did the ECO's.
- Clock slew at 7 flops of one leaf, ``clknet_4_4_0_clk_regs``, whose buffer
  stands at (34.0, 22.3) um and whose ``wr_mask`` flops stand at the west
  edge, 37 um away (74 ps at SS).

``flow/backend/eco_edits.tcl`` (commit 16dbee4) adds three edits that a
level or revision asks for by setting their limits, and the short router
asks for all three: a delay cell taken off each path that misses setup or
meets it by less than 10 ps where hold keeps 15 ps without it, a buffer for
the sinks of a signal net over 330 ps at SS, and the top's leaf split for
flops over 62 ps at SS. Tried on run 62's final database, the first took 15
cells off and left ``read_data[177]`` at +94.1 ps of setup and +16.9 ps of
hold.

Run 65 ran the ECO stage again from run 62's routed database with the edits
(a scratch folder, 6 threads). Before the round, on the routed wires, 3
delay cells came off (``read_data[228]``, ``read_data[161]``,
``ctx_data_q[29]``); 13 and 12 enable pins were split off ``net9610`` and
``net9681``, and the 7 flops off their leaf; hold repair added 64 cells.
Its routing left 78 violations, 66 of them at x 6 to 10 um, y 5 to 7 um,
among the south-west port buffers and port registers where the leaf's new
buffer stood (at its flops' centroid), and 8 beside one enable buffer;
routed again on its guides it left 79, so the round was dropped (4,798 s).

Commit b397020 puts the leaf's buffer halfway to the leaf's driver and each
enable buffer a quarter of the way to its net's driver, and has the ECO's
hold repair keep 20 ps of setup slack on the paths that it buffers
(``repair_timing -hold -setup_margin``). Run 66 ran the ECO stage again on
that commit from the same routed database. The same 3 delay cells came off,
the same nets were split, with the leaf's buffer at (17.8, 15.8) um, and
hold repair added 64 cells, unable to meet every check within its margin
while keeping 20 ps of setup (RSZ-0064). Its routing left 2 violations
against none before (38 minutes); routed again on its guides it still left
2 (a short on M5 at (9.2, 6.7) um and a spacing miss to VSS on M3 at
(12.2, 5.4) um, both among the south-west port cells), so this round was
dropped as well (6,325 s).

With three ECOs that missed (run 62's, whose kept round leaves the sign-off
misses above, and runs 65 and 66, whose rounds were dropped), the router of
the second revision stays at run 62, and its settings ask for none of the
edits, so that ``make signoff VARIANT=short`` rebuilds run 62's router. The
edits stay in the flow for a level that sets their limits. The miss stays
in ``signoff/pending`` with run 62's figures; the south-west corner, where
the port buffers, port registers and hold cells of the ``rb_data`` and
``wr_data`` ports meet, is where each routed round broke.
