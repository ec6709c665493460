# Grade of the block, chosen by GRADE: empty for the 1.0 GHz grade, 1g2 for the 1.2 GHz
# grade. A grade has its own constraints, sign-off configurations and build folders, and
# shares the RTL, the floorplan and the flow's hooks with the other.
GRADE ?=

ifeq ($(GRADE),)
GRADE_SUFFIX :=
GRADE_BUILD := build
else ifeq ($(GRADE),1g2)
GRADE_SUFFIX := _1g2
GRADE_BUILD := build/1g2
else
$(error GRADE is empty or 1g2, not $(GRADE))
endif

TILE_NAME := tdr_tile$(GRADE_SUFFIX)
TOP_NAME := tdr_top$(GRADE_SUFFIX)

# The grade's own variants of RTL modules stand in rtl/GRADE/ and take the place of their
# namesakes in rtl/ at the top, in synthesis and in the checks
GRADE_RTL := $(if $(GRADE),$(sort $(wildcard rtl/$(GRADE)/*.sv)))
GRADE_REPLACED_RTL := $(addprefix rtl/,$(notdir $(GRADE_RTL)))

# Spare cells stand in the 1.0 GHz grade's base alone. Its hooks in flow/spares/ take the
# place of each level's global placement hook on the flow's command line, and its stamps
# cover them. For the other grade every name below is empty, so its commands and stamps
# stay as they were.
ifeq ($(GRADE),)
SPARE_HOOKS := $(abspath flow/spares)
TILE_SPARE_INPUTS := $() $(SPARE_HOOKS)/spares.tcl $(SPARE_HOOKS)/tile.tcl
TILE_SPARE_ARGS := $() POST_GLOBAL_PLACE_TCL=$(SPARE_HOOKS)/tile.tcl
TOP_SPARE_INPUTS := $(SPARE_HOOKS)/spares.tcl $(SPARE_HOOKS)/top.tcl
TOP_SPARE_ARGS := $() POST_GLOBAL_PLACE_TCL=$(SPARE_HOOKS)/top.tcl
else
TILE_SPARE_INPUTS :=
TILE_SPARE_ARGS :=
TOP_SPARE_INPUTS :=
TOP_SPARE_ARGS :=
endif
