# CI
# The slice flow through global placement, with its chains stitched, and on to detailed
# placement, which takes seconds and gives the keep-out and channel checks a legal placement;
# then its placed checks, the equivalence of its placed netlist to the RTL, the early sign-off of
# both levels and the floorplan check.
CI_DIR := build/flow/ci
CI_ODB = $(call results,vqc_slice)/3_place.odb
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_LEFS)

.PHONY: ci-flow ci-place ci-checks ci-equiv ci-early ci-floorplan
ci-flow: ci-checks ci-equiv ci-early ci-floorplan

ci-place: place-slice

ci-checks: ci-place
	@mkdir -p $(CI_DIR)
	ODB=$(CI_ODB) SDC=constraints/vqc_slice_flow.sdc LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	  $(PNR_RUN) -threads $(THREADS) flow/check_placed.tcl > $(CI_DIR)/checks.log 2>&1 \
	  || { grep -h "FAIL\|rror" $(CI_DIR)/checks.log | head -30; exit 1; }
	@grep -h "placed checks" $(CI_DIR)/checks.log

ci-equiv: ci-place
	@mkdir -p $(CI_DIR)
	ODB=$(CI_ODB) NETLIST=$(abspath $(CI_DIR))/vqc_slice_placed.v \
	  $(PNR_RUN) flow/write_netlist.tcl > $(CI_DIR)/netlist.log 2>&1 || { tail -5 $(CI_DIR)/netlist.log; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) EQUIV_HINTS=$(SYNTH_DIR)/vqc_slice/stages sh $(EQUIV_SCRIPT) vqc_slice $(CI_DIR)/vqc_slice_placed.v $(abspath $(CI_DIR))/equiv \
	  $(SLICE_FILES) > $(CI_DIR)/equiv.log 2>&1 || { tail -5 $(CI_DIR)/equiv.log; exit 1; }
	@tail -1 $(CI_DIR)/equiv.log

# The early sign-off reads the slice's placed DEF and the top's synthesized netlist.
ci-early: ci-place synth-top
	@mkdir -p $(CI_DIR)
	ODB=$(CI_ODB) DEF=$(abspath $(CI_DIR))/vqc_slice.def \
	  $(PNR_RUN) flow/write_def.tcl > $(CI_DIR)/def.log 2>&1 || { tail -5 $(CI_DIR)/def.log; exit 1; }
	signoff run signoff/vqc_slice.toml --early $(CI_DIR)/vqc_slice.def
	signoff run signoff/vqc_top.toml --early $(TOP_NETLIST)

ci-floorplan: ci-place
	@mkdir -p $(CI_DIR)
	ODB=$(CI_ODB) DEF=$(abspath $(CI_DIR))/vqc_slice.def \
	  $(PNR_RUN) flow/write_def.tcl > $(CI_DIR)/def.log 2>&1 || { tail -5 $(CI_DIR)/def.log; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --level slice --def $(CI_DIR)/vqc_slice.def --lef $(TOP_LEFS) \
	  --config flow/vqc_slice/config.mk --top-layer M6
