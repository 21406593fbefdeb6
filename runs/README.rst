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
