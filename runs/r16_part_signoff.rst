R16: the partition rebuilt with the top's part of lane paths budgeted
=====================================================================

Flat timing of run F02 found that the partition's lane inputs gave the SM its
400 ps and the top nothing, while the top's port buffer, strip and clock
offset add 68 ps. Commit ``dd67366`` gives the lane inputs 490 ps outside and
the lane outputs 420 ps, writes the partition's timing views with the
constraints' derates, and names every module of a level after the level at
synthesis. The partition was built again from synthesis at that commit and
signed off in full (``make stt_part-signoff``, 27 minutes, without
``--record``).

::

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
        note: the deck ran on 39 of the die's 195 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   FAIL  record       16 of 17 items passed, 0 s
        fail wire_length_um: 2.1925e+05, recorded as 2.0603e+05 (within 4.12e+03)
   SIGNOFF FAIL stt_part (not signed off): 28 passed; failed: record

Every check but the record passed. The record check failed because the
rebuilt layout has 6% more wire than the figures in ``runs/signoff.csv``, which
came from run R14. The full sign-off run of ``make signoff`` writes the record
again.

=====================================  =============  =============
Figure                                 R15            R16
=====================================  =============  =============
Synthesized cells (sign-off's count)   22,628         22,802
Routed cells (fill and taps aside)     31,216         31,750
Setup at SS, signed off                +97.3 ps       +93.5 ps
Hold at FF, signed off                 +12.0 ps       +12.4 ps
Grouping loop at SS (flow, plain)      +308 ps        +322.5 ps
Static drop, VDD                       0.417%         0.417%
Wire length                            206,030 um     219,254 um
=====================================  =============  =============

The loop figure of R16 is the layout tool's plain timing of the routed base
as the ECO stage reads it (run E02); R15's came from an own session on
sign-off's parasitics.

The worst setup path is still ``grp_ready`` into the group port's tag
register, now against 490 ps outside. Its inside part fell from 376 ps to
295 ps (own timing session on the flow's extraction, derated as sign-off
derates). In R15 the input carried a hold buffer and an HB3 hold cell, 112 ps
together, ahead of the enable's fanout tree, because hold repair had found no
setup pressure there. With the larger outside share the repair placed one HB1
(35 ps) and a buffer after the first gate instead, and a BUFx6 drives the 27
registers of the enable.

Hold cells by the port group on whose input they sit, counted from each
input through its chain of buffers and hold cells:

===============  =====  ==========  ==========
Port group       Ports  R15         R16
===============  =====  ==========  ==========
``req_*``        797    2,265       2,274
``walk_done_*``  122    78          91
``ctl_*``        20     14          19
``core_rst_n``   1      3           13
``scan_*``       4      5           8
``grp_ready``    1      1           1
All in the core         6,130       6,396
===============  =====  ==========  ==========

Most hold cells sit inside the partition, at the SRAM inputs and between
registers on clock branches that arrive apart. The lane inputs keep the
limits' minimum input delay of 0, so theirs stay. The spine inputs carry only
about 130, so a measured minimum delay for them (the closure plan's fourth
class) was not taken in this build.

The DRC deck was also run with ``--seed 2`` and ``--seed 3`` on this layout,
each on 39 other windows of the 195: both passed, with 18,139 and 17,336
markers in the rules that stock blocks break too.
