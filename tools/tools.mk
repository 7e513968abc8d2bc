# Tool commands for the root Makefile

SYNTH_TOOL := gatesyn 0.19.0
LAYOUT_TOOL := laypnr 0.25.0
EQUIVALENCE_TOOL := eqcheck 0.14.0

# Synthesis: the script reads its inputs from the KF_* variables
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout: one Tcl script a stage
LAYOUT = laypnr -exit

# Simulation: RTL in four states, and placed netlists with the kit's cell models and no timing.
# The checks fill in {files}, {top} and {seed}.
SIMULATE = poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps -f {files} --top {top} --seed {seed}
SIMULATE_NETLIST = poppy sim --threads $(CHECK_THREADS) -nospecify --timescale 1ns/1ps -f {files} --top {top} --seed {seed}

# Equivalence check of a routed netlist against its source
CHECK_EQUIVALENCE = tools/eqcheck.sh --threads $(CHECK_THREADS)
