First pass: routing the router and the top to the end
====================================================

Detailed routing passes
-----------------------

The router's first detailed route (run 20, 766a13c, 8 threads) and the
top's (run 22, a82cb2f, 6 threads) did not finish in the pass that started
them. Their logs give the curve of each, violations after each pass of
``detailed_route``:

========= ============================= =============================
pass      router (run 20)               top (run 22)
========= ============================= =============================
0         38,184 (30 min)               26,544 (46 min)
1         12,957 (30 min)               7,750 (54 min)
2         11,993 (26 min)               6,530 (42 min)
3         2,644 (14 min)                1,349 (31 min)
4         1,425 (6 min)                 717 (26 min)
5         1,135 (6 min)                 not reached
6 to 8    942, 798, 675 (20 min)
9 to 16   540 to 184 (58 min)
17 to 19  1,728, 399, 192 (49 min)
========= ============================= =============================

From the ninth pass on, the router took 1 h 47 min to go from 675 to 192,
with one worker at a time running for up to ten minutes, and it never
reached zero. A first pass costs about the same CPU time per cell on both
partitions (the slice's: 76 CPU minutes for 10,211 cells in run 15; the
router's: 216 for 36,588), but the slice was clean after 5 passes and the
router needs many more. At global route
the router used 70.7% of M2 and 73.7% of M4 after derating: it is a routing
level, about 463 mm of wire on 9,437 um2.

Both levels are still to be reworked for routing. Until then the route
stage stops the router after 9 passes and the top after 6
(``flow/backend/backend.tcl``), and sign-off counts what is left. Detailed
routing repeats exactly at a fixed thread count, so runs 23 and 25 repeat
runs 20 and 22 up to those passes.

ECO on a routed database
------------------------

Every earlier ECO trial on the routed slice lost the routing: detailed
routing after 11 hold buffers found 385,044 violations. The ECO stage
extracted the database in memory before its repairs, which drops the
router's patches, so the router then rebuilt the whole block. It now times
on the SPEF that the route stage wrote.

A trial on a copy of the slice's routed database (5_route.odb of run 15,
with a 10 ps hold margin so that there is something to mend, 2 threads,
``ROUTE_ITERATIONS=4``): 11 hold buffers, 22 nets to route, then

========= ============ ==========================================
pass      violations   time
========= ============ ==========================================
0         242          37 min
1         163          37 min (30 on M1 and 132 on M2, all metal spacing)
2         stopped      
========= ============ ==========================================

So the wires stay, but each of the first two passes after a change of 11
cells took as long as a first pass of the route stage, and metal-spacing
violations on M1 and M2 stayed where the new cells went. On the router the
route stage's first three passes took 86 minutes. The ECO stage therefore
repairs only a database that the route stage left clean, and keeps any
other as routed, saying so in its summary. The router's and the top's
misses of this pass go to their next routing instead.

Router to GDS (run 23)
----------------------

``make build/sru_router/base/final.gds`` (8 threads) from the global route of
runs 19 and 20 (766a13c), then the views. The route stage was started at
b0796be with ``ROUTE_ITERATIONS=8``, the default that 01c0d5f then
committed; the ECO, finish and GDS ran at 6753f6c. Detailed routing
repeated run 20's passes exactly and stopped after the ninth, at 675
violations, in 2 h 37 min (slower than run 20 because the machine was
shared for part of it):

.. code-block:: text

   == sru_router/base route: 675 routing violations: {Metal Spacing} 54 Short 191
      Lef58SpacingEndOfLine 59 Lef58EolKeepOut 292 Recheck 10 Lef58CutSpacingTable 62 {Cut Short} 7
   == sru_router/base eco: eco: 675 routing violations left by the route stage; no repair,
      copied 5_route.odb to 5_eco.odb

The finish stage's own timing on the extracted wires:

.. code-block:: text

   setup WNS -127.3 ps, TNS -24617.3 ps, worst slack -127.3 ps (slow)
   hold WNS -23.9 ps, TNS -97.8 ps, worst slack -23.9 ps (fast); hold WNS -4.5 ps (slow)
   clock insertion at the flops 338.4 ps mean, 310.3 to 412.3 ps (slow, late), spread 102.0 ps over 7466 flops
   cells 36588, SLVT 254 (0.7%), hold buffers 8313
   utilization 64.5% (cells 5625.0 um2, macros 0.0 um2)

The LEF view written from the final database is the same file as the one
from the tree stage (views_cts) that the top was routed against.

.. image:: pictures/sru_router_base_routed.png

Sign-off of the routed router
-----------------------------

``signoff run signoff/sru_router.toml -j 8 --record`` on run 23 at 678c260,
in 40 minutes: SIGNOFF FAIL. Sixteen checks failed only on pending rows
under which nothing failed any more (gatesim, equiv, rtl, crossings,
placement, macros, grid, antenna, power, ir, corners, parasitics, sdc,
constrained, exceptions and record), and those rows are removed. The real
misses:

======================= ================================================================
check                   miss
======================= ================================================================
structure               rb_valid[0..3] unread; by design (the pop schedule reads the data two edges after each pop), now an [[allow]] entry; ``--only structure`` then passes
routing                 664 violations left by the route stage
drc                     44 deck violations (M4 to M6 and V4, V5 spacing, two M4 bends) at the same spots
lvs                     49 shorts at the same spots
slack                   setup -126.9 ps at SS (scan_out[0] in functional mode); 583 endpoints miss, the worst regw_ready to regw_quad at -84.5 ps; hold -23.9 ps at FF (28 scan inputs of the queue)
electrical              436 pins over the slew limit at SS (worst 635.5 ps), 2 over capacitance
clocks                  port-register skew 52.2 ps (limit 47.2 ps), one clock pin at 69.3 ps of slew at TT
======================= ================================================================

Its figures (``runs/signoff.csv``): setup -126.9 ps, hold -23.9 ps, IR drop
0.48% (limit 1.0%), power 24.1 mW, clock skew 95.6 ps, 44 deck violations,
460,876 um of wire, coverage 100% of lines and 98.4% of branches.

The project's own checks on the final database: scan shift through all 20
restitched chains passed (``make check-scan-shift LEVEL=sru_router
SCAN_SHIFT_STAGE=final``, 212 s); SLVT 0.7% of 36,588 cells
(``make check-vt``); flop skew 102.0 ps against the 94 ps limit, a miss
(the router's session of ``make check-clock-skew``). That session first
stopped on four unannotated drivers, rb_valid[0..3], which drive no pin;
the check now lets such ports through, and its broken cases still fail.

Next for the router: room for routing (its outline or M7), the slews and
the hold buffers that global route's repairs leave, and the three path
classes above, then a route stage that converges.

Top to GDS (run 25)
-------------------

The top's route stage was started at b0796be (6 threads) on its global
route of run 21, with ``ROUTE_ITERATIONS=5``, the default that 01c0d5f then
committed. It was placed, clocked and routed against the router's tree-stage
views (``SRU_ROUTER_VIEWS=build/sru_router/base/views_cts``) and the slice's
final views. Its ECO, finish and GDS ran at 6753f6c on the final views of
both partitions. Detailed routing repeated run 22's passes and stopped after
the sixth, in about 5 hours on a shared machine:

.. code-block:: text

   == sru/base route: 429 routing violations: Short 309 Lef58CutSpacingTable 17 {Metal Spacing} 69
      Lef58EolKeepOut 22 Lef58SpacingEndOfLine 2 Recheck 10

The 429 lie on M3 (150 shorts, 32 spacing), M6 (112 shorts) and M7 (36
shorts, 32 spacing), where the guided wires across the slices run.
Timed against the router's tree-stage views, the routed top had -37.8 ps of
setup and -19.7 ps of hold. On the final views the finish stage reads:

.. code-block:: text

   setup WNS -129.0 ps, TNS -1403.3 ps, worst slack -129.0 ps (slow)
   hold WNS -19.7 ps, TNS -2918.4 ps, worst slack -19.7 ps (fast); hold WNS -23.6 ps (slow)
   cells 18275, SLVT 507 (2.8%), hold buffers 528
   utilization 79.8% (cells 2882.4 um2, macros 31486.9 um2)

The worst setup path is the router's own scan_out[0] in functional mode,
which reaches the block's scan_out[32] through the router's view. The worst
hold paths are the tile inputs into the slices of run 21. The ECO stage did
not run, because the route stage left violations.

.. image:: pictures/sru_base_routed.png

(The picture draws the partitions as outlines. The top's own logic is
under the router, and its tile wires cross the slices.)

The project's own checks on the final databases of all three levels:

========================= =================================================================
check                     result
========================= =================================================================
flat timing               95,724 cells; func SS setup -96.2 ps (106 endpoints, the worst scan_out[32]); func FF hold -23.9 ps (197 endpoints, in the router); shift FF hold -26.0 ps (615, the worst u_router/regw_quad[293]_reg/D); 3 endpoints unconstrained in shift mode
clock skew                slice 31.2 ps (pass), router 102.0 ps, top 100.5 ps, against 94 ps; flat, the router's flops arrive up to +83.9 ps from the top's own, against 47 ps
kept pins                 pass: 2,419 pins keep their edges, and their places on the north, south and west edges
Vt mix                    pass: SLVT 0.4% (slice), 0.7% (router), 2.8% (top)
scan shift, top           pass: 9 chains in 145 s
========================= =================================================================

Two of these checks first stopped on unannotated drivers: register-file
data bits and cells whose outputs nothing reads. Such a driver has no wire
to extract, so the checks now let through any driver whose net reaches no
other pin. The kept-pin check at first compared against a pin list left
over from before 766a13c; it now rebuilds the list from the base floorplan
before it compares. The broken case of each check still fails.

The block holds 95,707 placed cells in the final databases (four slices of
10,211, the router's 36,588 and the top's 18,275), against about 110,000.

No whole sign-off run of the top was made in this pass: the top reached
GDS at its end, and drc alone took 34 minutes on the slice, which covers an
eighth of the die's area.

Sign-off of the routed top (run 25)
-----------------------------------

``signoff run signoff/sru.toml`` on run 25 at e595bf7 with the checks in two
parts, because the deck takes most of a top's time: every check but drc
(``--only ... -j 4``, 53 minutes), and drc alone (``--only drc -j 3``, 2 h
10 min on 94 of the die's 470 windows). Neither part is recorded in the
sign-off record, which takes only a whole run. ``patience = 4`` in
``signoff/sru.toml`` allows the top's tools four times a partition's
time-outs.

Fifteen checks failed only on pending rows under which nothing failed any
more (gatesim, equiv, rtl, crossings, placement, macros, grid, antenna,
power, corners, parasitics, clocks, sdc, constrained, exceptions), and those
rows are removed. The real misses:

=========== =====================================================================
check       miss
=========== =====================================================================
structure   31 unread APB inputs: ``apb_paddr[1:0]`` (word addresses) and ``apb_pwdata[31:3]`` (no writable field is wider than three bits); by design, now an [[allow]] entry, and ``--only structure`` then passes
routing     510 violations and 231 shorts: 216 on M2 to M4 among the top's own cells at x = 150 to 300 um, 282 on M6 and M7 over slices 0 and 2
ir          5.39% on VDD (37.7 mV at u_slice2) and 4.42% on VSS, against 2.0%
lvs         sru_slice and sru_router not drawn as in their own GDS, so nothing was traced
drc         5,386 markers in 8 judged rules on 94 windows (M4 width, spacing and bends, 5,372 of them), and the same two cells as lvs
slack       setup -126.8 ps (scan_out[32]) and -37.8 ps (the top's own u_control); hold -26.0 ps at SS (regw_ready into the router) and -20.6 ps at FF (tile inputs into the slices)
electrical  43 pins over the slew limit at SS (worst 396.9 ps); 2,136 ports reach a partition's pin with no buffer at the top
levels      the router fails (run 23); the slice's record was older than an RTL change in the router's queue, which its run also reads
=========== =====================================================================

Its figures: power 202.2 mW on the workload at TT (each slice counted at
the 40.76 mW of its own run, the router at 24.14 mW), clock skew 94.0 ps,
port skew 29.5 ps, 304,067 um of wire, coverage 99.7% of lines and 99.2% of
branches, mutants 96.7% and 90.0%.

The slice's whole run was made again (``signoff run signoff/sru_slice.toml
-j 4 --record``, on its final database of runs 15 and 24): SIGNOFF PASS, with
the same figures in ``runs/signoff.csv``.

Two causes were read from the reports:

- **The partitions' cells.** Each partition's GDS carries the kit's cells
  it uses and the via cells that its own DEF generated, and the flow's
  stream script reads every file into one layout with KLayout's default,
  which adds a second cell's shapes to a cell of the same name. In the
  top's GDS every kit cell inside a partition was drawn up to three times
  (the shapes inside sru_slice counted 252,097 on layer 1 against 84,045 in
  the slice's GDS), and ``VIA_VIA45_1_2_58_58``, which the top's DEF and the
  router's both generate with different M4 enclosures (0.48 x 0.384 um at
  the top, 0.416 x 0.096 um in the router), took the shapes of both, in
  every partition that uses it. A first fix that let each file's cell
  overwrite the one before matched the partitions' cells (lvs: 0 cells
  differ) but gave the top's vias the router's enclosure (lvs: 1,056 wires
  and vias of the database missing from the GDS, 7 shorts). The stream
  script ``flow/lib/stream_gds.py`` now reads the kit's files once, copies
  each partition's top cell into the DEF's empty cell, takes kit cells from
  the kit and copies the partition's other cells under its name as a
  prefix. The two partitions' cells then hold the same shapes as their own
  GDS on every layer, and the top keeps its own via cells.
- **The drop.** The voltage report has one node for each partition, and
  the five lowest nodes of the die are the five partitions' nodes (slice 2
  at 662.3 mV, slice 3 at 663.4 mV, the router at 688.2 mV). A slice's
  58 mA entering at one node goes through one M6 to M7 via array, while the
  top's own cells read at most 11.5 mV (1.6%), and those at a register
  file, which the analysis also feeds at one node. Whether a drop measured
  this way stands for the partitions' spread supply pins is not settled;
  the row stays open with the figure.

On the GDS streamed again, ``signoff run signoff/sru.toml --only lvs``: the
cells and every wire, via and pin of the database match, the 2,421 ports
carry their labels, no net is open, and 7 shorts remain where the route
stage left its violations (VDD to VSS to two signal nets, two of the
``tile2_ld_data`` wires, and five more pairs).

``--only drc`` on the same GDS (``-j 4``, 39 minutes, the same 94 windows):
16 markers in 5 judged rules, against 5,386 in 8 rules on the GDS of the
old stream. The M4 width, spacing and bend markers over the whole die came
from the via cell that held two enclosures. Left: 10 of M7 spacing at x =
375 to 383 um and single markers of M4, M5, V4 and V5 spacing at (195, 86)
um, where the route stage left its violations.
