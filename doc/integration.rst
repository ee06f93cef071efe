Integration notes
=================

Murcia-SRU is delivered as one hardened block with two hardened partitions
inside it, in two layout revisions that share every port and every port's
function. This page is for the engineer who places the block in a shader
core. The ports, registers and rules are given in the interface description,
and the floorplan in the specification.

Clocks and resets
-----------------

Drive ``clk`` at up to 1.06 GHz and ``apb_pclk`` at up to 100 MHz. The two are
asynchronous, and every crossing between them is inside the block. Both resets
may be asserted at any time without a clock. The block synchronizes their
release, so keep ``rst_n`` low for at least two ``clk`` edges and
``apb_presetn`` for at least two ``apb_pclk`` edges.

``clk`` enters at the middle of the south edge and feeds one clock tree in
each level. The top's tree drives the partitions' clock pins and the top's own
registers, balanced against the insertion delay of each partition's timing
view. ``apb_pclk`` clocks only the APB side of the registers.

The shader must drop every quad it still holds for the block when ``rst_n``
falls, and must not send a result for such a quad afterwards. After a core
reset the tile contents are undefined, so issue a tile clear or a tile load
before the first quad.

Shader contract
---------------

Return exactly one result for every quad received on ``regw``, with the tag
received there. Results may come back in any order. The block sustains one
quad a cycle while the round trip from the ``regw`` transfer to the result is
at most ``QUAD_TABLE_DEPTH`` - 16 cycles (48 in this build). A longer round
trip lowers the rate, never the correctness. ``regw_ready`` may be low for any
number of cycles.

Tile write-back and raster
--------------------------

Each tile port carries one quarter of the tile. A load needs 256 words on
every ``tileN_ld`` port and may be delivered with gaps. A store delivers 256
words on every ``tileN_st`` port and accepts any back-pressure. Send the
descriptor of a tile command on the quad intake in its place in the quad
stream. The block finishes every earlier quad first and accepts later quads
only when the command has finished.

Port budgets
------------

Every port is registered next to its pin inside the block. The budgets below
are the time that your side may take outside the block, as input and output
delay counted from the mean clock arrival at the block's registers. Sign-off
drives every input with ``BUFx4_ASAP7_75t_L`` and loads every output with
4 fF.

============================ ================ ============= =============
ports                        edge             mode          outside (ns)
============================ ================ ============= =============
``regw_*``, ``res_*``        north            functional    0.330
``quad_*``                   south            functional    0.425
``tile*``                    south            functional    0.470
``apb_*``                    east             functional    5.0
every port                   every edge       shift         5.0
============================ ================ ============= =============

``clk``, ``rst_n``, ``scan_*`` and ``test_mode`` have no functional budget.

Test
----

Hold ``scan_en`` and ``test_mode`` at 0 in functional mode. In shift mode both
are 1 and ``clk`` and ``apb_pclk`` run at up to 100 MHz. Change either pin only
while both clocks are stopped, or at least 10 ns before the next rising edge
of either clock, because the layout times the paths from them to 9.43 ns and
not to one core period. Every register but the synchronizers' flops is a
scan flop, and ``test_mode`` bypasses the reset synchronizers.

The block has 61 scan chains of at most about 400 flops each, with their
``scan_in`` and ``scan_out`` pins side by side on the west edge. Bits 0 to 31
serve the slices (8 chains each, slice 0 first), bits 32 to 51 the router
and bits 52 to 60 the top's own logic, whose last chain holds the
``apb_pclk`` registers. No chain mixes clocks. The chains are built from scan
flops whose only output is inverted, so a chain of odd length returns its
input inverted. The base reorders every chain by clock leaf after its clock
tree. The second revision takes the base's final order, stitched before its
placement, and reorders nothing, so both revisions shift the same chains.
Take the order and length of the chains from the revision's own chain
report (``scan_chains.txt`` beside each level's databases).

Revisions
---------

The base revision fills the whole outline. The second revision (``short``)
cedes a full-height strip at the east end for the texture unit of the
high-tier configuration. It is built from the base's netlists and scan order,
so both revisions hold the same logic, and sign-off holds the second
revision's final netlists to the base's. Choose the base unless the chip's
floorplan needs the strip.

=============== ================ ================ ========== ===========
level           base (um)        ``short`` (um)   base       ``short``
=============== ================ ================ ========== ===========
block           462.0 x 96.0     439.344 x 96.0
bank slice      125.976 x 43.2   114.648 x 43.2   50.0%      55.0%
sample router   187.92 x 50.22   187.92 x 45.36   49.3%      55.0%
=============== ================ ================ ========== ===========

The strip is 22.656 um wide. Its width, the ``short`` outlines and their
utilization at the floorplan were measured on the placement trial of the
second revision, built from the base's netlists of the slice of commit
b16c6f6, the router of run 28 and the top (run record: Second revision,
floorplan and placement trial). The base's utilization is that of the same
netlists in the base's floorplans. The second revision's final databases
are those of runs 85 (slice, 114.648 x 43.2 um), 86 (router, 187.92 x
45.36 um) and 87 (block, 439.344 x 96.0 um); the strip's width measured
from the two final dies of the block is 22.656 um (``make check-kept-pins
VARIANT=short``, runs 84 and 87).

Pins
----

The block's pins stand on the die edges. The shader buses are on M5 along
the north edge over the middle of the block, the quad intake, ``clk`` and
``rst_n`` on M5 in the middle of the south edge, each tile port on M5 on the
south edge under its quarter, the test pins on M4 on the west edge and APB on
M4 on the east edge. Signals use M1 to M7, and M8 and M9 carry power only.

============ ======= ===== ============== =================================
edge         layer   pins  pitch (um)     kept in ``short``
============ ======= ===== ============== =================================
north        M5      1,104 0.096          x, y and layer
south        M5      1,108 0.24 and 0.384 x, y and layer
west         M4      124   0.096          x, y and layer
east         M4      83    0.096          y, layer, order and pitch
============ ======= ===== ============== =================================

North, south and west pins have the same layer and coordinates in both
revisions, so the chip's wiring to them does not change. East pins move
22.656 um west with the east edge and keep their order and pitch. None of the
north or south pins lies in the base's east tenth (east of x = 415.8 um).
``make check-kept-pins VARIANT=short`` compares the two revisions and lists
every pin that has moved.

Power
-----

The block's supply pins (``VDD``, ``VSS``) are M9 straps, which the chip's
bumps land on directly. Each bump pad (16 um) of the chip sits
over a group of four M9 straps of its net, 2.0 um wide at a 4.6 um spacing.
The bump columns are 50 um apart for each net, VSS half a pitch east of VDD,
and the rows are centred on the die 50 um apart, at y = 23 and 73 um. The
drop analysis feeds each net at points every 2 um along each M9 strap under
each pad, which ``make top-bumps`` writes from the power grid
(``power_sources.toml`` beside the top's databases).

=========== ===================== ===================== ========= =========
revision    VDD columns x (um)    VSS columns x (um)    straps    points
=========== ===================== ===================== ========= =========
base        18.5 to 418.5, 9      43.5 to 443.5, 9      36 + 36   648 + 648
``short``   18.5 to 418.5, 9      43.5 to 443.5, 9      36 + 33   648 + 594
=========== ===================== ===================== ========= =========

Both revisions take the same bump map. In the second revision the ninth VSS
column stands on the new east edge, so only one of its four straps lies
inside the block, and that pad feeds the block through this one strap. The
figures of the second revision come from the power grid of its placement
trial.

The static drop is shared between the levels: each partition holds 1.0% of
the supply and the top 2.0%.

Views
-----

``make handoff`` writes every view of the block and of each partition, for
both revisions, from the final databases. Each level of each revision gets
its own folder, ``build/handoff/REVISION/LEVEL/`` (``base`` or ``short``, and
``sru``, ``sru_slice`` or ``sru_router``). ``HANDOFF_VARIANTS=base`` limits it
to one revision, ``HANDOFF_FROM`` names the build folder that holds the final
databases and ``HANDOFF`` the output folder. The views are built and never
kept in the repository.

=============================== =============================================
file                            content
=============================== =============================================
``LEVEL.gds``                   layout, the block's with each partition inside
``LEVEL.lef``                   abstract, every routing layer blocked over the
                                outline
``LEVEL_slow.lib``,             timing at SS 0.63 V 100 C, TT and FF, with
``_typical.lib``, ``_fast.lib`` the clock tree's insertion delay
``LEVEL.v``                     final netlist, with scan and clock trees
``LEVEL_slow.spef``, ...        extracted wires at each corner
``LEVEL_func.sdc``,             constraints of each mode as sign-off applies
``LEVEL_shift.sdc``             them, resolved on the final layout, in ps
``LEVEL_pins.csv``              one row a pin: name, direction, layer, x and
                                y in um, edge
=============================== =============================================

The kit's extraction rules hold a single RC corner, so the three SPEF files
of a level are one extraction. The block's SPEF holds the top's own wires
only: read each partition's SPEF onto its instances (``u_slice0`` to
``u_slice3``, ``u_router``) for flat timing. The block's Liberty view is timed
through the partitions' own views, one corner in each session.

Open items
----------

The design is not signed off. Every item below stands open in the sign-off
records with this figure. Both revisions are built from the current logic:
the base's slice, router and top in runs 82, 83 and 84, the second
revision's in runs 85, 86 and 87. The base's slice and router and the
second revision's slice give SIGNOFF PASS in whole sign-off runs; the base
top passes every check of its whole run but the IR check, which is a fault
of the analysis.

======================= =========================================================
item                    figure
======================= =========================================================
top IR drop             sign-off puts each partition's current on one node at
                        its centre (a fault of the analysis: the grid joins
                        each slice through 184 via arrays a supply) and reads
                        3.73% on VDD and 2.99% on VSS in the base (run 84),
                        2.44% on VDD and 2.83% on VSS in the second
                        revision (run 87);
                        ``make check-ir-spread``, with the current spread over
                        the partitions' M6 pin straps, reads 1.532% and
                        1.279% against 2.0%
flat timing             base (run 84): setup -28.8 ps at SS in func from
                        ``scan_in`` ports into scan inputs of ``u_slice3``
                        and ``u_router``; hold -10.7 ps at FF and -6.2 ps at
                        SS in shift from ``res_data`` into ``u_router``.
                        Each such port's delay counts from the register
                        nearest the mean clock arrival of all flops of the
                        flat design, which lies in a partition, while the
                        top's own timing counts it from the top's
                        registers, whose mean comes earlier. Second
                        revision (run 87): setup -2.5 ps at SS in func
                        inside the router, hold -4.2 ps at FF (the top's own
                        18 hold misses, below) and -4.9 ps at SS in shift
                        (``scan_in[56]``)
second revision router  misses setup by 21.0 ps at SS on 18 ``rb_data``
                        inputs, the slew limit at 16 scan-enable pins
                        (421 ps against 320 ps) and the clock slew limit at
                        7 pins (69.4 ps at TT against 60 ps) (run 86); three
                        ECOs left routing violations or the same misses. The
                        second revision's top fails its ``levels`` check
                        with it
second revision top     routes with 13 violations (two shorts) and misses
                        hold by 4.2 ps at FF and 8.1 ps at SS (``intake_desc``
                        into the quad queue's register file, and
                        ``scan_in[56]``); its ECO round left 333 violations
                        and was dropped, so the routed database is final
                        (run 87); sign-off: SIGNOFF FAIL on routing, LVS
                        (two shorts to VSS on M3), IR, hold, clock slew
                        (87.4 ps at TT at two flops) and the router's level
======================= =========================================================
