Rebuild of every level on a new machine
=======================================

Run 36: ``make -j 2 FLOW_THREADS=7 signoff-build`` from an empty build
folder, at commit 56f2447 with the ECO change described below, which is
committed with this record. Every level reached its GDS (slice, router,
top) in about four hours. Sign-off was not run on any level in this run.

Figures from each level's stage summaries (SS for setup, FF and SS for
hold, extracted wires):

========== =============== ================ ================= ============== ==========================
level      setup WNS       setup TNS        hold WNS          route viol.    left by the ECO
========== =============== ================ ================= ============== ==========================
sru_slice  -3.6 ps         -7.5 ps          0.0 ps            0              nothing to repair
sru_router -106.8 ps       -434.9 ps        0.0 ps            0              20 slew (scan enable)
sru        -39.4 ps        -1393.7 ps       0.0 ps            2 spacing      0 slew, 0 capacitance
========== =============== ================ ================= ============== ==========================

Router
------

The tree stage ended at +8.0 ps, but global route read -110.9 ps
(-713.3 ps TNS) and the routed block -106.5 ps. Run 34, from the same
stage scripts at 8 threads, read -20.3 ps at global route and -16.3 ps
routed, so this run at 7 threads placed or repaired differently; its
worst paths were not read in this session. The ECO ran two rounds, each
routed with 0 violations (9 and 1 cells changed, 377 nets torn up), made
no hold miss, and left 20 pins over the 320 ps slew limit at SS, all
scan-enable pins of ``u_mask_copy`` clock gates (worst 365.8 ps at
``u_mask_copy.g_entry[55].u_clock_gate.u_icg/SE``).

Top
---

Global route, then detailed route in 3,568 s with 2 violations (metal
spacing) left. The ECO balanced the partitions against their final views
(``u_router`` -23.5 to +1.4 ps, ``u_slice2`` -41.2 to +8.6 ps and
``u_slice3`` -39.2 to +10.5 ps from the top's registers, with one or two
buffers each; ``u_slice0`` stays at +63.9 ps, since the stage only adds
delay), routed its round with 2 violations (298 cells changed, 1,668 nets
routed), and made no hold miss. Setup reads -39.4 ps at SS.

ECO change
----------

Each ECO round now tears up every signal wire and routes the block again
on its guides, once in the stage, when its routing around the kept wires
stops or leaves more violations than the route stage did (run 34's router
round left 3,636). It is on for the partitions and off at the top
(``ECO_FULL_REROUTE``). In this run every round routed without it, so the
fallback was not exercised.

Not done
--------

No sign-off, flat timing, clock skew, scan shift or IR check was run on
these databases, and no layout picture was made of them.
