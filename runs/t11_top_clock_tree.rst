T11: first clock tree of the top
================================

The top's scan chains were stitched and its clock tree built against the
first routed views of the partition. The tree builder was asked for 30 ps of
skew and balanced each partition's clock pin with the insertion delay of its
view, about 315 ps at the slow corner.

The tree came out far too large, and the timing after it could not be
repaired:

::

   [INFO CTS-0018]     Created 3563 clock buffers.
   [INFO CTS-0901]  Latency 421.4 - 878.7 ps, skew 457.3 ps, largest slew at a register 220.5 ps, wire 318076 um
   [INFO RSZ-0094] Found 3346 endpoints with setup violations.
   [INFO RSZ-0046] Found 3864 endpoints with hold violations.

The placement regions that hold the west-end logic and each column's stages
fill the spine from edge to edge, and they are exclusive. Clock buffers and
repair buffers join no region, so the legalizer moved them out of the spine
into the port strips and the channels, up to 120 um from their loads. One
repair buffer on a partition's walk request output stood in the south strip at
y = 0.27 um, which left the partition pin driving 36 fF and took 1,981 ps.

The stitch stage now removes the regions and their groups. Every cell already
has its place by then, and the later cells are legalized next to the logic
they serve. The same tree was then built with 415 buffers.

The fab_clk tree has only 105 registers and came out at 91 ps, against about
680 ps for core_clk. In mode shift both clocks come from the tester in phase
and are timed as one group, so every path between them would have needed hold
padding for the whole difference. A chain of buffers at the root of fab_clk
now delays it until the gaps at the slow and the fast corner are equal and
opposite, which took 25 buffers.

==================================  ================  ================
Figure (before repair)              Regions kept      Regions removed
==================================  ================  ================
core_clk buffers                    3,563             415
Clock wire                          318,076 um        10,340 um
Register latency, slow              782 to 923 ps     660 to 687 ps
Partition clock pins, slow          443 to 457 ps     329 to 346 ps
fab_clk latency, slow               556 to 596 ps     91 to 96 ps
Setup WNS, slow                     -2,070 ps         -124 ps
Hold WNS, fast                      -364 ps           -62 ps
Clock tree and repair time          30 min            8 min
==================================  ================  ================

All figures rest on the first routed views of the partition (estimates), and
the setup and hold are from placement wires. The fab_clk figure after the
change is before its delay chain was added.

Each port path loses about a tenth of the tree's latency to the 5% clock
derates, since the reference register of at_mean_arrival shares no credited
clock path with the capturing register. At 640 ps of latency this costs
about 60 ps of setup and 60 ps of hold window on every input. The latency is
set by the partition's own insertion delay and by the 500 um from the clock
port to the clock pins of partitions 3 and 7.
