ifndef SIM
include $(dir $(lastword $(MAKEFILE_LIST)))../../../tools/tools.mk
endif

VERILATOR ?= verilator
SLICE_UNIT_THREADS ?= 4
SLICE_UNIT_BUILD := build/unit/slice
SLICE_UNIT_BENCHES := tb_sram tb_pipe tb_slice

.PHONY: unit-slice unit-slice-verilator

unit-slice: $(addprefix unit-slice-sim-,$(SLICE_UNIT_BENCHES))

unit-slice-verilator: $(addprefix unit-slice-vl-,$(SLICE_UNIT_BENCHES))

unit-slice-sim-%:
	$(SIM) -f tests/unit/slice/$*.f --top $* --seed $(SIM_SEED)

unit-slice-vl-%:
	mkdir -p $(SLICE_UNIT_BUILD)/$*
	$(VERILATOR) --binary --timing -j $(SLICE_UNIT_THREADS) -Wno-fatal --top-module $* -Mdir $(SLICE_UNIT_BUILD)/$* -f tests/unit/slice/$*.f
	$(SLICE_UNIT_BUILD)/$*/V$*
