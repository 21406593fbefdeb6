Runs
====

Each row is one run of the flow on a level, at the commit given. Slack is in
ps at the slow corner with 5% derates and the specification's uncertainty.
Before the clock tree the clocks are ideal. Overflow is global-route overflow.
A dash means that the stage was not reached. Runs that decided something have
a record in this folder, named by the run.

===  ==============  ==========  ========================  ======  ===  =====  ========  ===  =========
Run  Commit          Level       Stage reached             WNS     TNS  Hold   Overflow  DRC  Cell area
===  ==============  ==========  ========================  ======  ===  =====  ========  ===  =========
R01  bb2ff95         stt_part    synthesis                 \-      \-   \-     \-        \-   7,967 um2
P01  185df9d         stt_part    global route              +69.2   0    \-     0         \-   \-
P02  185df9d         stt_part    global route              +56.6   0    \-     0         \-   \-
P03  aebfab0         stt_part    global route              +51.5   0    \-     0         \-   8,790 um2
P04  6e56eca         stt_part    global route              +42.4   0    \-     0         \-   \-
P05  73f98b0         stt_part    global route              +10.0   0    \-     0         \-   8,831 um2
P06  c760cd7         stt_part    placement                 +56.5   0    \-     \-        \-   8,804 um2
R11  before 9e2f642  stt_part    clock tree                +0.2    0    \-     \-        \-   9,349 um2
R12  before 9e2f642  stt_part    detailed route (stopped)  \-      \-   \-     0         \-   \-
R13  before 9e2f642  stt_part    sign-off, timing only     +115.4  0    -2.5   0         \-   \-
R14  af1e99b         stt_part    sign-off (PASS)           +97.3   0    +12.0  0         0    9,228 um2
T01  31af342         anqing_stt  global route              +18.4   0    +13.0  0         \-   3,375 um2
T11  before 4898a9f  anqing_stt  clock tree                -124    \-   -62    \-        \-   \-
T12  4898a9f         anqing_stt  detailed route            -101.0  \-   +1.9   1         1    \-
T13  976e9d5         anqing_stt  sign-off (FAIL)           +47.8   0    -27.6  1         1    3,735 um2
R15  a4ee70e         stt_part    sign-off (PASS)           +97.3   0    +12.0  0         0    9,228 um2
T14  6aabc86         anqing_stt  sign-off (stopped)        +10.0   0    +9.9   2         1    3,874 um2
T15  3c28697         anqing_stt  sign-off (FAIL)           +12.7   0    +11.2  2         0    3,707 um2
F02  3c28697         both        flat timing               -5.8    -38  +11.2  \-        \-   \-
E01  19bf80c         stt_part    ECO, routed               +92.6   0    +12.0  \-        0    9,247 um2
H01  49e50ce         both        hand-off (FAIL)           \-      \-   \-     \-        \-   \-
H02  801ec60         both        hand-off (PASS)           \-      \-   \-     \-        \-   \-
R16  dd67366         stt_part    sign-off (FAIL, record)   +93.5   0    +12.4  0         0    4,636 um2
E02  d91de67         stt_part    ECO, sign-off (FAIL)      +92.8   0    +12.4  \-        0    4,655 um2
S01  a41b2ab         stt_part    sign-off (PASS)           +93.5   0    +12.4  0         0    4,636 um2
S01  a41b2ab         anqing_stt  sign-off (FAIL, levels)   +34.5   0    +5.6   0         0    3,832 um2
S01  a41b2ab         stt_part    ECO, sign-off (PASS)      +92.8   0    +12.4  \-        0    4,655 um2
S01  a41b2ab         anqing_stt  ECO, sign-off (FAIL)      +34.5   0    +5.6   0         0    3,832 um2
F03  a41b2ab         both        flat timing, both (PASS)  +34.5   0    +5.5   \-        \-   \-
S02  d84cf83         stt_part    sign-off (PASS)           +93.5   0    +12.4  0         0    4,636 um2
S02  d84cf83         anqing_stt  sign-off (killed; rel.    +34.5   0    +5.6   0         0    3,832 um2
                                 PASS)
S02  d84cf83         stt_part    ECO, sign-off (PASS)      +92.8   0    +12.4  \-        0    4,655 um2
S02  d84cf83         anqing_stt  ECO, sign-off (PASS)      +34.5   0    +5.6   0         0    3,832 um2
S03  e22ea82         stt_part    sign-off (PASS)           +93.5   0    +12.4  0         0    4,636 um2
S03  e22ea82         anqing_stt  sign-off (killed)         \-      \-   \-     0         \-   \-
S03  e22ea82         stt_part    ECO, sign-off (PASS)      +92.8   0    +12.4  \-        0    4,655 um2
S03  e22ea82         anqing_stt  ECO, sign-off (stopped)   \-      \-   \-     0         \-   \-
S04  e22ea82         stt_part    sign-off (PASS)           +93.5   0    +12.4  0         0    4,636 um2
S04  e22ea82         anqing_stt  sign-off (PASS)           +34.5   0    +5.6   0         0    3,832 um2
S04  e22ea82         stt_part    ECO, sign-off (PASS)      +92.8   0    +12.4  \-        0    4,655 um2
S04  e22ea82         anqing_stt  ECO, sign-off (PASS)      +34.5   0    +5.6   0         0    3,832 um2
S04  e22ea82         both        flat timing, both (PASS)  +34.5   0    +5.5   \-        \-   \-
F04  a3a0d91         both        flat timing, flow's SPEF  \-      \-   +6.1   \-        \-   \-
R17  6122594         stt_part    GDS, flow's timing        +50.4   0    +6.0   0         \-   \-
T16  6122594         anqing_stt  GDS, flow's timing        +15.7   0    +6.2   0         \-   \-
F05  6122594         both        flat timing, flow's SPEF  +15.2   0    +5.8   \-        \-   \-
S05  6122594         stt_part    sign-off (FAIL, sdc)      +128.1  0    +12.0  0         0    4,598 um2
S05  6122594         stt_part    ECO sign-off (FAIL, sdc)  +127.2  0    +12.0  \-        0    4,617 um2
S05  6122594         anqing_stt  sign-off (stopped)        \-      \-   \-     0         \-   \-
S06  a873d5f         stt_part    sign-off (PASS)           +128.1  0    +12.0  0         0    4,598 um2
S06  a873d5f         stt_part    ECO, sign-off (PASS)      +127.2  0    +12.0  \-        0    4,617 um2
S06  a873d5f         anqing_stt  sign-off (FAIL, electr.)  +16.0   0    +4.6   0         0    3,762 um2
S06  a873d5f         anqing_stt  ECO, sign-off (FAIL)      +16.0   0    +4.6   0         0    3,762 um2
S06  a873d5f         both        flat timing, both (PASS)  +12.3   0    +3.9   \-        \-   \-
S07  5061d4e         stt_part    sign-off (PASS)           +93.5   0    +12.4  0         0    4,636 um2
S07  5061d4e         anqing_stt  sign-off (PASS)           +20.9   0    +4.6   0         0    3,734 um2
S07  5061d4e         stt_part    ECO, sign-off (PASS)      +92.8   0    +12.4  \-        0    4,655 um2
S07  5061d4e         anqing_stt  ECO, sign-off (PASS)      +20.9   0    +4.6   0         0    3,734 um2
S07  5061d4e         both        flat timing, both (PASS)  +14.2   0    +4.6   \-        \-   \-
===  ==============  ==========  ========================  ======  ===  =====  ========  ===  =========

Records:

- R01, the replay queue depth: ``r01_replay_depth.rst``.
- P01 to P06, the partition's first placements: ``p01_partition_place.rst``.
- R11 to R14, the partition's clock tree, routing, shift mode and sign-off:
  ``r11_part_clock_tree.rst`` to ``r14_part_signoff.rst``, with excerpts of
  the sign-off report in ``excerpts/``.
- T01, the top's first placement and global route: ``t01_top_place.rst``.
- T11 and T12, the top's first clock tree and detailed route:
  ``t11_top_clock_tree.rst`` and ``t12_top_route.rst``. T12's TNS is
  -2,029 ps, and its figures rest on the layout tool's own extraction and on
  the partition's routed views.
- T13, the top's first full sign-off: ``t13_top_signoff.rst``, with an
  excerpt of the report in ``excerpts/``. Its DRC count is the deck's, on 320
  of the die's 1,596 windows.
- R15, the partition's second sign-off, on the same layout as R14:
  ``r15_part_signoff.rst``.
- T14 and T15, the top's hold, drop and routing layers closed, and its
  sign-off: ``t14_top_signoff.rst`` and ``t15_top_signoff.rst``. From T14 on,
  overflow is that of the global route inside the detailed-routing stage,
  which detailed routing cleared, and the top's slack is sign-off's.
- F02, flat timing of the routed top of T15 with its eight partitions:
  ``f02_flat_timing.rst``.
- E01, the partition's ECO on the routed partition of R14, with the ECO top
  streamed from it: ``e01_part_eco.rst``. Its slack is the layout tool's
  plain timing of the extracted wires, not sign-off's, and its DRC count is
  the router's own check.
- H01, the base revision's hand-off views, their read-back and the comparison
  of their constraints with sign-off's: ``h01_handoff.rst``. It fails on the
  module ``stt_clock_gate``, which both levels' netlists define.
- H02, the hand-off views of both revisions from the rebuilt layouts, which
  read back clean and whose constraints match sign-off's:
  ``h02_handoff.rst``.
- R16, the partition rebuilt with the top's part of the lane paths in its
  budget and its views derated: ``r16_part_signoff.rst``. From R16 on, the
  cell area is sign-off's area of the standard cells, the SRAMs and
  partitions aside, and the top's overflow is that of the global route in the
  routing stage.
- E02, the ECO on the rebuilt base and the first sign-off of the ECO
  partition: ``e02_part_eco.rst``.
- S01, ``make signoff`` from a clean checkout, both revisions at both levels,
  with the ``--release`` runs, the hand-off and the DRC draws on that build:
  ``s01_signoff.rst``. The ECO rows' verdicts are those of the
  configurations ``stt_part-eco`` and ``anqing_stt-eco``.
- F03, flat timing of both revisions on the layouts of S01:
  ``f03_flat_timing.rst``.
- S02, ``make signoff`` from a clean checkout of ``d84cf83`` with ``make
  release`` beside it, the top's two more DRC draws and the hand-off on that
  build: ``s02_signoff.rst``. The base top's sign-off run was killed for want
  of memory; its row gives the figures of its release run on the same build.
- S03, ``make signoff`` from a clean checkout of ``e22ea82`` with the
  partitions' release runs beside it: ``s03_signoff.rst``. The base top's
  sign-off run was killed for want of memory, and the run was stopped.
- S04, ``make signoff`` from a clean checkout of ``e22ea82`` (release 1.0),
  run alone, with flat timing of both revisions, then the ``--release`` runs
  and the hand-off on that build: ``s04_signoff.rst``.
- F04, R17, T16 and F05, the spine inputs' minimum delays measured on a
  rebuild of ``a3a0d91``, set, and both levels built again:
  ``r17_spine_minimum.rst``. Their slack is the layout tool's own, and the
  flat sessions read the flow's SPEF (F04 at the fast corner only); none of
  them is a sign-off run.
- S05 and S06, ``make signoff`` of the spine inputs' minimum delays:
  ``s05_signoff.rst`` and ``s06_signoff.rst``. S05 failed the partitions'
  ``sdc`` check on the project's own sign-off configurations and was stopped;
  S06 signed off both partitions, and both tops failed ``port_buffers``. The
  change was then taken back, so these layouts are not those of ``main``.
- S07, ``make signoff`` from a clean checkout of ``5061d4e``, which lays out
  the top anew with the walk reads' memory type and HREADYOUT in a fab reset
  mended, with flat timing of both revisions, then the ``--release`` runs,
  the hand-off and a further DRC draw of the top on that build:
  ``s07_signoff.rst``.
- B01 and B02, bench runs, not layout runs: the bus ports' new bench checks
  against the RTL before the mend of ``527cdb1``, and the walk rate with L2 at
  8 to 12 cycles: ``b01_bus_bench.rst``.
