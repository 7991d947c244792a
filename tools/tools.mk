# Tool commands for the make flow

# Synthesis
SYNTH = gatesyn tools/synth.tcl
SYNTH_FILES = tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Place and route
PNR = laypnr -exit -no_splash -threads $(THREADS)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)

# Simulation
SIM = poppy
SIM_VERSION := $(shell poppy --version 2>/dev/null)

# Equivalence
EQUIV = eqcheck
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
