# Anqing-STT

Anqing-STT is the sparse-tile translator of a compute GPU. It takes 16-lane
requests from eight SMs, forms a tile key for every lane, groups the lanes that
share a tile, and returns one group per cycle with the tile's frame number.
Each SM has its own partition (`stt_part`, placed eight times) with a leaf
cache, a directory cache and a replay queue. The shared top (`anqing_stt`)
walks a two-level table in L2 over AXI4 and takes its descriptors over
AHB-Lite. The design is built in ASAP7 for 1.0 GHz.

![The placed top: eight partitions around the spine, the west block and the keep-out](runs/pictures/anqing_stt_place.png)

The picture is the placed top of run T01 (commit `31af342`, see `runs/`).

## Status

The RTL, the testbench, the reference and protocol models and both levels'
floorplans, placements and global routes are in place. No level has been
routed in detail or signed off yet, so the design is **not signed off**. Open
items stand in `signoff/pending` and in the table below.

## Targets

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Hit latency, port to port | at most 8 cycles | 6 cycles | `9a30cc6`, bench `test=workload` |
| Group rate over hits | 100% | 100% | `9a30cc6`, bench `test=workload` |
| New walks per cycle, one-level, L2 at 8 cycles | 100% | 100% | `9a30cc6`, bench `test=workload` |
| Partition cells (estimate 23,000) | at most 46,000 | 22,869 synthesized, 25,924 placed | `bb2ff95` R01; `c760cd7` P06 |
| Top cells of its own (estimate 16,000) | at most 32,000 | 14,427 synthesized, 25,527 placed with 6,824 port buffers | `31af342` T01 |
| Placed setup slack at SS, partition (ideal clocks) | within 50 ps of the period | +56.5 ps | `c760cd7` P06 |
| Grouping loop slack at SS, placed | 150 ps after routing | +158 ps placed, +165 ps at global route | `c760cd7` P06; P05 |
| Placed setup slack at SS, top (ideal clocks) | within 50 ps of the period | +17.6 ps placed, +18.4 ps at global route | `31af342` T01 |
| Global-route overflow, partition and top | none | 0 and 0 | P05; T01 |
| Partition utilization | 52% starting | 51.6% floorplan, 53.6% placed | `c760cd7` P06 |
| Top placement regions | 58% starting | 58.0% floorplan, 62.0% placed | T01 |
| Whole spine and channels | reported | 16.6% floorplan, 17.8% placed | T01 |
| Die aspect ratio | about 2:1 | 569.2 x 271.9 um, 2.09:1 | T01 |
| SLVT share of cells | at most 32% | partition 2.0% placed, top 3.7% placed | P05; `31af342` T01 |
| Static IR drop | 0.75% partition, 2.25% top | not run yet | |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `ca83aa5`, bench |
| RTL coverage | 90% of lines and branches | 100% and 100% | `ca83aa5`, bench |

The runs named here are recorded in `runs/`. Slack figures before the clock
tree are taken with ideal clocks, 5% derates and the specification's
uncertainty at the slow corner.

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
takes about 7 minutes), `make stt_part-route` and `make anqing_stt-route` build
each level through global route, and `make checks` runs the project's own
scripts. Everything is built under `build/`.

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
