# Anqing-STT

Anqing-STT is the sparse-tile translator of a compute GPU. It takes 16-lane
requests from eight SMs, forms a tile key for every lane, groups the lanes that
share a tile, and returns one group per cycle with the tile's frame number.
Each SM has its own partition (`stt_part`, placed eight times) with a leaf
cache, a directory cache and a replay queue. The shared top (`anqing_stt`)
walks a two-level table in L2 over AXI4 and takes its descriptors over
AHB-Lite. The design is built in ASAP7 for 1.0 GHz.

![The routed top: eight partitions around the spine, the west block and the keep-out](runs/pictures/anqing_stt.png)

The picture is the routed top of run T15 (commit `3c28697`, see `runs/`).

## Status

The partition `stt_part` is signed off: its full `signoff run` gave SIGNOFF
PASS (run R15, commit `a4ee70e`, on the layout of run R14). The top
`anqing_stt` is taken to GDS, and its full sign-off (run T15, layout of commit
`3c28697`) gives SIGNOFF FAIL with 28 checks passing: setup +12.7 ps and hold
+11.2 ps, VDD drop 1.79%, no DRC marker, and the constraint audit finished.
One item fails: the scan outputs' output delay in func was 0 ps, where the
check wants a maximum above 0 for a port timed against the mean clock arrival.
The project's own checks pass at both levels (reset and scan shift
simulations, the targets below, the IR split of 0.42% and 1.79%), except flat
timing across the hierarchy, which misses setup by 5.8 ps at SS on the lane
input `grp_ready` into six of the partitions (run F02). The block as a whole
is **not signed off**; `signoff/pending` lists each open item.

The RTL is frozen at commit `a4ee70e`: no RTL file has changed since, and the
layouts of both levels are built from it. Later commits change the bench, the
flow's settings, the constraints and the documents. The ECO revision's
partition and top are built from the base's routed layouts (run E01): 163
cells added in the grouper's fence, none moved, the netlist proven equal to the
changed RTL. It has not been signed off.

## Targets

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Hit latency, port to port | at most 8 cycles | 6 cycles | `3c28697`, T15 (bench `test=workload`) |
| Group rate over hits | 100% | 100% | `3c28697`, T15 |
| New walks per cycle, one-level, L2 at 8 cycles | 100% | 100% | `3c28697`, T15 |
| Partition cells (estimate 23,000) | at most 46,000 | 22,628 synthesized, 31,216 routed with clock and hold buffers (fill and taps aside) | `a4ee70e`, R15 |
| Top cells of its own (estimate 16,000) | at most 32,000 | 14,381 synthesized, 31,481 routed with 6,824 port buffers and the clock, hold and scan buffers (fill aside) | `3c28697`, T15 |
| Partition setup slack at SS, signed off | 0 or more | +97.3 ps | `a4ee70e`, R15 |
| Partition hold slack, signed off | 0 or more | +12.0 ps (FF) | `a4ee70e`, R15 |
| Grouping loop slack at SS after routing | 150 ps | +308 ps | `af1e99b`, R14 (own timing session on sign-off's parasitics) |
| Grouping loop slack at SS after the ECO | 150 ps | +283.8 ps (layout tool's plain timing) | `19bf80c`, E01 |
| Cells added or moved by the ECO | at most 300 | 163 added, none moved | `19bf80c`, E01 |
| Top setup slack at SS, signed off | 0 or more | +12.7 ps | `3c28697`, T15 |
| Top hold slack, signed off | 0 or more | +11.2 ps | `3c28697`, T15 |
| Flat timing across the hierarchy | 0 or more, spine budgets met | -5.8 ps setup at SS in func (miss), hold +11.2 ps, every budget met | `3c28697`, F02 |
| Partition static IR drop | 0.75% | 0.417% | `a4ee70e`, R15 |
| Top static IR drop | 2.25% | 1.79% on VDD, 1.63% on VSS | `3c28697`, T15 |
| Global-route overflow, partition and top | none | 0; 2 in the top's routing stage (miss), which detailed routing cleared | R15; T15 |
| Partition utilization | 52% starting | 51.6% floorplan, 56.2% routed | P06; R15 |
| Top placement regions | 58% starting | 58.0% floorplan, 62.1% placed, 60.4% routed | T15 |
| Whole spine and channels | reported | 16.6% floorplan, 21.1% routed | T15 |
| Die aspect ratio | about 2:1 | 569.2 x 273.5 um, 2.08:1 | T15 |
| SLVT share of cells | at most 32% | partition 1.2% routed, top 6.9% routed | R15; T15 |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `595f3f7`, bench |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `3c28697`, T15 |
| RTL coverage | 90% of lines and branches | 100% and 100% | `3c28697`, T15 |

The runs named here are recorded in `runs/`. Slack figures before the clock
tree are taken with ideal clocks, 5% derates and the specification's
uncertainty at the slow corner. The SRAM power behind the IR figure is the
specification's estimate of 3.0 and 2.0 mW per macro, and the SRAMs' timing
views have a typical corner only, so their paths carry a 10% derate. The
mutants that survive are listed with their reasons in the records of runs R15
and T15.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs:

- the reference model's unit tests,
- `signoff run --only lock,design,bench,mutants` on the top and `lock,design,bench`
  on the partition,
- the partition's flow through global placement, the floorplan and scan target
  check (and its run on a damaged layout, which must fail), the flow's stage
  checks on damaged inputs, and the equivalence check of the placed netlist
  against the RTL,
- `signoff run --early` on the placed partition and on the placed top.

Other targets: `make model` runs the protocol models (it installs rumur, and
takes about 7 minutes). `make stt_part-final stt_part-views` builds the
partition to GDS and its timing views (about 10 minutes), and `make
stt_part-signoff` signs it off (about 35 minutes). `make anqing_stt-final`
builds the top to GDS (about 25 minutes), and `make anqing_stt-signoff` signs
it off (about 2.5 hours, most of it in the constraint audit, which traces each
of the 7,000 lane ports on its own). `make checks` runs the project's own
scripts (the four-state reset simulation, the scan shift simulation and the
targets that the sign-off command does not measure), and `make flat-timing`
times the whole hierarchy flat on the top's sign-off parasitics. `make
signoff` does all of these in turn from a clean checkout. `make handoff` and
`make handoff-eco` gather each revision's hand-off views (GDS, LEF, Liberty,
netlists, SPEF, SDC and the routed databases) under `build/handoff/` without
starting a layout stage, and `make handoff-check` reads them back and compares
their constraints with sign-off's. The integration notes list the files, and
run H02 records the last hand-off of both revisions. Everything is built
under `build/`. The flow repeats exactly at its fixed thread counts: two clean
clones built both levels' netlists, DEF files, views and scan chains equal
byte for byte to the signed-off build (run T15). `make signoff` itself has not
been run end to end in one go: the sign-off runs, own checks and flat timing
of runs R15, T15 and F02 ran on the working tree's build, which those clean
builds match.

The sign-off command `signoff` is a tool that the project needs; only its
SIGNOFF PASS signs a level off. The synthesis, layout, simulation and
equivalence tools and their versions are listed in `tools/README.rst`. The flow
needs the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking and
  the derivation of the main sizes.
- `doc/interface.rst`: every port and register, and the outcome wherever
  requests meet.
- `doc/design_review.rst`: the review findings, their fixes and covering tests.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table and a record of each run that decided something.
