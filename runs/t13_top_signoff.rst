T13: first full sign-off of the routed top
==========================================

The routed top of commit 976e9d5 was signed off in full against the
partition's routed views and GDS, on which the partition's own sign-off had
passed (R14). The verdict is SIGNOFF FAIL. Structure, crossings, equivalence
with the synthesized netlist and with the RTL, LVS, levels and the goals pass.
An earlier run of the same flow, stopped before its DRC, had found the faults
below, which the flow and the configuration then fixed:

- the stream placed the four mirrored partitions of the south row below their
  rows, since the DEF reader had looked for the partition's LEF beside the
  DEF and passed over it, so LVS found 8 cells out of place;
- the partitions' scan inputs, which the top's segments now drive, differed
  from the RTL in func, although no partition register reads them while
  scan_en is 0;
- the bridge's synchronizers and held registers, the reset synchronizers in
  shift, 23 constant AXI4 outputs and 14 unread AHB-Lite and AXI4 inputs had
  no entry in the configuration;
- one M1 marker stood inside a net of the pending-walk table, and the static
  drop read 3.8% with 1.6 um mesh straps.

::

   OPEN  slack        36 of 42 items passed, 302 s
           fail hold/func/FF: -0.012448 ns (at least 0), axi_arready to u_axi_master/araddr_q[15]$_SDFFE_PP0P_/D; 31 of 16046 endpoints miss
           fail hold/shift/SS: -0.027588 ns (at least 0), scan_in[0] to u_ahb_slave/addr_q[10]$_DFFE_PP_/SI; 12 of 20338 endpoints miss
   FAIL  ir           0 of 2 items passed, 899 s
           fail drop/VDD: 2.4453 % (at most 2.25), 17.1 mV at u_part2 (355.842, 207.987)
   FAIL  drc          3 of 4 items passed, 2496 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (100.63, 134.60) in anqing_stt
   ERROR sdc          0 of 1 items passed, 3896 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

=================================  =====================  =====================
Check                              Run stopped at DRC     T13
=================================  =====================  =====================
structure                          37 unlisted items      PASS
crossings                          72 unlisted in func    PASS
equiv, rtl                         16 macro inputs        PASS
lvs                                8 cells out of place   PASS
routing                            1 marker               0 markers
Setup WNS, SS                      -28.5 ps               +47.8 ps
Hold WNS                           met                    -27.6 ps (shift, SS)
Static drop VDD, VSS               3.77%, 3.87%           2.45%, 2.38%
drc                                not reached            1 marker
=================================  =====================  =====================

Every hold miss starts at an input port: axi_arready, axi_rvalid and
axi_rdata in func, and scan_in[0] into the AHB-Lite slave's first flops in
shift. An input's delay counts from a reference register, whose clock path
shares no credited part with the capturing register's, so each input loses
about a tenth of the 620 ps tree latency to the 5% derates, on setup and on
hold. axi_arready also feeds 42 registers of the AXI4 master through up to six
gate levels, two of them full adders, so the repair found no hold padding that
its own setup estimate allowed. A repair pass that let hold take setup slack
closed hold and missed setup by 101 to 388 ps in the layout tool's estimate,
so it was dropped.

The worst drop lies at the one point where sign-off lets each partition's
42.6 mW enter, near its centre, 17 mV from the bumps of a 40 by 50 um grid of
each rail. With the bumps 40 um apart along y as well, power and ir were run
again: VDD read 2.36% (16.5 mV at u_part6) and VSS passed, so the spacing of
the bumps is not what sets the drop. The DRC marker lies among abutting cells
of the pending-walk table. The deck ran on 320 of the die's 1,596 windows.

The constraint audit that serves sdc, exceptions, clocks and constrained
traces every one of the 7,000 lane ports on its own in a whole run, with
parasitics and propagated clocks. It had written 47,000 of about 81,000 lines
when it timed out. A second run of these checks at patience 6 wrote about 260
lines a minute on the lane ports and was stopped after 110 minutes, so the
configuration now asks for patience 12. The placed top passes sdc, exceptions
and constrained in the early run, which traces a bus's bits together. The gate-level runs fail on an assertion of the partition's
replay queue (stt_replay_queue.sv:338 and 341), on the synthesized netlist as
well as on the final one. The record check wants the top's figures in
runs/signoff.csv from a run with --record.

The project's own checks were then run on the same layout. The scan shift
simulation passed on all 16 chains of the final netlist with the partition's,
3,157 or 3,158 flops each, 200 bits compared on each. Flat timing of the top
with its eight partitions read +21.9 ps of setup at SS (sm5_grp_ready into the
partition's output register) and the same input hold misses as sign-off
(-6.2 ps at SS, -13.6 ps at FF, -26.6 ps in shift at SS). Every row of the
port budget table kept within its inside share. The reset simulation of the
top's netlist was not run.
