# Anqing-STT

Anqing-STT is the sparse-tile translator of a compute GPU. It takes 16-lane
requests from eight SMs, forms a tile key for every lane, groups the lanes that
share a tile, and returns one group per cycle with the tile's frame number.
Each SM has its own partition (`stt_part`, placed eight times) with a leaf
cache, a directory cache and a replay queue. The shared top (`anqing_stt`)
walks a two-level table in L2 over AXI4 and takes its descriptors over
AHB-Lite. The design is built in ASAP7 for 1.0 GHz, in two revisions: the
base, and the ECO revision, in which lanes whose coordinate overflows its
tile-key field form a group of their own that returns frame zero.

<img src="runs/pictures/anqing_stt.png" alt="The routed top: eight partitions around the spine, the west block and the keep-out" width="480">

The picture is the routed top of run S07 (commit `5061d4e`, see `runs/`).

## Status

**Release 1.1 is commit `abd5666`.** It mends two faults of the top's
bus ports that release 1.0 (commit `e22ea82`) has, in both revisions: the walk
reads carried ARCACHE `0b0000` (Device Non-bufferable), which an AXI4 L2 must
answer from memory, and now carry `0b1111` (write-back, read- and
write-allocate); and HREADYOUT could be low at the first `fab_clk` edge of a
fab reset, and is now held high from the instant the reset asserts (commit
`527cdb1`). The top was laid out anew; the partition's RTL did not change.

Run S07 is `make signoff` from a clean checkout of commit `5061d4e`, with an
empty HOME (1 h 22 min). It built both revisions at both levels to GDS, the
ECO included, and gave:

| Configuration | What it is | `make signoff` (`--record`, run S07) | `--release` (run S07) |
|---|---|---|---|
| `stt_part` | partition, base | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| `anqing_stt` | top with eight partitions, base | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| `stt_part-eco` | partition, ECO revision | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| `anqing_stt-eco` | top, ECO revision | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed |

Every project script in it passed: the four-state reset simulation of both
levels' RTL and netlists and of the ECO netlists, the scan shift simulation of
both levels in both revisions, the targets script (6 of 6), and flat timing of
each revision's whole hierarchy in every mode and corner (setup +14.2 ps, hold
+4.6 ps, every port budget row met). The sign-off command then ran with
`--release` on the same build at all four configurations (`make release`,
SIGNOFF PASS each, every record figure matched). The hand-off views of both
revisions were built from it, read back clean and matched sign-off's
constraints. See `runs/s07_signoff.rst`. Release 1.1's commit adds to
`5061d4e` only files under `runs/`: the records of run S07, its picture, and
`runs/signoff.csv`, which its release runs compared with.

The RTL last changed in commit `527cdb1`. The ECO revision is a patch in
`eco/` that the build applies to a copy of the RTL and the bench, and a
scripted stage on the base's routed partition.

## What is open

- The DRC deck judges a sample of windows. The top's sign-off run judged 320
  of its 1,596 windows, and its draws with seeds 2 and 3 another 320 each,
  with no violation (run S07); the partition's sign-off run and two more
  draws judged up to 117 of its 195 (run S01, whose partition figures run
  S07's equal). The draws may share windows, and the rest are not judged.

`signoff/pending` lists the other open items with their figures and causes.
None of them is a sign-off item:

- The spine inputs of the partition keep a minimum input delay of 0, where the
  closure plan takes each one's minimum from the top's launching register as
  measured. About 130 of the partition's 6,396 hold cells sit on spine inputs
  (run R16); most of the others sit inside, at the SRAM inputs. One attempt
  set the minimums from flat timing and took one copy's hold cells on the
  spine inputs, at both levels, from 142 to 75 (run R17), but its rebuilt top
  failed sign-off's `port_buffers` item, since the top's repairs had taken
  the port buffer off `axi_arready` (run S06). It was taken back; a next
  attempt needs the top's flow to keep its port buffers through repair.
- The base bench's `desc_update` run fails at one seed in 40 (seeds 13 and 16
  have failed): its first counted descriptor write can arrive while partition
  3 takes a request only every eighth cycle. The RTL behaves as specified; the
  ECO bench carries the fix, and the base bench stays as signed off.
- The bench's failure report ends the run with `$finish`, so a failing run
  exits with status 0; the sign-off command reads the message.

Also noticed and left as they are: the top's tightest routing area is at
105% of what detailed routing can fill in the global route (overflow 0, run
S07); the mutants that survive are listed in the records of runs S01 and S07,
with their reasons in runs R15 and T15; nothing in the top's flow holds a
port buffer against its repairs, which the layouts of releases 1.0 and 1.1
survived and run S06's did not; flat timing's setup slack at SS (+14.2 ps)
is 6.7 ps below the top's own sign-off (+20.9 ps), where in release 1.0 the
two were equal; and the lane inputs, whose minimum input delay is 0 by the
limits, carry about 2,770 hold cells a copy, some 2,270 inside the partition
and 500 at the top (run R17's build of commit `a3a0d91`, whose build inputs
are release 1.0's).

## Targets

Figures of run S07 (commit `5061d4e`, release 1.1): its sign-off runs, its targets script and its flat timing. The partition's equal release 1.0's (run S04).

| Target | Limit | Base | ECO revision |
|---|---|---|---|
| Hit latency, port to port | at most 8 cycles | 6 cycles | 6 cycles |
| Group rate over hits | 100% | 100% | 100% |
| New walks per cycle, one-level, L2 at 8 cycles | 100% | 100% | 100% |
| Partition cells (estimate 23,000) | at most 46,000 | 22,802 synthesized, 31,750 routed with clock and hold buffers (fill and taps aside) | 31,913 routed |
| Top cells of its own (estimate 16,000) | at most 32,000 | 14,342 synthesized, 30,688 routed with port, clock, hold and scan buffers (fill aside) | the base's |
| Partition die area | at most 17,000 um2 | 16,970 um2 | 16,970 um2 |
| Top die area | at most 156,000 um2 | 155,686 um2, 569.2 x 273.5 um | the base's |
| Partition setup slack at SS, signed off | 0 or more | +93.5 ps | +92.8 ps |
| Partition hold slack, signed off | 0 or more | +12.4 ps (FF) | +12.4 ps (FF) |
| Top setup slack at SS, signed off | 0 or more | +20.9 ps | +20.9 ps |
| Top hold slack, signed off | 0 or more | +4.6 ps (FF) | +4.6 ps (FF) |
| Flat timing across the hierarchy, every mode and corner | 0 or more, every budget row met | setup +14.2 ps, hold +4.6 ps, every row met | setup +14.2 ps, hold +4.6 ps, every row met |
| Grouping loop slack at SS after routing | 150 ps | +329.5 ps (flat) | +324.0 ps (flat); the ECO stage's own: +200.4 ps with the aim's margins, +316.6 ps plain |
| Cells added plus moved by the ECO | at most 300 | \- | 163 added, none moved; no pin, outline, clock tree or top change |
| Partition static IR drop | 0.75% | 0.417% | 0.417% |
| Top static IR drop | 2.25% | 1.79% on VDD (12.5 mV), 1.63% on VSS; 2.20% with the partition's, of 3% (the targets script) | 1.79% on VDD, 1.63% on VSS |
| Global-route overflow | none | 0 at both levels (the top's tightest area 105%) | the base's |
| Partition utilization | 52% starting | 53.9% placed, 56.6% routed | 56.7% routed |
| Top placement regions | 58% starting | 61.7% placed, 60.4% routed | the base's |
| Whole spine and channels | reported | 20.7% routed | the base's |
| Die aspect ratio | about 2:1 | 2.08:1 | the base's |
| SLVT share of cells | at most 32% | partition 0.54%, top 5.61% | \- |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| RTL coverage | 90% of lines and branches | 100% and 100%, both levels | 100% and 100%, both levels |
| Power on the workload | reported | partition 42.6 mW, top 347.1 mW | partition 42.6 mW, top 347.2 mW |
| DRC, judged windows | no violation | 0 in 39 of 195 and 320 of 1,596 windows; 0 in two more draws at each level (S01, S07) | 0 in 39 of 195 and 320 of 1,596 windows |

Slack figures are sign-off's, at the slow corner with 5% derates and the
specification's uncertainty. The SRAM power behind the power and drop figures
is the specification's estimate of 3.0 and 2.0 mW per macro, and the SRAMs'
timing views have a typical corner only, so their paths carry a 10% derate.
The DRC row's sample of windows is under "What is open".

## Using the repository

The test command is `make ci`, which `.ci/run` calls (12 to 45 minutes, by
the machine's load). It runs:

- the reference model's unit tests,
- `signoff run --only lock,design,bench,coverage,mutants` on the top and
  `lock,design,bench,coverage` on the partition (the partition's mutants take
  as long as the top's, so they run in the full sign-off only),
- `signoff run --only lock,design,bench` on both ECO configurations, which
  patch a copy of the RTL and the bench,
- the partition's flow through global placement, the floorplan and scan target
  check (and its run on a damaged layout, which must fail), the flow's stage
  checks on damaged inputs, and the equivalence check of the placed netlist
  against the RTL,
- `signoff run --early` on the placed partition and on the placed top.

`make signoff` builds every level of both revisions to GDS, the ECO from the
base's routed partition, and runs the sign-off command with `--record` on the
four configurations: the two partitions on three cores each while the tops are
built, then the two tops on seven cores each, since a top's run reads its
partition's finished run. It then runs the project's own checks (`make checks`:
the four-state reset simulation, the scan shift simulation and the targets that
the sign-off command does not measure; `make eco-checks`: the same simulations
on the ECO netlists) and flat timing of each revision's whole hierarchy (`make
flat-timing flat-timing-eco`). On this machine's 15 cores it took 2 h 28 min in
run S04 and 1 h 22 min in run S07, with a peak of 31.4 GB of memory; run
nothing heavy beside it, since two earlier runs lost a top's sign-off run to
memory with other runs beside them. Each stage is redone only when the content
of its inputs changes. `make release`, run after it, runs the sign-off command
with `--release` on the four configurations, on the same build and in folders
of their own (`build/signoff/release-NAME`); a release run compares its figures
with the record, so it cannot write the record itself.

Other targets: `make stt_part-final stt_part-views` builds the partition to
GDS and its timing views (about 6 minutes), `make anqing_stt-final` the top
(about 25 minutes), and `make stt_part-eco-final stt_part-eco-views
anqing_stt-eco-final` the ECO revision (about 10 minutes); `make
LEVEL-signoff` signs off one configuration. `make stt_part-views
stt_part-eco-views handoff handoff-eco` gathers each revision's hand-off views
(GDS, LEF, Liberty, netlists, SPEF, SDC and the routed databases) under
`build/handoff/`, and `make handoff-check handoff-check-eco` reads them back
and compares their constraints with sign-off's. `make model` runs
the protocol models. Everything is built under `build/`, and the flow repeats
exactly at its fixed thread counts.

The sign-off command `signoff` is a tool that the project needs; only its
SIGNOFF PASS signs a level off. The synthesis, layout, simulation and
equivalence tools, their versions and the step that each runs are listed in
`tools/README.rst`. The flow needs the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME`.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking,
  the ECO and the derivation of the main sizes.
- `doc/interface.rst`: every port and register, and the outcome wherever
  requests meet.
- `doc/design_review.rst`: the review findings, their fixes and covering tests,
  the ECO's review among them.
- `doc/integration.rst`: notes for chip integration, for both revisions.
- `runs/`: the run table and a record of each run that decided something.
