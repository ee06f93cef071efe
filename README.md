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

![Final top of the base revision (run 73), 462 x 96 um: the four slices and the router drawn as hatched outlines, the router under the north edge and the top's own logic under it](runs/pictures/sru_base_small.png)

## Release 1.0 and the current logic

Release 1.0 was judged on the flow of commit e09693b (runs 73 to 75;
records: Rebuild from an empty build folder at pinned thread counts,
Release bars on the base revision). **The block is not signed off.** The
IR item is a fault of the sign-off tool, and the base's flat timing and
the second revision's router each resisted three different attempts; the
second revision's flat timing and four mutants that survive the
partitions' sign-off draws had no attempt yet. Each stands in
`signoff/pending` or under Known weaknesses with its figure and cause.

Since then, commit a307ea0 has changed the top's logic: the core's copy
of `COUNT_ENABLE` no longer takes a value from a core reset, so a core
reset alone leaves counting as `CONTROL` holds it. The partitions' logic
is unchanged. Commit 421273d makes `make check-flat-timing` judge hold at
SS as well as at FF. Every level of both revisions was built again from an
empty build folder with this logic (runs 76 to 81; record: COUNT_ENABLE
through a core reset, and flat hold at SS), and all but the second
revision's top reached GDS; that base top failed the slew limit at two
pins and the skew check. Commit 75a2402 then added three edits to the
first round of the top's ECO: a register-file clock buffer fed from far
away is fed from a near net of the tree, a slow leaf clock buffer is made
stronger before any of its flops is split off, and a buffer that drives a
pin over 260 ps is made stronger. The base was built again from an empty
build folder with them (runs 82 to 84; record: Top ECO: register-file
clock feed, stronger leaf and drivers). Its partitions give release 1.0's
figures again. Its top routes clean and closes its ECO at setup +0.9 ps
and hold +5.0 ps (20,883 cells, SLVT 3.6%); its sign-off passes 28 checks with setup +0.930 ps and hold +4.983 ps,
the slew limit included, and is open on the IR check alone, whose tool row
reads the same single-node figures again (SIGNOFF OPEN, as release 1.0).
Its flops spread 93.5 ps, within the skew check's 94 ps. Flat timing
misses setup by 28.8 ps at SS in func and hold by 10.7 ps at FF and 6.2 ps
at SS in shift, each at partition inputs whose input delay is counted from
the register nearest the mean clock arrival of all flops of the flat
design, which is clocked well before or after the partition's own
register. The second revision was not built again with the new edits, and
its top of the current logic (run 81) has not reached GDS, so its
verdicts are release 1.0's, on the earlier top logic.

| level | base: release 1.0 (`make signoff`, run 73; release bars, run 75) | base: current logic (runs 82, 83 and 84) | second revision: release 1.0 (run 74; run 75) | second revision: current logic (runs 78, 79 and 81) |
|---|---|---|---|---|
| bank slice | SIGNOFF PASS, 28 checks; bars PASS | SIGNOFF PASS, 27 checks passed, figures recorded (run 82) | SIGNOFF PASS, 29 checks; bars PASS | SIGNOFF PASS, 29 checks (run 78) |
| sample router | SIGNOFF PASS, 27 checks; bars PASS | SIGNOFF PASS, 26 checks passed, figures recorded (run 83) | SIGNOFF FAIL, 25 checks passed, failed: slack, clocks, electrical; bars FAIL | SIGNOFF FAIL on the same three checks (run 79) |
| top | SIGNOFF OPEN, 29 checks passed, open: ir; bars FAIL: ir | SIGNOFF OPEN, 28 checks passed, open: ir (run 84) | SIGNOFF FAIL, 29 checks passed, failed: ir, levels; bars FAIL: ir, levels | not judged yet (run 81) |
| own checks | all pass but flat timing (hold -0.6 ps at FF in shift; hold at SS not judged then) | fail flat timing (setup -28.8 ps at SS in func, hold -10.7 ps at FF and -6.2 ps at SS in shift); clock skew (top flops 93.5 ps against 94 ps), utilization, Vt, four-state on the final netlists, scan shift of every level and IR spread (1.532%) pass; kept pins not run (nothing to compare in the base) | all pass but flat timing (setup -7.2 ps in func) and kept pins, whose pin list no rule built; with the rule (commit bc59e25) the kept-pins check passes alone | not run yet |

Closed:

- The specification, interface, pipeline and integration notes (`doc/`),
  the reference model and the Murphi models (`make model`).
- The RTL of every level, frozen at commit 766a13c but for the router's
  output stage, which changed after it with run 26's report as the reason,
  and the top's copy of `COUNT_ENABLE`, which has no reset since commit
  a307ea0.
- The self-checking bench with its twelve runs, coverage at every level,
  the mutant runs, the four-state check on the RTL and on the final
  netlists of both revisions, and the scan shift simulation through every
  chain of every level's final netlist in both revisions.
- Constraints of every level in both modes; synthesis, scan, floorplan,
  power grid, placement, clock tree, routing, ECO, fill and GDS of every
  level in both revisions for release 1.0, every level routed with 0
  violations, and of every level but the second revision's top with the
  current logic.
- Sign-off of the base's bank slice and sample router, and of the second
  revision's bank slice, each SIGNOFF PASS also under the release bars.
- Release 1.0's base top passes every check of its sign-off but the IR check, whose
  analysis puts each partition's current on one node; the project's own
  check with the current spread over the partitions' pin straps reads
  1.53% against 2.0%.
- Cross-level clock skew, utilization, Vt mix and the kept pins of the
  second revision (no kept pin moves; strip 22.656 um) on release 1.0;
  utilization, Vt mix and cross-level clock skew (top flops 93.5 ps
  against 94 ps) on the base of the current logic (run 84), whose top
  also passes sign-off's electrical check since the ECO edits of commit
  75a2402.
- Hand-off views of every level in both revisions (`make handoff`) from
  release 1.0's final databases.

Open, each with its figure and cause in `signoff/pending`:

- Sign-off's IR check of the top (both revisions) reads 3.73% on the base
  (2.44% and 2.83% on the second revision) because it puts each
  partition's whole current on one node at its centre; the row's reason
  starts with `tool:`, and `make check-ir-spread` stands in (1.53% base,
  1.28% second revision).
- Flat timing across the levels (`make check-flat-timing`). On release
  1.0's tops: hold -0.6 ps at FF in shift on five tile inputs of
  `u_slice1`, where three attempts in the top's ECO each left a larger
  miss; in the second revision, setup -7.2 ps at SS in func on 10
  clock-gate enables of `u_slice2` fed by `tile2_st_ready` (run 74); hold
  at SS was not judged in those runs. On the base top of the current logic
  (run 84), with hold judged at both corners: setup -28.8 ps at SS in func
  (`scan_in` into the scan inputs of `u_slice3` and `u_router`), hold
  -10.7 ps at FF and -6.2 ps at SS in shift (`res_data` into `u_router`);
  no fix tried on this layout. The second revision's top of the current
  logic has not been built, so its flat timing is not measured.
- The second revision's top of the current logic: its routing (run 81)
  had not ended when that session's runs stopped, and it was not built
  again with the ECO edits of commit 75a2402.
- The second revision's sample router: setup -21.0 ps at SS on 18
  `rb_data` inputs, 16 scan-enable pins at 421 ps of slew against 320 ps
  and 7 clock pins at 69.4 ps against 60 ps at TT (run 62); two further
  ECOs left routing violations and were dropped. Its top therefore fails
  the `levels` check as well as the IR check.
- Mutants that survive the bench in sign-off's draw, listed under Known
  weaknesses.

## Targets and results

Figures of the base come from runs 67, 68 and 73, those of the second
revision from runs 69, 70 and 74; each repeats the recorded run named in
parentheses. The partitions' runs of the current logic (runs 76 to 79,
82 and 83) give the same figures; the top's figures are release 1.0's, on
the earlier top logic, with the base top of the current logic (run 84)
named beside them. The run numbers refer to `runs/runs.rst`, which links each run's
record.

| target | figure | base | second revision |
|---|---|---|---|
| throughput | at least 1,000 write-backs per 1,000 cycles | 1,000 (bench `test=workload`, b16c6f6; sign-off's bench, run 73) | same logic (frozen check, run 74) |
| free-quad latency | at most 11 edges | 9 (same runs) | same logic |
| coverage | 90% of lines and branches | every level passes in sign-off (run 73); 100% and 98.7% in the slice run of run 15 | same logic |
| mutants | 26 of 30, 14 of 20 in control | passed at every level in sign-off (run 73), with survivors listed under Known weaknesses | same logic |
| placed slack at SS | no worse than -47 ps | slice +5.5 ps, router -27.5 ps, top +0.3 ps | slice -1.7 ps, router -17.4 ps, top -0.6 ps |
| clock, slice | 943 ps at SS with OCV, hold at FF | setup +11.1 ps, hold +7.1 ps (run 40) | setup +10.5 ps, hold +8.0 ps (run 50) |
| clock, router | 943 ps at SS with OCV, hold at FF | setup +0.04 ps, hold +5.1 ps (run 39) | setup -21.0 ps, hold +3.7 ps (run 62) |
| clock, top | 943 ps at SS with OCV, hold at FF | setup +6.3 ps, hold +2.2 ps (run 45); flat: hold -0.6 ps in shift, all else met, hold at SS not judged. Current logic (run 84): ECO setup +0.9 ps, hold +5.0 ps; sign-off setup +0.930 ps, hold +4.983 ps; flat: setup -28.8 ps at SS in func, hold -10.7 ps at FF and -6.2 ps at SS in shift | setup +11.0 ps, hold +0.4 ps (run 64); flat: setup -7.2 ps in func at 10 clock-gate enables in `u_slice2` fed by `tile2_st_ready`, all else met |
| utilization at floorplan | 50% (55% in the second revision) | slice 50.0%, router 49.3% (`make check-utilization`, run 84) | slice 55.0%, router 55.0% |
| Vt mix | SLVT at most 25% of cells | slice 0.2%, router 0.5%, top 3.5% (3.6% with the current logic, run 84) | slice 0.0%, router 0.7%, top 2.6% |
| size | about 110,000 placed cells in the plan, corrected to about 91,000 measured (the slice needs 7,148 logic cells against its estimate of 19,000, since its tile is held in its register files) | 91,511 in release 1.0's final databases (slice 10,374 each, router 29,133, top 20,865, 17 register files); 91,529 with the current logic's top of 20,883 (run 84) | 93,295 (slice 10,568 each, router 30,170, top 20,836, 17 register files), from the base's netlist with more repair cells at 55% |
| outline | die at most 44,352 um2 (462 x 96 um) | 44,352 um2 | 42,177 um2 (439.344 x 96 um) |
| static IR drop | 1.0% a partition, 2.0% at the top | slice 0.70%, router 0.44%; top 1.53% in `make check-ir-spread`, sign-off 3.73% (tool row) | slice 0.70%, router 0.56%; top 1.28% in `make check-ir-spread`, sign-off 2.83% (tool row) |
| layers | partitions to M6, top to M7 | every level routed with 0 violations, DRC and LVS clean in sign-off | the same |
| kept pins | north, south and west pins unmoved, east pins in order at their spacing | the reference | no kept pin moves (`make check-kept-pins VARIANT=short`, run 74), strip 22.656 um |

## Known weaknesses

In the top's ECO, slew repair stops at once with RSZ-0074 (a net, `net2047`, whose global route reaches one of its two pins) in every round of runs 45 to 55, 73, 74, 80 and 84, so `repair_design` repairs no slew at the top. Since commit 75a2402 the first round makes the buffer or inverter that drives a pin over 260 ps at SS stronger instead; a pin driven by another kind of cell is only reported (14 quad-table flops at 263 to 303 ps in run 84, under sign-off's 320 ps), and sign-off's electrical check passes on run 84. Four mutants survive the bench in the top's sign-off draw (run 73), and in each the
specification leaves the changed behaviour free (round-robin order among
ready entries, a repeated send of `CONTROL` after an APB reset, a
register-file write enable with an empty mask, and a router word's clock
gate kept shut during a core reset, which the words' later fill hides). The partitions' sign-off draws (run 73) leave four more, for
which no better test has been written yet, so they stand as open
weaknesses of the bench: in the router, `res_valid` stuck at 1 in
`res_valid && res_ready` (`res_accept`) and the `~rst_n` term of two clock
gates stuck at 0 (an entry of `u_mask_copy` and one of `u_issue_fifo`,
kept shut during a core reset); in the slice, `port_valid && write_valid`
stuck at 1 in the read unit's forward select. The flow's relaxation of
`scan_en` and `test_mode` to 9.43 ns rests on the test protocol in the
integration notes, which a testbench checker holds every bench, the
four-state check and the scan shift simulation to (`make check-test-pins-bad`
shows it failing). OpenSTA passes no clock through a clock gate whose SE is
held at 1, so the flat-timing script holds SE at 0 in shift mode; sign-off's
own timing needs no such step. The global router takes M7 over a partition
as unreachable, so the top's tile wires across the slices are guided by the
flow's own script (run record: Top level, first clock tree against the
partitions).

## Layouts

Each picture is drawn from a final database by `make pictures-final`
(`flow/lib/picture.py`); the rebuilt databases of runs 67 to 74 give these
files byte for byte. The partitions' final databases of runs 76 to 79, 82
and 83 are the same layouts; the base top of the current logic (run 84)
has a picture of its own, and the other two tops drawn here are release
1.0's, on the earlier top logic.

![Final top of the base revision (runs 45 and 73): the partitions drawn as outlines, the router under the north edge and the top's own logic under it, with the slices' register files against their outer edges](runs/pictures/sru_base_routed.png)

![Final top of the base revision with the current logic (run 84), 462 x 96 um, drawn by make pictures-final from its final database](runs/pictures/sru_base_current.png)

![Final bank slice (runs 40 and 67), 126 x 43.2 um, its four register files against the north edge from 11 um](runs/pictures/sru_slice_base_routed.png)

![Final sample router (runs 39 and 68), 187.9 x 50.2 um, routed clean on M2 to M6](runs/pictures/sru_router_base_routed.png)

![Final bank slice of the second revision (runs 50 and 69), 114.648 x 43.2 um, placed with the base's chains](runs/pictures/sru_slice_short_routed.png)

![Final sample router of the second revision (runs 62 and 70), 187.92 x 45.36 um, its clock gates split as the base's](runs/pictures/sru_router_short_routed.png)

![Final top of the second revision (runs 64 and 74), 439.344 x 96 um, the north-east slice's tile wires jogging in the middle channel beside its pins](runs/pictures/sru_short_routed.png)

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
