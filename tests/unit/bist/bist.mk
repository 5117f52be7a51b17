BIST_UNIT_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

ifndef SIM
include $(BIST_UNIT_DIR)/../../../tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
VERILATOR ?= verilator
BIST_UNIT_BUILD := build/unit/bist
BIST_SIM_FLAGS := --timescale 1ns/1ps --seed $(SIM_SEED)
BIST_VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps

# The clock gate and reset synchronizer benches need models of the kit's cells; the sign-off
# bench brings its own.
BIST_KIT_CELLS := $(foreach family,SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020, \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(family).v)
BIST_MODELS := models/fakeram7_64x28.sv models/fakeregfile_128x64.sv
BIST_FAULT_MODELS := $(BIST_UNIT_DIR)/fault_models/fakeram7_64x28.sv $(BIST_UNIT_DIR)/fault_models/fakeregfile_128x64.sv

# BENCHES
BIST_SOURCES_infra := $(addprefix -v ,$(BIST_KIT_CELLS)) -f $(BIST_UNIT_DIR)/tb_infra.f
BIST_TOP_infra := tb_infra
BIST_SOURCES_tap := -f $(BIST_UNIT_DIR)/tb_tap.f
BIST_TOP_tap := tb_tap
BIST_SOURCES_march_tag := -GADDR_W=6 -GDATA_W=28 rtl/mbist_march.sv $(BIST_UNIT_DIR)/tb_march.sv
BIST_TOP_march_tag := tb_march
BIST_SOURCES_march_state := -GADDR_W=7 -GDATA_W=64 rtl/mbist_march.sv $(BIST_UNIT_DIR)/tb_march.sv
BIST_TOP_march_state := tb_march
BIST_SOURCES_mbist := $(BIST_MODELS) -f $(BIST_UNIT_DIR)/tb_mbist.f
BIST_TOP_mbist := tb_mbist
BIST_SOURCES_faults := $(BIST_FAULT_MODELS) -f $(BIST_UNIT_DIR)/tb_mbist.f
BIST_TOP_faults := tb_mbist
BIST_BENCHES := infra tap march_tag march_state mbist faults

# RUNS
# Each run names its bench and plusargs. A fault run plants one fault in one macro and expects
# exactly that macro's MBIST_STATUS bit.
BIST_RUNS :=

define bist_run
BIST_RUNS += $(1)
BIST_BENCH_$(1) := $(2)
BIST_ARGS_$(1) := $(3)
endef

bist_fault = +fault_macro=tb_mbist.$(1).u_macro +fault_kind=$(2) +fault_addr=$(3) $(4) +fault_status_bit=$(5)

$(eval $(call bist_run,infra,infra,))
$(eval $(call bist_run,tap,tap,))
$(eval $(call bist_run,march_tag,march_tag,))
$(eval $(call bist_run,march_state,march_state,))
$(eval $(call bist_run,mbist,mbist,))
$(eval $(call bist_run,fault_free,faults,))
$(eval $(call bist_run,fault_slice0_way0,faults,$(call bist_fault,u_slice0.u_way0,stuck,0,+fault_bit=0 +fault_value=0,4)))
$(eval $(call bist_run,fault_slice1_way3,faults,$(call bist_fault,u_slice1.u_way3,stuck,63,+fault_bit=27 +fault_value=1,15)))
$(eval $(call bist_run,fault_slice1_way2_alias,faults,$(call bist_fault,u_slice1.u_way2,alias,10,+alias_addr=11,14)))
$(eval $(call bist_run,fault_slice2_pair1_low,faults,$(call bist_fault,u_slice2.u_pair1_low,stuck,77,+fault_bit=13 +fault_value=1,26)))
$(eval $(call bist_run,fault_slice3_pair0_high,faults,$(call bist_fault,u_slice3.u_pair0_high,stuck,1,+fault_bit=40 +fault_value=0,33)))
$(eval $(call bist_run,fault_slice3_pair1_high_alias,faults,$(call bist_fault,u_slice3.u_pair1_high,alias,5,+alias_addr=100,35)))
$(eval $(call bist_run,fault_return_buffer,faults,$(call bist_fault,u_return_buffer,stuck,127,+fault_bit=63 +fault_value=0,36)))
$(eval $(call bist_run,fault_writeback_buffer_alias,faults,$(call bist_fault,u_writeback_buffer,alias,64,+alias_addr=0,37)))

# SUMMARY
# Adds up the runs' own counts; a run that ends badly without a count of its own counts as one
# failure, and so does a run that printed no count at all.
define bist_summary
awk '/[0-9]+ passed, [0-9]+ failed/ { for (i = 2; i <= NF; i++) { if ($$i == "passed,") passed = $$(i - 1); if ($$i == "failed") failed = $$(i - 1) } } \
  END { if (passed == "") { passed = 0; failed = 1 } \
        if (rc != 0 && failed == 0) { failed = 1 } \
        printf "%s %d %d\n", run, passed, failed }' run=$(1) rc=$$(cat $(BIST_UNIT_BUILD)/$(1).rc) $(BIST_UNIT_BUILD)/$(1).log
endef

define bist_total
awk '{ passed += $$2; failed += $$3; printf "  %-32s %4d passed, %d failed\n", $$1, $$2, $$3 } \
  END { printf "%d passed, %d failed\n", passed, failed; exit (failed > 0) }' $(BIST_UNIT_BUILD)/counts.txt
endef

.PHONY: unit-bist unit-bist-verilator

unit-bist:
	@mkdir -p $(BIST_UNIT_BUILD)/verilator
	@rm -f $(BIST_UNIT_BUILD)/counts.txt
	@$(foreach run,$(BIST_RUNS), \
	  $(SIM) $(BIST_SIM_FLAGS) $(BIST_SOURCES_$(BIST_BENCH_$(run))) --top $(BIST_TOP_$(BIST_BENCH_$(run))) $(BIST_ARGS_$(run)) \
	    > $(BIST_UNIT_BUILD)/$(run).log 2>&1; echo $$? > $(BIST_UNIT_BUILD)/$(run).rc; \
	  $(call bist_summary,$(run)) >> $(BIST_UNIT_BUILD)/counts.txt;)
	@$(bist_total)

unit-bist-verilator:
	@mkdir -p $(BIST_UNIT_BUILD)/verilator
	@rm -f $(BIST_UNIT_BUILD)/counts.txt
	@$(foreach bench,$(BIST_BENCHES), \
	  $(VERILATOR) $(BIST_VERILATOR_FLAGS) $(BIST_SOURCES_$(bench)) --top-module $(BIST_TOP_$(bench)) \
	    -Mdir $(BIST_UNIT_BUILD)/verilator/$(bench) > $(BIST_UNIT_BUILD)/verilator_$(bench).log 2>&1 \
	    || { tail -20 $(BIST_UNIT_BUILD)/verilator_$(bench).log; exit 1; };)
	@$(foreach run,$(BIST_RUNS), \
	  $(BIST_UNIT_BUILD)/verilator/$(BIST_BENCH_$(run))/V$(BIST_TOP_$(BIST_BENCH_$(run))) $(BIST_ARGS_$(run)) \
	    > $(BIST_UNIT_BUILD)/$(run).log 2>&1; echo $$? > $(BIST_UNIT_BUILD)/$(run).rc; \
	  $(call bist_summary,$(run)) >> $(BIST_UNIT_BUILD)/counts.txt;)
	@$(bist_total)
