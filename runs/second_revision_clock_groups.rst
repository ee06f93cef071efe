Second revision: the router's clock gates split as the base's
==============================================================

Runs 59 to 62: the ``short`` router from run 56's placement (commit
560c70b), tree stage and global route, ``make VARIANT=short
FLOW_THREADS=4``, and in run 62 detailed route, ECO, finish and a whole
sign-off run at 8 threads. Trials that changed a setting were made in scratch
copies of the checkout, each with its own build folder, and only the
settings kept here were committed.

Cause
-----

Run 56's global route ended with 419 hold endpoints, nearly all shift
paths, and the repair's buffers among the packed cells congested it. The
second revision keeps the base's scan chains, so that its netlist keeps the
base's logic, and the base orders each chain leaf by leaf under the gates
that its own tree stage split by place. The short router split its gates by
its own places, so that neighbours in the base's chains hung under other
gates. Counted along the chains on the tree-stage databases (7,454 shift
paths):

=========================== ========= ================= ===============
tree                        one leaf  two leaves of one two gates
                                      gate
=========================== ========= ================= ===============
base (run 39)               5,697     53                1,704
short, run 56               3,841     636               2,977
short, run 62               4,722     845               1,887
=========================== ========= ================= ===============

Each path between two subtrees needs hold margin for the skew between
them, and that skew grows on the global routes: the flops' spread went from
45 to 52 ps at the tree stage to 72 to 114 ps on the global routes in every
trial below. Leaf clock nets are routed on the signal layers (the clock
layer range holds only for the nets above the leaves), 79% of their length
on M1 to M3 in the short router against 72% in the base.

Fix
---

``flow/scan/clock_groups.tcl`` writes each register's gate and leaf from
the base's tree-stage database, and the short router's tree stage
(``flow/backend/clock_groups.tcl``) splits each wide gate into the base's
groups, halving a group whose sinks the new placement spread over more than
50 um of width plus height (114 of them). The stage reports the shift paths
between subtrees after the tree is built.

On the global routes, hold is repaired only where it misses
(``route_hold_margin`` 0 in the router's second-revision settings), and the
ECO repairs the rest on the routed wires with its own margin.

Trials
------

================================== ========= ============ =================== ============ ===================
trial                              hold      flops'       hold before repair  overflow     outcome
                                   buffers,  spread,      (FF, WNS / TNS)     first /
                                   tree      tree /                           final
                                   stage     global route
================================== ========= ============ =================== ============ ===================
run 56 (split by place)            2,717     52.3 / 72.2  -16.9 / -810.3      0 / (stall)  last slew repair
                                                                                           does not end
run 59: base groups, leaves        2,149     52.1 / 114.0 -35.1 / -1,263.6    3 / -        stopped: a 100 um
merged within 20 um                                                                        leaf, 140 ps of
                                                                                           clock slew
run 60: groups halved at 50 um,    2,207     46.0 / 90.7  -29.8 / -664.7      0 / 1        setup -142.0 ps,
leaves merged within 20 um                                                                 18 slew misses
leaves merged within 10 um         2,198     46.7 / 83.2  -37.4 / -2,102.6    0 / -        stopped in the last
                                                                                           slew repair
no leaf merge, stage margin 10 ps  2,196     44.8 / 76.6  -16.5 / -144.7      0 / -        330 endpoints
                                                                                           buffered, route
                                                                                           congested; stopped
hold margin 30 ps in the tree      8,592     -            -                   -            tree stage at
stage (both trees above)                                                                   78.3% and -48.1 ps
                                                                                           setup; stopped
no leaf merge, margin 2 ps         2,196     44.8 / 79.0  -16.5 / -144.7      0 / 0        setup -65.1 ps, 7
                                                                                           slew misses
run 61: no leaf merge, margin 0    2,196     44.8 / 76.6  -16.5 / -144.7      0 / 1        setup -31.1 ps, hold
                                                                                           +0.1 ps, 27 slew
                                                                                           misses (scan enable)
================================== ========= ============ =================== ============ ===================

Merging leaves onto the base's leaves took the paths between two leaves of
one gate from 845 to 186 (20 um) and 319 (10 um), but the merged leaves
reached up to 40 um and the global routes read the tree later: the one
leaf of run 60 whose slew was worst (115.6 ps, ``u_mask_copy.entry[739]``,
40.8 um of half-perimeter) was routed from y = 4 um up to the north edge and
back. It was left out.

In run 60 the first timing repair's hold buffers at the ``rb_data`` port
registers were legalised away from their loads (an HB4 delay cell driving
12.4 fF) and those inputs missed setup by up to 142.0 ps. With no margin on
the global routes, run 61 added 34 hold buffers there against 124, and the
stage ended:

.. code-block:: text

   setup WNS -31.1 ps, TNS -765.9 ps, worst slack -31.1 ps (slow)
   hold WNS 0.0 ps, TNS 0.0 ps, worst slack 0.1 ps (fast); hold WNS 0.0 ps (slow)
   clock insertion at the flops 282.5 ps mean, 246.6 to 323.2 ps (slow, late), spread 76.6 ps over 7474 flops
   cells 30100, SLVT 173 (0.6%), hold buffers 2239
   global-route overflow (H, V, total) 1 0 1

Its worst setup path is ``res_valid`` into the result gate's split
enables (-31.5 ps), and its 27 slew misses are all scan-enable pins of
``u_queue.g_entry[1]``'s gates and flops.

Run 62 is the committed flow in the project's own build folder: its tree
stage database is byte for byte run 61's, and its global route gives run
61's figures again.

Route, ECO and sign-off
-----------------------

Run 62 routed in nine passes (29,501 violations after the first, 0 after
the last, 40 minutes). The ECO's first round repaired 4 hold misses and
half of the slew misses with 119 cells and routed clean. Its second round
left 15 violations after routing the whole block again on its guides, so
it was dropped, and the first round stands.

================== ================ ============ =============== ============
stage              setup at SS (ps) hold at FF   slew misses     clock slew at
                                    (ps)         (SS)            flops, SS (ps)
================== ================ ============ =============== ============
global route       -31.1            +0.1         27              82.6
routed, extracted  -49.7            -6.8         48              73.2
ECO round 1        -21.5            +3.6         24              74.2
================== ================ ============ =============== ============

The whole sign-off run (``signoff run signoff/sru_router-short.toml
--record``) gives SIGNOFF FAIL on three checks, and passes the rest, with
the base's logic kept (``frozen``, ``equiv``), LVS and DRC clean and an IR
drop of 0.56%:

.. code-block:: text

   fail setup/func/SS: -0.021038 ns (at least 0), rb_data[177] to read_data[177]_reg/D; 18 of 15512 endpoints miss
   fail output_setup/func/SS: -0.000819 ns (at least 0), u_queue.g_select_copy[13].u_select.value_reg/QN to regw_data[410]
   fail slew/func/TT: 16 pins over; worst u_queue.g_entry[1].u_clock_gate.u_icg/SE 0.4209 ns (at most 0.32)
   fail slew/func/TT: 69.365 ps (at most 60), wr_mask[4]_reg/CLK; 7 of 7474 pins over

The setup misses are the ``rb_data`` inputs whose hold cells stand away
from their registers. The slew misses are the scan enable's net to
``u_queue.g_entry[1]``'s clock gates, which the ECO's slew repair left, and
seven leaf clock pins of the ``wr_mask`` registers. The router of the
second revision is therefore routed but not signed off. Its final views
(``views``) were written, and the top of the second revision was started on
the router's tree-stage views.

Top
---

Run 63 placed the short top again on the slice's final views and the
router's tree-stage views (``SRU_ROUTER_VIEWS=build/sru_router/short/views_cts``,
written from run 62's tree stage), built its tree and global route at 7
threads, and routed it at 10 threads. A clean ``make signoff VARIANT=short``
takes the router's final views at every stage instead.

================== ================ ============ ============ ============
stage              setup at SS (ps) hold at FF   overflow or  run time
                                    (ps)         violations
================== ================ ============ ============ ============
tree               +6.7             +10.0                     661 s
global route       +25.3            +10.0        0            597 s
routed, extracted  +2.3             +0.9         1,031        2,641 s
================== ================ ============ ============ ============

Detailed routing fell from 28,442 violations to 1,031 in six passes and
the stage ended there (350 shorts, 397 end-of-line keep-outs). The
ECO's first round stopped twice on DRT-1231 and was stopped after 47
minutes at the session's end, so the top has no final database, sign-off
run or hand-off views. ``make check-kept-pins VARIANT=short
STAGE=5_route`` passes on the routed top: 1,104 north, 1,108 south and 124
west pins unmoved and 83 east pins 22.656 um west in order, so the strip
measured on the routed die is 22.656 um.

