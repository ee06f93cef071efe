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

The design is not signed off. The bank slice is routed to GDS and its whole
sign-off run gives SIGNOFF PASS at 5b945d0 (setup +2.2 ps, hold +4.4 ps, 0 DRC,
IR drop 0.70%). The router and the top are globally routed without
overflow and were in detailed routing when this pass ended, so their layout,
timing and deck checks stand in `signoff/pending` (see Status). The RTL is frozen at commit 766a13c, and a later RTL change
needs a reason from a report, a review finding or a failing test.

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
| clock, router | 943 ps at SS with OCV, hold at FF | -18.4 ps after the tree; -108.9 ps and -23.2 ps hold at global route | runs 19 and 20, 766a13c |
| clock, top | 943 ps at SS with OCV, hold at FF | -0.7 ps and -13.1 ps hold at global route (router's tree views) | run 21, a82cb2f |
| utilization at floorplan | 50% | slice 50.0% (b16c6f6), router 52.0% (766a13c) | `make check-utilization` |
| Vt mix | SLVT at most 25% of cells | slice 0.4% (final); router 0.7% and top 2.8% at global route | `make check-vt`, run 15; runs 19 and 21 |
| size | about 110,000 placed cells | about 95,700 at global route (slices final, router and top at global route) | runs 15, 19 and 21 |
| static IR drop | 1.0% a partition, 2.0% at the top | slice 0.70% | sign-off run of run 15, 8315be9 |
| layers | partitions to M6, top to M7 | slice routed on M2 to M6, 0 DRC violations | sign-off run of run 15, 8315be9 |
| second revision | kept pins unmoved | not yet built | |

The run numbers refer to `runs/runs.rst`, which links each run's record.

## Status

Closed: the specification and interface (`doc/`), the reference model and the
Murphi models (`make model`), the RTL of every level, the self-checking
testbench with its ten runs, the constraints of every level in both modes,
synthesis, scan replacement and stitching, the floorplan, power grid and
placement of every level, and the slice through clock tree, routing, ECO,
fill and GDS with a whole sign-off run. `make signoff` rebuilds every level
to GDS and runs sign-off and the own checks. CI also runs coverage at every
level and every own check on a broken input.

Open, each with its figure in `signoff/pending`:

- The router's and the top's detailed routes, and everything after them.
  The router's first detailed route (run 20) had 192 violations after 20
  of its 21 iterations (184 at best), and the top's (run 22) 1,349 after 4. Both were still running when
  this pass ended and wrote no database, so no GDS, view or whole sign-off
  run of these two levels exists yet.
- The router's worst paths at global route: its scan outputs (-108.9 ps,
  the last flop of each restitched chain drives its pin across the
  router), the result register's clock gate (-82.4 ps, clocked 180 ps
  early) and `regw_ready` to the output registers (-57.1 ps).
- The top's hold at FF on tile inputs that run from the block's pins
  straight into a slice (-13.1 ps), where the top has no cell to mend it.
- Flat timing, cross-level skew and kept pins, whose scripts exist and fail
  on broken inputs but need every level's final database.
- The block's size, about 40% under the requirement because the slice needs
  far fewer cells than its estimate; no logic is added to reach a size.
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

The specification is in `doc/` (start with `doc/specification.rst`), the run
records in `runs/`, and the open items in `signoff/pending`.
