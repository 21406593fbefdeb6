S02: make signoff and make release from a clean checkout
========================================================

A clean clone of commit ``d84cf83``, with ``build/`` a link to an empty
folder, ran ``make signoff SIGNOFF_TOP_CORES=3`` with an empty HOME (20:31 to
01:09). It built both levels of the base from synthesis to GDS, the ECO
revision from the base's routed partition, and signed off the two partitions
with ``--record`` (three cores each) while the tops were built, then the two
tops with ``--record``, then ran ``make checks``, ``make eco-checks``, ``make
flat-timing`` and ``make flat-timing-eco``. The tops' core count was set to
three on the command line, in place of seven, so that the release runs could
run beside them on the same build; it changes no figure.

The release runs (``make release-NAME``, the sign-off command with
``--release``, each in ``build/signoff/release-NAME``) ran on the same build,
beside ``make signoff``: the partitions' from the moment their sign-off runs
started (two cores each), the tops' from the moment the tops' sign-off runs
started, that is, after the partitions' sign-off runs had finished, which a
top's ``levels`` check and its power read. A release run compares its figures
with ``runs/signoff.csv``: the partitions' rows had been renewed by then with
the same figures, and the tops' compared with run S01's rows, which the ECO
top's sign-off run rewrote with the same figures minutes before its release
run ended.

Verdicts
--------

The excerpts of the four release runs, the verdict lines of ``make signoff``
and the top's two more DRC draws are in ``excerpts/s02_*.txt``. The ``lock``
check was not applicable in the clone, which has no locked copy beside its
folder; ``signoff lock`` in the working checkout at the same commit gave LOCK
PASS.

==================  ======================================  ==========================================
Configuration       ``make signoff`` (``--record``)          ``--release``
==================  ======================================  ==========================================
``stt_part``        SIGNOFF PASS, 27 passed                 SIGNOFF PASS, 28 passed
``stt_part-eco``    SIGNOFF PASS, 28 passed                 SIGNOFF PASS, 29 passed
``anqing_stt``      killed after 183 s (out of memory)      SIGNOFF PASS, 29 passed
``anqing_stt-eco``  SIGNOFF PASS, 29 passed                 SIGNOFF PASS, 30 passed
==================  ======================================  ==========================================

The base top's ``--record`` run was killed by the kernel's out-of-memory
killer at 21:45, 183 s after it started, once ``size``, ``structure`` and
``design`` had passed (``make[1]: *** [...: anqing_stt-signoff] Killed``; the
kernel log names the run's process, at 5.1 GB resident). At that moment the
four tops' runs had all just started beside the two partitions' release runs,
six sign-off runs in 47 GB. The cause is the release runs started beside
``make signoff`` for this record, not the design or ``make signoff`` itself,
which runs at most four sign-off runs at a time, and at most two tops. Because
the base top's run left no report, two project scripts that read it failed,
as they must on a missing report: the targets script (4 passed, 2 failed:
the top's static drop and the sum of both levels' drops, "missing
build/signoff/anqing_stt/report.json"), and ``make flat-timing`` ("flat: FAIL
missing sign-off report"). ``make`` exited with status 2.

The base top's ``--release`` run on the same build passed every check, the
record among them, so every check of the sign-off run passed on this layout:

::

   PASS  drc          3 of 3 items passed
           note: the deck ran on 320 of the die's 1596 windows; --seed draws others
           note: 464725 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  sdc          23 of 23 items passed
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS anqing_stt: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

On the same build, the two scripts were then run again on that release run's
report and parasitics: the targets script with ``--report
anqing_stt=build/signoff/release-anqing_stt/report.json`` (6 passed, 0
failed; the top's drop 1.79%, both levels' 2.20% of 3.0%), and ``make
flat-timing`` with ``FLAT_ARGS`` naming the release run's netlist, parasitics
and report (PASS, 6 sessions: func SS setup +34.5 ps, FF hold +5.5 ps, the
grouping loop +329.5 ps at SS in every copy, every budget row met). Neither
is part of ``make signoff``.

So this run is not the clean ``make signoff`` that release 1.0 waits for: the
base top's sign-off run in it has no verdict. The next run of ``make signoff``
has to run alone, and ``make release`` after it.

Every figure of the three ``--record`` runs and the four ``--release`` runs
equals run S01's, and ``runs/signoff.csv`` did not change (the base top's row
is run S01's, and its release run lay within 2% of it in all 18 figures). Run
S01's figures table holds for this build; its main rows are repeated here.

=============================================  ============  ============  ==============  ============
Figure                                         ``stt_part``  ECO           ``anqing_stt``  ECO
=============================================  ============  ============  ==============  ============
Setup slack, func, SS                          +93.5 ps      +92.8 ps      +34.5 ps        +34.5 ps
Hold slack, FF                                 +12.4 ps      +12.4 ps      +5.6 ps         +5.6 ps
Synthesized cells                              22,802        \-            14,334          14,334
Cells added, moved by the ECO                  \-            163, 0        \-              0, 0
Wire length                                    219,254 um    221,088 um    266,541 um      266,541 um
Power on the workload                          42.6 mW       42.6 mW       347.2 mW        347.2 mW
DRC: violations, markers in stock rules        0, 19,356     0, 19,711     0, 464,725      0, 465,639
Mutants caught, all / control                  29/30, 19/20  29/30, 20/20  28/30, 19/20    28/30, 19/20
=============================================  ============  ============  ==============  ============

The other project scripts passed in ``make signoff``: the four-state reset
simulation of both levels' RTL and netlists and of the ECO netlists; the scan
shift simulation of both levels and both revisions (the partition's 2 chains
of 2,894 flops, the top's 16 chains of 3,157 and 3,158); and ``make
flat-timing-eco`` (PASS, 6 sessions), whose figures equal run F03's.

DRC draws of the top
--------------------

On this build the top's DRC deck was also run with ``--only drc --seed 2`` and
``--seed 3``, each on 320 windows of the die's 1,596 drawn anew:

::

   PASS  drc          3 of 3 items passed, 6556 s
           note: the deck ran on 320 of the die's 1596 windows; --seed draws others
           note: 460752 markers lie in 17 rules that stock blocks break too, and are not judged

::

   PASS  drc          3 of 3 items passed, 5856 s
           note: the deck ran on 320 of the die's 1596 windows; --seed draws others
           note: 461998 markers lie in 17 rules that stock blocks break too, and are not judged

So the top's deck has now judged up to 960 of its 1,596 windows, with no
violation; the draws may share windows, and the rest are not judged.

Mutants that survive
--------------------

The survivors are those of run S01: partition 19 (ECO: 20) and 109
(control), top 1, 24 and 94 (control), with the reasons given in runs R15 and
T15. No new survivor appeared, and no new test was written for them.

Hand-off
--------

On this build, ``make handoff handoff-eco`` gathered 24 views for each
revision from the finished layouts, and ``make handoff-readback
handoff-readback-eco`` passed ("every view read back without a missing
object"). ``make handoff-constraints handoff-constraints-eco``, with the
base revision's top compared against its release run (``HANDOFF_SIGNOFF_base``
naming ``build/signoff/release-anqing_stt``, since its sign-off run left no
report), found clocks, case analysis, exceptions, environment and port delays
equal to sign-off's in both revisions, each reference register's arrival
within 5.0 ps of sign-off's (the base's largest gap 0.8 ps).
