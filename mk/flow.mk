# LAYOUT FLOW
# Each stage runs through flow/run_stage.py, which redoes it only when the content of its
# inputs has changed.
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
STAGE := $(PYTHON) flow/run_stage.py
LEVELS := vqc_slice vqc_top

# SOURCES
# The design files list the sources; macro models are simulation only.
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
RTL_DEFAULT := rtl/vqc_pkg.sv $(filter-out rtl/vqc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := %fakeram7_64x28.sv %fakeram7_64x28.v %fakeregfile_128x64.sv %fakeregfile_128x64.v
SLICE_FILES ?= $(filter-out $(MACRO_MODELS),$(or $(call design_files,designs/vqc_slice.json),$(RTL_DEFAULT)))
TOP_FILES ?= $(filter-out $(MACRO_MODELS),$(or $(call design_files,design.json),$(RTL_DEFAULT)))

# SYNTHESIS
SYNTH_DIR := build/synth
SYNTH_PARAMETERS ?=
SLICE_NETLIST := $(SYNTH_DIR)/vqc_slice/vqc_slice.v
TOP_NETLIST := $(SYNTH_DIR)/vqc_top/vqc_top.v
# The record front ends and the record port core stand in different arms of the spine.
TOP_KEEP_MODULES := record_front recport
UTILIZATION ?= 0.56

.PHONY: synth synth-slice synth-top synth-count
synth: synth-slice synth-top

synth-slice:
	@mkdir -p $(SYNTH_DIR)/vqc_slice
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	$(STAGE) $(SYNTH_DIR)/vqc_slice/stage.sha \
	  --inputs $(SYNTH_SCRIPT) tools/tools.mk constraints/vqc_slice.sdc constraints/vqc_slice_flow.sdc $(SLICE_FILES) \
	  --outputs $(SLICE_NETLIST) -- \
	  sh -c '$(SYNTH) $(SYNTH_SCRIPT) vqc_slice $(SYNTH_DIR)/vqc_slice constraints/vqc_slice_flow.sdc $(THREADS) $(SLICE_FILES) > $(SYNTH_DIR)/vqc_slice/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/vqc_slice/synth.log; exit 1; }'
	@grep -h "FLOW-040" $(SYNTH_DIR)/vqc_slice/synth.log || true

synth-top:
	@mkdir -p $(SYNTH_DIR)/vqc_top
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_BLACKBOXES=vqc_slice SYNTH_KEEP_MODULES="$(TOP_KEEP_MODULES)" \
	$(STAGE) $(SYNTH_DIR)/vqc_top/stage.sha \
	  --inputs $(SYNTH_SCRIPT) tools/tools.mk constraints/vqc_top.sdc constraints/vqc_top_flow.sdc $(TOP_FILES) \
	  --outputs $(TOP_NETLIST) -- \
	  sh -c '$(SYNTH) $(SYNTH_SCRIPT) vqc_top $(SYNTH_DIR)/vqc_top constraints/vqc_top_flow.sdc $(THREADS) $(TOP_FILES) > $(SYNTH_DIR)/vqc_top/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/vqc_top/synth.log; exit 1; }'
	@grep -h "FLOW-040" $(SYNTH_DIR)/vqc_top/synth.log || true

synth-count: synth
	@for level in $(LEVELS); do \
	  $(PYTHON) scripts/cell_counts.py $(SYNTH_DIR)/$$level/cells_by_module.txt $(SYNTH_DIR)/$$level/registers.tsv \
	    > $(SYNTH_DIR)/$$level/counts.txt && cat $(SYNTH_DIR)/$$level/counts.txt; \
	done

# LAYOUT
# The stock flow runs each stage; our scripts in flow/ are its hooks. The platform's list of
# barred cells is replaced on the command line, where DFFHQx4 joins it (no scan twin).
FLOW_DIR := build/flow
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR)/$(1) \
	PROJECT_ROOT=$(CURDIR) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" SKIP_REPORT_METRICS=1
results = $(FLOW_DIR)/$(1)/results/asap7/$(1)/base
ASAP7_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
FLOORPLAN_SCRIPTS = flow/$(1)/config.mk flow/$(1)/pins.tcl flow/$(1)/macros.tcl flow/$(1)/pdn.tcl \
	flow/scan_swap.tcl flow/tapcell.tcl tools/tools.mk
PLACE_SCRIPTS = flow/$(1)/config.mk flow/scan_stitch.tcl tools/tools.mk

# The slice outline was fixed at RTL freeze; the include notes what the netlist would now give.
SLICE_OUTLINE ?= 158.976 104.490

.PHONY: outline-slice floorplan-slice place-slice
outline-slice: synth-slice
	@mkdir -p $(FLOW_DIR)/vqc_slice
	$(PYTHON) flow/outline.py --level slice --netlist $(SLICE_NETLIST) --lef $(ASAP7_LEFS) \
	  --utilization $(UTILIZATION) $(if $(SLICE_OUTLINE),--fixed $(SLICE_OUTLINE)) --output $(FLOW_DIR)/vqc_slice/outline.mk

floorplan-slice: outline-slice
	$(STAGE) $(FLOW_DIR)/vqc_slice/floorplan.sha \
	  --inputs $(SLICE_NETLIST) constraints/vqc_slice.sdc constraints/vqc_slice_flow.sdc \
	    $(FLOW_DIR)/vqc_slice/outline.mk $(call FLOORPLAN_SCRIPTS,vqc_slice) \
	  --outputs $(call results,vqc_slice)/2_floorplan.odb -- \
	  $(call orfs,vqc_slice) do-yosys do-1_synth do-floorplan

place-slice: floorplan-slice
	$(STAGE) $(FLOW_DIR)/vqc_slice/place.sha \
	  --inputs $(FLOW_DIR)/vqc_slice/floorplan.sha $(call PLACE_SCRIPTS,vqc_slice) \
	  --outputs $(call results,vqc_slice)/3_place.odb -- \
	  $(call orfs,vqc_slice) do-place

# PLACED REPORTS
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib*)))
FAST_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,$(filter-out %250407.lib.gz,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_FF_nldm_2*.lib*))))
TYPICAL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_TT_nldm_2*.lib*)))
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: report-place-slice
report-place-slice: place-slice
	@DESIGN=vqc_slice ODB=$(call results,vqc_slice)/3_place.odb SDC=constraints/vqc_slice_func.sdc \
	OUT=$(FLOW_DIR)/vqc_slice/placed PLATFORM_DIR=$(PLATFORM_DIR) \
	LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" \
	$(PNR_RUN) -threads $(THREADS) flow/report_placed.tcl > $(FLOW_DIR)/vqc_slice/placed.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/vqc_slice/placed.log; exit 1; }
	@cat $(FLOW_DIR)/vqc_slice/placed/timing.txt $(FLOW_DIR)/vqc_slice/placed/area.txt

# CLOCK TREE AND ROUTING
# Each stage starts from the stamp of the one before. Detailed routing runs at a fixed thread
# count, since the router's result depends on it.
ROUTE_THREADS := 6
CTS_SCRIPTS = flow/$(1)/config.mk flow/clock_tree_setup.tcl flow/clock_tree_repair.tcl \
	constraints/$(1).sdc constraints/$(1)_flow.sdc tools/tools.mk
ROUTE_SCRIPTS = flow/$(1)/config.mk tools/tools.mk
CORNER_CASE = case $$corner in \
	  slow) libs="$(SLOW_LIBS) $(MACRO_LIBS)" ;; \
	  fast) libs="$(FAST_LIBS) $(MACRO_LIBS)" ;; \
	  typical) libs="$(TYPICAL_LIBS) $(MACRO_LIBS)" ;; \
	esac
SLICE_FINAL := $(FLOW_DIR)/vqc_slice/final

.PHONY: cts-slice grt-slice route-slice final-slice
cts-slice: place-slice
	$(STAGE) $(FLOW_DIR)/vqc_slice/cts.sha \
	  --inputs $(FLOW_DIR)/vqc_slice/place.sha $(call CTS_SCRIPTS,vqc_slice) \
	  --outputs $(call results,vqc_slice)/4_cts.odb -- \
	  $(call orfs,vqc_slice) do-cts

grt-slice: cts-slice
	$(STAGE) $(FLOW_DIR)/vqc_slice/grt.sha \
	  --inputs $(FLOW_DIR)/vqc_slice/cts.sha $(call ROUTE_SCRIPTS,vqc_slice) flow/vqc_slice/route_layers.tcl \
	  --outputs $(call results,vqc_slice)/5_1_grt.odb -- \
	  $(call orfs,vqc_slice) do-5_1_grt

route-slice: grt-slice
	$(STAGE) $(FLOW_DIR)/vqc_slice/route.sha \
	  --inputs $(FLOW_DIR)/vqc_slice/grt.sha $(call ROUTE_SCRIPTS,vqc_slice) \
	  --outputs $(call results,vqc_slice)/5_route.odb -- \
	  $(call orfs,vqc_slice) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-slice: route-slice
	$(STAGE) $(FLOW_DIR)/vqc_slice/final.sha \
	  --inputs $(FLOW_DIR)/vqc_slice/route.sha $(call ROUTE_SCRIPTS,vqc_slice) \
	  --outputs $(call results,vqc_slice)/6_final.odb $(call results,vqc_slice)/6_final.gds -- \
	  $(call orfs,vqc_slice) do-finish do-gds

# ECO
# Repairs that sign-off asks of the routed slice run on its final database, with extracted
# wires, in a flow variant of their own that the final stage then takes to GDS. The slice's
# hand-off comes from there.
SLICE_ECO := $(FLOW_DIR)/vqc_slice/results/asap7/vqc_slice/eco
config_value = $(shell sed -n 's/^export $(2) = //p' flow/$(1)/config.mk)
ECO_FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
.PHONY: eco-slice handoff-slice
eco-slice: final-slice
	@mkdir -p $(SLICE_ECO)
	$(STAGE) $(FLOW_DIR)/vqc_slice/eco.sha \
	  --inputs $(FLOW_DIR)/vqc_slice/final.sha flow/eco_repair.tcl flow/vqc_slice/route_layers.tcl \
	    constraints/vqc_slice.sdc constraints/vqc_slice_flow.sdc $(call ROUTE_SCRIPTS,vqc_slice) \
	  --outputs $(SLICE_ECO)/6_final.odb $(SLICE_ECO)/6_final.gds -- \
	  sh -c 'env ODB=$(call results,vqc_slice)/6_final.odb SDC=constraints/vqc_slice_flow.sdc OUT=$(SLICE_ECO) \
	      LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	      FILL_CELLS="$(ECO_FILL_CELLS)" PORT_BUFFER=BUFx2_ASAP7_75t_R PORT_BUFFER_MASTERS="BUF*" \
	      HOLD_SLACK_MARGIN=$(call config_value,vqc_slice,HOLD_SLACK_MARGIN) ROUTE_LAYERS_TCL=flow/vqc_slice/route_layers.tcl \
	      MIN_ROUTING_LAYER=$(call config_value,vqc_slice,MIN_ROUTING_LAYER) \
	      MAX_ROUTING_LAYER=$(call config_value,vqc_slice,MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=M4 \
	      $(PNR_RUN) -threads $(ROUTE_THREADS) flow/eco_repair.tcl > $(SLICE_ECO)/eco.log 2>&1 \
	    || { tail -20 $(SLICE_ECO)/eco.log; exit 1; }; \
	    $(call orfs,vqc_slice) FLOW_VARIANT=eco do-6_report do-gds'

handoff-slice: eco-slice
	@mkdir -p $(SLICE_FINAL)
	$(STAGE) $(SLICE_FINAL)/handoff.sha \
	  --inputs $(FLOW_DIR)/vqc_slice/eco.sha flow/write_def.tcl flow/write_netlist.tcl \
	  --outputs $(SLICE_FINAL)/vqc_slice.def $(SLICE_FINAL)/vqc_slice.v -- \
	  sh -c 'ODB=$(SLICE_ECO)/6_final.odb DEF=$(SLICE_FINAL)/vqc_slice.def $(PNR_RUN) -threads $(THREADS) flow/write_def.tcl \
	    && ODB=$(SLICE_ECO)/6_final.odb NETLIST=$(SLICE_FINAL)/vqc_slice.v $(PNR_RUN) -threads $(THREADS) flow/write_netlist.tcl' \
	  > $(SLICE_FINAL)/handoff.log 2>&1 || { tail -20 $(SLICE_FINAL)/handoff.log; exit 1; }
	@for corner in slow fast typical; do \
	  $(CORNER_CASE); \
	  $(STAGE) $(SLICE_FINAL)/$$corner.sha \
	    --inputs $(FLOW_DIR)/vqc_slice/eco.sha constraints/vqc_slice.sdc constraints/vqc_slice_flow.sdc flow/write_parasitics.tcl \
	    --outputs $(SLICE_FINAL)/vqc_slice_$$corner.spef $(SLICE_FINAL)/timing_$$corner.txt -- \
	    env DESIGN=vqc_slice ODB=$(SLICE_ECO)/6_final.odb SDC=constraints/vqc_slice_flow.sdc \
	      CORNER=$$corner LIBS="$$libs" OUT=$(SLICE_FINAL) PLATFORM_DIR=$(PLATFORM_DIR) \
	      $(PNR_RUN) -threads $(THREADS) flow/write_parasitics.tcl > $(SLICE_FINAL)/parasitics.$$corner.log 2>&1 \
	  || { tail -20 $(SLICE_FINAL)/parasitics.$$corner.log; exit 1; }; \
	done

# Timing of a stage at both corners from the flow's constraints, on the tree and the global
# routes once they stand.
report_stage = ODB=$(call results,$(1))/$(2).odb SDC=constraints/$(1)_flow.sdc OUT=$(FLOW_DIR)/$(1)/$(2) \
	PARASITICS=$(3) LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR_RUN) -threads $(THREADS) flow/report_stage.tcl > $(FLOW_DIR)/$(1)/$(2).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$(1)/$(2).log; exit 1; }; \
	cat $(FLOW_DIR)/$(1)/$(2)/timing.txt

.PHONY: report-cts-slice report-grt-slice
report-cts-slice: cts-slice
	@$(call report_stage,vqc_slice,4_cts,placement)

report-grt-slice: grt-slice
	@$(call report_stage,vqc_slice,5_1_grt,global_routing)

# SLICE VIEWS
# The top places against the slice's routed abstract and times against its views, which read
# the slice's extracted wires. Each corner's view is written in a session of its own, which
# loads that corner alone.
SLICE_VIEWS := $(FLOW_DIR)/vqc_slice/views
.PHONY: views-slice
views-slice: handoff-slice
	@for corner in slow fast typical; do \
	  $(CORNER_CASE); \
	  $(STAGE) $(SLICE_VIEWS)/$$corner.sha \
	    --inputs $(FLOW_DIR)/vqc_slice/eco.sha $(SLICE_FINAL)/vqc_slice_$$corner.spef \
	      constraints/vqc_slice.sdc constraints/vqc_slice_views.sdc flow/write_views.tcl \
	    --outputs $(SLICE_VIEWS)/vqc_slice_$$corner.lib -- \
	    env DESIGN=vqc_slice ODB=$(SLICE_ECO)/6_final.odb SPEF=$(SLICE_FINAL)/vqc_slice_$$corner.spef \
	      SDC=constraints/vqc_slice_views.sdc CORNER=$$corner LIBS="$$libs" OUT=$(SLICE_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	      $(PNR_RUN) -threads $(THREADS) flow/write_views.tcl > $(SLICE_VIEWS).$$corner.log 2>&1 \
	  || { tail -20 $(SLICE_VIEWS).$$corner.log; exit 1; }; \
	done

# TOP
.PHONY: outline-top floorplan-top place-top report-place-top
outline-top: outline-slice synth-top
	@mkdir -p $(FLOW_DIR)/vqc_top
	$(PYTHON) flow/outline.py --level top --netlist $(TOP_NETLIST) --lef $(ASAP7_LEFS) \
	  --slice-outline $(FLOW_DIR)/vqc_slice/outline.mk --output $(FLOW_DIR)/vqc_top/outline.mk

floorplan-top: outline-top views-slice
	$(STAGE) $(FLOW_DIR)/vqc_top/floorplan.sha \
	  --inputs $(TOP_NETLIST) constraints/vqc_top.sdc constraints/vqc_top_flow.sdc $(FLOW_DIR)/vqc_top/outline.mk \
	    $(SLICE_VIEWS)/slow.sha $(SLICE_VIEWS)/fast.sha flow/vqc_top/grid.tcl flow/vqc_top/arms.tcl \
	    flow/vqc_top/arm_units.tcl flow/vqc_top/scan_plan.tcl flow/vqc_top/slices.tcl flow/vqc_top/pdn_done.tcl \
	    $(call FLOORPLAN_SCRIPTS,vqc_top) \
	  --outputs $(call results,vqc_top)/2_floorplan.odb -- \
	  $(call orfs,vqc_top) do-yosys do-1_synth do-floorplan

place-top: floorplan-top
	$(STAGE) $(FLOW_DIR)/vqc_top/place.sha \
	  --inputs $(FLOW_DIR)/vqc_top/floorplan.sha $(call PLACE_SCRIPTS,vqc_top) flow/vqc_top/scan_plan.tcl \
	    flow/vqc_top/global_place_done.tcl flow/vqc_top/place_repair.tcl flow/vqc_top/place_repair_done.tcl tools/route_settings.tcl \
	  --outputs $(call results,vqc_top)/3_place.odb -- \
	  $(call orfs,vqc_top) do-place

report-place-top: place-top
	@DESIGN=vqc_top ODB=$(call results,vqc_top)/3_place.odb SDC=constraints/vqc_top_func.sdc \
	OUT=$(FLOW_DIR)/vqc_top/placed PLATFORM_DIR=$(PLATFORM_DIR) \
	LIBS="$(SLOW_LIBS) $(MACRO_LIBS) $(SLICE_VIEWS)/vqc_slice_slow.lib" \
	FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS) $(SLICE_VIEWS)/vqc_slice_fast.lib" \
	$(PNR_RUN) -threads $(THREADS) flow/report_placed.tcl > $(FLOW_DIR)/vqc_top/placed.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/vqc_top/placed.log; exit 1; }
	@cat $(FLOW_DIR)/vqc_top/placed/timing.txt $(FLOW_DIR)/vqc_top/placed/area.txt

# SPINE BUDGET
# Before placement: the nets across each centre cut by class, from the pin map and the netlist,
# and the cell area of each arm against its rows. After placement: the placed density of each arm.
# After a global route: the nets and overflow at each cut and the placed density of each arm.
TOP_BUDGET := $(FLOW_DIR)/vqc_top/budget
TOP_ROUTE := $(FLOW_DIR)/vqc_top/route
.PHONY: arm-budget arm-density arm-cuts
arm-budget: SHELL := /bin/bash
arm-budget: floorplan-top
	@mkdir -p $(TOP_BUDGET)
	@ODB=$(call results,vqc_top)/2_floorplan.odb DEF=$(TOP_BUDGET)/floorplan.def $(PNR_RUN) flow/write_def.tcl \
	  > $(TOP_BUDGET)/write_def.log 2>&1 || { tail -20 $(TOP_BUDGET)/write_def.log; exit 1; }
	$(PYTHON) scripts/arm_cuts.py budget --netlist $(TOP_NETLIST) --def $(TOP_BUDGET)/floorplan.def \
	  --lef $(ASAP7_LEFS) $(SLICE_VIEWS)/vqc_slice.lef --arms flow/vqc_top/arm_units.tcl | tee $(TOP_BUDGET)/budget.txt; \
	  exit $${PIPESTATUS[0]}

arm-density: SHELL := /bin/bash
arm-density: place-top
	@mkdir -p $(TOP_BUDGET)
	@ODB=$(call results,vqc_top)/3_place.odb DEF=$(TOP_BUDGET)/3_place.def $(PNR_RUN) flow/write_def.tcl \
	  > $(TOP_BUDGET)/write_def.log 2>&1 || { tail -20 $(TOP_BUDGET)/write_def.log; exit 1; }
	$(PYTHON) scripts/arm_cuts.py routed --def $(TOP_BUDGET)/3_place.def --lef $(ASAP7_LEFS) $(SLICE_VIEWS)/vqc_slice.lef \
	  | tee $(TOP_BUDGET)/density.txt; exit $${PIPESTATUS[0]}

arm-cuts: SHELL := /bin/bash
arm-cuts: grt-top
	@mkdir -p $(TOP_ROUTE)
	@ODB=$(call results,vqc_top)/5_1_grt.odb DEF=$(TOP_ROUTE)/5_1_grt.def $(PNR_RUN) flow/write_def.tcl \
	  > $(TOP_ROUTE)/write_def.log 2>&1 || { tail -20 $(TOP_ROUTE)/write_def.log; exit 1; }
	$(PYTHON) scripts/arm_cuts.py routed --def $(TOP_ROUTE)/5_1_grt.def --lef $(ASAP7_LEFS) $(SLICE_VIEWS)/vqc_slice.lef \
	  --guide $(call results,vqc_top)/route.guide --congestion $(FLOW_DIR)/vqc_top/reports/asap7/vqc_top/base/congestion.rpt \
	  | tee $(TOP_ROUTE)/arm_cuts.txt; exit $${PIPESTATUS[0]}

# TOP CLOCK TREE AND ROUTING
# As for the slice, each stage starts from the stamp of the one before. The top's hooks build the
# trunk and branches, balance the register subtree against the slice views, set the routing
# layers' capacity and give M8 and M9 their resistance for the final report.
TOP_FINAL := $(FLOW_DIR)/vqc_top/final
TOP_CTS_SCRIPTS := $(call CTS_SCRIPTS,vqc_top) flow/vqc_top/clock_tree.tcl flow/vqc_top/clock_balance.tcl \
	flow/vqc_top/clock_view.tcl
TOP_ROUTE_SCRIPTS := $(call ROUTE_SCRIPTS,vqc_top) flow/vqc_top/route_layers.tcl flow/vqc_top/route_check.tcl tools/route_settings.tcl
TOP_LIBS_slow := $(SLOW_LIBS) $(MACRO_LIBS) $(SLICE_VIEWS)/vqc_slice_slow.lib
TOP_LIBS_fast := $(FAST_LIBS) $(MACRO_LIBS) $(SLICE_VIEWS)/vqc_slice_fast.lib
TOP_LIBS_typical := $(TYPICAL_LIBS) $(MACRO_LIBS) $(SLICE_VIEWS)/vqc_slice_typical.lib

.PHONY: cts-top grt-top route-top final-top handoff-top
cts-top: place-top
	$(STAGE) $(FLOW_DIR)/vqc_top/cts.sha \
	  --inputs $(FLOW_DIR)/vqc_top/place.sha $(TOP_CTS_SCRIPTS) \
	  --outputs $(call results,vqc_top)/4_cts.odb -- \
	  $(call orfs,vqc_top) do-cts

grt-top: cts-top
	$(STAGE) $(FLOW_DIR)/vqc_top/grt.sha \
	  --inputs $(FLOW_DIR)/vqc_top/cts.sha $(TOP_ROUTE_SCRIPTS) \
	  --outputs $(call results,vqc_top)/5_1_grt.odb -- \
	  $(call orfs,vqc_top) do-5_1_grt

route-top: grt-top
	$(STAGE) $(FLOW_DIR)/vqc_top/route.sha \
	  --inputs $(FLOW_DIR)/vqc_top/grt.sha $(TOP_ROUTE_SCRIPTS) \
	  --outputs $(call results,vqc_top)/5_route.odb -- \
	  $(call orfs,vqc_top) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-top: route-top
	$(STAGE) $(FLOW_DIR)/vqc_top/final.sha \
	  --inputs $(FLOW_DIR)/vqc_top/route.sha $(TOP_ROUTE_SCRIPTS) flow/vqc_top/final_layers.tcl \
	  --outputs $(call results,vqc_top)/6_final.odb $(call results,vqc_top)/6_final.gds -- \
	  $(call orfs,vqc_top) do-finish do-gds

handoff-top: final-top
	@mkdir -p $(TOP_FINAL)
	$(STAGE) $(TOP_FINAL)/handoff.sha \
	  --inputs $(FLOW_DIR)/vqc_top/final.sha flow/write_def.tcl flow/write_netlist.tcl \
	  --outputs $(TOP_FINAL)/vqc_top.def $(TOP_FINAL)/vqc_top.v -- \
	  sh -c 'ODB=$(call results,vqc_top)/6_final.odb DEF=$(TOP_FINAL)/vqc_top.def $(PNR_RUN) -threads $(THREADS) flow/write_def.tcl \
	    && ODB=$(call results,vqc_top)/6_final.odb NETLIST=$(TOP_FINAL)/vqc_top.v $(PNR_RUN) -threads $(THREADS) flow/write_netlist.tcl' \
	  > $(TOP_FINAL)/handoff.log 2>&1 || { tail -20 $(TOP_FINAL)/handoff.log; exit 1; }
	@for corner in slow fast typical; do \
	  case $$corner in \
	    slow) libs="$(TOP_LIBS_slow)" ;; \
	    fast) libs="$(TOP_LIBS_fast)" ;; \
	    typical) libs="$(TOP_LIBS_typical)" ;; \
	  esac; \
	  $(STAGE) $(TOP_FINAL)/$$corner.sha \
	    --inputs $(FLOW_DIR)/vqc_top/final.sha constraints/vqc_top.sdc constraints/vqc_top_flow.sdc flow/write_parasitics.tcl \
	    --outputs $(TOP_FINAL)/vqc_top_$$corner.spef $(TOP_FINAL)/timing_$$corner.txt -- \
	    env DESIGN=vqc_top ODB=$(call results,vqc_top)/6_final.odb SDC=constraints/vqc_top_flow.sdc \
	      CORNER=$$corner LIBS="$$libs" OUT=$(TOP_FINAL) PLATFORM_DIR=$(PLATFORM_DIR) \
	      $(PNR_RUN) -threads $(THREADS) flow/write_parasitics.tcl > $(TOP_FINAL)/parasitics.$$corner.log 2>&1 \
	  || { tail -20 $(TOP_FINAL)/parasitics.$$corner.log; exit 1; }; \
	done

# Timing of a top stage at both corners, with the slice views of each corner.
report_top = ODB=$(call results,vqc_top)/$(1).odb SDC=constraints/vqc_top_flow.sdc OUT=$(FLOW_DIR)/vqc_top/$(1) \
	PARASITICS=$(2) LIBS="$(TOP_LIBS_slow)" FAST_LIBS="$(TOP_LIBS_fast)" PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_WIRE_LAYER=M5 \
	$(PNR_RUN) -threads $(THREADS) flow/report_stage.tcl > $(FLOW_DIR)/vqc_top/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/vqc_top/$(1).log; exit 1; }; \
	cat $(FLOW_DIR)/vqc_top/$(1)/timing.txt

.PHONY: report-cts-top report-grt-top clock-top power-top
report-cts-top: cts-top
	@$(call report_top,4_cts,placement)

report-grt-top: grt-top
	@$(call report_top,5_1_grt,global_routing)

# Clock arrival at both levels, one session a corner: the top's registers, the record buffers,
# and the slices' registers behind their clock pins as each corner's view gives them. After the
# tree by placement estimates, after routing from the extracted wires.
CLOCK_STAGE ?= 4_cts
clock-top:
	@for corner in slow fast; do \
	  case $$corner in \
	    slow) libs="$(TOP_LIBS_slow)" ;; \
	    fast) libs="$(TOP_LIBS_fast)" ;; \
	  esac; \
	  env ODB=$(call results,vqc_top)/$(CLOCK_STAGE).odb SDC=constraints/vqc_top_flow.sdc CORNER=$$corner LIBS="$$libs" \
	    SLICE_VIEW=$(SLICE_VIEWS)/vqc_slice_$$corner.lib PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_WIRE_LAYER=M5 \
	    $(if $(filter 6_final,$(CLOCK_STAGE)),SPEF=$(TOP_FINAL)/vqc_top_$$corner.spef) \
	    OUT=$(FLOW_DIR)/vqc_top/clock_$(CLOCK_STAGE)_$$corner.txt \
	    $(PNR_RUN) -threads $(THREADS) flow/vqc_top/clock_report.tcl > $(FLOW_DIR)/vqc_top/clock_$(CLOCK_STAGE)_$$corner.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/vqc_top/clock_$(CLOCK_STAGE)_$$corner.log; exit 1; }; \
	  cat $(FLOW_DIR)/vqc_top/clock_$(CLOCK_STAGE)_$$corner.txt; \
	done

# The grid of the routed top: each rail in one piece, and its static drop with the bumps as
# sources, the same feed points that sign-off reads from signoff/vqc_top.toml. Each slice draws
# its power of the slice's sign-off run.
TOP_POWER := $(FLOW_DIR)/vqc_top/power
SLICE_POWER_MW ?= $(shell awk -F, '$$1 == "vqc_slice" && $$2 == "power_mw" {print $$3}' runs/signoff.csv)
power-top: handoff-top
	@mkdir -p $(TOP_POWER)
	ODB=$(call results,vqc_top)/6_final.odb OUT=$(TOP_POWER) VOLTAGE=0.7 \
	  $(PNR_RUN) -threads $(THREADS) flow/vqc_top/bumps.tcl > $(TOP_POWER)/bumps.log 2>&1 \
	  || { tail -20 $(TOP_POWER)/bumps.log; exit 1; }
	@grep -F -x -f $(TOP_POWER)/power_sources.toml signoff/vqc_top.toml > /dev/null \
	  && [ $$(grep -F -x -c -f $(TOP_POWER)/power_sources.toml signoff/vqc_top.toml) -eq 2 ] \
	  || { echo "FAIL power sources in signoff/vqc_top.toml differ from the bumps over this grid"; exit 1; }
	ODB=$(call results,vqc_top)/6_final.odb SPEF=$(TOP_FINAL)/vqc_top_typical.spef OUT=$(TOP_POWER) \
	  LIBS="$(TOP_LIBS_typical)" SDC=constraints/vqc_top_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) VOLTAGE=0.7 \
	  SLICE_POWER_MW=$(SLICE_POWER_MW) $(PNR_RUN) -threads $(THREADS) flow/vqc_top/power_grid.tcl > $(TOP_POWER)/power_grid.log 2>&1 \
	  || { tail -20 $(TOP_POWER)/power_grid.log; exit 1; }
	@cat $(TOP_POWER)/power_grid.txt

# PICTURES
.PHONY: pictures
pictures:
	$(PYTHON) flow/draw_layout.py --def $(SLICE_FINAL)/vqc_slice.def --lef $(ASAP7_LEFS) \
	  --png runs/vqc_slice_routed.png
	$(PYTHON) flow/draw_layout.py --def $(FLOW_DIR)/vqc_top/final/vqc_top.def \
	  --lef $(ASAP7_LEFS) $(SLICE_VIEWS)/vqc_slice.lef --png runs/vqc_top_routed.png
