R12: first detailed route of the partition
==========================================

The first detailed route stopped before it began:

::

   [ERROR DRT-0073] No access point for g_data\[0\].u_data/u_ram/rd_out[0] (fakeram_256x64).
   933 pins have none (...). 933 pins of blocks lie on no track of their layer,
   or fixed metal shuts them in.

Every signal pin of the seven SRAMs is a 24 nm square on M4 at the macro's
edge. The macros stand on the core's inner edge at y = 1.08 um, which puts the
pin centres at 0.012 + 0.048 n + 0.024 um, half a track off the kit's M4 grid.
The router reaches a block pin only on a track.

The floorplan now lays the M4 tracks through the SRAM pins, from y = 0.036 um
at the kit's 48 nm pitch, and stops if the macros' pins would need more than
one grid. The tracks are made through the database, so that later steps, which
move tracks that a script made into step with the rows, leave them in place.
No standard cell has a pin on M4, and the partition's own pins are on M3 and
M5, so nothing else moves.

======================================  ==========  ==========
Figure                                  Before      After
======================================  ==========  ==========
SRAM pins without access                933         0
Detailed route                          not run     8 s
Router violations after the route       \-          0
Global route overflow                   0           0
======================================  ==========  ==========

The macros stay on the core edge, so the floorplan check is unchanged. The
abstract of the routed partition equals the placed one, which the top level
reads, because both block every layer up to M6.
