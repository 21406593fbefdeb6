Anqing-STT design review
========================

The plan of Anqing-STT was reviewed before design work, against the customer's
requirements only. Each finding below was shown with a concrete failing case,
and the specification carries its fix. Severity is High where the fault loses
a result, hangs a port or breaks a limit, and Medium where it costs throughput
or margin. The last column names the bench run, model, layout run or script
that covers each finding, and says where that has not run yet. Bench runs are
named by their ``test`` argument, layout runs by their name in the run table.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A request of 16 missing lines fills the replay queue in the cycle in
       which P3 stops, while two or three more groups are already in P4 to P6
       with no entry, so they are lost and the SM waits forever. A hit could
       also bypass into an output register still held by ``grp_ready``.
     - High
     - P3 issues a group only with a replay credit, and a credit returns when
       an entry leaves. The bypass needs an empty queue and a free output
       register.
     - ``test=replay_full`` (slow L2, four requests of 16 missing lines in
       each partition, then traffic with ``grp_ready`` stalls),
       ``test=protocol`` (hits while ``grp_ready`` holds the output register)
       and the credit trace of the Murphi cycle model.
   * - 2
     - With 15 PWT entries busy, A is granted in cycle t and takes the last
       entry in t+1, while the arbiter still sees one free and grants B. B
       finds no entry in t+2 and is lost, and its partition deadlocks.
     - High
     - The 4:1 stage grants only while the free entries outnumber the grants
       not yet compared.
     - ``test=pwt_full`` (slow L2, ``STATUS`` shows all 16 entries in use) and
       the grant trace of the Murphi message model.
   * - 3
     - With in-order release, one miss in 16 groups costs about 7 cycles of a
       21-cycle round trip, and the rate falls to about 0.64 groups per cycle.
     - Medium
     - The one-group-per-cycle target is measured over hits, and the rate at a
       stated miss rate is recorded. ``REPLAY_DEPTH`` is set after the first
       synthesis.
     - ``test=workload``: ``group_rate_pct`` of 100 over hits, and the rate
       recorded with misses.
   * - 4
     - A two-level walk needs two reads, so at one AR per cycle it peaks at half
       a walk per cycle. With L2 slower than 10 cycles, even one-level walks fall
       below one per cycle with 16 entries.
     - Medium
     - The walk target holds for one-level walks with an 8-cycle L2. Two-level
       walks and a slow L2 are recorded only.
     - ``test=workload``: ``walk_rate_pct`` of 100, and the rates recorded for
       two-level walks and for a 40-cycle L2.
   * - 5
     - Keys 0x000100 and 0x000101 share a line but were walked twice and filled
       into two ways of one set. A group that read the tags between a
       completion and its fill missed and walked again.
     - Medium
     - Walks, merges and completions match on the line. Completions are
       compared with the groups in P4 and P5, and a fill rewrites a way that
       already holds its line.
     - ``test=tile_edge`` (one line from three partitions read once) and
       ``test=protocol`` (a repeat lookup swept across the fill of its line,
       every line read once). Every run fails a line read again while its read
       is outstanding. No run reaches a fill of a line that a way already
       holds, since the completion and fill-buffer compares rule it out, so
       the rewrite rule itself is not exercised (the partition's mutation
       check leaves a mutant alive there, run R15).
   * - 6
     - A walk issued under the old table base returns after a descriptor write
       and an invalidation and fills the swept cache with the old frame. A
       partition that gets the new shape later than the walker forms keys with
       it against the old base.
     - High
     - Descriptor writes and invalidations are applied only when the block is
       quiet: hold, drain the partitions and the PWT, update, sweep, release.
     - ``test=desc_update`` (shape, valid bit and base rewritten and the caches
       swept in traffic with a 40-cycle L2, later results checked against the
       new table).
   * - 7
     - After a core reset alone with 16 reads outstanding, the first new walk
       reuses ARID 0 and takes the old read's beat. A fab reset during a bridge
       write clears address and data while the core side may still capture
       them.
     - High
     - ``core_rst_n`` is the AXI interface's ``ARESETn``, so L2 resets with the
       core. The bridge's holding registers have no reset, and a fab reset drops
       only the request.
     - ``test=reset_core`` and ``test=reset_fab``, each in mid-traffic with an
       access in the first cycle after the reset. ``test=reset_core`` also
       fails a partition whose lane ports still accept c + 2 cycles after the
       reset asserts, c being its column.
   * - 8
     - A directory read that returned SLVERR filled the directory cache with
       undefined data, and a later miss under that entry returned a wrong
       resident frame.
     - High
     - Completions carry an error bit. An error completion resolves its groups
       as frame zero, not resident, and fills neither cache.
     - ``test=axi_error`` (error beats on directory and leaf reads carry a
       valid-looking entry, then the same lines without errors) and the error
       trace of the Murphi models.
   * - 9
     - The macros have no reset. After a core reset a lookup hits a tag from
       before it, and after power-up X tags reach control outputs in four-state
       simulation.
     - High
     - A sweep of both caches starts when a core reset ends, and ``req_ready``
       stays low until it finishes.
     - ``test=reset_core`` (new tables after the reset) and the four-state
       reset simulation, ``make reset-sim``.
   * - 10
     - The widest section of the spine carries about 500 signals, which need
       23 um at 22 tracks per um, against the 20 um planned. Column 3 needs about
       250 signals past the keep-out.
     - High
     - The spine is 25 um tall, which leaves a 17 um corridor beside the
       keep-out. With the status counts summed along the spine, the
       specification counts 437 signals (19.9 um) and 236 past the keep-out
       (10.7 um).
     - Run T01: global route of the top with no overflow, and its congestion
       map. Run T15: the routed top, whose routing stage's global route left 2
       overflows that detailed routing cleared, with no router violation and
       sign-off's routing and DRC checks passing.
   * - 11
     - 5,400 scan flops take 1,970 um2, which leaves 0.081 um2 for each other
       cell, below the smallest gate. Macro channels of 3.2 um cannot carry
       280 pins and the hold buffers.
     - Medium
     - The partition is planned at 138 x 118 um with 5 um macro channels, and
       is sized again from the first synthesis.
     - Runs P01 to P06: ``stt_part`` placed at 53.2 to 53.8% with its macro
       row, and global routes with no overflow in P01 to P05. Runs R14 and
       R15: the partition signed off at 56.2% routed utilization.
   * - 12
     - A grouping loop spread over the 130 um lane datapath adds about 190 ps
       of wire to about 700 ps of logic and register overhead. The ECO adds 65
       to 100 ps after the floorplan is frozen.
     - Medium
     - P3 is one fenced cluster in the middle of the datapath, its loop holds
       only the mask and the matrix, and it keeps 150 ps of slack after routing.
       The ECO spares sit inside the fence.
     - Run P05: the loop at +167 ps after placement and +165 ps after global
       route. Run R14: +308 ps after routing, on sign-off's parasitics, and
       +307.6 ps in each copy in flat timing (run F01).
   * - 13
     - The 20 mW of SRAM in each partition lies in a band beside the spine, near
       3 W/mm2. The top's drop there was estimated at 2.4 to 4.9%, against a
       2.0% share.
     - Medium
     - The drop is split as 0.75% in the partition and 2.25% at the top, with
       bump sources and wide M8 and M9 straps over the band.
     - The sign-off check ``ir`` at both levels: 0.417% in the partition
       (runs R14 and R15) and 1.79% on VDD at the top (run T15), read together
       by the project's target check.
   * - 14
     - Over the spine and channels, the top's 2,400 um2 of cells are far below
       58% utilization, because routing sets the spine's height.
     - Medium
     - 58% is held in the top's placement regions, and the utilization over
       the whole spine is reported with its reason.
     - Run T01: 58.0% in the placement regions and 16.6% over the spine and
       channels, from the floorplan script. Run T15: 60.4% and 21.1% routed,
       from the project's target check.
   * - 15
     - Each lane port at the top needs a buffer, 6,824 in all, and no
       rows were left between the die edge and the partitions.
     - Medium
     - A strip of rows 2 um tall runs along the north and the south die edge.
     - The sign-off check ``electrical`` of the top, passed in runs T14 and
       T15.

Second review of the plan
-------------------------

These cases came from a second review of the fixed plan, and their fixes were
adopted.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The idle block takes a descriptor write that changes a tile shape. Every
       partition reports empty, so the top updates its table one cycle after
       it sends the hold, while the hold is still on its way to column 3. SM 3's
       request is accepted in that gap, reads the old shape in P1, misses, and
       is walked with the new descriptor, so it returns a wrong frame that is
       cached under the new descriptor. The status wires carried only counts,
       so no wire reported empty at all.
     - High
     - Each partition reports ``stat_quiet`` only after ``ctl_hold`` has
       arrived and every stage, the queue and the fill buffer are empty. The
       top ignores it for 16 cycles, longer than the 10-cycle round trip, and
       then waits for all eight and an empty PWT.
     - ``test=desc_update``: back-to-back writes in traffic, and twelve shape
       writes swept across a request stream in partition 3, in which a request
       accepted before ``req_ready`` fell for the hold must finish under the
       old shape.
   * - 17
     - A miss in P5 waited for ``walk_req_ready`` while the PWT was full. Held
       for a second cycle, it compared tags whose macro read data is valid only
       in the cycle after the read, and a fill in that time could change the
       set.
     - High
     - Every miss enters the replay queue, with a walk-unsent bit unless an
       older waiting entry has its line. Walks leave from the queue, oldest
       unsent first, and P5 never waits. A completion clears the bit.
     - ``test=pwt_full`` (misses beside hits of the same tag in other sets
       while the table is full, and each partition's walks reaching L2 oldest
       first) and the Murphi cycle model.
   * - 18
     - In ``shift`` both clocks run at 100 MHz but were declared asynchronous,
       so no hold was checked where a ``fab_clk`` flop feeds a ``core_clk``
       flop on a chain. With the two trees built apart, the later flop can take
       the new bit on the same edge.
     - Medium
     - The ``fab_clk`` flops lead their top segment, a ``DLLx1`` lock-up latch
       stands before the first ``core_clk`` flop, and the ``shift`` SDC makes
       both clocks one synchronous group.
     - The scan shift simulation, ``make stt_part-scan-sim`` and ``make
       anqing_stt-scan-sim``, on both final netlists, and sign-off's hold in
       ``shift`` at both levels (runs R15 and T15). The bench holds scan off.
   * - 19
     - The overflow flags were counted in P1, so their copies in P2 and the
       grouper had no load and synthesis removed them. The ECO needs them in
       the grouping loop and would have to add 32 flops, against one flop
       allowed.
     - High
     - ``stat_overflow`` is taken from the grouper's flags when a request is
       loaded, so the flags stay in the netlist.
     - ``test=overflow`` (``OVERFLOW_COUNT`` read around single requests, one
       of them held in the grouper). The ECO revision's sign-off has not been
       run.
   * - 20
     - A fab reset fell while the core side still held the acknowledge of a
       finished write. The reset fab side took that acknowledge for its next
       request and completed the write on AHB before the core had seen it. An
       access in flight at a core reset waited for an acknowledge that never
       came.
     - High
     - After a fab reset the fab side raises no request until the core side
       reports the request low and no operation running, and holds new accesses
       in wait states. After a core reset the core side waits to see the request
       low. Accesses other than ``ID`` get ERROR during a core reset, and one in
       flight when it arrives ends with ERROR.
     - ``test=reset_fab`` (a fab reset while a descriptor write waits for the
       drain, then a write with a read right behind it) and
       ``test=reset_core`` (a core reset while a write waits, and at each
       point of a register read).
   * - 21
     - With ``fab_rst_n`` as the bus ``HRESETn``, the master left reset two
       ``fab_clk`` edges before the slave's synchronizer released it, and the
       first address phase after reset was ignored.
     - Medium
     - The synchronized fab reset leaves the block as ``ahb_hresetn``, the
       bus's ``HRESETn``, so master and slave leave reset on the same edge.
     - ``test=reset_fab``: a read and a write, each in the first cycle after
       ``ahb_hresetn`` rises.

Faults found in the built design
--------------------------------

These faults lay in the plan or in the first build, and were found by flat
timing, by the sign-off runs or by reading the routed layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - The partition's lane inputs gave the SM its 400 ps and the top nothing,
       but at the top a lane input also crosses the port buffer, the strip and
       the offset between the two levels' clock arrivals, 67.8 ps in all.
       ``sm2_grp_ready`` missed setup by 5.8 ps in flat timing (run F02), while
       both levels' own sign-off passed.
     - High
     - The partition's lane inputs take 490 ps outside and its lane outputs
       420 ps, each the SM's 400 ps plus the top's measured part and about
       20 ps of margin (section Port budgets of the specification).
     - Flat timing of the rebuilt layouts (run F03) and the partition's
       sign-off against the new budget (run R16).
   * - 23
     - The partition's timing views were written without derates, and the top
       derates no setup or hold arc of a view, so the top's sign-off read
       paths into a partition 20 to 26 ps shorter than flat timing did.
     - Medium
     - The views are written with the constraints' derates. Clock-to-output
       arcs are then derated twice at the top, which is pessimistic by up to
       5% of the arc.
     - The side-by-side table of the top's sign-off and flat timing in run
       F03.
   * - 24
     - The plan counted on spare gates and two spare flops in the grouper's
       fence, but no flow script placed any, so the ECO had no room of its own.
       A spare flop would also have served nothing, because 549 of the fence's
       609 flops are clocked by ``hold_clk``, which ticks only at a load.
     - High
     - The ECO as designed needs no flop. It takes the fence's free room, which
       is measured on the routed base, and the ungated ``core_clk`` leaves
       beside the loop are named for a later change (section ECO of the
       specification).
     - The ECO stage on the routed partition and its sign-off (run E01).
   * - 25
     - Both levels' netlists defined ``stt_clock_gate`` and its variants with
       different ports, so the top's netlist and the partition's could not be
       loaded together without renaming them by script.
     - Medium
     - Synthesis gives every module of a level but its top the level's name
       (``stt_part_grouper``, ``anqing_stt_walker``).
     - Flat timing (run F03) and the hand-off views' read-back, which load both
       netlists unchanged.
   * - 26
     - ``make signoff`` started the tops' sign-off runs beside the partitions'.
       A top's ``levels`` check and its power read the partition's finished
       run, so both tops failed ``levels`` ("no run of its own has judged this
       GDS") and counted each partition at no power (6.3 mW for the block, and
       a drop of 0.30%), while the partitions passed (run S01).
     - Medium
     - ``make signoff`` signs off the partitions while the tops are built, and
       the tops after them (commit ``f77ab87``).
     - The runs of ``levels``, ``power`` and ``ir`` after the partitions'
       runs in run S01, and ``make signoff`` of run S02 (commit ``d84cf83``),
       in which the ECO top's run passed ``levels`` and every other check with
       the partitions' power counted (347.22 mW). The base top's run of S02
       was killed for want of memory, so it has no verdict; its release run
       on the same build passed ``levels``. In ``make signoff`` of run S04
       (commit ``e22ea82``), run alone, both tops passed ``levels`` and every
       other check, with the partitions' power counted (347.19 and
       347.22 mW).

Review of the ECO plan
----------------------

The ECO changes the grouping loop's inputs, so its plan (section ECO of the
specification) was reviewed before the patch was written, against the
customer's requirements only. Rows E1 to E5 were found by reading the
specification, RTL and flow of the base. Rows E6 to E9 came from the review,
and the plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A change confined to the loop misses the first group of a request,
       which is taken from P2's row as the request loads. Mask 0x0003, lane 0
       at x = 0x0105 (overflows, truncated key 0x000005), lane 1 at
       x = 0x0005: the first group is {0, 1} and is looked up, where the ECO
       gives {0} with frame zero, then {1}. Two overflowing lanes with
       different truncated keys come out as two looked-up groups.
     - High
     - The rule is applied once, where the grouper reads P2's matrix, so the
       load leg and the held copy both read it and the loop is unchanged. A
       group skips when its descriptor is invalid or its lead lane overflows.
     - ECO bench runs with mixed and all-overflow requests against the ECO
       reference model.
   * - E2
     - No spare cells exist in the base. A new flop is a new clock sink, which
       the frozen check's clock tree item fails unless it is excepted, a spare
       flop on ``hold_clk`` ticks only at a load, and a spare added after
       stitching has no scan input.
     - High
     - The ECO needs no flop: the lead lane's flag is formed from the
       ``lead`` and ``held_overflow`` registers that the base has. The new
       gates take free room in the grouper's fence.
     - The frozen check of the ECO partition's sign-off (run E01), with no
       exception, and the scan shift simulation of the ECO netlist.
   * - E3
     - The overflow flags are formed for all 16 lanes whatever ``req_mask``
       says. Mask 0x0001, lane 0 at x = 0x0200, inactive lane 15 at
       x = 0xFFFF: a rule built from the raw flags gives ``grp_mask`` 0x8001.
     - Medium
     - The second term of the rule takes each lane's flag ANDed with its mask
       bit, and the first term inherits the mask from P2's match bits.
     - ECO bench run with overflowing coordinates on inactive lanes.
   * - E4
     - The bench's scoreboard, its random traffic (about 3% overflowing lanes)
       and the model's expected groups follow the base rule, so the ECO
       revision would fail the traffic, overflow and model runs, and with them
       ``bench`` and ``gatesim`` at both ECO levels.
     - Medium
     - The reference model and the generator take the revision, the ECO's
       expected groups stand in their own data file, and the ECO's bench
       change is a patch that the build applies to a copy of the bench, named
       in the ECO design files that both ECO configurations read.
     - ``bench`` and ``gatesim`` of both ECO configurations, and the base's
       bench unchanged.
   * - E5
     - The top's netlist is frozen, so a top miss that needs a new top
       netlist cannot close in the ECO revision, and a rebuilt base renames
       nets that an ECO script names directly.
     - Medium
     - The base is closed at both levels, flat timing included, before the
       ECO starts from it, and the ECO script finds its cells and nets by
       query.
     - Sign-off of both revisions from one build, and the ECO stage run on a
       base synthesized again.
   * - E6
     - The ECO's new gates sit on the load leg and the skip path, which had
       no slack figure or reserve of their own. The load leg gains one gate
       level on the match bits and two on the flags and the mask, and every
       mask bit about 16 loads. The skip path gains about four levels.
     - Medium
     - Both paths are timed on the routed base and after the ECO, and each
       must keep a non-negative slack at the slow corner. Should the load leg
       fall short, the rule can move ahead of P2's match register.
     - The ECO stage's timing report and the ECO partition's sign-off (run
       E01).
   * - E7
     - The plan made the loop's 150 ps an ECO target, although the ECO adds
       nothing to the loop, and the loop had not been timed after routing.
       A shortfall of the base would then fail the ECO.
     - Medium
     - The 150 ps is the base's target, checked after routing by the flow's
       loop report. The ECO reports the loop's slack beside it.
     - The loop report of the routed base and of the ECO stage.
   * - E8
     - A routed block has filler cells in its free sites. A script that takes
       every filler out and fills again adds hundreds of cells to the count
       of cells added and moved, against a limit of 300.
     - Low
     - The ECO takes out only the fillers under its new cells and fills only
       those gaps again, and every other cell stays locked.
     - The frozen check's figures in run E01.
   * - E9
     - The plan was silent on the grouping of an invalid descriptor's
       overflowing lanes, on what a skip group does at the lookup, on whether
       ``lead`` is one-hot and on whether P2's match bits are masked.
     - Low
     - Section ECO states each: an invalid descriptor's lanes group by the
       ECO rule and every group skips, a skip group reads no macro but waits
       for credit and ``lookup_stall`` like any group, ``lead`` is one-hot,
       and P2's match bits carry both lanes' mask bits.
     - ECO bench run with an invalid descriptor and overflowing lanes.
