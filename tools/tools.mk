# Tool commands for the make flow

# Synthesis
SYNTH = gatesyn tools/synth.tcl
SYNTH_FILES = tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Place and route, with the steps that it runs by commands of its own
PNR = laypnr -exit -no_splash -threads $(THREADS)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
export PNR_HOOKS = tools/pnr_hooks.tcl

# Simulation
SIM = poppy
SIM_VERSION := $(shell poppy --version 2>/dev/null)
# Arguments: TOP FILE_LIST, then plusargs. The netlist simulator also takes
# --window SAIF SCOPE FROM_PS UNTIL_PS ahead of them.
FOURSTATE_SIM = tools/fourstate.sh
GATE_SIM = tools/gatesim.sh

# Equivalence
# Arguments: NETLIST FILE_LIST KIT_DIR HINTS_DIR WORK_DIR. Exit 0 is a proof,
# 1 a difference, 2 no answer or no run.
EQUIV = tools/equiv.sh
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# Hand-off views, one timing corner a session, so two threads serve
HANDOFF_PNR = laypnr -exit -no_splash -threads 2
