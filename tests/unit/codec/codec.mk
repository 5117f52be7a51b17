CODEC_UNIT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CODEC_ROOT := $(abspath $(CODEC_UNIT_DIR)/../../..)

ifndef SIM
include $(CODEC_ROOT)/tools/tools.mk
endif

CODEC_UNIT_BUILD := $(CODEC_ROOT)/build/unit/codec
VERILATOR ?= verilator

# SOURCES
CODEC_UNIT_SOURCES := \
	$(CODEC_ROOT)/rtl/vqc_pkg.sv \
	$(CODEC_ROOT)/rtl/bfly_decode.sv \
	$(CODEC_ROOT)/rtl/bfly_inverse_network.sv \
	$(CODEC_ROOT)/rtl/bfly_network.sv \
	$(CODEC_ROOT)/rtl/compress.sv \
	$(CODEC_ROOT)/rtl/decompress.sv \
	$(CODEC_UNIT_DIR)/codec_tb.sv

# RUNS
# The bench runs in the simulator and in Verilator, which sign-off uses for the testbench.
.PHONY: codec-unit codec-unit-verilator

codec-unit:
	mkdir -p $(CODEC_UNIT_BUILD)/sim
	cd $(CODEC_UNIT_BUILD)/sim && $(SIM) $(CODEC_UNIT_SOURCES) +seed=$(SIM_SEED)

codec-unit-verilator:
	mkdir -p $(CODEC_UNIT_BUILD)/verilator
	$(VERILATOR) --binary --timing --build-jobs 4 -Wno-fatal --top-module codec_tb \
		-Mdir $(CODEC_UNIT_BUILD)/verilator -o codec_tb $(CODEC_UNIT_SOURCES)
	$(CODEC_UNIT_BUILD)/verilator/codec_tb +seed=$(SIM_SEED)
