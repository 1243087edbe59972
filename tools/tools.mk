# Tools of the implementation flow and their options. tools/README.rst says which runs each step.

# Versions, part of the content stamps of synthesis and equivalence
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)

# Synthesis
SYNTH_CMD = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# Place and route, run as $(PNR) -exit SCRIPT
PNR = laypnr -no_init -no_splash

# Simulation
SIM = poppy

# Equivalence of a netlist with the RTL, run as $(EQUIV_CMD) NETLIST FOLDER
EQUIV_CMD = tools/equiv.sh
EQUIV_WALL_SECONDS ?= 3600
