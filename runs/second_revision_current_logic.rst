Second revision of the current logic
====================================

Runs 85 to 87: the second revision's three levels built again by ``make``
from an empty build folder with the current logic (the top's copy of
``COUNT_ENABLE`` without a reset, commit a307ea0) and the top ECO edits of
commit 75a2402, then judged by sign-off and the project's own checks, so
that both revisions' verdicts are those of the same logic. The flow is
that of commit 8632e92, which pins the short top's detailed routing, ECO
and finish at 13 threads (``flow/threads.mk``), as the base top's are.

Setup
-----

The second revision takes the base's netlists and scan order, so it ran in
a second checkout of the same commit with the base's build folder (runs
82 to 84) as ``BASE_BUILD``. The slice and the router ran side by side at
their pinned counts (4 threads, the router's routing, ECO and finish at
8).

The router's ECO repeats run 62's course in every rebuild (runs 70 and
79): its first round routes clean, its second leaves 15 violations, the
whole block is routed again on its guides, still leaves 15, and the second
round is dropped, so that the stage keeps the first round's database,
renamed. That second round and its re-route take about an hour and give
nothing to the final database. The top was therefore started from a copy
of the router's folder in a third checkout, in which the first round's
database stood as ``5_eco.odb``: the router's finish, GDS and views and
the whole top ran there, while the router's own ECO ran on at low priority
in the second checkout. Once that ECO had ended, its final database and
views were compared with the copy's (below); they are the same byte for
byte, so the top was placed on the views that ``make`` writes.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stages
     - figures
     - against
   * - 85
     - sru_slice short
     - placement to GDS (route 5,722 s at 4 threads), whole sign-off
     - SIGNOFF PASS, 29 checks passed (record passes: the figures equal
       those recorded); setup +10.462 ps, hold +7.955 ps, 10,568 cells,
       wire 88,727 um, 42.14 mW; scan shift passes through 8 chains
     - same as runs 69 and 78
   * - 86
     - sru_router short
     - placement to GDS (route 3,420 s, ECO 8,856 s at 8 threads, its
       second round's re-route at low priority), whole sign-off
     - SIGNOFF FAIL, 25 checks passed, failed: slack, clocks, electrical;
       routed -49.7 ps and hold -6.8 ps, ECO round 1 -21.5 ps and +3.6 ps
       with 0 routing violations, round 2 left 15 violations after the
       whole re-route and was dropped; sign-off setup -21.038 ps
       (``rb_data[177]`` into ``read_data[177]_reg``), an output 0.8 ps
       short, 16 scan-enable pins at 0.421 ns against 0.32 ns, 7 clock pins
       at 69.365 ps against 60 ps at TT; 30,170 cells, wire 405,050 um,
       27.75 mW; scan shift passes through 20 chains
     - same as runs 62, 70 and 79
   * - 87
     - sru short
     - placement to GDS on the views of runs 85 and 86 (routing and ECO
       at 13 threads), whole sign-off with ``--record``, own checks
     - tree +26.1 ps, hold +10.0 ps (1,214 s); global route +25.1 ps,
       +10.0 ps, 0 overflow, 20,432 cells (824 s), both run 81's figures;
       detailed route (3,891 s) 13 violations, setup +4.6 ps, hold
       -4.2 ps at FF and -8.1 ps at SS; ECO round 1 left 333 violations
       and was dropped, so the final database is the routed one;
       sign-off SIGNOFF FAIL, 24 checks passed, failed: routing, ir, lvs, slack, clocks, levels; setup +4.604 ps, hold -10.1 ps, wire 337,028 um, 212.78 mW
     - run 74, on the earlier top logic

The second revision's top
-------------------------

The top's netlist is the base's of runs 80 and 84, and its placement, tree
and global route gave run 81's figures again stage by stage. Detailed
routing at 13 threads ended after its fifth guides pass with 13
violations, all between x 169 and 240 um in the top's logic under the
router: four end-of-line keep-outs on M6 at y 11.9 um, five spacing
misses, two end-of-line spacing misses and two shorts on M2 and M3. Timed
on its extracted wires it met setup by 4.6 ps and missed hold at 19
endpoints: -4.2 ps at FF (18 endpoints, ``intake_desc`` registers into the
quad queue's register file, ``u_control.u_quad_queue.u_queue.u_macro``
``wdata_in``) and -8.1 ps at SS.

The ECO's first round took the same steps as in the base: no partition
needed another delay but ``u_slice0`` and ``u_slice3`` one buffer each,
``clkbuf_regfile_0`` moved from ``clk_u_slice2_delay_0`` (211 um away) to
``delaynet_69_clk`` (14 um), the leaf ``clknet_3_2_0_clk_regs`` got a
BUFx24 for its BUFx12f and, its worst flop still at 87.2 ps of clock slew,
two flops were split off it; ``wire239`` became a BUFx24; hold repair and
legalization changed 64 cells, and 848 nets were routed again. Detailed
routing stopped after 21 minutes at DRT-1231 (a pin without an access
point) on net ``_04256_``; the stage tore up that net and routed again,
which left 333 violations: 291 of them on M1 and M2 and 247 between x 160
and 220 um, most of them spacing misses to the VDD and VSS rails at the
quad table's clock-gate outputs (``entry_clk``) and their first tree
nets. With more
violations than the 13 that routing left, the round was dropped and the
routed database kept (3,016 s). At the top the stage routes the whole
block again only when asked to (``ECO_FULL_REROUTE``), so no further
round ran. No other ECO was tried on this layout in the session.

Verification of the early start
-------------------------------

The router's own ECO ended after 8,856 s (round 2 dropped with 15
violations after the whole re-route, round 1 kept) and its finish after
79 s. Against the copy's: ``5_eco.odb``, ``5_eco.spef``, ``final.odb``,
``final.def`` and ``final.v`` are the same byte for byte; ``6_final.spef``
differs only in its ``*DATE`` line; the two ``final.gds`` differ in 534
bytes of their structures' dates, and KLayout's layout compare finds them
identical (88 cells each). The views that ``make`` then wrote from the
router's own final database (LEF, constraints and the three Liberty
views, with their stamps) equal the copy's byte for byte. The router's
sign-off and scan shift ran on the copy's final database.

Sign-off and own checks of the second revision
----------------------------------------------

``signoff run signoff/sru_slice-short.toml -j 3`` (run 85)::

  SIGNOFF PASS sru_slice-short: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults

``signoff run signoff/sru_router-short.toml -j 3`` (run 86)::

  FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 16 pins over; worst u_queue.g_entry[1].u_clock_gate.u_icg/SE 0.4207 ns (at most 0.32)
  FAIL  slack        28 of 30 items passed
          fail output_setup/func/SS: -0.000819 ns (at least 0), u_queue.g_select_copy[13].u_select.value_reg/QN to regw_data[410]
          fail setup/func/SS: -0.021038 ns (at least 0), rb_data[177] to read_data[177]_reg/D; 18 of 15512 endpoints miss
  FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 69.365 ps (at most 60), wr_mask[4]_reg/CLK; 7 of 7474 pins over
  SIGNOFF FAIL sru_router-short (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: macros, antenna, rebuilt, levels, goals, faults

``signoff run signoff/sru-short.toml -j 8 --record`` (run 87), after the
two partitions' runs::

  FAIL  slack        36 of 42 items passed
          fail hold/func/SS: -0.0101 ns (at least 0), scan_in[56] to u_control.u_quad_table.g_entry[37].mask[14]_reg/SI
          fail hold/func/FF: -0.0042 ns (at least 0), u_control.intake_desc[35]_reg/QN to u_control.u_quad_queue.u_queue.u_macro/wdata_in[35]; 18 of 8567 endpoints miss
  FAIL  lvs          6 of 7 items passed
          fail shorts: 1 shorts: VSS to _02793_ to net3275
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.439 % (at most 2), 17.1 mV at u_slice2 (379.023, 72.429)
          fail drop/VSS: 2.8297 % (at most 2), 19.8 mV at u_slice1 (60.345, 25.245)
  FAIL  routing      3 of 11 items passed
          fail shorts: 2 shorts: VSS to _02793_ on M3 at 207.297 9.180 um, VSS to net3275 on M3 at 218.129 39.960 um
  FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 87.416 ps (at most 60), u_control.u_tile_sequencer.done_pulse[0]_reg/CLK; 2 of 3005 pins over
  FAIL  levels       1 of 2 items passed
          fail sru_router: build/signoff/sru_router-short/report.json says FAIL
  SIGNOFF FAIL sru-short (not signed off): 24 passed; failed: routing, ir, lvs, slack, clocks, levels; not applicable: antenna, rebuilt, faults, record

(hold at TT and shift mode alike; the routing check also lists the 13
routing violations by rule). The DRC check passes its 3 items; the two
shorts are reported by the routing and LVS checks. The IR items read as
in the base, each partition's current on one node (the ``tool:`` row
``sru:ir``; its key names the base's configuration, so the second
revision's run lists the item as failed rather than open). The clock slew
misses are the two flops that the dropped ECO round had split off their
leaf. Its figures were written to ``runs/signoff.csv`` in place of run
74's, which were of the earlier top logic.

The project's own checks on the second revision (``VARIANT=short``, with
the base's build folder as ``BASE_BUILD``):

========================== ==================================================
check                      result
========================== ==================================================
``check-flat-timing``      FAIL: func at SS setup -2.5 ps (2 endpoints,
                           ``u_router/rst_n_q_reg`` to the enables of two of
                           ``u_read_clock_gate``'s gates), hold met; func at
                           FF hold -4.2 ps (TNS -32.7 ps, 18 endpoints,
                           ``intake_desc`` into the quad queue's register
                           file); shift at FF hold -4.2 ps (the same); shift
                           at SS setup met, hold -4.9 ps (``scan_in[56]``
                           into ``u_control.u_quad_table.g_entry[37]``'s
                           ``mask[14]_reg/SI``); 92,891 cells, 0
                           unconstrained endpoints
``check-clock-skew``       PASS: top flops 66.5 ps, router 73.1 ps, slice
                           17.8 ps; partition offset +45.8 ps at most
                           (``u_slice2``)
``check-utilization``      PASS (slice and router 55.0% at the floorplan)
``check-vt``               PASS: SLVT 2.3% of the top's 20,432 cells
``check-kept-pins``        PASS: no kept pin moves; 83 east pins move by
                           -22.656 um in order
``check-four-state-gates`` PASS: 240 checks on the final netlists in 37 s
``check-scan-shift``       PASS: slice 8 chains (700 cycles), router 20
                           chains (812 cycles), top 9 chains (800 cycles)
``check-ir-spread``        PASS: 1.279% at worst (VSS, ``u_slice0``), 7,584 taps
========================== ==================================================

``make check-kept-pins VARIANT=short`` first stopped on the base's pin
list, which is built in the base's folder (``make build/sru/pins_base.csv``
there) and had not been built since the base's rebuild; with it, the check
passed.

The base
--------

Sign-off's IR check alone (``signoff run signoff/sru.toml -D variant=base
--only ir``), run again on run 84's final database with signoff 1.6d,
reads the same single-node figures as its ``tool:`` row: 3.7261% on VDD
at ``u_slice2`` (396.036, 72.429) and 2.9909% on VSS at ``u_slice1``
(65.988, 25.245). The base's flat timing stands as run 84 measured it
(pending row ``flat_timing``); no fix was tried in this session.

The hand-off views of both revisions (``make handoff-variant``) were
written from the final databases of runs 82 to 84 and 85 to 87.

Other changes
-------------

The ECO edits that the second revision's router asked for in runs 65 and
66 (a delay cell taken off setup-missing paths, a buffer for a slow
signal net's far sinks, the requested leaf-clock split and hold repair
with a setup margin) were dropped with those runs, and no level's settings
ask for them. Commit 5ca3818 moves them to
``flow/unused/router_short_eco_edits.tcl``, outside the build and CI; they
run at commit b397020. The change leaves every level's flow as it was.
