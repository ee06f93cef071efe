# Murcia-SRU

Murcia-SRU is the sample-shading reorder unit of a shader core in a
tile-based mobile GPU. It accepts 16-sample quads, holds each until the
samples it covers are free, reads their tile colors into the shader's
registers and writes the results back under the sample mask. It is built in
the ASAP7 PDK for 1.06 GHz at the slow corner: a top level with its own quad
table, four hardened bank slices and a hardened sample router, with 17
register-file macros on a die of 462 x 96 um.

![Placed top level: four slices, the router under the north edge and the top's own logic under it](runs/pictures/sru_base_placed.png)

![Routed bank slice, 126 x 43.2 um, with its register files on the left and its pins on the right](runs/pictures/sru_slice_base_routed.png)

![Routed sample router, 187.9 x 50.2 um, routed on M2 to M6 from edge to edge](runs/pictures/sru_router_base_routed.png)

![Routed top: the partitions drawn as outlines, the top's own logic under the router, and the tile wires across the slices](runs/pictures/sru_base_routed.png)

The design is not signed off. The bank slice is routed to GDS and its whole
sign-off run gives SIGNOFF PASS at 5b945d0 (setup +2.2 ps, hold +4.4 ps, 0 DRC,
IR drop 0.70%). The router is routed to GDS and its whole sign-off run fails
(run 23: setup -126.9 ps, hold -23.9 ps, 664 routing violations left, 44 deck
violations, 49 shorts, 436 pins over the slew limit, IR drop 0.48%). The top is routed to GDS on the partitions' final views (run 25:
-129.0 ps setup and -19.7 ps hold in the flow's own timing, 429 routing
violations left), without a whole sign-off run yet.
Every miss stands in `signoff/pending` (see Status). The RTL is frozen at
commit 766a13c, and a later RTL change needs a reason from a report, a
review finding or a failing test.

## Targets and results

| target | figure | measured | run, commit |
|---|---|---|---|
| throughput | at least 1,000 write-backs per 1,000 cycles | 1,000 | bench `test=workload`, b16c6f6 |
| free-quad latency | at most 11 edges | 9 | bench `test=workload`, b16c6f6 |
| coverage | 90% of lines and branches | 100% and 98.7% (slice run); every level passes in CI | sign-off run of run 15, 8315be9 |
| mutants | 26 of 30, 14 of 20 in control | passed (3 survivors) | `make test-mutants`, b16c6f6 |
| placed slack at SS, slice | no worse than -47 ps | +1.5 ps | run 2, a11aad5 |
| placed slack at SS, router | no worse than -47 ps | +51.4 ps | run 7, 2f9b98a |
| placed slack at SS, top | no worse than -47 ps | -0.8 ps (ideal clocks, placed partition views) | run 6, bf9df95 |
| clock, slice | 943 ps at SS with OCV, hold at FF | +2.2 ps setup (SS), +4.4 ps hold (FF) | sign-off run of run 15, 8315be9 |
| clock, router | 943 ps at SS with OCV, hold at FF | -126.9 ps setup (SS), -23.9 ps hold (FF), 583 endpoints missing | sign-off run of run 23, 678c260 |
| clock, top | 943 ps at SS with OCV, hold at FF | -129.0 ps setup (SS), -19.7 ps hold (FF) in the flow's timing on the final views; flat: -96.2 ps setup, -26.0 ps hold | run 25, 6753f6c; `make check-flat-timing` |
| utilization at floorplan | 50% | slice 50.0% (b16c6f6), router 52.0% (766a13c) | `make check-utilization` |
| Vt mix | SLVT at most 25% of cells | slice 0.4%, router 0.7%, top 2.8% (final) | `make check-vt`, runs 15, 23 and 25 |
| size | about 110,000 placed cells | 95,707 in the final databases | runs 15, 23 and 25 |
| static IR drop | 1.0% a partition, 2.0% at the top | slice 0.70%, router 0.48% | sign-off runs of runs 15 and 23 |
| layers | partitions to M6, top to M7 | slice routed on M2 to M6 with 0 DRC violations; router on M2 to M6 with 664 routing and 44 deck violations left | sign-off runs of runs 15 and 23 |
| second revision | kept pins unmoved | not yet built | |

The run numbers refer to `runs/runs.rst`, which links each run's record.

## Status

Closed: the specification and interface (`doc/`), the reference model and the
Murphi models (`make model`), the RTL of every level, the self-checking
testbench with its ten runs, the constraints of every level in both modes,
synthesis, scan replacement and stitching, the floorplan, power grid and
placement of every level, every level through clock tree, routing, ECO,
fill and GDS (the router and the top with routing violations left), whole sign-off runs of the slice (pass) and the router
(fail), and every own check on the final databases. `make signoff` rebuilds every level
to GDS and runs sign-off and the own checks. CI also runs coverage at every
level and every own check on a broken input.

Open, each with its figure in `signoff/pending`:

- The router: its whole sign-off run fails (run 23). It is a routing-bound
  level (70.7% of M2 and 73.7% of M4 used at global route), and its route
  stage stops after 9 passes with 664 violations left, which give 44 deck
  violations and 49 shorts. Its slews (436 pins over the limit), its hold
  buffers (8,313, from a 102 ps flop spread) and three path classes need
  work: scan outputs in functional mode (-126.9 ps), the result register's
  clock gate, and `regw_ready` to the output registers (-84.5 ps).
- The top: routed to GDS (run 25) with 429 routing violations left, -129.0
  ps of setup from the router's scan output and -19.7 ps of hold on tile
  inputs into the slices. Its whole sign-off run is still to be made.
- The ECO stage repairs only a database that routed clean: on the routed
  slice, each of its detailed-routing passes took as long as the route
  stage's first ones (run 24).
- Flat timing and cross-level skew fail on the router's and the top's
  misses above (`make check-flat-timing`, `make check-clock-skew`).
- The block's size, 95,707 placed cells against about 110,000, because the
  slice needs far fewer cells than its estimate; no logic is added to
  reach a size.
- The second revision.

Known weaknesses: three mutants survive the bench, and in each the
specification leaves the changed behaviour free (round-robin order among
ready entries, a repeated send of `CONTROL` after an APB reset, and a
register-file write enable with an empty mask). The flow's relaxation of
`scan_en` and `test_mode` to 9.43 ns rests on the test protocol in the
integration notes, which a testbench checker holds every bench, the
four-state check and the scan shift simulation to (`make check-test-pins-bad`
shows it failing). OpenSTA passes no clock through a clock gate whose SE is
held at 1, so the flat-timing script holds SE at 0 in shift mode; sign-off's
own timing needs no such step. The global router takes M7 over a partition
as unreachable, so the top's tile wires across the slices are guided by the
flow's own script (run record: Top level, first clock tree against the
partitions).

## Using the repository

You need the tools of the machine image: OpenROAD, Yosys with read_slang,
Verilator, KLayout, the ORFS ASAP7 platform in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off tool and which this project
needs (`signoff help`). `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI checks: the bench and coverage at every level, mutants, the slice through global placement with the flow's gates, early sign-off of every level, the floorplan, scan, four-state and utilization checks, and every own check on a broken input |
| `make sim` | every bench run in Verilator |
| `make model` | the Python reference model and the Murphi models |
| `make place` | every level synthesized, floorplanned and placed |
| `make signoff` | every level built to GDS, then sign-off of every level and the own checks (hours) |

CI runs `.ci/run`, which installs what it needs and calls `make test`.

To start the top while a partition still routes, write its views from the
tree stage with `make abstracts ABSTRACT_STAGE=4_cts` (into `views_cts`) and
name them with `SRU_ROUTER_VIEWS` or `SRU_SLICE_VIEWS` on every later `make`
of the top. The top's ECO, finish and GDS always take the final views.

The specification is in `doc/` (start with `doc/specification.rst`), the run
records in `runs/`, and the open items in `signoff/pending`.
