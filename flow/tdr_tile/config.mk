# Ring stop, hardened once and placed twelve times
TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT := $(abspath $(TILE_FLOW_DIR)/../..)

export DESIGN_NAME = tdr_tile
export DESIGN_NICKNAME = tdr_tile
export PLATFORM = asap7

export VERILOG_FILES = $(TILE_ROOT)/rtl/tdr_pkg.sv $(filter-out %/tdr_pkg.sv,$(wildcard $(TILE_ROOT)/rtl/*.sv))
export SDC_FILE = $(TILE_ROOT)/constraints/tdr_tile.func.sdc

# Libraries and corners
# The slow corner (SS, 0.63 V, 100 C) sets the clock, the fast one (FF, 0.77 V, 25 C) hold.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Cells kept out of the layout. The platform's small drive strengths stay out to ease
# pin access, and flops without a scan twin stay out because every flop becomes a scan
# flop. This list replaces the platform's, so it must reach make on its command line.
export TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# Outline
# First synthesis: 2,978 um2 of cells, 5,117 of them flops. The swap to SDFHx1 adds
# 0.073 um2 a flop, 373 um2 in all, so the placed netlist starts at about 3,351 um2.
# At 60% that needs 5,585 um2 of core, and a core twice as tall as wide gives
# 52.8 x 105.7 um. Rounded up to 980 sites of 0.054 um and 392 rows of 0.27 um this is
# 52.92 x 105.84 um (59.8%). A margin of 4 rows (1.08 um) all round keeps the rows
# clear of the pins, so the die is 55.08 x 108.00 um.
export DIE_AREA = 0 0 55.08 108.0
export CORE_AREA = 1.08 1.08 54.0 106.92

# Floorplan hooks
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(TILE_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PIN_LAYER_EAST_WEST = M4
export PIN_LAYER_NORTH_SOUTH = M5

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
