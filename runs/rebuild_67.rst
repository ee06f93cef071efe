Rebuild from an empty build folder at pinned thread counts
==========================================================

Runs 67 to 72: every level of the base and of the second revision rebuilt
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
with ``make signoff-run-LEVEL``, the step that ``make signoff`` runs for
each level (commit fa077f9, which changed only the Makefile's sign-off
targets).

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

Not done in this pass
---------------------

- The base top's ECO, finish, GDS and sign-off, so ``make signoff`` has
  not yet been run through from an empty folder, and the IR check of the
  top (its ``tool:`` row) was not run again on a rebuilt top.
- The second revision's top beyond global routing. Its tree stage was
  held back for a time so that the base top's ECO had the cores.
- The own checks of ``make signoff``, apart from the scan shift
  simulation of the base slice and router final netlists (``make
  check-scan-shift LEVEL=... SCAN_SHIFT_STAGE=final``: 8 chains and 20
  chains, both PASS).
- Hand-off views (``make handoff``) were not written from these databases.
