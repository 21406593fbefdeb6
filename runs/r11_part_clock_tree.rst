R11: first clock tree and hold repair of the partition
======================================================

The stitched partition got its first clock tree and was repaired at the slow
and fast corners with a hold margin of 15 ps. The SRAM clock pins were taken
off the clock before the tree and then connected straight to the nearest
register leaf net. Hold repair then found 5,089
failing endpoints and stopped at its buffer cap after 5,704 buffers.

Two causes were found in the hold report of the fast corner:

- Each SRAM clock pin loads its leaf with 25 fF, several times a leaf's
  register load. The registers on those leaves were clocked up to 57 ps after
  the mean, which made their input paths fail hold by up to 56 ps (for example
  ``walk_done_key[22]`` into ``u_done_port/done_line[22]``).
- Every lane and spine input has a minimum input delay of 0 ns against the mean
  clock arrival. With the 5% derates on a 280 ps tree, an input register needs
  30 to 45 ps more than its input buffer gives, so about 1,700 lane and spine
  register inputs need hold cells whatever the tree does.

::

   Found 5089 endpoints with hold violations.
   Inserted 5704 hold buffers.
   Max buffer count reached: hold repair stopped after inserting 5704 buffers

The fix hangs each SRAM clock pin on its own buffer, of the leaf driver's size,
fed from the net that feeds the leaf driver, so that no leaf carries an SRAM.
The hold margin went down to 5 ps, since the layout tool's sign-off aim
already covers crosstalk and pays a margin twice. The HB delay cells, kept out
of synthesis with the other small sizes, are allowed for hold repair, and the
buffer cap was raised to 50%.

==============================================  ===============  ===============
Figure (layout tool, after the tree)            SRAMs on leaves  Final flow
==============================================  ===============  ===============
Hold margin                                     15 ps            5 ps
Failing hold endpoints before repair            5,089            2,880
Hold cells, stage total                         5,704 (capped)   4,191
Setup WNS at SS after repair                    +0.2 ps          +30.4 ps
Hold WNS at FF after repair                     not reached      +5.3 ps
Grouping loop at SS                             +176 ps          +197.8 ps
Utilization                                     57.0%            55.9%
==============================================  ===============  ===============

The final flow's row is the clock tree stage of commit ``9e2f642``. Routing
added 942 hold cells, for 6,122 HB cells in the routed partition. The SRAM
clock pins still arrive 40 to 50 ps after the registers at the slow corner,
because the buffer stands at the pin, 20 to 40 um from the net that feeds it.
That costs hold cells at the SRAM inputs, and it was left as it is because
every SRAM path meets setup and hold at sign-off.
