# OWN CHECKS
# The targets that sign-off does not judge, on the routed levels by default: each level's final
# DEF, netlist and parasitics from the flow, and the IR drop of each level's sign-off run
# (SIGNOFF_DIR/NAME/report.json). CHECK_STAGE=placed runs them on the placed DEFs and on
# netlists written from the placed databases, without parasitics and with ideal clocks, where
# hold buffers and IR drop mean little.
CHECK_STAGE ?= routed
CHECK_THREADS ?= 2
CHECK_DIR = build/checks/$(CHECK_STAGE)
SIGNOFF_DIR ?= build/signoff
CHECK_LEFS = $(ASAP7_LEFS) $(SLICE_VIEWS)/vqc_slice.lef
CHECK_MODES := func shift capture mbist

ifeq ($(CHECK_STAGE),placed)
CHECK_SLICE_DEF = $(FLOW_DIR)/vqc_slice/placed/vqc_slice.def
CHECK_TOP_DEF = $(FLOW_DIR)/vqc_top/placed/vqc_top.def
CHECK_SLICE_NETLIST = $(CHECK_DIR)/vqc_slice.v
CHECK_TOP_NETLIST = $(CHECK_DIR)/vqc_top.v
CHECK_NETLISTS = $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST)
HOLD_OPTIONS = --ideal-clocks
FLAT_NO_PARASITICS = 1
FLAT_IDEAL_CLOCKS = 1
else
CHECK_SLICE_DEF = $(FLOW_DIR)/vqc_slice/final/vqc_slice.def
CHECK_TOP_DEF = $(FLOW_DIR)/vqc_top/final/vqc_top.def
CHECK_SLICE_NETLIST = $(FLOW_DIR)/vqc_slice/final/vqc_slice.v
CHECK_TOP_NETLIST = $(FLOW_DIR)/vqc_top/final/vqc_top.v
CHECK_NETLISTS =
HOLD_OPTIONS = --spef $(FLOW_DIR)/$(1)/final/$(1)_fast.spef
FLAT_NO_PARASITICS = 0
FLAT_IDEAL_CLOCKS = 0
endif

# FLAT TIMING INPUTS
FLAT_OUT = $(CHECK_DIR)/flat_timing
FLAT_CORNERS = slow fast
FLAT_MODES = $(CHECK_MODES)
FLAT_SDC = constraints/vqc_top_MODE.sdc
FLAT_TOP_NETLIST = $(CHECK_TOP_NETLIST)
FLAT_SLICE_NETLIST = $(CHECK_SLICE_NETLIST)
FLAT_LIBS_slow = $(SLOW_LIBS) $(MACRO_LIBS)
FLAT_LIBS_fast = $(FAST_LIBS) $(MACRO_LIBS)
FLAT_TOP_SPEF_slow = $(FLOW_DIR)/vqc_top/final/vqc_top_slow.spef
FLAT_TOP_SPEF_fast = $(FLOW_DIR)/vqc_top/final/vqc_top_fast.spef
FLAT_SLICE_SPEF_slow = $(FLOW_DIR)/vqc_slice/final/vqc_slice_slow.spef
FLAT_SLICE_SPEF_fast = $(FLOW_DIR)/vqc_slice/final/vqc_slice_fast.spef

# FLAT TIMING
# Both levels' netlists linked flat in OpenSTA, with each slice copy's parasitics, one session
# for each mode and corner, four at a time. A session that stops without its verdict fails.
FLAT_TIMER ?= sta -no_init -no_splash -exit
FLAT_JOBS ?= 4
FLAT_RUNS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(mode)_$(corner)))
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(addprefix $(FLAT_OUT)/,$(addsuffix .log,$(FLAT_RUNS)))
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(addprefix flat-run-,$(FLAT_RUNS))
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  grep -h "^PASS\|^FAIL" $(FLAT_OUT)/$$run.log | grep -v "^[A-Z]* flat timing"; \
	  grep -q "^PASS flat timing" $(FLAT_OUT)/$$run.log || { echo "FAIL flat timing $$run: no passing verdict"; failed=1; }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL flat timing"; exit 1; fi; \
	echo "PASS flat timing"

flat-run-%:
	@env CORNER=$(call flat_corner,$*) MODE=$(call flat_mode,$*) SDC=$(subst MODE,$(call flat_mode,$*),$(FLAT_SDC)) \
	  LIBS="$(FLAT_LIBS_$(call flat_corner,$*))" TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	  TOP_SPEF=$(FLAT_TOP_SPEF_$(call flat_corner,$*)) SLICE_SPEF=$(FLAT_SLICE_SPEF_$(call flat_corner,$*)) \
	  NO_PARASITICS=$(FLAT_NO_PARASITICS) IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) \
	  $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1 || true

mode_sdcs = $(foreach mode,$(CHECK_MODES),$(mode)=constraints/$(1)_$(mode).sdc)

# Each script runs whatever the others gave; the target fails if any failed.
define run_check
	@$(2) > $(CHECK_DIR)/$(1).txt 2>&1; status=$$?; \
	  grep -h "^FAIL" $(CHECK_DIR)/$(1).txt | grep -v "^FAIL [^:]*: [0-9]* items failed" | head -8; \
	  grep -h "^PASS\|^FAIL" $(CHECK_DIR)/$(1).txt | tail -1; \
	  if [ $$status -ne 0 ]; then echo $(1) >> $(CHECK_DIR)/failed; fi
endef

.PHONY: checks checks-cases
checks: $(CHECK_NETLISTS)
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/failed
	$(call run_check,chain_report,$(PYTHON) scripts/chain_report.py --slice-def $(CHECK_SLICE_DEF) --top-def $(CHECK_TOP_DEF))
	$(call run_check,utilization,$(PYTHON) scripts/utilization.py --def $(CHECK_SLICE_DEF) --lef $(ASAP7_LEFS) --stage $(CHECK_STAGE))
	$(call run_check,channel_widths,$(PYTHON) scripts/channel_widths.py --def $(CHECK_TOP_DEF) --lef $(CHECK_LEFS))
	$(call run_check,slvt_share,$(PYTHON) scripts/slvt_share.py --slice-def $(CHECK_SLICE_DEF) --top-def $(CHECK_TOP_DEF) --lef $(CHECK_LEFS))
	$(call run_check,instance_total,$(PYTHON) scripts/instance_total.py --slice-def $(CHECK_SLICE_DEF) --top-def $(CHECK_TOP_DEF) --lef $(CHECK_LEFS))
	$(call run_check,hold_buffers_slice,$(PYTHON) scripts/hold_buffers.py --netlist $(CHECK_SLICE_NETLIST) --top vqc_slice \
	  --libs $(FAST_LIBS) $(MACRO_LIBS) --sdc $(call mode_sdcs,vqc_slice) --jobs $(CHECK_THREADS) $(call HOLD_OPTIONS,vqc_slice))
	$(call run_check,hold_buffers_top,$(PYTHON) scripts/hold_buffers.py --netlist $(CHECK_TOP_NETLIST) --top vqc_top \
	  --libs $(FAST_LIBS) $(MACRO_LIBS) $(SLICE_VIEWS)/vqc_slice_fast.lib --sdc $(call mode_sdcs,vqc_top) --jobs $(CHECK_THREADS) \
	  $(call HOLD_OPTIONS,vqc_top))
	$(call run_check,ir_share,$(PYTHON) scripts/ir_share.py --slice $(SIGNOFF_DIR)/vqc_slice --top $(SIGNOFF_DIR)/vqc_top)
	$(call run_check,flat_timing,$(MAKE) --no-print-directory flat-timing CHECK_STAGE=$(CHECK_STAGE))
	@if [ -f $(CHECK_DIR)/failed ]; then echo "FAIL own checks: $$(tr '\n' ' ' < $(CHECK_DIR)/failed)"; exit 1; fi
	@echo "PASS own checks"

# PLACED NETLISTS
build/checks/placed/vqc_slice.v: build/flow/vqc_slice/results/asap7/vqc_slice/base/3_place.odb
build/checks/placed/vqc_top.v: build/flow/vqc_top/results/asap7/vqc_top/base/3_place.odb
build/checks/placed/vqc_slice.v build/checks/placed/vqc_top.v:
	@mkdir -p $(dir $@)
	ODB=$< NETLIST=$(abspath $@) $(PNR_RUN) flow/write_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# BAD INPUTS
# Each case must fail on its own item. The good chain and flat timing cases must pass, so that
# the failures of the others come from the faults planted in them.
CASES := tests/cases/checks
CASE_DIR := build/checks/cases
CASE_LEFS = $(ASAP7_LEFS) $(CASES)/slice_box.lef
FLAT_CASE = $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=fast \
	FLAT_TOP_NETLIST=$(CASES)/flat_top.v FLAT_SLICE_NETLIST=$(CASES)/flat_slice.v FLAT_SDC=$(CASES)/flat_hold.sdc

define expect
	@$(3) > $(CASE_DIR)/$(1).txt 2>&1; status=$$?; \
	  if [ "$(2)" = pass ]; then \
	    if [ $$status -eq 0 ]; then echo "PASS $(1): passes"; else echo "MISS $(1): fails"; echo $(1) >> $(CASE_DIR)/missed; fi; \
	  elif [ $$status -ne 0 ] && grep -q "^FAIL $(2)" $(CASE_DIR)/$(1).txt; then \
	    echo "PASS $(1): $$(grep -m1 "^FAIL $(2)" $(CASE_DIR)/$(1).txt)"; \
	  else echo "MISS $(1): no 'FAIL $(2)' with a failing exit"; echo $(1) >> $(CASE_DIR)/missed; fi
endef

checks-cases:
	@mkdir -p $(CASE_DIR)
	@rm -f $(CASE_DIR)/missed
	$(call expect,chain_good,pass,$(PYTHON) scripts/chain_report.py --chains 2 1 \
	  --slice-def $(CASES)/chain_slice_good.def --top-def $(CASES)/chain_top_good.def)
	$(call expect,chain_long,chain length,$(PYTHON) scripts/chain_report.py --chains 2 1 \
	  --slice-def $(CASES)/chain_slice_long.def --top-def $(CASES)/chain_top_long.def)
	$(call expect,chain_balance,chain balance,$(PYTHON) scripts/chain_report.py --chains 2 1 \
	  --slice-def $(CASES)/chain_slice_good.def --top-def $(CASES)/chain_top_short.def)
	$(call expect,chain_sync_end,chain ends,$(PYTHON) scripts/chain_report.py --chains 2 1 \
	  --slice-def $(CASES)/chain_slice_sync_end.def --top-def $(CASES)/chain_top_good.def)
	$(call expect,chain_lockup,lockup latches,$(PYTHON) scripts/chain_report.py --chains 2 1 \
	  --slice-def $(CASES)/chain_slice_good.def --top-def $(CASES)/chain_top_no_lockup.def)
	$(call expect,chain_count,slice chain count,$(PYTHON) scripts/chain_report.py \
	  --slice-def $(CASES)/chain_slice_good.def --top-def $(CASES)/chain_top_good.def)
	$(call expect,utilization_over,utilization,$(PYTHON) scripts/utilization.py --def $(CASES)/utilization_over.def \
	  --lef $(ASAP7_LEFS) --stage routed)
	$(call expect,utilization_missing,inputs,$(PYTHON) scripts/utilization.py --def $(CASES)/no_such.def \
	  --lef $(ASAP7_LEFS) --stage routed)
	$(call expect,channel_wide,channel u_slice0 to u_slice1,$(PYTHON) scripts/channel_widths.py \
	  --def $(CASES)/channel_wide.def --lef $(CASES)/slice_box.lef)
	$(call expect,slvt_over,SLVT slice,$(PYTHON) scripts/slvt_share.py --slice-def $(CASES)/slvt_over.def \
	  --top-def $(CASES)/chain_top_good.def --lef $(CASE_LEFS))
	$(call expect,instance_truncated,inputs,$(PYTHON) scripts/instance_total.py --slice-def $(CASES)/truncated.def \
	  --top-def $(CASES)/chain_top_good.def --lef $(CASE_LEFS))
	$(call expect,hold_over,hold buffers func,$(PYTHON) scripts/hold_buffers.py --netlist $(CASES)/hold_case.v \
	  --top hold_case --libs $(FAST_LIBS) --ideal-clocks \
	  --sdc func=$(CASES)/hold_case.sdc untimed=$(CASES)/hold_case_untimed.sdc)
	$(call expect,ir_over,drop VDD,$(PYTHON) scripts/ir_share.py --slice $(CASES)/ir_slice --top $(CASES)/ir_top)
	$(call expect,ir_missing,inputs,$(PYTHON) scripts/ir_share.py --slice $(CASES)/ir_slice --top $(CASES)/no_such_run)
	$(call expect,flat_good,pass,$(FLAT_CASE) FLAT_OUT=$(CASE_DIR)/flat_good FLAT_NO_PARASITICS=1 FLAT_IDEAL_CLOCKS=1 FLAT_SDC=$(CASES)/flat_good.sdc)
	$(call expect,flat_hold,hold func fast,$(FLAT_CASE) FLAT_OUT=$(CASE_DIR)/flat_hold FLAT_NO_PARASITICS=1 FLAT_IDEAL_CLOCKS=1)
	$(call expect,flat_no_spef,inputs,$(FLAT_CASE) FLAT_OUT=$(CASE_DIR)/flat_no_spef FLAT_NO_PARASITICS=0 FLAT_IDEAL_CLOCKS=1 \
	  FLAT_TOP_SPEF_fast=$(CASES)/no_such.spef FLAT_SLICE_SPEF_fast=$(CASES)/no_such.spef)
	@if [ -f $(CASE_DIR)/missed ]; then echo "FAIL bad inputs: $$(tr '\n' ' ' < $(CASE_DIR)/missed)"; exit 1; fi
	@echo "PASS bad inputs: every case failed on its item"
