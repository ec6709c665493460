# Tool layer of the top's flow: tile views, synthesis, layout through placement, picture.
# Included after tools/flow.mk, whose tools, tile build and stamps it uses.

TOP_BUILD ?= build/tdr_top
TOP_CONFIG := $(PROJECT_ROOT)/flow/tdr_top/config.mk
TOP_RTL := rtl/tdr_pkg.sv $(filter-out rtl/tdr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC ?= constraints/tdr_top.func.sdc
TOP_NETLIST := $(TOP_BUILD)/synth/tdr_top.v
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/tdr_top/base
TOP_PLACED := $(TOP_BUILD)/placed.def

top_setting = $(shell sed -n 's/^export $(1) *= *//p' $(TOP_CONFIG))
TOP_DONT_USE := $(call top_setting,TOP_DONT_USE)
TILE_FAST_LIBS := $(subst _SS_,_FF_,$(TILE_SLOW_LIBS))
TILE_TYPICAL_LIBS := $(subst _SS_,_TT_,$(TILE_SLOW_LIBS))

# Tile views
# Until the tile writes views of its own, the top reads an abstract and one timing view
# a corner written from the placed tile, each corner in a session of its own. They are
# estimates: the tile has no clock tree or routing yet.
TOP_TILE_VIEWS := $(TOP_BUILD)/tile
TILE_LEF ?= $(TOP_TILE_VIEWS)/tdr_tile.lef
TILE_LIB_SLOW ?= $(TOP_TILE_VIEWS)/tdr_tile_slow.lib
TILE_LIB_FAST ?= $(TOP_TILE_VIEWS)/tdr_tile_fast.lib
TILE_LIB_TYPICAL ?= $(TOP_TILE_VIEWS)/tdr_tile_typical.lib
TILE_VIEW_SDC := constraints/tdr_tile.views.sdc

$(TOP_TILE_VIEWS)/tdr_tile_slow.lib $(TOP_TILE_VIEWS)/tdr_tile.lef &: $(TILE_PLACED) $(TILE_VIEW_SDC) $(PROJECT_ROOT)/scripts/tile_timing_view.tcl
	mkdir -p $(@D)
	TILE_VIEW_CORNER=slow TILE_VIEW_LIB=$(abspath $(@D))/tdr_tile_slow.lib TILE_VIEW_LEF=$(abspath $(@D))/tdr_tile.lef \
	  TILE_VIEW_LIBERTY="$(TILE_SLOW_LIBS)" TILE_VIEW_ODB=$(abspath $(TILE_BUILD))/3_place.odb \
	  TILE_VIEW_SDC=$(abspath $(TILE_VIEW_SDC)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/scripts/tile_timing_view.tcl > $(@D)/slow.log 2>&1 \
	  || { tail -20 $(@D)/slow.log; exit 1; }

$(TOP_TILE_VIEWS)/tdr_tile_fast.lib $(TOP_TILE_VIEWS)/tdr_tile_typical.lib: $(TOP_TILE_VIEWS)/tdr_tile_%.lib: \
  $(TILE_PLACED) $(TILE_VIEW_SDC) $(PROJECT_ROOT)/scripts/tile_timing_view.tcl
	mkdir -p $(@D)
	TILE_VIEW_CORNER=$* TILE_VIEW_LIB=$(abspath $@) \
	  TILE_VIEW_LIBERTY="$(if $(filter fast,$*),$(TILE_FAST_LIBS),$(TILE_TYPICAL_LIBS))" \
	  TILE_VIEW_ODB=$(abspath $(TILE_BUILD))/3_place.odb \
	  TILE_VIEW_SDC=$(abspath $(TILE_VIEW_SDC)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/scripts/tile_timing_view.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }

.PHONY: top-tile-views
top-tile-views: $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TILE_LIB_TYPICAL)

# Synthesis
# The tile's timing view is among the libraries, and its cell takes the place of the tile's
# RTL (SV-003), so each tile stays one instance.
$(eval $(call content_stamp,$(TOP_BUILD)/synth/inputs.sha256,\
  $(TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl /opt/signoff/sdc.tcl $(TILE_SLOW_LIBS) $(TILE_LIB_SLOW),\
  $(SYNTHESIS_VERSION) $(TOP_DONT_USE) SDF*,$(TILE_LIB_SLOW)))

$(TOP_NETLIST): $(TOP_BUILD)/synth/inputs.sha256
	rm -rf $(@D)/stages
	SYNTH_TOP=tdr_top SYNTH_OUT=$(abspath $(@D)) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_LIBS="$(TILE_SLOW_LIBS) $(abspath $(TILE_LIB_SLOW))" SYNTH_DONT_USE='$(TOP_DONT_USE) SDF*' \
	SYNTH_FILES="$(abspath $(TOP_RTL))" SYNTH_SDC=$(abspath $(TOP_SDC)) \
	$(SYNTHESIS) --run-record $(@D)/run.json $(TOOLS_DIR)/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-046|PROOF-001' $(@D)/synth.log

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

# Layout through placement
$(eval $(call content_stamp,$(TOP_BUILD)/layout.sha256,\
  $(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(wildcard $(PROJECT_ROOT)/flow/tdr_top/*.tcl) \
  $(PROJECT_ROOT)/flow/tdr_tile/scan_swap.tcl $(PROJECT_ROOT)/flow/write_def.tcl $(TILE_LEF) $(TILE_LIB_FAST),\
  $(LAYOUT_VERSION) $(TOP_DONT_USE),$(TOP_NETLIST) $(TILE_LEF) $(TILE_LIB_FAST)))

# The last stage repairs timing after detailed placement, on a copy; the stock flow's next
# stage still starts from 3_place.
TOP_STAGES := 2_floorplan 3_3_place_gp 3_place 3_6_place_repair_timing

$(TOP_PLACED): $(TOP_BUILD)/layout.sha256
	rm -rf $(TOP_ORFS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(abspath $(TOP_ORFS)) \
	  OPENROAD_EXE=$(LAYOUT) SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) SDC_FILE=$(abspath $(TOP_SDC)) \
	  TILE_LEF=$(abspath $(TILE_LEF)) TILE_LIB_SLOW=$(abspath $(TILE_LIB_SLOW)) TILE_LIB_FAST=$(abspath $(TILE_LIB_FAST)) \
	  DONT_USE_CELLS='$$(TOP_DONT_USE)' NUM_CORES=$(FLOW_THREADS) place place_repair_timing \
	  > $(TOP_BUILD)/layout.log 2>&1 || { tail -30 $(TOP_BUILD)/layout.log; exit 1; }
	for stage in $(TOP_STAGES); do \
	  cp $(TOP_RESULTS)/$$stage.odb $(TOP_BUILD)/$$stage.odb && \
	  DESIGN_DB=$(abspath $(TOP_RESULTS))/$$stage.odb OUT=$(abspath $(TOP_BUILD))/$$stage.def \
	    $(LAYOUT) -exit $(PROJECT_ROOT)/flow/write_def.tcl >> $(TOP_BUILD)/write_def.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/write_def.log; exit 1; }; \
	done
	cp $(TOP_BUILD)/3_6_place_repair_timing.def $@
	grep -h -E '^(Top outline|Stop|Channels|Controller column|Top cells|Port buffers|worst slack|tns)' \
	  $(addprefix $(TOP_ORFS)/logs/asap7/tdr_top/base/,2_1_floorplan.log 2_2_floorplan_macro.log 3_5_place_dp.log 3_6_place_repair_timing.log)

.PHONY: top-place
top-place: $(TOP_PLACED)

# Placed timing after repair, setup at the slow corner with the tile's slow view
TOP_TIMING := $(TOP_BUILD)/reports/placed_timing.rpt
$(TOP_TIMING): $(TOP_PLACED)
	mkdir -p $(@D)
	DESIGN_DB=$(abspath $(TOP_RESULTS)/3_6_place_repair_timing.odb) SDC=$(abspath $(TOP_SDC)) \
	  LIBS="$(TILE_SLOW_LIBS) $(abspath $(TILE_LIB_SLOW))" \
	  $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/flow/report_timing.tcl > $@ 2>&1 \
	  || { tail -20 $@; exit 1; }
	grep -E '^(wns|tns|hold)' $@

.PHONY: top-timing
top-timing: $(TOP_TIMING)

# Sign-off's early checks on the synthesized netlist
.PHONY: top-early
top-early: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/tdr_top.toml --early $(TOP_NETLIST)

# Picture of the placed top
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
doc/images/tdr_top_placed.png: $(TOP_PLACED) $(PROJECT_ROOT)/scripts/top_image.tcl
	mkdir -p $(@D)
	IMAGE_LEFS="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(TILE_LEF))" \
	  IMAGE_DEF=$(abspath $(TOP_PLACED)) IMAGE_PNG=$(abspath $@) \
	  $(PICTURE) $(PROJECT_ROOT)/scripts/top_image.tcl > $(TOP_BUILD)/image.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/image.log; exit 1; }

.PHONY: top-image
top-image: doc/images/tdr_top_placed.png
