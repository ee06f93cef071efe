COUNT_ENABLE through a core reset, and flat hold at SS
======================================================

Runs 76 to 81: every level of both revisions built again by ``make`` from
an empty build folder on a new machine, with the top's logic changed so
that a core reset alone no longer turns counting on, and the flat timing
check judging hold at SS as well as at FF.

Cause and fix
-------------

The core keeps a copy of ``CONTROL.COUNT_ENABLE`` in ``sru_status``. The
copy took the value 1 from the core reset, while ``CONTROL`` itself, in the
APB clock domain, kept 0, and the APB side sends ``CONTROL`` again only once
the core reset has passed its synchronizer and crossed back. For about 6
``apb_pclk`` cycles after a core reset alone (about 60 ``clk`` cycles at the
rated clocks, and for as long as ``apb_pclk`` was stopped) the counters
counted with ``COUNT_ENABLE`` at 0. With a tile clear and 20 quads offered
from the release of a 3-edge core reset, the bench's new trial read::

  ERROR edge 9652: 20 quads 8 cycles apart behind a tile clear after a core reset with COUNT_ENABLE 0: QUAD_COUNT: read 7, expected 0
  ERROR edge 9716: ... COUNT_ENABLE 0: RESULT_COUNT: read 6, expected 0
  ERROR edge 9843: ... COUNT_ENABLE 0: TILE_COUNT: read 1, expected 0
  ERROR edge 10288: 30 quads back to back after a core reset with COUNT_ENABLE 0: QUAD_COUNT: read 30, expected 0

Commit a307ea0 takes the reset off the copy, which now takes every
transfer from the APB side, one served during a core reset included. A
flop without a reset powers up at either value, so the counters may count
either way until ``CONTROL`` has reached the core after power-up, as the
Registers section of the interface description allows; the bench's counter
model now holds each counter between a lower and an upper bound over those
windows. Only the top's netlist changes: the partitions' synthesis gives
the same netlists as before.

The flat timing check (``flow/checks/flat_timing.tcl``) failed its slow
sessions on setup alone and wrote their hold slack as not checked, though
the requirements ask for hold at SS as well as at FF. Commit 421273d makes
the slow sessions fail on hold too; the broken case now must fail hold in
its slow session, and does (``hold WNS -93.3 ps`` at func/slow).

Runs
----

The base ran in the project's checkout at the thread counts of
``flow/threads.mk``, the slice and the router side by side, then the top;
the second revision ran in a second checkout with the base's build folder
as ``BASE_BUILD``, at low priority beside it.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stages
     - figures
     - against
   * - 76
     - sru_slice base
     - synthesis to GDS (route beside the router), whole sign-off
       (``make signoff-run-sru_slice``)
     - SIGNOFF PASS, 28 checks; setup +11.092 ps, hold +7.067 ps, 10,374
       cells, wire 98,976 um, 42.23 mW
     - same as run 67
   * - 77
     - sru_router base
     - synthesis to GDS, whole sign-off
     - SIGNOFF PASS, 27 checks; setup +0.04 ps, hold +5.07 ps; ECO round 1
       +0.1 ps with 12 scan-enable slew misses, round 2 one cell; 29,133
       cells, wire 388,755 um, 24.78 mW
     - same as run 68
   * - 78
     - sru_slice short
     - placement to GDS at low priority, whole sign-off
     - SIGNOFF PASS, 29 checks; setup +10.462 ps, hold +7.955 ps, 10,568
       cells, wire 88,727 um
     - same as run 69
   * - 79
     - sru_router short
     - placement to GDS at low priority, whole sign-off
     - SIGNOFF FAIL, 25 checks passed, failed slack, clocks, electrical;
       ECO round 2 left 15 routing violations and was dropped, round 1
       kept; setup -21.038 ps, hold +3.695 ps, 30,170 cells, wire
       405,049 um
     - same as run 70
   * - 80
     - sru base
     - synthesis to GDS (see below); sign-off and own checks below
     - ECO setup +6.5 ps, hold +3.8 ps, 0 routing violations, 20,884
       cells, SLVT 3.6%; sign-off SIGNOFF FAIL, 27 checks passed, failed:
       electrical (slew at 2 pins), open: ir; setup +6.487 ps, hold
       +4.438 ps, wire 347,558 um, 210.08 mW
     - runs 71 and 73, on the earlier logic
   * - 81
     - sru short
     - placement to detailed routing on the views of runs 78 and 79
     - tree +26.1 ps, hold +10.0 ps, SLVT 1.4%; global route +25.1 ps,
       +10.0 ps, 0 overflow, 20,432 cells; detailed routing had not ended
       when this was written
     - run 72, on the earlier logic

The partitions' netlists from the current RTL equal those of the earlier
runs byte for byte (synthesized again into a scratch folder and compared),
and every partition stage gave its recorded run's figures again.

The base top
------------

The top's netlist differs from the earlier runs' only in the copy of
``COUNT_ENABLE``, which no longer has a reset, yet its placement, tree and
routing follow another course from the first placement on. It read:

=========================== ============ ============ ========== ============
stage                       setup at SS  hold at FF   SLVT       cells
=========================== ============ ============ ========== ============
detailed placement          +1.9 ps
tree (4_cts)                +26.2 ps     +10.0 ps     2.4%       20,343
global route                +11.4 ps     +10.1 ps     3.2%       20,883
detailed route              -21.0 ps     +5.0 ps      3.2%       20,883
ECO Vt round (78 swaps)     +10.1 ps
ECO round 1 (kept)          +6.5 ps      +3.8 ps      3.6%       20,884
=========================== ============ ============ ========== ============

Global routing had no overflow. Detailed routing (4,474 s at 8 threads)
left 8 violations (3 metal spacing, 5 end-of-line keep-out) and a setup
miss of 21.0 ps (TNS -405.5 ps) on paths inside the quad table, for example
``u_control.u_quad_table.g_entry[33].mask[6]_reg`` to
``u_control.release_wake[42]_reg`` through 15 cells. The ECO's Vt round
swapped 78 cells and took setup to +10.1 ps. Its first round added one
buffer (two flops split off a leaf clock net over 60 ps of slew), routed
the 324 open nets with 0 violations (4,243 s at 11 threads), left no hold,
slew or capacitance miss, and was kept. The slew repair stopped with
RSZ-0074 as in every earlier ECO of the top.

Sign-off and own checks of the base top
---------------------------------------

``signoff run signoff/sru.toml -D variant=base -j 8 --record`` on run 80's
final database, after the partitions' own runs (76 and 77), gave the
following (the run wrote the top's figures to ``runs/signoff.csv``)::

  SIGNOFF FAIL sru-base (not signed off): 27 passed; failed: electrical; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The slew misses are new to this layout::

  fail slew/func/SS: 2 pins over; worst clkbuf_regfile_0/A 0.4199 ns (at most 0.32), wire243/A 0.332 ns (at most 0.32)

``clkbuf_regfile_0``, the clock buffer of the quad queue's register file,
stands at x = 147 um, and the clock stage hung it on ``u_slice2``'s delay
chain at x = 332 um through one BUFx4 (net ``clk_u_slice2_delay_2``), so
its input sees 185 um of wire. ``wire243`` is a BUFx16f 94 um from its
BUFx3 driver. The ECO repairs no slew, since its ``repair_design`` stops at
RSZ-0074 in every round, so neither was mended. The same register-file
clock arrives at 549 ps, 39 ps after the top's flop mean.

The IR check, tried again, puts each partition's current on the same
single nodes as before and reads ``fail drop/VDD: 3.7261 %`` at
``u_slice2`` and ``fail drop/VSS: 2.9909 %`` at ``u_slice1``, both open
under the tool row; ``make check-ir-spread`` reads 1.532% (VDD,
``u_slice2``), within 2.0%.

The own checks on run 80 and the partitions' final databases:

=========================== ==================================================
check                       result
=========================== ==================================================
check-flat-timing           FAIL: func/slow setup -35.1 ps (TNS -143.9 ps, 5
                            endpoints), hold met; func/fast hold met;
                            shift/fast hold -9.9 ps (TNS -690.7 ps, 279
                            endpoints); shift/slow setup met, hold -1.1 ps
                            (TNS -1.5 ps, 2 endpoints); 0 unconstrained
                            endpoints, 91,530 cells
check-clock-skew            FAIL: top flops on clk spread 118.0 ps against 94
                            ps; slice 33.5 ps, router 62.8 ps, partition
                            offset +46.0 ps at most (``u_slice2``)
check-utilization           PASS
check-vt                    PASS: SLVT 3.6% of 20,884 cells at the top
check-four-state-gates      PASS: 240 checks on the final netlists, 51 s
check-scan-shift (top)      PASS, 48 s
check-ir-spread             PASS: 1.532%
=========================== ==================================================

The setup miss in func runs from ``scan_in[25]`` into
``u_slice3/rb_data[45]_reg/SI``: the port's 330 ps input delay is counted
from a router register clocked at 535 ps, while the slice register's clock
arrives at 464.9 ps. The hold misses in shift run from ``res_data`` inputs
into ``u_router``'s ``res_data_q`` registers: the input delay is counted
from ``u_control.u_writeback.result_tag[0]_reg``, clocked at 265.1 ps at
FF, while the router register's clock arrives at 327.2 ps. At SS the same
inputs miss hold by 1.1 ps at two endpoints, a figure that the earlier
check did not judge. The top's tree holds its flops from 456.5 to 574.5 ps;
the two latest, ``u_control.u_quad_table.g_entry[23].mask[6]_reg`` and
``mask[15]_reg``, sit behind ``clkbuf_leaf_split_0``, the BUFx8 that the
ECO put on their leaf clock net to split them off over 60 ps of slew.

No fix was tried on this layout; each miss stands in ``signoff/pending``
with these figures. Release 1.0's top, on the earlier logic, met the slew
limit and the skew bar (68.7 ps) and missed flat hold by 0.6 ps at FF.

Not done
--------

The second revision's top (run 81) was in detailed routing when the
session's runs stopped, so its ECO, GDS, sign-off and own checks (flat
timing, scan shift, four-state, kept pins) were not run on the current
logic. ``check-kept-pins`` was not run on the base, where it has nothing to
compare. The top's ECO uses no edit written for an earlier layout: it
runs the same generic edits (leaf-clock and load splits, the Vt round) on
whatever the routed database needs, so no script was set aside.
