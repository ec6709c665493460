# Tile flow on the team's tools

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOOLS_DIR)/..)

SYNTHESIS := gatesyn
LAYOUT := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck
SIGNOFF := signoff
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
FLOW_THREADS ?= 4

TILE_BUILD ?= $(GRADE_BUILD)/tdr_tile
TILE_CONFIG := $(PROJECT_ROOT)/flow/tdr_tile/config.mk
TILE_RTL := rtl/tdr_pkg.sv $(filter-out rtl/tdr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TILE_SDC ?= constraints/$(TILE_NAME).func.sdc
TILE_NETLIST := $(TILE_BUILD)/synth/tdr_tile.v
TILE_ORFS := $(TILE_BUILD)/orfs
TILE_RESULTS := $(TILE_ORFS)/results/asap7/tdr_tile/base
TILE_PLACED := $(TILE_BUILD)/placed.def

# Settings that both synthesis and layout take from the tile's flow configuration
tile_setting = $(shell sed -n 's/^export $(1) *= *//p' $(TILE_CONFIG))
TILE_DONT_USE := $(call tile_setting,TILE_DONT_USE)
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TILE_SLOW_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(foreach kind,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(ASAP7_LIB)/asap7sc7p5t_$(kind)))

# Content stamps
# A stamp changes, and so rebuilds what depends on it, only when the sha256 of its inputs,
# settings and tool versions changes. Inputs that make builds are named again as BUILT, so
# that they are made before they are hashed.
# $(call content_stamp,STAMP,FILES,SETTINGS,BUILT)
define content_stamp
$(1): FORCE $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
SYNTHESIS_VERSION := $(shell $(SYNTHESIS) --version 2>/dev/null)
$(eval $(call content_stamp,$(TILE_BUILD)/synth/inputs.sha256,\
  $(TILE_RTL) $(TILE_SDC) $(TOOLS_DIR)/synth.tcl /opt/signoff/sdc.tcl $(TILE_SLOW_LIBS),\
  $(SYNTHESIS_VERSION) $(TILE_DONT_USE) SDF*))

$(TILE_NETLIST): $(TILE_BUILD)/synth/inputs.sha256
	rm -rf $(@D)/stages
	SYNTH_TOP=tdr_tile SYNTH_OUT=$(abspath $(@D)) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_LIBS="$(TILE_SLOW_LIBS)" SYNTH_DONT_USE='$(TILE_DONT_USE) SDF*' \
	SYNTH_FILES="$(abspath $(TILE_RTL))" SYNTH_SDC=$(abspath $(TILE_SDC)) \
	$(SYNTHESIS) --run-record $(@D)/run.json $(TOOLS_DIR)/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-046|PROOF-001' $(@D)/synth.log

.PHONY: tile-synth
tile-synth: $(TILE_NETLIST)

# Layout through placement
# The stock flow runs on the layout tool with the synthesized netlist in place of its own
# synthesis. It is started afresh whenever the stamp moves, because its own stages go by date.
# The clock tree builder bounds skew at 20 ps, reserve for routing included, and builds
# from strong buffers, which keep insertion and clock slew low on this platform.
TILE_ROUTE_ECO_TCL := $(TOOLS_DIR)/tile_route_eco.tcl
TILE_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 20 -max_slew 60 \
  -buf_list {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
LAYOUT_VERSION := $(shell $(LAYOUT) -version 2>/dev/null | tail -1)
$(eval $(call content_stamp,$(TILE_BUILD)/layout.sha256,\
  $(TILE_NETLIST) $(TILE_SDC) constraints/tdr_tile.flow.sdc $(TILE_CONFIG) $(wildcard $(PROJECT_ROOT)/flow/tdr_tile/*.tcl) $(PROJECT_ROOT)/flow/write_def.tcl$(TILE_SPARE_INPUTS),\
  $(LAYOUT_VERSION) $(TILE_DONT_USE) $(TILE_CTS_ARGS),$(TILE_NETLIST)))

TILE_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(abspath $(TILE_ORFS)) TILE_FUNC_SDC=$(abspath $(TILE_SDC)) \
  OPENROAD_EXE=$(LAYOUT) SYNTH_NETLIST_FILES=$(abspath $(TILE_NETLIST)) \
  POST_DETAIL_ROUTE_TCL=$(abspath $(TILE_ROUTE_ECO_TCL)) \
  DONT_USE_CELLS='$$(TILE_DONT_USE)' NUM_CORES=$(FLOW_THREADS) CTS_ARGS='$(TILE_CTS_ARGS)'$(TILE_SPARE_ARGS)

# $(call save_stages,STAGES): each stage's .odb and its DEF in the build folder
define save_stages
	for stage in $(1); do \
	  cp $(TILE_RESULTS)/$$stage.odb $(TILE_BUILD)/$$stage.odb && \
	  DESIGN_DB=$(abspath $(TILE_RESULTS))/$$stage.odb OUT=$(abspath $(TILE_BUILD))/$$stage.def \
	    $(LAYOUT) -exit $(PROJECT_ROOT)/flow/write_def.tcl >> $(TILE_BUILD)/write_def.log 2>&1 \
	    || { tail -20 $(TILE_BUILD)/write_def.log; exit 1; }; \
	done
endef

$(TILE_PLACED): $(TILE_BUILD)/layout.sha256
	rm -rf $(TILE_ORFS)
	$(TILE_ORFS_MAKE) place > $(TILE_BUILD)/layout.log 2>&1 || { tail -30 $(TILE_BUILD)/layout.log; exit 1; }
	$(call save_stages,2_floorplan 3_3_place_gp 3_place)
	cp $(TILE_RESULTS)/scan_chains.tsv $(TILE_BUILD)/scan_chains.tsv
	cp $(TILE_BUILD)/3_place.def $@

$(TILE_BUILD)/3_place.def: $(TILE_PLACED)
	@:

.PHONY: tile-place
tile-place: $(TILE_PLACED)

# Clock tree, routing and finish
# Each stage goes on from the one before in the same run folder, through the stock flow's
# targets that skip its date checks, and runs again only when the saved stage before it
# has changed.
# $(call tile_stage,STAGE,PREVIOUS,TARGETS,SAVED)
# A stage's stamp also covers the hook scripts, which it may source.
TILE_HOOKS := $(wildcard $(PROJECT_ROOT)/flow/tdr_tile/*.tcl) $(TILE_ROUTE_ECO_TCL)$(TILE_SPARE_INPUTS)
define tile_stage
$$(eval $$(call content_stamp,$(TILE_BUILD)/$(1).sha256,$(TILE_BUILD)/$(2).odb $(TILE_HOOKS),,$(TILE_BUILD)/$(2).def))

$(TILE_BUILD)/$(1).def: $(TILE_BUILD)/$(1).sha256
	$$(TILE_ORFS_MAKE) -o $(abspath $(TILE_RESULTS))/1_2_yosys.v -o $(abspath $(TILE_RESULTS))/1_2_yosys.sdc \
	  $(3) > $(TILE_BUILD)/$(1).log 2>&1 || { tail -30 $(TILE_BUILD)/$(1).log; exit 1; }
	$$(call save_stages,$(4))
endef

$(eval $(call tile_stage,4_cts,3_place,do-cts,4_cts))
$(eval $(call tile_stage,5_1_grt,4_cts,do-grt,5_1_grt))
# Detailed routing ends with the timing ECO, whose starting point is saved as 5_2_route_pre_eco
$(eval $(call tile_stage,5_route,5_1_grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_2_route_pre_eco 5_2_route 5_route))
$(eval $(call tile_stage,6_final,5_route,do-finish do-gds,6_final))

TILE_FINAL := $(TILE_BUILD)/6_final.def
TILE_GDS := $(TILE_BUILD)/6_final.gds
TILE_FINAL_NETLIST := $(TILE_BUILD)/6_final.v

TILE_SPEF := $(TILE_BUILD)/6_final.spef

$(TILE_GDS) $(TILE_FINAL_NETLIST) $(TILE_SPEF) &: $(TILE_FINAL)
	cp $(TILE_RESULTS)/6_final.gds $(TILE_GDS)
	cp $(TILE_RESULTS)/6_final.v $(TILE_FINAL_NETLIST)
	cp $(TILE_RESULTS)/6_final.spef $(TILE_SPEF)
	cp $(TILE_RESULTS)/6_final.sdc $(TILE_BUILD)/6_final.sdc

.PHONY: tile-cts tile-grt tile-route tile-final
tile-cts: $(TILE_BUILD)/4_cts.def
tile-grt: $(TILE_BUILD)/5_1_grt.def
tile-route: $(TILE_BUILD)/5_route.def
tile-final: $(TILE_GDS) $(TILE_FINAL_NETLIST) $(TILE_SPEF)

# Routed timing, one session for each mode and corner, with the flow's extracted parasitics
TILE_CORNER_LIBS = $(subst _SS_,_$(1)_,$(TILE_SLOW_LIBS))
TILE_ROUTED_TIMING := $(foreach mode,func shift,$(foreach corner,SS FF,$(TILE_BUILD)/reports/routed_$(mode)_$(corner).rpt))

$(TILE_ROUTED_TIMING): $(TILE_BUILD)/reports/routed_%.rpt: $(TILE_SPEF) $(PROJECT_ROOT)/flow/tdr_tile/routed_timing.tcl
	mkdir -p $(@D)
	DESIGN_DB=$(abspath $(TILE_BUILD))/6_final.odb SPEF=$(abspath $(TILE_SPEF)) \
	  SDC=$(PROJECT_ROOT)/constraints/$(TILE_NAME).$(word 1,$(subst _, ,$*)).sdc \
	  LIBS="$(call TILE_CORNER_LIBS,$(word 2,$(subst _, ,$*)))" \
	  $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/flow/tdr_tile/routed_timing.tcl > $@ 2>&1 \
	  || { tail -20 $@; exit 1; }
	grep -H -E '^(wns|tns|hold|hold_tns) ' $@

.PHONY: tile-routed-timing
tile-routed-timing: $(TILE_ROUTED_TIMING)

# Views for the top
# The abstract and one timing view a corner, each corner in a session of its own, from the
# routed tile with its extracted parasitics.
TILE_VIEWS := $(TILE_BUILD)/views
TILE_VIEW_SDC ?= constraints/$(TILE_NAME).views.sdc
TILE_VIEW_FILES := $(TILE_VIEWS)/tdr_tile.lef $(foreach corner,slow typical fast,$(TILE_VIEWS)/tdr_tile_$(corner).lib)
view_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

$(TILE_VIEWS)/tdr_tile_%.lib: $(TILE_SPEF) $(TILE_VIEW_SDC) $(TILE_SDC) $(PROJECT_ROOT)/flow/tdr_tile/views.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_LIB=$(abspath $@) $(if $(filter slow,$*),VIEW_LEF=$(abspath $(@D))/tdr_tile.lef) \
	  VIEW_LIBERTY="$(call TILE_CORNER_LIBS,$(call view_corner,$*))" DESIGN_DB=$(abspath $(TILE_BUILD))/6_final.odb \
	  VIEW_SPEF=$(abspath $(TILE_SPEF)) VIEW_SDC=$(abspath $(TILE_VIEW_SDC)) \
	  $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/flow/tdr_tile/views.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }

$(TILE_VIEWS)/tdr_tile.lef: $(TILE_VIEWS)/tdr_tile_slow.lib
	test -s $@

.PHONY: tile-views
tile-views: $(TILE_VIEW_FILES)

# Scan shift simulation of the routed netlist
# The kit's simulation models cover its RVT cells alone, so the simulated copy of the
# netlist names each cell by its RVT twin, which has the same function. The chains'
# lengths and inversions come from the record that stitching wrote.
TILE_SCAN_SIM := $(TILE_BUILD)/scan_shift
ASAP7_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_SIM_NETLIST ?= $(TILE_FINAL_NETLIST)
scan_chain_args = $$(awk 'NR > 1 { printf "+length%s=%s +inverted%s=%s ", $$1, $$2, $$1, $$3 }' $(TILE_BUILD)/scan_chains.tsv)
# $(call scan_shift,NETLIST,LOG)
scan_shift = poppy sim --top tile_scan_shift_tb --timescale 1ns/1ps -nospecify --threads $(FLOW_THREADS) \
  --build-threads $(FLOW_THREADS) $(PROJECT_ROOT)/scripts/tile_scan_shift_tb.sv $(1) $(ASAP7_MODELS) \
  $(scan_chain_args) > $(2) 2>&1

.PHONY: tile-scan-shift
tile-scan-shift: $(SCAN_SIM_NETLIST) $(TILE_PLACED)
	mkdir -p $(TILE_SCAN_SIM)
	sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $(SCAN_SIM_NETLIST) > $(TILE_SCAN_SIM)/netlist.v
	$(call scan_shift,$(TILE_SCAN_SIM)/netlist.v,$(TILE_SCAN_SIM)/shift.log); status=$$?; \
	  grep -E '^chain|SCAN' $(TILE_SCAN_SIM)/shift.log; \
	  test $$status -eq 0 && tail -n 1 $(TILE_SCAN_SIM)/shift.log | grep -q '^SCAN PASS'

# The same simulation must fail on a netlist in which one flop's scan input is moved to
# its own output, which cuts its chain.
SCAN_BROKEN_FLOP ?= 1000
.PHONY: tile-scan-shift-broken
tile-scan-shift-broken: $(SCAN_SIM_NETLIST) $(TILE_PLACED)
	mkdir -p $(TILE_SCAN_SIM)
	sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $(SCAN_SIM_NETLIST) | awk -v n=$(SCAN_BROKEN_FLOP) \
	  '/^ *SDF/ { qn = "" } /\.QN\(/ { qn = $$0; sub(/.*\.QN\(/, "", qn); sub(/\).*/, "", qn) } \
	   /\.SI\(/ && ++seen == n && qn != "" { sub(/\.SI\([^)]*\)/, ".SI(" qn ")"); broken = 1 } { print } \
	   END { if (!broken) exit 1 }' > $(TILE_SCAN_SIM)/broken.v
	$(call scan_shift,$(TILE_SCAN_SIM)/broken.v,$(TILE_SCAN_SIM)/broken.log); status=$$?; \
	  grep -E '^chain [0-9]+:|SCAN' $(TILE_SCAN_SIM)/broken.log; \
	  test $$status -ne 0 && grep -q '^chain [0-9]*: .*, [1-9][0-9]* wrong' $(TILE_SCAN_SIM)/broken.log

# Placed timing at the slow corner
TILE_TIMING := $(TILE_BUILD)/reports/placed_timing.rpt
$(eval $(call content_stamp,$(TILE_BUILD)/reports/timing.sha256,\
  $(TILE_PLACED) $(TILE_SDC) $(PROJECT_ROOT)/flow/report_timing.tcl,$(LAYOUT_VERSION),$(TILE_PLACED)))

$(TILE_TIMING): $(TILE_BUILD)/reports/timing.sha256
	mkdir -p $(@D)
	DESIGN_DB=$(abspath $(TILE_RESULTS)/3_place.odb) SDC=$(abspath $(TILE_SDC)) LIBS="$(TILE_SLOW_LIBS)" \
	  $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/flow/report_timing.tcl > $@ 2>&1 \
	  || { tail -20 $@; exit 1; }
	grep -E '^(wns|tns)' $@

.PHONY: tile-timing
tile-timing: $(TILE_TIMING)

# CI checks of the placed tile
.PHONY: tile-check
tile-check: $(TILE_PLACED)
	mkdir -p $(TILE_BUILD)/reports
	DESIGN_DB=$(abspath $(TILE_RESULTS)/3_place.odb) SDC=$(abspath $(TILE_SDC)) LIBS="$(TILE_SLOW_LIBS)" \
	  REPORT_DIR=$(abspath $(TILE_BUILD)/reports) \
	  $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/scripts/check_placed.tcl

# The block's aspect follows from the tile's outline and the top's channels, so the check
# reads the top's configuration too. On a copy cut to 1.65 : 1 it must miss both aspects.
.PHONY: tile-floorplan-check tile-floorplan-check-damaged
tile-floorplan-check: $(TILE_PLACED)
	DESIGN_DB=$(abspath $(TILE_RESULTS)/3_place.odb) FLOW_CONFIG=$(TILE_CONFIG) TOP_FLOW_CONFIG=$(TOP_BASE_CONFIG) \
	  SCAN_RECORD=$(abspath $(TILE_BUILD))/scan_chains.tsv $(LAYOUT) -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl

tile-floorplan-check-damaged: $(TILE_PLACED)
	mkdir -p $(TILE_BUILD)/reports
	DESIGN_DB=$(abspath $(TILE_RESULTS)/3_place.odb) DAMAGED_DB=$(abspath $(TILE_BUILD))/reports/floorplan_damaged.odb \
	  $(LAYOUT) -exit $(PROJECT_ROOT)/scripts/damage_tile_floorplan.tcl > $(TILE_BUILD)/reports/floorplan_damaged.log 2>&1
	if DESIGN_DB=$(abspath $(TILE_BUILD))/reports/floorplan_damaged.odb FLOW_CONFIG=$(TILE_CONFIG) TOP_FLOW_CONFIG=$(TOP_BASE_CONFIG) \
	  SCAN_RECORD=$(abspath $(TILE_BUILD))/scan_chains.tsv $(LAYOUT) -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl \
	  > $(TILE_BUILD)/reports/floorplan_damaged_check.log 2>&1; then \
	  echo "tile floorplan check passed a damaged outline"; exit 1; fi
	grep -E '^(tile|block) aspect +MISS' $(TILE_BUILD)/reports/floorplan_damaged_check.log
	test $$(grep -cE '^(tile|block) aspect +MISS' $(TILE_BUILD)/reports/floorplan_damaged_check.log) -eq 2

# Sign-off of the routed tile, with the project's own scan check beside it
.PHONY: tile-signoff
TILE_SIGNOFF_CONFIG ?= signoff/$(TILE_NAME).toml
tile-signoff: tile-final tile-scan-shift
	$(SIGNOFF) run $(TILE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

.PHONY: tile-early
tile-early: $(TILE_PLACED)
	$(SIGNOFF) run signoff/$(TILE_NAME).toml --early $(TILE_PLACED)

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through symbolic links and inputs in its own folder, so it runs
# in the real folder with its inputs one level down. Scan outputs are not compared, since
# the RTL has no chains, and scan_en is held low.
TILE_EQUIV := $(TILE_BUILD)/equivalence
EQUIVALENCE_WALL_S ?= 1800
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: tile-equivalence
tile-equivalence: $(TILE_PLACED)
	rm -rf $(TILE_EQUIV) && mkdir -p $(TILE_EQUIV)/in
	OUT=$(abspath $(TILE_EQUIV))/in/placed.v DESIGN_DB=$(abspath $(TILE_RESULTS)/3_place.odb) REMOVE_PORTS="scan_out*" \
	  $(LAYOUT) -exit $(PROJECT_ROOT)/flow/write_netlist.tcl > $(TILE_EQUIV)/write_netlist.log 2>&1
	cd $(TILE_EQUIV) && $(SYNTHESIS) ref --top tdr_tile $(addprefix --lib ,$(TILE_SLOW_LIBS)) \
	  --remove-port scan_out -o in/reference.v --findings in/reference.found $(abspath $(TILE_RTL)) \
	  > reference.log 2>&1 || { tail -20 reference.log; exit 1; }
	cp -r $(abspath $(TILE_BUILD))/synth/stages $(TILE_EQUIV)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: tdr_tile"; \
	  echo "verilog_design2_top: tdr_tile"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(TILE_SLOW_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equivalence.log"; } > $(TILE_EQUIV)/job.yaml
	cd $$(realpath $(TILE_EQUIV)) && $(EQUIVALENCE) --config job.yaml; status=$$?; \
	  echo "equivalence exit $$status"; test $$status -eq 0

# Picture of the placed tile
$(eval $(call content_stamp,$(TILE_BUILD)/image.sha256,\
  $(TILE_PLACED) $(PROJECT_ROOT)/scripts/layout_image.tcl,,$(TILE_PLACED)))

doc/images/tdr_tile_placed.png: $(TILE_BUILD)/image.sha256
	mkdir -p $(@D)
	DEF=$(abspath $(TILE_PLACED)) OUT=$(abspath $@) $(PICTURE) $(PROJECT_ROOT)/scripts/layout_image.tcl

.PHONY: tile-image
tile-image: doc/images/tdr_tile_placed.png

# Picture of the routed tile
$(eval $(call content_stamp,$(TILE_BUILD)/routed_image.sha256,\
  $(TILE_FINAL) $(PROJECT_ROOT)/scripts/layout_image.tcl,,$(TILE_FINAL)))

doc/images/tdr_tile_routed.png: $(TILE_BUILD)/routed_image.sha256
	mkdir -p $(@D)
	DEF=$(abspath $(TILE_FINAL)) OUT=$(abspath $@) $(PICTURE) $(PROJECT_ROOT)/scripts/layout_image.tcl

.PHONY: tile-image-routed
tile-image-routed: doc/images/tdr_tile_routed.png

.PHONY: tile-ci
tile-ci: tile-check tile-floorplan-check tile-equivalence tile-early
