# HAND-OFF
# What the chip's test team loads, from the routed databases of both levels: the chain report,
# the chain order and the TAP description. Each is written again by make whenever a level is
# laid out again; none is edited by hand.
HANDOFF_DIR := build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_SLICE_DEF ?= $(SLICE_FINAL)/vqc_slice.def
HANDOFF_TOP_DEF ?= $(TOP_FINAL)/vqc_top.def
HANDOFF_SLICE_NETLIST ?= $(SLICE_FINAL)/vqc_slice.v
HANDOFF_TOP_NETLIST ?= $(TOP_FINAL)/vqc_top.v
# The checkout's commit, read once a run; HANDOFF_BUILT may name the commits that the layouts
# were built from, which the databases do not record.
HANDOFF_COMMIT = $(eval HANDOFF_COMMIT := $$(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$$(if $$(shell git status --porcelain -- rtl constraints flow 2>/dev/null),+changes))$(HANDOFF_COMMIT)
HANDOFF_BUILT ?=
HANDOFF_SOURCE = $(HANDOFF_COMMIT)$(if $(HANDOFF_BUILT),; layouts built from $(HANDOFF_BUILT))

.PHONY: handoff chain-report chain-order tap-description handoff-record handoff-cases
handoff: chain-report chain-order tap-description

chain-report:
	@mkdir -p $(HANDOFF_DIR)
	@$(PYTHON) scripts/chain_report.py --slice-def $(HANDOFF_SLICE_DEF) --top-def $(HANDOFF_TOP_DEF) \
	  --commit "$(HANDOFF_SOURCE)" > $(HANDOFF_DIR)/chain_report.txt; status=$$?; \
	  grep -h "^PASS\|^FAIL" $(HANDOFF_DIR)/chain_report.txt; exit $$status

# The netlists' own trace, by the scan simulation's tracer, is held against the layout's for
# every chain's length, inversion and latches before the order is written.
$(HANDOFF_DIR)/netlist_chains.txt: $(HANDOFF_SLICE_NETLIST) $(HANDOFF_TOP_NETLIST) tb/gate/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) tb/gate/scan_chains.py --netlist $(HANDOFF_TOP_NETLIST) $(HANDOFF_SLICE_NETLIST) --top vqc_top \
	  --lef $(ASAP7_LEFS) --output $@

chain-order: $(HANDOFF_DIR)/netlist_chains.txt
	$(PYTHON) scripts/chain_order.py --slice-def $(HANDOFF_SLICE_DEF) --top-def $(HANDOFF_TOP_DEF) \
	  --netlist-chains $< --commit "$(HANDOFF_SOURCE)" --output $(HANDOFF_DIR)/vqc_top_scan_chains.txt

tap-description:
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/tap_description.py --rtl rtl/tap.sv --package rtl/vqc_pkg.sv --interface doc/interface.rst \
	  --handoff doc/test_handoff.rst --slice-netlist $(HANDOFF_SLICE_NETLIST) --top-netlist $(HANDOFF_TOP_NETLIST) \
	  --commit "$(HANDOFF_SOURCE)" --bsdl $(HANDOFF_DIR)/vqc_top.bsdl --table $(HANDOFF_DIR)/vqc_top_tap.txt

# The committed copy of the chain report, taken from the last make chain-report.
handoff-record: chain-report
	cp $(HANDOFF_DIR)/chain_report.txt runs/chain_report.txt

# BAD INPUTS
# Each must fail on its own line, and the good netlist trace must pass. The TAP cases are
# copies of the TAP's RTL with one value changed, made here so that they follow the RTL.
HANDOFF_CASES := tests/cases/handoff
HANDOFF_CASE_DIR := $(HANDOFF_DIR)/cases
TAP_CASE = $(PYTHON) scripts/tap_description.py --rtl $(HANDOFF_CASE_DIR)/$(1).sv --package rtl/vqc_pkg.sv \
	--interface doc/interface.rst --handoff doc/test_handoff.rst \
	--bsdl $(HANDOFF_CASE_DIR)/$(1).bsdl --table $(HANDOFF_CASE_DIR)/$(1).txt
CHAIN_CASE = $(PYTHON) scripts/chain_order.py --chains 2 1 --slice-def tests/cases/checks/chain_slice_good.def \
	--top-def tests/cases/checks/chain_top_good.def --netlist-chains $(HANDOFF_CASES)/$(1).txt \
	--output $(HANDOFF_CASE_DIR)/$(1).order

handoff-cases:
	@mkdir -p $(HANDOFF_CASE_DIR)
	@rm -f $(HANDOFF_CASE_DIR)/missed
	@sed "s/MBIST_STATUS = 4'h9/MBIST_STATUS = 4'hA/" rtl/tap.sv > $(HANDOFF_CASE_DIR)/tap_opcode.sv
	@sed "s/ir_shift_q <= 4'b0001/ir_shift_q <= 4'b0101/" rtl/tap.sv > $(HANDOFF_CASE_DIR)/tap_capture.sv
	@sed "s/IDCODE_VALUE = 32'h1564_C0DF/IDCODE_VALUE = 32'h1564_C0DE/" rtl/tap.sv > $(HANDOFF_CASE_DIR)/tap_idcode.sv
	@sed "s/MBIST_CTRL:   dr_shifted\[1\] = tdi/MBIST_CTRL:   dr_shifted[2] = tdi/" rtl/tap.sv > $(HANDOFF_CASE_DIR)/tap_length.sv
	@sed "0,/ir_q <= IDCODE;/s//ir_q <= MBIST_CTRL;/" rtl/tap.sv > $(HANDOFF_CASE_DIR)/tap_reset.sv
	@for case in tap_opcode tap_capture tap_idcode tap_length tap_reset; do \
	  cmp -s rtl/tap.sv $(HANDOFF_CASE_DIR)/$$case.sv && { echo "MISS $$case: the RTL no longer has the value it changes"; echo $$case >> $(HANDOFF_CASE_DIR)/missed; }; \
	done; true
	$(call expect_handoff,tap_good,pass,$(PYTHON) scripts/tap_description.py --rtl rtl/tap.sv --package rtl/vqc_pkg.sv \
	  --interface doc/interface.rst --handoff doc/test_handoff.rst \
	  --bsdl $(HANDOFF_CASE_DIR)/tap_good.bsdl --table $(HANDOFF_CASE_DIR)/tap_good.txt)
	$(call expect_handoff,tap_opcode,FAIL opcode MBIST_STATUS,$(call TAP_CASE,tap_opcode))
	$(call expect_handoff,tap_capture,FAIL capture,$(call TAP_CASE,tap_capture))
	$(call expect_handoff,tap_idcode,FAIL IDCODE value,$(call TAP_CASE,tap_idcode))
	$(call expect_handoff,tap_length,FAIL length MBIST_CTRL,$(call TAP_CASE,tap_length))
	$(call expect_handoff,tap_reset,FAIL reset instruction,$(call TAP_CASE,tap_reset))
	@sed 's/^     - ``1000``$$/     - ``1100``/' doc/test_handoff.rst > $(HANDOFF_CASE_DIR)/handoff_opcode.rst
	@cmp -s doc/test_handoff.rst $(HANDOFF_CASE_DIR)/handoff_opcode.rst && { echo "MISS handoff_opcode: the note no longer has the opcode it changes"; echo handoff_opcode >> $(HANDOFF_CASE_DIR)/missed; }; true
	$(call expect_handoff,handoff_opcode,FAIL opcode MBIST_CTRL,$(PYTHON) scripts/tap_description.py --rtl rtl/tap.sv \
	  --package rtl/vqc_pkg.sv --interface doc/interface.rst --handoff $(HANDOFF_CASE_DIR)/handoff_opcode.rst \
	  --bsdl $(HANDOFF_CASE_DIR)/handoff_opcode.bsdl --table $(HANDOFF_CASE_DIR)/handoff_opcode.txt)
	$(call expect_handoff,tap_macros,FAIL macros,$(PYTHON) scripts/tap_description.py --rtl rtl/tap.sv --package rtl/vqc_pkg.sv \
	  --interface doc/interface.rst --handoff doc/test_handoff.rst --slice-netlist $(HANDOFF_TOP_NETLIST) \
	  --top-netlist $(HANDOFF_TOP_NETLIST) --bsdl $(HANDOFF_CASE_DIR)/tap_macros.bsdl --table $(HANDOFF_CASE_DIR)/tap_macros.txt)
	$(call expect_handoff,netlist_chains_good,pass,$(call CHAIN_CASE,netlist_chains_good))
	$(call expect_handoff,netlist_chains_short,FAIL netlist chains,$(call CHAIN_CASE,netlist_chains_short))
	$(call expect_handoff,chain_top_ahead,FAIL top cells ahead of slice chains,$(PYTHON) scripts/chain_report.py --chains 2 1 \
	  --slice-def tests/cases/checks/chain_slice_good.def --top-def $(HANDOFF_CASES)/chain_top_ahead.def)
	$(call expect_handoff,chain_long,FAIL chain length,$(PYTHON) scripts/chain_report.py --chains 2 1 \
	  --slice-def tests/cases/checks/chain_slice_long.def --top-def tests/cases/checks/chain_top_long.def)
	@if [ -f $(HANDOFF_CASE_DIR)/missed ]; then echo "FAIL hand-off bad inputs: $$(tr '\n' ' ' < $(HANDOFF_CASE_DIR)/missed)"; exit 1; fi
	@echo "PASS hand-off bad inputs: every case failed on its item, and the good ones passed"

define expect_handoff
	@$(3) > $(HANDOFF_CASE_DIR)/$(1).log 2>&1; status=$$?; \
	  if [ "$(2)" = pass ]; then \
	    if [ $$status -eq 0 ]; then echo "PASS $(1): passes"; else echo "MISS $(1): fails"; echo $(1) >> $(HANDOFF_CASE_DIR)/missed; fi; \
	  elif [ $$status -ne 0 ] && grep -q "^$(2)" $(HANDOFF_CASE_DIR)/$(1).log; then \
	    echo "PASS $(1): $$(grep -m1 "^$(2)" $(HANDOFF_CASE_DIR)/$(1).log)"; \
	  else echo "MISS $(1): no '$(2)' with a failing exit"; echo $(1) >> $(HANDOFF_CASE_DIR)/missed; fi
endef

# TOP VIEWS
# The top's abstract and timing views for the chip, as the slice's are written: one corner a
# session, from the functional constraints without the port driving cells.
TOP_VIEWS := $(FLOW_DIR)/vqc_top/views
.PHONY: views-top
views-top: handoff-top
	@mkdir -p $(TOP_VIEWS)
	@printf 'set sdc_mode views\nsource constraints/vqc_top.sdc\n' > $(TOP_VIEWS)/vqc_top_views.sdc
	@for corner in slow fast typical; do \
	  case $$corner in \
	    slow) libs="$(TOP_LIBS_slow)" ;; \
	    fast) libs="$(TOP_LIBS_fast)" ;; \
	    typical) libs="$(TOP_LIBS_typical)" ;; \
	  esac; \
	  $(STAGE) $(TOP_VIEWS)/$$corner.sha \
	    --inputs $(FLOW_DIR)/vqc_top/final.sha $(TOP_FINAL)/vqc_top_$$corner.spef constraints/vqc_top.sdc flow/write_views.tcl \
	    --outputs $(TOP_VIEWS)/vqc_top_$$corner.lib -- \
	    env DESIGN=vqc_top ODB=$(call results,vqc_top)/6_final.odb SPEF=$(TOP_FINAL)/vqc_top_$$corner.spef \
	      SDC=$(TOP_VIEWS)/vqc_top_views.sdc CORNER=$$corner LIBS="$$libs" OUT=$(TOP_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	      $(PNR_RUN) -threads $(HANDOFF_THREADS) flow/write_views.tcl > $(TOP_VIEWS).$$corner.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS).$$corner.log; exit 1; }; \
	done

# MODE CONSTRAINTS
# Each level's constraints of every mode, written out on its routed layout at the slow corner,
# with the port budgets' reference to the mean clock arrival resolved, so that the chip reads
# them without the sign-off helper that they source.
HANDOFF_MODES := func shift capture mbist
HANDOFF_SDC_DIR := $(HANDOFF_DIR)/sdc
.PHONY: handoff-sdc
handoff-sdc:
	@mkdir -p $(HANDOFF_SDC_DIR)
	@for mode in $(HANDOFF_MODES); do \
	  env ODB=$(SLICE_ECO)/6_final.odb SPEF=$(SLICE_FINAL)/vqc_slice_slow.spef SDC=constraints/vqc_slice_$$mode.sdc \
	    LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) OUT=$(HANDOFF_SDC_DIR)/vqc_slice_$$mode.sdc \
	    $(PNR_RUN) -threads $(HANDOFF_THREADS) scripts/write_mode_sdc.tcl > $(HANDOFF_SDC_DIR)/vqc_slice_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_SDC_DIR)/vqc_slice_$$mode.log; exit 1; }; \
	  env ODB=$(call results,vqc_top)/6_final.odb SPEF=$(TOP_FINAL)/vqc_top_slow.spef SDC=constraints/vqc_top_$$mode.sdc \
	    LIBS="$(TOP_LIBS_slow)" PLATFORM_DIR=$(PLATFORM_DIR) OUT=$(HANDOFF_SDC_DIR)/vqc_top_$$mode.sdc \
	    $(PNR_RUN) -threads $(HANDOFF_THREADS) scripts/write_mode_sdc.tcl > $(HANDOFF_SDC_DIR)/vqc_top_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_SDC_DIR)/vqc_top_$$mode.log; exit 1; }; \
	  echo "wrote $(HANDOFF_SDC_DIR)/vqc_slice_$$mode.sdc $(HANDOFF_SDC_DIR)/vqc_top_$$mode.sdc"; \
	done
