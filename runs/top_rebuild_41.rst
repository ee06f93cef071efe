Top on the signed-off partitions
================================

Run 41: the top level from synthesis to GDS on the final views of the
slice (run 40) and the router (run 39), ``make FLOW_THREADS=8
build/sru/base/final.gds`` at commit 6e69d36, with setup repair aiming
25 ps above the clock (run 33 had lost 36 ps from global route to the
extracted wires) and the global-route repairs legalizing only their own
cells. Figures are from the stage summaries (SS for setup, FF and SS for
hold) unless a check is named.

Stages
------

=================== ========== ========= ======== ============= =============
stage               setup (ps) hold (ps) overflow SLVT          run time
=================== ========== ========= ======== ============= =============
tree, repaired      +25.1      +10.1              1.7%          1,442 s
global route, raw   -65.8      -38.7     0
global route        -4.2       +9.9      0        2.9%          530 s
routed, extracted   -12.4      +2.3      0        2.9%          3,161 s
=================== ========== ========= ======== ============= =============

Before the repair at global route, the worst paths ran from
``u_control.intake_desc[19]_reg`` into ``release_decrement`` and
``release_wake`` (14 cells, about 800 ps of cell delay), captured 58 ps
before their launch. The repair met them, and its only miss was a scan
input of the router, which the functional sign-off holds still. Detailed
routing converged from 13,716 violations through 3,190, 2,794 and 116 to
none in five passes. Routed and extracted, the release loop misses again:
``u_control.u_writeback.result_tag[1]_reg`` to ``release_wake[11]_reg``,
-12.4 ps (run 36: -39.4 ps, run 33: -36.2 ps).

The tree balanced each partition against the top's registers within a
buffer stage; on the routed wires the ECO stage read ``u_router`` at
-38.4 ps, ``u_slice0`` at +43.4 ps, ``u_slice1`` -11.7, ``u_slice2`` -16.3
and ``u_slice3`` -6.4 ps from the top's own registers, and delayed the router
and ``u_slice2`` by two and one buffers. Its round changed 90 cells, among
them setup resizes, and its routing left 7 violations against none, so the
round was dropped and the routed database went to the finish stage as it
was (3,179 s). The final database is therefore the routed one.

Sign-off
--------

``signoff run signoff/sru.toml -D variant=base -j 6`` on that final
database, from a checkout of commit 32d89e0 whose build folder held a copy
of the run's routed database, finished and streamed by the flow's own
finish script and stream command while the ECO stage ran (the ECO then
dropped its round). The flow's own final database, finished later by
``make``, is byte-identical to the one signed off; its GDS differs from the
signed-off stream in 736 bytes, which were not inspected further. Its lines:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed (only: the pending row sru:electrical fails nothing)
   OPEN  slack        40 of 42 items passed
         fail setup/func/SS: -0.012394 ns, u_control.u_writeback.result_tag[1]_reg/QN to u_control.release_wake[11]_reg/D; 45 of 8574 endpoints miss
         fail output_setup/func/SS: -0.005095 ns, u_slice3/scan_out[1] to scan_out[25]; 1 of 1184 endpoints miss
   FAIL  lvs          7 of 8 items passed (only: the pending row sru:lvs fails nothing)
   FAIL  ir           2 of 3 items passed (only: the pending row sru:ir fails nothing)
   FAIL  routing      5 of 6 items passed (only: the pending row sru:routing fails nothing)
   PASS  clocks       16 of 16 items passed
   PASS  macros, gatesim, power, bench, coverage, crossings, corners, equiv, grid, placement, parasitics, exceptions, constrained, sdc

Every hold check passes, and so do the clocks (port-register skew and
clock slew), routing, DRC, LVS and the electrical checks, whose pending rows
now go. Its IR check read 1.11% on VDD and 0.91% on VSS, but this run found
no sign-off run of either partition in its build folder, so its power
(16.34 mW) left out the partitions' current, and its levels check failed for
the same reason.

Recording run
-------------

A second whole run (``--record``, from a checkout of commit 9004da5, with
the partitions' own sign-off runs of runs 39 and 40 in its build folder)
counted each partition's power, and its IR check failed: 3.7261% on VDD at
``u_slice2`` and 2.9914% on VSS at ``u_slice1``, against 2.0%. Its voltage
report gives each partition one node, an M1 node at the instance's centre:

.. code-block:: text

   u_slice3,VDD,M1,396.0360,25.6290,0.674886
   u_slice2,VDD,M1,396.0360,72.4290,0.673917
   u_slice1,VDD,M1,65.9880,25.6290,0.684610
   u_slice0,VDD,M1,65.9880,72.4290,0.684155
   u_router,VDD,M1,231.0000,65.3850,0.692874

The top's grid joins each slice's M6 pin straps through 184 V6 via arrays
(``via6_7_544_288``) on each supply, and the router's through 315 on VDD and
306 on VSS, counted from the database. The analysis therefore puts each
partition's whole current on one point that the grid does not reach
directly, so the item is a fault of the analysis; ``make check-ir-spread``,
which spreads each partition's current over its M6 pin straps, stands in
and reads 1.53%.

Own checks on the same databases
--------------------------------

- ``make check-ir-spread``: 1.532% at most (VDD, ``u_slice2``), limit 2.0%:
  PASS (run 25: 5.59%). Each slice now reads 0.9 to 1.5%.
- ``make check-scan-shift LEVEL=sru SCAN_SHIFT_STAGE=final``: 9 chains, 800
  cycles: PASS.
- ``make check-vt``: SLVT 2.9% of the top's 20,789 cells: PASS.
- ``make check-flat-timing`` (four sessions, both netlists and the flow's
  SPEF of every copy, 91,435 cells): setup -17.8 ps at SS in func (60
  endpoints, the worst from ``tile0_st_ready`` through two HB4 hold cells
  at the top into ``u_slice0``'s ``u_tile.u_out_gate`` clock gate), hold
  -0.1 ps at FF in func (1 endpoint, ``u_slice1/load_data[85]_reg/D``),
  -2.9 ps in shift (14 endpoints), 3 unconstrained endpoints in shift: FAIL
  (runs 25 and 26: -48.8 ps and -31.7 ps).
- ``make check-clock-skew``: flop skew 33.5 ps in the slice, 62.8 ps in the
  router, 65.7 ps at the top (all PASS); flat, ``u_slice0``'s flops arrive
  +66.9 ps from the top's own, beyond 47 ps: FAIL (run 25: the router at
  +87.5 ps).

Causes left
-----------

- ``u_slice0`` is clocked late: the tree put four delay buffers in front of
  its clock pin against the placement estimate, and the routed top wires to
  it are longer than estimated. The ECO's balance only adds delay; taking
  out some of those four buffers would bring it back.
- The release loop's 14 cells of logic leave the routed wires about 12 ps
  short, after a repair that met them with 25 ps to spare at global route.
- The ECO round's setup resizes and hold cells are routed around the top's
  kept wires, and that routing left 7 violations, so nothing of the ECO was
  kept.

The recording run ended ``SIGNOFF FAIL sru-base (not signed off): 27
passed; failed: ir, record; open: slack``, with levels, DRC (258 rules, 959
s) and LVS passing, and wrote the top's figures to ``runs/signoff.csv``
(power 210.0 mW with the partitions', die 44,352 um2). Its record item
failed only on the pending row that asked for the record, which now goes.
