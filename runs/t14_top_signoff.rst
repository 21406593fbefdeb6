T14: the top's hold, drop and scan inputs closed
================================================

Run T13 left the routed top with hold misses at its input ports, a static
drop of 2.36% on VDD against its 2.25% share, one DRC marker and gate-level
runs that stopped on the partition's assertions. Four changes were made, and
the top was built again from synthesis to GDS with ``make anqing_stt-final``
at commit ``6aabc86`` and signed off in full from ``595f3f7``.

- The partition's assertions wait for its own reset (``a4ee70e``, run R15).
- The M7 straps stand at a 5.4 um pitch instead of 10.8 um (``a2dc90c``).
  Sign-off feeds each partition's 42.6 mW into its M6 pin straps at one
  point, and about 10 mV of T13's 16.5 mV lay in those thin straps between
  the M7 straps.
- ``scan_in[0]`` and ``scan_in[8]``, whose chains begin with the fab_clk
  flops, are timed against fab_clk in both modes (``5b19dd0``). Against
  core_clk, about 100 ps earlier at SS, they needed hold delay in shift that
  used up their setup under the crossing's bound in func.
- The flow's routed stages time every scene from written and re-read
  parasitics, each mode's scenes stand before its constraints, and a new
  stage (``9_eco``) mends hold after detailed routing with the flow's aim off
  (``6aabc86``). Before, the shift scenes had no parasitics at all, and the
  aim, which counts crosstalk, read the input hold paths tens of picoseconds
  worse than sign-off does, so the repair found no room for them.

==============================================  ============  ============
Figure                                          T13           T14
==============================================  ============  ============
Setup slack, func, SS                           +47.8 ps      +10.0 ps
Hold slack, worst mode and corner               -27.6 ps      +9.9 ps
Static drop VDD, VSS                            2.36%, pass   1.79%, 1.63%
DRC markers judged (320 of 1,596 windows)       1             1
Gate-level runs                                 0 of 24       24 of 24
Cells of the routed top (fill and taps aside)   30,432        31,897
==============================================  ============  ============

::

   PASS  slack        42 of 42 items passed, 424 s
   PASS  gatesim      24 of 24 items passed, 451 s
   PASS  ir           2 of 2 items passed, 1131 s
   FAIL  drc          3 of 4 items passed, 2702 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (16.64, 142.15) in anqing_stt; stock blocks have none

The worst setup path at SS starts at ``axi_arready`` (+10.0 ps), followed
by the partitions' ``grp_ready`` inputs (+15.5 ps). The first equals the
10 ps setup margin that the ECO stage keeps while it pads hold, and that
stage inserted 244 hold cells in one round of routing. Every other check that ran passed: structure,
crossings, equivalence with the synthesized netlist and the RTL, power,
routing, LVS, electrical, parasitics, corners and mutants.

The DRC marker lies in an ``OR2x2`` of the register block, where two M1 jogs
of the router meet over the cell's V0 and widen the M1 there. T13's marker
was of the same rule. The top was then routed with signals from M2, as the
partition is (run T15). The run was stopped after its DRC, so the constraint
audit (sdc, exceptions, clocks, constrained), levels, goals and the record
have no result from it. Flat timing and the IR split need a whole run and
were not run on this layout.
