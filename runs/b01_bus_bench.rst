B01 and B02: the bus ports' bench checks, and the walk rate at slower L2
========================================================================

Two bench runs on this machine, both with the sign-off command's ``design``
and ``bench`` items on the top (``signoff run signoff/anqing_stt.toml --only
design,bench``), each in a scratch copy of the tree outside the repository.
Neither is a layout run.

B01: the new bus checks against the RTL before the mend
--------------------------------------------------------

Commit ``527cdb1`` changed the AXI4 master (ARCACHE ``0b1111`` in place of
``0b0000``) and the AHB-Lite slave (HREADYOUT held high while the synchronized
fab reset is asserted), and three checks in the bench: L2 checks the fixed AR
fields in every cycle that ARVALID is high; the AHB master checks HREADYOUT at
every ``fab_clk`` edge with ``ahb_hresetn`` low, the first included; and the
``reset_fab`` run ends with a fab reset swept across each wait state of a
``HIT_COUNT`` read and of a ``DESC_CFG[6]`` write, 0.8 ns and 2.0 ns before
each edge.

The bench of ``527cdb1`` was run on the RTL of ``f251a0c`` (before the mend)
and on three mixes:

========================  ============  ==========================================================
RTL                       Runs passed   First failure of each failing run
========================  ============  ==========================================================
neither mend              0 of 12       ``HREADYOUT is 0 at a fab_clk edge with ahb_hresetn low``,
                                        cycle 1 (the first edge of the power-up reset)
AHB-Lite mend only        0 of 12       ``ARVALID with ... ARCACHE 0000``, at the first read of
                                        each run (cycles 3117 to 5567)
AXI4 mend only, check A   11 of 12      ``reset_fab``: HREADYOUT 0 at cycle 3636, the first edge
                                        of its fab reset during a descriptor write
AXI4 mend only, check B   0 of 1        ``reset_fab``: HREADYOUT 0 at cycle 14154, the first edge
                                        of the sweep's first reset
both mends                12 of 12      \-
========================  ============  ==========================================================

Check A is the AHB master's check changed to skip edges before the first
reset had been seen, so that the power-up edge did not hide the later ones.
Check B, run only on ``reset_fab`` and after the release runs, judged only
the edges after cycle 14150, where the sweep of ``reset_fab`` (seed 4)
begins, so that the earlier fab resets did not hide it: the sweep's first
reset, 0.8 ns before the first edge after the read's address phase, failed.
With both mends, ``reset_fab`` (seed 4) reported a ``HIT_COUNT`` read with 5
wait states, caught in a wait state by 14 of the 14 resets of its sweep, and a
``DESC_CFG[6]`` write with 19 wait states, caught by 37 of 42. The partition's
bench (``stt_part``) and both ECO configurations' benches passed on
``527cdb1`` as well.

B02: walk rate with L2 at 8 to 12 cycles
----------------------------------------

The ``workload`` run (seed 2) measures new walks per cycle at the AXI port over
1,000 cycles, with every partition missing on distinct lines under cached
directory entries, ``axi_arready`` always high and L2 answering in 8 cycles.
In a scratch copy of ``527cdb1``, a four-line change to the bench let a
plusarg set the latency of that window (``latency_min`` from
``+walk_latency``, and ``latency_max`` equal to it), and the run was made at
five latencies:

===========  ===================  ============
L2 latency   New walks in 1,000   Walk rate
===========  ===================  ============
8            1,000                100%
9            1,000                100%
10           1,000                100%
11           941                  94.1%
12           888                  88.8%
===========  ===================  ============

An entry of a one-level walk serves one walk every L2 latency plus 6 cycles, so
sixteen entries give 16 of 17 cycles at 11 and 16 of 18 at 12. The
specification (section Pending-walk table and walker) and the plan's review
(row 4) carry these figures. The scratch change is not in the repository.
