# Snohomish-BRD layout settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Design and kit
export DESIGN_NAME = snohomish_brd
export DESIGN_NICKNAME = snohomish_brd
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Cell flavors
# The first flavor gives the flops, ties and clock buffers. RVT is loaded
# only because the constraints' port drivers are RVT buffers, and is kept
# out of the layout below.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Memories
export MACRO_CELLS = fakeram_256x128 fakeram_256x64 fakeram7_256x256
export ADDITIONAL_LEFS = $(foreach cell,$(MACRO_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef)
export ADDITIONAL_LIBS = $(foreach cell,$(MACRO_CELLS),$(PLATFORM_DIR)/lib/NLDM/$(cell).lib)

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Keep DFFHQx4 out, since it has no scan twin, and RVT. The platform
# assigns this list after the design settings are read, so the override is
# needed.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Run settings
export NUM_CORES = 4
export OR_SEED = 17
export SKIP_REPORT_METRICS = 1

# Floorplan
export CORE_UTILIZATION_TARGET = 52
export CORE_ASPECT = 1.6
export CORE_MARGIN_UM = 2.16
export CORE_SIZE_UM = 252.882 158.220
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export SYNC_REGISTER_PATTERN = ^u_clocks\.[^ ]*reset_sync[^ ]*\.stage_q
export SCAN_ENABLE_PORT = scan_en

# Macro row
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_HALO_UM = 1.08
export MACRO_ROWS_HALO_X = $(MACRO_HALO_UM)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO_UM)
export MACRO_PLACE_HALO = $(MACRO_HALO_UM) $(MACRO_HALO_UM)

# Power grid
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Global placement
# At 52% the macros take about a third of the core and the cells about a
# third of the rows left. A target density of 0.50 packs each cluster to
# half its rows, which keeps the lanes' wires short and leaves the other
# half for the scan flops' growth, hold buffers at the memory pins and the
# repairs after the clock tree.
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAIN_COUNT = 32
export SCAN_CHAIN_MAX_LENGTH = 500
export SCAN_CHAINS_FILE = $(RESULTS_DIR)/scan_chains.txt
export SCAN_BUFFER_CELLS = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
export DIVIDER_GATE_PATTERN = ^u_clocks\.u_div_gate\.

# Lane slices
# The slices go in before global placement (PRE_GLOBAL_PLACE_TCL), once the
# macros, pins and scan flops are in, so that the placer fills around them.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/slices.tcl
export LANE_SLICE_COLUMNS = $(PROJECT_DIR)/flow/lane_slices.tcl
export LANE_SLICE_PLACEMENT = $(RESULTS_DIR)/lane_slices.txt

# Clock tree, routing and finishing
-include $(PROJECT_DIR)/flow/route.mk
