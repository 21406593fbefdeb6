Anqing-STT integration notes
============================

Anqing-STT is one sparse-tile translator of the compute GPU, and the chip holds
16 of them. Each block serves eight SMs and one L2 port, and is programmed over
AHB-Lite. You place it as one hard block, ``anqing_stt``, which contains eight
hardened partitions (``stt_part``) and the top's own logic. Its ports, register
map and the behaviour at them are given in the interface description. Its
design, floorplan and budgets are given in the specification.

Release 1.0 is commit ``e22ea82``. From a clean checkout of it, one ``make
signoff`` (run S04) built both revisions at both levels to GDS and gave
SIGNOFF PASS at all four configurations, with every project script passing
and flat timing of the whole block met in every mode and corner in both
revisions. Its layouts equal those of runs S01 and S02, whose figures it
repeats. The hand-off views of both revisions were built from it, read back
clean and compared with sign-off's constraints (run S04). Each figure names
the run record that gave it, and figures that rest on the partition's
abstract or on the SRAM estimates are marked as estimates.

Hand-off
--------

The hand-off holds two revisions, base and ECO, with the same views for each.
``make handoff`` builds the base revision's views into ``build/handoff/base/``
from the routed layouts in ``build/stt_part/`` and ``build/anqing_stt/``.
``make handoff-eco`` builds the ECO revision's into ``build/handoff/eco/`` from
``build/stt_part-eco/`` and ``build/anqing_stt-eco/``. Neither target starts a
layout stage: each takes the layout's final files as they are, and stops if one
is missing. The partition's routed abstract comes from ``make stt_part-views``
(``stt_part-eco-views`` for the ECO revision), which ``make signoff`` runs
from commit ``f77ab87`` on. ``MANIFEST.txt`` in each folder holds the checksum of every view.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - View
     - Files
     - Source
   * - Routed databases
     - ``stt_part.odb``, ``anqing_stt.odb``
     - the layout's ``final.odb``
   * - Routed layouts as DEF
     - ``stt_part.def``, ``anqing_stt.def``
     - the layout's ``final.def``
   * - GDS, the top's with the eight partitions merged
     - ``stt_part.gds``, ``anqing_stt.gds``
     - the layout's ``final.gds``
   * - Netlists
     - ``stt_part.v``, ``anqing_stt.v``
     - the layout's ``final.v``
   * - Partition abstract
     - ``stt_part.lef``
     - the routed partition
   * - Partition timing models
     - ``stt_part_slow.lib``, ``stt_part_typical.lib``, ``stt_part_fast.lib``
     - the routed partition, one corner a session
   * - Parasitics of each level and corner
     - ``stt_part_CORNER.spef``, ``anqing_stt_CORNER.spef``
     - extracted from the routed DEF
   * - Constraints of each level and mode
     - ``stt_part_func.sdc``, ``stt_part_shift.sdc``, ``anqing_stt_func.sdc``,
       ``anqing_stt_shift.sdc``
     - written after the clock tree from ``sdc/``
   * - Scan chain order
     - ``anqing_stt_scan_chains.txt``, ``stt_part_scan_chains.txt``
     - the top's segments joined with the partition's chains

The parasitics are extracted from each level's routed DEF with the kit's
rules and the platform's via resistances, as sign-off extracts them. For both
revisions they equal the sign-off runs' parasitics line for line, apart from
the name divider (run H02). ASAP7's rules describe one corner, so the
slow, typical and fast files are alike.

The constraints in ``sdc/`` take the mean clock arrival from the sign-off
command's SDC helper, which you do not have. The hand-off's SDC files read
without it. They were written after the clock tree with all three corners
loaded, so every port delay counts from one named reference register whose
clock arrives nearest the mean at each corner. Sign-off picks such a register
at each corner on its own. For both revisions, the hand-off constraints have
the same clocks, case analysis, exceptions, drivers, loads, derates and port
delays as the sign-off runs in both modes at all three corners, and each
reference register's early and late arrival lies within 1.0 ps of sign-off's
(run H02). Each file names the SDC in ``sdc/`` that gives the reason for every
exception.

The hand-off holds no abstract or timing model of the top. You place the block
from its DEF or GDS and time it from both netlists and both levels' parasitics,
or from the top's netlist with the partition's timing models. Only the layout
tool reads the ``.odb`` files, so give other tools the DEF. The SRAMs are
empty cells in both GDS files, and their layout must be merged at chip
assembly.

Two checks cover a revision's views. ``make handoff-readback`` reads every
view back in fresh sessions, one for each corner: both netlists together with
both levels' parasitics and the top's constraints, the partition alone with its
own, and the top's netlist with the partition's abstract and timing model. It
stops on any warning or error while reading a view, on a loaded net without
parasitics, on a module that both netlists define, on a pin that the
partition's netlist, abstract and timing models do not share, and on a top GDS
that does not hold eight partitions of the abstract's size.
``make handoff-constraints`` compares the constraints with sign-off's as
described above, and ``make handoff-check`` runs both. The ``-eco`` forms of
each target check the ECO revision. ``make handoff-check-fault`` shows that a
constraint on a missing port and an exception that sign-off lacks each stop
their check, and ``make handoff-facts`` prints the figures of the views that
the sections below give.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Revision
     - Views
     - Read-back
     - Constraints against sign-off
   * - base
     - built (runs S01, S02, S04)
     - passes
     - match, largest reference gap 0.8 ps
   * - ECO
     - built (runs S01, S02, S04)
     - passes
     - match, largest reference gap 1.0 ps

The first hand-off of the base revision (run H01) stopped because both
netlists then defined a module ``stt_clock_gate`` with different ports, so that
the partition's took the place of the top's. Synthesis now names each level's
modules after the level, and both netlists load together. If you hold netlists
of the earlier build, load them with the partition's modules renamed.

The layout stages of the partition are ``stt_part-floorplan``, ``-scan``,
``-grid``, ``-place``, ``-route``, ``-stitch``, ``-cts``, ``-droute`` and
``-final``, each building on the one before, and ``stt_part-views`` writes its
abstract and timing models. The top has the same names, and an
``anqing_stt-eco`` stage, which closes hold on the routed layout, before
``anqing_stt-final``. The ECO revision is built by ``make stt_part-eco-final
stt_part-eco-views anqing_stt-eco-final`` on the base's layouts. ``make
stt_part-signoff`` and ``make anqing_stt-signoff`` run the sign-off command on
each level's GDS, the ``-eco-signoff`` forms on the ECO revision's, and ``make
checks`` runs the project's own sign-off scripts.

The corners are SS at 0.63 V and 100 C (slow), FF (fast) and TT (typical).

Instantiating the block
-----------------------

Instantiate ``anqing_stt`` with no parameter override. The outline was planned
as 560 x 265 um and is 569.214 x 273.510 um as built from the partition's
abstract, with its origin at the south-west corner. The positions below are
those of both revisions' hand-off, which are the same (run H02).

.. list-table::
   :header-rows: 1
   :widths: 34 14 30 22

   * - Pins
     - Edge
     - Span (um)
     - Layers
   * - ``sm0_*``, ``sm4_*``
     - north, south
     - x = 3.033 to 125.676
     - M3 and M5
   * - ``sm1_*``, ``sm5_*``
     - north, south
     - x = 145.305 to 267.948
     - M3 and M5
   * - ``sm2_*``, ``sm6_*``
     - north, south
     - x = 287.721 to 410.364
     - M3 and M5
   * - ``sm3_*``, ``sm7_*``
     - north, south
     - x = 429.993 to 552.636
     - M3 and M5
   * - ``axi_*``
     - west
     - y = 125.148 to 146.268
     - M4 and M6
   * - ``ahb_*``
     - west
     - y = 131.792 to 148.304
     - M4 and M6
   * - ``core_clk``, ``fab_clk``, ``core_rst_n``, ``fab_rst_n``
     - west
     - y = 131.580 to 138.064
     - M4 and M6
   * - ``scan_*``
     - west
     - y = 124.752 to 148.764
     - M4 and M6
   * - ``VDD``, ``VSS``
     - whole outline
     - M9 straps, see Power
     - M9

Each SM has 853 pins (798 inputs, 55 outputs). The partition's abstract is
140.292 x 120.960 um. Partitions 0 to 3 (north, orientation N) and 4 to 7
(south, FS) start at x = 1.008, 143.280, 285.696 and 427.968 um, column by
column, at y = 149.310 and 3.240 um. An SM's pins lie on the die edge straight
outside its partition's own lane pins, in the same order and on the same
layers. Each SM must abut the block at the span of its partition, because its
lane ports have a tight budget. AXI4 to L2 and AHB-Lite arrive at the west end,
within the spine (y = 124.20 to 149.31 um). If you mirror the block, the spans
move with it.

The block uses M1 to M7 for signals (from M2) and M8 and M9 for its power mesh
over the whole outline, so no chip route may cross it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Pin
     - Dir
     - What you connect
   * - ``core_clk``
     - in
     - The core clock, 1.0 GHz. In scan shift, 100 MHz from the same source
       and in phase with ``fab_clk``.
   * - ``fab_clk``
     - in
     - The AHB-Lite clock, up to 400 MHz, asynchronous to ``core_clk`` in
       functional operation.
   * - ``core_rst_n``
     - in
     - The core reset, asynchronous assertion. The same signal must be the
       ``ARESETn`` of L2's side of the AXI4 port, so that L2 drops its
       outstanding reads with the block.
   * - ``fab_rst_n``
     - in
     - The raw reset request of the bus domain, asynchronous assertion.
   * - ``ahb_hresetn``
     - out
     - ``HRESETn`` of the AHB-Lite master and of the bus segment that reaches
       this slave. It is the block's synchronized fab reset, so master and slave
       leave reset on the same ``fab_clk`` edge. Do not drive the bus's
       ``HRESETn`` from ``fab_rst_n``, or the master leaves reset two edges
       early and the first address phase is lost.

You may assert either reset alone at any time. The specification, section
Resets, gives what each does. The effects that you see at the chip are these:

* The core reset reaches the partitions one column after another, so the lane
  ports stop a few cycles apart, by the cycle that the interface description
  gives for each column.
* After a core reset, ``smN_req_ready`` stays low for the 256-cycle cache sweep
  before the first request is accepted.
* A core reset clears every descriptor to zero, which makes it invalid.
  Software must write the descriptors again before traffic, or each group
  returns frame zero, not resident.
* While the core domain is in reset, any register access except one to
  ``ID`` gets an ERROR response.
* After a fab reset, AHB accesses to registers other than ``ID`` wait in wait
  states until the register bridge has cleared, and the core domain runs on.

The raw resets are asynchronous and have no budget. Each is bounded to one
``core_clk`` period to its synchronizer, and the reset synchronizers' flops stay
off the scan chains.

Insertion delay
~~~~~~~~~~~~~~~

Each port budget counts from the clock arrival at one reference register of
the level, whose arrival lies nearest the mean of the level's own registers.
The hand-off constraints name it, and the figures below are its early and late
arrival behind the level's clock pin, the same in both revisions (run H02). A
partition's registers are clocked through the top's tree to the partition's
clock pin and then through the partition's own tree.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Clock and level
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``, top
     - 530.5 to 627.9
     - 394.9 to 467.6
     - 315.9 to 373.6
   * - ``fab_clk``, top
     - 614.0 to 707.2
     - 421.3 to 483.2
     - 309.4 to 353.2
   * - ``core_clk``, partition
     - 257.0 to 308.6
     - 184.4 to 220.0
     - 143.3 to 170.2

Your tree must bring ``core_clk`` to the block's pin earlier than to the SMs by
the top's figure, so that the SMs' registers and the block's port registers
are clocked together.

Port budgets
------------

Each budgeted port is driven from or captured in a flop next to its pin. A
budget counts from the mean clock arrival at the block's port registers. The
outside share is the time that your logic may take on the far side. The share
inside the block is the period less the outside share and the setup
uncertainty (30 ps on ``core_clk``, 75 ps on ``fab_clk``). The budgets assume a
``BUFx2_ASAP7_75t_R`` driver and a 4 fF load at each pin. The hand-off
constraints carry these values, as the comparison with sign-off in run H02
shows.

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 14 14 24

   * - Ports
     - Clock
     - Mode
     - Outside
     - Inside
     - Inside taken by
   * - ``smN_req_*``, ``smN_grp_*`` inputs
     - ``core_clk``
     - ``func``
     - 400 ps
     - 570 ps
     - the partition 480 ps, the top 90 ps
   * - ``smN_req_*``, ``smN_grp_*`` outputs
     - ``core_clk``
     - ``func``
     - 400 ps
     - 570 ps
     - the partition 550 ps, the top 20 ps
   * - ``axi_*``
     - ``core_clk``
     - ``func``
     - 550 ps
     - 420 ps
     - the top
   * - ``ahb_*``
     - ``fab_clk``
     - ``func``
     - 1.25 ns
     - 1.175 ns
     - the top
   * - ``scan_in*``, ``scan_out*``
     - both
     - ``func``
     - 100 ps in, 50 ps out
     - the rest
     - the chains' ends
   * - ``scan_*``, ``scan_en``
     - both
     - ``shift``
     - 4.0 ns
     - 5.93 to 5.97 ns
     - both levels

The SM abuts the block at the partition's lane pins, and the top's port buffer
and 2 um of strip wire lie between the block's pin and the partition's. The
partition's own constraints give its lane inputs 51% of the period inside and
its lane outputs 58%, each less the uncertainty, so the top keeps 90 ps of a
lane input's outside share and 20 ps of a lane output's. The split follows
flat timing of the earlier layouts, which gave the lane ports no share at the
top and found the buffer, strip and clock offset at 68 ps, with setup missing
by up to 5.8 ps on ``grp_ready`` (run F02). On the layouts of run S01, flat
timing meets every lane row: the worst inside delays at SS are 443.1 ps on
``req_valid`` and 469.8 ps on ``grp_ready`` of the inputs' 510 ps, and
378.8 ps and 383.5 ps of the outputs' 580 ps, and the worst path across a
partition's border has +69.6 ps (run F03).

Between the top and each partition, the spine ports (``walk_req_*``,
``walk_done_*``, ``ctl_*``, ``stat_*``, ``core_rst_n``, and ``scan_*`` in
``func``) give the partition 570 ps inside and keep 400 ps for the top's stage
register and wire. On the earlier layouts flat timing found every row of this
budget met (run F02), as it does on the layouts of run S01, with at least
89 ps of margin (run F03). In ``func`` the scan inputs and outputs carry only the
ends of the chains, so they have little outside share. The 50 ps on
``scan_out*`` answers sign-off's demand for an output delay above 0 ps, on
which the top's sign-off of the earlier layout failed (run T15).

Power
-----

The block's supplies are ``VDD`` and ``VSS``. Their pins are the block's M9
straps, 4 um wide over the whole height: 28 of ``VDD`` with centres from
x = 14.27 um and 29 of ``VSS`` from x = 4.27 um, each rail every 20 um (run
H02). Under them an M8 mesh and M7 straps reach the partitions' M6 grids.

Sign-off feeds the mesh at bumps on M9, which stand for the chip's bumps. You
must place ``VDD`` and ``VSS`` bumps at these positions, since the drop figures
below hold for them alone:

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Rail
     - Bumps
     - x (um)
     - y (um)
   * - ``VDD``
     - 98
     - 14.27 to 534.27, every 40
     - 20 to 260, every 40
   * - ``VSS``
     - 84
     - 24.27 to 544.27, every 40
     - 40 to 240, every 40

Each bump is taken as a 16 um pad with 15 feed points on its strap. The feed
points stand under ``[power.sources]`` in ``signoff/anqing_stt.toml``, which
``make anqing_stt-bumps`` writes from the mesh, and the hand-off keeps no copy
of them.

The block's static drop is held to 3% per rail from those bumps to any cell,
since the levels' drops add: 0.75% in the partitions and 2.25% at the top. Any
drop ahead of the bumps is the chip's. The figures below were measured on the
layouts of run S01.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Limit
     - Measured (estimate)
   * - ``stt_part``
     - 0.75%
     - 0.417%, 2.9 mV (run S01)
   * - ``anqing_stt``
     - 2.25%
     - 1.79% on ``VDD`` (12.5 mV), 1.63% on ``VSS`` (run S01)

On the testbench's workload the block draws 347.2 mW, with each of the eight
partitions counted at the 42.6 mW of its own run, of which 39.8 mW is in its
SRAMs (run S01). For 16 blocks that is 5.6 W. The SRAMs'
power rests on the estimates of 3.0 mW for each ``fakeram_256x64`` and 2.0 mW
for each ``fakeram7_128x64``, so the power and drop figures are estimates.

Process monitor keep-out
------------------------

The block leaves a keep-out for the cluster's process monitor in its spine,
8 x 40 um against the north row, centred on the channel between partitions 2
and 3. It was planned at x = 400 to 440 um and y = 137 to 145 um, and lies at
x = 406.978 to 446.978 um and y = 141.310 to 149.310 um in the routed layout,
as routing blockages on M1 to M6 and a placement blockage (run H02). It holds
no cells and no routing on M1 to M6. The block's M7 signals and its M8
and M9 mesh pass over it.

The monitor's connections are not planned yet. Tell the block's owner which
pins the monitor has and on which layers they must be reached, so that the top
can leave matching openings in M7 to M9 above the keep-out.

Scan
----

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``, all
reached at the west edge. Chain ``k`` runs through segment ``k`` of the top's
flops and then through chain ``k mod 2`` of partition ``k / 2`` (rounded down).
A chain holds 2,894 partition flops and a top segment of 263 or 264 flops, so
3,158 flops in the even chains and 3,157 in the odd ones, in both revisions
(run H02). ``anqing_stt_scan_chains.txt`` in the hand-off gives the order, and
``stt_part_scan_chains.txt`` the partition's own two chains. Every ``fab_clk``
flop stands at the west end and is stitched into chain 0 or 8, so
``scan_in[0]`` and ``scan_in[8]`` are timed against ``fab_clk`` and the other
scan inputs against ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Operation
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - 1.0 GHz and 400 MHz
   * - Shift
     - 1
     - 1
     - both 100 MHz, in phase, from one source
   * - Capture
     - 1
     - 0
     - both 100 MHz

Clock gates pass the clock while ``scan_en`` is high, so the gated registers
shift too. The ``fab_clk`` flops stand at the head of their chain segment,
followed by a lock-up latch (``DLLx1``) before the first ``core_clk`` flop. The
latch gives half a shift period of margin against skew between the two clocks,
less the skew inside the block, so keep the clocks in phase at the block's pins.
``scan_en`` and ``scan_mode`` are buffered inside the block.

ECO revision
------------

Both revisions ship, because the customer has not approved the rule for
out-of-range lanes in its API. You choose one for the chip. They differ only in
how a lane whose tile coordinate does not fit its 8-bit key field is handled:

* In the base revision the lane is counted in ``OVERFLOW_COUNT`` and grouped
  and looked up with its truncated key.
* In the ECO revision all such lanes of a request form one group, which
  returns frame zero, not resident, with no lookup and no walk. The lanes are
  still counted.

The ECO revision keeps the outline, the pins and their positions, the power
source positions, the port budgets and the scan chains. Its top is the base
top's layout and netlist, the partition's abstract is the base's, and the
chains run as the base's (run H02). The partition's netlist may differ by up to
300 cells, so take the partition's netlist, parasitics and timing models of the
revision that you use. The top's netlist is frozen for the ECO, so the ``ID``
register reads the same in both revisions and software cannot tell them apart
by it.

``make handoff-eco`` builds the ECO revision's views from
``build/stt_part-eco/`` and ``build/anqing_stt-eco/``, and ``make
handoff-check-eco`` checks them. Its constraints are compared with the ECO's
sign-off runs in ``build/signoff/stt_part-eco/`` and
``build/signoff/anqing_stt-eco/`` where they stand, and otherwise with
``sdc/`` as sign-off reads it.

Figures that are estimates
--------------------------

These figures rest on the partition's abstract or timing models, or on the
SRAMs' estimated power and typical-only timing views:

* The top's sign-off slack, clock figures and the port budgets that it
  checks see each partition through its timing models. Those of run T15 were
  written without derates, and flat timing read the lane input ``grp_ready``
  about 20 ps slower than the top's sign-off did (run F02). The rebuilt
  partition's models carry the derates, and the top's sign-off agrees with
  flat timing to 0.1 ps in every mode and corner (run F03).
* The outline, the pin positions and the top's DRC see the partition as its
  abstract.
* Every path into or out of an SRAM is timed from the SRAMs' typical view, with
  10% derate either way at every corner. This holds for the partition's slack
  (run S01) and for the partition's timing models at the slow and fast
  corners, which are written from the same typical view.
* The power and static drop figures rest on 3.0 and 2.0 mW for each SRAM.
