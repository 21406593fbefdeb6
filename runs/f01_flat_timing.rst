F01: flat timing of the top with its eight partitions
=====================================================

The routed top of T13 (commit 976e9d5) was timed flat with eight copies of the
routed partition of R14, from the netlists and extracted parasitics of their
sign-off runs, by ``make flat-timing``. The partition's netlist is linked into
each of ``u_part0`` to ``u_part7`` and its parasitics are read below each copy.
Both modes were timed at the slow, fast and typical corners, one corner a
session, in 2.5 minutes. Every loaded net had parasitics and no endpoint was
open in any of the six sessions.

Flat timing fails on four hold misses, all of them the top's own. It adds no
failure of its own, and every spine and lane budget of the partition's budget
table holds with at least 63 ps to spare.

Slack
-----

Slack is in ps. The top and partition columns are each level's own sign-off,
in which the top sees each partition through its timing view.

==============  ==========  =========  =========  ========  ==============
Mode, corner    Flat setup  Top setup  Flat hold  Top hold  Partition hold
==============  ==========  =========  =========  ========  ==============
func, slow      +21.9       +47.8      -6.2       -6.8      +37.3
func, fast      +216.6      +217.6     -13.6      -12.4     +12.0
func, typical   +162.9      +162.8     -10.2      -10.0     +23.3
shift, slow     +985.5      +985.5     -26.6      -27.6     +37.3
shift, fast     +993.6      +993.6     -13.6      -12.4     +12.0
shift, typical  +991.8      +991.8     -10.2      -10.0     +23.3
==============  ==========  =========  =========  ========  ==============

The hold misses are those of T13, reproduced flat within 1.2 ps::

   flat: FAIL hold slack -6.2 ps in func at slow
   flat: FAIL hold slack -13.6 ps in func at fast
   flat: FAIL hold slack -26.6 ps in shift at slow
   flat: FAIL hold slack -13.6 ps in shift at fast

In func they run from ``axi_arready`` to ``u_axi_master/araddr_q[15]``, and in
shift from ``scan_in[0]`` to the fab_clk flop ``u_ahb_slave/addr_q[10]`` at
the head of its chain, whose clock arrives 180 ps after the core_clk reference
register's. They are fixed in the top's layout, not in the partition.

The worst flat setup path crosses into a partition. It runs from
``sm5_grp_ready`` through the strip buffer to
``u_part5/u_grp_port/grp_tag[5]`` and has 21.9 ps flat against 47.8 ps in
T13, where the same path ends at the partition's setup arc. On the lane inputs
at the fast corner, flat hold reads 7.0 ps (``sm0_req_y[89]``) against 19.2 ps
in a top session with the partition's fast view. So the views are optimistic
by about 26 ps in setup and 12 ps in hold for paths into a partition. The
views are written without derates, and the top's 5% cell derates do not reach
the views' setup and hold arcs, so the partition's own clock tree (about
250 ps) and first logic (about 350 ps) go into them without on-chip variation.
That accounts for about 30 ps at the slow corner. Until the views keep the
derates, the top must keep about 30 ps of setup and 15 ps of hold margin on
every path into a partition.

Inside the copies, flat timing equals the partition's own sign-off. The worst
register-to-register path of every copy has 126.8 ps of setup at the slow
corner and 12.0 ps of hold at the fast corner, the same hold as the partition
alone, so no copy loses hold slack flat.

Each level timed alone in the same tool came within 3.1 ps of its own sign-off
(partition setup 94.2 against 97.3 ps, hold equal; top hold at the fast corner
-13.6 against -12.4 ps). On the partition's worst path, 2.7 ps of the 3.1 ps
lie in the clock arrival of the reference register, which the sign-off helper
finds with each tool's own commands.

Grouping loop
-------------

The loop from ``u_grouper/remaining`` and ``held_pairs`` back to themselves
has 307.6 ps of setup at the slow corner and 15.5 ps of hold at the fast
corner in every copy, against the ECO's target of 150 ps. The flow's final
stage reports 192.9 ps for the same path under the layout tool's sign-off aim,
from the same parasitics.

Port budgets
------------

The inside share runs from an input pin to its capturing register's setup
check, or from an output's launching register to its pin. It counts from the
clock arrival at the copy's reference register, the register nearest the mean
arrival, as the partition's constraints count it, and includes the 30 ps
setup uncertainty, so inside, outside and slack add up to the period. Outputs
get no reconvergence credit there, so they read up to 15 ps more than in the
partition's own sign-off. The table gives the worst copy at the slow corner in
func, where every row is tightest. The share is 60% of the period, 600 ps.

==================  ======  =======  ======  ================================
Row                 Inside  Outside  Margin  Worst port
==================  ======  =======  ======  ================================
walk_done_* input   521.8   140.3    78.2    ``u_part7/walk_done_valid``
walk_req_* input    479.9   146.0    120.1   ``u_part3/walk_req_ready``
ctl_* input         434.5   174.2    165.5   ``u_part5/ctl_desc_index[1]``
core_rst_n input    440.0   238.7    160.0   ``u_part2/core_rst_n``
walk_req_* output   401.6   82.9     198.4   ``u_part2/walk_req_leaf_base[26]``
stat_* output       385.0   46.5     215.0   ``u_part3/stat_hit``
grp_* input         536.9   436.9    63.1    ``u_part6/grp_ready``
req_* input         501.4   437.7    98.6    ``u_part0/req_valid``
grp_* output        406.5   387.0    193.5   ``u_part0/grp_frame[18]``
req_* output        358.0   388.6    242.0   ``u_part2/req_ready``
scan_in* input      376.2   339.4    223.8   ``u_part2/scan_in[1]``
scan_out* output    418.3   235.6    181.7   ``u_part5/scan_out[1]``
==================  ======  =======  ======  ================================

The completion inputs come closest. Of their 521.8 ps, the input buffer and the
last cell before ``u_done_port/done_data[36]`` are hold cells (HB2xp67 and
HB4xp67), which take 195 ps. The top side of the spine paths uses at most
239 ps of its 400 ps (``core_rst_n``).

The specification (section Spine budgets) gives the walk request and status
outputs 420 ps inside, without the uncertainty, where the budget table gives
them the same 60% as every other port. Flat timing reads 371.6 and 355.0 ps
for them on the specification's terms, so both splits hold.

Fault runs
----------

``make flat-timing-fault`` cuts the completion inputs' row to 20% of the
period and then names a missing partition SPEF. Both stopped the check::

   flat: FAIL u_part7/walk_done_valid spends 521.8 ps inside against 200 (walk_done_* input) in func at slow
   fault: the completion inputs over their cut budget were flagged
   fault: the missing SPEF stopped the check

Not checked
-----------

The typical corner is reported and not judged. Flat timing uses the layout
tool's timer, not the sign-off command's, and was held against it only through
each level timed alone, as above. The AHB-Lite ports and the crossings are
timed flat as the top's own constraints time them and were not compared path
by path. The hold margin that the views lack was measured on one lane input
only. The budgets rest on the partition's netlist of R14, against whose views
the top was laid out.
