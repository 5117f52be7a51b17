export DESIGN_NAME = vqc_slice
export DESIGN_NICKNAME = vqc_slice
export PLATFORM = asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/vqc_slice/vqc_slice.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/vqc_slice_flow.sdc

# LIBRARIES
# Three thresholds; both corners carry the macros' typical views.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# DIE_AREA and CORE_AREA come from the outline include that the flow writes.
include $(PROJECT_ROOT)/build/flow/vqc_slice/outline.mk
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/vqc_slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/vqc_slice/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export TAP_ROW_MIN_WIDTH = 14
export PDN_TCL = $(PROJECT_ROOT)/flow/vqc_slice/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
# Repair aims 10% under the slew limit, since routing adds to what placement estimates.
export SLEW_MARGIN = 10

# CLOCK TREE
# The tree starts at the clock pin at the centre end of the port edge. Skew is bounded, or the
# builder spends it on timing and the port registers drift from the mean arrival. Timing is
# repaired by our own hook, after the macro clock pins join the tree and the constraints are
# read again against it.
export CLOCK_WIRE_LAYER = M5
export CTS_ARGS = -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_CONSTRAINTS = $(PROJECT_ROOT)/constraints/vqc_slice_flow.sdc
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/clock_tree_setup.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/clock_tree_repair.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/vqc_slice/route_layers.tcl
