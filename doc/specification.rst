Anqing-STT specification
========================

Anqing-STT translates the tile coordinates of GPU lane requests into frame
numbers. It is built in ASAP7 for 1.0 GHz and serves eight SMs through eight
copies of one partition, placed in two rows on either side of a shared top.
A partition takes a request of 16 lanes, forms a 24-bit tile key for each
active lane, groups the lanes that share a key and returns one group per cycle,
in request order, with the frame and resident bit of its tile. Each group is
looked up in the partition's leaf cache. A group that misses waits in the
partition's replay queue while the top walks a two-level table in L2 over
AXI4. Software writes the 16 tile descriptors over AHB-Lite.

The ports, data formats, registers and the outcome of colliding requests are
given in the interface description, which this document does not repeat. The
slow corner is SS at 0.63 V and 100 C, the fast corner is FF, and TT is the
typical corner, used for power.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 11 12 17 14 20 26

   * - Level
     - Module
     - Instances
     - Cells, estimate
     - Cells, synthesized
     - Macros
   * - Partition
     - ``stt_part``
     - ``u_part0`` to ``u_part7``
     - 23,000
     - 22,869 (run R01)
     - 6 x ``fakeram_256x64``, 1 x ``fakeram7_128x64``
   * - Top
     - ``anqing_stt``
     - one
     - 16,000 of its own
     - 14,427 of its own (run T01)
     - none

Partitions 0 to 3 form the north row from west to east, and partitions 4 to 7
the south row. SM ``n`` connects to partition ``n``. Columns are counted from
the west, so column ``c`` holds partitions ``c`` and ``c + 4``.

The partition's ports carry the prefixes ``req_``, ``grp_`` and ``scan_``, and
the top's ports ``smN_req_``, ``smN_grp_``, ``axi_``, ``ahb_`` and ``scan_``.
Shared sizes are in the package ``stt_pkg``. The RTL names kit cells only inside
five wrappers: ``stt_sram_256x64``, ``stt_sram_128x64``, ``stt_clock_gate``
(an ICG cell), ``stt_sync`` (a two-flop synchronizer) and ``stt_reset_sync``.

Each level is to be signed off for the base revision (configurations
``stt_part`` and ``anqing_stt``) and for the ECO revision (``stt_part-eco`` and
``anqing_stt-eco``), against the specification's limits. No level has been
signed off yet.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 12 12 38

   * - Clock
     - Functional period
     - Shift period
     - Setup uncertainty
     - Hold uncertainty
     - Logic
   * - ``core_clk``
     - 1.000 ns
     - 10.0 ns
     - 30 ps
     - 8 ps
     - the partitions and the top, the AXI4 master included
   * - ``fab_clk``
     - 2.500 ns
     - 10.0 ns
     - 75 ps
     - 8 ps
     - the AHB-Lite slave and the fab half of the register bridge

In mode ``func`` the two clocks are asynchronous. The only paths between them
belong to the register bridge. Its request, acknowledge and status flags pass
through ``stt_sync``, and its address, direction and data come from holding
registers that stay stable while the request is up. The SDC cuts these paths
for hold and bounds them to 1.0 ns, ignoring clock latency. This bound is safe
because the far side uses a held value no earlier than two edges of its clock
after the request could first be sampled, which leaves at least one full
``core_clk`` period of margin.

Resets
~~~~~~

The reset inputs are ``core_rst_n`` and ``fab_rst_n``, both active low.
``core_rst_n`` is also ``ARESETn`` of the AXI4 interface. ``fab_rst_n`` is the
raw reset request of the fab domain. Each is asserted asynchronously and
released through ``stt_reset_sync`` in its domain. The synchronized fab reset
leaves the block as ``ahb_hresetn``, which is the AHB-Lite bus's ``HRESETn``,
so that the bus master and the slave leave reset on the same ``fab_clk`` edge
and the first address phase after reset is taken.

The top carries the synchronized core reset east along the spine through one
register for each column, as the completion bus travels, so partition pins in
column ``c`` see it ``c + 1`` edges after the synchronizer. A partition
therefore sees a synchronous reset on its ``core_rst_n`` pin, and the interface
description gives the cycle by which its lane ports stop. All other registers
use a synchronous reset, because ASAP7 has no scan flop with an asynchronous
reset. Data registers that a valid bit qualifies have no reset, and control
state has one.

A core reset while the fab domain runs has these effects:

* The partitions, the arbiter, the pending-walk table and the walker restart
  empty. Groups in flight are lost.
* L2 resets its side of the AXI4 interface with the core, so no read beat from
  before the reset reaches the walker after it and the ARIDs can be reused at
  once. ``axi_arvalid`` and ``axi_rready`` fall as soon as the reset asserts.
* The counters, the descriptor table and the partitions' shadow tables are
  cleared to zero, so every descriptor is invalid, with zero shifts and a zero
  base, until software writes it again. The descriptor registers sit behind
  clock gates, which open during reset so that the reset reaches them.
* ``req_ready`` stays low during the reset and during the 256-cycle sweep that
  starts when the reset ends. The sweep clears all leaf tags and directory
  entries, because the macros have no reset.
* The AHB slave keeps running. While the core domain is in reset (a flag
  synchronized into the fab domain), any access except one to ``ID`` gets an
  ERROR response, and an access whose bridge operation is in flight when the
  core reset arrives ends with ERROR.
* After the reset, the core half of the bridge acts on no request until it has
  seen the request low, to avoid taking a request left high from before the
  reset a second time.

A fab reset while the core domain runs has these effects:

* The core domain runs on, and traffic on the lane ports and AXI4 continues.
* The AHB slave and the fab half of the bridge restart. The bridge's holding
  registers have no reset and the fab reset drops only the request, so a
  register write in flight is applied whole or not at all.
* ``ahb_hreadyout`` is high from the instant the synchronized fab reset
  asserts, so every ``fab_clk`` edge that samples ``ahb_hresetn`` low sees it
  high, the first one included, as AHB-Lite asks of every slave in reset. The
  slave's registers take their reset values at that first edge.
* After the reset, the fab half runs a clear handshake before it raises any new
  request. It waits until the core half has reported, through a synchronizer,
  for eight ``fab_clk`` cycles in a row, that it sees the request low and has
  no operation running. New AHB accesses to registers other than ``ID`` are
  held in wait states until then.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 16 32

   * - Mode
     - Clocks
     - ``scan_mode``
     - ``scan_en``
     - Relation of the clocks
   * - ``func``
     - 1.0 GHz and 400 MHz
     - 0 by case analysis
     - 0 by case analysis
     - asynchronous
   * - ``shift``
     - both 100 MHz
     - 1 by case analysis
     - free, timed
     - one synchronous group

Because ``scan_en`` is left free in ``shift``, the functional paths are timed at
the shift period too, which covers a capture cycle at 100 MHz.

Partition
---------

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Stage
     - Module
     - Work
   * - P0
     - ``stt_req_port``
     - Registers the request at the pins. ``req_ready`` comes from a flop, so
       the port has one skid slot.
   * - P1
     - ``stt_key_form``
     - Reads the descriptor's shifts from the shadow table and forms 16 keys,
       16 overflow flags and the skip flag of an invalid descriptor.
   * - P2
     - ``stt_key_match``
     - Compares the keys of all pairs of active lanes (120 comparators of 24
       bits) and registers the 16 x 16 match matrix.
   * - P3
     - ``stt_grouper``
     - Runs the grouping loop and issues one group per cycle while it holds a
       replay credit.
   * - P4
     - ``stt_lookup``
     - Registers the group, drives its set index to the seven macros and
       compares its line with the fill buffer and the arriving completion.
   * - P5
     - ``stt_lookup``
     - Compares four tags, selects the way and decides hit or miss.
   * - P6
     - ``stt_replay_queue``, ``stt_grp_port``
     - Sends a hit to the output register when the queue is empty, and queues
       all other groups.

The hit latency counts edges from the one that accepts a request:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event
   * - 0
     - The request is accepted into the P0 register.
   * - 1
     - P1 loads the keys and flags.
   * - 2
     - P2 loads the match matrix.
   * - 3
     - The grouper loads the matrix and its first group, and presents that
       group during the next cycle.
   * - 4
     - P4 loads the group and drives the macro addresses.
   * - 5
     - The macros read. P5 compares during the next cycle.
   * - 6
     - The output register loads and ``grp_valid`` rises.

A request that hits therefore shows its first group 6 cycles after acceptance,
which the workload run of the testbench measures. The specification's limit
is 8 cycles, which leaves 2 cycles for a register stage if the floorplan needs
one.

Completions arrive on the ``walk_done_*`` pins and are registered there by
``stt_done_port`` before the replay queue, P5 and the fill buffer use them,
because the completion fans out to every queue entry, both lookup stages and
the fill buffer. Only the compare with the group in P4 also uses the pins, so
that a group that leaves P4 as a completion arrives still takes its result.

Grouping loop
~~~~~~~~~~~~~

The reference behaviour is stated in the customer's requirements, section Known
risks. In each cycle the lowest ungrouped lane's key is broadcast to 16
comparators and the lanes that match are cleared. Built that way, the loop
would hold a 24-bit broadcast across the lane datapath and the comparators.
P2 makes all the comparisons one cycle earlier. The loop in P3 then holds only
three steps:

#. Pick the lowest lane of the remaining-lane mask (a 16-bit priority pick).
#. Select that lane's row of the matrix (a 16-way select). The row is the
   group mask.
#. Clear the row's lanes from the remaining-lane mask.

Because key equality is transitive, no lane of the selected row can have left
in an earlier group. The row is therefore the same mask that the broadcast would
give, and the group sequence matches the reference cycle by cycle. The loop's
registers are the remaining-lane mask (``remaining``) and the grouper's held
copy of the matrix (``held_pairs``, the 120 bits above the diagonal). The first
group of a request is picked from P2's matrix as it loads, and every group is
presented from registers. The loop needs no multicycle path and no timing
exception. It was estimated at about a dozen gate levels, and run P05 found it
11 cells deep.

The grouper loads the next request's matrix from P2 at the same edge at which
it issues the last group of the current request, so a stream of one-group
requests still gives one group per cycle. A request with an empty mask is
loaded and takes one grouper cycle, in which no group is issued. The grouper
issues no group in a cycle in which ``lookup_stall`` is high or it holds no
replay credit.

P3 is placed as one fenced cluster in the middle of the lane datapath. The loop
reaches across the datapath only at a load, and the load enable drives the
clock gate of the held matrix instead of its flops. The loop must keep 150 ps
of setup slack at the slow corner after routing, for the ECO. With ideal clocks
it had +158 ps after placement (run P06) and +165 ps after global route (run
P05). After routing, the flow's timing of the routed partition without its
aim's margins gave +322.5 ps (run R16).

Leaf and directory caches
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 10 22 16 36

   * - Array
     - Macros
     - Kit cell
     - Size (um)
     - Row
   * - Leaf data
     - 4
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - one way's line (two leaf entries of 32 bits)
   * - Leaf tags
     - 2
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - the tags of two ways (ways 0 and 1, then 2 and 3)
   * - Directory
     - 1
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - one directory entry

The leaf cache has 256 sets of four ways, indexed by ``key[8:1]``, and holds
2,048 leaf entries. A tag holds the valid bit, the descriptor and
``key[23:9]``, 20 bits in all, and a tag row uses 40 of its 64 bits. The
directory cache is direct mapped by ``key[15:9]`` and holds a valid bit, the tag
``{descriptor, key[23:16]}`` and the 28-bit leaf-table page. On a leaf miss
with a directory hit, the walk request carries that page and the walker reads
one level only.

A macro's read data is valid only in the cycle right after a read with its
chip enable high. No stage that uses read data may therefore stall.

Fills
~~~~~

Walks, merges, completions and fills work on lines. A line is the descriptor
and ``key[23:1]``, because one leaf read returns both entries of a line. The
partition takes a completion in any cycle and does not push back.

A fill reads both tag rows of its set in one cycle and writes in the next. It
writes the data row of the chosen way, and the tag row that holds that way with
the other way's tag written back unchanged, because the macros have no bit
mask. Lookups stall for those two cycles. The way is chosen in this order:

#. a way that already holds the line, so that a set never holds a line twice,
#. an invalid way,
#. the way named by the partition's round-robin pointer.

The fill buffer has two entries. When it is full, a new fill is dropped, which
costs only a later miss, since the waiting groups take their result from the
completion itself. A completion with ``walk_done_error`` fills neither cache.
A completion with ``walk_done_dir_fill`` also fills the directory cache.

Comparing a completion with the groups in P4 and P5 (section Replay queue) is
not enough. A group can read the tags after its line's completion has passed
but before the fill is written, and it would then miss and walk the line a
second time. The cycle model of the protocol found this case in seven cycles
(the protocol models' description, section Fill buffer compare). The group in
P4 is therefore also compared with the entries of the fill buffer, and a group
that matches takes its result from the buffer in P5. Such a group counts as a
miss.

Replay queue
~~~~~~~~~~~~

The replay queue holds ``REPLAY_DEPTH`` entries, 19 in this design. The
allowed range was 8 to 24, and the first synthesis showed that 19 entries bring
the partition nearest its estimate of 23,000 cells (run R01). Groups leave the
partition in the order in which they were formed.

The grouper starts with ``REPLAY_DEPTH`` credits and spends one for each group
that it issues, which keeps an entry free for each group in P4 to P6. One
credit returns in a cycle in which the queue head leaves for the output
register, or a hit bypasses the queue into it. The return is registered, so the
grouper sees the credit one cycle later, which keeps this path out of the
grouping loop. The bypass is taken only when the queue is empty and the output
register is free. A hit that finds the queue occupied enters it already
resolved. When the grouper has no credit, it stops.

Every miss enters the queue as a waiting entry. Its walk-unsent bit is set,
unless an older waiting entry has the same descriptor and line. That search
runs one cycle early, on the group in P4, against the waiting entries and the
group in P5. Walk requests leave from the queue, oldest unsent entry first,
whenever ``walk_req_ready`` allows. The request is registered at the pins with
a one-entry skid register behind it, so that ``walk_req_ready`` reaches only
the request register and the two valid bits, and the payload is held while the
request waits. P5 never waits for the walk port, because the macro read data
that it compares is valid for one cycle only.

A completion resolves every waiting entry of its descriptor and line, an entry
written in the same cycle included, and clears the entry's walk-unsent bit. It
is also compared with the groups in P4 and P5, which take its result and send no
walk. The head leaves when it is resolved and the output register is free. A
completion that resolves nothing only fills the cache.

A miss holds the head for the round trip of its walk, 22 to 25 cycles with an
L2 that answers in 8 (section Miss round trip). The throughput target of one
group per cycle is therefore measured over hits, and the rate at a stated miss
rate is recorded.

Invalid descriptors
~~~~~~~~~~~~~~~~~~~

A request whose descriptor is not valid is grouped as usual. Its groups carry
the skip flag, are neither looked up nor walked, and return frame zero, not
resident, in their place in the order. They count as neither hit nor miss. The
ECO revision reuses this path.

Drain and control
~~~~~~~~~~~~~~~~~

The partition drives ``stat_quiet`` as the interface description defines it.
Besides the stages named there, the walk request register and the completion
register at the pins must be empty. ``stat_quiet`` is a register, loaded from
``ctl_hold``, a copy of ``ctl_hold`` one cycle older and the drained state.
``ctl_desc_we`` writes one entry of the shadow table. ``ctl_inval`` starts the
256-cycle sweep of both caches, and the same sweep starts when a core reset
ends.

Top
---

Walk arbiter
~~~~~~~~~~~~

The arbiter takes one walk request per cycle from the eight partitions in two
stages. Each column has a 2:1 round-robin stage with a two-entry skid buffer in
the spine beside it. The skid buffer registers the request with its requester
before it travels west, and gives the partitions a ready signal from a flop.
This follows the pipelined links of the reference paper on the configurable AXI
switch fabric, section III.C, which place buffers between switch nodes and move
decoding into them.

At the walker, each column's requests land in a two-entry buffer of their own.
The ready that travels back along the spine to the column stage then also comes
from a register. A 4:1 round-robin stage takes one of the four buffers' heads
and registers the grant, and the winner's directory base is read from the
descriptor table in the same cycle.

The 4:1 stage grants only while the free entries of the pending-walk table
outnumber the grants that have not yet reached its compare. A granted request
therefore always finds an entry, whether it then merges or allocates.

Pending-walk table and walker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pending-walk table (PWT) has 16 entries. In the cycle after a grant, the
winner's line is compared with all 16 entries. A match merges the request by
setting the partition's bit in the entry's requester mask. Otherwise the request
allocates a free entry. An entry whose completion leaves in the same cycle takes
no merge, and the request allocates a new entry.

The walker issues at most one AR per cycle. ARID is the PWT index, each read
is one 64-bit beat, and R beats return in any order. A directory read returns
the leaf-table page and is followed by the leaf read, which returns both
entries of the line. A request with ``walk_req_dir_hit`` needs only the leaf
read. An error response on either read completes the walk as frame zero, not
resident, with the error bit set, and is counted. A directory entry that is not
valid completes the same way, with the error bit set but not counted.

An entry of a one-level walk is held for the L2 latency plus 4 cycles: 3 from
allocation to the AR handshake and 1 for the completion register after the
beat. The plan estimated the same 4 cycles of overhead. A freed entry is
allocated again two cycles later, since the free count is registered, the 4:1
stage grants into its grant register in the next cycle, and the table allocates
in the cycle after the grant. An entry therefore serves one walk every L2
latency plus 6 cycles, and sixteen entries sustain one new walk per cycle with
an L2 latency of up to 10 cycles. With every partition missing on distinct
lines under cached directory entries, ``axi_arready`` high and L2 answering in
a fixed time, the bench measured over 1,000 cycles 100% at 10 cycles, 94.1% (16
of 17) at 11 and 88.8% (16 of 18) at 12 (run B02). The walk target is measured
for one-level walks with an L2 that answers in 8 cycles. A two-level walk needs
two reads, so that kind peaks at half a walk per cycle, and its rate is
recorded only, as is the rate with a slower L2.

AXI4 master
~~~~~~~~~~~

The walker hands each read to a two-entry staging buffer in the AXI4 master,
whose ready is itself a register. ``axi_arready`` arrives late, since L2 takes
550 ps of the period, and it then selects only the last multiplexer in front of
the address register. Every R beat is registered at the pins before the walker
sees it. ``axi_rready`` is low while ``core_rst_n`` is low and rises within
five ``core_clk`` cycles after it rises.

Every read is one aligned 8-byte INCR beat (ARLEN 0, ARSIZE 3, ARBURST INCR)
of write-back, read- and write-allocate memory (ARCACHE ``0b1111``), so that L2
may answer the walk from its cache, and an unprivileged, secure data access
(ARPROT 0). A Device or Normal Non-cacheable type would send every walk to
memory, past the L2 latency on which the pending-walk table is sized.

Completion bus
~~~~~~~~~~~~~~

A completion carries the descriptor, the line, the 64-bit line data, the
directory-fill bit, the leaf-table page, the error bit and one valid bit for
each partition, taken from the requester mask. The routing thus travels with
the data, as in the packet-switched node of the reference paper, section
III.B, and unlike its in-order return queues, which would not suit R beats that
return in any order.

The bus runs east along the spine through one register stage for each column,
so a partition in column ``c`` receives a completion ``c + 1`` cycles after it
leaves the walker. Each stage keeps only the valid bits of its own column and
those east of it. Descriptor updates, holds and sweeps travel through the same
stages, and the partitions see them in the order in which the top issued them.

Status sums
~~~~~~~~~~~

The spine carries the partitions' status as running sums instead of each
partition's own ``stat_*`` signals. Each column's stage adds the status of its
two partitions to the sums that arrive from the east and registers the result
toward the west. The east end feeds zero sums and a quiet bit of one.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Sum
     - Width
     - Content
   * - Overflow lanes
     - 8
     - sum of ``stat_overflow``, at most 8 x 16 = 128
   * - Hits
     - 4
     - sum of ``stat_hit``, at most 8
   * - Misses
     - 4
     - sum of ``stat_miss``, at most 8
   * - Quiet
     - 1
     - AND of ``stat_quiet``

The sums of column ``c`` reach the register block ``c + 1`` cycles after the
partitions' status registers. The counters add them every cycle.

Miss round trip
~~~~~~~~~~~~~~~

The table counts edges from acceptance for a lone request in column ``c``
whose first group misses, with a directory hit, an L2 that answers 8 cycles
after it takes the address, ``axi_arready`` high and no other traffic. The
figures are counted from the RTL. The testbench does not check them.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 0
     - The request is accepted.
   * - 6
     - The group enters the replay queue, waiting, with its walk-unsent bit set.
   * - 7
     - The walk request register loads and ``walk_req_valid`` rises.
   * - 8
     - The column's 2:1 stage takes the request.
   * - 9
     - The column's landing buffer at the walker takes it.
   * - 10
     - The 4:1 stage's grant register loads.
   * - 11
     - The PWT allocates an entry and the walker queues its read.
   * - 12
     - The AXI4 master's staging buffer takes the read.
   * - 13
     - The address register loads and ``axi_arvalid`` rises.
   * - 14
     - L2 takes the address.
   * - 22
     - L2's beat is taken into the beat register at the pins.
   * - 23
     - The walker's completion register loads.
   * - 24 + c
     - Column ``c``'s spine stage loads, and ``walk_done_valid`` rises at the
       partition.
   * - 25 + c
     - The partition's completion register loads.
   * - 26 + c
     - The queue entry is resolved.
   * - 27 + c
     - The output register loads and ``grp_valid`` rises.

Four of these registers were added after the plan: the walk request register
at the replay queue (edge 7), the landing buffer (edge 9), the staging buffer
(edge 12) and the partition's completion register (edge 25 + c). Each adds one
cycle. The plan estimated the round trip from the edge at which P4 loads the
group to the edge at which the completion resolves it at about 21 cycles.
Built, it is 22 + c cycles, 22 to 25.

The longer round trip costs throughput when groups miss, because the head
waits longer and the grouper runs out of credits sooner. For one miss in 16
groups at a depth of 19, the reference model's ``rate`` command gives 0.87
groups per cycle with a round trip of 21, 0.84 with 22 and 0.78 with 25.

Descriptor updates
~~~~~~~~~~~~~~~~~~

A write to ``DESC_CFG``, ``DESC_BASE`` or ``CTRL`` is applied only when the
block is quiet:

#. The top raises ``ctl_hold`` to the eight partitions.
#. It ignores ``stat_quiet`` for 16 cycles.
#. It waits until all eight partitions report ``stat_quiet``, the PWT is empty
   and the walk arbiter holds no request. Walks of requests accepted before the
   hold are still granted, since the partitions can empty their queues only
   through them.
#. It updates its table and the shadow tables, or starts the sweep and
   waits, after another 16 cycles, for all eight ``stat_quiet`` again. A write
   to ``DESC_BASE`` does both, because a cache tag holds the descriptor index
   and not its base, and lines cached under the old base must not answer under
   the new one. The arbiter grants no walk from the update until the release.
#. It lowers ``ctl_hold``, and the AHB write completes.

The round trip through the control and status stages takes at most 10 cycles,
for column 3: four stages out, the partition's copy of ``ctl_hold`` and its
``stat_quiet`` register, and four stages back. The 16-cycle wait exceeds it by
6 cycles, so a quiet bit left in the status stages from an earlier hold can
never be taken for a new one.

Register bridge
~~~~~~~~~~~~~~~

The AHB-Lite slave and its half of the register bridge run on ``fab_clk`` at
the west end of the spine. The slave answers ``ID`` itself. The other
registers live in the core domain and are reached through a four-phase request
and acknowledge handshake, which costs each access a few wait states. Only
write data bits 27 to 0 cross, because no register keeps a higher bit. The
core half returns the read data with its acknowledge, a ready flag that it
sees the request low and runs nothing, and a flag that the core domain is in
reset. The fab half turns that last flag into the ERROR responses given in
section Resets.

Scan and clock gating
---------------------

Each partition has two scan chains. The first synthesis gave 5,788 registers
(run R01), so a chain holds about 2,900 flops. The top's 4,224 registers (run
T01) are split into 16 segments of about 260. Top chain ``2n`` runs from
``scan_in[2n]`` through top segment ``2n`` and then partition ``n``'s chain 0
to ``scan_out[2n]``, and chain ``2n+1`` likewise through segment ``2n+1`` and
partition ``n``'s chain 1. Flops are swapped for scan flops after the
floorplan, and the chains are stitched by location after a first global
placement. No chain ends on the first stage of a synchronizer.

The ``fab_clk`` flops stand at the head of their top segment. A lock-up latch
(``DLLx1``, clocked by ``fab_clk`` and transparent while it is low) stands
before the first ``core_clk`` flop. A bit launched on a rising edge passes the
latch only when ``fab_clk`` falls, 5 ns later in ``shift``, so the next flop
cannot take it on the same rising edge even if the ``core_clk`` tree is late.
The hold margin is half a shift period less the skew between the two trees, and
setup has the other half. The ``shift`` SDC defines both clocks as one
synchronous group so that hold is checked across them. In ``func`` this path
ends at a scan input that ``scan_en`` deselects.

The ``fab_clk`` flops all lie in the west end, so stitching by location puts
them into chains 0 and 8. The constraints of both modes time ``scan_in[0]`` and
``scan_in[8]`` against ``fab_clk``, the clock that first captures them, and the
other scan inputs against ``core_clk``. Timed against ``core_clk``, whose
registers are clocked about 100 ps earlier at the slow corner, the two inputs
needed that much hold delay in ``shift``, which in ``func`` used up the setup
of the same path under the crossing's one-period bound. The stitch stage stops
if a ``fab_clk`` flop falls into another chain.

Wide data registers are clocked through ``stt_clock_gate``: the P0 request and
skid registers, the P1 and P2 registers, the grouper's held matrix and keys,
the replay queue's entries and the shadow table in the partition, and the
PWT's entries and the descriptor table in the top. The enable is the register's
load and the test enable is ``scan_en``, which lets the gated registers shift.
In RTL the scan ports stand at both levels with ``scan_out`` driven low, and
``scan_mode`` drives nothing.

Floorplan
---------

The sizes below were derived from the cell estimates before the first
synthesis. The built figures stand beside them, each with the run that gave it.

Partition outline
~~~~~~~~~~~~~~~~~

The partition is sized at 52% utilization, counting standard cells and macros
over the core.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Item
     - Basis
     - Area (um2)
   * - Scan flops
     - 5,400 x 0.365 (``SDFHx1``, 1.35 x 0.27 um)
     - 1,970
   * - Other cells
     - 17,600 x 0.11
     - 1,936
   * - Leaf macros
     - 6 x 16.72 x 42.0 = 6 x 702.24
     - 4,213
   * - Directory macro
     - 16.72 x 21.6
     - 361
   * - Cells and macros
     -
     - 8,481
   * - Core at 52%
     - 8,481 / 0.52
     - 16,310

The core is planned as 138 x 118 um (16,284 um2, 52.1%). The standard cells
then fill 3,906 / (16,284 - 4,575) = 33% of the area beside the macros.

The floorplan script sets the core's width from the macro row and its height
from the area of the synthesized cells and the macros at 52%. Built, the core
is 138.13 x 118.80 um (run P01), and the cells and macros take 51.6% of it at
the floorplan and 53.6% after placement (run P06). With a core margin of 1.08
um on each side, the partition's abstract is 140.29 x 120.96 um (run T01).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Planned
     - Built
   * - Cells
     - 23,000 (estimate)
     - 22,869 synthesized (run R01)
   * - Registers
     - 5,400 (estimate)
     - 5,788 (run R01)
   * - Core
     - 138 x 118 um
     - 138.13 x 118.80 um (run P01)
   * - Utilization
     - 52.1%
     - 51.6% at floorplan, 53.6% placed (run P06)
   * - Abstract
     - not planned
     - 140.29 x 120.96 um (run T01)

In its own frame the partition has its lane edge to the north and its inner
edge, facing the spine, to the south. The north row is placed R0 and the south
row MX. Each lane edge then lies on the die edge.

Macro row
~~~~~~~~~

The seven macros stand in one row along the inner edge, 42 um deep. The six
``fakeram_256x64`` form three facing pairs, each sharing a pin channel of 5 um
(the left macro MY, the right one R0). The directory macro stands at the west
end with its pins facing the first pair's back across a separate channel. The
row is 7 x 16.72 + 4 x 5 = 137.04 um long, which leaves about 1 um of the
138 um core. The partition can therefore not become narrower than about 137 um,
and an area change from the first synthesis is taken from its height. Built,
the backs of neighbouring pairs stand 0.54 um apart, so the row is
137.04 + 2 x 0.54 = 138.12 um long and sets the core's width.

A channel carries the pins of two macros, 2 x 139 = 278 pins on M4 along
42 um, of which 150 are inputs. Each macro input needs about 50 ps of hold
fixing at each corner, about five hold buffers (estimate). Five ``HB1xp67``
cells (0.216 x 0.27 um) for each of the 150 inputs take 44 um2, or 21% of the
channel's 210 um2, which leaves the rest for the pin escapes.

The lookup compare and the replay queue sit above the macro row. Key formation
and matching sit along the lane edge, lane by lane, with the grouper's fence in
the middle.

Partition pins
~~~~~~~~~~~~~~

The counts below are taken from the port table of the interface description.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Group
     - Pins
     - Edge
     - Layers
   * - Request (``req_*``)
     - 798
     - lane edge, full width
     - M3 and M5
   * - Group (``grp_*``)
     - 55
     - lane edge, full width
     - M3 and M5
   * - Walk request (``walk_req_*``)
     - 58
     - inner edge, middle 60%
     - M5
   * - Completion (``walk_done_*``)
     - 122
     - inner edge, middle 60%
     - M5
   * - Control (``ctl_*``)
     - 20
     - inner edge, middle 60%
     - M5
   * - Status (``stat_*``)
     - 8
     - inner edge, middle 60%
     - M5
   * - Scan (``scan_*``)
     - 6
     - inner edge, middle 60%
     - M5
   * - Clock and reset
     - 2
     - inner edge, middle 60%
     - M5

The 853 lane pins spread over 138 um, about 6.2 pins per um. Alternating
between M3 and M5, each layer carries one pin in 0.32 um, about one in seven
M5 tracks. The 216 spine pins take the middle 60% of the inner edge, 82.8 um,
one pin in 0.38 um. They use M5 because the macro row below them blocks M1
to M4. Keeping them out of the outer 20% on each side also keeps them clear of
the process monitor's keep-out, which lies beside the outer 19 um of the inner
edges of partitions 2 and 3.

Spine
~~~~~

The spine runs the full width of the die between the rows. Its height is set by
routing, because the partitions block M1 to M6 and the spine's horizontal buses
can use only M2, M4 and M6 within it. The buses below are taken from the RTL.
The widest section lies between the west-end logic and column 0, where all the
buses pass.

.. list-table::
   :header-rows: 1
   :widths: 52 12 16 20

   * - Bus
     - Width
     - Copies
     - Signals
   * - Walk request of a column (valid, ready, descriptor, line, directory hit,
       leaf page, requester)
     - 59
     - 4
     - 236
   * - Completion (descriptor, line, data, directory fill, leaf page, error,
       valid for each partition)
     - 129
     - 1
     - 129
   * - Control (hold, descriptor write, index, data, invalidate)
     - 20
     - 1
     - 20
   * - Status sums (overflow 8, hit 4, miss 4, quiet 1)
     - 17
     - 1
     - 17
   * - Scan chains of a partition (two in, two out)
     - 4
     - 8
     - 32
   * - ``scan_en``, ``scan_mode``, partition reset
     - 3
     - 1
     - 3
   * - Total
     -
     -
     - 437

M4 has 20.8 tracks per um (0.048 um pitch) and M6 has 15.6 (0.064 um). With 60%
of them usable beside power straps, vias and pin access, the spine has about 22
tracks per um. M2 is left to the top's cells. The widest section needs
437 / 22 = 19.9 um. The spine is planned at 25 um, which gives 550 tracks and
113 to spare. The plan first carried the status of each partition on 8 wires of
its own, 64 in all, which made 484 signals and 22.0 um. The floorplan script
rounds the spine to whole rows of 0.27 um, 25.11 um.

The process monitor's keep-out is 40 um along the spine and 8 um across,
against the north row and centred on the channel between columns 2 and 3. It
holds no cells and no routing on M1 to M6. Beside it runs a corridor of
25 - 8 = 17 um, which gives 374 tracks. Column 3 needs 236 signals past the
keep-out: its walk request (59), the completion (129), the control bus (20),
the status sums (17), the scan chains of partitions 3 and 7 (8) and the three
shared nets. They take 10.7 um, which leaves about 6 um of the corridor.

Die
~~~

The channels between the partitions of a row are 2 um. A strip of standard-cell
rows, 2 um tall, runs along the north and the south die edge, outside the
partitions. The strips hold one buffer for each of the top's 8 x 853 = 6,824
lane ports, next to its pin. These ``BUFx2`` cells take 497 um2, 22% of the
two strips.

The die is 4 x 138 + 3 x 2 = 558 um wide, planned as 560 um with 1 um at each
end, and 2 x 118 + 25 + 2 x 2 = 265 um tall. The aspect ratio is 2.1:1. The
planned positions, in um from the die's south-west corner, are these:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Object
     - x
     - y
   * - South strip
     - 0 to 560
     - 0 to 2
   * - Partition ``c + 4`` (south row)
     - 1 + 140c to 139 + 140c
     - 2 to 120
   * - Spine
     - 0 to 560
     - 120 to 145
   * - Partition ``c`` (north row)
     - 1 + 140c to 139 + 140c
     - 145 to 263
   * - North strip
     - 0 to 560
     - 263 to 265
   * - Keep-out
     - 400 to 440
     - 137 to 145
   * - AXI4, AHB-Lite, clock, reset and scan pins
     - west edge
     - 120 to 145

Built from the partition's abstract, the die is 569.21 x 273.51 um, 2.08:1.
Its width is 2 x 1.0 + 4 x 140.29 + 3 x 2.0, about 569.2 um, rounded up to the
0.054 um site grid. The floorplan script rounds the strips to 2.16 um and the
spine to 25.11 um, whole rows of 0.27 um. At the north and south edges the
core stays 1.08 um inside the die, because the rails' via stacks land on M3
and M5, the lane pins' layers, and must clear the 0.5 um that the pins reach
into the die. The height is 1.08 + 2.16 + 120.96 + 25.11 + 120.96 + 2.16 +
1.08 = 273.51 um. The spine then lies at y = 124.20 to 149.31 um, and the
keep-out at x = 406.98 to 446.98 um, y = 141.31 to 149.31 um. The first
floorplan (run T01) kept the core one row inside the die and was 271.89 um
tall.

The west-end pins are 139 for AXI4, 94 for AHB-Lite, 4 for clocks and resets
and 34 for scan, 271 in all. On alternate tracks of M4 and M6, the 25 um of
the spine's west end gives 455 places, of which they take 60%.

Top placement
~~~~~~~~~~~~~

The top's 16,000 cells are about 2,400 um2 (estimate). They are placed in
regions held at the requirement's starting utilization of 58%, about
4,140 um2 in all. The walker, the PWT, the AXI4 master, the AHB-Lite slave,
the register block and the reset synchronizers sit at the west end beside
their pins. The arbiter and completion stages of each column sit beside it,
except that a column whose middle lies inside the west-end region has its
stages placed in that region, which is the case for column 0. The rest of the
spine is routing channel under a partial placement blockage.

Over the whole spine and the channels, 560 x 25 - 320 + 3 x 2 x 118 x 2 =
15,096 um2, the same cells give 16% utilization, and 17% when the strips and
their buffers are added. The floorplan script reports both figures, the
regions' against 58% and the whole spine's as routing sets it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (run T01)
     - Floorplan
     - Placed
   * - Placement regions
     - 58.0%
     - 62.0%
   * - Spine and channels
     - 16.6%
     - 17.8%

Repair buffers raised the regions from 58% to 62%.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Signals
     - Power
   * - Partition
     - M2 to M6, and M1 inside the cells
     - rails on M1 and M2, straps on M5 and M6
   * - Top
     - M2 to M7, and M1 inside the cells
     - M7 straps onto the partitions' M6, a mesh on M8 and M9

M7 is left open over the spine as well as over the partitions and the
keep-out. A routing blockage there would also cut the M7 straps that join the
partitions' grids, and the spine's buses run on the horizontal layers.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The partition's grid reaches M6. The top joins it with M7 straps and carries
a mesh on M8 and M9, fed at bump positions that sign-off takes as the
power sources. The specification's limit of 3% static drop per rail is shared
between the levels, since their drops add: 0.75% in the partition and 2.25% at
the top.

The split follows the macro powers (3.0 mW for each 256x64 and 2.0 mW for the
128x64, estimates). A partition draws 6 x 3.0 + 2.0 = 20 mW of SRAM power,
28.6 mA at 0.7 V, in a row of 137 x 42 um, which is 3.5 W/mm2. A partition's
grid carries only this current, over the few micrometres between the M7
landings and the cells. The top's mesh carries the current of all eight
partitions, 160 mW of SRAM power or 229 mA before the logic is counted, and
its heaviest load lies along the spine, where the macro rows of both rows meet.
One column puts 40 mW within 138 x 109 um there, 2.7 W/mm2 including the spine.
The top therefore takes three quarters of the budget, with wide M8 and M9
straps and bump sources over the two macro rows.

The kit's technology data give M8 and M9 no resistance, so the flow gives
them the extraction rules' values, and sign-off takes its own resistances for
every layer. Sign-off feeds a partition's whole power into its M6 pin straps
at one point, so the current runs sideways in those thin straps (0.38 ohm a
square, 0.29 um wide) to the nearest M7 strap. With the M7 straps at 10.8 um
this cost about 10 mV of a 16.5 mV drop (2.36% on VDD, run T13). At a 5.4 um
pitch the drop is 1.79% on VDD and 1.63% on VSS, against the partition's own
0.417%.

Clocking
--------

``core_clk`` enters at the west end. The top's tree runs along the spine to the
stages of each column and to each partition's clock pin, which stands among the
spine pins. Each partition builds its own tree, and the top balances its spine
registers against the insertion delay given in the partition's timing model.
The macros' clock pins hang on the same tree as the P4 and P5 registers, so the
read and the compare see little skew and the macro inputs need few hold
buffers. ``fab_clk`` has a small tree at the west end only. In ``shift`` both
clocks must arrive in phase from one source.

The completion and control stages are one column apart, about 142 um, which a
buffered wire crosses well within a cycle.

Timing budgets
--------------

Port budgets
~~~~~~~~~~~~

Each port with a budget is driven from or captured in a flop placed next to
its pin. A budget counts from the mean clock arrival at those registers. The
share inside the block is the period less the outside delay and the setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 12 24

   * - Ports
     - Clock
     - Mode
     - Outside
     - Inside
   * - ``smN_req_*``, ``smN_grp_*`` (top)
     - ``core_clk``
     - ``func``
     - 400 ps
     - 570 ps
   * - ``req_*``, ``grp_*`` inputs (partition)
     - ``core_clk``
     - ``func``
     - 490 ps
     - 480 ps
   * - ``req_*``, ``grp_*`` outputs (partition)
     - ``core_clk``
     - ``func``
     - 420 ps
     - 550 ps
   * - ``axi_*``
     - ``core_clk``
     - ``func``
     - 550 ps
     - 420 ps
   * - ``ahb_*``
     - ``fab_clk``
     - ``func``
     - 1.25 ns
     - 1.175 ns
   * - ``scan_*``
     - both
     - ``shift``
     - 4.0 ns
     - 5.93 to 5.97 ns

The SM abuts the block at the partition, so the SM's 400 ps applies at the
partition's lane pins too, and the top's own part of a lane path comes on top
of it. That part is the top's port buffer, the strip's wire and the offset
between the top's and the partition's mean clock arrivals. Flat timing of the
first routed top (run F02) measured it at 67.5 ps on ``req_*`` inputs and
67.8 ps on ``grp_*`` inputs, while on outputs it was below zero (the outside
part was 386.7 ps at most). The partition's lane inputs therefore take
400 + 68 + 22 = 490 ps outside, and its lane outputs 400 + 0 + 20 = 420 ps,
which leaves about 20 ps for a top that is built again to place its strip
differently. The locked 400 ps is a floor on the outside share, so the
larger shares meet it.

The raw resets are asynchronous and go only to their reset synchronizers. Like
the bridge's crossings, they are bounded by a maximum delay instead of a
budget.

Spine budgets
~~~~~~~~~~~~~

The spine ports have no budget among the specification's limits. The
partition's SDC gives every spine port the lane ports' split, 400 ps outside
and 570 ps inside, for inputs and outputs alike (``walk_req_*``,
``walk_done_*``, ``ctl_*``, ``stat_*``, ``core_rst_n``). The top drives each
spine input of a partition from a stage register beside the column, and
captures each spine output in one, within the outside share.

The plan had given the partition's outputs only 420 ps inside, so that the
top's wire of up to about 80 um to the column's 2:1 stage had 550 ps. The
built SDC gives that wire 400 ps. Flat timing of the routed top with the
partitions' parasitics checks every row of the partition's budget table
against 1.0 ns with 30 ps of setup uncertainty. Its first run on a routed top
(run F02) found the lane inputs' shortfall that section Port budgets
corrects.

ECO
---

The ECO is a functional change taken after netlist freeze (the customer's
requirements, section ECO, after netlist freeze). The customer has not approved
the out-of-range rule for its API, so both revisions ship.

In the base revision, P1 flags a lane whose tile coordinate does not fit its
8-bit key field. The flags travel with the lanes through P2 into the grouper.
``stat_overflow`` counts the flagged active lanes of the request that the
grouper has just loaded, taken from the grouper's copy of the flags, so
these registers have a real load and stay in the netlist for the ECO.
Otherwise an overflow lane is grouped and looked up with its truncated key.

Rule
~~~~

In the ECO revision, active overflow lanes match each other whatever their
keys, and match no other lane. An overflow lane that is not in ``req_mask``
takes no part, as in the base. The group of overflow lanes is formed when its
lowest lane is the lowest remaining lane, takes the skip path of an invalid
descriptor and returns frame zero, not resident, with no lookup and no walk.
It counts as neither hit nor miss, and ``stat_overflow`` counts as in the base.

A skip group is issued like any other group. It waits for a replay credit and
for ``lookup_stall`` to fall, keeps its place in the order, and reads no tag or
data macro (P4's lookup read is gated by the skip flag). A request whose
descriptor is invalid still skips every group, and its lanes' keys and flags
are formed from the descriptor entry as it stands, so its grouping follows the
ECO rule too. ``stat_overflow`` counts the flagged active lanes of every
request, whatever its descriptor.

For example, with ``req_mask`` 0x0003, lane 0 at x = 0x0105 (tile 261, which
overflows, truncated key 0x000005) and lane 1 at x = 0x0005 (key 0x000005), the
base revision forms one group {0, 1} and looks up tile 5. The ECO revision
forms {0}, which returns frame zero, and then {1}, which is looked up. Lanes 0
and 1 at x = 0x0105 and 0x0206 form one skip group {0, 1} in the ECO revision
and two looked-up groups in the base.

Design
~~~~~~

The rule is applied once, where the grouper reads P2's match matrix. For each
pair of lanes (``l``, ``u``), with the flags ``ov`` and the lane mask ``m`` of
the request in P2, the grouper uses

.. code-block:: text

   match'(l, u) = match(l, u) & ~ov(l) & ~ov(u)  |  m(l) & ov(l) & m(u) & ov(u)

in place of ``match(l, u)``. The diagonal stays the lane mask. Off the
diagonal, P2's match bit is already masked by both lanes' mask bits, so the
first term needs no mask of its own. Both legs read
the changed matrix: the first group of a request, which is taken from P2's row
as the request loads, and the held copy (``held_pairs``), from which the loop
picks every later group. The loop itself (pick the lowest remaining lane,
select its row, clear the row) is unchanged, and the changed matrix is still
an equivalence relation on the active lanes, so the loop still gives the
reference grouping.

A group skips when its request's descriptor is invalid or when its lead lane
overflows. ``lead`` is one-hot (the lowest lane of the group):

.. code-block:: text

   group_skip = held_skip | OR over lanes (lead & held_overflow)

Both ``lead`` and ``held_overflow`` are registers of the grouper that the base
already has, so the change needs no new flop, no new clock sink and no new
scan cell. The estimate of one flop in the customer's requirements is not
needed by this design.

The change is about 165 cells per partition: 16 gates for the active overflow
lanes, 16 inverters, 120 AND-OR gates (one for each pair) and about a dozen
gates for the skip. All of them sit in the grouper, inside its fence.

Three paths change, and each is timed on the routed base and after the ECO:

* The load leg (P2's matrix, flags and mask to ``held_pairs``, ``remaining``,
  ``lead`` and ``members``) gains one gate level on the match bits and two on
  the flags and the mask, and every mask bit gains about 16 loads.
* The skip path (``lead`` and ``held_overflow`` to P4's skip register) gains
  about four gate levels behind registers that drive little else.
* The loop from ``remaining`` through ``held_pairs`` back to ``remaining``
  gains nothing.

The ECO's own targets are therefore a non-negative setup slack at the slow
corner on the load leg and the skip path, and the loop's slack reported beside
the 150 ps of section Grouping loop, which the base must meet. Should the load
leg fall short, the rule can move ahead of P2's match register, where the flags
and the mask arrive a cycle earlier, at the cost of the same cells outside the
fence.

Room for the change
~~~~~~~~~~~~~~~~~~~

The grouper's fence is sized at 55% utilization, and the change needs about
20 um2, so the ECO uses free room in the fence and no spare cells. The ECO
takes out only the filler cells under the sites that its new cells take, and
fills what is left of those gaps again, so that the count of cells added and
moved stays near the count of new logic cells. The free
area of the fence is measured on the routed base. No spare flop is kept,
because the change needs none. For a later change that needs one, the
ungated ``core_clk`` leaves that clock the grouper's ``remaining``, ``lead``
and ``members`` registers are named in the integration notes with their sink
counts. The partition's pins and their timing arcs keep their meaning, and
the ECO revision's timing views are written again from its routed database.

Frozen items
~~~~~~~~~~~~

These are frozen for the ECO:

* the floorplans, the macros and their placement, and the clock tree,
* the partition's pins and outline,
* the top's netlist, placement and clock tree,
* the RTL and scripts of the base revision, so that the build still produces
  its database.

At most 300 cells may be added or moved in each partition, and a new flop
must join an existing clock leaf and scan chain.

Build
~~~~~

The RTL and bench change is a patch that the build applies to a copy of the
RTL and the bench. The reference model and its generator take the revision
as a switch, and the ECO's expected groups and directed cases are data files
of their own, so the base's files stay as they are. The ECO is a script on
the base revision's routed partition database. It finds the grouper's cells
and nets by query, adds the cells above inside the fence, legalizes them with
every other cell locked, and routes only the changed nets again. The top's ECO
revision keeps the base top's database and reads the ECO partition's views and
layout. Both ECO sign-off configurations carry the same limits, a table of the
frozen items and their own targets: cells added plus cells moved, and the
grouping loop's setup slack against the 150 ps of section Grouping loop.

Verification
------------

A reference model in Python gives, for any stream of requests, page tables and
descriptors, the group stream of each partition, with the grouping order cycle
by cycle, for either revision.

The replay and walk protocol is held in two Murphi models, at the smallest
sizes at which requests collide. A message model covers the partitions, the
arbiter, the PWT, the walker and an L2 that returns beats in any order, and
treats a message that a state does not expect as an error. A cycle model covers
P4 to P6 with a stand-in for the PWT, with all their tables and only the stalls
and bypasses given above. Both check ownership, data, order and deadlock, run
outside CI (``make model``) and pass in about a minute each. Their finding is
the fill buffer compare of section Fills. Variants that each take one rule out
fail, which shows that the replay credits, the bypass rules, matching on lines,
the table's grant rule, the merge refusal and the handling of error completions
are each needed. The models' sizes, the choices that the cycle model's writer
had to make where this document leaves the timing open, what each model leaves
out, and the runs at larger sizes are given in the protocol models'
description.

One self-checking top-level testbench is written from this specification and
the interface description by someone other than the RTL's author. It drives
eight SMs, an AHB-Lite master and an L2 model that returns AXI beats out of
order, with random latency and back-pressure. It serves both levels and checks
partition 0 at the partition level. Each reset is tested alone, in mid-traffic,
with an access in the first cycle after it ends. The runs that cover each
finding of the design review are listed in the design review table. Its
workload run prints three figures, and records the rates below them:

.. list-table::
   :header-rows: 1
   :widths: 26 44 14 16

   * - Figure
     - Measured as
     - Limit
     - Workload run
   * - ``group_rate_pct``
     - groups per cycle and partition over a window of hits, the lowest of the
       eight, in percent
     - at least 100
     - 100
   * - ``walk_rate_pct``
     - new walks accepted per cycle at the walker over 1,000 cycles, with every
       partition missing on distinct lines with directory hits and an L2 that
       answers in 8 cycles, in percent
     - at least 100
     - 100
   * - ``hit_latency_cycles``
     - cycles from acceptance to the first group, for a lone request that hits
     - at most 8
     - 6
   * - Group rate with misses
     - mean of the eight partitions, 7.1% of groups missing, directory hits, L2
       in 8 to 20 cycles
     - recorded
     - 62%
   * - Two-level walks
     - new walks per cycle, L2 in 8 cycles
     - recorded
     - 49%
   * - Slow L2
     - new one-level walks per cycle, L2 in 40 cycles
     - recorded
     - 35%

These figures come from the workload run with seed 2 on the RTL of commit
``072b547``. The activity for power is to come from the workload run, which
writes no activity file yet.

The ECO revision is checked by the same testbench, patched in a copy that
``make eco-rtl`` builds in ``build/eco`` together with the patched RTL. In the
copy the scoreboard groups the active overflow lanes of a request on their
own, expects frame zero, not resident, for their group and leaves that group
out of the hit and miss counts, so every run checks the ECO rule in the
traffic it makes. The ECO design files keep the base's twelve runs, which is
the most that a bench may have, and the ECO's own cases run inside two of
them. You run them at both levels with ``make eco-bench``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run (ECO revision)
     - What the patched bench adds
   * - ``overflow``
     - The twelve ECO cases of ``tests/cases/eco_cases_requests.memh``, one at
       a time in partition 0, against the model's groups, with the change of
       ``OVERFLOW_COUNT``, ``HIT_COUNT`` plus ``MISS_COUNT`` and
       ``WALK_COUNT`` for each and no L2 read for a request that has no group
       to look up. Overflow groups behind a miss whose walk takes 150 cycles,
       none of which may return before it. Overflow traffic under
       ``grp_ready`` stalls. A core reset with overflow groups outstanding,
       and requests with overflow lanes from the first cycle after it.
   * - ``model``
     - The model's 200 requests against ``tests/cases/eco_groups.memh``, the
       ECO revision's groups that the generator writes with ``--eco``.
   * - ``desc_update``
     - One uncounted write opens the descriptor sweep, so that every counted
       write follows a release of the hold. Without it the first write met no
       request of the old shape with seed 6 in the ECO revision, and with seed
       16 in the base revision's bench, which is unchanged.

The ECO cases hold the three failing cases of the design review's rows E1
and E3 (a lane at x = 0x0105 beside one at 0x0005, two overflow lanes of
different truncated keys, and an inactive overflow lane at x = 0xFFFF),
sixteen overflow lanes, overflow lanes among in-range lanes on all three axes,
an invalid descriptor with overflow lanes, and an empty mask. In the first
runs of the ECO revision, both ECO configurations passed lock, design and
bench, and coverage reached 100% of the lines and branches at both levels.
The benches caught 29 of 30 mutants and 20 of 20 in control logic at the
partition, and 28 of 30 and 19 of 20 at the top. Every mutant drawn in the
grouper's new logic was caught. The four survivors lie in base logic (the
victim way of a fill that finds its line already held, the west end's reset
gate, the register bridge's busy flag and the group port's load of idle data)
and survive in the base revision's runs too.

The project's own scripts cover what the sign-off command does not: a scan
shift simulation through every chain, a short four-state simulation in which
no control output is unknown after reset, flat timing across the hierarchy
with the spine budgets above, and each target that the sign-off command does
not measure. A script in CI holds the placed design and the flow's settings to
this floorplan (utilization, keep-out, pin sides, macro orientation, chains
and routing layers). The results of these checks, at both levels and for
both revisions, stand in the README's table of targets and in the records of
runs/.
