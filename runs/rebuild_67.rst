Rebuild from an empty build folder at pinned thread counts
==========================================================

Runs 67 to 74: every level of the base and of the second revision rebuilt
by ``make`` from an empty build folder on a new machine, at commit
df35b22, which pins each stage's thread count to that of the runs whose
figures the documents give (``flow/threads.mk``: the base slice at 7
threads, the base router at 8, the base top at 8 and 11 from its ECO on,
the second revision's slice at 4, its router at 4 and 8 from detailed
routing on, and its top at 8). The base ran in the project's checkout
(``make build/LEVEL/base/final.gds``, the slice and the router side by
side, then the top); the second revision ran in a second checkout of the
same commit with its own build folder and the base's as ``BASE_BUILD``
(``make VARIANT=short BASE_BUILD=... build/LEVEL/short/final.gds``), at
low priority beside the base; its build folder linked the base's
netlists and final databases, which the frozen check reads. Sign-off ran
first with ``make signoff-run-LEVEL``, the step that ``make signoff`` runs
for each level (commit fa077f9, which changed only the Makefile's sign-off
targets).

The work took two sessions. The first (runs 67 to 72) stopped with the
base top in its ECO's second round and the short top in detailed routing;
the second kept the build folder, ran the base top's ECO again from its
routed database, and the short top's routing again from its global route,
since a stage that stops leaves no database. It then ran ``make signoff``
and ``make signoff VARIANT=short`` through (runs 73 and 74), at commit
e09693b, whose only change to the flow is the order of ``make signoff``'s
steps (below) and a make target that draws the final databases.

Why
---

The build folder of the earlier sessions did not come back with this
machine, and no single ``make signoff`` from an empty folder had been run
through: the recorded figures came from stage-by-stage runs at 3 to 11
threads. Placement, routing and repair repeat exactly only at a fixed
thread count, so the counts of the recorded runs are now part of the flow.

Results
-------

Figures from each stage's summary and from sign-off's ``report.json``.
"Same" means equal to the recorded run in every figure read here (slack,
hold, cells, utilization, clock insertion and spread, routing violations,
and sign-off's wire length and power).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stages
     - figures
     - against
   * - 67
     - sru_slice base
     - synthesis to GDS (route 4,092 s beside the router), whole sign-off
     - SIGNOFF PASS, 28 checks; setup +11.092 ps, hold +7.067 ps, 10,374
       cells, 56.9%, wire 98,976 um, 42.23 mW
     - same as run 40
   * - 68
     - sru_router base
     - synthesis to GDS (route 4,577 s beside the slice), whole sign-off
     - SIGNOFF PASS, 27 checks; setup +0.04 ps, hold +5.07 ps; global route
       -0.8 ps (TNS -1.4 ps), routed -1.0 ps, ECO round 1 +0.1 ps with 12
       scan-enable slew misses, round 2 one cell; wire 388,755 um, 24.78 mW
     - same as runs 38 and 39
   * - 69
     - sru_slice short
     - placement to GDS (route 5,604 s at low priority), whole sign-off
     - SIGNOFF PASS, 29 checks; setup +10.462 ps, hold +7.955 ps, wire
       88,727 um
     - same as run 50
   * - 70
     - sru_router short
     - placement to GDS (route 5,259 s at low priority), whole sign-off
     - SIGNOFF FAIL, 25 checks passed, failed slack, clocks, electrical;
       routed -49.7 ps and hold -6.8 ps, ECO round 1 -21.5 ps and +3.6 ps,
       round 2 left 15 routing violations after the whole re-route and was
       dropped; sign-off setup -21.038 ps (``rb_data[177]``), hold
       +3.695 ps, 16 scan-enable pins of ``u_queue.g_entry[1]``'s gates at
       421 ps at SS and TT, wire 405,049 um
     - same as run 62
   * - 71
     - sru base
     - synthesis to detailed route (route 4,676 s) and the ECO's first
       round; the ECO's second round (11 threads) was routing when the
       session's runs stopped, so finish, GDS and sign-off were not
       reached
     - tree +25.1 ps, hold +10.1 ps, SLVT 1.7%; global route +25.1 ps,
       +10.0 ps, 0 overflow; routed -8.9 ps (TNS -8.9 ps), hold -0.4 ps,
       1 routing violation, clock insertion 475.7 ps mean; ECO round 1
       (14 cells, 505 nets, 2,442 s) 0 routing violations, setup -0.5 ps,
       no hold, slew or capacitance miss
     - runs 41 and 45
   * - 72
     - sru short
     - placement to global route on the views of runs 69 and 70;
       detailed routing started at low priority and had not ended when the
       session's runs stopped
     - tree +18.8 ps, hold +10.1 ps (2,050 s); global route +24.0 ps,
       +10.0 ps, 0 overflow (649 s)
     - run 64
   * - 73
     - sru base
     - the ECO again from run 71's routed database (5,248 s at 11
       threads, beside other runs), finish and GDS; ``make signoff``
     - ECO: Vt round 71 swaps, setup -8.9 to +10.2 ps; round 1 (14 cells,
       505 nets) 0 routing violations, setup -0.5 ps; round 2 (4 cells,
       124 nets) 0 routing violations, setup +6.3 ps, hold +2.2 ps, no
       slew or capacitance miss, 20,865 cells, SLVT 3.5%; sign-off SIGNOFF
       OPEN, 29 checks passed, open: ir (3.7261% on VDD at u_slice2,
       2.9914% on VSS at u_slice1); setup +6.286 ps, hold +2.233 ps, wire
       342,190 um, 210.06 mW
     - runs 45 and 58

The base top (run 71) read at its tree stage +25.1 ps setup and +10.1 ps hold
with 1.7% SLVT (run 41's tree stage), and its clock-balancing session on
the first global route added and removed the same four delay buffers as run
45 (``u_router`` -49.3 to -22.6 ps from the top's registers, ``u_slice0``
+37.2 to +11.9 ps, ``u_slice1`` -28.0 to -2.7 ps, ``u_slice2`` -26.3 to
-0.1 ps, ``u_slice3`` -8.0 ps left alone); global route read +25.1 ps and
+10.0 ps, and detailed routing's first pass left 13,924 violations, both as
in run 45.

Every stage that ran gave its recorded run's figures again, so the thread
pins are enough for the flow to repeat itself from committed files on a new
machine. The wall times above are longer than the recorded runs' (run 38's
route took 2,102 s) because the levels ran side by side on 15 cores.

make signoff
------------

``make signoff`` on the base (run 73) found every final database up to
date and ran its 15 steps. Its first pass, with the Makefile of commit
fa077f9, started the top's sign-off beside the partitions'. A sign-off run
empties its folder when it starts, and the top counts each partition with
the power of that partition's own run under ``build/signoff`` and checks
under ``levels`` that this run passed on the same GDS; so the top read
emptied folders. Its ``levels`` check failed (``no run of its own has
judged this GDS``), its power read 16.365 mW against the 210.06 mW in
``runs/signoff.csv`` (``record`` failed), and its IR check passed at 1.11%
with the partitions' current left out, with the tool's note that nothing
failed under the pending row. Commit e09693b makes the top's step wait for
the partitions' two. The second pass (60 minutes, beside the short top's
routing and ECO) gave::

  sru_router: SIGNOFF PASS sru_router-base: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  sru_slice: SIGNOFF PASS sru_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  sru: SIGNOFF OPEN sru-base (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
  check-flat-timing: FAIL
  check-clock-skew: PASS
  check-utilization: PASS
  check-vt: PASS
  check-kept-pins: PASS
  check-four-state: PASS
  check-four-state-gates: PASS
  check-scan-shift sru_slice: PASS
  check-scan-shift sru_router: PASS
  check-scan-shift sru: PASS
  check-ir-spread: PASS
  check-ir-spread-bad: PASS

The top's IR check, run on the rebuilt top, puts each partition's current
on the same single nodes as its ``tool:`` row states and reads the same
figures: ``fail drop/VDD: 3.7261 % (at most 2), 26.1 mV at u_slice2
(396.036, 72.429)`` and ``fail drop/VSS: 2.9914 %, 20.9 mV at u_slice1
(65.988, 25.245)``, both open under the row. ``make check-ir-spread``
reads ``worst 1.532 % (10.7 mV) at (445.1400, 91.3290) on VDD in u_slice2,
limit 2.0 %, 8372 taps: PASS``. Flat timing fails as its pending row
states: ``shift/fast: hold WNS -0.6 ps, TNS -1.8 ps, 5 failing endpoints,
the worst at u_slice1/load_data[93]_reg/D``, with setup and hold in func
and setup in shift met and 0 unconstrained endpoints over 91,511 cells.
The clock skew check reads 68.7 ps of flop skew at the top and a
partition offset of +45.6 ps at most (``u_slice2``). The scan shift
simulation passes through 8, 20 and 9 chains, and the four-state check
passes its 240 checks on the RTL and on the final netlists.

The router's final summary counts 29,133 cells, where the runs table's
row for run 39 reads 29,132; 29,133 is the count that makes the flat
netlist's 91,511 cells (4 x 10,374 + 29,133 + 20,865 and the 17 register
files), so the documents now give 29,133.

The second revision
-------------------

The short top's detailed routing ran again from run 72's global route
(8,983 s at 8 threads, at low priority beside the base top's ECO and
sign-off) and left 2 violations, as in run 64. Its ECO (Vt round of 10
swaps, setup -0.7 to +10.8 ps; one routed round of 13 cells and 389 nets,
0 routing violations, setup +11.0 ps, hold +0.2 ps at FF, no slew or
capacitance miss, 20,836 cells, SLVT 2.6%) was killed by the machine's
memory limit at its first start, with the base's sign-off, release runs
and hand-off beside it, and ran through from the routed database at its
second (3,655 s). Its final layout draws the committed picture of run 64
byte for byte.

``make signoff VARIANT=short`` (run 74), with the Makefile of commit
dd9eb86, which starts each level's sign-off once its own GDS is built,
judged the slice and the router while the top was still in its ECO, and
gave::

  sru_router: SIGNOFF FAIL sru_router-short (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: macros, antenna, rebuilt, levels, goals, faults
  sru_slice: SIGNOFF PASS sru_slice-short: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
  sru: SIGNOFF FAIL sru-short (not signed off): 29 passed; failed: ir, levels; not applicable: antenna, rebuilt, faults
  check-flat-timing: FAIL
  check-clock-skew: PASS
  check-utilization: PASS
  check-vt: PASS
  check-kept-pins: FAIL
  check-four-state: PASS
  check-four-state-gates: PASS
  check-scan-shift sru_slice: PASS
  check-scan-shift sru_router: PASS
  check-scan-shift sru: PASS
  check-ir-spread: PASS
  check-ir-spread-bad: PASS

The slice and the router give the verdicts and figures of runs 50 and 62
again (slice setup +10.462 ps, hold +7.955 ps; router setup -21.038 ps at
``rb_data[177]``, ``regw_data[410]`` -0.8 ps, 16 scan-enable pins at
0.4207 ns of slew at SS). The top fails on its IR check, read as in the base with
each partition's current on one node (``fail drop/VDD: 2.439 %, 17.1 mV at
u_slice2 (379.023, 72.429)``, ``fail drop/VSS: 2.83 %, 19.8 mV at u_slice1
(60.345, 25.245)``), and on ``levels``, since the router's own run fails;
every other check passes, with setup +10.953 ps, hold +0.429 ps and 212.76
mW, as in run 64. ``make check-ir-spread VARIANT=short`` reads 1.279% (VSS,
u_slice0).

``check-kept-pins`` failed because the short revision's pin list, which
it reads, was never built: no rule named it as a prerequisite, and the
earlier sessions had built it by hand with ``make top-pins``. Commit
bc59e25 makes the check build it; run alone after that (``make
VARIANT=short check-kept-pins``), the check passes on the final top: 1,104
north, 1,108 south and 124 west pins keep x, y and layer, and the 83 east
pins keep their order and move 22.656 um west with the die.

``check-flat-timing`` fails in the second revision on a path that the
base meets, and which no earlier run had read: setup -7.2 ps (TNS -38.4
ps, 10 endpoints) at SS in func, from ``tile2_st_ready`` into the enable of
``u_slice2``'s tile output clock gate ``u_tile.u_out_gate.u_icg_split_6``.
The port's input delay is counted from a slice register's clock (505.5 ps
after the edge) while the gate's own clock arrives at 340.3 ps, so the
path loses the gate's lead over the registers; every other mode and
corner passes, with 0 unconstrained endpoints over 93,295 cells, and the
clock skew check reads 73.1 ps of flop skew and +44.9 ps of partition
offset. No fix was tried; the item is added to the second revision's
pending row.

Hand-off
--------

``make handoff HANDOFF_VARIANTS=base`` and, in the second revision's
checkout, ``make handoff HANDOFF_VARIANTS=short`` wrote the 12 views of
each level (GDS, LEF, Liberty at three corners, netlist, SPEF at three
corners, SDC of both modes and the pin file) from these final databases,
after each revision's ``make signoff`` had ended.

Not done
--------

- No single ``make signoff`` has been run from a clean checkout in one
  go: a whole rebuild takes about six hours of wall time on this machine,
  as long as a session's window for runs, so it ran as ``make`` targets
  over two sessions with the build folder kept between them, and ``make
  signoff`` then found every stage up to date but the ones that had
  stopped. Every stage's inputs are tracked by content, so a stage that
  ran in the first session and one that would run in a single pass read
  the same files.
- The short top's ECO was stopped once by the machine's memory limit
  (its process killed at 16 GB while the base's sign-off, release runs and
  hand-off ran beside it) and started again from its routed database.
