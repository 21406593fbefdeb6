F03: flat timing of both revisions, on the layouts of run S01
=============================================================

``make flat-timing`` and ``make flat-timing-eco``, the last steps of run S01,
timed each revision's routed top flat with eight copies of its routed
partition, from the netlists and extracted parasitics of the sign-off runs,
in both modes at the slow, fast and typical corners, one corner a session (six
sessions of about 25 s each, four threads). Both load the top's netlist and
the partition's unchanged, since each level's modules are named after the
level. Both pass: no setup or hold miss at a judged corner, every row of the
partition's port budget met, and no unclocked register, open endpoint or
unannotated net.

The partition's timing views now carry the constraints' derates, and the top's
sign-off, which sees each partition through them, agrees with flat timing to
0.1 ps in every mode and corner (run F02 differed by up to 18.5 ps):

==============  ==========  =========  =========  ========  ==========  =========
Mode, corner    Flat setup  Top setup  Flat hold  Top hold  F02 flat    F02 top
                                                            setup       setup
==============  ==========  =========  =========  ========  ==========  =========
func, slow      +34.5       +34.5      +16.0      +16.1     -5.8        +12.7
func, fast      +203.9      +204.0     +5.5       +5.6      +202.6      +202.8
func, typical   +144.3      +144.3     +8.4       +8.5      +137.3      +140.0
shift, slow     +984.0      +984.0     +16.0      +16.1     +972.0      +972.0
shift, fast     +992.8      +992.8     +5.5       +5.6      +988.5      +988.5
shift, typical  +990.9      +990.9     +8.4       +8.5      +985.3      +985.3
==============  ==========  =========  =========  ========  ==========  =========

The ECO revision gives the same flat and top figures to 0.1 ps; only the
partition's own slack differs (+92.8 ps against +93.5 ps at SS).

The worst path across a partition's border at SS in func is now
``sm6_grp_ready`` into ``u_part6/u_grp_port/grp_tag[7]`` at +69.6 ps, where
run F02 missed by 5.8 ps. The worst inside delay of each lane port group, over
all eight copies, against the partition's inside share of 510 ps for lane
inputs and 580 ps for lane outputs (slow corner, func):

=================  ==================  =======  ===========  =============
Port group         Worst port          Inside   F02 inside   Outside, flat
=================  ==================  =======  ===========  =============
``req_*`` input    ``req_valid``       443.1    \-           440.2
``req_*`` output   ``req_ready``       378.8    \-           399.4
``grp_*`` input    ``grp_ready``       469.8    534.0        455.5
``grp_*`` output   ``grp_frame[15]``   383.5    \-           399.2
=================  ==================  =======  ===========  =============

Delays are in ps; F02 gave the inside delay of the failing row only. The
inside part of ``grp_ready`` fell by 64 ps, because hold repair no longer
places its hold buffer and HB3 cell ahead of the enable's fanout tree (run
R16), and the outside part now has the share that the top's port buffer and
strip need. The spine rows keep at least 89 ps of margin
(``walk_done_valid``, 510.8 ps of 600 ps).

Hold across the border is met at the fast corner in both modes: the worst is
+17.3 ps, on the lane input ``sm7_req_x[80]`` into ``u_part7``'s P0 register,
with the lane ports' minimum input delay of 0. The spine inputs also keep a
minimum input delay of 0 in the partition's own constraints (the open row
``hold_spine_inputs``).

The grouping loop, timed flat on sign-off's parasitics, holds +329.5 ps in
every copy of the base and +324.0 ps in the ECO revision, against the plan's
150 ps.
