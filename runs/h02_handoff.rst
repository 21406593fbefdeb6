H02: hand-off views of both revisions
=====================================

After run H01 both levels were rebuilt with each level's modules named after
the level, and the ECO revision of both levels was built. Their layouts and
the timing stages of their sign-off runs were copied into the hand-off's
build folder, and both revisions were built with ``make handoff`` (2 minutes 6
seconds) and ``make handoff-eco`` (1 minute 50 seconds). The views were
checked with ``make handoff-check``, ``make handoff-check-eco`` and ``make
handoff-check-fault``, and their figures read with ``make handoff-facts`` and
``make handoff-facts-eco``, at commit ``801ec60``. The sign-off runs of the top
and of both ECO levels were still under way when their timing stages were
copied, and none of the four is recorded in this folder yet.

Both revisions pass both checks, and both fault runs were stopped.

Read-back
---------

The first read-back of the rebuilt base found three nets of each partition
without parasitics in the chip context, and none in the partition alone. Each
ends at a module port that nothing inside the module reads (``u_part0/_4306_``
into ``u_fill_buffer``), or is a driver pin with no net at all (the carry
output ``CON`` of an adder), so the extraction rightly gives it no
parasitics. With the hierarchy kept, the read-back had counted the module port
as a load. Commit ``1904800`` counts a net's loads across the hierarchy, and
passes a driver with no net.

==========  =========  =========  =========
Context     Revision   Findings   Corners
==========  =========  =========  =========
chip        base, ECO  0          SS, TT, FF
partition   base, ECO  0          SS, TT, FF
abstract    base, ECO  0          SS, TT, FF
==========  =========  =========  =========

::

   readback: anqing_stt.v defines 87 modules, stt_part.v 77
   readback: stt_part.v has 1069 port bits, stt_part.lef 1069 signal pins and supplies VDD, VSS
   readback: layout  anqing_stt.gds: 8 partitions merged, each 140.292 x 120.960 um
   readback: PASS every view read back without a missing object

No module name is defined by both netlists any more, so the clash of run H01
is gone. The read-back of both revisions and its fault run were repeated at
commit ``8207195``, which also stops on a library's warning, with the same
results.

Parasitics and constraints
--------------------------

The hand-off SPEF files of both levels and revisions equal the sign-off runs'
line for line, apart from the divider line, as in run H01. The constraints
match sign-off's in all 12 sessions of each revision:

==========  ========  =======  ================  ================  ================
Level       Clock     Corner   Hand-off (ps)     Gap, base (ps)    Gap, ECO (ps)
==========  ========  =======  ================  ================  ================
stt_part    core_clk  SS       257.0 / 308.6     -0.2 / +0.3       +0.5 / -0.4
stt_part    core_clk  TT       184.4 / 220.0     -0.2 / +0.1       -1.0 / +0.9
stt_part    core_clk  FF       143.3 / 170.2     -0.1 / +0.1       -0.8 / +1.0
anqing_stt  core_clk  SS       530.5 / 627.9     +0.2 / +0.3       +0.2 / +0.3
anqing_stt  core_clk  TT       394.9 / 467.6     +0.4 / -0.8       +0.4 / -0.8
anqing_stt  core_clk  FF       315.9 / 373.6     +0.3 / -0.7       +0.3 / -0.7
anqing_stt  fab_clk   SS       614.0 / 707.2     -0.5 / -0.7       -0.5 / -0.7
anqing_stt  fab_clk   TT       421.3 / 483.2     -0.4 / -0.5       -0.4 / -0.5
anqing_stt  fab_clk   FF       309.4 / 353.2     -0.1 / -0.2       -0.1 / -0.2
==========  ========  =======  ================  ================  ================

The hand-off figures are the reference register's early and late clock
arrival, the same in both modes and both revisions. The registers are
``u_key_form/p1_key[229]$_DFF_P_`` in the base partition and
``u_key_form/p1_key[133]$_DFF_P_`` in the ECO partition, which arrive alike,
``u_regs/miss_count[26]$_SDFF_PP0_`` for ``core_clk`` and
``u_ahb_slave/ahb_hrdata[13]$_SDFFE_PP0P_`` for ``fab_clk`` at the top. The
largest gap is 1.0 ps, against the tolerance of 5 ps.

Figures of the views
--------------------

``make handoff-facts`` and ``make handoff-facts-eco`` printed the same figures
for both revisions. These differ from run H01:

=============================  ====================================================
Figure                         Value
=============================  ====================================================
Partition abstract             140.292 x 120.960 um, signal pins on M3 (614) and M5 (455)
``sm0_*`` and ``sm4_*``        x = 3.033 to 125.676 um
``sm1_*`` and ``sm5_*``        x = 145.305 to 267.948 um
``sm2_*`` and ``sm6_*``        x = 287.721 to 410.364 um
``sm3_*`` and ``sm7_*``        x = 429.993 to 552.636 um
``ahb_*``                      y = 131.792 to 148.304 um
Clocks and resets              y = 131.580 to 138.064 um
=============================  ====================================================

The die, the partitions' places, the ``axi_*`` and ``scan_*`` spans, the
supply straps, the bumps, the keep-out and the chain lengths are those of run
H01. The ECO revision's top netlist and DEF and its partition abstract are
the base's byte for byte.

Not checked by this run: flat timing of the rebuilt layouts, their sign-off
verdicts, and whether the ECO partition stays within its 300 changed cells,
which the ECO's own sign-off judges.
