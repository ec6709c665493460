# Top level: the controller, the reset tree and twelve hardened tiles

export DESIGN_NAME = tdr_top
export DESIGN_NICKNAME = tdr_top
export PLATFORM = asap7

TDR_TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TDR_ROOT ?= $(abspath $(TDR_TOP_FLOW)/../..)

# The flow reads the functional constraints with scan_en free, so that hold repair also
# covers the shift paths. The file sources the functional SDC by the path given here,
# because the flow reads it from a copy among its results.
export TOP_FUNC_SDC ?= $(TDR_ROOT)/constraints/tdr_top.func.sdc
export SDC_FILE ?= $(TDR_ROOT)/constraints/tdr_top.flow.sdc
export TOP_FLOW_SDC := $(SDC_FILE)

# The tile is a hardened block, read as its abstract and one timing view a corner, and
# its layout is merged into the GDS
TILE_LEF ?= $(TDR_ROOT)/build/tdr_tile/views/tdr_tile.lef
TILE_LIB_SLOW ?= $(TDR_ROOT)/build/tdr_tile/views/tdr_tile_slow.lib
TILE_LIB_FAST ?= $(TDR_ROOT)/build/tdr_tile/views/tdr_tile_fast.lib
TILE_GDS ?= $(TDR_ROOT)/build/tdr_tile/6_final.gds
export ADDITIONAL_LEFS += $(TILE_LEF)
export ADDITIONAL_GDS += $(TILE_GDS)

# Libraries and corners, as for the tile
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST)
export ADDITIONAL_LIBS += $(TILE_LIB_SLOW)

# Cells kept out, as in the tile: small drives for pin access, flops without a scan twin.
# This list replaces the platform's, so it must reach make on its command line.
export TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# Floorplan, in microns; the die follows from the tile's size
export TDR_CTRL_WIDTH = 30
export TDR_ROW_CHANNEL = 5
export TDR_CENTRE_CHANNEL = 12
export TDR_EAST_CHANNEL = 12
export TDR_PORT_STRIP = 6
export TDR_WEST_STRIP = 2
export TDR_CTRL_INSTANCE = u_ctrl
export PRE_FLOORPLAN_TCL = $(TDR_TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TDR_TOP_FLOW)/post_floorplan.tcl

# Tiles and ports
export MACRO_PLACEMENT_TCL = $(TDR_TOP_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TDR_TOP_FLOW)/post_macro_place.tcl
export TDR_WEST_PIN_LAYER = M4
export TDR_WEST_PIN_PITCH = 0.192

# Rows stop half a row channel short of each tile, so no row is left in the 5 um channels,
# and 1 um above and below it, clear of its edge pins
export MACRO_ROWS_HALO_X = 2.5
export MACRO_ROWS_HALO_Y = 1.0

# Power grid
export PDN_TCL = $(TDR_TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TDR_TOP_FLOW)/pdn_check.tcl
export PRE_FINAL_REPORT_TCL = $(TDR_TOP_FLOW)/final_report.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export DONT_BUFFER_PORTS = 1

# Timing-driven placement weights nets but keeps no buffers of its own: those it made were
# left on top of tiles (a ring link's buffer 250 um off its route), and legalization then
# moved them into the strips, which cost a link 250 ps.
export GPL_KEEP_OVERFLOW = 0
export PRE_GLOBAL_PLACE_TCL = $(TDR_TOP_FLOW)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(TDR_TOP_FLOW)/placed_report.tcl

# Scan chains 48 to 51 are stitched by location once the cells have their first places.
# The record of every chain takes the tiles' chains from the tile's own record.
export POST_GLOBAL_PLACE_TCL = $(TDR_TOP_FLOW)/post_global_place.tcl
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export TILE_SCAN_RECORD ?= $(TDR_ROOT)/build/tdr_tile/scan_chains.tsv

# Timing repair after detailed placement, reported again
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TDR_TOP_FLOW)/placed_report.tcl

# Clock tree
# Timing is repaired in the hook after the tree, once the port budgets count from the
# propagated clock.
export PRE_CTS_TCL = $(TDR_TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TDR_TOP_FLOW)/post_cts.tcl

# Timing repair
# Hold is repaired at both corners with 10 ps in hand, as in the tile.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
