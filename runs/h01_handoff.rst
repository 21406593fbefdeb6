H01: hand-off views of the base revision
========================================

The base revision's hand-off was built with ``make handoff`` from the routed
partition of R14 and R15 and the routed top of T15, and checked with ``make
handoff-check`` and ``make handoff-check-fault``. The hand-off scripts were
those of commit ``49e50ce``, and ``make handoff-facts`` those of ``1b0dc48``,
on a branch that then stood on ``fe4460b``, so the constraints came from that
commit's ``sdc/``. Building the 24 views took 1 minute 47 seconds, the
checks 2 minutes 24 seconds. ``make handoff-eco`` stopped at once, since no
ECO layout exists yet.

The read-back fails, as expected with today's netlists, and the constraint
comparison passes. Both fault runs were stopped by their checks.

Parasitics
----------

The hand-off's SPEF files are extracted from each level's routed DEF with the
kit's rules and the platform's via resistances. They equal the parasitics of
the sign-off runs R15 and T15 line for line, apart from the divider, which is
``/`` in the hand-off so that the names match the hierarchical netlists::

   diff <(grep -v '^\*DATE' build/handoff/base/stt_part_slow.spef) \
        <(grep -v '^\*DATE' build/signoff/stt_part/parasitics/SS.spef)
   < *DIVIDER /
   > *DIVIDER |

The same holds for both levels at all three corners. ASAP7's rules hold one
corner, so the slow, typical and fast files are alike, as are sign-off's.
The flow's own ``final.spef``, from the layout tool's extraction, carries
7.6% (partition) and 9.1% (top) more capacitance over the same nets, so the
hand-off does not take it.

Constraints
-----------

Each level's SDC of each mode was written after the clock tree, with all three
corners loaded, so that every port delay counts from one reference register
whose clock arrives nearest the mean at every corner. Sign-off times each
corner alone and picks its own register there. The comparison read both on
the routed database, one session for each level, mode and corner, and found
the same clocks, case analysis, exceptions, driving cells, loads, derates and
port delays in all 12. The reference registers differ by at most 2.7 ps in
early or late arrival, against a tolerance of 5 ps, and their midpoints by at
most 0.9 ps.

==========  =====  =======  ========  ===============  ===============  ===========
Level       Mode   Corner   Clock     Sign-off (ps)    Hand-off (ps)    Gap (ps)
==========  =====  =======  ========  ===============  ===============  ===========
stt_part    both   slow     core_clk  252.6 / 301.7    252.2 / 302.4    -0.4 / +0.7
stt_part    both   typical  core_clk  179.8 / 213.8    179.3 / 214.1    -0.5 / +0.2
stt_part    both   fast     core_clk  138.9 / 163.7    138.4 / 163.8    -0.5 / +0.2
anqing_stt  both   slow     core_clk  554.3 / 653.8    556.9 / 651.1    +2.7 / -2.7
anqing_stt  both   slow     fab_clk   632.9 / 728.9    632.1 / 727.8    -0.8 / -1.1
anqing_stt  both   typical  core_clk  405.3 / 470.2    403.6 / 471.9    -1.7 / +1.7
anqing_stt  both   typical  fab_clk   434.6 / 498.4    434.1 / 497.8    -0.5 / -0.7
anqing_stt  both   fast     core_clk  314.6 / 367.6    314.6 / 367.4    -0.0 / -0.1
anqing_stt  both   fast     fab_clk   319.2 / 364.4    319.1 / 364.2    -0.1 / -0.2
==========  =====  =======  ========  ===============  ===============  ===========

Each pair is the reference register's early and late clock arrival. The
hand-off's registers are ``u_grouper/held_key[145]$_DFF_P_`` in the partition,
``u_pwt/mask[5][7]$_DFFE_PP_`` (``core_clk``) and
``u_ahb_slave/ahb_hrdata[25]$_SDFFE_PP0P_`` (``fab_clk``) at the top. The
first comparison, with a tolerance of 2 ps, failed on the top's ``core_clk``
at the slow corner: both registers lie at the same midpoint, 604.0 ps, but
their early and late arrivals spread differently.

The sign-off reports of runs R15 and T15 give the mean clock arrival at each
level's own registers, midway between early and late:

==========  ========  =======  =======  =======
Level       Clock     SS (ps)  TT (ps)  FF (ps)
==========  ========  =======  =======  =======
stt_part    core_clk  277.1    196.8    151.3
anqing_stt  core_clk  604.0    437.7    341.1
anqing_stt  fab_clk   681.5    466.5    341.7
==========  ========  =======  =======  =======

Read-back
---------

The read-back stops on one cause. Both netlists define a module
``stt_clock_gate``, the top's with ports ``clk``, ``enable``, ``test_enable``
and ``gated_clk``, the partition's with ``_port0_`` to ``_port5_``::

   readback: FAIL clash: module stt_clock_gate is defined by both netlists, anqing_stt.v line 53774 and
             stt_part.v line 27286, with ports (clk, enable, test_enable, gated_clk) against (_port0_, ...)

Loaded together, the partition's module takes the place of the top's, so the
one top instance of it, the descriptor table's ``gen_desc[0].u_base_gate``,
loses its connections. Each corner of the chip context then gives the same 25
findings, all from that one module: the replaced module, four connections to
missing ports, one report of six undriven nets, 18 SPEF pins and nodes of the
gate's ``u_icg`` that the netlist no longer has, and one loaded net without
parasitics. The partition alone and the top with the partition's
abstract read back clean at every corner, the netlist, abstract and all three
timing views have the same 1,069 signal pins and the supplies ``VDD`` and
``VSS``, and the top's GDS holds eight partitions of the abstract's size.

==========  =======  =======  ====
Context     SS       TT       FF
==========  =======  =======  ====
chip        25       25       25
partition   0        0        0
abstract    0        0        0
==========  =======  =======  ====

By hand, the same read-back was run once more on a scratch copy of the views
in which the partition's inner modules carry the prefix ``stt_part__``, as the
flat timing script renames them. It passed in all nine sessions, so the clash
is the only finding. The fix belongs in synthesis, which is to give each
level's modules names of their own; the hand-off takes the netlists as built.

Fault runs
----------

The read-back named the layout tool's warning on the port ``req_w`` in
``stt_part_func.sdc``, and the comparison named the extra exception::

   fault: the read-back stopped at the constraint on the missing port req_w
   constraints: FAIL anqing_stt func slow: exceptions: only the hand-off has set_false_path -from [get_ports {ahb_hsel}]
   fault: the comparison stopped at the exception that sign-off lacks

Figures of the views
--------------------

``make handoff-facts`` read these from the hand-off's DEF, abstract and chain
files, and the bumps from the top's sign-off configuration:

=============================  ===============================================================================================================
Figure                         Value
=============================  ===============================================================================================================
Die                            569.214 x 273.510 um
Partition abstract             140.292 x 120.960 um, signal pins on M3 (608) and M5 (461)
North partitions 0 to 3        x = 1.008, 143.280, 285.696, 427.968 um, y = 149.310 um, N
South partitions 4 to 7        same x, y = 3.240 um, FS
``smN_*`` pins                 853 each (798 in, 55 out), M3 and M5; sm0 and sm4 span x = 13.116 to 135.837 um
``axi_*``                      139 (73 in, 66 out), west edge, y = 125.148 to 146.268 um, M4 and M6
``ahb_*``                      94 (59 in, 35 out), west edge, y = 132.560 to 148.304 um, M4 and M6
Clocks and resets              4 inputs, west edge, y = 136.284 to 140.752 um, M4 and M6
``scan_*``                     34 (18 in, 16 out), west edge, y = 124.752 to 148.764 um, M4 and M6
Supply pins                    M9 straps 4 um wide over the die's height, ``VDD`` 28 from x = 14.27 um, ``VSS`` 29 from x = 4.27 um, each every 20 um
Bumps                          ``VDD`` 98 on a 40 um grid from (14.27, 20.00), ``VSS`` 84 from (24.27, 40.00)
Keep-out                       x = 406.978 to 446.978 um, y = 141.310 to 149.310 um, M1 to M6 and placement
Scan chains                    even chains 3,158 flops, odd chains 3,157, partition chains 2,894
=============================  ===============================================================================================================

Not checked by this run: the ECO revision, whose layouts do not exist yet; the
hand-off's DEF and GDS against the signed-off files beyond the top's DEF,
which is the same byte for byte, and the partition's, which differs only in
the order of one group's members; and any reading of the ``.odb`` files by a
tool other than the layout tool that wrote them.
