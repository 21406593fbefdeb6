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
       a walk per cycle. With L2 slower than 12 cycles, even one-level walks fall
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
