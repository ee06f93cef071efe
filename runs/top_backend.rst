Top level, first clock tree against the partitions
==================================================

Run: ``make build/sru/base/5_route_global.odb`` at commit 6402e6f, 2 threads,
with the slice's views written from its global-route database (b16c6f6) and
the router's from its tree database (c680565), placed in
``build/sru_slice/base/views_grt`` and ``build/sru_router/base/views_cts``
and named by ``SRU_SLICE_VIEWS`` and ``SRU_ROUTER_VIEWS``. The partitions
were still being routed, so the top ran against these earlier views to find
its own problems first. Slack is at SS on placement parasitics, hold at FF.

Clock balance
-------------

The tree builder puts the partitions' clock pins and the clock gates on one
tree and the registers on another, and balances them using the insertion
delay in each partition's view. The partitions' registers still came 75 to
96 ps before the top's own:

.. code-block:: text

   u_router clock pin at 162.9 ps, insertion 244.8 ps, registers at 407.7 ps
   u_slice0 clock pin at 218.4 ps, insertion 183.0 ps, registers at 401.4 ps
   u_slice3 clock pin at 203.5 ps, insertion 183.0 ps, registers at 386.5 ps
   top registers at 482.4 ps, latest partition at 407.7 ps

A partition registered at its pins but clocked that much earlier than the
top's registers loses that time on every path from the top into it. The
tree stage now puts buffers in front of each early partition's clock pin,
one at a time, until its registers come within half a stage of the top's:

.. code-block:: text

   u_router registers -14.9 ps from the top's
   u_slice0 registers +5.0 ps from the top's
   u_slice1 registers +5.2 ps from the top's
   u_slice2 registers +1.0 ps from the top's
   u_slice3 registers -4.0 ps from the top's

The register file of the deferred-quad queue is clocked 40.7 ps ahead of
the flops' mean, against the planned 60 ps, since no feed on the tree came
closer.

Timing after the tree
---------------------

.. code-block:: text

   setup WNS -131.5 ps, TNS -8553.5 ps, worst slack -131.5 ps (slow)
   hold WNS -38.7 ps, TNS -7232.0 ps, worst slack -38.7 ps (fast)
   clock insertion at the flops 478.8 ps mean, 181.4 to 526.7 ps (slow, late)

The worst paths run from the quad table's valid flags through the free-entry
search to the enable of an entry's clock gate. The gate is clocked at
332.7 ps, 156 ps before the registers that launch the search, which takes
that time from the top's critical loop (placed with ideal clocks it had
-0.8 ps). The same early gates cost the router its ``regw_ready`` paths
(Sample router, regw_ready after the clock tree). Gates closer to the
leaves, or entry registers that take their write enable at D, are the
candidates.

Timing repair at the tree stage took 47 minutes and met setup on placement
parasitics (+0.2 ps, with 1.2% SLVT), but left hold at -30.4 ps (FF, TNS
-5,163 ps) after 595 hold buffers. The remaining misses run from block
input pins straight to a slice's pins, such as ``tile2_ld_data[17]`` into
``u_slice2``, where the slice's view asks for 88.8 ps of hold and the top
has no cell on the net to size or buffer.

The first global route of the top, and the router's after its fix, both
stopped when the global router tried to write its congestion markers: the
file name had been passed inside braces, so ``$out_dir`` was never
substituted (``[ERROR ODB-0269] Unable to open
$out_dir/reports/5_route_global_congestion.xml``). The slice had had no
congestion to report. Both were started again with the name fixed, and
neither reached detailed routing in this pass.

The top's second global route (b7044e9, 2 threads) completed its first
pass in 1,161 s with heavy overflow:

.. code-block:: text

   routed, overflow 25 12 49986
   setup WNS -563.0 ps, TNS -16810.8 ps, worst slack -563.0 ps (slow)
   hold WNS -26.4 ps, TNS -4126.6 ps, worst slack -26.4 ps (fast)

Over the partitions the top has only M7, and its own region packs the quad
table, the queue and the intake at high density, so the congestion map and
the layer plan of the top are the next work. Its timing repair on these
parasitics was still running when this pass ended.

Global route over the partitions
--------------------------------

The 49,986 overflowed edges of that pass all belonged to the north slices'
tile ports (``tile0_*`` and ``tile2_*``, 520 nets), which run from the south
edge of ``u_slice0`` and ``u_slice2`` over their south neighbours to the
block's south pins. Their straight path is on M7. The global router's
resource table gave M7 about a third of what the die holds:

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   M6         Horizontal     362159        248927          31.27%
   M7         Vertical       294035        199413          32.18%

Four short global routes of the tree-stage database, with no congestion
iterations, found the cause:

====================================================== ================ =========
case                                                   M7 resources     overflow
====================================================== ================ =========
as built, M7 the top layer                             294,035          49,157
M7 straps taken out                                    309,528          49,019
partitions taken out                                   950,626          n/a
M8 added as a layer with no capacity                   546,313          11,426
tile nets of the north slices held out, 10 iterations  199,413 (used 1%) 172
====================================================== ================ =========

Over a partition every layer up to M6 is blocked, and the global router
then takes M7 there as unreachable from both sides and gives it no
capacity. The detailed router has no such rule, and the wires are legal.
The global-route stage of the top now holds these nets out of global
routing (``flow/sru/crossings.tcl``), and then gives each its own guides: a
stack from M5 to M7 over each of its two pins, one gcell either side of
their columns, and an M7 column between them. Every other net routes as
before.

Top level against the final slice
---------------------------------

Run: ``make build/sru/base/final.odb`` from commit a82cb2f, 6 threads,
with ``SRU_SLICE_VIEWS=build/sru_slice/base/views`` (the slice's final
views) and ``SRU_ROUTER_VIEWS=build/sru_router/base/views_cts``, written
from the router's tree database at 766a13c. The router's pins and outline
are final there, and only its timing views are earlier than its route.

After the tree, each partition now ends no later than the top's registers
at SS:

.. code-block:: text

   u_router registers -11.9 ps from the top's
   u_slice0 registers +1.1 ps from the top's
   u_slice1 registers -4.3 ps from the top's
   u_slice2 registers -15.6 ps from the top's
   u_slice3 registers -9.9 ps from the top's

With the held tile wires, global routing had no overflow on its first
pass, in 225 s:

================================= ============ ============ =========== =========
stage                             setup WNS    setup TNS    hold (FF)   overflow
================================= ============ ============ =========== =========
tree, late partitions (first try) 0.0 ps       0            -18.9 ps
tree                              0.0 ps       0            -18.0 ps
global route, before repair       -53.4 ps     -4,539 ps    -13.1 ps    0
global route                      -0.7 ps      -0.7 ps      -13.1 ps    0
================================= ============ ============ =========== =========

The hold misses left are the inputs that run from the block's south pins
straight into a slice (``tile*_ld_data``), where the top has no cell. At
FF the slice's view asks for about 87 ps of hold behind its clock pin, so
its capture comes later than the top's mean arrival there even when it is
earlier at SS, because the top's deeper tree and the slice's own tree do
not scale alike between the corners. Balancing the partitions at both
corners, or a hold margin on the slice's own input ports, are the
candidates, and both need another pass.

Detailed routing of the top started from this database at 6 threads and
did not finish in this pass. Its violations after each iteration:

========== ============ ========== ========================================
iteration  violations   time       largest groups
========== ============ ========== ========================================
0          26,544       46 min     M2 eolKeepOut 4,161, M3 short 2,931,
                                   M6 short 1,542, M7 2,001 eolKeepOut
1          7,750        54 min
2          6,530        42 min     M3 short 2,259, M2 eolKeepOut 1,167
3          1,349        31 min     M3 short 480, M2 eolKeepOut 159,
                                   M6 short 121, M7 73
========== ============ ========== ========================================

From the third iteration on, M7 had 73 violations left and V6 37 or fewer,
so most of the guided tile wires route. Most of what remains lies on M2
and M3, which the top can use only in its own region and the channels, and
121 shorts on M6. Which cells and nets are involved was not read, because
the router writes its report only at its end, and the run was stopped in
its fifth iteration when this pass ended.
