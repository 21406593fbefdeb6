S05: make signoff of the spine inputs' minimum delays, stopped
==============================================================

A clean clone of commit ``6122594``, with ``build/`` a link to an empty
folder, ran ``make signoff`` with an empty HOME from 14:28 (with a build of
``a3a0d91`` in a clone of its own beside it until 14:44, run R17's record).
It built both levels of both revisions to GDS, and signed off the two
partitions with ``--record`` on three cores each:

==================  =====================================================
Configuration       ``make signoff`` (``--record``)
==================  =====================================================
``stt_part``        SIGNOFF FAIL, 26 passed; failed: ``sdc``
``stt_part-eco``    SIGNOFF FAIL, 27 passed; failed: ``sdc``
``anqing_stt``      stopped by hand at 15:25, about 80 s in
``anqing_stt-eco``  stopped by hand at 15:25, about 80 s in
==================  =====================================================

Both partitions failed the same two items::

   FAIL  sdc          18 of 20 items passed
         fail input_delay/func: core_rst_n: [0.1, 0.4] ns against the mean clock arrival at SS
         (min at most 0, max at least 0.4); ctl_desc_data[0], ctl_desc_data[10], ctl_desc_data[11]
         and 139 more: [0.03, 0.4] ns against the mean clock arrival at SS (min at most 0, max at
         least 0.4); walk_req_ready: [0.035, 0.4] ns against the mean clock arrival at SS (min at
         most 0, max at least 0.4)
         fail input_delay/shift: (the same ports against [0.0, 4.0] ns)

The cause lay in the project's own sign-off configurations of the partition,
not in the locked limits, which name only the lane and scan ports: their
entry for all other ports still held every input's minimum delay to 0, which
the commit's new minimums exceed. Every other check of both partitions
passed, ``slack``, ``drc``, ``gatesim``, ``mutants`` and ``ir`` among them.
The tops' runs could then not give a signed-off result, so the run was
stopped. The next commit gives that entry the spine inputs' minimums, each
group its own; the layouts do not change.

With the mended configurations, ``signoff run signoff/stt_part.toml --only
sdc`` on the same partition layout, built in the working checkout at
``6122594`` (its DEF, netlist and timing views equal run S06's byte for
byte), passed 20 of 20 items before run S06 was started.
