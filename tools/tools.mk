# SIMULATION
SIM := poppy sim
SIM_VERILATE := poppy verilate
SIM_SEED ?= 1

# gate_sim TOP,SOURCES,CELL MODELS,NETLIST compiles and runs at once in four states; a netlist
# runs from X without its timing. A failed check exits nonzero.
gate_sim = $(SIM) --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) --timescale 1ns/1ps --seed $(SIM_SEED) \
	$(if $(4),-nospecify) --top $(1) $(2) $(addprefix -v ,$(3))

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
