F02: flat timing of the signed-off layouts
==========================================

The routed top of T15 was timed flat with eight copies of the routed
partition of R14 and R15, from the netlists and extracted parasitics of their
sign-off runs, by ``make flat-timing``, in both modes at the slow, fast and
typical corners, one corner a session.

Flat timing fails on one finding: setup at the slow corner in func misses by
5.8 ps (TNS -37.7 ps) on the lane input ``sm*_grp_ready`` into each
partition's group port registers, where the top's own sign-off, which sees
each partition through its timing view, reads +12.7 ps for its worst path.
Hold holds everywhere, and every row of the partition's budget table holds.

==============  ==========  =========  =========  ========
Mode, corner    Flat setup  Top setup  Flat hold  Top hold
==============  ==========  =========  =========  ========
func, slow      -5.8        +12.7      +32.5      +32.5
func, fast      +202.6      +202.8     +11.2      +11.2
func, typical   +137.3      +140.0     +20.8      +20.8
shift, slow     +972.0      +972.0     +32.5      +32.5
shift, fast     +988.5      +988.5     +11.2      +11.2
shift, typical  +985.3      +985.3     +20.8      +20.8
==============  ==========  =========  =========  ========

::

   mode   corner   check  slack   crossing        startpoint      endpoint
   func   slow     setup  -5.8    top to u_part2  sm2_grp_ready   u_part2/u_grp_port/grp_tag[5]$_DFFE_PP_/D
   func   slow     setup  -5.4    top to u_part2  sm2_grp_ready   u_part2/u_grp_port/grp_mask[6]$_DFFE_PP_/D
   func   slow     setup  -5.0    top to u_part6  sm6_grp_ready   u_part6/u_grp_port/grp_tag[5]$_DFFE_PP_/D

   mode   corner   row                share  inside  margin  outside  worst port
   func   slow     grp_* input        600    534.0   66.0    467.8    u_part4/grp_ready

Six of the eight copies miss, by 1.3 to 5.8 ps (all but ``u_part1`` and
``u_part5``, at +4.3 and +4.1 ps). The partition keeps
66 ps of its 600 ps share on ``grp_ready``, but the outside part reaches
467.8 ps, since the top's port buffer and the strip's wire come on top of
the SM's 400 ps. The partition's own sign-off gives the SM 400 ps and the top
nothing, and its timing view, written without derates, reads this path
about 20 ps shorter than flat timing does, so neither level's sign-off sees
the miss. The fix is to give the partition's lane inputs an outside share that
counts the top's buffer and strip (about 470 ps at SS), and to write the
views with the derates; both need the partition built and signed off again,
and the top after it.
