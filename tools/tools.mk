# Tools of the flow

# Threads for synthesis and layout runs
THREADS ?= 8

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Place and route, and the check scripts that read its databases
PNR := laypnr
PNR_FLAGS := -exit -no_init -no_splash -threads $(THREADS)

# Simulation
SIM := poppy

# Equivalence
EQUIV := eqcheck
