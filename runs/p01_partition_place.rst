P01 to P06: first placements of the partition
=============================================

The partition was placed and globally routed at 1.0 GHz from its first RTL,
with scan flops, clock gates, 5% derates and the specification's uncertainty
in, and ideal clocks. The seven macros stand in a row on the spine edge in
facing pairs, the lane pins are on the outer edge and the grouper sits in a
fence in the middle of the lane datapath. The core is 138.13 x 118.80 um, set
by the macro row's width and 52% utilization.

==========================================  ==========  =========  ==========  ========  ===========
Run and change                              Place WNS   Loop       GR WNS      Overflow  Utilization
==========================================  ==========  =========  ==========  ========  ===========
P01 first RTL, lane pin spacing 4 tracks    +94.4       +222.6     +69.2       0         53.2%
P02 lane pins spread over the whole edge    +65.5       +213.8     +56.6       0         53.4%
P03 depth 19, SRAM views derated 10%        +85.7       +230.9     +51.5       0         53.6%
P04 grouper borders kept, loop in fence     +70.1       +213.9     +42.4       0         53.6%
P05 layout tool aimed at sign-off           +66.6       +167.1     +10.0       0         53.8%
P06 clean checkout in CI, placement only    +56.5       +158.2     \-          \-        53.6%
==========================================  ==========  =========  ==========  ========  ===========

TNS was 0 in every run. P01 and P02 ran on the flow as first committed
(``185df9d``). P03 added the SRAMs' 10% derate, which sign-off asks for on a
view that has only a typical corner. P04 kept the grouper's module borders in
synthesis, so that the whole grouping loop lands inside its fence. P05 set the
layout tool's sign-off aim, which makes its reported slack about 20 to 40 ps
more pessimistic and is kept because it foretells sign-off. P06 is the CI
flow on a clean checkout at ``c760cd7``, after the replay queue's head select
was rewritten.

The longest path at P05 after global route runs from the P1 key registers to
the P2 comparators (+10 ps). Each key bit fans out to 15 comparators spread
over the 138 um datapath. The grouping loop runs from ``remaining`` through
the held matrix back to ``remaining``, 11 cells deep, with +165 ps at global
route, above the 150 ps that the ECO needs after routing. Both have yet to
meet a clock tree and detailed routing.

Global route had no overflow. The fullest spot was 120% of capacity in one
global-route tile at the mouth of the tag macros' pin channel.

::

   Layer   Resource   Demand   Usage
   M2      410719     40786     9.93%
   M3      572025    101005    17.66%
   M4      429317     75954    17.69%
   M5      564538     66685    11.81%
   M6      392094     65018    16.58%
   overflow 0

Not checked in these runs: clock tree, hold, detailed routing, DRC and the
chains, which are stitched in a later stage.
