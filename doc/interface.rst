Anqing-STT interface
====================

This document gives what can be seen at the ports and registers of both levels,
fully enough to verify the design from it. The partition is ``stt_part`` and the
top is ``anqing_stt``. All times are in cycles of ``core_clk`` unless a port is
on ``fab_clk``.

Data formats
------------

Lane coordinates and tile keys
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane ``i`` (0 to 15) of a request carries ``x``, ``y`` and ``z`` in bits
``16*i+15`` to ``16*i`` of ``req_x``, ``req_y`` and ``req_z``. A lane takes
part only when its bit in ``req_mask`` is set.

The descriptor named by ``req_desc`` gives the tile shape as three shift
amounts. Each lane forms its tile coordinates and key as follows.

.. code-block:: text

   tx = x >> shift_x      ty = y >> shift_y      tz = z >> shift_z
   key[23:0] = { tz[7:0], ty[7:0], tx[7:0] }
   overflow  = (tx > 255) | (ty > 255) | (tz > 255)

A lane whose tile coordinate does not fit its 8-bit key field is an overflow
lane. In the base revision it is counted in ``OVERFLOW_COUNT`` and is otherwise
grouped and looked up with its truncated key.

The key splits into these fields:

===============  ==============  =====================================================
Field            Bits            Use
===============  ==============  =====================================================
entry            ``key[0]``      selects one of the two leaf entries of a line
line             ``key[23:1]``   unit of caching, walking, merging and completion
set              ``key[8:1]``    leaf-cache set (256 sets)
cache tag        ``key[23:9]``   stored with the descriptor index in the leaf cache
directory index  ``key[23:9]``   entry of the descriptor's directory table
leaf index       ``key[8:0]``    entry of the leaf table
===============  ==============  =====================================================

Descriptors
~~~~~~~~~~~

There are 16 descriptors. Each has a valid bit, three shifts of 4 bits and a
directory base, a 28-bit page number (the byte address is ``base << 12``).
A request that names an invalid descriptor is grouped as usual, and each of
its groups returns frame zero, not resident, with no lookup and no walk.

Page tables in L2
~~~~~~~~~~~~~~~~~

The walk is two levels deep. Both tables are little-endian in L2.

=================  =====================================  ==========================================
Table              Address of the entry                   Entry
=================  =====================================  ==========================================
Directory          ``(dir_base << 12) + 8 * key[23:9]``   64 bits: ``[27:0]`` leaf-table page, ``[63]`` valid
Leaf               ``(leaf_page << 12) + 4 * key[8:0]``   32 bits: ``[27:0]`` frame, ``[28]`` resident, ``[31]`` valid
=================  =====================================  ==========================================

Addresses wrap at 2\ :sup:`40`.

One leaf read is one 64-bit beat at ``(leaf_page << 12) + 8 * key[8:1]`` and
returns both entries of the line, the even entry in bits ``[31:0]``.
A directory read is one beat at the directory entry's address.

The result of a lane is the entry of its key. A group returns the entry's frame
and resident bit when the entry is valid, and frame zero, not resident, when it
is not. A walk whose directory entry is not valid returns frame zero, not
resident, for the whole line and fills neither cache. A walk that receives an
AXI error response on either read returns frame zero, not resident, counts
one error in ``AXI_ERROR_COUNT`` and fills neither cache.

Partition ports (``stt_part``)
------------------------------

Every input is sampled and every output is driven on the rising edge of
``core_clk``. The lane ports (``req_*`` and ``grp_*``) are registered next to
their pins, on both sides.

===================  =====  ======  ==========================================================
Port                 Width  Dir     Meaning
===================  =====  ======  ==========================================================
core_clk             1      in      clock, 1.0 GHz
core_rst_n           1      in      synchronous reset, active low
req_valid            1      in      request valid
req_ready            1      out     request accepted when both are high; from a register
req_x, req_y, req_z  256    in      16 lanes of 16 bits
req_mask             16     in      active lanes
req_desc             4      in      descriptor index
req_tag              8      in      request tag, returned with each group
grp_valid            1      out     group valid; held with its data until accepted
grp_ready            1      in      group accepted when both are high
grp_frame            28     out     frame of the group's tile
grp_resident         1      out     the frame is resident
grp_mask             16     out     lanes of the group
grp_tag              8      out     tag of the group's request
walk_req_valid       1      out     walk request valid
walk_req_ready       1      in      walk request accepted
walk_req_desc        4      out     descriptor of the walk
walk_req_key         23     out     line of the walk (``key[23:1]``)
walk_req_dir_hit     1      out     the directory cache held the leaf-table page
walk_req_leaf_base   28     out     that page, when ``walk_req_dir_hit`` is set
walk_done_valid      1      in      a completion for a walk that this partition requested
walk_done_desc       4      in      descriptor of the completion
walk_done_key        23     in      line of the completion
walk_done_data       64     in      both leaf entries of the line
walk_done_dir_fill   1      in      the walk read the directory; fill the directory cache
walk_done_leaf_base  28     in      the directory entry's leaf-table page
walk_done_error      1      in      the walk ended in an AXI error or an invalid directory entry
ctl_hold             1      in      stop accepting requests and drain
ctl_desc_we          1      in      write one descriptor of the shadow table
ctl_desc_index       4      in      index of that descriptor
ctl_desc_data        13     in      ``{shift_z, shift_y, shift_x, valid}``
ctl_inval            1      in      start a sweep of the leaf and directory caches
stat_overflow        5      out     overflow lanes of the request loaded into the grouper
stat_hit             1      out     a group hit in the leaf cache
stat_miss            1      out     a group missed in the leaf cache
stat_quiet           1      out     drained under ``ctl_hold``, see below
scan_en              1      in      scan shift enable
scan_mode            1      in      scan test mode
scan_in              2      in      scan chain inputs
scan_out             2      out     scan chain outputs
===================  =====  ======  ==========================================================

``walk_done_error`` is set for an invalid directory entry as well as for an AXI
error, because both return frame zero and fill nothing. Only the top counts the
two apart.

Request and group ports
~~~~~~~~~~~~~~~~~~~~~~~

The request port is a valid and ready handshake. ``req_ready`` comes from a
register. The port holds a request in its main register and has one skid slot,
which takes a request accepted in the cycle in which the main register cannot
pass its own on; ``req_ready`` falls at the next edge. A request with an empty
``req_mask`` is accepted and returns no group. It takes one grouper cycle, in
which no group is issued.

Each request is split into groups, one for each distinct key among its active
lanes. The groups of a request are formed in order of their lowest lane: the
first group holds the lowest active lane and every active lane with the same
key, the second group the lowest remaining lane and its matches, and so on.
Groups leave the partition in exactly the order in which they were formed,
across requests too, whatever order their walks finish in. The SM knows that a
request is complete when the masks of its groups add up to its ``req_mask``.

With no contention, a request that hits shows its first group on
``grp_valid`` 6 cycles after the edge that accepted it, and the partition gives
one group every cycle while ``grp_ready`` is high and the groups hit.

``req_ready`` is low while the partition's ``core_rst_n`` is low, during the
cache sweep that follows every reset (256 cycles), during a sweep started by
``ctl_inval``, while ``ctl_hold`` is high, and while the skid slot is full. At
the top, the core reset reaches each partition through registered stages, so
the lane ports of a partition in column c (partitions c and c + 4) stop
within c + 2 cycles after ``core_rst_n`` falls, 5 cycles at most, and ``req_ready`` rises no earlier than 256 cycles after it rises.
The last transfer on either port can take place at the (c + 2)-th rising edge
of ``core_clk`` after the fall, and a request taken after the fall is lost.

Walks and completions
~~~~~~~~~~~~~~~~~~~~~

A group that misses in the leaf cache enters the replay queue and waits. A walk
request is sent for its line unless an older waiting entry of the queue has the
same descriptor and line. Walk requests leave the replay queue oldest first, so
back-pressure on ``walk_req_ready`` never stalls the lookup. The payload is held
stable while ``walk_req_valid`` is high and ``walk_req_ready`` low.

A completion resolves every waiting entry with its descriptor and line, an
entry written in the same cycle included, and every group in the lookup stages
with that line. A completion that resolves nothing still fills the cache. A
completion with ``walk_done_error`` resolves its groups with frame zero, not
resident, and fills nothing. The partition accepts a completion in every cycle
and never pushes back. When its two-entry fill buffer is full, the fill is
dropped, which costs only a later miss.

Control and status
~~~~~~~~~~~~~~~~~~

The top raises ``ctl_hold`` before it changes a descriptor or sweeps the
caches. ``stat_quiet`` is high only while ``ctl_hold`` has been high for at least
one cycle and the request port with its skid slot, key formation, matching, the grouper, the lookup
stages, the replay queue and the fill buffer are all empty, no completion is
arriving and no sweep is running. A group held in the output register or its skid
slot does not count, since it is already resolved. ``stat_quiet`` falls in the cycle after
``ctl_hold`` falls.

``ctl_desc_we`` writes the shadow descriptor at once. ``ctl_inval`` starts a
sweep of 256 cycles, which clears every tag of the leaf cache and every entry of
the directory cache. The same sweep starts by itself when ``core_rst_n`` rises.

``stat_overflow`` gives the number of a request's active lanes that overflow,
for one cycle. For a lone request accepted at edge 0 and loaded into the grouper
at edge 3, it is driven from edge 4 to edge 5, and it is zero in every cycle
that carries no count. ``stat_hit`` and
``stat_miss`` pulse once for each group looked up; groups of an invalid
descriptor count as neither. A hit is a tag match. A group that takes its result
from the fill buffer or from a completion during the lookup counts as a miss.

Top ports (``anqing_stt``)
--------------------------

SM ``n`` (0 to 7) connects to partition ``n`` through ports with the prefixes
``smN_req_`` and ``smN_grp_``, which behave as the partition's lane ports above
(for example ``sm3_req_valid``). Partitions 0 to 3 form the north row and 4 to 7
the south row.

================  =====  ====  =============================================================
Port              Width  Dir   Meaning
================  =====  ====  =============================================================
core_clk          1      in    core clock, 1.0 GHz
core_rst_n        1      in    core reset and the AXI interface's ``ARESETn``, active low
fab_clk           1      in    register bus clock, up to 400 MHz, asynchronous to ``core_clk``
fab_rst_n         1      in    register bus reset request, active low
ahb_hresetn       1      out   ``HRESETn`` for the AHB-Lite bus, from the slave's reset synchronizer
ahb_hsel          1      in    slave select
ahb_haddr         12     in    byte address
ahb_htrans        2      in    transfer type
ahb_hwrite        1      in    write
ahb_hsize         3      in    size; only word transfers are supported
ahb_hburst        3      in    burst type; bursts are taken as single transfers
ahb_hprot         4      in    protection, not used
ahb_hwdata        32     in    write data
ahb_hready        1      in    previous transfer complete
ahb_hreadyout     1      out   this slave's transfer complete
ahb_hresp         1      out   error response
ahb_hrdata        32     out   read data
axi_arvalid       1      out   read address valid
axi_arready       1      in    read address ready
axi_araddr        40     out   byte address, 8-byte aligned
axi_arid          4      out   the walk's pending-walk table index
axi_arlen         8      out   always 0, one beat
axi_arsize        3      out   always 3, eight bytes
axi_arburst       2      out   always 1, INCR
axi_arcache       4      out   always ``0b1111``, write-back, read- and write-allocate
axi_arprot        3      out   always 0, an unprivileged, secure data access
axi_rvalid        1      in    read data valid
axi_rready        1      out   read data ready
axi_rdata         64     in    read data
axi_rid           4      in    read ID
axi_rresp         2      in    read response; SLVERR and DECERR are errors
axi_rlast         1      in    last beat, always set by L2
scan_en           1      in    scan shift enable
scan_mode         1      in    scan test mode
scan_in           16     in    scan chain inputs
scan_out          16     out   scan chain outputs
================  =====  ====  =============================================================

Reads are issued at most one a cycle, and every ID is in use by at most one
read at a time. Beats may return in any order. ``axi_rready`` is low while
``core_rst_n`` is low and rises within five ``core_clk`` cycles after it rises.

Registers
---------

Registers are 32 bits wide and are reached over AHB-Lite on ``fab_clk``. An
access other than a word access, an access to an address not listed below, and
any access except to ``ID`` while the core domain is in reset, receive an ERROR
response. Every register except ``ID`` lives in the core domain, so each access
to one takes a few wait states for the crossing. A write to a read-only
register completes with OKAY and changes nothing. A word access to ``ID`` never
waits for the bridge or its clear handshake and gets OKAY, in a core reset too.
HREADYOUT is high at every ``fab_clk`` edge that samples ``ahb_hresetn`` low,
the first included, and idle cycles get a zero-wait OKAY, as AMBA requires.

A write to ``DESC_CFG``, ``DESC_BASE`` or ``CTRL`` holds the bus in wait states
until the block has drained, and draining needs every SM to take its groups. An
SM that holds ``grp_ready`` low therefore holds the register bus too.

==========  ===================  ======  ===================================================================
Offset      Name                 Access  Contents
==========  ===================  ======  ===================================================================
0x000       ``ID``               RO      ``0x5354_0100``
0x004       ``CTRL``             WO      ``[0]`` invalidate: write 1 to sweep both caches; reads as 0
0x008       ``STATUS``           RO      ``[4:0]`` pending-walk table entries in use
0x010       ``HIT_COUNT``        RO      leaf-cache hits of all partitions
0x014       ``MISS_COUNT``       RO      leaf-cache misses of all partitions
0x018       ``OVERFLOW_COUNT``   RO      overflow lanes of all partitions
0x01C       ``WALK_COUNT``       RO      walks allocated in the pending-walk table
0x020       ``AXI_ERROR_COUNT``  RO      walks ended by an AXI error response
0x100+8n    ``DESC_CFG[n]``      RW      ``[0]`` valid, ``[7:4]`` shift_x, ``[11:8]`` shift_y, ``[15:12]`` shift_z
0x104+8n    ``DESC_BASE[n]``     RW      ``[27:0]`` directory base page
==========  ===================  ======  ===================================================================

The counters wrap at 2\ :sup:`32`, are cleared by a core reset, and ignore writes.
Unused bits read as zero. A core reset clears every ``DESC_CFG`` and ``DESC_BASE``,
so every descriptor starts invalid with zero shifts, in the top's table and in
every partition's shadow table.

A write to ``DESC_CFG``, ``DESC_BASE`` or ``CTRL`` is applied only when the block
is quiet. The top raises ``ctl_hold`` to every partition, which stops accepting
requests and drains. Walks of requests accepted before the hold are still
granted and completed, since the partitions can drain only through them. The
top then waits until every partition reports
``stat_quiet`` and the pending-walk table is empty, updates its table and the
partitions' shadow tables (or starts the sweep and waits for its end), and
lowers ``ctl_hold``. A write to ``DESC_BASE`` also sweeps both caches after the
update, because the cache tags hold the descriptor index and not its base, so
lines cached under the old base must not answer under the new one. A write to
``DESC_CFG`` alone needs no sweep: a line is found by descriptor index and key,
and its contents depend only on the key and the base. The AHB write completes after that. The round trip of the
control and status stages is at most 10 cycles, so the top disregards
``stat_quiet`` for 16 cycles after it raises ``ctl_hold``. Every request that
was accepted before the hold is finished under the old descriptor, and every
request accepted after it under the new one.

Where requests meet
-------------------

============================================================  ================================================================
Case                                                          Outcome
============================================================  ================================================================
Two groups of one partition on one line                       one walk; the second waits on the first's completion
Two partitions miss on one line                               merged in the pending-walk table into one AXI read; both complete
Two partitions' walk requests in one cycle                    round-robin at each stage; the order between them is free
A completion in the cycle a group of its line enters          the group is resolved by it and sends no walk
the replay queue
A completion while a group of its line is in the lookup       the group takes the completion's result, even where its tags hit
A lookup that reads the tags before a pending fill is         the group takes its result from the fill buffer
written
A fill of a line already held in a way                        that way is rewritten; a set never holds a line twice
A completion while the fill buffer is full                    the fill is dropped; the waiting groups still resolve
Merge into a table entry whose completion leaves that cycle   not merged; the request takes a new entry
AXI error on a directory or leaf read                         frame zero, not resident, no fill, counted
Descriptor write or invalidation in traffic                   earlier requests finish under the old table, later ones under the new
Core reset alone                                              every partition, the walker and the pending-walk table restart
                                                              empty; L2 resets with it, so no beat from before the reset
                                                              arrives; groups in flight are lost; the caches are swept
First request after a core reset                              waits for the sweep (``req_ready`` low for 256 cycles)
Fab reset alone                                               the core domain runs on; a register write in flight is applied
                                                              whole or not at all; the next access to a register other than
                                                              ``ID`` waits until the bridge has cleared
First AHB access after a fab reset                            the bus leaves reset with ``ahb_hresetn``, on the same edge as
                                                              the slave, so the first address phase is taken
AHB access while the core domain is in reset                  ERROR response, except for ``ID``
Core reset while an access waits for the bridge, or for its   ERROR response
clear handshake after a fab reset
Overflow lanes of a request on an invalid descriptor          counted, with that descriptor's shifts
============================================================  ================================================================
