E01: the partition's ECO on the routed base
===========================================

The ECO stage (``flow/common/eco.tcl`` with ``flow/stt_part/eco.tcl``, commit
``19bf80c``) ran on the routed partition of runs R14 and R15, with four
threads, through ``make stt_part-eco-final stt_part-eco-views
anqing_stt-eco-final``. It changes the grouper as the specification's section
ECO describes and adds these cells, all in ``u_grouper`` and inside its fence:

============================  ===============  =====
Function                      Cell             Count
============================  ===============  =====
Lane not overflowing          INVx3            16
Lane active and overflowing   AND2x4           16
Changed match of a pair       AO32x1           120
Lead lane overflows, 2 lanes  OAI22x1          8
Skip OR tree                  OR4x1, OR3x2     3
============================  ===============  =====

Each pair gate takes the loads of its match port, 464 loads in all. The OR
tree now drives ``group_skip``, and the former driver feeds it ``held_skip``.
The stage's own report:

::

   flow: base fence grouper_fence area 563.1 um2, cells 331.4 um2, free 231.7 um2 (41.1%)
   flow: 120 pair matches replaced at 464 loads
   flow: 163 cells added
   flow: eco fence grouper_fence area 563.1 um2, cells 350.4 um2, free 212.7 um2 (37.8%)
   flow: 0 cells of the base moved, 348 nets with other pins, 369 nets routed anew
   flow: 0 routing violations
   flow: 0 hold cells added
   flow: ECO summary: 163 cells added (0 for hold), 0 moved, 369 nets routed anew, loop 164.1 ps (283.8 plain) against 150, 107 s

Of the 369 nets with new wires, 21 kept their pins and were moved by the
router. The fill came back as the base's outside the rows that the new cells
took: 240,233 of the base's 241,096 fill cells keep their name, master and
place in the DEF. Hold needed no repair. The scan chains trace as the base's, the
routed abstract equals the one that the top was built with, and the ECO top's
chains equal the base top's.

Timing
------

The stage times the base and the result on extracted wires at SS and FF in
both modes, first with the layout tool's sign-off aim, as the base's final
stage reports, then plain, as the sign-off command and the views read the
layout. Slack is in ps.

===========================  =========  =========  ===========  ==========
Check                        Base, aim  ECO, aim   Base, plain  ECO, plain
===========================  =========  =========  ===========  ==========
func setup, SS               +29.2      +28.9      +92.6        +92.6
func hold, SS                +24.7      +24.4      +37.4        +37.4
func setup, FF               +288.1     +287.9     +326.3       +326.2
func hold, FF                +7.3       +7.3       +12.0        +12.0
shift setup, SS              +4995.5    +4991.4    +5118.6      +5116.3
shift hold, SS               +24.7      +24.4      +37.4        +37.4
shift setup, FF              +5473.7    +5471.5    +5541.6      +5540.5
shift hold, FF               +7.3       +7.3       +12.0        +12.0
Grouping loop, SS            +192.9     +164.1     +300.9       +283.8
===========================  =========  =========  ===========  ==========

The loop keeps the plan's 150 ps with either reading. Its worst path is still
``remaining[1]`` to ``remaining[8]`` and passes no new cell, but the AND4 and
AO32 gates of the load leg on it are 5 to 7 ps slower each. That matches the
new wires around them in the fence; it was not traced further. The worst path
through a new cell has +65.8 ps at SS with the aim, from
``u_key_match/p2_overflow[10]`` through ``eco_flagged_10`` and
``eco_match_1_10`` into ``remaining[10]``.

Lane flags and hold buffers
---------------------------

Repair in the base flow moved the loads of the mask ports of lanes 2, 9 and
10 onto nets of their own, so those ports have no load inside the grouper.
The stage therefore takes each lane's mask and overflow where ``held_mask``
and ``held_overflow`` load them. The first trial took those nets at the
registers' data pins, which for some lanes lie behind hold buffers:

::

   0.0  306.4 ^ u_key_match/p2_overflow[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  95.3  694.6 v u_grouper/hold6161/Y (HB1xp67_ASAP7_75t_R)
  89.1  783.7 v u_grouper/eco_flagged_10/Y (AND2x2_ASAP7_75t_R)
 101.6  885.3 v u_grouper/eco_match_1_10/Y (AO32x1_ASAP7_75t_R)
         2.8   slack (MET)

The stage now goes back through buffers to the earliest copy inside the
grouper, and the lane gates, which drive 15 pair gates each, were made one
size larger. That path then had +65.8 ps, and the partition's worst setup
slack with the aim returned from +2.8 to +28.9 ps.

Hold repair
-----------

The stage repairs hold only when the edit leaves a negative hold slack, which
this base did not. To exercise that branch, a scratch run forced it with a
12 ps margin. It added 1,336 hold buffers and first moved 31 cells of the
base, although the legalization held them. The stage now keeps every cell
locked from the start of each edit, and the same forced run then moved none,
with no routing violation. That run was not kept.

Equivalence
-----------

The project's equivalence flow (``tools/equiv.sh``) proved the ECO netlist
(``final.v``) equal to a copy of the RTL with ``stt_grouper.sv`` changed as the
specification's section ECO gives, with ``scan_en`` held at 0 and the base
synthesis stages as hints. It passed with exit 0. The same netlist against the
unchanged RTL fails with exit 1, as it must.

Clock leaves
------------

No flop is added. For a later change that adds one, these ungated
``core_clk`` leaf buffers clock the grouper's ``remaining``, ``lead`` and
``members`` registers (16 each), the same in the base and the ECO layout:

=====================================  =====  =====  =========  ====  =======
Leaf buffer                            Cell   Sinks  remaining  lead  members
=====================================  =====  =====  =========  ====  =======
``u_grouper/clkbuf_leaf_60_core_clk``  BUFx5  10     4          4     2
``u_grouper/clkbuf_leaf_58_core_clk``  BUFx4  9      5          0     4
``u_grouper/clkbuf_leaf_44_core_clk``  BUFx5  10     0          8     0
``clkbuf_leaf_39_core_clk``            BUFx5  12     4          2     2
``clkbuf_leaf_57_core_clk``            BUFx4  11     2          0     4
``clkbuf_leaf_61_core_clk``            BUFx8  6      1          0     4
``clkbuf_leaf_59_core_clk``            BUFx4  11     0          2     0
=====================================  =====  =====  =========  ====  =======

Run time
--------

The ECO stage took 107 s, and the whole make call with the stream, the three
views, the abstract and the ECO top's stream and chains 2 min 44 s. The
equivalence check took 1 min 39 s.

Not run
-------

Neither ECO sign-off ran, since their configurations are not in this branch.
DRC, LVS, antennas and IR drop of the ECO layouts, the testbench on the ECO
netlist, flat timing of the ECO top and the top's timing on the ECO views were
not run. The figures above are the layout tool's, not sign-off's.
