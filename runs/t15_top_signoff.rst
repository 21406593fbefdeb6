T15: sign-off of the routed top
===============================

Run T14's DRC marker came from two M1 jogs of the router over a cell's V0.
Commit ``3c28697`` routes the top's signals from M2, as the partition's are,
and the top was built again from synthesis to GDS with ``make
anqing_stt-final``. The global route inside the routing stage left 2
overflows, which detailed routing cleared with no violation, and the hold
closure stage found nothing to mend: the layout timed as sign-off reads it
had +11.6 ps of hold at FF after detailed routing. The top was then signed
off in full with ``--record`` at commit ``8e252d1``, whose bench is that of
``3c28697``.

The verdict is SIGNOFF FAIL, with 28 checks passing and one item failing.
The DRC that stopped T14 passes, and the constraint audit, which had timed
out in T13, finished 117 minutes into the run and passed exceptions, clocks
and constrained. The sdc check failed on one item: in func the scan outputs had
an output delay of 0 ps against the mean clock arrival, and the check wants a
maximum above 0 for a port timed against it. A maximum of 50 ps fits within
the 171 ps by which the worst output path at SS still meets its budget, but a
trial build with it placed the top differently (25,739 cells after stitching
against 25,721), so it waits for the next whole run.

::

   PASS  slack        42 of 42 items passed, 310 s
   PASS  drc          3 of 3 items passed, 2678 s
   PASS  exceptions   3 of 3 items passed, 7026 s
   PASS  clocks       16 of 16 items passed, 7026 s
   PASS  constrained  19 of 19 items passed, 7028 s
   FAIL  sdc          22 of 23 items passed, 7041 s
           fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
   SIGNOFF FAIL anqing_stt (not signed off): 28 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, faults, record

==============================================  ============  ============
Figure                                          T14           T15
==============================================  ============  ============
Setup slack, func, SS                           +10.0 ps      +12.7 ps
Hold slack, worst mode and corner               +9.9 ps       +11.2 ps
Static drop VDD, VSS                            1.79%, 1.63%  1.79%, 1.63%
DRC markers judged (320 of 1,596 windows)       1             0
Signal wires and patches on M1                  some          none
Cells of the routed top (fill aside)            31,897        31,481
Power on the workload                           347 mW        347 mW
==============================================  ============  ============

==============================================  ============  ============
Figure                                          Limit         Measured
==============================================  ============  ============
Setup slack, func, SS / TT / FF                 0             +12.7 / +140.0 / +202.8 ps
Hold slack, func, SS / TT / FF                  0             +32.5 / +20.8 / +11.2 ps
Setup slack, shift, SS                          0             +972.0 ps
Clock latency, SS (mean at the registers)       \-            604 ps core_clk, 682 ps fab_clk
Clock skew / port-register skew                 \-            85.7 / 12.6 ps
Clock slew at the registers                     60 ps         29.2 ps
Static IR drop, VDD                             2.25%         1.79% (12.5 mV)
Power on the workload (partitions 341.0 mW)     \-            347.4 mW
Router violations, DRC markers judged           0             0, 0
Die, core                                       \-            569.21 x 273.51, 568.67 x 271.35 um
Placed cells, cell area (partitions aside)      \-            30,064, 3,666 um2
==============================================  ============  ============

A clean clone of commit ``8e252d1``, built with an empty HOME by ``make
stt_part-final stt_part-views anqing_stt-final``, gave netlists, DEF files,
the partition's abstract and timing views and the scan chain files equal byte
for byte to the signed-off build, and GDS files equal to it in every shape
(only their time stamps differ). A second clean clone at ``2b07d35``, after
the layout tool's own commands had moved into hooks, gave the same files
again.

The mutation check leaves three mutants of the top alive, as in T14. Survivor
24 keeps the register bridge's ``busy`` flag set after an operation, and
survivor 94 (control) loads partition 4's group output registers while the
replay queue is empty: neither changes a port or register, since ``busy`` is
only read together with ``op_done``, which can only rise while ``busy`` is
set, and the extra loads happen only while ``grp_valid`` is low. Survivor 1
lets the west end enter reset one cycle later, which can turn the ERROR
response of a STATUS read cut by a core reset into OKAY. Both answers are
allowed for a read that meets the reset, so no check from the stated
behaviour catches it. Commit ``c694518`` made ``test=reset_core`` hold each
column to its stated stop time, c + 2 cycles after the reset asserts, which
the bench had allowed 8 cycles for.

Not checked by this run: the DRC deck on 1,276 of the 1,596 windows, the
partitions' insides (taken as their LEF pins and checked in their own
sign-off), the SRAMs' insides, and glitch power.
