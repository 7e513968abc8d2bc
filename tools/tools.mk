# Tool commands for the root Makefile

SYNTH_TOOL := gatesyn 0.19.0
LAYOUT_TOOL := laypnr 0.25.0

# Synthesis: the script reads its inputs from the KF_* variables
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout: one Tcl script a stage
LAYOUT = laypnr -exit
