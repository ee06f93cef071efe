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
