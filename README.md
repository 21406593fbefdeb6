# Anqing-STT

Anqing-STT is the sparse-tile translator of a compute GPU. It takes 16-lane
requests from eight SMs, forms a tile key for every lane, groups the lanes that
share a tile, and returns one group per cycle with the tile's frame number.
Each SM has its own partition (`stt_part`, placed eight times) with a leaf
cache, a directory cache and a replay queue. The shared top (`anqing_stt`)
walks a two-level table in L2 over AXI4 and takes its descriptors over
AHB-Lite. The design is built in ASAP7 for 1.0 GHz.

![The routed top: eight partitions around the spine, the west block and the keep-out](runs/pictures/anqing_stt.png)

The picture is the routed top of run T12 (commit `4898a9f`, see `runs/`).

## Status

The partition `stt_part` is signed off: its full `signoff run` gave SIGNOFF
PASS (run R14, commit `af1e99b`). The top `anqing_stt` has been taken to
GDS, and its first full sign-off (run T13) gives SIGNOFF FAIL with 20 checks
passing: input-port hold misses up to 27.6 ps, VDD drop 2.36% against 2.25%,
one DRC marker, gate-level simulation stopped by the partition's assertions
from a random start, and a constraint audit that timed out. The block as a
whole is **not signed off**; `signoff/pending` lists each miss. Open items stand in
`signoff/pending` where a sign-off run has found them, and in the table below.
The RTL is not frozen yet, and the ECO revision has not been started.

## Targets

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Hit latency, port to port | at most 8 cycles | 6 cycles | `af1e99b`, R14 (bench `test=workload`) |
| Group rate over hits | 100% | 100% | `af1e99b`, R14 |
| New walks per cycle, one-level, L2 at 8 cycles | 100% | 100% | `af1e99b`, R14 |
| Partition cells (estimate 23,000) | at most 46,000 | 22,628 synthesized, 31,216 routed with clock and hold buffers (fill and taps aside) | `af1e99b`, R14 |
| Top cells of its own (estimate 16,000) | at most 32,000 | 14,427 synthesized, 25,527 placed with 6,824 port buffers | `31af342`, T01 |
| Partition setup slack at SS, signed off | 0 or more | +97.3 ps | `af1e99b`, R14 |
| Partition hold slack, signed off | 0 or more | +12.0 ps (FF) | `af1e99b`, R14 |
| Grouping loop slack at SS after routing | 150 ps | +308 ps | `af1e99b`, R14 (own timing session on sign-off's parasitics) |
| Partition static IR drop | 0.75% | 0.417% | `af1e99b`, R14 |
| Top static IR drop | 2.25% | 2.36% on VDD (miss), VSS within | T13, after it |
| Placed setup slack at SS, top (ideal clocks) | within 50 ps of the period | +17.6 ps placed, +18.4 ps at global route | `31af342`, T01 |
| Routed setup and hold slack, top | 0 or more | -101.0 ps (TNS -2,029 ps) at SS; hold +1.9 ps at FF (layout tool's extraction) | `4898a9f`, T12 |
| Global-route overflow, partition and top | none | 0 and 0 | R14; T01 |
| Partition utilization | 52% starting | 51.6% floorplan, 56.2% routed | P06; R14 |
| Top placement regions | 58% starting | 58.0% floorplan, 62.0% placed | T01 |
| Whole spine and channels | reported | 16.6% floorplan, 17.8% placed | T01 |
| Die aspect ratio | about 2:1 | 569.2 x 271.9 um, 2.09:1 | T01 |
| SLVT share of cells | at most 32% | partition 4.0% routed, top 3.7% placed | R14; T01 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `a93380d`, bench |
| RTL coverage | 90% of lines and branches | 100% and 100% | `af1e99b`, R14 |

The runs named here are recorded in `runs/`. Slack figures before the clock
tree are taken with ideal clocks, 5% derates and the specification's
uncertainty at the slow corner. The SRAM power behind the IR figure is the
specification's estimate of 3.0 and 2.0 mW per macro, and the SRAMs' timing
views have a typical corner only, so their paths carry a 10% derate.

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
partition to GDS and its timing views, and `make stt_part-signoff` signs it off
(about 30 minutes). `make anqing_stt-route` builds the top through global
route. `make checks` runs the project's own scripts (the four-state reset
simulation, the scan shift simulation and the targets that the sign-off
command does not measure) and `make flat-timing` times the whole hierarchy
flat. `make signoff` does all of these from a clean checkout. Everything is
built under `build/`.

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
