# Murcia-SRU

Murcia-SRU is the sample-shading reorder unit of a shader core in a
tile-based mobile GPU. It accepts 16-sample quads, holds each until the
samples it covers are free, reads their tile colors into the shader's
registers and writes the results back under the sample mask. It is built in
the ASAP7 PDK for 1.06 GHz at the slow corner: a top level with its own quad
table, four hardened bank slices and a hardened sample router, with 17
register-file macros on a die of 462 x 96 um.

![Placed top level (run 30): four slices, the router under the north edge, the top's own logic under it and the port buffers in the pin channels](runs/pictures/sru_base_placed.png)

![Routed bank slice, 126 x 43.2 um, with its register files on the left and its pins on the right](runs/pictures/sru_slice_base_routed.png)

![Routed sample router (run 34), 187.9 x 50.2 um, routed clean on M2 to M6](runs/pictures/sru_router_base_routed.png)

![Routed top (run 33, 4 violations left): the partitions drawn as outlines, the top's own logic under the router, and the tile wires across the slices](runs/pictures/sru_base_routed.png)

The design is not signed off. The bank slice is routed to GDS and its whole
sign-off run gives SIGNOFF PASS (run 15: setup +2.2 ps, hold +4.4 ps, 0 DRC,
IR drop 0.70%). The sample router's output stage was rebuilt after run 26's
sign-off (-98.4 ps, every path from `regw_ready`). Its clock gates are now
split by place and clocked one buffer later, and its scan flops can be sized
in setup repair (run records: Router clock gates). Run 34 routes clean with
-16.3 ps of setup left at SS (the crossbar into the output words) and clean
hold, and its ECO could not route its repairs, so slew misses stand. The top
routes to 4 violations in its six passes (run 33, with two-cut rail stacks,
against 510 in run 25), with -36.2 ps of setup in its own release loop and
-25.5 ps of hold into its register file, on the old router views; its ECO,
GDS and sign-off are not yet run. The top's spread IR drop reads 2.78%
against 2.0%; register files moved to the slice's north edge read 1.22% in a
trial whose slice then missed setup by 16.5 ps on the router's clock-gate
fault, so the move is not yet in the flow. The second revision is
floorplanned and placed at 55% with every kept pin unmoved. Every miss stands
in `signoff/pending` (see Status). The RTL was frozen at commit 766a13c; the
router's output stage changed after it, with run 26's report as the reason.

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
| clock, router | 943 ps at SS with OCV, hold at FF | run 26 sign-off: -98.4 ps setup (all from `regw_ready`); run 34 routed and extracted: -16.3 ps setup, 0.0 ps hold, no path from `regw_ready` missing | sign-off run of run 26, c2a849d; run 34, 1d175cb |
| clock, top | 943 ps at SS with OCV, hold at FF | run 25 in sign-off: -37.8 ps setup, -33.7 ps hold; run 33 routed and extracted on run 26's router views: -36.2 ps setup (its own release loop), -25.5 ps hold (FF, into the quad queue's register file); flat: -48.8 ps setup, -31.7 ps hold (runs 25 and 26) | `--only slack` on run 25, dde2aa1; route stage of run 33; `make check-flat-timing` |
| utilization at floorplan | 50% | slice 50.0% (b16c6f6), router 52.0% (766a13c) | `make check-utilization` |
| Vt mix | SLVT at most 25% of cells | slice 0.4%, router 0.9%, top 2.8% (final) | `make check-vt`, runs 15, 26 and 25 |
| size | about 110,000 placed cells in the plan, corrected to about 91,000 measured (the slice needs 7,148 logic cells against its estimate of 19,000, since its tile is held in its register files) | 90,961 in the final databases | runs 15, 26 and 25 |
| static IR drop | 1.0% a partition, 2.0% at the top | slice 0.70%, router 0.42%, top 5.39% in sign-off (run 25); `make check-ir-spread` 2.78% on the placed top of run 33, 1.22% with the slice's register files under its north edge (trial, slice power estimated) | sign-off runs of runs 15, 26 and 25; run records Top power grid and Slice register files |
| layers | partitions to M6, top to M7 | slice and router routed on M2 to M6 with 0 routing violations (runs 15 and 34); top to M7 with 4 routing violations left by run 33 (510 in run 25, with 16 deck markers) | sign-off run of run 15; route stages of runs 33 and 34 |
| second revision | kept pins unmoved | placed at 55% in every level, 22.656 um strip, no kept pin moved at placement; not yet routed | `make check-kept-pins` at placement, c02964a |

The run numbers refer to `runs/runs.rst`, which links each run's record.

## Status

Closed: the specification and interface (`doc/`), the reference model and the
Murphi models (`make model`), the RTL of every level, the self-checking
testbench with its twelve runs, the constraints of every level in both modes,
synthesis, scan replacement and stitching, the floorplan, power grid and
placement of every level, every level through clock tree, routing, ECO,
fill and GDS (the slice and the router routed clean, the top with routing
violations left), whole sign-off runs of the slice (pass) and the router
(fail, on timing), every check of the top's sign-off (drc run apart), and
every own check on the final databases. `make signoff` rebuilds every level
to GDS and runs sign-off and the own checks, `make signoff VARIANT=short`
does the same for the second revision from the base's netlist, and `make
handoff` writes every level's views under `build/handoff/`. CI also runs
coverage at every level and every own check on a broken input.

Open, each with its figure in `signoff/pending`:

- The router: run 34 (gates split by place, wire estimates matched to
  extraction) routes clean with -16.3 ps of setup at SS and clean hold. Its
  ECO repaired 14 cells but its routing left 3,636 violations and was
  dropped, so the slew misses of the routed database stand. Its whole
  sign-off is recorded in `runs/signoff.csv`.
- The top: run 33 ends its detailed route with 4 violations; its ECO
  (which now also balances each partition against its final views, since
  run 34's router reaches its registers 49 ps sooner than run 26's), GDS
  and sign-off are not yet run, and no whole run of the top is recorded.
  Setup -36.2 ps in the `u_control` release loop, hold -25.5 ps at FF.
- IR drop at the top: 2.78% in the spread check; the register-file move
  that reads 1.22% waits for the slice's clock-gate fix.
- Flat timing and cross-level skew fail on the last final databases (`make
  check-flat-timing`: setup -48.8 ps, hold -31.7 ps; `make
  check-clock-skew`: the top's flops 100.5 ps, the router's offset +87.5
  ps), which predate runs 33 and 34.
- The second revision is placed only, and `make handoff` has been tried on
  the base's databases only. Release 1.0 is not made.

Known weaknesses: four mutants survive the bench, and in each the
specification leaves the changed behaviour free (round-robin order among
ready entries, a repeated send of `CONTROL` after an APB reset, a
register-file write enable with an empty mask, and a router word's clock
gate kept shut during a core reset, which the words' later fill hides). The flow's relaxation of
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
