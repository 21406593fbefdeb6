E02: the ECO on the rebuilt base, and its sign-off
==================================================

The ECO stage ran again on the partition of run R16 (``make stt_part-eco-final
stt_part-eco-views anqing_stt-eco-final``, four threads), after one fix
(commit ``d91de67``): the new gates' output nets now end in ``_out``, because
a netlist reader refuses a cell and a net of one name in one module, which had
stopped every check that reads the ECO netlist in the first sign-off attempt.
The stage found its cells and nets by query in the resynthesized base, whose
nets all have new names, and added the same 163 cells as in run E01.

::

   flow: base fence grouper_fence area 563.1 um2, cells 323.8 um2, free 239.2 um2 (42.5%)
   flow: 120 pair matches replaced at 465 loads
   flow: eco fence grouper_fence area 563.1 um2, cells 342.8 um2, free 220.3 um2 (39.1%)
   flow: 0 cells of the base moved, 348 nets with other pins, 387 nets routed anew
   flow: 0 routing violations
   flow: ECO summary: 163 cells added (0 for hold), 0 moved, 387 nets routed anew, loop 200.4 ps (316.6 plain) against 150, 171 s

The partition's ECO configuration was then signed off in full on the working
build (``signoff run signoff/stt_part-eco.toml -j 4``, 60 minutes beside other
runs). Every check passed but the record, which had no row for the ECO
configuration yet:

::

   PASS  frozen       3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        4 of 4 items passed
   ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for stt_part-eco: run once with --record, and commit it
   SIGNOFF FAIL stt_part-eco (not signed off): 29 passed; failed: record

=====================================  ==========  ==========
Figure                                 Base (R16)  ECO (E02)
=====================================  ==========  ==========
Setup at SS, signed off                +93.5 ps    +92.8 ps
Hold at FF, signed off                 +12.4 ps    +12.4 ps
Grouping loop at SS (flow, plain)      +322.5 ps   +316.6 ps
Grouping loop at SS (flow, with aim)   +220.5 ps   +200.4 ps
Cells added plus cells moved           \-          163
Static drop, VDD                       0.417%      0.417%
Free area of the grouper's fence       239.2 um2   220.3 um2
=====================================  ==========  ==========

The frozen check found no change of pins, outline or clock tree, and the
``rtl`` check proved the ECO netlist equal to the patched RTL (5,787 of 5,788
registers by proof, one by 20,000 random cycles, as in the base). The loop
gains no cell, but its slack fell by 6 ps in plain timing and 20 ps with the
aim, because new wires in the fence now run beside it. The reset and scan
shift simulations of the ECO netlists passed (``make eco-checks``).

The ECO top's sign-off on this build was stopped after its frozen check
failed with "frozen.start is the final layout itself": the ECO top's layout
is the base top's, and the configuration named the base top's final DEF as
the start. The start is now the base top's routed layout before fill, and a
run of the frozen check alone passed with it (3 of 3 items). Until it was
stopped, that run had passed 22 checks, among them slack (42 of 42 items,
with the ECO partition's views), gatesim, mutants, drc and ir.
