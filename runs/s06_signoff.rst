S06: make signoff of the spine inputs' minimum delays
=====================================================

A clean clone of commit ``a873d5f``, with ``build/`` a link to an empty
folder, ran ``make signoff`` with an empty HOME from 15:30 to 18:24:19, and exited with status 2, the tops having failed.
Beside it
ran the stand-alone ``sdc`` run of run S05's record until 15:36, two draws of
the partition's DRC deck on the same layout in the working checkout (seed 2
from 15:50 to 16:31, passed on 39 windows; seed 3 stopped at 17:06 once the
change was to be taken back), at 16:40 the layout pictures of that checkout,
and from 17:48 to 18:06 CI on a clean clone of ``a5e5199``. The layouts are those of runs R17 and T16: the partition's DEF,
netlist and fast view and the top's DEF equal theirs byte for byte.

==================  ===================================================
Configuration       ``make signoff`` (``--record``)
==================  ===================================================
``stt_part``        SIGNOFF PASS, 27 passed
``stt_part-eco``    SIGNOFF PASS, 28 passed
``anqing_stt``      SIGNOFF FAIL, 27 passed; failed: ``electrical``
``anqing_stt-eco``  SIGNOFF FAIL, 28 passed; failed: ``electrical``
==================  ===================================================

The verdict lines, the failing item and the project scripts' verdicts, with
their line numbers in the console log, are in
``excerpts/s06_make_signoff_verdicts.txt``. Both tops failed one item::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_arready

In this top the pin ``axi_arready`` drives a hold cell, a hold buffer and an
OAI21 of the routing stage's repair; its port buffer was replaced in the
placement stage's repair and the replacement removed in the stitch stage's
(run R17's record). The ECO top keeps the base top's netlist, so it fails
alike.

Figures
-------

=============================================  ============  ============  ==============  ============
Figure                                         ``stt_part``  ECO           ``anqing_stt``  ECO
=============================================  ============  ============  ==============  ============
Setup slack, SS                                +128.1 ps     +127.2 ps     +16.0 ps        +16.0 ps
Hold slack, FF                                 +12.0 ps      +12.0 ps      +4.6 ps         +4.6 ps
Synthesized cells                              22,802        \-            14,076          14,076
Placed cells                                   31,512        31,675        30,726          30,726
Cells added, moved by the ECO                  \-            163, 0        \-              0, 0
Wire length                                    222,619 um    224,176 um    269,099 um      269,099 um
Power on the workload                          42.7 mW       42.7 mW       347.7 mW        347.7 mW
Static drop                                    0.417%        0.417%        1.79%           1.79%
=============================================  ============  ============  ==============  ============

Against release 1.0 (run S04) the partition gained 34.6 ps of setup slack at
SS and lost 0.4 ps of hold slack, and holds 238 cells fewer; the top lost
18.5 ps of setup slack and 1.0 ps of hold slack, and holds 721 placed cells
more, 258 synthesized cells fewer.

Every project script in ``make signoff`` passed: the four-state reset
simulations, the scan shift simulations of both levels and revisions (2
chains of 2,894 flops in the partition, 16 of 3,157 and 3,158 in the top),
the targets script (6 passed, 0 failed) and flat timing of both revisions
(PASS in 6 sessions each: setup +12.3 ps at SS, hold +3.9 ps at FF, the
grouping loop +343.2 ps in the base and +334.0 ps in the ECO revision at SS).
Flat timing's new check of the minimum input delays passed every row at both
judged corners; at the fast corner the spine rows kept 30.1 ps or more above
their minimums.

The record runs wrote the four configurations' figures into the clone's
``runs/signoff.csv``; since the change was taken back, the committed file
stays that of release 1.0.
