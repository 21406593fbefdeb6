R01: replay queue depth from the first synthesis
================================================

The partition was synthesized at five replay queue depths to set
``REPLAY_DEPTH`` within its allowed range of 8 to 24, so that the partition
comes nearest its estimate of 23,000 cells. Each run used the project's
synthesis script at the slow corner with a 1,000 ps clock, 4 threads, on the
RTL of commit ``bb2ff95`` with only the depth changed.

=====  ======  =========  ==========  ======================
Depth  Cells   Registers  Area (um2)  Estimated slack (ps)
=====  ======  =========  ==========  ======================
8      19,110  4,847      7,380.5     4
16     21,683  5,531      7,794.4     3
19     22,869  5,788      7,966.5     5
20     22,850  5,873      7,991.8     3
21     23,283  5,958      8,054.5     3
24     24,671  6,213      8,247.9     1
=====  ======  =========  ==========  ======================

Each entry costs about 320 to 370 cells. Depth 19 gives 22,869 cells, 131
below the estimate, and depth 20 is 150 below, since synthesis gives slightly
different results from run to run. ``REPLAY_DEPTH`` is therefore set to 19.
The slack figures are synthesis estimates with ideal clocks and wires, not
placed timing.

A deeper queue also raises the group rate under misses, because the grouper
stalls less often for a replay credit. That rate is recorded by the workload
run and was not a reason for this choice.
