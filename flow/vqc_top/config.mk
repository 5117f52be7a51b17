export DESIGN_NAME = vqc_top
export DESIGN_NICKNAME = vqc_top
export PLATFORM = asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/vqc_top/vqc_top.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/vqc_top_flow.sdc

# LIBRARIES
# The slice comes as the abstract and timing views of its placed layout.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLICE_VIEWS = $(PROJECT_ROOT)/build/flow/vqc_slice/views
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(SLICE_VIEWS)/vqc_slice.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(SLICE_VIEWS)/vqc_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(SLICE_VIEWS)/vqc_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(SLICE_VIEWS)/vqc_slice_fast.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/vqc_slice/results/asap7/vqc_slice/eco/6_final.gds

# FLOORPLAN
include $(PROJECT_ROOT)/build/flow/vqc_top/outline.mk
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/vqc_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/vqc_top/macros.tcl
export MACRO_PLACE_HALO = 0.5 0.5
# The gap between the north-west slice and the record buffers holds rows of 22 sites, which the
# north arm needs to stay within 70% of its rows. Rows come to 0.2 um from a macro, no closer
# than the buffers' grid halo.
export MACRO_ROWS_HALO_X = 0.2
export MACRO_ROWS_HALO_Y = 0.3
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export TAP_ROW_MIN_WIDTH = 0.5
export PDN_TCL = $(PROJECT_ROOT)/flow/vqc_top/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/vqc_top/pdn_done.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/vqc_top/global_place_done.tcl
export SCAN_EXCLUDE = u_core_reset_sync.* u_cfg_reset_sync.*
export SCAN_WALK_TCL = $(PROJECT_ROOT)/flow/vqc_top/scan_plan.tcl

# ROUTING LAYERS
# Signals up to M7; M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The arms' regions close their rows to cells outside their groups, so the ports are buffered
# by our hook after global placement, once the regions are off, and not before it.
export PLACE_DENSITY = 0.70
export DONT_BUFFER_PORTS = 1
# The repair after placement takes the tool settings of the repairs on the global routes.
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/vqc_top/place_repair.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/vqc_top/place_repair_done.tcl
# At 10 ps, the ingress lanes behind their port buffers missed hold by 0.3 ps once routed.
export HOLD_SLACK_MARGIN = 15
# The return buffer's write data from rm_rdata carry hold buffers against the macro's hold time
# and close with little setup slack. Routing moved that slack by up to 30 ps between runs that
# differed only in a few port buffers (+7.6, -19.6 and -22.5 ps), so the repairs aim 30 ps high.
export SETUP_SLACK_MARGIN = 30

# CLOCK TREE
# Our hook builds the trunk up the south arm, the branch point and the four slice branches, and
# the tree builder works only below them. The record buffers' clock pins leave the clock for the
# build and join the register tree after it. The register subtree is then delayed to the slices'
# insertion delay, and timing is repaired by our own hook against the finished tree.
# Both record buffers take their clock two tree levels above the leaves, so that their write
# pins need fewer hold buffers. The return buffer's write data come straight from rm_rdata, and
# their hold buffers stand in the north arm's port room, whose lower edge about 260 nets must
# cross on 273 vertical tracks. One level up, the repairs on the global routes added 431 hold
# buffers and 315 nets crossed; two levels up, with the writeback buffer alike, they add 212 and
# 273 cross.
export CLOCK_WIRE_LAYER = M5
export CLOCK_TREE_MACROS = fakeregfile_128x64
export CLOCK_TRUNK_CELL = BUFx12_ASAP7_75t_R
export CLOCK_BRANCH_CELL = BUFx4_ASAP7_75t_R
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R
export CLOCK_MACRO_CELL = BUFx12f_ASAP7_75t_R
export CLOCK_EARLY_MACROS = u_recport.u_return_buffer.u_macro u_recport.u_writeback_buffer.u_macro
export CLOCK_EARLY_LEVELS = 2
export CLOCK_MACRO_ROW_SITE = 1
export CLOCK_BALANCE_PS = 10
export AXI_CLOCK_GATE = u_axi_clock_gate.u_cell
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_CONSTRAINTS = $(PROJECT_ROOT)/constraints/vqc_top_flow.sdc
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/vqc_top/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/vqc_top/clock_balance.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/vqc_top/route_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/vqc_top/route_check.tcl

# FINAL
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/vqc_top/final_layers.tcl
