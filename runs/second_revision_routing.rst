Second revision: first global routes of the partitions
=======================================================

Runs 42 and 43: the ``short`` variant of the slice and the router from the
base's scan-inserted netlist and scan order (runs 39 and 40), with the
stage scripts of commit ab787c3, ``make VARIANT=short`` at 3 and 4 threads,
stopped in the global-route stage. A first attempt stopped in the tree
stage, where the chain restitching emptied the variant's own chain report
before reading its clocks; commit ab787c3 mends that, and the placement was
run again so that the report was written anew.

================================ ======== ============ =========================
partition                        overflow setup, tree  setup, global route
                                                       before repair
================================ ======== ============ =========================
slice, pairs from 10.0 um        85       +0.5 ps      -39.7 ps
router                           661      +2.5 ps      -156.3 ps
slice, pairs from 5.0 um (trial) 3        (not kept)   -71.8 ps
================================ ======== ============ =========================

The slice's overflow lies at x 40 to 55 um, over the east pair of register
files, as in the base's first try from 15.0 um: the narrower slice at 55%
packs the logic east of the pairs closer. The router's lies at x 70 to
90 um, in the middle of the block, where the crossbar sits; at 55% its
cells leave less room than in the base, and the gaps beside its port
registers take about 3.6% of its core.

In the trial from 5.0 um, the first global route had 3 overflows, but the
repairs' incremental routes stopped on GRT-0232 (routing congestion too
high), so the stage could not end. No run was routed in detail.

Neither partition of the second revision is routed, so its top, its
sign-off runs and the comparison of its final pins are not run. The
floorplans need another pass at 55%: room east of the slice's pairs, and
the router's central congestion.
