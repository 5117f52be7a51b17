# SIMULATION
SIM := poppy sim
SIM_VERILATE := poppy verilate
SIM_SEED ?= 1

# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_COUNT := gatesyn counts

# PLACE AND ROUTE
# The stock flow runs with this program in place of openroad; a script of OpenROAD commands
# runs in it as PNR_RUN SCRIPT.
PNR_EXE := $(shell command -v laypnr)
PNR_RUN := $(PNR_EXE) -exit -no_init
PNR_VERSION := laypnr -version

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_SCRIPT := tools/equiv.sh

# VERSIONS
TOOL_VERSIONS := gatesyn --version; laypnr -version; eqcheck --version; poppy --version
