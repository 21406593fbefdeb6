R15: sign-off of the partition after the assertion change
==========================================================

Commit ``a4ee70e`` holds the partition's assertions off until the
partition's own reset has been seen low, so that a gate-level run of the top,
which starts the partition's RTL from random states, no longer stops on the
replay queue's checks (run T13). The change stands in simulation-only code,
and synthesis gave the same partition netlist byte for byte, so the flow kept
the layout, abstract and views of run R14. The partition was signed off again
in full with ``--record`` on that commit.

::

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
        note: survivor 10 (all): rtl/stt_done_port.sv:37: u_done_port.done_dir_fill stuck at 1
   PASS  drc          3 of 3 items passed
        note: the deck ran on 39 of the die's 195 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS stt_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals run R14's (``runs/signoff.csv`` did not change): setup
+97.3 ps at SS, hold +12.0 ps at FF, static drop 0.417%, 42.6 mW. The record
check is not applicable in a run that writes the record.

The mutation check of this run left three mutants alive, two in the draw of
all mutants and one among the control mutants. Commit ``595f3f7`` extends
``test=tile_edge`` so that a directory refill by a one-level walk is caught
(survivor 10). The other two change no port or register, as worked out from
the RTL and confirmed by identical logs of every bench run: survivor 19 only
moves the round-robin pointer when a fill finds its own line already in the
set, which the completion and fill-buffer compares rule out, and survivor 109
keeps ``entry_valid`` set on a slot whose ``entry_resolved`` bit already masks
it until the next enqueue rewrites both.
