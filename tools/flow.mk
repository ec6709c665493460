# Tile flow on the team's tools

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOOLS_DIR)/..)

SYNTHESIS := gatesyn
LAYOUT := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck
SIGNOFF := signoff
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
FLOW_THREADS ?= 4

TILE_BUILD ?= build/tdr_tile
TILE_CONFIG := $(PROJECT_ROOT)/flow/tdr_tile/config.mk
TILE_RTL := rtl/tdr_pkg.sv $(filter-out rtl/tdr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TILE_SDC := constraints/tdr_tile.func.sdc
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
LAYOUT_VERSION := $(shell $(LAYOUT) -version 2>/dev/null | tail -1)
$(eval $(call content_stamp,$(TILE_BUILD)/layout.sha256,\
  $(TILE_NETLIST) $(TILE_SDC) $(TILE_CONFIG) $(wildcard $(PROJECT_ROOT)/flow/tdr_tile/*.tcl) $(PROJECT_ROOT)/flow/write_def.tcl,\
  $(LAYOUT_VERSION) $(TILE_DONT_USE),$(TILE_NETLIST)))

TILE_STAGES := 2_floorplan 3_3_place_gp 3_place

$(TILE_PLACED): $(TILE_BUILD)/layout.sha256
	rm -rf $(TILE_ORFS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(abspath $(TILE_ORFS)) \
	  OPENROAD_EXE=$(LAYOUT) SYNTH_NETLIST_FILES=$(abspath $(TILE_NETLIST)) \
	  DONT_USE_CELLS='$$(TILE_DONT_USE)' NUM_CORES=$(FLOW_THREADS) place \
	  > $(TILE_BUILD)/layout.log 2>&1 || { tail -30 $(TILE_BUILD)/layout.log; exit 1; }
	for stage in $(TILE_STAGES); do \
	  cp $(TILE_RESULTS)/$$stage.odb $(TILE_BUILD)/$$stage.odb && \
	  DESIGN_DB=$(abspath $(TILE_RESULTS))/$$stage.odb OUT=$(abspath $(TILE_BUILD))/$$stage.def \
	    $(LAYOUT) -exit $(PROJECT_ROOT)/flow/write_def.tcl >> $(TILE_BUILD)/write_def.log 2>&1 \
	    || { tail -20 $(TILE_BUILD)/write_def.log; exit 1; }; \
	done
	cp $(TILE_BUILD)/3_place.def $@

.PHONY: tile-place
tile-place: $(TILE_PLACED)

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

.PHONY: tile-floorplan-check
tile-floorplan-check: $(TILE_PLACED)
	DESIGN_DB=$(abspath $(TILE_RESULTS)/3_place.odb) FLOW_CONFIG=$(TILE_CONFIG) \
	  $(LAYOUT) -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl

.PHONY: tile-early
tile-early: $(TILE_PLACED)
	$(SIGNOFF) run signoff/tdr_tile.toml --early $(TILE_PLACED)

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through symbolic links and inputs in its own folder, so it runs
# in the real folder with its inputs one level down. Scan outputs are not compared, since
# the chains are not stitched yet, and scan_en is held low.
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

.PHONY: tile-ci
tile-ci: tile-check tile-floorplan-check tile-equivalence tile-early
