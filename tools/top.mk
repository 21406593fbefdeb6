# Top-level synthesis command

SYNTH_TOP_RUN = gatesyn tools/synth_top.tcl
