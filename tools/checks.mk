# Checks beside sign-off, on the build folders and libraries of flow.mk and flow_top.mk

CHECKS_BUILD ?= $(GRADE_BUILD)/checks
CHECK_TIMEOUT ?= 1800
TILE_STAGE ?= 6_final
TOP_STAGE ?= 6_final
ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_RTL := rtl/tdr_pkg.sv $(filter-out rtl/tdr_pkg.sv $(GRADE_REPLACED_RTL),$(sort $(wildcard rtl/*.sv))) $(GRADE_RTL)
CHECK_TYPICAL_LIBS := $(subst _SS_,_TT_,$(TILE_SLOW_LIBS))
CHECK_FAST_LIBS := $(subst _SS_,_FF_,$(TILE_SLOW_LIBS))

# $(call require,CHECK,FILES): stop with a message naming every missing input
require = missing=0; for file in $(2); do test -f $$file || { echo "$(1): $$file is missing"; missing=1; }; done; \
  test $$missing -eq 0

# Four-state reset simulation
# The kit models only its RVT cells. The LVT and SLVT cells have the same function, so
# run-time copies of the models take their names, without the primitives that the RVT
# files already define.
CELL_MODELS := $(ASAP7_PLATFORM)/verilog/stdcell
KIT_CELLS := $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v)) $(CELL_MODELS)/empty.v
KIT_CLOCK_GATE := $(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v)
FLAVOUR_CELLS := $(CHECKS_BUILD)/cells/asap7_L.v $(CHECKS_BUILD)/cells/asap7_SL.v
NETLIST_CELLS := $(KIT_CELLS) $(FLAVOUR_CELLS)

$(CHECKS_BUILD)/cells/asap7_%.v: $(KIT_CELLS)
	mkdir -p $(@D)
	for file in $(KIT_CELLS); do \
	  sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$file; \
	done > $@

RESET_RUNS := tile-rtl top-rtl tile-synth top-synth tile-final top-final

reset-check-tile-rtl: RESET_BENCH := tile_reset_tb
reset-check-tile-rtl: RESET_SOURCE := rtl
reset-check-tile-rtl: RESET_FILES = $(CHECK_RTL) $(KIT_CLOCK_GATE)
reset-check-top-rtl: RESET_BENCH := top_reset_tb
reset-check-top-rtl: RESET_SOURCE := rtl
reset-check-top-rtl: RESET_FILES = $(CHECK_RTL) $(KIT_CLOCK_GATE)
reset-check-tile-synth: RESET_BENCH := tile_reset_tb
reset-check-tile-synth: RESET_SOURCE = $(TILE_NETLIST)
reset-check-tile-synth: RESET_FILES = rtl/tdr_pkg.sv $(TILE_NETLIST) $(NETLIST_CELLS)
reset-check-top-synth: RESET_BENCH := top_reset_tb
reset-check-top-synth: RESET_SOURCE = $(TOP_NETLIST)
reset-check-top-synth: RESET_FILES = rtl/tdr_pkg.sv $(TOP_NETLIST) $(TILE_NETLIST) $(NETLIST_CELLS)
reset-check-tile-final: RESET_BENCH := tile_reset_tb
reset-check-tile-final: RESET_SOURCE = $(TILE_BUILD)/6_final.v
reset-check-tile-final: RESET_FILES = rtl/tdr_pkg.sv $(TILE_BUILD)/6_final.v $(NETLIST_CELLS)
reset-check-top-final: RESET_BENCH := top_reset_tb
reset-check-top-final: RESET_SOURCE = $(TOP_BUILD)/6_final.v
reset-check-top-final: RESET_FILES = rtl/tdr_pkg.sv $(TOP_BUILD)/6_final.v $(TILE_BUILD)/6_final.v $(NETLIST_CELLS)

# A run passes only when the simulator exits 0, the last line is RESET CHECK PASS and the
# figures were written. Specify blocks are off, so the netlists run with zero delay.
.PHONY: reset-check $(addprefix reset-check-,$(RESET_RUNS))
$(addprefix reset-check-,$(RESET_RUNS)): reset-check-%: $(FLAVOUR_CELLS)
	@mkdir -p $(CHECKS_BUILD)/reset
	@$(call require,reset check $*,$(RESET_FILES) scripts/$(RESET_BENCH).sv)
	@printf '%s\n' $(RESET_FILES) scripts/$(RESET_BENCH).sv > $(CHECKS_BUILD)/reset/$*.f
	@rm -f $(CHECKS_BUILD)/reset/$*.json
	@timeout $(CHECK_TIMEOUT) poppy sim -f $(CHECKS_BUILD)/reset/$*.f --top $(RESET_BENCH) --timescale 1ns/1ps \
	  -nospecify --threads 1 --build-threads 2 +source=$(RESET_SOURCE) +result=$(CHECKS_BUILD)/reset/$*.json \
	  > $(CHECKS_BUILD)/reset/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && tail -n 1 $(CHECKS_BUILD)/reset/$*.log | grep -qx 'RESET CHECK PASS' \
	    && test -f $(CHECKS_BUILD)/reset/$*.json; then \
	  grep '^reset check' $(CHECKS_BUILD)/reset/$*.log; \
	else \
	  echo "reset check $*: FAIL (exit $$status), see $(CHECKS_BUILD)/reset/$*.log"; \
	  grep -m 8 -E 'RESET CHECK|rror' $(CHECKS_BUILD)/reset/$*.log; exit 1; \
	fi

reset-check: $(addprefix reset-check-,$(RESET_RUNS))

# Vt mix and leakage at the typical corner
# The top's run adds every tile instance with the tile's figures, so the tile runs first.
# Units at the top are the controller's modules, two levels down.
VT_MIX := $(CHECKS_BUILD)/vt_mix

# $(call vt_mix_run,LEVEL,STAGE,DATABASE,EXTRA)
define vt_mix_run
	rm -f $(VT_MIX)/$(1).json $(VT_MIX)/$(1).log; \
	if $(call require,vt-mix $(1),$(3)); then \
	  LEVEL=$(1) STAGE=$(2) DESIGN_DB=$(3) LIBS="$(CHECK_TYPICAL_LIBS)" OUT=$(VT_MIX)/$(1).json $(4) \
	    timeout $(CHECK_TIMEOUT) $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/scripts/vt_mix.tcl > $(VT_MIX)/$(1).log 2>&1 || status=1; \
	  grep '^vt-mix' $(VT_MIX)/$(1).log || { status=1; tail -5 $(VT_MIX)/$(1).log; }; \
	else status=1; fi;
endef

.PHONY: vt-mix
vt-mix:
	@mkdir -p $(VT_MIX)
	@status=0; \
	$(call vt_mix_run,tdr_tile,$(TILE_STAGE),$(TILE_BUILD)/$(TILE_STAGE).odb) \
	$(call vt_mix_run,tdr_top,$(TOP_STAGE),$(TOP_BUILD)/$(TOP_STAGE).odb,UNIT_DEPTH=2 TILE_FIGURES=$(VT_MIX)/tdr_tile.json) \
	exit $$status

# Utilization and channels
# The tile's utilization target holds at the floorplan, within 5 points as the CI floorplan
# check takes it. The tile's later stage is only reported.
FLOORPLAN_FIGURES := $(CHECKS_BUILD)/floorplan

# $(call floorplan_run,LEVEL,STAGE,DATABASE,EXTRA)
define floorplan_run
	rm -f $(FLOORPLAN_FIGURES)/$(1)_$(2).json $(FLOORPLAN_FIGURES)/$(1)_$(2).log; \
	if $(call require,floorplan $(1),$(3)); then \
	  LEVEL=$(1) STAGE=$(2) DESIGN_DB=$(3) OUT=$(FLOORPLAN_FIGURES)/$(1)_$(2).json $(4) \
	    timeout $(CHECK_TIMEOUT) $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/scripts/floorplan_figures.tcl > $(FLOORPLAN_FIGURES)/$(1)_$(2).log 2>&1 || status=1; \
	  grep '^floorplan' $(FLOORPLAN_FIGURES)/$(1)_$(2).log || { status=1; tail -5 $(FLOORPLAN_FIGURES)/$(1)_$(2).log; }; \
	else status=1; fi;
endef

.PHONY: floorplan-figures
floorplan-figures:
	@mkdir -p $(FLOORPLAN_FIGURES)
	@status=0; \
	$(call floorplan_run,tdr_tile,2_floorplan,$(TILE_BUILD)/2_floorplan.odb,UTILIZATION_TOLERANCE_PCT=5) \
	$(call floorplan_run,tdr_tile,$(TILE_STAGE),$(TILE_BUILD)/$(TILE_STAGE).odb) \
	$(call floorplan_run,tdr_top,$(TOP_STAGE),$(TOP_BUILD)/$(TOP_STAGE).odb) \
	exit $$status

# Flat timing across both levels
# By default each level's routed netlist and extracted parasitics come from a whole sign-off
# run of that level. FLAT_FROM=stage takes the saved TILE_STAGE and TOP_STAGE databases with
# parasitics estimated from placement instead, and marks its figures as an estimate. Clocks
# stay ideal until both levels have a clock tree.
FLAT_FROM ?= signoff
TILE_SIGNOFF_OUT ?= build/signoff/$(TILE_NAME)
TOP_SIGNOFF_OUT ?= build/signoff/$(TOP_NAME)
FLAT_TIMING := $(CHECKS_BUILD)/flat_timing
FLAT_VIEWS := $(FLAT_TIMING)/views
flat_corner_name = $(if $(filter slow,$(1)),SS,FF)
flat_libs = $(if $(filter slow,$(1)),$(TILE_SLOW_LIBS),$(CHECK_FAST_LIBS))

ifeq ($(FLAT_FROM),signoff)
flat_top_netlist := $(TOP_SIGNOFF_OUT)/layout/final.v
flat_tile_netlist := $(TILE_SIGNOFF_OUT)/layout/final.v
flat_top_spef = $(TOP_SIGNOFF_OUT)/parasitics/$(call flat_corner_name,$(1)).spef
flat_tile_spef = $(TILE_SIGNOFF_OUT)/parasitics/$(call flat_corner_name,$(1)).spef
FLAT_CLOCKS := propagated
FLAT_ESTIMATE :=
FLAT_INPUTS :=
else ifeq ($(FLAT_FROM),stage)
flat_top_netlist := $(FLAT_VIEWS)/tdr_top_$(TOP_STAGE).v
flat_tile_netlist := $(FLAT_VIEWS)/tdr_tile_$(TILE_STAGE).v
flat_top_spef = $(FLAT_VIEWS)/tdr_top_$(TOP_STAGE).spef
flat_tile_spef = $(FLAT_VIEWS)/tdr_tile_$(TILE_STAGE).spef
FLAT_CLOCKS := $(if $(filter 1_% 2_% 3_%,$(TILE_STAGE) $(TOP_STAGE)),ideal,propagated)
FLAT_ESTIMATE := placement estimate of tdr_tile $(TILE_STAGE) and tdr_top $(TOP_STAGE)
FLAT_INPUTS := flat-timing-views
else
$(error FLAT_FROM is signoff or stage, not $(FLAT_FROM))
endif

# Netlist and estimated parasitics of each level's saved stage
.PHONY: flat-timing-views
flat-timing-views:
	@mkdir -p $(FLAT_VIEWS)
	@$(call require,flat-timing,$(TILE_BUILD)/$(TILE_STAGE).odb $(TOP_BUILD)/$(TOP_STAGE).odb)
	@for view in tdr_tile:$(TILE_BUILD)/$(TILE_STAGE).odb:$(TILE_STAGE) tdr_top:$(TOP_BUILD)/$(TOP_STAGE).odb:$(TOP_STAGE); do \
	  IFS=: read level database stage <<< "$$view"; \
	  rm -f $(FLAT_VIEWS)/$${level}_$$stage.v $(FLAT_VIEWS)/$${level}_$$stage.spef; \
	  DESIGN_DB=$$database LIBS="$(TILE_SLOW_LIBS)" PLATFORM_DIR=$(ASAP7_PLATFORM) \
	    NETLIST=$(FLAT_VIEWS)/$${level}_$$stage.v SPEF=$(FLAT_VIEWS)/$${level}_$$stage.spef \
	    timeout $(CHECK_TIMEOUT) $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/scripts/stage_parasitics.tcl \
	    > $(FLAT_VIEWS)/$${level}_$$stage.log 2>&1 || { tail -5 $(FLAT_VIEWS)/$${level}_$$stage.log; exit 1; }; \
	done

# One session a mode and corner, each with the mode's own constraints
# $(call flat_run,MODE,CORNER)
define flat_run
	rm -f $(FLAT_TIMING)/$(1)_$(2).json $(FLAT_TIMING)/$(1)_$(2).log; \
	if $(call require,flat-timing $(1) $(2),$(flat_top_netlist) $(flat_tile_netlist) $(call flat_top_spef,$(2)) $(call flat_tile_spef,$(2))); then \
	  MODE=$(1) CORNER=$(2) LIBS="$(call flat_libs,$(2))" SDC=constraints/$(TOP_NAME).$(1).sdc \
	    TOP_NETLIST=$(flat_top_netlist) TILE_NETLIST=$(flat_tile_netlist) \
	    TOP_SPEF=$(call flat_top_spef,$(2)) TILE_SPEF=$(call flat_tile_spef,$(2)) \
	    CLOCKS=$(FLAT_CLOCKS) ESTIMATE="$(FLAT_ESTIMATE)" TIMER_TOOL_TCL=$(PROJECT_ROOT)/tools/flat_timing.tcl \
	    OUT=$(FLAT_TIMING)/$(1)_$(2).json REPORT=$(FLAT_TIMING)/$(1)_$(2).rpt \
	    timeout $(CHECK_TIMEOUT) $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/scripts/flat_timing.tcl \
	    > $(FLAT_TIMING)/$(1)_$(2).log 2>&1 || status=1; \
	  grep '^flat-timing' $(FLAT_TIMING)/$(1)_$(2).log || { status=1; tail -5 $(FLAT_TIMING)/$(1)_$(2).log; }; \
	else status=1; fi;
endef

.PHONY: flat-timing
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_TIMING)
	@status=0; \
	$(call flat_run,func,slow) \
	$(call flat_run,func,fast) \
	$(call flat_run,shift,slow) \
	$(call flat_run,shift,fast) \
	exit $$status

# Top floorplan against its targets, and the same check on a damaged copy, which must fail
TOP_CHECK_STAGE ?= 3_place

.PHONY: top-floorplan-check top-floorplan-check-damaged
top-floorplan-check: $(TOP_PLACED)
	DESIGN_DB=$(abspath $(TOP_BUILD))/$(TOP_CHECK_STAGE).odb FLOW_CONFIG=$(TOP_BASE_CONFIG) \
	  $(LAYOUT) -exit $(PROJECT_ROOT)/scripts/check_top_floorplan.tcl

top-floorplan-check-damaged: $(TOP_PLACED)
	mkdir -p $(CHECKS_BUILD)
	DESIGN_DB=$(abspath $(TOP_BUILD))/$(TOP_CHECK_STAGE).odb DAMAGED_DB=$(abspath $(CHECKS_BUILD))/top_damaged.odb \
	  $(LAYOUT) -exit $(PROJECT_ROOT)/scripts/damage_top_floorplan.tcl > $(CHECKS_BUILD)/top_damaged.log 2>&1
	if DESIGN_DB=$(abspath $(CHECKS_BUILD))/top_damaged.odb FLOW_CONFIG=$(TOP_BASE_CONFIG) \
	  $(LAYOUT) -exit $(PROJECT_ROOT)/scripts/check_top_floorplan.tcl > $(CHECKS_BUILD)/top_damaged_check.log 2>&1; then \
	  echo "top floorplan check passed a damaged floorplan"; exit 1; fi
	grep MISS $(CHECKS_BUILD)/top_damaged_check.log
	for item in orientation 'channel north' 'block aspect' 'tile aspect'; do \
	  grep -qE "^$$item.* MISS " $(CHECKS_BUILD)/top_damaged_check.log || { echo "no miss on $$item"; exit 1; }; \
	done

# Worst slack by class of path on a saved stage of each level: setup at SS and hold at FF,
# with the flow's extracted parasitics at 6_final and placement estimates before
PATH_CLASS_STAGE ?= 4_cts
PATH_CLASSES := $(CHECKS_BUILD)/path_classes

# $(call path_class_run,LEVEL,BUILD,SDC,CORNER,CHECK,LIBS)
define path_class_run
	LEVEL=$(1) STAGE=$(PATH_CLASS_STAGE) CORNER=$(4) CHECK=$(5) LIBS="$(6)" DESIGN_DB=$(abspath $(2))/$(PATH_CLASS_STAGE).odb \
	  SDC=$(PROJECT_ROOT)/$(3) SPEF=$(if $(filter 6_final,$(PATH_CLASS_STAGE)),$(abspath $(2))/6_final.spef) \
	  PLATFORM_DIR=$(ASAP7_PLATFORM) TIMER_TOOL_TCL=$(PROJECT_ROOT)/tools/flat_timing.tcl \
	  timeout $(CHECK_TIMEOUT) $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/scripts/path_classes.tcl \
	  > $(PATH_CLASSES)/$(1)_$(PATH_CLASS_STAGE)_$(4)_$(5).log 2>&1 || status=1; \
	grep '^path-class' $(PATH_CLASSES)/$(1)_$(PATH_CLASS_STAGE)_$(4)_$(5).log || { status=1; tail -5 $(PATH_CLASSES)/$(1)_$(PATH_CLASS_STAGE)_$(4)_$(5).log; };
endef

.PHONY: path-classes
path-classes:
	@mkdir -p $(PATH_CLASSES)
	@status=0; \
	$(call path_class_run,tdr_tile,$(TILE_BUILD),$(TILE_SDC),SS,setup,$(call TILE_CORNER_LIBS,SS)) \
	$(call path_class_run,tdr_tile,$(TILE_BUILD),$(TILE_SDC),FF,hold,$(call TILE_CORNER_LIBS,FF)) \
	$(call path_class_run,tdr_top,$(TOP_BUILD),$(TOP_SDC),SS,setup,$(call top_corner_libs,SS)) \
	$(call path_class_run,tdr_top,$(TOP_BUILD),$(TOP_SDC),FF,hold,$(call top_corner_libs,FF)) \
	exit $$status

# Cells of each level's final database by origin, from the names that each repair gives
.PHONY: cell-origins
cell-origins:
	@for database in $(TILE_BUILD)/6_final.odb $(TOP_BUILD)/6_final.odb; do \
	  echo "$$database"; \
	  DESIGN_DB=$$database $(LAYOUT) -exit $(PROJECT_ROOT)/scripts/cell_origins.tcl 2>&1 | grep '^cell-origins' || exit 1; \
	done
