Router: fewer hold cells, clock on M5 and M6, chains that end at their pins
===========================================================================

Run 26 rebuilt the router from its floorplan (``make
build/sru_router/base/5_route_global.odb`` with ``BUILD`` pointing at a trial
folder, 8 threads) after three changes, each from a cause read in run 23:

1. **Hold cells.** Hold repair inserted 8,313 BUFx2 cells, 23% of the
   router's 36,588 cells. The platform's *xp* pattern bars the kit's HB
   delay buffers; the router now lets hold repair use HB1xp67 to HB4xp67
   (``hold_delay_cells`` in ``flow/sru_router/setup.tcl``, applied by
   ``repair_hold`` in ``flow/backend/backend.tcl``). A trial on the tree
   stage's database showed that repair then picks HB4xp67.
2. **Clock layers.** On M4 and up, the routed tree had a spread of 110.1 ps
   at global route against 51.1 ps on the tree stage's estimate. In the
   final database of run 23, the read-data gate's west branch arrived 30 to
   40 ps after its east branch over the same distance: its wires ran
   through the M4 column at x = 60 to 80 um, where M4 was 78% used. The
   router's clock now routes on M5 and M6 (``min_clock_layer``), M5 being
   45% used; the tree stage's estimate already takes M5.
3. **Chain ends.** The chain restitched leaf by leaf ended on a flop far
   from its pin: ``read_data[129]_reg`` drove ``scan_out[0]`` over 33.6 fF
   with 441.9 ps of slew, the worst path of run 23 (-126.9 ps in functional
   mode). ``restitch::end_near_outlet`` in ``flow/scan/restitch.tcl`` now
   puts the leaf of the flop nearest the outlet last, and that flop last.

Placement is unchanged by these (the tree stage's first lines repeat run
23's). At the tree stage and at global route, against run 23:

=================================== ===================== =====================
figure                              run 23                run 26
=================================== ===================== =====================
cells after the tree stage          34,485                30,959
hold buffers after the tree stage   6,268                 2,742
tree stage: setup WNS, hold worst   -18.4 ps, +9.4 ps     -18.6 ps, +7.8 ps
global route: overflow              0, then 289           0, then 0
usage M2, M3, M4, M5, M6            76.7, 68.6, 78.4,     69.1, 57.2, 71.9,
                                    45.3, 67.8%           33.6, 64.6%
flop spread at global route         110.1 ps              87.7 ps
setup WNS at global route           -108.9 ps             -61.5 ps
hold worst at global route          -23.2 ps              +7.4 ps
pins over the slew limit            152                   32
cells, hold buffers at global route 36,588, 8,313         31,814, 3,547
global-route stage time             2,528 s               593 s
=================================== ===================== =====================

The worst paths left are the ``regw_ready`` class: from the pin through
four BUFx24 wire buffers (about 100 ps) to the select's inverter, then a
two-stage tree to about 600 AO22 selects, against registers clocked 54 ps
before the level's mean. The earliest registers behind the output gate come
at 276 ps, while the gate's registers average 322 ps and the level 331 ps,
so moving the whole subtree later by its mean would not reach them.

A trial that measured the output gate's registers again at global route
and added delay buffers there (runs 26b and 26c, not kept) showed this: on
routed estimates the subtree's mean was 8.6 ps early, not 55. Its first
form routed each new buffer incrementally, after which repair stopped with
EST-0104 (inconsistent parasitics state); its second routed the level again
and lost routes to pins (EST-0026). The stage was returned to the tree
stage's balancing alone.

Run 26 to GDS
-------------

``make build/sru_router/base/final.gds`` and the views, in the trial folder
from the global route above (c2a849d, 8 threads), then moved into the
build folder in place of run 23. Detailed routing converged for the first
time on the router, violations after each pass:

========= ======== ======== ======== ======== ======== ======== ======== ========
pass 0    1        2        3        4        5        6        7        8
========= ======== ======== ======== ======== ======== ======== ======== ========
24,776    7,064    5,929    409      49       9        4        4        0
========= ======== ======== ======== ======== ======== ======== ======== ========

in 1 h 38 min (run 20: 38,184 after the first pass and 192 after twenty, in
about 4 hours). Since the route was clean, the ECO stage repaired on the
route's SPEF: 29 cells added or resized, 26 nets torn up and 57 left
without wires, and its detailed route went 1,042, 62, 32, 3, 3, 0 in 28
minutes. The finish stage's own timing:

.. code-block:: text

   setup WNS -99.4 ps, TNS -27884.0 ps, worst slack -99.4 ps (slow)
   hold WNS -8.7 ps, TNS -8.7 ps, worst slack -8.7 ps (fast); hold WNS 0.0 ps (slow)
   clock insertion at the flops 341.9 ps mean, 310.6 to 400.0 ps (slow, late), spread 89.4 ps over 7466 flops
   cells 31842, SLVT 275 (0.9%), hold buffers 3547
   utilization 61.7% (cells 5381.2 um2, macros 0.0 um2)

Before the ECO, hold was met (+2.1 ps); the ECO's slew repairs left one
endpoint at -8.7 ps on the extracted wires. Every failing setup path starts
at ``regw_ready``: on routed wires it loses 99.4 ps where global route
estimated 61.5. The LEF written from the final database is the same file as
run 23's, so the top's wires over the router stay valid.

.. image:: pictures/sru_router_base_routed.png

Sign-off of run 26
------------------

``signoff run signoff/sru_router.toml -j 8 --record`` (21 minutes): SIGNOFF
FAIL, but routing, drc (0 judged markers on 36 of 114 windows) and lvs now
pass, and only their stale pending rows failed, which are removed. The
misses left:

=========== =====================================================================
check       miss
=========== =====================================================================
slack       setup -98.4 ps at SS and -31.2 ps at TT, 564 endpoints, all from ``regw_ready``; hold -8.7 ps at FF on one scan input (``u_queue.g_entry[0].stored[247]_reg/SI``)
clocks      one clock pin (``read_context[24]_reg/CLK``) at 84.4 ps of slew at TT, against 60 ps; port-register skew 31.2 ps passes
electrical  10 pins over the slew limit at SS (worst ``unpack_enable[13]_reg/D``, 354.1 ps), 7 at FF
=========== =====================================================================

Its figures (``runs/signoff.csv``): setup -98.4 ps, hold -8.7 ps, IR drop
0.42%, power 21.5 mW, clock skew 84.0 ps, 407,097 um of wire, coverage 100%
of lines and 98.4% of branches.

The project's own checks on run 26: scan shift through all 20 chains passes
(``make check-scan-shift LEVEL=sru_router SCAN_SHIFT_STAGE=final``, 176 s);
SLVT 0.9% of 31,842 cells; flop skew 89.4 ps, within the 94 ps limit, where
run 23 had 102.0 ps. Flat timing with the top of run 25 (90,978 cells):
setup -48.8 ps at SS in functional mode (the worst at
``u_router/unpack_enable[13]_reg/D``), hold -20.1 ps (func) and -31.7 ps
(shift) at FF; the router's flops arrive up to +87.5 ps after the top's
own, against 47 ps, since the top's tree was balanced against run 23's
tree-stage views.

Next for the router: the ``regw_ready`` select (a buffer tree built for
timing from the pin, or a floorplan that puts the pin among its output
registers' span), the read-context registers' clock slew and data slews,
and an ECO that keeps hold.

The top on run 26's router
--------------------------

The router's LEF is unchanged, so the top of run 25 stands as routed; its
GDS was streamed again with run 26's router GDS. ``signoff run
signoff/sru.toml --only slack,lvs -j 8`` (7 minutes): the router's scan
output no longer misses (it did by 126.8 ps on run 23's views). Setup
-37.8 ps at SS in the top's own ``u_control`` (100 endpoints, as on run
23's views). Hold -33.7 ps at SS, -29.1 ps at TT and -24.2 ps at FF, all
from the ``regw_ready`` port into the router, whose flops arrive up to
87.5 ps after the top's own: the top's tree is balanced against run 23's
tree-stage views. lvs: the same 7 routing shorts, and nothing else.
