# Murcia-SRU

Murcia-SRU is the sample-shading reorder unit of a shader core in a
tile-based mobile GPU. It accepts 16-sample quads, holds each until the
samples it covers are free, reads their tile colors into the shader's
registers and writes the results back under the sample mask. It is built in
the ASAP7 PDK for 1.06 GHz at the slow corner: a top level with its own quad
table, four hardened bank slices and a hardened sample router, with 17
register-file macros on a die of 462 x 96 um.

![Routed top (run 45): the partitions drawn as outlines, the router under the north edge and the top's own logic under it, with the slices' register files against their outer edges](runs/pictures/sru_base_routed.png)

![Routed bank slice (run 40), 126 x 43.2 um, its four register files against the north edge from 11 um](runs/pictures/sru_slice_base_routed.png)

![Routed sample router (run 39), 187.9 x 50.2 um, routed clean on M2 to M6](runs/pictures/sru_router_base_routed.png)

![Routed bank slice of the second revision (run 50), 114.648 x 43.2 um, placed with the base's chains](runs/pictures/sru_slice_short_routed.png)

![Routed sample router of the second revision (run 62), 187.92 x 45.36 um, its clock gates split as the base's](runs/pictures/sru_router_short_routed.png)

![Routed top of the second revision (run 64), 439.344 x 96 um, the north-east slice's tile wires jogging in the middle channel beside its pins](runs/pictures/sru_short_routed.png)

The design is not signed off, and release 1.0 is not made. Both hardened
partitions give SIGNOFF PASS in whole sign-off runs: the bank slice (run
40: setup +11.1 ps at SS, hold +7.1 ps, IR drop 0.70%, 0 DRC), with its
register files against its north edge so that they lie over the top's bump
columns, and the sample router (run 39: setup +0.04 ps at SS, hold +5.1 ps,
IR drop 0.44%, 0 DRC), whose port registers keep room beside them for their
buffers. The top (run 45), rebuilt on them with each partition's clock pin
balanced on a first global route, routes clean and passes every check of its
whole sign-off run but the IR check (setup +6.3 ps at SS, hold +2.2 ps, DRC
and LVS clean). Sign-off's IR analysis puts each partition's whole current
on one node at its centre, though the top's grid joins each slice through
184 via arrays a supply, and reads 3.73%; the project's own spread check,
which spreads that current over the partitions' pin straps, stands in for it
and reads 1.53% against 2.0%. Flat timing across the levels passes but for
0.6 ps of hold in shift mode on five tile inputs of `u_slice1`, and every
partition's flops now lie within 47 ps of the top's; three attempts at
that last 0.6 ps in the top's ECO (runs 51, 54 and 55) each left a larger
miss, and the ECO stays run 45's. In the second revision, the slice,
placed with the base's chains, routes clean and gives SIGNOFF PASS with
the base's logic kept (run 50). The router, with its clock gates split
into the base's groups so that the kept chains cross few subtrees, routes
clean with the base's logic kept but fails sign-off on 21.0 ps of setup at
18 inputs and on slew at 16 scan-enable pins and 7 clock pins (run 62). The
top of the revision, whose north slices' tile wires now jog in the middle
channel beside their own pins, routes clean and passes every check of its
whole sign-off run but the IR check, which reads each partition's current
on one node as in the base (2.83%; the spread check reads 1.28%), and the
router's level (run 64: setup +11.0 ps at SS, hold +0.4 ps, every kept pin
unmoved on the final die, strip 22.656 um). Every miss stands in `signoff/pending` (see
Status). The
figures come from commits ef9be32 (router), 943c395 (slice) and f760233
(top; run records: Router: room beside the port registers, repairs that
keep the placement; Slice register files under the north edge; Top:
partition clocks balanced on the global routes), with run 58 giving the
top's figures again on the flow of commit 4532730, runs 67 to 72 giving the
partitions' figures of both revisions and the tops' routed and globally
routed figures again from an empty build folder at commit df35b22, and 560c70b (the second
revision's slice, run 50; record: Second revision: chains placed with their
logic, straps apart). Under the release bars (`signoff run --release`,
record: Release bars on the base revision) the slice and the router pass,
and the top fails on its IR item alone; on the second revision the slice
passes them, the router fails on run 62's misses and the top on its IR
item and the router's level. The RTL was frozen at
commit 766a13c; the router's output stage changed after it, with run 26's
report as the reason.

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
| clock, slice | 943 ps at SS with OCV, hold at FF | +11.1 ps setup (SS), +7.1 ps hold | sign-off of run 40, 943c395 |
| clock, router | 943 ps at SS with OCV, hold at FF | +0.04 ps setup (SS), +5.1 ps hold | sign-off of run 39, ef9be32 |
| clock, top | 943 ps at SS with OCV, hold at FF | +6.3 ps setup (SS), +2.2 ps hold (FF); flat across the levels: setup and hold met in func, hold -0.6 ps in shift (5 tile inputs of `u_slice1`) | sign-off of run 45, f760233; `make check-flat-timing` on runs 39, 40 and 45 |
| utilization at floorplan | 50% | slice 50.0% (b16c6f6), router 52.0% (766a13c) | `make check-utilization` |
| Vt mix | SLVT at most 25% of cells | slice 0.2%, router 0.5%, top 3.5% | `make check-vt` on runs 40, 39 and 45 |
| size | about 110,000 placed cells in the plan, corrected to about 91,000 measured (the slice needs 7,148 logic cells against its estimate of 19,000, since its tile is held in its register files) | 91,511 in the final databases (slice 10,374 each, router 29,132, top 20,865) | runs 40, 39 and 45 |
| outline | die at most 44,352 um2 (462 x 96 um) | 44,352 um2 | sign-off goal of run 45 |
| static IR drop | 1.0% a partition, 2.0% at the top | slice 0.70%, router 0.44%; top 1.53% in `make check-ir-spread`, which stands in for sign-off's 3.73% (each partition's current on one node: a tool fault, listed in `signoff/pending`) | sign-off runs of runs 40, 39 and 45 |
| layers | partitions to M6, top to M7 | every level routed with 0 violations, DRC and LVS clean in sign-off | sign-off runs of runs 40, 39 and 45 |
| second revision | kept pins unmoved | placed at 55% in every level, 22.656 um strip, no kept pin moved at placement; the slice, placed with the base's chains, routes clean and gives SIGNOFF PASS in its whole sign-off run (setup +10.5 ps, hold +8.0 ps, frozen logic kept); the router routes clean with its logic kept and gives SIGNOFF FAIL (setup -21.0 ps at SS, hold +3.7 ps, 16 pins over the slew limit, clock slew 69.4 ps at TT, IR drop 0.56%); the top routes clean and gives SIGNOFF FAIL on the IR check alone of its own checks (setup +11.0 ps, hold +0.4 ps, DRC and LVS clean, frozen logic kept; IR 2.83% in sign-off, 1.28% in `make check-ir-spread VARIANT=short`) and on the router's level; no kept pin moves on the final dies (strip 22.656 um) |  `make check-kept-pins` at placement, c02964a; sign-off of run 50, 560c70b; sign-off of run 62, 70cba91; sign-off of run 64 and `make check-kept-pins VARIANT=short` on its final die, 9bb1d54 |

The run numbers refer to `runs/runs.rst`, which links each run's record.

## Status

Closed: the specification and interface (`doc/`), the reference model and the
Murphi models (`make model`), the RTL of every level, the self-checking
testbench with its twelve runs, the constraints of every level in both modes,
synthesis, scan replacement and stitching, the floorplan, power grid and
placement of every level, every level through clock tree, routing, ECO,
fill and GDS, whole sign-off runs of the slice and the router, both
SIGNOFF PASS (runs 40 and 39), and a whole sign-off run of the top, which
passes every check but the IR check (run 45), and a whole sign-off run of
the second revision's slice, SIGNOFF PASS with the base's logic kept (run
50), all recorded in `runs/signoff.csv`. The cross-level clock skew passes (`make
check-clock-skew`). The four-state check also runs on the final netlists of
every level together (`make check-four-state-gates`): the base's finals of
runs 39, 40 and 58 pass its 240 checks, and so do the second revision's
finals of runs 50, 62 and 64 (`VARIANT=short`, 50 s); its broken inputs fail
it. The scan shift simulation reads a later revision's own databases
(`VARIANT=short`), and the short slice's, router's and top's final netlists
pass through their 8, 20 and 9 chains. `make signoff` rebuilds every level to GDS
and runs sign-off and the own checks, `make signoff VARIANT=short` does the
same for the second revision from the base's netlist, and `make handoff`
writes every level's views under `build/handoff/`. CI also runs coverage at
every level and every own check on a broken input.

Open, each with its figure in `signoff/pending`:

- Flat timing (`make check-flat-timing`): hold -0.6 ps at FF in shift on
  five tile inputs of `u_slice1`, which the top met by 2 ps against the
  slice's timing view; flat timing reads the slice's own clock path about
  2.6 ps later than the view does. Three attempts in the top's ECO missed
  (record: Top: margins and edges at the partitions' inputs): more
  uncertainty at the partitions' clock pins passed hold and left setup
  -2.4 ps (run 51, and run 54 the same), and buffers at the slow partition
  inputs left -17.5 ps and 4 slew misses (run 55), since the partitions'
  views hold one scalar arc for each input.
- Sign-off's IR check of the top reads 3.73% because it puts each
  partition's current on one node; the row's reason starts with `tool:`,
  and `make check-ir-spread` (1.53%) stands in for it.
- The second revision: its slice, placed with the base's chains stitched
  before placement, routes clean and gives SIGNOFF PASS (run 50, frozen
  logic kept). Its router now routes clean with its clock gates split into
  the base's groups (record: Second revision: the router's clock gates
  split as the base's), and its whole sign-off run keeps the base's logic
  but fails on setup (-21.0 ps at 18 `rb_data` inputs, whose hold cells
  stand away from their registers), on the slew of the scan enable at 16
  clock-gate pins (421 ps against 320) and on 7 clock pins (69.4 ps against
  60 at TT). Two further ECOs from its routed database (runs 65 and 66),
  which took a delay cell off each setup-missing `rb_data` path with hold
  to spare and gave the slow enable pins and clock pins buffers of their
  own (`flow/backend/eco_edits.tcl`), left routing violations among the
  south-west port cells and were dropped, so it stays at run 62. The top of the revision (run 64, on the router's final views of run
  62, its north slices' tile wires jogging in the middle channel; record:
  Second revision: tile wires jog beside their own pins, router ECO edits)
  routes clean, and its whole sign-off run fails on the IR check, read as
  in the base (2.44% on VDD, 2.83% on VSS at the partitions' centres;
  `make check-ir-spread VARIANT=short` reads 1.28%), and on the router's
  level; every other check passes. Every kept pin of its final die stands
  where the base's does (`make check-kept-pins VARIANT=short`), the strip
  measured from the two final dies is 22.656 um, and its final netlist
  passes the scan shift simulation through its 9 chains.
  `make handoff` has been run on the base's databases and on the second
  revision's (the short top's 12 views from run 64). Release 1.0 is not made.
- No single `make signoff` from an empty build folder has been run
  through yet. On a new machine, with each stage's thread count pinned in
  `flow/threads.mk` (commit df35b22), `make` rebuilt from an empty folder
  the base slice and router and the second revision's slice and router to
  GDS, the base top to detailed routing and the short top to global
  routing (runs 67 to 72), and every stage gave its recorded run's figures
  again: sign-off passes the base slice (setup +11.1 ps), the base router
  (+0.04 ps) and the short slice (+10.5 ps), and fails the short router on
  run 62's items. The base top's ECO, finish and sign-off, with the IR
  check of its `tool:` row, and the short top's routing were not finished
  in that session (record: Rebuild from an empty build folder at pinned
  thread counts).

Known weaknesses: in the top's ECO, slew repair stops at once with RSZ-0074 (a net, `net2047`, whose global route reaches one of its two pins) in every round of runs 45 to 55, so the top's ECO repairs no slew; its rounds read no slew violation before that in run 45, and sign-off's electrical check passes on run 45. Four mutants survive the bench, and in each the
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
| `make signoff` | every level built to GDS, then sign-off of every level and the own checks side by side (hours); each stage runs at the thread count pinned in `flow/threads.mk`, since placement and routing repeat exactly only at a fixed count |

CI runs `.ci/run`, which installs what it needs and calls `make test`.

To start the top while a partition still routes, write its views from the
tree stage with `make abstracts ABSTRACT_STAGE=4_cts` (into `views_cts`) and
name them with `SRU_ROUTER_VIEWS` or `SRU_SLICE_VIEWS` on every later `make`
of the top. The top's ECO, finish and GDS always take the final views.

The specification is in `doc/` (start with `doc/specification.rst`), the run
records in `runs/`, and the open items in `signoff/pending`.
