# Tool commands

SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -no_init -exit
EQUIV_RUN = tools/equiv.sh
PNR_HOOKS = tools/hooks
