R13: scan shift in the partition's repair
=========================================

The first routed partition was repaired in the functional mode alone, where
``scan_en`` is held at 0 by case analysis. Its timing sign-off failed on the
scan enable's buffer tree, which the repair never saw:

::

   FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 10 pins over; worst rebuffer4395/A 0.3842 ns (at most 0.32)
        fail slew/shift/SS: 10 pins over; worst rebuffer4395/A 0.3842 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
        fail hold/shift/FF: -0.002493 ns (at least 0), scan_en to u_lookup/compare_tag[3]$_DFFE_PP_/SE

One ``INVx1`` in the tree drove nine ``INVx4``. The scan inputs' own hold
paths were already repaired in the functional mode, since the scan flops' SI
checks do not depend on ``scan_en``.

The clock tree, route and final stages now read both modes: the functional
constraints in the session's first mode and the shift constraints in a second,
each timed at the slow and the fast corner. Every repair then sees all four.

=======================================  ============  ==========
Sign-off figure                          Func only     Both modes
=======================================  ============  ==========
Slew over the limit at SS                10 pins       0
Hold at SS, shift                        +1.9 ps       +37.3 ps
Hold at FF, shift                        -2.5 ps       +12.0 ps
Hold at FF, func                         +11.6 ps      +12.0 ps
Setup at SS, func                        +115.4 ps     +97.3 ps
=======================================  ============  ==========

The "func only" column is a timing-only sign-off run on a scratch build of the
working copy before commit ``9e2f642``; the other column is the full run R14.
The two layouts differ in more than the modes, so the setup figures are not a
measure of the change.
