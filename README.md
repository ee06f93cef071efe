# Murcia-SRU

Murcia-SRU is the sample-shading reorder unit of a shader core in a
tile-based mobile GPU. It accepts 16-sample quads, holds each until the
samples it covers are free, reads their tile colors into the shader's
registers and writes the results back under the sample mask. It is built in
the ASAP7 PDK for 1.06 GHz at the slow corner: a top level with its own quad
table, four hardened bank slices and a hardened sample router, with 17
register-file macros on a die of 462 x 96 um. A second layout revision
(`short`) cedes a 22.656 um strip at the east end to a neighbour, with the
base's logic and every north, south and west pin where the base has it.

![Final top of the base revision (run 84), 462 x 96 um: the four slices and the router drawn as hatched outlines, the router under the north edge and the top's own logic under it](runs/pictures/sru_base_small.png)

## Status

**The block is not signed off.** Every level of both revisions is built
from the current RTL by `make` from an empty build folder and judged by its
own sign-off run and the project's own checks (base: runs 82, 83 and 84;
second revision: runs 85, 86 and 87; run records: Top ECO: register-file
clock feed, stronger leaf and drivers; Second revision of the current
logic):

| level | base (runs 82, 83, 84) | second revision (runs 85, 86, 87) |
|---|---|---|
| bank slice | SIGNOFF PASS, 27 checks passed (the run wrote the recorded figures) | SIGNOFF PASS, 29 checks passed |
| sample router | SIGNOFF PASS, 26 checks passed (the run wrote the recorded figures) | SIGNOFF FAIL, 25 checks passed, failed: slack, clocks, electrical |
| top | SIGNOFF OPEN, 28 checks passed, open: ir (the run wrote the recorded figures) | SIGNOFF FAIL, 24 checks passed, failed: routing, ir, lvs, slack, clocks, levels (the run wrote the recorded figures) |
| own checks | flat timing fails (setup -28.8 ps at SS in func; hold -10.7 ps at FF and -6.2 ps at SS in shift); clock skew (top flops 93.5 ps against 94 ps), utilization, Vt mix, four-state on the RTL and the final netlists, scan shift of every level and IR spread (1.532%) pass | flat timing fails (setup -2.5 ps at SS in func; hold -4.2 ps at FF in func and shift and -4.9 ps at SS in shift); clock skew (top flops 66.5 ps), utilization, Vt mix, kept pins, four-state on the final netlists and scan shift of every level pass; IR spread (1.279%) passes |

Closed:

- The specification, interface, pipeline and integration notes (`doc/`),
  the reference model and the Murphi models (`make model`).
- The RTL of every level, frozen at commit 766a13c but for the router's
  output stage (run 26's report) and the top's copy of `COUNT_ENABLE`,
  which has no reset since commit a307ea0, so that a core reset alone
  leaves counting as `CONTROL` holds it.
- The self-checking bench with its twelve runs (the core-reset trials of
  `COUNT_ENABLE` at 0 and 1 among them), coverage at every level, the
  mutant runs, the four-state check on the RTL and on the final netlists
  of both revisions, and the scan shift simulation through every chain of
  every level's final netlist in both revisions.
- Constraints of every level in both modes; synthesis, scan, floorplan,
  power grid, placement, clock tree, routing, ECO, fill and GDS of every
  level in both revisions, each routed with 0 violations but the second
  revision's top.
- Sign-off of the base's bank slice and sample router and of the second
  revision's bank slice: SIGNOFF PASS.
- The base top passes every check of its sign-off but the IR check, whose
  analysis puts each partition's current on one node; `make
  check-ir-spread`, with the current spread over the partitions' pin
  straps, reads 1.532% against 2.0%.
- Cross-level clock skew, utilization and Vt mix in both revisions, and the
  kept pins of the second revision (no kept pin moves; strip 22.656 um).
- Hand-off views of every level in both revisions (`make handoff`) from
  the final databases of runs 82 to 87.

Open, each with its figure and cause in `signoff/pending`:

- Sign-off's IR check of the top in both revisions (row `sru:ir`, a
  `tool:` row): it puts each partition's whole current on one node at its
  centre and reads 3.73% on the base; `make check-ir-spread` stands in.
- Flat timing across the levels (`make check-flat-timing`, row
  `flat_timing`), in both revisions.
- The second revision's sample router misses setup at SS on 18 `rb_data`
  inputs, the slew limit at 16 scan-enable pins and the clock slew limit
  at 7 pins; three ECOs left routing violations or the same misses (row
  `second_revision`).
- The second revision's top (run 87) routes with 13 violations and misses
  hold by 4.2 ps at FF and 8.1 ps at SS; its ECO's round left 333
  violations and was dropped, so its final database is the routed one and
  its sign-off fails (row `second_revision`). No other ECO was tried on it.
- Six mutants that survive the partitions' sign-off draws, listed under
  Known weaknesses.

Release 1.0 (runs 73 to 75, commit e09693b) was made on the earlier top
logic, in which a core reset turned counting on; its figures are in the
run records.

## Targets and results

Figures of the base come from runs 82, 83 and 84, those of the second
revision from runs 85, 86 and 87; the run numbers refer to
`runs/runs.rst`, which links each run's record. Sign-off's bench, coverage
and mutant figures are those of each level's own sign-off run.

| target | figure | base | second revision |
|---|---|---|---|
| throughput | at least 1,000 write-backs per 1,000 cycles | 1,000 (sign-off's bench on every level) | the same |
| free-quad latency | at most 11 edges | 9 (same runs) | the same |
| coverage | 90% of lines and branches | every level passes in sign-off | the same |
| mutants | 26 of 30, 14 of 20 in control | passed at every level in sign-off, with survivors listed under Known weaknesses | the same |
| placed slack at SS | no worse than -47 ps | slice +5.5 ps, router -27.5 ps, top +1.9 ps | slice -1.7 ps, router -17.4 ps, top +1.6 ps |
| clock, slice | 943 ps at SS with OCV, hold at FF | setup +11.092 ps, hold +7.067 ps | setup +10.462 ps, hold +7.955 ps |
| clock, router | 943 ps at SS with OCV, hold at FF | setup +0.04 ps, hold +5.07 ps | setup -21.038 ps, hold +3.695 ps |
| clock, top | 943 ps at SS with OCV, hold at FF | setup +0.930 ps, hold +4.983 ps; flat: setup -28.8 ps at SS in func, hold -10.7 ps at FF and -6.2 ps at SS in shift | setup +4.6 ps, hold -4.2 ps at FF and -8.1 ps at SS after routing, with no ECO round kept (run 87); sign-off setup +4.604 ps, hold -10.1 ps at SS (`scan_in[56]`) and -4.2 ps at FF; flat: setup -2.5 ps at SS in func, hold -4.2 ps at FF and -4.9 ps at SS |
| utilization at floorplan | 50% (55% in the second revision) | slice 50.0%, router 49.3% | slice 55.0%, router 55.0% |
| Vt mix | SLVT at most 25% of cells | slice 0.2%, router 0.5%, top 3.6% | slice 0.0%, router 0.7%, top 2.3% |
| size | about 110,000 placed cells in the plan, corrected to about 91,000 measured (the slice needs 7,148 logic cells against its estimate of 19,000, since its tile is held in its register files) | 91,529 (slice 10,374 each, router 29,133, top 20,883, 17 register files) | 92,891 (slice 10,568 each, router 30,170, top 20,432, 17 register files), from the base's netlist with more repair cells at 55% |
| outline | die at most 44,352 um2 (462 x 96 um) | 44,352 um2 | 42,177 um2 (439.344 x 96 um) |
| static IR drop | 1.0% a partition, 2.0% at the top | slice 0.70%, router 0.44%; top 1.532% in `make check-ir-spread`, sign-off 3.73% (tool row) | slice 0.70%, router 0.56%; top 1.279% in `make check-ir-spread`, sign-off 2.83% (tool row) |
| layers | partitions to M6, top to M7 | every level routed with 0 violations, DRC and LVS clean in sign-off | slice and router the same; the top routed with 13 violations, and sign-off's routing and LVS checks fail on two shorts to VSS on M3 (run 87) |
| kept pins | north, south and west pins unmoved, east pins in order at their spacing | the reference | no kept pin moves (`make check-kept-pins VARIANT=short`, run 87), strip 22.656 um |

## Known weaknesses

- In the top's ECO, slew repair stops at once with RSZ-0074 (a net whose
  global route reaches one of its two pins) in every round, so
  `repair_design` repairs no slew at the top. The first round makes the
  buffer or inverter that drives a pin over 260 ps at SS stronger instead;
  a pin driven by another kind of cell is only reported (14 quad-table
  flops at 263 to 303 ps in run 84, under sign-off's 320 ps).
- Four mutants survive the bench in the top's sign-off draw (runs 84 and
  87), and in each the specification leaves the changed behaviour free
  (round-robin order among ready entries, a repeated send of `CONTROL`
  after an APB reset, a register-file write enable with an empty mask, and
  a router word's clock gate kept shut during a core reset, which the
  words' later fill hides).
- The partitions' sign-off draws (runs 82, 83, 85 and 86) leave six more,
  for which no better test has been written yet, so they stand as open
  weaknesses of the bench: in the router, `res_valid` and `res_ready` each
  stuck at 1 in `res_valid && res_ready` (`res_accept`), the `~rst_n` term
  of two clock gates stuck at 0 (an entry of `u_mask_copy` and one of
  `u_issue_fifo`, kept shut during a core reset) and the reset input of an
  entry of `u_mask_copy`'s gate stuck at 1; in the slice, `port_valid &&
  write_valid` stuck at 1 in the read unit's forward select.
- The flow's relaxation of `scan_en` and `test_mode` to 9.43 ns rests on
  the test protocol in the integration notes, which a testbench checker
  holds every bench, the four-state check and the scan shift simulation to
  (`make check-test-pins-bad` shows it failing).
- OpenSTA passes no clock through a clock gate whose SE is held at 1, so
  the flat-timing script holds SE at 0 in shift mode; sign-off's own timing
  needs no such step.
- The global router takes M7 over a partition as unreachable, so the
  top's tile wires across the slices are guided by the flow's own script
  (run record: Top level, first clock tree against the partitions).
- ECO edits that the second revision's router asked for in runs 65 and 66
  left routing violations and were dropped; they are kept outside the
  build and CI in `flow/unused/router_short_eco_edits.tcl`, which runs at
  commit b397020.

## Layouts

Each picture is drawn from a final database by `make pictures-final`
(`flow/lib/picture.py`, `PICTURE_WIDTH` for the width).

![Final top of the base revision (run 84), 462 x 96 um, drawn from its final database](runs/pictures/sru_base_current.png)

![Final top of the second revision (run 87), 439.344 x 96 um, the north-east slice's tile wires jogging in the middle channel beside its pins](runs/pictures/sru_short_current.png)

![Final bank slice (run 82), 126 x 43.2 um, its four register files against the north edge from 11 um](runs/pictures/sru_slice_base_routed.png)

![Final sample router (run 83), 187.9 x 50.2 um, routed clean on M2 to M6](runs/pictures/sru_router_base_routed.png)

![Final bank slice of the second revision (run 85), 114.648 x 43.2 um, placed with the base's chains](runs/pictures/sru_slice_short_routed.png)

![Final sample router of the second revision (run 86), 187.92 x 45.36 um, its clock gates split as the base's](runs/pictures/sru_router_short_routed.png)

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
| `make signoff` | every level built to GDS, then sign-off of every level and the own checks side by side, the top's sign-off after the partitions', whose power and verdicts it reads (hours; `VARIANT=short` for the second revision); each stage runs at the thread count pinned in `flow/threads.mk`, since placement and routing repeat exactly only at a fixed count |
| `make handoff` | the views of every level in both revisions, from the final databases, under `build/handoff/` |
| `make pictures-final` | a picture of each level's final database (`build/LEVEL/VARIANT/final.png`) |

CI runs `.ci/run`, which installs what it needs and calls `make test`.

To start the top while a partition still routes, write its views from the
tree stage with `make abstracts ABSTRACT_STAGE=4_cts` (into `views_cts`) and
name them with `SRU_ROUTER_VIEWS` or `SRU_SLICE_VIEWS` on every later `make`
of the top. The top's ECO, finish and GDS always take the final views.

The specification is in `doc/` (start with `doc/specification.rst`), the run
records in `runs/`, and the open items in `signoff/pending`.
