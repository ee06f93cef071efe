Murcia-SRU specification
========================

Murcia-SRU is the sample-shading reorder unit of one shader core of a
tile-based GPU. With sample-rate shading and framebuffer fetch, each shader
invocation must read the color that every earlier primitive wrote to its
sample. The unit accepts 16-sample quads from the raster, holds each quad
until every earlier quad that covers one of its samples has written back,
reads the tile colors of its covered samples into the shader's registers and
writes the shader's results back under the sample mask. The tile (32x32
pixels, 4 samples a pixel, 32-bit color) is kept in 16 register files spread
over four bank slices.

The block is built in the ASAP7 PDK for 1.06 GHz (943 ps) at the slow corner
(SS, 0.63 V, 100 C) with on-chip variation, and holds about 91,000 placed
cells and 17 register-file macros (fakeregfile_128x64). The plan's figure was
about 110,000 cells (see Units). What is seen at the
ports and registers is given in the interface description, and the cycle of
every unit in Pipeline and partition interfaces. The models that check the
ordering rules are described in Models.

The other documents are Interface, Pipeline and partition interfaces,
Models, Design review and Integration notes.

Units
-----

The block has three levels. The top's own logic (``sru_control``) holds the
quad intake, the quad table, the deferred-quad queue, issue and credits, the
write-back lookup, the APB3 registers and the reset synchronizers. Two
partitions are hardened on their own and placed as blocks at the top.

========== =============== ========== ========= ======== ===========================
level      module          instances  estimate  measured role
========== =============== ========== ========= ======== ===========================
top        ``sru``         1          12,000    20,883   quad table, intake, queue,
                                                         registers
bank slice ``sru_slice``   4          19,000    10,374   a quarter of the tile
router     ``sru_router``  1          22,000    29,133   pack and unpack crossbars
========== =============== ========== ========= ======== ===========================

The estimates are cells of the top's own logic and of one partition, and
the measured figures are the placed cells of the final databases of the
base revision (the slice of run 82, the router of run 83 and the top of run
84), with scan, clock trees and repair cells. The block as built holds
91,512 placed cells, 91,529 with its 17 register files, against the plan's 110,000, with ``QUAD_TABLE_DEPTH`` at its upper bound of 64
and every function present. The difference lies in the slice, which needs
7,148 logic cells against its estimate of 19,000: the tile is held in its
four register files, and its bypass, fast clear and merge logic is narrow.
The router and the top exceed their estimates by their scan flops, clock
trees and hold buffers (2,183 in the router, 773 in the top). The planned size is therefore
corrected to the measured one, about 91,000 cells, and no logic is added or
removed to reach a size. The synthesized counts are in the run records
(First synthesis).

Quad intake
~~~~~~~~~~~

The intake register takes the descriptor next to the south pins. A quad is
allocated one edge later. A tile command stays in the intake register until
every earlier quad has been released and its write has reached the register
files, and until the previous tile command has finished. It then runs, and
later quads are accepted only after it has finished.

Quad table
~~~~~~~~~~

The table holds every accepted quad from allocation to release. Its depth is
the package parameter ``QUAD_TABLE_DEPTH`` (64, accepted range 32 to 64). An
entry holds the quad's position, its sample mask, a wait count and a state
(waiting, ready, issued).

At allocation the new quad is compared with every valid entry. Its wait count
is the number of entries with the same position whose masks share a sample
with its own, leaving out the entry whose release is applied in that cycle.
An entry whose count is zero is ready. Ready entries never collide, so their
order is free. At a release, every entry with the released position and a
shared sample decrements its count. The entry number is the tag that goes to
the shader.

A quad that is free at allocation is issued at the next edge, ahead of
waiting entries, so that the 11-edge bound holds under any mix. Ready entries
take every issue slot that no newly allocated free quad claims, in
round-robin order. Because a free quad can arrive every cycle on other
positions, a ready entry could otherwise wait as long as the stream lasts.
The starvation relief counts the cycles in which a ready entry was passed
over by a new free quad, and after 8 in a row it holds ``quad_ready`` low for
one cycle, which leaves the issue slot two edges later to the ready entries.

Release to reissue takes exactly one cycle. The result's tag is looked up and
its entry compared with every other entry before the release register, which
therefore holds one decrement and one wake bit for every entry. The
decrement, the select and the entry update lie between the release register
and the issue register. These two cycles are the top's critical paths.

The wait count of a new entry needs a 64-input population count, which does
not fit behind the compare in one cycle. Until the count is written two edges
after allocation, the entry keeps the set of its predecessors, so a release in
those cycles is still counted exactly.

Deferred-quad queue
~~~~~~~~~~~~~~~~~~~

The descriptor of every accepted quad is written into one 128x64 register
file at its entry's address when it is allocated, and read when the entry is
issued. Only the first ``QUAD_TABLE_DEPTH`` words are used. The context read
there follows the quad to ``regw_context`` through a FIFO in the router.

Bank slice
~~~~~~~~~~

Each slice holds one pixel of every quad (pixel ``p`` of a quad belongs to
slice ``p``), 256 pixels of 128 bits, in two banks of two 64-bit register
files. It contains the read stage, one fast-clear bit a pixel, the write stage
with per-sample masks, the write-to-read bypass, an 8-entry return buffer and
the staged tile load and store port.

A cleared pixel reads as the clear color. A partial write to a cleared pixel
writes the clear color into its other samples and clears the bit (a fill
write). The bypass compares every read with the write latched on the same
edge for that pixel, whether or not the read depends on it, and merges per
sample, so fill samples are forwarded like written ones. The fast-clear bit is
sampled with the read address, and a forwarded sample overrides it.

Sample router
~~~~~~~~~~~~~

The pack crossbar puts the ``j``-th covered sample into lane ``j`` of
``regw_data``. The unpack crossbar takes lane ``j`` of ``res_data`` back to the
``j``-th covered sample of the issued mask, and the write is enabled by
``res_mask`` AND the issued mask. The router keeps its own copy of every
outstanding tag's issued mask, so the unpack selects are ready one edge after
the result arrives. Reading the mask by tag and counting the covered samples
below each sample in the same cycle takes about 800 ps at SS before wiring,
so each entry also holds the number of covered samples below pixels 1, 2 and
3, counted when the quad is issued. An entry is therefore 28 bits
(``QUAD_TABLE_DEPTH`` x 28 in all), and only a count of at most three bits and
one addition remain after the read. Between its input register and the
``regw`` pins the router holds an elastic queue of three quads and an output
buffer of two words, and the slices pop their return buffers only against the
router's credits.

The two words of the output buffer are placed at the ``regw`` pins. Each word
has a full flag, and a registered select names the offered word.
``regw_data``, ``regw_mask``, ``regw_tag`` and ``regw_context`` are driven
from the two words through one 2:1 multiplexer by the select, and
``regw_valid`` comes from a register of its own that always equals the
offered word's flag. A transfer clears that flag and flips the select at its
edge. The fill is decided from the registered flags, the queue state and the
input register's valid alone, so no word's clock-gate enable or data select
waits for ``regw_ready``. The source is the queue head, or the incoming quad
when the queue is empty. It goes into the offered word when both words are
empty, into the other word when only the offered word is full, and stays
where it is when both are full, so a word freed by a transfer is filled one
edge later. An incoming quad is written to the queue unless it goes straight
into a word. After a reset the select names word 0 and both words are empty.

``regw_ready`` reaches only the select, the two flags, the valid register and
the pop control's registered ready and ``rb_pop`` register. The select is held
in 17 registers with the same input, one for the fill logic and 16 for the
multiplexers, each of which drives a group of about 35 neighbouring pins. Each
takes its flipped value from the valid register when ``regw_ready`` is high,
so the pin meets one multiplexer ahead of the register. In the router's first
placement with eight copies (run 27), the output paths from a copy missed by
29.3 ps and the paths from ``regw_ready`` by 27.9 ps after the clock tree.
The buffer replaced a single output register with a hold select in front of
every bit, which ``regw_ready`` drove directly. In the routed router of run 26
that pin reached about 600 selects, and setup failed by 98.4 ps at SS on 564
endpoints, all from ``regw_ready``.

APB registers
~~~~~~~~~~~~~

The registers decode in the ``apb_pclk`` domain, where the control register is
held. Event counters, the occupancy and the sticky error flags live in the
``clk`` domain because their events come at the core rate. They are read as
held status through a request and acknowledge handshake with held data.
The core keeps a copy of ``COUNT_ENABLE`` that has no reset, because a core
reset alone must not change it. The APB side sends the register over a second
handshake after its own reset, after each write and whenever the core leaves
reset, and the copy takes every transfer, also one served during a core reset.
An APB reset clears the request toggle and sets the sent value to 1, so the
core can take the reset value of ``COUNT_ENABLE`` while the APB reset is still
asserted.

Sizes and margins
-----------------

Table depth
~~~~~~~~~~~

An entry is busy from allocation (edge 1) to release, which is one edge after
its result is taken. With a shader round trip of R cycles (from the ``regw``
transfer to the result) the result is taken at edge 9 + R, so the entry is
busy for R + 9 cycles and is free again one edge later. One quad a cycle
therefore needs R + 10 entries. Planning for R = ``QUAD_TABLE_DEPTH`` - 16
leaves 6 entries of margin for ``quad_ready``, which falls when fewer than two
entries are free, and for wake-up bursts.

Latency
~~~~~~~

A free quad is accepted at edge 0, allocated at 1, issued at 2, read from the
register files at 4, merged at 5, popped from the return buffer at 6, in the
router at 7, packed into a word of the output buffer at 8 and taken by the
shader at 9. The bound is 11 edges, so two edges remain for a spine stage or a
second pack stage if timing needs one.

Both words can only be full after an edge with no transfer, so with the shader
ready and the queue empty a word is free for the quad in the input register.
A free quad that arrives right behind a one-cycle ``regw_ready`` stall is
taken at edge 10. The first quad after a core reset also reaches ``regw`` 9
edges after its acceptance.

Return-buffer credits
~~~~~~~~~~~~~~~~~~~~~

A credit is taken at issue (edge 2) and returns when the router pops the
return buffers. The earliest pop is registered by the router at edge 4 and by
the top at edge 5, the credit count takes it back at edge 6, and the credit
is usable for an issue at edge 7, a loop of five edges. Eight credits cover
that loop with three to spare, so they never throttle an unstalled stream,
and they bound every return buffer to eight entries.

Elastic queue
~~~~~~~~~~~~~

A pop registered at edge N brings the data into the router's input register
at N+3. When ``regw_ready`` falls, the pops of the last three edges are still
in flight and one more quad may sit in the input register. These four quads
behind the offered word fill the second word and the three queue entries. The
pop control therefore counts five slots against the quads popped and not yet
transferred, and a transfer frees its slot for the pop decision of the same
cycle. A stall of any length then loses nothing, the queue never holds more
than three quads, and the stream returns to one transfer a cycle at the first
edge with ``regw_ready`` high. The queue holds a quad only while a word is
full, and it is empty again three edges after ``regw_ready`` returns.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition next to its pin. The
router's ``regw_data``, ``regw_mask``, ``regw_tag`` and ``regw_context`` are
the exception. They are driven by the two words of the output buffer through
one 2:1 multiplexer with a registered select, all placed at the pins. The
clock-to-output of the word and select registers, the select's buffer tree
over the 566 multiplexers and the multiplexer itself must fit within the
router's 330 ps. A
path between partitions, or between the top's own registers and a partition,
is a launch register near one pin, the top's wiring, and a capture register
near the other pin. The top's wiring gets about 30% of the period (283 ps,
enough for about 250 um of buffered M7), and each partition keeps 35%
(330 ps) for the path between its pin and its register. Each partition port
therefore has 65% of the period (613 ps) outside it, as input and output
delay, in functional mode. The block's own budgets (330 ps on the shader
buses, 425 ps on the quad intake, 470 ps on the tile ports) are met at the
partitions' pins with the same 330 ps inside, because the stubs from the die
edge to the router (3 um) and to the slices' tile pins (up to about 100 um on
M7) fit in the remaining time. The slice's reset input is the exception: it
comes from the top's reset synchronizer in the centre column, which the
slice's east pins face from at most about 100 um, so it has 400 ps outside
the slice and the slice spreads it over its whole width in the rest. In
shift mode every port has half the 10 ns
shift period outside it.

Register-file hold and clock advance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register files want 50 ps of hold on every input at every corner, which
would take about five buffers an input, some 700 a macro. Their clock pins
are hung on the register tree with an advance of about 60 ps, so the launch
flops meet that hold by their own clock-to-output delay, and the read data
gain the same time on the way out.

Floorplan
---------

The die is 462 x 96 um, a rectangle of about 5:1 whose long edges face the
shader core (north) and the raster and tile write-back (south). The slices
stand two by two on either side of a centre column, so every slice faces the
column and no bus crosses another partition.

=============== ================================== ==================
object          place                              size (um)
=============== ================================== ==================
``u_slice0``    north-west, R0                     126.0 x 43.2
``u_slice1``    south-west, R0                     126.0 x 43.2
``u_slice2``    north-east, MY                     126.0 x 43.2
``u_slice3``    south-east, MY                     126.0 x 43.2
``u_router``    centre column, 4 um below north    187.9 x 50.22
top logic       centre column, under the router    about 188 x 34
=============== ================================== ==================

Channels between partitions, and between a partition and the die edge, are
at most 10 um wide (8.06 um beside the centre column, 3.60 um between the
slices). The partitions start at 50% utilization, counted as the
standard-cell area of the scan-inserted netlist plus the macro area over the
partition's core area. Each outline is derived from that rule. A slice holds
1,417 um2 of scan-inserted cells and four register files of 280.9 um2, so its
core needs 5,081 um2. Keeping the height that a register file (33.6 um) and
its row margins need, the slice is 126 um wide. The router holds 4,360 um2 of
cells, needs about 8,720 um2 of core, and takes the 56 um that the two
slice columns leave in the middle of the die, so it is 188 um wide and 50.22
um tall. The plan's first outlines (slices of 154 x 43 um, a router of 134 x
40 um) were drawn from the cell estimates, which the slice misses by 60%.

Each slice places its four register files as two mirrored pairs (R0 and MY)
whose pin edges face a shared gap of at least 3 um, which holds the bank
selects and any hold buffers. The pairs stand against the slice's north core
edge from 10 um east of its west core edge (x 11.08 to 55.32 um), where
they lie over a bump column of each supply of the top in both the R0 and the
MY copy of the slice. They draw most of the slice's power, and at the die
ends, away from the bumps, they set the top's drop at 5.39%. The datapath runs from the pairs toward the
slice's edge that faces the centre column, where its pins to the router and
the top stand. The tile port's pins are on the slice's south edge. A north
slice's tile port runs over its south neighbour on M7 to the die's south edge.

The router's north pins sit straight under the block's north pins, across a
channel of about 3 um that carries the top's pin stubs. The router keeps its
power straps out of that pin strip, so the 1,104 shader pins fit at two M5
tracks (0.096 um) in about 106 um. The north slices connect to the router
across the channel, and the south slices and the top's logic reach the
router's south edge over the top-logic region. The quad table, the queue
register file and the intake stand in the top region, the table between the
intake pins and the router.

Block pins: the shader buses on the north edge above the router, the quad
intake, ``clk`` and ``rst_n`` in the middle of the south edge, each tile port
on the south edge under its slices, APB on the east edge and the test pins on
the west edge. North, south and west pins lie within the span that their
partition occupies in both revisions, so the east tenth of the long edges
holds no pin.

Clocks, resets and scan
-----------------------

``clk`` enters at the middle of the south edge and feeds one tree per level.
Each partition builds its own tree, and the top's tree drives the
partitions' clock pins and its own registers, balanced against the insertion
delay that each partition's timing view reports. ``apb_pclk`` (100 MHz,
asynchronous) clocks only the APB side of the registers.

``rst_n`` and ``apb_presetn`` are asserted asynchronously and released through
two-stage synchronizers. The core reset has one synchronizer in the ``clk``
domain, whose output resets the top and every partition, and one in the
``apb_pclk`` domain followed by two more synchronizer flops, so that the APB
logic sees both edges of the core reset synchronously. All other registers
reset synchronously, because no ASAP7 scan flop has an asynchronous reset.
The clock-gate wrapper opens the gate while its domain's synchronized reset is
asserted, so a gated group is reset even while it is idle. ``test_mode``
bypasses the reset synchronizers for scan.

Every register but the synchronizers is a scan flop. Chains never mix clocks,
never start or end on a synchronizer, and hold at most about 400 flops. Each
partition and the top's own logic have their own chains, and every chain has
a port pair on the top's west edge (8 for each slice, 20 for the router and 9
for the top, whose last chain holds the ``apb_pclk`` registers). The counts
follow from the first synthesis: 2,544 flops in a slice, 7,456 in the router
and about 3,000 in the top's own logic. Register groups with an enable (return-buffer entries, router
stages, table entries, tile staging) are gated through the clock-gate wrapper
over ``ICGx1_ASAP7_75t_L``, whose test enable is ``scan_en``.

Power grid
----------

Partitions have M1 and M2 rails and M5 and M6 straps, and put their power
pins on M6. The register files are crossed by M5 straps onto their M4 pins.
The top adds M7 straps over everything and wide M8 and M9 straps, and its
drop is computed from the chip's bumps: points along the M9 straps under each
bump pad, at the bump pitch. The 3% static drop is shared between the levels
because their drops add: each partition holds 1.0% and the top 2.0%, with
3 mW for every register file.

Base revision as built
----------------------

The base die is 462.0 x 96.0 um (44,352 um2). Utilization is counted as in
the floorplan rule, from the scan-inserted netlist at the floorplan stage
(``make check-utilization`` on the databases of runs 82 and 83).

=============== ================ ============ ============= ============
level           die (um)         core (um2)   cells (um2)   utilization
=============== ================ ============ ============= ============
``sru_slice``   126.0 x 43.2     5,079        1,415 + 1,124 50.0%
``sru_router``  187.9 x 50.22    8,727        4,304         49.3%
=============== ================ ============ ============= ============

The slice's cell area includes its four register files (1,124 um2).

RTL freeze
----------

The RTL is frozen at commit 766a13c. A later change needs a reason from a
report, a review finding or a failing test, and its record names it.

Second revision
---------------

The texture unit at the east end grows in the high-tier configuration, so a
second layout revision (``short``) cedes a full-height strip at the east end.
Every partition is floorplanned and placed again at 55%, counted as in the
floorplan rule, from the base's netlist, which is not synthesized again, and
its chains are stitched in the base's final order before placement and not
reordered after the clock tree. Each outline follows from the
base's floorplan databases (the slice of commit b16c6f6, the router of run
28).

A slice's cells and register files take 2,539 um2 (1,415 + 1,124) at the
floorplan, so at 55% its core needs 4,616 um2. At the base's height that is
2,083 sites, and with the width kept at 0.024 um over a whole number of M5
tracks the slice is 114.648 um wide, 11.328 um narrower than the base's. It
gives up the width at its edge that faces the centre column, where its
router and control pins move with the edge. The register files and the tile
pins keep their places in the slice.

The router keeps its width. Its cells take 4,304 um2 at the floorplan of run
28, so at 55% its core needs 156 rows and the router is 45.36 um tall, with
the north pin strip of the base. It stands 11.328 um west of its base place,
and its north pins sit 11.328 um further east in its own outline, so they
stay under the block's pins.

=============== ================ ================ ============ ============
level           base die (um)    second die (um)  core (um2)   utilization
=============== ================ ================ ============ ============
``sru_slice``   125.976 x 43.2   114.648 x 43.2   4,616        55.0%
``sru_router``  187.92 x 50.22   187.92 x 45.36   7,824        55.0%
``sru``         462.0 x 96.0     439.344 x 96.0
=============== ================ ================ ============ ============

The strip is 22.656 um wide, inside the base's east tenth of 46.2 um. Every
channel keeps its base width (8.06 um beside the centre column, 3.60 um
between the slices). The utilizations and
outlines are those of the placement trial of the second revision, made from
the base's netlists. The slice's, the router's and the block's final dies of
the second revision (runs 85, 86 and 87) are the ones in the table, and the
strip measured between the two revisions' final dies of the block is
22.656 um (runs 84 and 87).
The base reserved up to 14 um of narrowing for its kept pins, the plan's
figure for slices of 154 um.

North, south and west pins keep their layers and coordinates exactly. East
pins move 22.656 um west with the east edge and keep their order and pitch.
An east slice is mirrored, so its tile pins keep their distance from its
east edge, which stands 22.656 um west of the base's. Its tile pins
therefore lie 22.656 um west of the block's tile pins. A south slice's
wires take up the difference in the south channel, and a north slice's,
which cross their south neighbour on M7, rise at their port buffers and
take it up in the middle channel beside their own pins, so that each
channel carries one bus's jog.
``make check-kept-pins`` holds the second revision's pins to the base's, and
sign-off holds its final netlist to the base's final netlist.

Targets
-------

============================ =============================================
target                       figure
============================ =============================================
clock                        943 ps at SS 0.63 V 100 C, hold also at FF
uncertainty                  setup 28 ps, hold 8 ps
derates                      5% early and late, 10% on the register files
port budgets                 shader 330 ps, intake 425 ps, tile 470 ps,
                             APB 5 ns, every port 5 ns in shift
APB and shift clocks         100 MHz
Vt                           LVT first, SLVT at most 25% of cells
layers                       partitions to M6, top to M7, M8 and M9 power
static IR drop               1.0% in each partition, 2.0% at the top
utilization                  50% in the base revision, 55% in the second
placed slack, first pass     no worse than -47 ps at SS
throughput                   at least 1,000 write-backs per 1,000 cycles
free-quad latency            at most 11 edges
============================ =============================================
