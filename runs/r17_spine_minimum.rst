R17: the spine inputs' minimum delays taken from the top as measured
====================================================================

Until commit ``a3a0d91`` every input of the partition had a minimum input
delay of 0, the lane and scan ports because the limits ask for it and the
spine inputs for no reason of their own: each spine input comes from a stage
register of the top, whose clock-to-output and wire come before any change at
the pin. This record covers three runs on this machine, all with the flow's
own extraction (the layout tool's SPEF of each level, which leaves 8 to 16
loaded nets of the top unannotated), so they are estimates beside sign-off's
flat timing, not a sign-off run:

- F04, the measurement: both levels built from synthesis at ``a3a0d91``
  (``make stt_part-final stt_part-views anqing_stt-final``, 20 minutes), then
  ``scripts/flat_timing.py`` with the flow's netlists and SPEF, at the fast
  corner in ``func`` and ``shift``, with a budget table whose minimums were
  all 0, and with the earliest arrival of each input that the script now
  reports.
- R17 and T16, the rebuild: both levels built again from synthesis at commit
  ``6122594``, which sets the minimums from F04, and F05, the same flat
  session on them at the fast corner in both modes and at the slow corner in
  ``func``.
- The base of ``a3a0d91`` was built once more in a clone of its own, for the
  top's hold cells before the change, since the first build had been
  overwritten.

F04: earliest arrival at each input row
---------------------------------------

Counted from the early clock arrival at each copy's reference register, at
the fast corner, the smallest over the eight copies; ``func`` and ``shift``
gave the same figures.

===================  ========  ========  ===================
Input row            F04       F05       Minimum set
===================  ========  ========  ===================
``req_*``            12.5 ps   24.4 ps   0 (the limits')
``grp_*``            19.6 ps   28.3 ps   0 (the limits')
``walk_req_*``       48.3 ps   66.2 ps   35 ps
``walk_done_*``      41.9 ps   61.9 ps   30 ps
``ctl_*``            42.9 ps   70.5 ps   30 ps
``core_rst_n``       114.9 ps  133.3 ps  100 ps
``scan_in*``         46.8 ps   59.6 ps   0 (the limits')
===================  ========  ========  ===================

Each minimum is F04's figure less 10 ps, rounded down to 5 ps. After the
rebuild every spine row keeps at least 31 ps above its minimum at the fast
corner, and at least 103 ps at the slow corner. The arrivals rose because the rebuilt top carries more hold
cells ahead of the partitions' pins (below).

Hold cells by port group
------------------------

``scripts/hold_cells.py`` on each level's final DEF: in the partition, the
hold cells (HB*) on each input's chain of buffers and hold cells; in the top,
those whose chain ends at a partition input of the group, over all eight
copies.

===============  =====  ==============  ==============  ==============  ==============
Port group       Ports  Partition,      Partition,      Top, 8 copies,  Top, 8 copies,
                        before          after           before          after
===============  =====  ==============  ==============  ==============  ==============
``req_*``        797    2,274           1,811           3,998           7,540
``grp_*``        1      1               0               6               8
``walk_req_*``   1      1               0               2               1
``walk_done_*``  122    90              47              130             147
``ctl_*``        20     19              5               26              35
``core_rst_n``   1      12              0               0               1
``scan_*``       4      8               7               20              16
All in the level        6,390           5,096           5,963           10,681
===============  =====  ==============  ==============  ==============  ==============

On the spine inputs, one copy's hold cells at both levels fell from 142
(122 inside and 158 / 8 at the top) to 75 (52 and 184 / 8). The lane inputs,
whose minimum stayed 0, changed more, but in where they sit rather than in
number: the rebuilt partition pads its lane inputs less (2,274 to 1,811 cells)
and its views therefore ask more of the top, which pads them more (3,998 to
7,540 for eight copies), so that a copy's lane inputs carry about 2,774 hold
cells before and 2,753 after. In all, the eight partitions and the top hold
51,449 hold cells against 57,083 before.

Layout figures of the flow
--------------------------

=================================  ==============  ==============
Figure (flow's own timing)         before          after
=================================  ==============  ==============
Partition setup at SS, final       +46.6 ps        +50.4 ps
Partition hold, final              +7.7 ps         +6.0 ps
Partition loop at SS, final        +220.5 ps       +223.9 ps
Partition cell area                9,284 um2       9,246 um2
Partition utilization, routed      56.6%           56.3%
Top setup at SS, final             +35.4 ps        +15.7 ps
Top hold, final                    +6.3 ps         +6.2 ps
Top cells (flow's count)           31,422          32,143
Flat hold at FF, ``func``          +6.1 ps         +5.8 ps
Flat setup at SS, ``func``         not run         +15.2 ps
=================================  ==============  ==============

The top's setup slack fell by 20 ps in the rebuilt top's own timing. Its worst
path in the flat session is an AXI4 input, ``axi_arready`` into
``u_axi_master/stage_ready``, which carries two hold buffers of 58 and 37 ps
and is captured by a register that the tree clocks 100 ps before the mean; it
lies wholly in the top, so the partition's constraints reach it only through
a different outcome of the top's flow.

What followed
-------------

Run S05, ``make signoff`` of ``6122594``, failed both partitions' ``sdc``
check, since the project's sign-off configurations still held every input's
minimum delay to 0 (``s05_signoff.rst``). Run S06, of ``a873d5f``, which mends
them, signed off both partitions, but both tops failed the ``electrical``
check's ``port_buffers`` item (``s06_signoff.rst``): in the rebuilt top, the
placement stage's repair had replaced the port buffer of ``axi_arready`` by
another buffer, and the stitch stage's repair removed that one, so that the
pin drove two gates; the routing stage's repair later added an OAI21 on it. In
the top of ``a3a0d91`` the same pin drives its port buffer from placement to
the end. ``axi_arready`` is the rebuilt top's worst setup path, and nothing in
the top's flow holds a port buffer against a repair that removes buffers for
setup. Commit ``a5e5199`` took the change back; a next attempt needs the top's
flow to keep its port buffers (for example, with ``set_dont_touch`` on them
after ``buffer_ports``) before the minimums return.
