# Synthesis, layout, simulation and equivalence tools

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
LEC := eqcheck

# Runs repeat exactly at a fixed thread count
THREADS ?= 8

# Versions, part of every stage's key
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | head -1; $(LEC) --version 2>&1 | head -1)

# Synthesis of one level: the environment names design, sources and libraries,
# and a constraint that synthesis cannot apply stops it
SYNTH_RUN = tools/synth.sh

# One layout stage: a Tcl script of OpenROAD commands
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# Equivalence of a placed netlist with the RTL (tools/lec.sh names the arguments)
LEC_RUN = tools/lec.sh

# Simulation of a file list
SIM_RUN = $(SIM) sim
