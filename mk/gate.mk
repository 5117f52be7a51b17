# GATE-LEVEL SIMULATIONS
# Scan shift through every chain of both levels, BIST through the TAP with good macros and with
# one stuck cell, and the check for unknown control outputs on the RTL and the top's netlist.
# Netlists come from the routed databases once they exist, else from the placed ones.
GATE_DIR := build/gate
GATE_THREADS ?= 2
GATE_TIMEOUT ?= 1800
final_or_placed = $(firstword $(wildcard $(dir $(call results,$(1)))eco/6_final.odb $(call results,$(1))/6_final.odb) \
	$(call results,$(1))/3_place.odb)
GATE_SLICE_ODB ?= $(call final_or_placed,vqc_slice)
GATE_TOP_ODB ?= $(call final_or_placed,vqc_top)
chain_report = $(subst /eco/,/base/,$(subst /results/,/reports/,$(dir $(1))))scan_chains.txt

# One stuck cell for the second BIST run: the macro by its instance path below the top.
GATE_STUCK_MACRO ?= u_slice2.u_tag.u_way1
GATE_STUCK_CELL ?= +stuck_word=37 +stuck_bit=13 +stuck_value=1

.PHONY: gate gate-scan gate-scan-slice gate-scan-top gate-mbist gate-mbist-good gate-mbist-stuck
.PHONY: gate-xcheck gate-xcheck-rtl gate-xcheck-netlist gate-netlists FORCE
gate: gate-scan gate-mbist gate-xcheck
gate-scan: gate-scan-slice gate-scan-top
gate-mbist: gate-mbist-good gate-mbist-stuck
gate-xcheck: gate-xcheck-rtl gate-xcheck-netlist
FORCE:

# CELL MODELS
# The kit models only its R cells; the L and SL cells have the same functions under their own
# names. Flop and latch outputs get 10 ps, so that a flop behind more clock buffers than its
# driver, each of zero delay, still takes the data from before the edge.
GATE_KIT_MODELS := $(foreach family,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020, \
	$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(family).v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
GATE_CELLS := $(foreach flavour,R L SL,$(GATE_DIR)/cells/asap7_$(flavour).v)

$(GATE_DIR)/cells/asap7_%.v: $(GATE_KIT_MODELS) mk/gate.mk
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' $(GATE_KIT_MODELS) > $@
	@test $$(grep -c 'buf #(0.01) (QN\?,' $@) -ge 20 || { echo "$@: flop outputs not found"; rm $@; exit 1; }

# NETLISTS
gate-netlists: $(GATE_DIR)/netlist/vqc_slice.v $(GATE_DIR)/netlist/vqc_top.v

$(GATE_DIR)/netlist/vqc_slice.v: FORCE
	@mkdir -p $(@D)
	@$(STAGE) $(@D)/vqc_slice.sha --inputs $(GATE_SLICE_ODB) flow/write_netlist.tcl --outputs $@ -- \
	  sh -c 'ODB=$(GATE_SLICE_ODB) NETLIST=$(abspath $@) $(PNR_RUN) -threads $(GATE_THREADS) flow/write_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }'
	@echo "gate: slice netlist from $(GATE_SLICE_ODB)"

$(GATE_DIR)/netlist/vqc_top.v: FORCE
	@mkdir -p $(@D)
	@$(STAGE) $(@D)/vqc_top.sha --inputs $(GATE_TOP_ODB) flow/write_netlist.tcl --outputs $@ -- \
	  sh -c 'ODB=$(GATE_TOP_ODB) NETLIST=$(abspath $@) $(PNR_RUN) -threads $(GATE_THREADS) flow/write_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }'
	@echo "gate: top netlist from $(GATE_TOP_ODB)"

# CHAINS
# Traced from each scan_in port through the netlist, and held against the flow's chain reports.
# The top's trace also shows that its netlist and the slice's belong together, so every run on
# the top waits for it.
$(GATE_DIR)/vqc_slice_chains.txt: $(GATE_DIR)/netlist/vqc_slice.v tb/gate/scan_chains.py
	$(PYTHON) tb/gate/scan_chains.py --netlist $< --top vqc_slice --lef $(ASAP7_LEFS) \
	  --report $(call chain_report,$(GATE_SLICE_ODB)) --output $@

$(GATE_DIR)/vqc_top_chains.txt: $(GATE_DIR)/netlist/vqc_top.v $(GATE_DIR)/netlist/vqc_slice.v tb/gate/scan_chains.py
	$(PYTHON) tb/gate/scan_chains.py --netlist $(GATE_DIR)/netlist/vqc_top.v $(GATE_DIR)/netlist/vqc_slice.v --top vqc_top \
	  --lef $(ASAP7_LEFS) --report $(call chain_report,$(GATE_TOP_ODB)) \
	  --block-report $(call chain_report,$(GATE_SLICE_ODB)) --output $@

# RUNS
# Each run keeps its log, and passes on a zero exit with its PASS line; a time-out fails.
define gate_check
	@mkdir -p $(GATE_DIR)
	@timeout $(GATE_TIMEOUT) $(2) > $(1) 2>&1; status=$$?; \
	grep -h -E '^(FIGURE|STUCK|ERROR)|^macro .* FAIL|PASS|FAIL' $(1) | head -40; \
	if [ $$status -ne 0 ] || ! grep -q '^[A-Z]* PASS' $(1); then echo "$(notdir $(1)): FAIL, exit $$status"; exit 1; fi
endef

GATE_TOP_NETLISTS := $(GATE_DIR)/netlist/vqc_top.v $(GATE_DIR)/netlist/vqc_slice.v

gate-scan-slice: $(GATE_DIR)/vqc_slice_chains.txt $(GATE_CELLS)
	$(call gate_check,$(GATE_DIR)/scan_slice.log,$(call gate_sim,slice_scan_tb,rtl/vqc_pkg.sv tb/gate/scan_shift.sv \
	  tb/gate/slice_scan_tb.sv $(GATE_DIR)/netlist/vqc_slice.v $(BENCH_MODELS),$(GATE_CELLS),netlist) +chains=$<)

gate-scan-top: $(GATE_DIR)/vqc_top_chains.txt $(GATE_CELLS)
	$(call gate_check,$(GATE_DIR)/scan_top.log,$(call gate_sim,top_scan_tb,rtl/vqc_pkg.sv tb/gate/scan_shift.sv \
	  tb/gate/top_scan_tb.sv $(GATE_TOP_NETLISTS) $(BENCH_MODELS),$(GATE_CELLS),netlist) +chains=$<)

gate-mbist-good: $(GATE_DIR)/vqc_top_chains.txt $(GATE_CELLS)
	$(call gate_check,$(GATE_DIR)/mbist.log,$(call gate_sim,mbist_tb,rtl/vqc_pkg.sv tb/gate/mbist_tb.sv \
	  $(GATE_TOP_NETLISTS) $(BENCH_MODELS),$(GATE_CELLS),netlist))

gate-mbist-stuck: $(GATE_DIR)/vqc_top_chains.txt $(GATE_CELLS)
	$(call gate_check,$(GATE_DIR)/mbist_stuck.log,$(call gate_sim,mbist_tb,rtl/vqc_pkg.sv tb/gate/mbist_tb.sv \
	  $(GATE_TOP_NETLISTS) $(wildcard models/stuck/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard models/stuck/*.sv)),$(GATE_CELLS),netlist) \
	  +stuck_macro=$(GATE_STUCK_MACRO).u_macro $(GATE_STUCK_CELL) +expect_fail=$(GATE_STUCK_MACRO))
	@test $$(grep -c '^STUCK' $(GATE_DIR)/mbist_stuck.log) -eq 1 || { echo "mbist_stuck.log: the stuck cell is not in exactly one macro"; exit 1; }

gate-xcheck-rtl:
	$(call gate_check,$(GATE_DIR)/xcheck_rtl.log,$(call gate_sim,xcheck_tb,$(TOP_FILES) $(BENCH_MODELS) tb/gate/xcheck_tb.sv,$(BENCH_CELLS),))

gate-xcheck-netlist: $(GATE_DIR)/vqc_top_chains.txt $(GATE_CELLS)
	$(call gate_check,$(GATE_DIR)/xcheck_netlist.log,$(call gate_sim,xcheck_tb,rtl/vqc_pkg.sv tb/gate/xcheck_tb.sv \
	  $(GATE_TOP_NETLISTS) $(BENCH_MODELS),$(GATE_CELLS),netlist))
