S03: make signoff from a clean checkout, stopped
================================================

A clean clone of commit ``e22ea82``, with ``build/`` a link to an empty
folder, ran ``make signoff`` with an empty HOME from 02:35 (the tops on seven
cores each, the default). The partitions' release runs were started beside
it on the same build: ``make release-stt_part`` (three cores) at 03:32, once
the partition's sign-off run had passed, and ``make release-stt_part-eco
RELEASE_CORES=2`` at 03:34, once the tops' sign-off runs had started.

What it gave
------------

==================  =====================================================
Configuration       ``make signoff`` (``--record``)
==================  =====================================================
``stt_part``        SIGNOFF PASS, 27 passed
``stt_part-eco``    SIGNOFF PASS, 28 passed
``anqing_stt``      killed about 300 s in (out of memory)
``anqing_stt-eco``  stopped by hand at 04:09, before its verdict
==================  =====================================================

The two partitions' figures equal run S01's (setup +93.5 and +92.8 ps at SS,
hold +12.4 ps at FF, 42.6 mW, 163 cells added by the ECO). The base top's run
was killed by the kernel's out-of-memory killer at about 03:39, after
``size``, ``structure``, ``design``, ``placement`` and ``frozen`` had passed
(``make[1]: *** [...: anqing_stt-signoff] Killed``). The kernel's task list at
that moment held four sign-off processes of 3.3 to 5.9 GB (the two tops' and
the two partitions' release runs), 12 timing sessions of about 1.85 GB each,
opened by the two tops' runs at seven cores each, and several smaller
processes: about 47 GB in all.

So two tops at seven cores take most of the machine's memory by themselves,
and even two partition runs beside them run it out. The cause is again the
runs started beside ``make signoff`` for the release, not the design or
``make signoff``. The run was then stopped, with the partitions' release runs
and the ECO top's sign-off run, and its build removed: without the base top's
verdict it could not be the clean run that release 1.0 waits for. Run S04
repeats it with nothing beside it.
