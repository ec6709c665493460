# Top level, 1.2 GHz grade: the 1.0 GHz grade's floorplan, grid and hooks, with the grade's
# constraints and its own timing repair after the clock tree
TDR_TOP_GRADE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TDR_TOP_GRADE_FLOW)/../tdr_top/config.mk

export TOP_FUNC_SDC = $(TDR_ROOT)/constraints/tdr_top_1g2.func.sdc
export PRE_CTS_TCL = $(TDR_TOP_GRADE_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TDR_TOP_GRADE_FLOW)/post_cts.tcl
# The routed ECO and its hold repair read the global buffer's operand and descriptor inputs
# with a longer setup budget (the file gives the reasons)
export TOP_ROUTE_ECO_SDC = $(TDR_ROOT)/constraints/tdr_top_1g2.route_eco.sdc

# Hold is repaired after the tree with 5 ps in hand, not 10: the global-buffer inputs have
# only a few picoseconds between setup at SS and hold at FF, and hold buffers placed for a
# margin there cost setup on the same paths.
export HOLD_SLACK_MARGIN = 5
