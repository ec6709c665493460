# Top level: the controller, the reset tree and twelve hardened tiles

export DESIGN_NAME = tdr_top
export DESIGN_NICKNAME = tdr_top
export PLATFORM = asap7

TDR_TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TDR_ROOT ?= $(abspath $(TDR_TOP_FLOW)/../..)

export SDC_FILE ?= $(TDR_ROOT)/constraints/tdr_top.func.sdc

# The tile is a hardened block, read as its abstract and one timing view a corner
TILE_LEF ?= $(TDR_ROOT)/build/tdr_top/tile/tdr_tile.lef
TILE_LIB_SLOW ?= $(TDR_ROOT)/build/tdr_top/tile/tdr_tile_slow.lib
TILE_LIB_FAST ?= $(TDR_ROOT)/build/tdr_top/tile/tdr_tile_fast.lib
export ADDITIONAL_LEFS += $(TILE_LEF)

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
export POST_GLOBAL_PLACE_TCL = $(TDR_TOP_FLOW)/release_port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(TDR_TOP_FLOW)/placed_report.tcl

# Timing repair after detailed placement, reported again
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TDR_TOP_FLOW)/placed_report.tcl
