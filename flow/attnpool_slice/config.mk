# Slice partition, placed four times at the top
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(PROJECT_ROOT)/flow

export DESIGN_NAME = attnpool_slice
export PLATFORM = asap7

# netlist, constraints and corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE = $(SLICE_SDC)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# floorplan: the outline follows the netlist at the specification's utilization, with the core 1.815 times as
# tall as wide, so that the top of four slices in a row comes out near 1.5 to 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/attnpool_slice/outline.tcl
export SLICE_UTILIZATION = 53
export SLICE_ASPECT = 1.815
export CORE_MARGIN = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export REMOVE_ABC_BUFFERS = 0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/attnpool_slice/pins.tcl

# memories
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/attnpool_slice/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MEMORY_CHANNEL_WIDTH = 19.872

# power grid
export PDN_TCL = $(FLOW_DIR)/attnpool_slice/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/attnpool_slice/after_grid.tcl

# spare clusters, placed after the grid on a grid of about this pitch, clear of the pin edges
export SPARE_PITCH = 30
export SPARE_EDGE_MARGIN = 5

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_DOMAINS = core_clk 0 19
export SCAN_ORDER = stripes
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The kit's smallest buffer is a delay cell, so the ports name their buffer.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl

# settings of the clock tree and later stages, a file a stage, so that a change there leaves the floorplan
# and placement as they are
include $(sort $(wildcard $(FLOW_DIR)/attnpool_slice/stage_*.mk))
