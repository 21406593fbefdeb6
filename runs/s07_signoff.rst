S07: make signoff of the walk reads' memory type and the fab reset's HREADYOUT
==============================================================================

Commit ``527cdb1`` changed two outputs of the top's own logic: ARCACHE of the
walk reads is ``0b1111`` (write-back, read- and write-allocate) in place of
``0b0000``, and HREADYOUT is held high while the synchronized fab reset is
asserted. The partition's RTL did not change. The change was taken through a
new layout run of the top, not a metal-level ECO: both levels of both
revisions were built again from synthesis by ``make signoff``.

A clean clone of commit ``5061d4e`` (which adds only documents to
``527cdb1``), with ``build/`` a link to an empty folder, ran ``make signoff``
with an empty HOME from 02:54:38 to 04:16:12 (1 h 22 min), and exited with
status 0. Beside it ran, from 02:54:52 to 03:07:16, CI (``.ci/run``) on a
clean clone of the same commit with an empty HOME, at the lowest scheduling
priority: 10 passed, 0 failed. The used memory peaked at 31.4 GB of 47, at
03:25, while both partitions' sign-off runs and the tops' builds were
running.

Before it, the same flow in the working checkout (``make stt_part-final
stt_part-views anqing_stt-final``, with the RTL of ``527cdb1``) built the
layout that this run rebuilt: the routed DEF of both levels is byte for byte
the same. Since run S06's top had lost a port buffer, the sign-off command's
``electrical`` item was first run alone on that top: it passed (13 of 13).

Verdicts
--------

The verdict lines, with their line numbers in the console log, are in
``excerpts/s07_make_signoff_verdicts.txt``; the targets script's tables and
flat timing's summary, loop and port budget tables are in
``excerpts/s07_targets_flat_timing.txt``. The clone lay beside the locked
limits, so ``lock`` was judged this time (it was not applicable in run S04's
clone): each configuration has one more item passed than in S04.

==================  =========================================================
Configuration       ``make signoff`` (``--record``)
==================  =========================================================
``stt_part``        SIGNOFF PASS, 28 passed
``stt_part-eco``    SIGNOFF PASS, 29 passed
``anqing_stt``      SIGNOFF PASS, 29 passed (``levels`` among them)
``anqing_stt-eco``  SIGNOFF PASS, 30 passed (``levels`` and ``frozen`` among them)
==================  =========================================================

Every project script in ``make signoff`` passed:

- the four-state reset simulation of both levels' RTL and netlists, and of
  the ECO netlists: PASS at each;
- the scan shift simulation of both levels and both revisions: the
  partition's 2 chains of 2,894 flops and the top's 16 chains of 3,157 and
  3,158, PASS at each;
- the targets script: 6 passed, 0 failed (SLVT share 0.54% and 5.61%, aspect
  ratio 2.08, static drop 0.42% and 1.79%, 2.20% of 3.0% for both levels);
- flat timing of each revision's whole hierarchy: PASS in 6 sessions each,
  every port budget row met.

Figures
-------

=============================================  ============  ============  ==============  ============
Figure                                         ``stt_part``  ECO           ``anqing_stt``  ECO
=============================================  ============  ============  ==============  ============
Setup slack, func, SS                          +93.5 ps      +92.8 ps      +20.9 ps        +20.9 ps
Hold slack, FF                                 +12.4 ps      +12.4 ps      +4.6 ps         +4.6 ps
Synthesized cells                              22,802        \-            14,342          14,342
Cells added, moved by the ECO                  \-            163, 0        \-              0, 0
Wire length                                    219,254 um    221,088 um    266,444 um      266,444 um
Power on the workload                          42.6 mW       42.6 mW       347.1 mW        347.2 mW
Static drop, VDD and VSS                       0.417%        0.417%        1.79%, 1.63%    1.79%, 1.63%
Mutants caught, all / control                  29/30, 19/20  29/30, 20/20  28/30, 19/20    29/30, 19/20
=============================================  ============  ============  ==============  ============

The partitions' figures equal release 1.0's (run S04). Against S04 the top
has 8 synthesized cells more, 30,688 cells after routing against 30,005
(fill aside), 97 um2 less cell area, and 13.6 ps less setup slack and 1.0 ps less
hold slack. Its worst setup path is still ``axi_arready`` into the AXI4
master's address register (550 ps of the period outside), and its worst
hold path an AXI4 read data input (``axi_rdata[1]``) into its capture
register at FF. The top's DRC deck ran on 320 of its 1,596 windows, the
partition's on 39 of 195, with no violation.

The base top's mutant survivors are those of S04 (1, 24 and 94, control),
with the reasons given in run T15. The ECO top caught mutant 24 (the bridge's
``busy`` flag held set after an operation ends), which survived there in the
earlier runs, so its survivors are 1 and 94. The partitions' survivors are
19 and 109 (base) and 20 (ECO), as before.

In the routing stage's global route the top's tightest area is at 105% of
what detailed routing can fill (overflow 0), against 106% in release 1.0.

Flat timing, base revision (ECO revision in brackets where it differs), in
ps:

=======  =======  =========  ========  ===============  =============
Mode     Corner   Setup WNS  Hold WNS  Loop setup       Loop hold
=======  =======  =========  ========  ===============  =============
func     slow     +14.2      +23.5     +329.5 (+324.0)  +50.9 (+50.5)
func     fast     +197.5     +4.6      +653.4 (+651.0)  +13.9
func     typical  +137.5     +11.5     +540.8 (+537.2)  +28.4 (+28.3)
shift    slow     +966.4     +23.5     \-               \-
shift    fast     +986.3     +4.6      \-               \-
=======  =======  =========  ========  ===============  =============

The typical corner is reported, not judged. The flat setup WNS at SS
(+14.2 ps) is 6.7 ps below the top's own sign-off (+20.9 ps), where in
release 1.0 the two were equal; paths across a partition border keep 80.2 ps
or more at SS, and the partitions' own paths 141.2 ps.

Hand-off
--------

On this build, after ``make signoff``, ``make stt_part-views stt_part-eco-views
handoff handoff-eco`` gathered 24 views for each revision, and ``make
handoff-check handoff-check-eco`` read every view back in a fresh session
("every view read back without a missing object") and found the handed-off
constraints equal to sign-off's in clocks, case analysis, exceptions,
environment and port delays, each reference register's arrival within 5.0 ps
of sign-off's (largest gap 1.8 ps in both revisions). The targets ran from
04:45 to 04:48 and exited with status 0.

Release runs
------------

After ``make signoff`` and beside the hand-off targets, ``make release``
ran the sign-off command with ``--release`` on the same build, each
configuration in ``build/signoff/release-NAME``, from 04:42:00 to 06:06:52:
the two partitions side by side on three cores each, then the two tops side
by side on seven cores each, as the target does. It exited with status 0.
Verdict lines are in ``excerpts/s07_release_verdicts.txt``:

==================  ==========================================
Configuration       ``--release``
==================  ==========================================
``stt_part``        SIGNOFF PASS, 29 passed (record 17 of 17)
``stt_part-eco``    SIGNOFF PASS, 30 passed (record 18 of 18)
``anqing_stt``      SIGNOFF PASS, 30 passed (record 18 of 18)
``anqing_stt-eco``  SIGNOFF PASS, 31 passed (record 18 of 18)
==================  ==========================================

The record that these runs compared with is the clone's ``runs/signoff.csv``
as the ``--record`` runs of ``make signoff`` had written it; the commit that
records this run carries the same file.

Further DRC draws of the top
----------------------------

Beside the release runs, the top's DRC deck also ran on this build with
``--only drc --seed 2`` (04:59 to 05:52) and ``--seed 3`` (05:01 to 05:55),
each on four cores and on 320 windows of the die's 1,596 drawn anew: PASS,
no violation, in both (``excerpts/s07_anqing_stt_drc_seed2.txt`` and
``_seed3.txt``). A guard was ready to stop them had free memory fallen below
4 GB; it never acted. The draws may share windows with each other and with
the sign-off run's, so at most 960 of the top's 1,596 windows were judged on
this layout. The partition was not drawn again: its sign-off run judged 39 of
its 195 windows, and in run S01, whose partition figures this run's equal,
the sign-off run and two draws judged up to 117.
