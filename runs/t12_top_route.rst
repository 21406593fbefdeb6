T12: first detailed route of the top
====================================

The first routed top had 419 markers from the router's checker, every one of
them between a lane pin and a supply shape on M3 or M5 at the north or south
die edge:

::

   violation type: Corner Spacing
           srcs: net:sm4_req_x[91] net:VDD
           bbox = (14.4360, 0.5000) - (14.4480, 0.5130) on Layer M5
   Viol/Layer          M3     M5
   Corner Spacing       0     28
   eolKeepOut          24     33
   EOL                  0    161
   Metal Spacing        0    173

The lane pins reach 0.5 um into the die on M3 and M5. The core began one row
inside the die, so the first two rails lay at y = 0.27 and 0.54 um, and the
via stacks that join the rails to the M7 straps land on M3 and M5 right beside
the pins' ends. The detailed route itself closed with no violation, since
those shapes are fixed.

The core now begins 1.08 um from the north and south die edges, 0.58 um
beyond the pins, and keeps one row at the west and east ends as before. The
die grows from 271.89 to 273.51 um in height.

The route then left one marker, a corner spacing of 17 nm on M1 inside one net
of the pending-walk table. A second detailed route did not remove it.

Hold into the AXI4 master was the other miss. The first routed top held setup
(-2.1 ps) but missed hold by 40.7 ps at the slow corner on 47 endpoints, all
inputs from axi_arready, axi_rvalid and the AHB-Lite ports. The repair did not
pad them because the cells that it would have moved lacked setup slack. The
clock tree stage now runs a second hold repair that may take setup slack, and
then repairs setup again. That closes hold and leaves setup misses on the same
inputs (T13).

=======================================  ===============  ================
Figure (slow corner)                     First route      Flow as committed
=======================================  ===============  ================
Router markers                           419              1
Global route overflow                    0                1
Setup WNS, TNS                           -2.1, -2.1 ps    -101.0, -2,029 ps
Hold WNS, TNS                            -40.7, -1,214    +12.4, 0
Hold WNS at the fast corner              -28.8            +1.9
Die height                               271.89 um        273.51 um
=======================================  ===============  ================

All figures rest on the routed views of the partition (estimates) and on the
layout tool's own extraction. The global route overflow of one track on one
M3 edge is left to the detailed route, which clears it.
