# Tool layer of the top's flow: tile views, synthesis, layout to GDS, clock and scan checks, pictures.
# Included after tools/flow.mk, whose tools, tile build and stamps it uses.

TOP_BUILD ?= $(GRADE_BUILD)/tdr_top
TOP_BASE_CONFIG := $(PROJECT_ROOT)/flow/tdr_top/config.mk
TOP_CONFIG := $(if $(GRADE),$(PROJECT_ROOT)/flow/$(TOP_NAME)/config.mk,$(TOP_BASE_CONFIG))
# A grade's own flow settings and hooks, beside the 1.0 GHz grade's, and the constraints that
# only its routed ECO reads; for the 1.0 GHz grade, its spare hooks
TOP_GRADE_FILES := $(if $(GRADE),$(TOP_CONFIG) $(wildcard $(PROJECT_ROOT)/flow/$(TOP_NAME)/*.tcl \
  $(PROJECT_ROOT)/constraints/$(TOP_NAME).route_eco.sdc),$(TOP_SPARE_INPUTS))
TOP_RTL := rtl/tdr_pkg.sv $(filter-out rtl/tdr_pkg.sv $(GRADE_REPLACED_RTL),$(sort $(wildcard rtl/*.sv))) $(GRADE_RTL)
TOP_SDC ?= constraints/$(TOP_NAME).func.sdc
TOP_NETLIST := $(TOP_BUILD)/synth/tdr_top.v
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/tdr_top/base
TOP_PLACED := $(TOP_BUILD)/placed.def

top_setting = $(shell sed -n 's/^export $(1) *= *//p' $(TOP_BASE_CONFIG))
TOP_DONT_USE := $(call top_setting,TOP_DONT_USE)
TOP_FLOW_SDC := constraints/tdr_top.flow.sdc

# Tile views
# The top reads the routed tile's abstract and one timing view a corner, as the tile's flow
# writes them (tile-views), and merges the routed tile's GDS into its own. The shift
# simulation takes the tile's routed netlist and its record of chains.
TILE_LEF ?= $(TILE_VIEWS)/tdr_tile.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/tdr_tile_slow.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/tdr_tile_fast.lib
TILE_LIB_TYPICAL ?= $(TILE_VIEWS)/tdr_tile_typical.lib
TOP_TILE_GDS ?= $(TILE_GDS)
TOP_TILE_NETLIST ?= $(TILE_FINAL_NETLIST)
TOP_TILE_SCAN ?= $(TILE_BUILD)/scan_chains.tsv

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
# The layout tool's own settings for the top stand in top_layout.tcl, which the floorplan
# hook sources. The clock tree builder bounds skew at 10 ps, reserve for routing included,
# and builds from strong RVT buffers, as in the tile.
TOP_LAYOUT_TCL := $(TOOLS_DIR)/top_layout.tcl
TOP_ROUTE_ECO_TCL := $(TOOLS_DIR)/top_route_eco$(GRADE_SUFFIX).tcl
TOP_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 10 -max_slew 60 \
  -buf_list {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
$(eval $(call content_stamp,$(TOP_BUILD)/layout.sha256,\
  $(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOW_SDC) $(TOP_BASE_CONFIG) $(wildcard $(PROJECT_ROOT)/flow/tdr_top/*.tcl) \
  $(PROJECT_ROOT)/flow/tdr_tile/scan_swap.tcl $(PROJECT_ROOT)/flow/tdr_tile/clock_wires.tcl $(PROJECT_ROOT)/flow/scan_chain.tcl \
  $(PROJECT_ROOT)/flow/write_def.tcl $(TOP_LAYOUT_TCL) $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TOP_TILE_SCAN) $(TOP_GRADE_FILES),\
  $(LAYOUT_VERSION) $(TOP_DONT_USE) $(TOP_CTS_ARGS),$(TOP_NETLIST) $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TOP_TILE_SCAN)))

TOP_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(abspath $(TOP_ORFS)) \
  OPENROAD_EXE=$(LAYOUT) SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
  SDC_FILE=$(abspath $(TOP_FLOW_SDC)) TOP_FUNC_SDC=$(abspath $(TOP_SDC)) \
  TILE_LEF=$(abspath $(TILE_LEF)) TILE_LIB_SLOW=$(abspath $(TILE_LIB_SLOW)) TILE_LIB_FAST=$(abspath $(TILE_LIB_FAST)) \
  TILE_GDS=$(abspath $(TOP_TILE_GDS)) TILE_SCAN_RECORD=$(abspath $(TOP_TILE_SCAN)) LAYOUT_TOOL_TCL=$(abspath $(TOP_LAYOUT_TCL)) \
  POST_DETAIL_ROUTE_TCL=$(abspath $(TOP_ROUTE_ECO_TCL)) TOP_CLOCK_TRIM_ROUTED=$(PROJECT_ROOT)/flow/tdr_top/clock_trim_routed.tcl \
  DONT_USE_CELLS='$$(TOP_DONT_USE)' NUM_CORES=$(FLOW_THREADS) CTS_ARGS='$(TOP_CTS_ARGS)'$(TOP_SPARE_ARGS)

# $(call save_top_stages,STAGES): each stage's .odb and its DEF in the build folder
define save_top_stages
	for stage in $(1); do \
	  cp $(TOP_RESULTS)/$$stage.odb $(TOP_BUILD)/$$stage.odb && \
	  DESIGN_DB=$(abspath $(TOP_RESULTS))/$$stage.odb OUT=$(abspath $(TOP_BUILD))/$$stage.def \
	    $(LAYOUT) -exit $(PROJECT_ROOT)/flow/write_def.tcl >> $(TOP_BUILD)/write_def.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/write_def.log; exit 1; }; \
	done
endef

# The last stage repairs timing after detailed placement, on a copy; the stock flow's next
# stage still starts from 3_place.
$(TOP_PLACED): $(TOP_BUILD)/layout.sha256
	rm -rf $(TOP_ORFS)
	$(TOP_ORFS_MAKE) place place_repair_timing > $(TOP_BUILD)/layout.log 2>&1 || { tail -30 $(TOP_BUILD)/layout.log; exit 1; }
	$(call save_top_stages,2_floorplan 3_3_place_gp 3_place 3_6_place_repair_timing)
	cp $(TOP_RESULTS)/scan_chains.tsv $(TOP_BUILD)/scan_chains.tsv
	cp $(TOP_BUILD)/3_6_place_repair_timing.def $@
	grep -h -E '^(Top outline|Stop|Channels|Controller column|Top cells|Port buffers|worst slack|tns)|FLW-093[0-9]' \
	  $(addprefix $(TOP_ORFS)/logs/asap7/tdr_top/base/,2_1_floorplan.log 2_2_floorplan_macro.log 3_3_place_gp.log 3_5_place_dp.log 3_6_place_repair_timing.log)

$(TOP_BUILD)/3_place.def $(TOP_BUILD)/scan_chains.tsv: $(TOP_PLACED)
	@:

.PHONY: top-place
top-place: $(TOP_PLACED)

# Clock tree, routing and finish
# Each stage goes on from the one before in the same run folder, through the stock flow's
# targets that skip its date checks, and runs again only when the saved stage before it
# has changed.
# $(call top_stage,STAGE,PREVIOUS,TARGETS,SAVED[,HOOKS])
# A stage's stamp also covers the hook scripts, which it may source.
TOP_HOOKS := $(wildcard $(PROJECT_ROOT)/flow/tdr_top/*.tcl $(PROJECT_ROOT)/flow/tdr_tile/*.tcl) $(TOP_GRADE_FILES)
define top_stage
$$(eval $$(call content_stamp,$(TOP_BUILD)/$(1).sha256,$(TOP_BUILD)/$(2).odb $(TOP_HOOKS) $(5),,$(TOP_BUILD)/$(2).def))

$(TOP_BUILD)/$(1).def: $(TOP_BUILD)/$(1).sha256
	$$(TOP_ORFS_MAKE) -o $(abspath $(TOP_RESULTS))/1_2_yosys.v -o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc \
	  $(3) > $(TOP_BUILD)/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/$(1).log; exit 1; }
	$$(call save_top_stages,$(4))
endef

$(eval $(call top_stage,4_cts,3_place,do-cts,4_cts))
$(eval $(call top_stage,5_1_grt,4_cts,do-grt,5_1_grt))
# Detailed routing ends with the timing ECO, whose starting point is saved as 5_2_route_pre_eco
$(eval $(call top_stage,5_route,5_1_grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_2_route_pre_eco 5_2_route 5_route,$(TOP_ROUTE_ECO_TCL) $(PROJECT_ROOT)/flow/tdr_top_1g2/clock_balance.tcl))
$(eval $(call top_stage,6_final,5_route,do-finish do-gds,6_final))

TOP_FINAL := $(TOP_BUILD)/6_final.def
TOP_GDS := $(TOP_BUILD)/6_final.gds
TOP_FINAL_NETLIST := $(TOP_BUILD)/6_final.v
TOP_SPEF := $(TOP_BUILD)/6_final.spef

$(TOP_GDS) $(TOP_FINAL_NETLIST) $(TOP_SPEF) &: $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_GDS)
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL_NETLIST)
	cp $(TOP_RESULTS)/6_final.spef $(TOP_SPEF)
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_BUILD)/6_final.sdc

.PHONY: top-cts top-grt top-route top-final
top-cts: $(TOP_BUILD)/4_cts.def
top-grt: $(TOP_BUILD)/5_1_grt.def
top-route: $(TOP_BUILD)/5_route.def
top-final: $(TOP_GDS) $(TOP_FINAL_NETLIST) $(TOP_SPEF)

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

# Sign-off's early checks on the placed top, with its stitched chains and taps
.PHONY: top-early
top-early: $(TOP_PLACED)
	$(SIGNOFF) run signoff/$(TOP_NAME).toml --early $(TOP_PLACED)

# Routed timing, one session for each mode and corner, with the flow's extracted parasitics
# and the tile's view of that corner
top_corner_libs = $(call TILE_CORNER_LIBS,$(1)) $(abspath $(if $(filter SS,$(1)),$(TILE_LIB_SLOW),$(if $(filter FF,$(1)),$(TILE_LIB_FAST),$(TILE_LIB_TYPICAL))))
TOP_ROUTED_TIMING := $(foreach mode,func shift,$(foreach corner,SS FF,$(TOP_BUILD)/reports/routed_$(mode)_$(corner).rpt))

$(TOP_ROUTED_TIMING): $(TOP_BUILD)/reports/routed_%.rpt: $(TOP_SPEF) $(PROJECT_ROOT)/flow/tdr_tile/routed_timing.tcl
	mkdir -p $(@D)
	DESIGN_DB=$(abspath $(TOP_BUILD))/6_final.odb SPEF=$(abspath $(TOP_SPEF)) \
	  SDC=$(PROJECT_ROOT)/constraints/$(TOP_NAME).$(word 1,$(subst _, ,$*)).sdc \
	  LIBS="$(call top_corner_libs,$(word 2,$(subst _, ,$*)))" \
	  $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/flow/tdr_tile/routed_timing.tcl > $@ 2>&1 \
	  || { tail -20 $@; exit 1; }
	grep -H -E '^(wns|tns|hold|hold_tns) ' $@

.PHONY: top-routed-timing
top-routed-timing: $(TOP_ROUTED_TIMING)

# Clock arrivals at both levels
# One session for each level and corner: the tile's registers, and the top's registers with
# the tiles' clock pins and the registers behind them. The top is read at CLOCK_STAGE, with
# extracted parasitics once routed. The limits are the tile pins' spread, the port
# registers' skew about the mean and the gap between the top's registers and the tiles'.
CLOCK_STAGE ?= 6_final
CLOCK_REPORT := $(TOP_BUILD)/clock_report
BLOCK_PIN_SPREAD_PS ?= 10
PORT_SKEW_PS ?= 30
BALANCE_PS ?= 30
clock_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
clock_block_lib = $(abspath $(if $(filter slow,$(1)),$(TILE_LIB_SLOW),$(if $(filter fast,$(1)),$(TILE_LIB_FAST),$(TILE_LIB_TYPICAL))))

# $(call clock_run,LEVEL,CORNER,DATABASE,SDC,SPEF)
define clock_run
	LEVEL=$(1) BLOCK_PINS=$(if $(filter tdr_top,$(1)),12,0) CORNER=$(2) DESIGN_DB=$(abspath $(3)) SDC=$(abspath $(4)) SPEF=$(if $(5),$(abspath $(5))) \
	  LIBS="$(call top_corner_libs,$(call clock_corner,$(2)))" BLOCK_LIB=$(call clock_block_lib,$(2)) \
	  BLOCK_PIN_SPREAD_PS=$(BLOCK_PIN_SPREAD_PS) PORT_SKEW_PS=$(PORT_SKEW_PS) BALANCE_PS=$(BALANCE_PS) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 OUT=$(abspath $(CLOCK_REPORT))/$(1)_$(2).json \
	  timeout 1800 $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/scripts/clock_report.tcl \
	  > $(CLOCK_REPORT)/$(1)_$(2).log 2>&1 || status=1; \
	grep '^clock-report' $(CLOCK_REPORT)/$(1)_$(2).log | grep -v 'block pin ' || { status=1; tail -5 $(CLOCK_REPORT)/$(1)_$(2).log; };
endef

.PHONY: top-clock-report
top-clock-report: $(TOP_BUILD)/$(CLOCK_STAGE).def
	@mkdir -p $(CLOCK_REPORT)
	@status=0; \
	$(foreach corner,slow typical fast,\
	  $(call clock_run,tdr_tile,$(corner),$(TILE_BUILD)/6_final.odb,$(TILE_SDC),$(TILE_SPEF)) \
	  $(call clock_run,tdr_top,$(corner),$(TOP_BUILD)/$(CLOCK_STAGE).odb,$(TOP_SDC),$(if $(filter 6_final,$(CLOCK_STAGE)),$(TOP_SPEF)))) \
	exit $$status

# The same report on the recovered levels, with the recovered tile's views. It reads the
# recovery's files alone, so it never starts the flow.
.PHONY: eco-clock-report
eco-clock-report: CLOCK_REPORT = $(ECO_BUILD)/clock_report
eco-clock-report: TILE_LIB_SLOW = $(ECO_BUILD)/tdr_tile/views/tdr_tile_slow.lib
eco-clock-report: TILE_LIB_TYPICAL = $(ECO_BUILD)/tdr_tile/views/tdr_tile_typical.lib
eco-clock-report: TILE_LIB_FAST = $(ECO_BUILD)/tdr_tile/views/tdr_tile_fast.lib
eco-clock-report:
	@mkdir -p $(CLOCK_REPORT)
	@$(call require,eco-clock-report,$(addprefix $(ECO_BUILD)/,tdr_tile/6_final.odb tdr_tile/6_final.spef tdr_top/6_final.odb tdr_top/6_final.spef) $(TILE_LIB_SLOW) $(TILE_LIB_TYPICAL) $(TILE_LIB_FAST))
	@status=0; \
	$(foreach corner,slow typical fast,\
	  $(call clock_run,tdr_tile,$(corner),$(ECO_BUILD)/tdr_tile/6_final.odb,$(TILE_SDC),$(ECO_BUILD)/tdr_tile/6_final.spef) \
	  $(call clock_run,tdr_top,$(corner),$(ECO_BUILD)/tdr_top/6_final.odb,$(TOP_SDC),$(ECO_BUILD)/tdr_top/6_final.spef)) \
	exit $$status

# Scan shift simulation of the routed top with the tiles' routed netlist
# As for the tile, every cell is simulated as its RVT twin, and the chains' lengths and
# inversions come from the stitching record, which holds the tiles' chains too.
TOP_SCAN_SIM := $(TOP_BUILD)/scan_shift
TOP_SCAN_NETLIST ?= $(TOP_FINAL_NETLIST)
TOP_SCAN_BROKEN_FLOP ?= 1000
top_scan_args = $$(awk 'NR > 1 { printf "+length%s=%s +inverted%s=%s ", $$1, $$2, $$1, $$3 }' $(TOP_BUILD)/scan_chains.tsv)
# $(call top_scan_shift,NETLIST,LOG)
top_scan_shift = timeout 3600 poppy sim --top top_scan_shift_tb --timescale 1ns/1ps -nospecify --threads $(FLOW_THREADS) \
  --build-threads $(FLOW_THREADS) $(PROJECT_ROOT)/scripts/top_scan_shift_tb.sv $(1) $(TOP_SCAN_SIM)/tile.v $(ASAP7_MODELS) \
  $(top_scan_args) > $(2) 2>&1

$(TOP_SCAN_SIM)/tile.v: $(TOP_TILE_NETLIST)
	mkdir -p $(@D)
	sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $< > $@

.PHONY: top-scan-shift
top-scan-shift: $(TOP_SCAN_NETLIST) $(TOP_SCAN_SIM)/tile.v $(TOP_BUILD)/scan_chains.tsv
	sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $(TOP_SCAN_NETLIST) > $(TOP_SCAN_SIM)/netlist.v
	$(call top_scan_shift,$(TOP_SCAN_SIM)/netlist.v,$(TOP_SCAN_SIM)/shift.log); status=$$?; \
	  grep -E '^chain [0-9]+ cycle|SCAN' $(TOP_SCAN_SIM)/shift.log; grep -c '^chain [0-9]*: .*, 0 wrong' $(TOP_SCAN_SIM)/shift.log; \
	  test $$status -eq 0 && tail -n 1 $(TOP_SCAN_SIM)/shift.log | grep -q '^SCAN PASS'

# The same simulation must fail on a copy of the top's netlist in which one of its own
# flops takes its scan input from its own output, which cuts a chain.
.PHONY: top-scan-shift-broken
top-scan-shift-broken: $(TOP_SCAN_NETLIST) $(TOP_SCAN_SIM)/tile.v $(TOP_BUILD)/scan_chains.tsv
	sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $(TOP_SCAN_NETLIST) | awk -v n=$(TOP_SCAN_BROKEN_FLOP) \
	  '/^ *SDF/ { qn = "" } /\.QN\(/ { qn = $$0; sub(/.*\.QN\(/, "", qn); sub(/\).*/, "", qn) } \
	   /\.SI\(/ && ++seen == n && qn != "" { sub(/\.SI\([^)]*\)/, ".SI(" qn ")"); broken = 1 } { print } \
	   END { if (!broken) exit 1 }' > $(TOP_SCAN_SIM)/broken.v
	$(call top_scan_shift,$(TOP_SCAN_SIM)/broken.v,$(TOP_SCAN_SIM)/broken.log); status=$$?; \
	  grep -E '^chain [0-9]+:.*[1-9][0-9]* wrong|SCAN' $(TOP_SCAN_SIM)/broken.log; \
	  test $$status -ne 0 && grep -q '^chain [0-9]*: .*, [1-9][0-9]* wrong' $(TOP_SCAN_SIM)/broken.log

# Sign-off of the whole top, one run at a time
TOP_SIGNOFF_CONFIG ?= signoff/$(TOP_NAME).toml
TOP_SIGNOFF_OUT ?= build/signoff/$(TOP_NAME)
.PHONY: top-signoff
top-signoff: top-final top-views
	$(SIGNOFF) run $(TOP_SIGNOFF_CONFIG) --out $(TOP_SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(TOP_BUILD)/signoff.log 2>&1; status=$$?; \
	  tail -n 3 $(TOP_BUILD)/signoff.log; exit $$status

# Pictures of the top: placed, routed and a small one for the README
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
TOP_IMAGE_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(TILE_LEF))
# $(call top_picture,DEF,PNG,MICRONS_PER_PIXEL,ROUTED)
define top_picture
	mkdir -p $(dir $(2))
	IMAGE_LEFS="$(TOP_IMAGE_LEFS)" IMAGE_DEF=$(abspath $(1)) IMAGE_PNG=$(abspath $(2)) \
	  IMAGE_RESOLUTION=$(3) IMAGE_ROUTED=$(4) \
	  $(PICTURE) $(PROJECT_ROOT)/scripts/top_image.tcl > $(TOP_BUILD)/image.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/image.log; exit 1; }
endef

# Each grade's pictures carry its top's name
TOP_IMAGES := doc/images/$(TOP_NAME)
$(TOP_IMAGES)_placed.png: $(TOP_PLACED) $(PROJECT_ROOT)/scripts/top_image.tcl
	$(call top_picture,$(TOP_PLACED),$@,0.25,0)

$(TOP_IMAGES)_routed.png: $(TOP_FINAL) $(PROJECT_ROOT)/scripts/top_image.tcl
	$(call top_picture,$(TOP_FINAL),$@,0.5,1)

$(TOP_IMAGES)_small.png: $(TOP_FINAL) $(PROJECT_ROOT)/scripts/top_image.tcl
	$(call top_picture,$(TOP_FINAL),$@,1.5,1)

.PHONY: top-image top-image-routed
top-image: $(TOP_IMAGES)_placed.png
top-image-routed: $(TOP_IMAGES)_routed.png $(TOP_IMAGES)_small.png

# The top's own views for hand-off
# One timing view a corner, each in a session of its own with that corner's tile view, and
# the abstract, from the routed top and its extracted parasitics.
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_SDC ?= constraints/$(TOP_NAME).views.sdc
TOP_VIEW_FILES := $(TOP_VIEWS)/tdr_top.lef $(foreach corner,slow typical fast,$(TOP_VIEWS)/tdr_top_$(corner).lib)

$(TOP_VIEWS)/tdr_top_%.lib: $(TOP_SPEF) $(TOP_VIEW_SDC) $(TOP_SDC) $(PROJECT_ROOT)/flow/tdr_top/views.tcl \
  $(TILE_LIB_SLOW) $(TILE_LIB_TYPICAL) $(TILE_LIB_FAST)
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_LIB=$(abspath $@) $(if $(filter slow,$*),VIEW_LEF=$(abspath $(@D))/tdr_top.lef) \
	  VIEW_LIBERTY="$(call top_corner_libs,$(call view_corner,$*))" \
	  DESIGN_DB=$(abspath $(TOP_BUILD))/6_final.odb VIEW_SPEF=$(abspath $(TOP_SPEF)) VIEW_SDC=$(abspath $(TOP_VIEW_SDC)) \
	  $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/flow/tdr_top/views.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }

$(TOP_VIEWS)/tdr_top.lef: $(TOP_VIEWS)/tdr_top_slow.lib
	test -s $@

.PHONY: top-views
top-views: $(TOP_VIEW_FILES)

# Delays of the links between stops on the routed top, at SS (longest) and FF (shortest),
# from which the tile's ring budgets are derived
LINK_DELAYS := $(TOP_BUILD)/link_delays

# $(call link_run,CORNER,CHECK)
define link_run
	LIBS="$(call top_corner_libs,$(1))" CORNER=$(1) CHECK=$(2) \
	  DESIGN_DB=$(abspath $(TOP_BUILD))/6_final.odb SPEF=$(abspath $(TOP_SPEF)) SDC=$(PROJECT_ROOT)/$(TOP_SDC) \
	  TIMER_TOOL_TCL=$(PROJECT_ROOT)/tools/flat_timing.tcl OUT=$(abspath $(LINK_DELAYS))/$(1).tsv \
	  $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/scripts/link_delays.tcl > $(LINK_DELAYS)/$(1).log 2>&1 || status=1; \
	grep '^link-delays' $(LINK_DELAYS)/$(1).log || { status=1; tail -5 $(LINK_DELAYS)/$(1).log; };
endef

.PHONY: top-link-delays
top-link-delays: $(TOP_SPEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)
	@mkdir -p $(LINK_DELAYS)
	@status=0; \
	$(call link_run,SS,max) \
	$(call link_run,FF,min) \
	exit $$status
