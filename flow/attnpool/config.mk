# Top level: four hardened slices, sixteen history memories and the top's own logic
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(PROJECT_ROOT)/flow

export DESIGN_NAME = attnpool
export PLATFORM = asap7

# netlist with the slice as a hardened block, constraints and corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(SLICE_VIEWS)/attnpool_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(SLICE_VIEWS)/attnpool_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(SLICE_VIEWS)/attnpool_slice_fast.lib

# floorplan: the outline follows the slice's size and the strips around the slice and memory rows
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/attnpool/outline.tcl
export CORE_MARGIN = 1.08
export SIDE_STRIP = 5.4
export END_STRIP = 22
export SOUTH_STRIP = 9.5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export REMOVE_ABC_BUFFERS = 0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# slices and memories
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/attnpool/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/attnpool/pins.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export NORTH_STRIP = 24
export SLICE_CHANNEL = 12
export BROADCAST_STRIP = 15
export MEMORY_CHANNEL_WIDTH = 10.152

# power grid
export PDN_TCL = $(FLOW_DIR)/attnpool/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/attnpool/after_grid.tcl

# Spare clusters, placed after the grid on a grid of about this pitch, clear of the pin edges. Three more
# stand 20 um apart in the strip under the east end of the memory row, where the register block's event
# counts land (x 460 to 520 um over the placements so far).
export SPARE_PITCH = 40
export SPARE_EDGE_MARGIN = 5
export SPARE_EXTRA = 470 8 490 8 510 8

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/attnpool/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_DOMAINS = core_clk 80 92 fabric_clk 93 93
export SCAN_NOT_LAST = *first_stage*
export SCAN_ORDER = petals
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The kit's smallest buffer is a delay cell, so the ports name their buffer.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl

# settings of the clock tree and later stages, a file a stage, so that a change there leaves the floorplan
# and placement as they are
include $(sort $(wildcard $(FLOW_DIR)/attnpool/stage_*.mk))
