TOP_UNIT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_UNIT_DIR)/../../..)

ifndef SIM
include $(TOP_ROOT)/tools/tools.mk
endif

TOP_UNIT_BUILD := $(TOP_ROOT)/build/unit/top
VERILATOR ?= verilator

# BENCHES
TOP_UNIT_SOURCES_ingress := rtl/vqc_pkg.sv rtl/space_counter.sv rtl/ingress_lane.sv rtl/ingress.sv
TOP_UNIT_SOURCES_egress := rtl/vqc_pkg.sv rtl/slice_round_robin.sv rtl/egress_hit_queue.sv rtl/egress.sv
TOP_UNIT_SOURCES_cfg := rtl/vqc_pkg.sv rtl/axi_slave.sv rtl/status_counter.sv rtl/cfg.sv rtl/slice_cfg.sv
TOP_UNIT_SOURCES_recport := rtl/vqc_pkg.sv rtl/sram_state_128x64.sv models/fakeregfile_128x64.sv rtl/record_front.sv \
	rtl/recport.sv
TOP_UNIT_SOURCES_recport_read := $(TOP_UNIT_SOURCES_recport)
TOP_UNIT_SOURCES_recport_write := $(TOP_UNIT_SOURCES_recport)

TOP_UNIT_BENCHES := ingress egress cfg recport_read recport_write

# RUNS
# Each bench runs in the simulator and in Verilator, which sign-off uses for the testbench.
define top_unit_bench
.PHONY: top-unit-$(1) top-unit-$(1)-verilator
top-unit-$(1):
	mkdir -p $(TOP_UNIT_BUILD)/$(1)
	cd $(TOP_UNIT_BUILD)/$(1) && $(SIM) $(addprefix $(TOP_ROOT)/,$(TOP_UNIT_SOURCES_$(1))) \
		$(TOP_UNIT_DIR)/$(1)_tb.sv +seed=$(SIM_SEED)

top-unit-$(1)-verilator:
	mkdir -p $(TOP_UNIT_BUILD)/verilator/$(1)
	$(VERILATOR) --binary --timing --assert --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --top-module $(1)_tb \
		-Mdir $(TOP_UNIT_BUILD)/verilator/$(1) -o $(1)_tb \
		$(addprefix $(TOP_ROOT)/,$(TOP_UNIT_SOURCES_$(1))) $(TOP_UNIT_DIR)/$(1)_tb.sv
	$(TOP_UNIT_BUILD)/verilator/$(1)/$(1)_tb +seed=$(SIM_SEED)
endef

$(foreach bench,$(TOP_UNIT_BENCHES),$(eval $(call top_unit_bench,$(bench))))

.PHONY: top-unit top-unit-verilator
top-unit: $(addprefix top-unit-,$(TOP_UNIT_BENCHES))
top-unit-verilator: $(addprefix top-unit-,$(addsuffix -verilator,$(TOP_UNIT_BENCHES)))
