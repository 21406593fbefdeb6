S01: make signoff from a clean checkout, both revisions at both levels
======================================================================

A clean clone of commit ``a41b2ab``, with ``build/`` a link to an empty
folder, ran ``make signoff`` with an empty HOME (13:45 to 18:00). It built both
levels of the base from synthesis to GDS, the ECO revision from the base's
routed partition, ran the sign-off command with ``--record`` on the four
configurations (three cores each, side by side), then ``make checks``,
``make eco-checks``, ``make flat-timing`` and ``make flat-timing-eco``. On the
same build the sign-off command was then run with ``--release`` on each
configuration, each in a folder of its own.

Verdicts
--------

==================  ======================================  ==========================================
Configuration       ``make signoff`` (``--record``)          ``--release``
==================  ======================================  ==========================================
``stt_part``        SIGNOFF PASS, 27 passed                 SIGNOFF PASS, 28 passed
``stt_part-eco``    SIGNOFF PASS, 28 passed                 SIGNOFF PASS, 29 passed
``anqing_stt``      SIGNOFF FAIL, 27 passed, ``levels``     SIGNOFF PASS, 29 passed
``anqing_stt-eco``  SIGNOFF FAIL, 28 passed, ``levels``     SIGNOFF PASS, 30 passed
==================  ======================================  ==========================================

Both tops failed one item, and only that one:

::

   FAIL  levels       0 of 1 items passed, 0 s
           fail stt_part: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL anqing_stt (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL anqing_stt-eco (not signed off): 28 passed; failed: levels; not applicable: lock, antenna, rebuilt, faults, record

The cause lies in ``make signoff``, not in the layouts. A top's sign-off reads
its partition's finished sign-off run, for the ``levels`` check and for each
partition's power, and ``make signoff`` had started the tops' runs while the
partitions' runs were still under way (the tops' layouts were built in about
25 minutes, the partitions' runs took about 65 minutes). The same runs
therefore counted each partition at no power: the tops' power came out at
6.3 mW and their static drop at 0.30%. With the partitions' runs finished, a
run of ``levels`` alone passed at both tops, and ``--only levels,power
--record`` renewed the tops' power in ``runs/signoff.csv`` (347.19 mW base,
347.22 mW ECO), and ``--only levels,power,ir`` gave their drop:

::

   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=347.19
   PASS  ir           2 of 2 items passed, 728 s
   SIGNOFF PARTIAL anqing_stt (not signed off): 3 passed; not run: ...

VDD drops by 1.79% (12.5 mV, in ``u_part4``) and VSS by 1.63% at both tops,
against their share of 2.25%; with the partition's 0.417% the block's drop is
2.21% of its 3%. The targets script of ``make checks`` read the failed run's
0.30% for the top; its other rows do not depend on the partitions' runs.

Commit ``f77ab87`` makes ``make signoff`` sign off the partitions first, while
the tops are built, and the two tops after them. A clean ``make signoff`` at
that commit has not been run. The tops' ``--release`` runs started after the
partitions' runs had finished, so their ``levels`` check and power read the
partitions' runs. The base top's passed every check, in 3 hours 40 minutes
on three cores:

::

   PASS  constrained  19 of 19 items passed, 13221 s
   PASS  sdc          23 of 23 items passed, 13234 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS anqing_stt: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The ECO top's passed every check too, with ``frozen`` among them:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS anqing_stt-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The project's own checks all passed on this build: the four-state reset
simulation of both levels' RTL and netlists, and of the ECO netlists; the scan
shift simulation of both levels and both revisions (the partition's 2 chains of
2,894 flops, the top's 16 chains of 3,157 and 3,158); the targets script (6
passed); and flat timing of each revision (run F03). ``make`` exits with
status 1 for the two tops' verdicts.

Figures
-------

Sign-off's figures; the tops' power and drop are those of the runs above.

=============================================  ============  ============  ==============  ============
Figure                                         ``stt_part``  ECO           ``anqing_stt``  ECO
=============================================  ============  ============  ==============  ============
Setup slack, func, SS                          +93.5 ps      +92.8 ps      +34.5 ps        +34.5 ps
Setup slack, func, TT / FF                     +216.4 /      +217.2 /      +144.3 /        +144.3 /
                                               +278.4 ps     +279.1 ps     +204.0 ps       +204.0 ps
Hold slack, FF / SS                            +12.4 /       +12.4 /       +5.6 /          +5.6 /
                                               +39.3 ps      +39.1 ps      +16.1 ps        +16.1 ps
Synthesized cells                              22,802        \-            14,334          14,334
Placed cells (fill and taps aside)             31,750        31,913        30,005          30,005
Cells added, moved by the ECO                  \-            163, 0        \-              0, 0
Wire length                                    219,254 um    221,088 um    266,541 um      266,541 um
Static drop, VDD                               0.417%        0.417%        1.79%           1.79%
Power on the workload                          42.6 mW       42.6 mW       347.2 mW        347.2 mW
Clock latency, SS (mean at the registers)      283 ps        283 ps        579 ps core,    579 ps core,
                                                                           662 ps fab      662 ps fab
Clock skew                                     27.8 ps       27.8 ps       79.9 ps         79.9 ps
DRC: violations, markers in stock rules        0, 19,356     0, 19,711     0, 464,725      0, 465,639
Mutants caught, all / control                  29/30, 19/20  29/30, 20/20  28/30, 19/20    28/30, 19/20
Lines and branches covered                     100%, 100%    100%, 100%    100%, 100%      100%, 100%
=============================================  ============  ============  ==============  ============

The frozen check of the ECO partition found no change of pins, outline or
clock tree, and that of the ECO top no change of netlist, placement or clock
tree. The ECO stage added 163 cells in the grouper's fence and moved none
(goal: at most 300 added plus moved), routed 387 nets anew, and reported the
grouping loop at +200.4 ps with the aim's margins and +316.6 ps in plain
timing, against the plan's 150 ps; the fence kept 220.3 um2 free of its
563.1 um2. Flat timing on sign-off's parasitics reads the loop at +329.5 ps
in the base and +324.0 ps in the ECO revision (run F03).

The DRC deck ran on 39 of the partition's 195 windows and on 320 of the top's
1,596 in each run. Two more draws of the partition on this build, ``--only
drc --seed 2`` and ``--seed 3``, each on 39 other windows, passed with no
violation (18,139 and 17,336 markers in the rules that stock blocks break
too, as on the layout of run R16), so up to 117 of its 195 windows were
judged in all (the draws may share windows). The top's two more draws were
started on this build and stopped unfinished, because each needs about 7 GB
beside the four sign-off runs and two hours of three cores; the top's other
1,276 windows are not judged.

Mutants that survive
--------------------

Partition survivor 19 (ECO: 20) sets the victim way to 1 where a fill finds
its own tag already in way 0, and survivor 109 (control) keeps
``entry_valid`` set on a slot whose ``entry_resolved`` bit already masks it;
the reasons why neither can reach a port are given in run R15. The top's
survivors 1, 24 and 94 (control) are those of run T15, with the reasons given
there. No new survivor appeared.

Hand-off
--------

On this build, ``make handoff handoff-eco`` first stopped because the
partition's routed abstract (``final.lef``), which ``make signoff`` did not
build, was missing. After it was built from the routed partition, both
revisions' views were gathered (24 views each), and ``make handoff-readback
handoff-readback-eco`` passed ("every view read back without a missing
object"). ``make handoff-constraints handoff-constraints-eco`` found the
clocks, case analysis, exceptions, drivers, loads, derates and port delays of
both revisions equal to sign-off's in all 18 comparisons each, with the
reference registers' arrivals within 0.8 ps (base) and 1.0 ps (ECO) of
sign-off's. Commit ``f77ab87`` builds the
abstract in ``make signoff``.
