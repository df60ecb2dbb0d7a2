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
SIM_RUN := $(SIM) sim
SIM_TOP := --top
SIM_DEFINE := +define+
SIM_GATE_FLAGS := -nospecify

# Equivalence
EQUIV := eqcheck
