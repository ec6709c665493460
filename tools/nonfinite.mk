# Metal-only ECO of ERROR bit 7 on the team's tools, for the 1.0 GHz grade's spare base
# The patched RTL is synthesized with only the spare types, the changed registers' cones are
# taken from that netlist, and the ECO rewires spares of the recovered top. Included after
# eco.mk, whose recovered levels it starts from, and eco/nonfinite.mk, which makes the
# patched sources.

NONFINITE_TOP := $(NONFINITE_BUILD)/tdr_top
NONFINITE_NETLIST := $(NONFINITE_BUILD)/synth/tdr_top.v
NONFINITE_PATCH := $(NONFINITE_BUILD)/patch.tsv
NONFINITE_SDC := constraints/tdr_top_nonfinite.func.sdc
NONFINITE_SHIFT_SDC := constraints/tdr_top_nonfinite.shift.sdc
NONFINITE_RTL = $(addprefix $(NONFINITE_SRC)/,$(TOP_RTL))

# Spare types, RVT at the smallest drive outside the dont-use list, and the cells that the
# patched synthesis needs besides: a plain flop, the instantiated clock gate and the ties
SPARE_TYPES := INVx1 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 AO22x1 AOI22x1 XOR2x1 XNOR2x1
NONFINITE_CELLS := $(SPARE_TYPES) DFFHQNx1 ICGx1 TIELOx1 TIEHIx1
NONFINITE_LIBS := $(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz %_RVT_SS_nldm_220123.lib,$(TILE_SLOW_LIBS))
# Every other RVT cell is kept out of the patched synthesis
nonfinite_dont_use = $$(for lib in $(NONFINITE_LIBS); do case $$lib in *.gz) zcat $$lib;; *) cat $$lib;; esac; done \
  | sed -n 's/^ *cell *( *"*\([A-Za-z0-9_]*\)"* *).*/\1/p' | grep -v -x -E '($(subst $(space),|,$(NONFINITE_CELLS)))_ASAP7_75t_R' | sort -u)

.PHONY: nonfinite-synth
nonfinite-synth: $(NONFINITE_NETLIST)

$(NONFINITE_NETLIST): $(NONFINITE_PATCHES) $(TOOLS_DIR)/synth.tcl $(TOP_SDC) $(ECO_TILE_VIEWS)/tdr_tile_slow.lib
	$(MAKE) --no-print-directory nonfinite-sources
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_TOP=tdr_top SYNTH_OUT=$(abspath $(@D)) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_LIBS="$(NONFINITE_LIBS) $(abspath $(ECO_TILE_VIEWS))/tdr_tile_slow.lib" \
	SYNTH_DONT_USE="$(nonfinite_dont_use)" \
	SYNTH_FILES="$(abspath $(NONFINITE_RTL))" SYNTH_SDC=$(abspath $(TOP_SDC)) \
	$(SYNTHESIS) --run-record $(@D)/run.json $(TOOLS_DIR)/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-046|PROOF-001' $(@D)/synth.log
	grep -o '^ *[A-Za-z0-9_]*_ASAP7_75t_[A-Z]*' $@ | sort | uniq -c

# The changed registers' cones, cut where they meet the base logic of the recovered top
# The scan outputs carry the chains in the layout and are tied low in the RTL.
$(NONFINITE_PATCH): $(NONFINITE_NETLIST) $(ECO_TOP)/6_final.v $(PROJECT_ROOT)/scripts/eco_cones.py
	$(PYTHON) $(PROJECT_ROOT)/scripts/eco_cones.py --base $(ECO_TOP)/6_final.v --patched $(NONFINITE_NETLIST) \
	  --liberty $(TILE_SLOW_LIBS) --hold scan_en=0 --ignore-output scan_out --out $@.new --report $(NONFINITE_BUILD)/cones.txt
	mv $@.new $@
	cat $(NONFINITE_BUILD)/cones.txt

.PHONY: nonfinite-cones
nonfinite-cones: $(NONFINITE_PATCH)

# The ECO on a copy of the recovered top
NONFINITE_RESULTS := $(addprefix $(NONFINITE_TOP)/,6_final.odb 6_final.def 6_final.v 6_final.spef assignment.tsv rerouted.txt timing.tsv)

$(NONFINITE_RESULTS) &: $(NONFINITE_PATCH) $(ECO_TOP)/6_final.odb $(ECO_TILE_VIEW_FILES) $(NONFINITE_SDC) \
    $(PROJECT_ROOT)/eco/spare_eco.tcl
	mkdir -p $(NONFINITE_TOP)
	SLOW_LIBS="$(TILE_SLOW_LIBS) $(call eco_tile_lib,slow)" FAST_LIBS="$(call TILE_CORNER_LIBS,FF) $(call eco_tile_lib,fast)" \
	  DESIGN_DB=$(abspath $(ECO_TOP))/6_final.odb PATCH=$(abspath $(NONFINITE_PATCH)) OUT_DIR=$(abspath $(NONFINITE_TOP)) \
	  SDC=$(PROJECT_ROOT)/$(NONFINITE_SDC) RCX_RULES=$(ASAP7_PLATFORM)/rcx_patterns.rules TIMER_TOOL_TCL=$(ECO_TIMER_TCL) \
	  $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/eco/spare_eco.tcl > $(NONFINITE_TOP)/eco.log 2>&1 \
	  || { tail -30 $(NONFINITE_TOP)/eco.log; rm -f $(NONFINITE_TOP)/timing.tsv; exit 1; }
	grep -E '^(Patch|Free spares|Hold|Nets routed|Cells unchanged|Before|After)' $(NONFINITE_TOP)/eco.log
	$(MAKE) --no-print-directory nonfinite-crossing-names
	grep -E 'DRT-0199|Total wire length =|Total number of vias =' $(NONFINITE_TOP)/eco.log | tail -3

$(NONFINITE_TOP)/6_final.gds: $(NONFINITE_TOP)/6_final.def $(ECO_TILE)/6_final.gds $(ECO_TILE_VIEWS)/tdr_tile.lef
	$(call eco_gds,$(NONFINITE_TOP),tdr_top,TILE_GDS=$(abspath $(ECO_TILE))/6_final.gds \
	  TILE_LEF=$(abspath $(ECO_TILE_VIEWS))/tdr_tile.lef TILE_LIB_SLOW=$(call eco_tile_lib,slow) \
	  TILE_LIB_FAST=$(call eco_tile_lib,fast))

.PHONY: nonfinite-eco
nonfinite-eco: $(NONFINITE_RESULTS) $(NONFINITE_TOP)/6_final.gds

# Whole sign-off of the ECO'd top, after the recovered tile's
.PHONY: nonfinite-signoff
nonfinite-signoff: nonfinite-eco
	$(SIGNOFF) run signoff/tdr_top_nonfinite.toml $(SIGNOFF_FLAGS)

# Views of the ECO'd top, one corner a session, as the recovered top's
NONFINITE_VIEWS := $(NONFINITE_TOP)/views
NONFINITE_VIEW_FILES := $(NONFINITE_VIEWS)/tdr_top.lef $(foreach corner,slow typical fast,$(NONFINITE_VIEWS)/tdr_top_$(corner).lib)

$(NONFINITE_VIEWS)/tdr_top_%.lib: $(NONFINITE_TOP)/6_final.spef $(TOP_VIEW_SDC) $(TOP_SDC) $(PROJECT_ROOT)/eco/views.tcl \
    $(ECO_TILE_VIEW_FILES)
	mkdir -p $(@D)
	VIEW_NAME=tdr_top VIEW_CORNER=$* VIEW_LIB=$(abspath $@) $(if $(filter slow,$*),VIEW_LEF=$(abspath $(@D))/tdr_top.lef) \
	  VIEW_LIBERTY="$(call TILE_CORNER_LIBS,$(call view_corner,$*)) $(call eco_tile_lib,$*)" \
	  DESIGN_DB=$(abspath $(NONFINITE_TOP))/6_final.odb VIEW_SPEF=$(abspath $(NONFINITE_TOP))/6_final.spef \
	  VIEW_SDC=$(abspath $(TOP_VIEW_SDC)) TIMER_TOOL_TCL=$(ECO_TIMER_TCL) \
	  $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/eco/views.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }

$(NONFINITE_VIEWS)/tdr_top.lef: $(NONFINITE_VIEWS)/tdr_top_slow.lib
	test -s $@

.PHONY: nonfinite-views
nonfinite-views: $(NONFINITE_VIEW_FILES)

# Vt mix and leakage of the ECO'd top at TT, with the recovered tile's figures
NONFINITE_FIGURES := $(NONFINITE_BUILD)/figures

$(NONFINITE_FIGURES)/vt-tdr_top-nonfinite.json: $(NONFINITE_TOP)/6_final.odb $(ECO_FIGURES)/vt-tdr_tile-recovered.json \
    $(PROJECT_ROOT)/scripts/vt_mix.tcl
	mkdir -p $(@D)
	LEVEL=tdr_top STAGE=nonfinite DESIGN_DB=$(abspath $<) LIBS="$(CHECK_TYPICAL_LIBS)" OUT=$(abspath $@) \
	  UNIT_DEPTH=2 TILE_FIGURES=$(ECO_FIGURES)/vt-tdr_tile-recovered.json \
	  $(LAYOUT) -threads $(FLOW_THREADS) -exit $(PROJECT_ROOT)/scripts/vt_mix.tcl > $(@:.json=.log) 2>&1 \
	  || { tail -5 $(@:.json=.log); exit 1; }
	grep '^vt-mix' $(@:.json=.log)

# Clock arrivals of the ECO'd top, with the recovered tile's views
.PHONY: nonfinite-clock-report
nonfinite-clock-report: CLOCK_REPORT = $(NONFINITE_BUILD)/clock_report
nonfinite-clock-report: TILE_LIB_SLOW = $(ECO_TILE_VIEWS)/tdr_tile_slow.lib
nonfinite-clock-report: TILE_LIB_TYPICAL = $(ECO_TILE_VIEWS)/tdr_tile_typical.lib
nonfinite-clock-report: TILE_LIB_FAST = $(ECO_TILE_VIEWS)/tdr_tile_fast.lib
nonfinite-clock-report:
	@mkdir -p $(CLOCK_REPORT)
	@$(call require,nonfinite-clock-report,$(NONFINITE_TOP)/6_final.odb $(NONFINITE_TOP)/6_final.spef $(TILE_LIB_SLOW) $(TILE_LIB_TYPICAL) $(TILE_LIB_FAST))
	@status=0; \
	$(foreach corner,slow typical fast,\
	  $(call clock_run,tdr_top,$(corner),$(NONFINITE_TOP)/6_final.odb,$(NONFINITE_SDC),$(NONFINITE_TOP)/6_final.spef)) \
	exit $$status

# The project's own checks on the ECO'd top, after its whole sign-off run: scan shift through
# every chain and reset on its netlist, flat timing with the recovered tile in both modes,
# the clock report, the Vt mix and leakage, and its views for the hand-off. Each runs even
# when one before it failed, and the target fails at the end.
.PHONY: nonfinite-checks
nonfinite-checks: nonfinite-eco nonfinite-views
	@status=0; \
	$(MAKE) --no-print-directory top-scan-shift TOP_SCAN_NETLIST=$(NONFINITE_TOP)/6_final.v TOP_TILE_NETLIST=$(ECO_TILE)/6_final.v \
	  TOP_SCAN_SIM=$(NONFINITE_TOP)/scan_shift || status=1; \
	$(MAKE) --no-print-directory reset-check-top-final TILE_BUILD=$(ECO_TILE) TOP_BUILD=$(NONFINITE_TOP) \
	  CHECKS_BUILD=$(NONFINITE_BUILD)/checks || status=1; \
	$(MAKE) --no-print-directory flat-timing TOP_NAME=tdr_top_nonfinite CHECKS_BUILD=$(NONFINITE_BUILD)/checks \
	  TILE_SIGNOFF_OUT=build/signoff/$(TILE_NAME)_eco TOP_SIGNOFF_OUT=build/signoff/tdr_top_nonfinite || status=1; \
	$(MAKE) --no-print-directory nonfinite-clock-report || status=1; \
	$(MAKE) --no-print-directory $(NONFINITE_FIGURES)/vt-tdr_top-nonfinite.json || status=1; \
	exit $$status

# The spare flops that bit 7 of the write data crosses on must be the ones that the ECO's
# constraints of both modes and its sign-off configuration name, and it must fail on a record that names others
NONFINITE_ASSIGNMENT ?= $(NONFINITE_TOP)/assignment.tsv
.PHONY: nonfinite-crossing-names
nonfinite-crossing-names:
	@field=$$(awk -F'\t' '$$1 == "flop" && $$2 ~ /u_cfg_port\.field_wdata/ { print $$3 }' $(NONFINITE_ASSIGNMENT)); \
	access=$$(awk -F'\t' '$$1 == "flop" && $$2 ~ /u_reg_file\.access_wdata/ { print $$3 }' $(NONFINITE_ASSIGNMENT)); \
	test -n "$$field" -a -n "$$access" || { echo "nonfinite: no field or access flop in $(NONFINITE_ASSIGNMENT)"; exit 1; }; \
	for sdc in $(NONFINITE_SDC) $(NONFINITE_SHIFT_SDC); do \
	  grep -q -F "{$$access}" $$sdc || { echo "nonfinite: $$sdc does not bound $$access"; exit 1; }; \
	done; \
	grep -q -F "\"$$field\"" signoff/tdr_top_nonfinite.toml || { echo "nonfinite: signoff/tdr_top_nonfinite.toml does not list $$field"; exit 1; }; \
	echo "nonfinite: crossing on $$field (reg_clk) and $$access (clk), both named"
