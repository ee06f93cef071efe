Runs
====

Every run that decided something, in order. Slack is at SS with placement
parasitics and ideal clocks unless the stage says otherwise. Hold, DRC and
IR drop need a clock tree and routing, so they are blank until those stages
run. The records explain each run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - 1
     - all
     - 47aa9a1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 65,153 logic cells
     - First synthesis cell counts
   * - 2
     - sru_slice
     - a11aad5
     - detailed placement
     - +1.5
     - 0
     - 
     - 0
     - 
     - 51.5%, 8,290 cells
     - Bank slice, first placement
   * - 3
     - sru_router
     - a11aad5
     - detailed placement
     - -142.4
     - -387,309
     - 
     - 0
     - 
     - 53.7%, 28,388 cells
     - Sample router, first placement and the RTL fix
   * - 4
     - sru_slice
     - 1585855
     - global placement (gate stop)
     - 
     - 
     - 
     - 
     - 
     - 
     - Flow gates: loose supplies after placement
   * - 5
     - sru_router
     - 3dcd344
     - detailed placement
     - +34.2
     - 0
     - 
     - 0
     - 
     - 50.2%, 25,517 cells
     - Sample router, first placement and the RTL fix
   * - 6
     - sru
     - bf9df95
     - detailed placement
     - -0.8
     - -0.8
     - 
     - 0
     - 
     - 16,944 own cells
     - Top level, first placement
   * - 7
     - sru_router
     - 2f9b98a
     - detailed placement
     - +51.4
     - 0
     -
     - 0
     -
     - 50.1%, 25,427 cells
     - Sample router, first placement and the RTL fix
   * - 8
     - sru_slice
     - 16c9351
     - global route (stopped in detailed route)
     - -16.0
     - -105
     - +10.0
     - 0
     - 3,781 then 983
     - 57.6%, 11,460 cells
     - Partitions, first clock tree and global route
   * - 9
     - sru_router
     - 16c9351 (old RTL)
     - global route (stopped in detailed route)
     - -317.4
     - -1,167,030
     - +2.2
     - 0
     - 
     - 66.8%, 42,845 cells
     - Partitions, first clock tree and global route
   * - 10
     - sru_slice
     - cc0fab3
     - GDS (finish outside make)
     - +4.3
     - 0
     - +4.4
     - 0
     - 0
     - 55.8%, 10,203 cells
     - Bank slice, first pass to GDS and sign-off
   * - 11
     - sru_router
     - cc0fab3
     - clock tree
     - -176.6
     - -869.5
     - +9.7
     - 
     - 
     - 60.4%, 32,784 cells
     - Sample router, regw_ready after the clock tree
   * - 12
     - sru_router
     - f4fb1ab
     - clock tree
     - -113.5
     - -133.3
     - +8.2
     - 
     - 
     - 6,276 hold buffers
     - Sample router, regw_ready after the clock tree
   * - 13
     - sru_router
     - 198f522
     - clock tree
     - -35.8
     - -7,662.9
     - +9.4
     - 
     - 
     - 62.2%, 33,998 cells
     - Sample router, regw_ready after the clock tree
   * - 14
     - sru_router
     - c680565
     - clock tree (global route stopped, overflow)
     - -54.5
     - -21,090.9
     - +9.0
     - over 0
     - 
     - 62.0%, 33,722 cells
     - Sample router, regw_ready after the clock tree
   * - 15
     - sru_slice
     - 8315be9
     - GDS
     - -1.1
     - -2.7
     - +4.4
     - 0
     - 0
     - 55.8%, 10,211 cells
     - Bank slice, first pass to GDS and sign-off
   * - 16
     - sru_router
     - b7044e9
     - global route
     - -204.3
     - -41,366
     - +5.4
     - 98
     - 
     - 63.1%, 35,082 cells
     - Sample router, regw_ready after the clock tree
   * - 17
     - sru
     - 6402e6f
     - clock tree
     - -131.5
     - -8,553.5
     - -38.7
     - 
     - 
     - 79.6% (with partitions)
     - Top level, first clock tree against the partitions
   * - 18
     - sru
     - b7044e9
     - global route (first pass, repair not finished)
     - -563.0
     - -16,810.8
     - -26.4
     - 49,986
     - 
     - 
     - Top level, first clock tree against the partitions
   * - 19
     - sru_router
     - 766a13c
     - global route
     - -108.9
     - -16,126.8
     - -23.2
     - 0
     - 
     - 64.5%, 36,588 cells
     - Sample router, regw_ready after the clock tree
   * - 20
     - sru_router
     - 766a13c
     - detailed route (stopped at the end of the pass)
     - 
     - 
     - 
     - 0
     - 192 after 20 of 21 iterations
     - 
     - Sample router, regw_ready after the clock tree
   * - 21
     - sru
     - a82cb2f
     - global route
     - -0.7
     - -0.7
     - -13.1
     - 0
     - 
     - 18,275 cells (own logic)
     - Top level, first clock tree against the partitions
   * - 22
     - sru
     - a82cb2f
     - detailed route (stopped at the end of the pass)
     - 
     - 
     - 
     - 0
     - 1,349 after 4 of 21 iterations
     - 
     - Top level, first clock tree against the partitions
   * - 23
     - sru_router
     - 6753f6c
     - GDS and views (route stage stopped after 9 passes; ECO not run)
     - -127.3
     - -24,617.3
     - -23.9
     - 0
     - 664 routing, 44 deck
     - 64.5%, 36,588 cells
     - Router to GDS (run 23)
   * - 24
     - sru_slice
     - 6753f6c
     - ECO trial on a copy of run 15's routed database (10 ps hold margin)
     - 
     - 
     - 
     - 
     - 163 after 2 of 5 passes (stopped)
     - 11 hold buffers
     - ECO on a routed database
   * - 25
     - sru
     - 6753f6c
     - GDS (route stage stopped after 6 passes; ECO not run), on the partitions' final views
     - -129.0
     - -1,403.3
     - -19.7
     - 0
     - 429 routing
     - 18,275 cells (own logic)
     - Top to GDS (run 25)
   * - 26
     - sru_router
     - c2a849d
     - GDS and views (route stage clean after 9 passes, ECO clean)
     - -99.4
     - -27,884.0
     - -8.7
     - 0
     - 0 routing, 0 deck
     - 61.7%, 31,842 cells
     - Router: fewer hold cells, clock on M5 and M6, chains that end at their pins
   * - 27
     - sru_router
     - before a24fa37 (eight select copies, words placed at the pins)
     - global route, stopped
     - -29.3 (tree)
     - -623.6 (tree)
     - 0.0
     - 1,326
     - 
     - 57.9%, 28,504 cells (tree)
     - Router: a two-word output buffer for regw
   * - 28
     - sru_router
     - a24fa37
     - detailed route, 0 violations after 8 passes; ECO round dropped (DRT-1231)
     - -40.1
     - -350.4
     - 0.0
     - 0
     - 0 routing
     - 58.5%, 28,875 cells
     - Router: a two-word output buffer for regw
   * - 29
     - sru
     - before 3094d47 (six channel rows, BUFx2 hold cells)
     - global route
     - -963.5
     - 
     - 0.0
     - 3,175 after repair
     - 
     - 21,952 cells
     - Top level: port buffers in the pin channels, planned tile wires
   * - 30
     - sru
     - 3094d47 with the grid of run 25
     - global route; detailed route running (6,116 violations after pass 1)
     - -5.2
     - -5.2
     - 0.0
     - 0
     - 
     - 21,101 cells
     - Top level: port buffers in the pin channels, planned tile wires
   * - 31
     - sru
     - 1543e2f (new grid, early clock gates delayed)
     - tree (figures before repair)
     - -206.8 (tree)
     - 
     - -51.1 (tree)
     - 
     - 
     - 
     - Top level: port buffers in the pin channels, planned tile wires
   * - 32
     - sru_router
     - 5b9df6a (from run 28's placement)
     - detailed route, 0 violations after 6 passes
     - -37.1
     - -232.9
     - 0.0
     - 0
     - 0 routing
     - 60.9%, 28,844 cells
     - Router clock gates: split by place, clocked one buffer later
   * - 33
     - sru
     - 5b9df6a's power grid, the back end of 1543e2f
     - detailed route, 4 violations after 6 passes
     - -36.2
     - -1525.3
     - -25.5
     - 0
     - 4 routing
     - 21,073 cells
     - Top level: rail stacks two cuts wide
   * - 34
     - sru_router
     - 1d175cb (from run 28's placement)
     - finish and views; ECO round dropped (3,636 violations); whole sign-off
     - -16.3
     - -120.5
     - 0.0
     - 0
     - 0 routing
     - 61.3%, 29,055 cells
     - Router clock gates: split by place, clocked one buffer later
   * - 35
     - sru_slice
     - ffc643c with register files under the north edge
     - detailed route, 0 violations; not signed off
     - -16.5
     - -58.7
     - 0.0
     - 0
     - 0 routing
     - 
     - Slice register files away from the die ends
   * - 36
     - sru_slice, sru_router, sru
     - 56f2447 with the ECO's full re-route fallback (not used)
     - every level rebuilt from synthesis to GDS by ``make signoff-build`` at 7 threads, two levels at a time; not signed off
     - -3.6 / -106.8 / -39.4
     - -7.5 / -434.9 / -1393.7
     - 0.0 / 0.0 / 0.0
     - 0 / 0 / 2
     - 0 / 20 slew (router) / 0
     - 
     - Rebuild of every level on a new machine
   * - 37
     - sru_router
     - 17a70d0 at 8 threads
     - global route
     - -110.9
     - -713.3
     - 0.0
     - 15
     - 
     - 
     - Router: room beside the port registers, repairs that keep the placement
   * - 37
     - sru_slice
     - 17a70d0 with the register files under the north edge from 15 um
     - detailed route and ECO, 0 violations; stopped before finish
     - -9.0
     - -104.5
     - 0.0
     - 0
     - 0 routing
     - 
     - Slice register files under the north edge
   * - 38
     - sru_router
     - 8b27b7a (port-register gaps, repairs legalize only their cells)
     - routed, ECO (12 slew left), GDS, whole sign-off: FAIL (setup -0.65 ps, 12 scan-enable slew pins)
     - -1.0 routed, -0.65 in sign-off
     - -1.4
     - 0.0
     - 0
     - 0 routing
     - 61.3%, 29,122 cells
     - Router: room beside the port registers, repairs that keep the placement
   * - 38
     - sru_slice
     - 34158b1 (reset budget 400 ps, pairs from 15 um)
     - global route, stopped in its repair
     - +3.2 after the tree
     - 
     - 
     - 90
     - 
     - 
     - Slice register files under the north edge
   * - 39
     - sru_router
     - ef9be32 (ECO setup repair, best round kept)
     - ECO of run 38's routed block, GDS, whole sign-off: SIGNOFF PASS
     - +0.04 (sign-off)
     - 0.0
     - +14.1 (SS), +5.1 (worst)
     - 0
     - 0 (drc and lvs pass)
     - 61.3%, 29,132 cells
     - Router: room beside the port registers, repairs that keep the placement
   * - 40
     - sru_slice
     - 943c395 (pairs from 10 um)
     - GDS and whole sign-off: SIGNOFF PASS
     - +11.1 (sign-off)
     - 0.0
     - +16.0 (SS), +7.1 (worst)
     - 0
     - 0 (drc and lvs pass)
     - 56.9%, 10,374 cells
     - Slice register files under the north edge
   * - 41
     - sru
     - 6e69d36 (top setup repair aims 25 ps high)
     - every stage to GDS; ECO round dropped (7 violations); whole sign-off, recorded: every check but setup and IR passes
     - -12.4 routed, -12.4 in sign-off
     - -136.6
     - +1.8 (sign-off)
     - 0
     - 0 routing; DRC and LVS clean; IR 3.73% in sign-off (one node a partition), 1.53% spread
     - 80.3%, 20,789 cells
     - Top on the signed-off partitions
   * - 42
     - sru_slice short
     - ab787c3
     - global route, stopped
     - +0.5 after the tree, -39.7 before repair
     - -1,708.1
     - 
     - 85
     - 
     - 
     - Second revision: first global routes of the partitions
   * - 43
     - sru_router short
     - ab787c3
     - global route, stopped
     - +2.5 after the tree, -156.3 before repair
     - -8,885.8
     - 
     - 661
     - 
     - 
     - Second revision: first global routes of the partitions
   * - 44
     - sru
     - 1ecf132
     - ECO with Vt swaps alone on run 41's routed database, finish, GDS; whole sign-off, recorded: every check but IR passes
     - +11.3 (flow and sign-off)
     - 0
     - +1.8 (sign-off)
     - 0
     - 0 routing; DRC and LVS clean; IR 3.73% in sign-off (one node a partition)
     - 80.3%, 20,789 cells, SLVT 3.3%
     - Top: setup met by Vt swaps on the routed wires
   * - 45
     - sru
     - f760233
     - partition clocks balanced on a first global route, then every stage to GDS; ECO: Vt round, two routed rounds; whole sign-off, recorded: every check but IR passes
     - -8.9 routed, +6.3 after the ECO, +6.3 in sign-off
     - 0
     - +2.2 (sign-off)
     - 0
     - 0 routing; DRC and LVS clean; IR 3.73% in sign-off (one node a partition)
     - 80.4%, 20,865 cells, SLVT 3.5%
     - Top: partition clocks balanced on the global routes
   * - 46
     - sru_slice short
     - b8f5b09
     - every stage to GDS (Vt round of 9 swaps); whole sign-off fails frozen logic, slack (-0.1 ps), sdc
     - +1.2 after the tree, -0.1 at global route, -5.3 routed, 0.0 after the ECO
     - 
     - 
     - 0
     - 0 routing
     - 55.0% at floorplan
     - Second revision: placement density of the partitions
   * - 47
     - sru_router short
     - b8f5b09 with trial settings
     - global route, stopped in its repairs
     - -133.0 before repair
     - 
     - 
     - 167
     - 
     - 55.0% at floorplan
     - Second revision: placement density of the partitions
   * - 48
     - sru_slice short
     - 7853e13
     - global route with the base's final chains, stopped in its repairs
     - 
     - 
     - 
     - 413
     - 
     - 55.0% at floorplan
     - Second revision: placement density of the partitions
   * - 49
     - all, base
     - b785b9e
     - sign-off with the release bars on runs 40, 39 and 45
     - +11.1, +0.04, +6.3
     - 
     - +7.1, +5.1, +2.2
     - 
     - slice and router PASS; top FAIL on IR alone
     - 
     - Release bars on the base revision
   * - 50
     - sru_slice short; sru_router short
     - 560c70b
     - slice: whole sign-off, SIGNOFF PASS; router: global route
     - +10.5 (slice)
     - 0
     - +8.0 (slice)
     - slice 0; router 223
     - slice 0
     - 55.0% at floorplan
     - Second revision: chains placed with their logic, straps apart
   * - 51
     - sru base
     - 88d8dbb (its hold margin)
     - ECO from run 45's route; flat timing
     - +0.7 (ECO)
     - 
     - +1.8 (ECO)
     - 
     - 0
     - 
     - Top: margins and edges at the partitions' inputs
   * - 52
     - sru_router short
     - 560c70b (density 0.70)
     - global route, stopped in its first repair
     - 
     - 
     - 
     - 27
     - 
     - 55.0% at floorplan
     - Second revision: chains placed with their logic, straps apart
   * - 53
     - sru_router short
     - 560c70b
     - global route, stopped in its last repair
     - -33.9 before repair
     - -909.8
     - -16.9 before repair
     - 0 (114 routed again after hold repair)
     - 
     - 55.0% at floorplan
     - Second revision: chains placed with their logic, straps apart
   * - 54
     - sru base
     - 88d8dbb (its margins)
     - ECO from run 45's route: the same database as run 51
     - +0.7 (ECO)
     - 
     - +1.8 (ECO)
     - 
     - 0
     - 
     - Top: margins and edges at the partitions' inputs
   * - 55
     - sru base
     - 88d8dbb
     - ECO from run 45's route (two rounds); flat timing; sign-off stopped at its electrical failure
     - +5.2 (ECO)
     - 
     - +2.3 (ECO)
     - 
     - 0
     - 
     - Top: margins and edges at the partitions' inputs
   * - 56
     - sru_router short
     - 560c70b
     - tree stage; global-route trials stopped
     - 
     - 
     - 
     - 0 before repair; 373 with the last repair left out
     - 
     - 55.0% at floorplan
     - Second revision: chains placed with their logic, straps apart
   * - 57
     - sru short
     - 560c70b
     - detailed placement on the partitions' tree-stage views; kept pins pass
     - +0.7
     - 0
     - 
     - 
     - 
     - 
     - Second revision: chains placed with their logic, straps apart
   * - 58
     - sru base
     - 4532730
     - final and GDS again from run 45's ECO database; whole sign-off, SIGNOFF OPEN (ir alone); flat timing and clock skew
     - +6.3
     - 0
     - +2.2
     - 
     - 0
     - 
     - Top: margins and edges at the partitions' inputs
   * - 59
     - sru_router short
     - (scratch)
     - tree stage with the base's gate groups and leaves merged within 20 um; global route stopped
     - -17.1
     - -309.1
     - -35.1
     - 3
     - 
     - 
     - Second revision: the router's clock gates split as the base's
   * - 60
     - sru_router short
     - (scratch)
     - groups halved at 50 um, leaves merged within 20 um; global route with repairs
     - -142.0
     - -678.3
     - -1.9
     - 1
     - 
     - 
     - Second revision: the router's clock gates split as the base's
   * - 61
     - sru_router short
     - (scratch)
     - trials: leaves merged within 10 um, no merge, tree-stage hold margin 30 ps, global-route hold margin 2 and 0 ps (kept)
     - -31.1
     - -765.9
     - +0.1
     - 1
     - 
     - 
     - Second revision: the router's clock gates split as the base's
   * - 62
     - sru_router short
     - 70cba91
     - tree stage and global route on the committed flow, run 61's figures; routed, one ECO round kept, finish and GDS; whole sign-off, SIGNOFF FAIL (setup, clock slew, slew)
     - -21.0
     - -68.1
     - +3.7
     - 1
     - 0
     - 
     - Second revision: the router's clock gates split as the base's
   * - 63
     - sru short
     - 824f332
     - placed, tree and global route on the router's tree-stage views; routed with 1,031 violations; ECO stopped; kept pins pass on the routed die
     - +2.3
     - 0
     - +0.9
     - 0
     - 1,031
     - 
     - Second revision: the router's clock gates split as the base's
   * - 64
     - sru short
     - 9bb1d54
     - placed, tree, global route and route on the router's final views, north slices' tile wires jogging in the middle channel; ECO (Vt round, one routed round), finish and GDS; whole sign-off, SIGNOFF FAIL (IR, as in the base, and the router's run)
     - +11.0
     - 0
     - +0.4
     - 0
     - 0
     - 
     - Second revision: tile wires jog beside their own pins, router ECO edits
   * - 65
     - sru_router short
     - 16dbee4
     - ECO again from run 62's routed database with the ECO edits at the sinks' centroids; its round left 78 violations and was dropped
     - 
     - 
     - 
     - 
     - 78
     - 
     - Second revision: tile wires jog beside their own pins, router ECO edits
   * - 66
     - sru_router short
     - b397020
     - ECO again from run 62's routed database with the leaf and enable buffers pulled towards their drivers and hold cells keeping 20 ps of setup; its round left 2 violations and was dropped; the router stays at run 62
     - 
     - 
     - 
     - 
     - 2
     - 
     - Second revision: tile wires jog beside their own pins, router ECO edits
   * - 67
     - sru_slice base
     - df35b22 (thread counts pinned)
     - from an empty build folder: synthesis to GDS, whole sign-off, SIGNOFF PASS; run 40's figures again
     - +11.1 (sign-off)
     - 0.0
     - +7.1 (sign-off)
     - 0
     - 0 (drc and lvs pass)
     - 56.9%, 10,374 cells
     - Rebuild from an empty build folder at pinned thread counts
   * - 68
     - sru_router base
     - df35b22 (thread counts pinned)
     - from an empty build folder: synthesis to GDS, whole sign-off, SIGNOFF PASS; runs 38 and 39's figures again
     - +0.04 (sign-off)
     - 0.0
     - +5.1 (sign-off)
     - 0
     - 0 (drc and lvs pass)
     - 61.3%, 29,133 cells (final stage's summary)
     - Rebuild from an empty build folder at pinned thread counts
   * - 69
     - sru_slice short
     - df35b22 (thread counts pinned)
     - from an empty build folder: placement to GDS, whole sign-off, SIGNOFF PASS; run 50's figures again
     - +10.5 (sign-off)
     - 0.0
     - +8.0 (sign-off)
     - 0
     - 0 (drc and lvs pass)
     - 63.0%, 10,568 cells
     - Rebuild from an empty build folder at pinned thread counts
   * - 70
     - sru_router short
     - df35b22 (thread counts pinned)
     - from an empty build folder: placement to GDS, whole sign-off, SIGNOFF FAIL (slack, clocks, electrical); run 62's figures again
     - -21.0 (sign-off)
     - -76.2 (final stage)
     - +3.7 (sign-off)
     - 0
     - 0 routing
     - 70.5%, 30,170 cells
     - Rebuild from an empty build folder at pinned thread counts
   * - 71
     - sru base
     - df35b22 (thread counts pinned)
     - from an empty build folder: synthesis to detailed route and the ECO's first round, run 45's figures again; the ECO's second round did not end before the session's runs stopped
     - -8.9 routed
     - -8.9
     - -0.4 routed
     - 0
     - 1 routing
     - 
     - Rebuild from an empty build folder at pinned thread counts
   * - 72
     - sru short
     - df35b22 (thread counts pinned)
     - from an empty build folder: placement to global route on the views of runs 69 and 70, run 64's figures again; detailed routing did not end before the session's runs stopped
     - +24.0 (global route)
     - 0.0
     - +10.0 (global route)
     - 0
     - 
     - 
     - Rebuild from an empty build folder at pinned thread counts
   * - 73
     - sru base; all base levels
     - e09693b (make signoff waits for the partitions' runs before the top's)
     - the ECO again from run 71's routed database, finish and GDS; ``make signoff``: slice and router SIGNOFF PASS, top SIGNOFF OPEN (ir, the tool row), own checks pass but flat timing (hold -0.6 ps in shift); run 45's figures again
     - +6.3
     - 0.0
     - +2.2
     - 0
     - 0 routing (drc and lvs pass)
     - 20,865 cells
     - Rebuild from an empty build folder at pinned thread counts
   * - 74
     - sru short; all levels of the second revision
     - dd9eb86 (each level's sign-off starts once its GDS is built)
     - detailed route again from run 72's global route, ECO (stopped once by the memory limit, then run through), finish and GDS; ``make signoff VARIANT=short``: slice SIGNOFF PASS, router SIGNOFF FAIL (run 62's items), top SIGNOFF FAIL (ir, the tool row, and levels); own checks pass but flat timing (setup -7.2 ps in func) and kept pins (pin list not built; passes with commit bc59e25); run 64's figures again
     - +11.0
     - 0.0
     - +0.2 (ECO)
     - 0
     - 0 routing
     - 20,836 cells
     - Rebuild from an empty build folder at pinned thread counts
   * - 75
     - every level, both revisions
     - b97d1ec (partitions), e09693b (base top), dd9eb86 (short top)
     - ``signoff run --release`` on the rebuilt final databases: base slice and router SIGNOFF PASS, base top FAIL (ir); short slice PASS, short router FAIL (slack, clocks, electrical), short top FAIL (ir, levels)
     - 
     - 
     - 
     - 
     - 
     - 
     - Release bars on the base revision
   * - 76
     - sru_slice base
     - c6af59d (the partitions' netlists are the same at a307ea0)
     - synthesis to GDS from an empty build folder, whole sign-off: SIGNOFF PASS, 28 checks; run 67's figures again
     - +11.1
     - 0.0
     - +7.1
     - 0
     - 0 routing (drc and lvs pass)
     - 10,374 cells
     - COUNT_ENABLE through a core reset, and flat hold at SS
   * - 77
     - sru_router base
     - c6af59d (the partitions' netlists are the same at a307ea0)
     - synthesis to GDS from an empty build folder, whole sign-off: SIGNOFF PASS, 27 checks; run 68's figures again
     - +0.04
     - 0.0
     - +5.1
     - 0
     - 0 routing (drc and lvs pass)
     - 29,133 cells
     - COUNT_ENABLE through a core reset, and flat hold at SS
   * - 78
     - sru_slice short
     - 421273d
     - placement to GDS, whole sign-off: SIGNOFF PASS, 29 checks; run 69's figures again
     - +10.5
     - 0.0
     - +8.0
     - 0
     - 0 routing (drc and lvs pass)
     - 10,568 cells
     - COUNT_ENABLE through a core reset, and flat hold at SS
   * - 79
     - sru_router short
     - 421273d
     - placement to GDS, whole sign-off: SIGNOFF FAIL on slack, clocks and electrical; run 70's figures again
     - -21.0
     - 
     - +3.7
     - 0
     - 0 routing
     - 30,170 cells
     - COUNT_ENABLE through a core reset, and flat hold at SS
   * - 80
     - sru base
     - a307ea0
     - synthesis to GDS from an empty build folder (Vt round 78 swaps, ECO round 1 kept), whole sign-off: SIGNOFF FAIL on electrical (slew at ``clkbuf_regfile_0/A`` and ``wire243/A``), open: ir; own checks fail flat timing and clock skew
     - +6.5
     - 0.0
     - +4.4
     - 0
     - 0 routing (drc and lvs pass)
     - 20,884 cells
     - COUNT_ENABLE through a core reset, and flat hold at SS
   * - 81
     - sru short
     - a307ea0
     - placement to global route on the views of runs 78 and 79; detailed routing had not ended when the session's runs stopped
     - +25.1 (global route)
     - 0.0
     - +10.0 (global route)
     - 0
     - 
     - 20,432 cells (global route)
     - COUNT_ENABLE through a core reset, and flat hold at SS
   * - 82
     - sru_slice base
     - 75a2402
     - synthesis to GDS from an empty build folder, whole sign-off with its figures recorded: SIGNOFF PASS, 27 checks passed, record not applicable; run 76's figures again
     - +11.1
     - 0.0
     - +7.1
     - 0
     - 0 routing (drc and lvs pass)
     - 10,374 cells
     - Top ECO: register-file clock feed, stronger leaf and drivers
   * - 83
     - sru_router base
     - 75a2402
     - synthesis to GDS from an empty build folder, whole sign-off with its figures recorded: SIGNOFF PASS, 26 checks passed, record not applicable; run 77's figures again
     - +0.04
     - 0.0
     - +5.1
     - 0
     - 0 routing (drc and lvs pass)
     - 29,133 cells
     - Top ECO: register-file clock feed, stronger leaf and drivers
   * - 84
     - sru base
     - 75a2402
     - synthesis to GDS from an empty build folder (route, ECO and finish at 13 threads; Vt round 78 swaps, ECO round 1 kept), whole sign-off: SIGNOFF OPEN, 28 checks passed, open: ir (tool row), after the stale row for the slew misses was removed from signoff/pending; own checks: flat timing fails, clock skew and the rest pass
     - +0.9
     - 0.0
     - +5.0
     - 0
     - 0 routing (drc and lvs pass)
     - 20,883 cells
     - Top ECO: register-file clock feed, stronger leaf and drivers
   * - 85
     - sru_slice short
     - 8632e92
     - placement to GDS, whole sign-off: SIGNOFF PASS, 29 checks; run 78's figures again
     - +10.5
     - 0.0
     - +8.0
     - 0
     - 0 routing (drc and lvs pass)
     - 10,568 cells
     - Second revision of the current logic
   * - 86
     - sru_router short
     - 8632e92
     - placement to GDS, whole sign-off: SIGNOFF FAIL on slack, clocks and electrical; run 79's figures again
     - -21.0
     - 
     - +3.7
     - 0
     - 0 routing
     - 30,170 cells
     - Second revision of the current logic
   * - 87
     - sru short
     - 8632e92
     - placement to GDS (route and ECO at 13 threads; the ECO's round left 333 violations and was dropped), whole sign-off: SIGNOFF FAIL, 24 checks passed, failed: routing, ir, lvs, slack, clocks, levels; own checks: flat timing fails, kept pins, clock skew and the rest pass
     - +4.6
     - 0.0
     - -4.2
     - 0
     - 13 routing
     - 20,432 cells
     - Second revision of the current logic
