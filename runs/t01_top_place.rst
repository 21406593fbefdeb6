T01: first placement and global route of the top
================================================

The top was synthesized with the partition as a black box timed by a view of
the placed partition, then floorplanned, placed and globally routed at 1.0
GHz with ideal clocks. The eight partitions stand in two rows around a 25 um
spine, the north row R0 and the south row MX, and 6,824 lane-port buffers
stand in rows along the north and south die edges. The keep-out of 8 x 40 um
sits against the north row between columns 2 and 3.

The first global route overflowed in the spine (6% of the die, up to 461% in
one tile). Synthesis had optimised across module borders and moved the
pending-walk table's compare logic into the top module, which no placement
region held, and column 0's stages sat east of the west block. Module borders
were then kept whole in the top's synthesis and column 0's stages were placed
inside the west region, and the overflow went to 0.

Repair buffers without a region were first legalised into the port strips,
120 um away, which gave -1,170 ps at placement. The placement script now puts
every loose cell into the region it stands in. Repair at placement with a
50 ps margin then took global-route WNS from -74.5 ps to +18.4 ps.

==============================  ============================
Figure                          T01 (``31af342``)
==============================  ============================
Synthesized top cells           14,427, 4,224 registers
Placed instances                25,527
Die                             569.21 x 271.89 um, 2.09:1
Placement regions               58.0% floorplan, 62.0% placed
Spine and channels              16.6% floorplan, 17.8% placed
Placed WNS, TNS                 +17.6 ps, 0
Global-route WNS, TNS           +18.4 ps, 0
Hold (ideal clocks)             +13.0 ps
Global-route overflow           0
==============================  ============================

The die is 9 um wider and 7 um taller than planned, because the partition's
abstract is 140.29 x 120.96 um with its halo. The regions' utilization rose
from 58% to 62% through repair buffers. The whole spine holds its cells at
about 18%, since its height is set by routing (the specification, section
Spine).

The deepest path runs from the walk grant through the pending-walk table's
compare to the walker's queue count. It misses by 216 ps in synthesis and
meets only after placement repair, with 18 ps to spare.

Not checked: IR drop, DRC of the M6 to M7 and M8 to M9 via pitches, scan
stitching, the clock tree, detailed routing and the shift mode.

The placed layout and the congestion map are in ``pictures/``.
