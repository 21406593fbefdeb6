Anqing-STT integration notes
============================

Anqing-STT is one sparse-tile translator of the compute GPU, and the chip holds
16 of them. Each block serves eight SMs and one L2 port, and is programmed over
AHB-Lite. You place it as one hard block, ``anqing_stt``, which contains eight
hardened partitions (``stt_part``) and the top's own logic. Its ports, register
map and the behaviour at them are given in the interface description. Its
design, floorplan and budgets are given in the specification.

The block is not signed off. The partition and the top have been placed and
globally routed, and the figures below that come from those layouts name the
run that gave them. Everything else is planned, and the figures that rest
on cell or power estimates are marked.

Hand-off
--------

The hand-off holds two revisions, base and ECO, with the same views for each.
The build produces every view from a clean checkout with ``make``, under
``build/LEVEL/`` (``BUILD`` moves the folder). Only the base revision has
rules so far, and the ECO revision's views are all planned.

.. list-table::
   :header-rows: 1
   :widths: 30 22 26 22

   * - View of ``stt_part``
     - Target
     - Files
     - Status
   * - Synthesized netlist
     - ``stt_part-synth``
     - ``synth.v``
     - built (run R01)
   * - Placed layout and netlist
     - ``stt_part-place``
     - ``4_place.def``, ``4_place.v``
     - built (run P06)
   * - Abstract of the placed layout (LEF)
     - ``stt_part-abstract``
     - ``stt_part.lef``
     - built, used by run T01
   * - Routed layout (DEF), netlist (Verilog), parasitics (SPEF), scan chain
       order
     - ``stt_part-final``
     - ``final.def``, ``final.v``, ``final.spef``, ``scan_chains.txt``
     - rule in place, no recorded run
   * - GDS
     - ``stt_part-gds``
     - ``final.gds``
     - rule in place, no recorded run
   * - Timing models (Liberty) at the slow, typical and fast corners, and the
       abstract of the routed layout
     - ``stt_part-views``
     - ``stt_part_slow.lib``, ``stt_part_typical.lib``,
       ``stt_part_fast.lib``, ``final.lef``
     - rule in place, no recorded run

.. list-table::
   :header-rows: 1
   :widths: 30 22 26 22

   * - View of ``anqing_stt``
     - Target
     - Files
     - Status
   * - Timing models of the placed partition, for the top's synthesis
     - ``anqing_stt-part-views``
     - ``views/stt_part_*.lib``
     - built (run T01)
   * - Synthesized netlist
     - ``anqing_stt-synth``
     - ``synth.v``
     - built (run T01)
   * - Placed layout and netlist
     - ``anqing_stt-place``
     - ``4_place.def``, ``4_place.v``
     - built (run T01)
   * - Global route and its pictures
     - ``anqing_stt-route``, ``anqing_stt-pictures``
     - ``5_groute.def``, ``layout.png``, ``congestion.png``
     - built (run T01)
   * - Routed layout, netlist and parasitics, GDS merged with the partitions,
       abstract, timing models, scan chain order
     - none yet
     - none yet
     - planned
   * - Power source positions
     - none yet
     - none yet
     - planned

The constraints (SDC) are kept in the repository, one file for each level and
mode: ``sdc/stt_part_func.sdc``, ``sdc/stt_part_shift.sdc``,
``sdc/anqing_stt_func.sdc`` and ``sdc/anqing_stt_shift.sdc``. Each reads the
level's port file and ``sdc/stt_environment.sdc``. The port files take the mean
clock arrival from the sign-off command's SDC helper, so you read them where
that command is installed.

The layout stages of the partition are ``stt_part-floorplan``, ``-scan``,
``-grid``, ``-place``, ``-route``, ``-stitch``, ``-cts``, ``-droute`` and
``-final``, each building on the one before. The top has the same names up to
``anqing_stt-route``. ``make stt_part-signoff`` runs the sign-off command on the
partition's GDS, and ``make checks`` runs the project's own sign-off scripts.

The corners are SS at 0.63 V and 100 C (slow), FF (fast) and TT (typical).
The partition's views are needed only if you time the chip flat. For the chip
you instantiate the top's abstract and timing model.

Instantiating the block
-----------------------

Instantiate ``anqing_stt`` with no parameter override. The outline was planned
as 560 x 265 um and is 569.21 x 273.51 um as built from the partition's
abstract, with its origin at the south-west corner. The positions below are
those of the signed-off layout (run T15).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pins
     - Edge
     - Span (um)
     - Layers
   * - ``sm0_*`` to ``sm3_*``
     - north
     - x over partition ``n``
     - M3 and M5
   * - ``sm4_*`` to ``sm7_*``
     - south
     - x over partition ``n``
     - M3 and M5
   * - ``axi_*``, ``ahb_*``, clocks, resets, ``scan_*``
     - west
     - y = 124.75 to 148.76
     - M4 and M6

Each partition is 140.29 um wide. Partitions 0 to 3 (north) and 4 to 7
(south) start at x = 1.01, 143.28, 285.70 and 427.97 um, column by column. An
SM's pins lie on the die edge straight outside its partition's own lane pins,
in the same order and on the same layers. Each SM must abut the block at the
span of its partition, because its lane ports have a tight budget. AXI4 to L2
and AHB-Lite arrive at the west end, within the spine (y = 124.20 to
149.31 um). If you mirror the block, the spans move with it.

The block uses M1 to M7 (signals from M2) and M8 and M9 for its power mesh over the
whole outline, so no chip route may cross it.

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
     - The AHB-Lite clock, 400 MHz, asynchronous to ``core_clk`` in functional
       operation.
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
* After a fab reset, AHB accesses wait in wait states until the register bridge
  has cleared, and the core domain runs on.

Port budgets
------------

The budgets below are the specification's limits. The outside share is the
time that your logic may take on the far side, counted from the mean clock
arrival at the block's port registers. Each budgeted port is driven from or
captured in a flop next to its pin. The budgets assume a ``BUFx2_ASAP7_75t_R``
driver and a 4 fF load at each pin.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Ports
     - Clock
     - Mode
     - Input
     - Output
   * - ``smN_req_*``, ``smN_grp_*``
     - ``core_clk``
     - ``func``
     - 400 ps
     - 400 ps
   * - ``axi_*``
     - ``core_clk``
     - ``func``
     - 550 ps
     - 550 ps
   * - ``ahb_*``
     - ``fab_clk``
     - ``func``
     - 1.25 ns
     - 1.25 ns
   * - ``scan_*``
     - both
     - ``shift``
     - 4.0 ns
     - 4.0 ns

Because the budgets count from the registers, your clock tree must bring
``core_clk`` to the block's pin earlier than to the SMs by the block's insertion
delay, which its timing model will give. The raw resets are asynchronous and
have no budget.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. Its mesh on M8 and M9 covers the
outline and is to be fed at the bump positions listed in the hand-off, which
sign-off uses as the power sources. You must place ``VDD`` and ``VSS`` bumps at
those positions, which include positions over the two macro rows on either side
of the spine, where the load is heaviest.

The block's static drop is held to 3% per rail from those bumps to any cell,
0.75% in the partitions and 2.25% at the top. Any drop ahead of the bumps is the
chip's. No IR run has been made yet.

The SRAM power is 20 mW per partition and 160 mW per block (estimates, from
3.0 mW for each ``fakeram_256x64`` and 2.0 mW for each ``fakeram7_128x64``),
or 2.56 W for 16 blocks. The logic power will come from the testbench's
workload run and is not known yet.

Process monitor keep-out
------------------------

The block leaves a keep-out for the cluster's process monitor in its spine,
8 x 40 um against the north row, centred on the channel between partitions 2
and 3. It was planned at x = 400 to 440 um and y = 137 to 145 um, and lies at
x = 406.98 to 446.98 um and y = 140.50 to 148.50 um in run T01's floorplan. It
holds no cells and no routing on M1 to M6. The block's M7 signals and its M8
and M9 mesh pass over it.

The monitor's connections are not planned yet. Tell the block's owner which
pins the monitor has and on which layers they must be reached, so that the top
can leave matching openings in M7 to M9 above the keep-out.

Scan
----

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``, all
reached at the west edge. Chain ``k`` runs through segment ``k`` of the top's
flops and then through chain ``k mod 2`` of partition ``k / 2`` (rounded
down). A chain holds 2,894 partition flops and a top segment of 263 or 264
flops, so 3,157 or 3,158 in all; ``scan_chains.txt`` in the hand-off gives the
order. Every ``fab_clk`` flop stands at the west end and is stitched into
chain 0 or 8, so ``scan_in[0]`` and ``scan_in[8]`` are timed against
``fab_clk`` and the other scan inputs against ``core_clk``.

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
source positions, the port budgets and the number of scan chains. Its
partition netlists differ by at most 300 cells each, and a chain may gain the
ECO's new flop, so take the chain order and the timing models of the revision
that you use. The top's netlist is frozen for the ECO, so the ``ID`` register
reads the same in both revisions and software cannot tell them apart by it.
The ECO revision has not been built yet.
