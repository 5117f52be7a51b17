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

# FLAT TIMING
# Both levels' netlists linked flat, with each slice copy's parasitics, one session for each
# corner and mode; mk/checks.mk gives the inputs.
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@failed=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES), \
	  env CORNER=$(corner) MODE=$(mode) SDC=$(subst MODE,$(mode),$(FLAT_SDC)) LIBS="$(FLAT_LIBS_$(corner))" \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	    TOP_SPEF=$(FLAT_TOP_SPEF_$(corner)) SLICE_SPEF=$(FLAT_SLICE_SPEF_$(corner)) \
	    NO_PARASITICS=$(FLAT_NO_PARASITICS) IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) \
	    $(PNR_RUN) -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $(FLAT_OUT)/$(mode)_$(corner).log 2>&1 || failed=1; \
	  grep -h "^PASS\|^FAIL" $(FLAT_OUT)/$(mode)_$(corner).log | grep -v "^[A-Z]* flat timing"; )) \
	if [ $$failed -ne 0 ]; then echo "FAIL flat timing"; exit 1; fi; \
	echo "PASS flat timing"
