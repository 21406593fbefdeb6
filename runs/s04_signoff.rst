S04: make signoff from a clean checkout, alone, and the release runs
====================================================================

A clean clone of commit ``e22ea82``, with ``build/`` a link to an empty
folder, ran ``make signoff`` with an empty HOME from 04:10:40 to 06:38:56,
with no other run beside it. It built both levels of the base from synthesis
to GDS and the ECO revision from the base's routed partition, signed off the
two partitions with ``--record`` on three cores each while the tops were
built, then the two tops with ``--record`` on seven cores each, then ran
``make checks``, ``make eco-checks``, ``make flat-timing`` and ``make
flat-timing-eco``. It exited with status 0. The only other work on the
machine during the run was a sampler of the free memory (``free`` every 10 s)
and, at about 04:40, a reading comparison of this build's layouts with run
S02's (below). The used memory peaked at 29.9 GB of 47, at 05:13, as the two
tops' runs started.

Verdicts
--------

The verdict lines, with their line numbers in the console log, are in
``excerpts/s04_make_signoff_verdicts.txt``; the targets script's tables and
flat timing's summary tables are in ``excerpts/s04_targets_flat_timing.txt``.
The ``lock`` check is not applicable in a clone, which has no locked copy
beside its folder; ``signoff lock`` in the working checkout at the same
commit gives LOCK PASS.

==================  =========================================================
Configuration       ``make signoff`` (``--record``)
==================  =========================================================
``stt_part``        SIGNOFF PASS, 27 passed
``stt_part-eco``    SIGNOFF PASS, 28 passed
``anqing_stt``      SIGNOFF PASS, 28 passed (``levels`` among them)
``anqing_stt-eco``  SIGNOFF PASS, 29 passed (``levels`` and ``frozen`` among them)
==================  =========================================================

Every project script in ``make signoff`` passed:

- the four-state reset simulation of both levels' RTL and netlists, and of
  the ECO netlists: PASS at each;
- the scan shift simulation of both levels and both revisions: the
  partition's 2 chains of 2,894 flops and the top's 16 chains of 3,157 and
  3,158, PASS at each;
- the targets script: 6 passed, 0 failed (SLVT share 0.54% and 5.38%, aspect
  ratio 2.08, static drop 0.42% and 1.79%, 2.20% of 3.0% for both levels);
- flat timing of each revision's whole hierarchy: PASS in 6 sessions each,
  every port budget row met.

Figures
-------

Every figure equals run S01's, and the record runs left ``runs/signoff.csv``
unchanged (the clone's working tree was clean after the run).

=============================================  ============  ============  ==============  ============
Figure                                         ``stt_part``  ECO           ``anqing_stt``  ECO
=============================================  ============  ============  ==============  ============
Setup slack, func, SS                          +93.5 ps      +92.8 ps      +34.5 ps        +34.5 ps
Hold slack, FF                                 +12.4 ps      +12.4 ps      +5.6 ps         +5.6 ps
Synthesized cells                              22,802        \-            14,334          14,334
Cells added, moved by the ECO                  \-            163, 0        \-              0, 0
Wire length                                    219,254 um    221,088 um    266,541 um      266,541 um
Power on the workload                          42.6 mW       42.6 mW       347.2 mW        347.2 mW
Mutants caught, all / control                  29/30, 19/20  29/30, 20/20  28/30, 19/20    28/30, 19/20
=============================================  ============  ============  ==============  ============

Flat timing, base revision (ECO revision in brackets where it differs), in
ps:

=======  =======  =========  ========  ===============  =============
Mode     Corner   Setup WNS  Hold WNS  Loop setup       Loop hold
=======  =======  =========  ========  ===============  =============
func     slow     +34.5      +16.0     +329.5 (+324.0)  +50.9 (+50.5)
func     fast     +203.9     +5.5      +653.4 (+651.0)  +13.9
func     typical  +144.3     +8.4      +540.8 (+537.2)  +28.4 (+28.3)
shift    slow     +984.0     +16.0     \-               \-
shift    fast     +992.8     +5.5      \-               \-
=======  =======  =========  ========  ===============  =============

The typical corner is reported, not judged. These equal run F03's.

The same layouts as run S02
---------------------------

This build's routed databases (``final.odb``), netlists, DEF, SPEF, the
partition's LEF abstract and its three timing views are byte for byte those
of run S02's build (commit ``d84cf83``), at both levels and in both
revisions. The GDS files differ only in the date stamps of their library and
structure records (200 records in each partition, 269 in each top); a
record-by-record comparison found no other difference, and found the base
and ECO partitions' GDS to differ, as they must.

Hand-off
--------

On this build, after ``make signoff``, ``make handoff handoff-eco`` gathered
24 views for each revision, and ``make handoff-check handoff-check-eco`` read
every view back in a fresh session ("every view read back without a missing
object") and found the handed-off constraints equal to sign-off's in clocks,
case analysis, exceptions, environment and port delays, each reference
register's arrival within 5.0 ps of sign-off's (largest gap 0.8 ps in the
base, 1.0 ps in the ECO revision). Both targets exited with status 0.

Release runs
------------

After ``make signoff``, the sign-off command ran with ``--release`` on the
same build, each configuration in ``build/signoff/release-NAME`` (the
``make release-NAME`` targets): the two tops side by side on seven cores each
from 06:41 to 08:49, and beside them the partitions one after the other on
three cores (06:43 to 07:49, 07:49 to 08:53). This differs from ``make
release``, which runs the partitions first and the tops after them; it was
done to save time, and a memory guard was ready to stop a partition's run had
free memory fallen below 3 GB (it never acted). The hand-off targets ran
beside them from 07:32 to 07:45. Verdict lines are in
``excerpts/s04_release_verdicts.txt``:

==================  ==========================================
Configuration       ``--release``
==================  ==========================================
``stt_part``        SIGNOFF PASS, 28 passed (record 17 of 17)
``stt_part-eco``    SIGNOFF PASS, 29 passed (record 18 of 18)
``anqing_stt``      SIGNOFF PASS, 29 passed (record 18 of 18)
``anqing_stt-eco``  SIGNOFF PASS, 30 passed (record 18 of 18)
==================  ==========================================

So commit ``e22ea82`` is release 1.0.
