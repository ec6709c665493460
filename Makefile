# Dazhou-TDR: RTL, testbenches, models, layout of both levels and sign-off

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

.DEFAULT_GOAL := ci

include tools/grade.mk
include tools/flow.mk
include tools/flow_top.mk
include tools/checks.mk
include tools/eco.mk
include tb/tb.mk
include model/model.mk
include formal/formal.mk
include eco/nonfinite.mk
include tools/nonfinite.mk

PYTHON ?= python3
SIGNOFF_FLAGS ?=
CI_BUILD ?= build/ci

# Reference model
.PHONY: model-test cases
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# Sign-off of the sources: lock, design, bench, coverage and mutants at each level
SOURCE_CHECKS := lock,design,bench,coverage,mutants

.PHONY: signoff-bench-tile signoff-bench-top signoff-bench-top-1g2
signoff-bench-tile:
	signoff run signoff/tdr_tile.toml --only $(SOURCE_CHECKS) --out $(CI_BUILD)/bench_tile

signoff-bench-top:
	signoff run signoff/tdr_top.toml --only $(SOURCE_CHECKS) --out $(CI_BUILD)/bench_top

# The 1.2 GHz grade's top has its own drain buffer, and runs the bench at its own period
signoff-bench-top-1g2:
	signoff run signoff/tdr_top_1g2.toml --only $(SOURCE_CHECKS) --out $(CI_BUILD)/bench_top_1g2

# ERROR bit 7 of release 1.2, on the patched copies: the model's tests, the cases against the
# patched generator, and lock, design and bench of its sign-off configuration
.PHONY: signoff-bench-top-nonfinite
signoff-bench-top-nonfinite:
	$(MAKE) --no-print-directory nonfinite-sources nonfinite-model-test nonfinite-cases-check
	signoff run signoff/tdr_top_nonfinite.toml --only lock,design,bench --out $(CI_BUILD)/bench_top_nonfinite

# A third form of the pairing run, on a patched copy of the bench: the slow group's flits open
# the round. The broken target runs that form alone on RTL whose stops drop placeholders, and
# must fail.
PAIRING_BUILD ?= build/pairing

define pairing_copy
	rm -rf $(1)
	mkdir -p $(1)/src
	cp -r rtl tb $(1)/src/
	patch -p1 --no-backup-if-mismatch -s -d $(1)/src < tests/benches/pairing_opening.patch
	$(if $(2),patch -p1 --no-backup-if-mismatch -s -d $(1)/src < $(2))
	printf '%s\n' $(1)/src/rtl/tdr_pkg.sv \
	  $$(ls $(1)/src/rtl/*.sv | grep -vx '$(1)/src/rtl/tdr_pkg.sv' | sort) \
	  $(TB_CELLS) $(addprefix $(1)/src/,$(TOP_TB_FILES)) > $(1)/top.f
endef

.PHONY: pairing-opening pairing-opening-broken
pairing-opening: TB_BUILD := $(PAIRING_BUILD)/mended
pairing-opening:
	$(call pairing_copy,$(PAIRING_BUILD)/mended)
	$(call tb_run,top,tdr_top_tb,pairing)

pairing-opening-broken: TB_BUILD := $(PAIRING_BUILD)/broken
pairing-opening-broken: override TB_PLUSARGS += +pairing_form=2
pairing-opening-broken:
	$(call pairing_copy,$(PAIRING_BUILD)/broken,tests/benches/drop_placeholders.patch)
	@if $(MAKE) --no-print-directory pairing-opening-broken-run TB_BUILD=$(PAIRING_BUILD)/broken \
	    TB_PLUSARGS='$(TB_PLUSARGS)'; then \
	  echo "pairing-opening-broken: the bench passed on stops that drop placeholders"; exit 1; \
	else \
	  grep -q 'never received the counterclockwise half of its pair' $(PAIRING_BUILD)/broken/top_pairing.log \
	    || { echo "pairing-opening-broken: the run failed for another reason"; exit 1; }; \
	  echo "pairing-opening-broken: the bench caught the deadlock of form 2"; \
	fi

.PHONY: pairing-opening-broken-run
pairing-opening-broken-run:
	$(call tb_run,top,tdr_top_tb,pairing)

# Flit slots lost as a stop moves between the rings. stop-moves runs the working tree's
# injector, which must keep the full rate and each move within the interface's bound.
# stop-moves-broken runs release 1.4's injector (tests/benches/injector_release_1_4.patch),
# which loses up to 23 flit slots at a move, and must fail the bound. stop-moves-compare sets
# the working tree's figures beside those of MOVES_PREVIOUS's injector (release 1.3's), read
# from the repository's history.
MOVES_BUILD ?= build/moves
MOVES_PREVIOUS ?= 6d7d997
MOVES_BROKEN_PATCH ?= tests/benches/injector_release_1_4.patch

# $(call moves_copy,FOLDER,PATCH,COMMIT): the bench with the moves run, and the injector
# patched or taken from a commit
define moves_copy
	rm -rf $(1)
	mkdir -p $(1)/src
	cp -r rtl tb $(1)/src/
	patch -p1 --no-backup-if-mismatch -s -d $(1)/src < tests/benches/stop_moves.patch
	$(if $(2),patch -p1 --no-backup-if-mismatch -s -d $(1)/src < $(2))
	$(if $(3),git show $(3):rtl/tdr_injector.sv > $(1)/src/rtl/tdr_injector.sv)
	printf '%s\n' $(1)/src/rtl/tdr_pkg.sv \
	  $$(ls $(1)/src/rtl/*.sv | grep -vx '$(1)/src/rtl/tdr_pkg.sv' | sort) \
	  $(TB_CELLS) $(addprefix $(1)/src/,$(TOP_TB_FILES)) > $(1)/top.f
endef

.PHONY: stop-moves stop-moves-mended stop-moves-previous stop-moves-compare
.PHONY: stop-moves-broken stop-moves-broken-run
stop-moves: stop-moves-mended
	$(PYTHON) scripts/stop_moves.py --bound=mended mended=$(MOVES_BUILD)/mended/top_moves.log

stop-moves-compare: stop-moves-previous stop-moves-mended
	$(PYTHON) scripts/stop_moves.py --bound=mended \
	  previous=$(MOVES_BUILD)/previous/top_moves.log mended=$(MOVES_BUILD)/mended/top_moves.log

stop-moves-mended: TB_BUILD := $(MOVES_BUILD)/mended
stop-moves-mended:
	$(call moves_copy,$(MOVES_BUILD)/mended)
	$(call tb_run,top,tdr_top_tb,moves)

stop-moves-previous: TB_BUILD := $(MOVES_BUILD)/previous
stop-moves-previous:
	$(call moves_copy,$(MOVES_BUILD)/previous,,$(MOVES_PREVIOUS))
	$(call tb_run,top,tdr_top_tb,moves)

stop-moves-broken-run: TB_BUILD := $(MOVES_BUILD)/broken
stop-moves-broken-run:
	$(call moves_copy,$(MOVES_BUILD)/broken,$(MOVES_BROKEN_PATCH))
	$(call tb_run,top,tdr_top_tb,moves)

stop-moves-broken: stop-moves-broken-run
	@if $(PYTHON) scripts/stop_moves.py --bound=broken broken=$(MOVES_BUILD)/broken/top_moves.log \
	    > $(MOVES_BUILD)/broken/check.log 2>&1; then \
	  cat $(MOVES_BUILD)/broken/check.log; \
	  echo "stop-moves-broken: release 1.4's injector kept every move within its bound"; exit 1; \
	else \
	  cat $(MOVES_BUILD)/broken/check.log; \
	  grep -q '^stop_moves: FAIL, the broken run loses ' $(MOVES_BUILD)/broken/check.log \
	    || { echo "stop-moves-broken: the check failed for another reason"; exit 1; }; \
	  echo "stop-moves-broken: the check caught release 1.4's injector"; \
	fi

# Power bumps of the top, as sign-off's feed points on the M9 straps
# The list follows the tile's outline, the top's channels and its grid, so CI regenerates it
# and fails when the committed copy differs.
TOP_BUMPS ?= signoff/tdr_top.bumps.toml
bump_sources = tclsh scripts/bump_sources.tcl --tile-config flow/tdr_tile/config.mk \
  --top-config flow/tdr_top/config.mk --pdn flow/tdr_top/pdn.tcl \
  --site-lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  --bump-pitch 50 --row-pitch 50 --pad 16 --out $(1)

.PHONY: top-bumps top-bumps-check
top-bumps:
	$(call bump_sources,$(TOP_BUMPS))

top-bumps-check:
	mkdir -p $(CI_BUILD)
	$(call bump_sources,$(CI_BUILD)/tdr_top.bumps.toml)
	diff -u $(TOP_BUMPS) $(CI_BUILD)/tdr_top.bumps.toml || { echo "$(TOP_BUMPS) differs from a fresh list: run make top-bumps"; exit 1; }

# Early sign-off of each level: the tile on its placed DEF, the top on its netlist
.PHONY: early
early: tile-early top-early

# Every level from a clean checkout to GDS, the whole sign-off of each, and the
# project's own checks; then the leakage recovery of each level with its own sign-off and
# checks, and the hand-off of the recovered design. Each step runs even when one before it
# failed, so that a miss at one level still leaves the rest judged and handed off, and the
# target fails at the end. The top's levels check reads the tile's run, so the tile goes
# first. SIGNOFF_FLAGS=--release applies the release bars to every run, and GRADE=1g2
# runs all of it on the 1.2 GHz grade. The 1.0 GHz grade then makes the metal-only ECO of
# ERROR bit 7 on its recovered top and signs off and hands off the result as well.
SIGNOFF_STEPS := tile-signoff top-signoff \
  "top-scan-shift reset-check vt-mix floorplan-figures top-clock-report flat-timing tile-floorplan-check \
   top-floorplan-check top-bumps-check mutant-proof $(if $(GRADE),drain-equivalence)" \
  tile-eco-signoff top-eco-signoff "eco-checks eco-clock-report" "handoff HANDOFF_FROM=eco" \
  $(if $(GRADE),,nonfinite-signoff nonfinite-checks "handoff HANDOFF_FROM=nonfinite")

.PHONY: signoff
signoff:
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== make $$step"; \
	  $(MAKE) --no-print-directory -k $$step || { echo "make signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

# Hand-off of both levels
# Each level's files are one variable per kind, so the hand-off can be taken from another
# database, such as the leakage-recovery ECO's, by setting HANDOFF_FROM or single
# variables. Nothing is built here. Every listed file must exist, and each level's GDS, DEF
# and SDC must be the ones that its sign-off report judged.
HANDOFF_FROM ?= closed
HANDOFF ?= $(GRADE_BUILD)/handoff$(if $(filter nonfinite,$(HANDOFF_FROM)),_nonfinite)
ECO_BUILD ?= $(GRADE_BUILD)/eco

ifeq ($(HANDOFF_FROM),closed)
TILE_HANDOFF_BUILD ?= $(TILE_BUILD)
TOP_HANDOFF_BUILD ?= $(TOP_BUILD)
TILE_HANDOFF_REPORT ?= $(TILE_SIGNOFF_OUT)/report.json
TOP_HANDOFF_REPORT ?= $(TOP_SIGNOFF_OUT)/report.json
TILE_HANDOFF_RECORDS ?= $(VT_MIX)/tdr_tile.json $(VT_MIX)/tdr_tile.power.json
TOP_HANDOFF_RECORDS ?= $(VT_MIX)/tdr_top.json $(VT_MIX)/tdr_top.power.json
else ifeq ($(HANDOFF_FROM),eco)
# Each ECO folder is read with the file names of the level's own build folder.
TILE_HANDOFF_BUILD ?= $(ECO_BUILD)/tdr_tile
TOP_HANDOFF_BUILD ?= $(ECO_BUILD)/tdr_top
TILE_HANDOFF_REPORT ?= build/signoff/$(TILE_NAME)_eco/report.json
TOP_HANDOFF_REPORT ?= build/signoff/$(TOP_NAME)_eco/report.json
TILE_HANDOFF_RECORDS ?= $(ECO_FIGURES)/vt-tdr_tile-closed.json $(ECO_FIGURES)/vt-tdr_tile-recovered.json $(ECO_RECORD)
TOP_HANDOFF_RECORDS ?= $(ECO_FIGURES)/vt-tdr_top-closed.json $(ECO_FIGURES)/vt-tdr_top-recovered.json $(ECO_RECORD)
else ifeq ($(HANDOFF_FROM),nonfinite)
# The ECO'd top of release 1.2 with the recovered tile of its base
TILE_HANDOFF_BUILD ?= $(ECO_BUILD)/tdr_tile
TOP_HANDOFF_BUILD ?= $(NONFINITE_TOP)
TILE_HANDOFF_REPORT ?= build/signoff/$(TILE_NAME)_eco/report.json
TOP_HANDOFF_REPORT ?= build/signoff/tdr_top_nonfinite/report.json
TILE_HANDOFF_RECORDS ?= $(ECO_FIGURES)/vt-tdr_tile-recovered.json
TOP_HANDOFF_RECORDS ?= $(NONFINITE_FIGURES)/vt-tdr_top-nonfinite.json $(NONFINITE_TOP)/assignment.tsv
TOP_HANDOFF_SDC_FUNC ?= $(NONFINITE_SDC)
TOP_HANDOFF_SDC_SHIFT ?= $(NONFINITE_SHIFT_SDC)
TOP_HANDOFF_SDC_READ ?= $(TOP_SDC) constraints/tdr_top.shift.sdc
else
$(error HANDOFF_FROM is closed, eco or nonfinite, not $(HANDOFF_FROM))
endif

TILE_HANDOFF_DB ?= $(TILE_HANDOFF_BUILD)/6_final.odb
TILE_HANDOFF_DEF ?= $(TILE_HANDOFF_BUILD)/6_final.def
TILE_HANDOFF_GDS ?= $(TILE_HANDOFF_BUILD)/6_final.gds
TILE_HANDOFF_LEF ?= $(TILE_HANDOFF_BUILD)/views/tdr_tile.lef
TILE_HANDOFF_LIB_SLOW ?= $(TILE_HANDOFF_BUILD)/views/tdr_tile_slow.lib
TILE_HANDOFF_LIB_TYPICAL ?= $(TILE_HANDOFF_BUILD)/views/tdr_tile_typical.lib
TILE_HANDOFF_LIB_FAST ?= $(TILE_HANDOFF_BUILD)/views/tdr_tile_fast.lib
TILE_HANDOFF_NETLIST ?= $(TILE_HANDOFF_BUILD)/6_final.v
TILE_HANDOFF_SPEF ?= $(TILE_HANDOFF_BUILD)/6_final.spef
TILE_HANDOFF_SDC_FUNC ?= constraints/$(TILE_NAME).func.sdc
TILE_HANDOFF_SDC_SHIFT ?= constraints/$(TILE_NAME).shift.sdc
TILE_HANDOFF_SCAN ?= $(TILE_BUILD)/scan_chains.tsv

TOP_HANDOFF_DB ?= $(TOP_HANDOFF_BUILD)/6_final.odb
TOP_HANDOFF_DEF ?= $(TOP_HANDOFF_BUILD)/6_final.def
TOP_HANDOFF_GDS ?= $(TOP_HANDOFF_BUILD)/6_final.gds
TOP_HANDOFF_LEF ?= $(TOP_HANDOFF_BUILD)/views/tdr_top.lef
TOP_HANDOFF_LIB_SLOW ?= $(TOP_HANDOFF_BUILD)/views/tdr_top_slow.lib
TOP_HANDOFF_LIB_TYPICAL ?= $(TOP_HANDOFF_BUILD)/views/tdr_top_typical.lib
TOP_HANDOFF_LIB_FAST ?= $(TOP_HANDOFF_BUILD)/views/tdr_top_fast.lib
TOP_HANDOFF_NETLIST ?= $(TOP_HANDOFF_BUILD)/6_final.v
TOP_HANDOFF_SPEF ?= $(TOP_HANDOFF_BUILD)/6_final.spef
TOP_HANDOFF_SDC_FUNC ?= constraints/$(TOP_NAME).func.sdc
TOP_HANDOFF_SDC_SHIFT ?= constraints/$(TOP_NAME).shift.sdc
TOP_HANDOFF_SCAN ?= $(TOP_BUILD)/scan_chains.tsv

HANDOFF_KINDS := DB DEF GDS LEF LIB_SLOW LIB_TYPICAL LIB_FAST NETLIST SPEF SDC_FUNC SDC_SHIFT SDC_READ SCAN RECORDS
# $(call handoff_files,LEVEL,PREFIX): one LEVEL:KIND=PATH argument a file
handoff_files = $(foreach kind,$(HANDOFF_KINDS),$(foreach file,$($(2)_HANDOFF_$(kind)),$(1):$(kind)=$(file)))

.PHONY: handoff
handoff:
	$(PYTHON) scripts/handoff.py --out $(HANDOFF) --source $(HANDOFF_FROM) \
	  --level tdr_tile --report tdr_tile=$(TILE_HANDOFF_REPORT) \
	  --level tdr_top --report tdr_top=$(TOP_HANDOFF_REPORT) --macro tdr_top=tdr_tile \
	  $(call handoff_files,tdr_tile,TILE) $(call handoff_files,tdr_top,TOP)

# The same hand-off must refuse a list in which one file is missing
.PHONY: handoff-missing
handoff-missing:
	mkdir -p $(dir $(HANDOFF))
	if $(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF)_missing TOP_HANDOFF_SPEF=$(TOP_HANDOFF_BUILD)/missing.spef \
	    > $(HANDOFF)_missing.log 2>&1; then \
	  echo "the hand-off passed with a missing file"; exit 1; fi
	grep -x 'handoff: tdr_top SPEF: $(TOP_HANDOFF_BUILD)/missing.spef is missing' $(HANDOFF)_missing.log

# Everything CI runs, as separate steps counted by scripts/ci_steps.sh
.PHONY: ci
ci:
	scripts/ci_steps.sh

# Tools the Makefile needs from Debian (the rest ship with the machine)
.PHONY: deps
deps:
	apt-get update -qq
	apt-get install -y -qq rumur

# Spares of the 1.0 GHz grade's base: count, area and TT leakage by type at each level and
# state, and pictures with the clusters marked, the ECO'd top's used spares apart
SPARE_FIGURES := $(GRADE_BUILD)/spares
SPARE_STATES := tdr_tile:closed:$(TILE_BUILD)/6_final.odb tdr_tile:recovered:$(ECO_TILE)/6_final.odb \
  tdr_top:closed:$(TOP_BUILD)/6_final.odb tdr_top:recovered:$(ECO_TOP)/6_final.odb \
  tdr_top:nonfinite:$(NONFINITE_TOP)/6_final.odb
IMAGE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
IMAGE_CELL_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: spare-figures spare-images
spare-figures:
	@mkdir -p $(SPARE_FIGURES)
	@status=0; \
	for state in $(SPARE_STATES); do \
	  IFS=: read level stage database <<< "$$state"; \
	  $(call require,spare-figures,$$database) || { status=1; continue; }; \
	  LEVEL=$$level STAGE=$$stage DESIGN_DB=$$database LIBS="$(CHECK_TYPICAL_LIBS)" OUT=$(SPARE_FIGURES)/$$level-$$stage.json \
	    $(LAYOUT) -exit $(PROJECT_ROOT)/scripts/spare_figures.tcl > $(SPARE_FIGURES)/$$level-$$stage.log 2>&1 || status=1; \
	  grep -E '^spare' $(SPARE_FIGURES)/$$level-$$stage.log || { status=1; tail -5 $(SPARE_FIGURES)/$$level-$$stage.log; }; \
	done; \
	exit $$status

spare-images: doc/images/tdr_tile_spares.png doc/images/tdr_top_spares.png

doc/images/tdr_tile_spares.png: $(ECO_TILE)/6_final.def scripts/spare_image.py
	$(IMAGE_PYTHON) scripts/spare_image.py --def $< --lef $(IMAGE_CELL_LEFS) --out $@ --width 600

doc/images/tdr_top_spares.png: $(NONFINITE_TOP)/6_final.def $(NONFINITE_TOP)/assignment.tsv $(ECO_TILE_VIEWS)/tdr_tile.lef scripts/spare_image.py
	$(IMAGE_PYTHON) scripts/spare_image.py --def $< --lef $(IMAGE_CELL_LEFS) $(ECO_TILE_VIEWS)/tdr_tile.lef \
	  --used $(NONFINITE_TOP)/assignment.tsv --out $@ --width 1600
