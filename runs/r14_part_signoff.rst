R14: sign-off of the routed partition
=====================================

The partition was built from synthesis to GDS and views with ``make
stt_part-final stt_part-views`` and signed off three times in full with
``make stt_part-signoff``, first at commit ``9e2f642`` and last at
``af1e99b``. The flow gave the same layout each time, so the runs differ only
in the configuration and in the top-level RTL that the bench runs on.

The first run failed three checks. ``structure`` found ``scan_mode`` unread:
it stands at the partition's pins for the top's test control and selects
nothing inside, so the configuration now allows it with that reason.
``record`` had no row for the partition in ``runs/signoff.csv``, which the
second run wrote with ``--record``. ``gatesim`` failed all 24 runs at 1 ns
on an assertion in the top's column arbiter, which fired from a random start
before the reset reached it. The top's RTL was mended meanwhile
(``65b70d8``), and the second and third runs passed all 24. The third run,
without ``--record``, gave SIGNOFF PASS.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
        note: the deck ran on 39 of the die's 195 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS stt_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==============================================  ============  ============
Figure                                          Limit         Measured
==============================================  ============  ============
Setup slack, func, SS                           0             +97.3 ps
Setup slack, func, FF                           0             +327.0 ps
Hold slack, func and shift, FF                  0             +12.0 ps
Hold slack, func and shift, SS                  0             +37.3 ps
Grouping loop, SS, after routing                +150 ps       +308.0 ps
Clock latency, SS (mean at the registers)       \-            277 ps
Clock skew / port-register skew                 \-            25.1 / 16.1 ps
Clock slew at the registers, TT                 60 ps         30.5 ps
Static IR drop                                  0.75%         0.417% (2.9 mV)
Power on the workload (SRAMs 39.8 mW)           \-            42.6 mW
Router violations, DRC markers judged           0             0, 0
Utilization, placed cells                       \-            56.2%, 31,216
==============================================  ============  ============

The loop figure was read from the sign-off's own parasitics and constraints
in a separate timing session, on the path from ``u_grouper/remaining[1]`` to
``remaining[6]``, 11 gates deep. The layout tool, with its sign-off aim, read
+192.9 ps for the loop. The worst setup path starts at ``walk_done_valid`` and ends at
``u_done_port/done_data[36]``, after its 400 ps input budget, two gates, six
repeaters and a hold cell. The worst path between registers runs from the tag
SRAM ``g_tag[0]`` through the way compare to the replay queue's payload
(16 cells, +127.6 ps).

Not checked by these runs: the DRC deck on 156 of the 195 windows, the SRAMs'
insides (black boxes), glitch power, and the SRAMs' power and timing beyond
their estimates and typical-only views. The routed partition holds 6,122 HB
hold cells (R11).
