# Leakage recovery of both levels on the team's tools
# Each level is recovered on a copy of its closed database, which the flow leaves as it was.
# The rules depend on the closed database files alone, so they never start the flow again.

ECO_BUILD ?= $(GRADE_BUILD)/eco
ECO_TILE := $(ECO_BUILD)/tdr_tile
ECO_TOP := $(ECO_BUILD)/tdr_top
# Setup and hold margins on the layout tool's reading, for sign-off's own extraction. The
# top keeps 40 ps of setup, with which its routed timing ECO left flat timing passing at
# the global-buffer ports. The 1.2 GHz grade's top closes those ports with a few ps, so
# it keeps 10 ps: with 40, every drain output below it failed the recovery on a few ps
# that the new wires took, although none came near 10.
ECO_TILE_SETUP_MARGIN_PS ?= 15
ECO_TOP_SETUP_MARGIN_PS ?= $(if $(GRADE),10,40)
ECO_HOLD_MARGIN_PS ?= 10
ECO_TIMER_TCL := $(abspath $(TOOLS_DIR))/flat_timing.tcl
ECO_FILL := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# $(call eco_run,OUT,SLOW,FAST,TYPICAL,SDC,DONT_USE,SETUP_MARGIN,EXTRA): the recovery of one
# level, from OUT/closed. A failed run leaves its database for a look, without the figures
# that would let make take it as done.
define eco_run
	SLOW_LIBS="$(2)" FAST_LIBS="$(3)" TYPICAL_LIBS="$(4)" SDC=$(PROJECT_ROOT)/$(strip $(5)) DONT_USE='$(6)' $(8) \
	  DESIGN_DB=$(abspath $(1))/closed/6_final.odb OUT_DIR=$(abspath $(1)) \
	  SETUP_MARGIN_PS=$(strip $(7)) HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
	  FILL_CELLS='$(ECO_FILL)' RCX_RULES=$(ASAP7_PLATFORM)/rcx_patterns.rules \
	  TIMER_TOOL_TCL=$(ECO_TIMER_TCL) \
	  $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/eco/vt_recovery.tcl > $(1)/eco.log 2>&1 \
	  || { grep -E '^(eco |Round|  )' $(1)/eco.log | tail -30; tail -5 $(1)/eco.log; \
	       rm -f $(1)/eco.json; exit 1; }
	grep -E '^(Candidates|Ranked|Swapped|Resized|Round|eco )' $(1)/eco.log
endef

# $(call eco_gds,OUT,CONFIG,EXTRA): the stock flow's GDS merge on the recovered DEF
define eco_gds
	mkdir -p $(1)/orfs/results/asap7/$(2)/eco $(1)/orfs/logs/asap7/$(2)/eco
	cp $(1)/6_final.def $(1)/orfs/results/asap7/$(2)/eco/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(2)/config.mk \
	  WORK_HOME=$(abspath $(1))/orfs FLOW_VARIANT=eco $(3) do-gds > $(1)/gds.log 2>&1 \
	  || { tail -20 $(1)/gds.log; exit 1; }
	cp $(1)/orfs/results/asap7/$(2)/eco/6_final.gds $(1)/6_final.gds
endef

# Tile
ECO_TILE_RESULTS := $(addprefix $(ECO_TILE)/,6_final.odb 6_final.def 6_final.v 6_final.spef closed.spef eco.json moves.tsv)

$(ECO_TILE)/closed/6_final.odb: $(TILE_BUILD)/6_final.odb
	mkdir -p $(@D)
	cp $< $@

# The margins and the tool's version are inputs too, so a change of either redoes the run
# The recovery reads the tile's own recovery constraints, which source its functional ones
# and give the group ports the budget that the routed top leaves them
ECO_TILE_SDC ?= constraints/$(TILE_NAME).recovery.sdc
ECO_TILE_OWN_SDC := $(filter-out $(TILE_SDC),$(ECO_TILE_SDC))

$(eval $(call content_stamp,$(ECO_TILE)/settings.sha256,$(PROJECT_ROOT)/eco/vt_recovery.tcl $(ECO_TILE_OWN_SDC),\
  $(ECO_TILE_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(LAYOUT_VERSION)))

$(ECO_TILE_RESULTS) &: $(ECO_TILE)/closed/6_final.odb $(ECO_TILE)/settings.sha256 \
    constraints/tdr_tile.flow.sdc $(TILE_SDC) $(ECO_TILE_OWN_SDC)
	$(call eco_run,$(ECO_TILE),$(TILE_SLOW_LIBS),$(call TILE_CORNER_LIBS,FF),$(call TILE_CORNER_LIBS,TT),\
	  constraints/tdr_tile.flow.sdc,$(TILE_DONT_USE),$(ECO_TILE_SETUP_MARGIN_PS),TILE_FUNC_SDC=$(PROJECT_ROOT)/$(ECO_TILE_SDC))

$(ECO_TILE)/6_final.gds: $(ECO_TILE)/6_final.def
	$(call eco_gds,$(ECO_TILE),tdr_tile)

.PHONY: tile-eco
tile-eco: $(ECO_TILE_RESULTS) $(ECO_TILE)/6_final.gds

# Views of the recovered tile, one corner a session, as tile-views writes them
ECO_TILE_VIEWS := $(ECO_TILE)/views
ECO_TILE_VIEW_FILES := $(ECO_TILE_VIEWS)/tdr_tile.lef $(foreach corner,slow typical fast,$(ECO_TILE_VIEWS)/tdr_tile_$(corner).lib)

$(ECO_TILE_VIEWS)/tdr_tile_%.lib: $(ECO_TILE)/6_final.spef $(TILE_VIEW_SDC) $(TILE_SDC) $(PROJECT_ROOT)/eco/views.tcl
	mkdir -p $(@D)
	VIEW_NAME=tdr_tile VIEW_CORNER=$* VIEW_LIB=$(abspath $@) $(if $(filter slow,$*),VIEW_LEF=$(abspath $(@D))/tdr_tile.lef) \
	  VIEW_LIBERTY="$(call TILE_CORNER_LIBS,$(call view_corner,$*))" DESIGN_DB=$(abspath $(ECO_TILE))/6_final.odb \
	  VIEW_SPEF=$(abspath $(ECO_TILE))/6_final.spef VIEW_SDC=$(abspath $(TILE_VIEW_SDC)) TIMER_TOOL_TCL=$(ECO_TIMER_TCL) \
	  $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/eco/views.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }

$(ECO_TILE_VIEWS)/tdr_tile.lef: $(ECO_TILE_VIEWS)/tdr_tile_slow.lib
	test -s $@

.PHONY: tile-eco-views
tile-eco-views: $(ECO_TILE_VIEW_FILES)

# Top, on the recovered tile's views, with the recovered tile's GDS merged
ECO_TOP_RESULTS := $(addprefix $(ECO_TOP)/,6_final.odb 6_final.def 6_final.v 6_final.spef closed.spef eco.json moves.tsv)
eco_tile_lib = $(abspath $(ECO_TILE_VIEWS))/tdr_tile_$(1).lib

$(ECO_TOP)/closed/6_final.odb: $(TOP_BUILD)/6_final.odb
	mkdir -p $(@D)
	cp $< $@

# Each grade's top reads its own recovery constraints, which source its functional ones and
# hold setup short at the global buffer's outputs, and in the 1.2 GHz grade at the tiles'
# pins as well
ECO_TOP_SDC ?= constraints/$(TOP_NAME).recovery.sdc
ECO_TOP_OWN_SDC := $(filter-out $(TOP_SDC),$(ECO_TOP_SDC))

$(eval $(call content_stamp,$(ECO_TOP)/settings.sha256,$(PROJECT_ROOT)/eco/vt_recovery.tcl $(ECO_TOP_OWN_SDC),\
  $(ECO_TOP_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(LAYOUT_VERSION)))

$(ECO_TOP_RESULTS) &: $(ECO_TOP)/closed/6_final.odb $(ECO_TILE_VIEW_FILES) $(ECO_TOP)/settings.sha256 \
    $(TOP_FLOW_SDC) $(TOP_SDC) $(ECO_TOP_OWN_SDC)
	$(call eco_run,$(ECO_TOP),$(TILE_SLOW_LIBS) $(call eco_tile_lib,slow),\
	  $(call TILE_CORNER_LIBS,FF) $(call eco_tile_lib,fast),$(call TILE_CORNER_LIBS,TT) $(call eco_tile_lib,typical),\
	  $(TOP_FLOW_SDC),$(TOP_DONT_USE),$(ECO_TOP_SETUP_MARGIN_PS),TOP_FUNC_SDC=$(PROJECT_ROOT)/$(ECO_TOP_SDC))

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def $(ECO_TILE)/6_final.gds $(ECO_TILE_VIEWS)/tdr_tile.lef
	$(call eco_gds,$(ECO_TOP),tdr_top,TILE_GDS=$(abspath $(ECO_TILE))/6_final.gds \
	  TILE_LEF=$(abspath $(ECO_TILE_VIEWS))/tdr_tile.lef TILE_LIB_SLOW=$(call eco_tile_lib,slow) \
	  TILE_LIB_FAST=$(call eco_tile_lib,fast))

.PHONY: top-eco
top-eco: $(ECO_TOP_RESULTS) $(ECO_TOP)/6_final.gds

# Record: Vt mix and leakage at TT of both levels and all levels together, setup at SS and
# hold at FF in both modes, before and after, and the counts of moves. Every figure is read
# afresh from the databases, one session each.
ECO_RECORD := $(ECO_BUILD)/leakage_recovery.rst
ECO_FIGURES := $(ECO_BUILD)/figures
eco_corner_libs = $(call TILE_CORNER_LIBS,$(1)) $(if $(2),$(abspath $(2))/tdr_tile_$(if $(filter SS,$(1)),slow,fast).lib)

# $(call eco_figures,LEVEL,STATE,DATABASE,SPEF,TILE_VIEWS,VT_EXTRA,VT_INPUTS)
define eco_figures
$(ECO_FIGURES)/vt-$(1)-$(2).json: $(3) $(7) $(PROJECT_ROOT)/scripts/vt_mix.tcl
	mkdir -p $$(@D)
	LEVEL=$(1) STAGE=$(2) DESIGN_DB=$(abspath $(3)) LIBS="$(CHECK_TYPICAL_LIBS)" OUT=$$(abspath $$@) $(6) \
	  $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/scripts/vt_mix.tcl > $$(@:.json=.log) 2>&1 \
	  || { tail -5 $$(@:.json=.log); exit 1; }
	grep '^vt-mix' $$(@:.json=.log)

$(foreach mode,func shift,$(foreach corner,SS FF,$(ECO_FIGURES)/slack-$(1)-$(2)-$(mode)-$(corner).json)): \
    $(ECO_FIGURES)/slack-$(1)-$(2)-%.json: $(3) $(4) $(PROJECT_ROOT)/eco/slack.tcl
	mkdir -p $$(@D)
	LEVEL=$(1) STATE=$(2) MODE=$$(word 1,$$(subst -, ,$$*)) CORNER=$$(word 2,$$(subst -, ,$$*)) \
	  DESIGN_DB=$(abspath $(3)) SPEF=$(abspath $(4)) SDC=$(PROJECT_ROOT)/constraints/$(1)$(GRADE_SUFFIX).$$(word 1,$$(subst -, ,$$*)).sdc \
	  LIBS="$$(call eco_corner_libs,$$(word 2,$$(subst -, ,$$*)),$(5))" TIMER_TOOL_TCL=$(ECO_TIMER_TCL) OUT=$$(abspath $$@) \
	  $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/eco/slack.tcl > $$(@:.json=.log) 2>&1 \
	  || { tail -5 $$(@:.json=.log); exit 1; }
	grep '^eco-slack' $$(@:.json=.log)
endef

$(eval $(call eco_figures,tdr_tile,closed,$(ECO_TILE)/closed/6_final.odb,$(ECO_TILE)/closed.spef))
$(eval $(call eco_figures,tdr_tile,recovered,$(ECO_TILE)/6_final.odb,$(ECO_TILE)/6_final.spef))
$(eval $(call eco_figures,tdr_top,closed,$(ECO_TOP)/closed/6_final.odb,$(ECO_TOP)/closed.spef,$(TILE_VIEWS),\
  UNIT_DEPTH=2 TILE_FIGURES=$(ECO_FIGURES)/vt-tdr_tile-closed.json,$(ECO_FIGURES)/vt-tdr_tile-closed.json))
$(eval $(call eco_figures,tdr_top,recovered,$(ECO_TOP)/6_final.odb,$(ECO_TOP)/6_final.spef,$(ECO_TILE_VIEWS),\
  UNIT_DEPTH=2 TILE_FIGURES=$(ECO_FIGURES)/vt-tdr_tile-recovered.json,$(ECO_FIGURES)/vt-tdr_tile-recovered.json $(ECO_TILE_VIEW_FILES)))

ECO_FIGURE_FILES := $(foreach level,tdr_tile tdr_top,$(foreach state,closed recovered,$(ECO_FIGURES)/vt-$(level)-$(state).json \
  $(foreach mode,func shift,$(foreach corner,SS FF,$(ECO_FIGURES)/slack-$(level)-$(state)-$(mode)-$(corner).json))))

$(ECO_RECORD): $(ECO_FIGURE_FILES) $(ECO_TILE)/eco.json $(ECO_TOP)/eco.json $(PROJECT_ROOT)/eco/record.tcl
	tclsh $(PROJECT_ROOT)/eco/record.tcl $(ECO_FIGURES) $(ECO_TILE)/eco.json $(ECO_TOP)/eco.json > $@.new
	mv $@.new $@

.PHONY: eco-record
eco-record: $(ECO_RECORD)
	cat $(ECO_RECORD)

# Whole sign-off of each recovered level, one run at a time. The top's levels check reads
# the recovered tile's run, so the tile goes first.
.PHONY: tile-eco-signoff top-eco-signoff
tile-eco-signoff: tile-eco
	$(SIGNOFF) run signoff/$(TILE_NAME)_eco.toml $(SIGNOFF_FLAGS)

top-eco-signoff: top-eco
	$(SIGNOFF) run signoff/$(TOP_NAME)_eco.toml $(SIGNOFF_FLAGS)

# Views of the recovered top, one corner a session, with the recovered tile's view of that
# corner, as top-views writes them
ECO_TOP_VIEWS := $(ECO_TOP)/views
ECO_TOP_VIEW_FILES := $(ECO_TOP_VIEWS)/tdr_top.lef $(foreach corner,slow typical fast,$(ECO_TOP_VIEWS)/tdr_top_$(corner).lib)

$(ECO_TOP_VIEWS)/tdr_top_%.lib: $(ECO_TOP)/6_final.spef $(TOP_VIEW_SDC) $(TOP_SDC) $(PROJECT_ROOT)/eco/views.tcl \
    $(ECO_TILE_VIEW_FILES)
	mkdir -p $(@D)
	VIEW_NAME=tdr_top VIEW_CORNER=$* VIEW_LIB=$(abspath $@) $(if $(filter slow,$*),VIEW_LEF=$(abspath $(@D))/tdr_top.lef) \
	  VIEW_LIBERTY="$(call TILE_CORNER_LIBS,$(call view_corner,$*)) $(call eco_tile_lib,$*)" \
	  DESIGN_DB=$(abspath $(ECO_TOP))/6_final.odb VIEW_SPEF=$(abspath $(ECO_TOP))/6_final.spef VIEW_SDC=$(abspath $(TOP_VIEW_SDC)) \
	  TIMER_TOOL_TCL=$(ECO_TIMER_TCL) $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/eco/views.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }

$(ECO_TOP_VIEWS)/tdr_top.lef: $(ECO_TOP_VIEWS)/tdr_top_slow.lib
	test -s $@

.PHONY: top-eco-views
top-eco-views: $(ECO_TOP_VIEW_FILES)

# The project's own checks on the recovered levels, after their whole sign-off runs: scan
# shift and reset on the recovered netlists, flat timing on the recovered runs' netlists and
# parasitics, the record, and the recovered top's views for the hand-off
.PHONY: eco-checks
# Each check runs even when one before it failed, and the target fails at the end, so a
# flat-timing miss still leaves the record of the recovery written.
eco-checks: tile-eco top-eco top-eco-views
	@status=0; \
	$(MAKE) --no-print-directory tile-scan-shift SCAN_SIM_NETLIST=$(ECO_TILE)/6_final.v TILE_SCAN_SIM=$(ECO_TILE)/scan_shift \
	  || status=1; \
	$(MAKE) --no-print-directory top-scan-shift TOP_SCAN_NETLIST=$(ECO_TOP)/6_final.v TOP_TILE_NETLIST=$(ECO_TILE)/6_final.v \
	  TOP_SCAN_SIM=$(ECO_TOP)/scan_shift || status=1; \
	$(MAKE) --no-print-directory reset-check-tile-final reset-check-top-final \
	  TILE_BUILD=$(ECO_TILE) TOP_BUILD=$(ECO_TOP) CHECKS_BUILD=$(ECO_BUILD)/checks || status=1; \
	$(MAKE) --no-print-directory flat-timing CHECKS_BUILD=$(ECO_BUILD)/checks \
	  TILE_SIGNOFF_OUT=build/signoff/$(TILE_NAME)_eco TOP_SIGNOFF_OUT=build/signoff/$(TOP_NAME)_eco || status=1; \
	$(MAKE) --no-print-directory eco-record || status=1; \
	exit $$status
