# Dazhou-TDR: RTL, testbenches, models, layout of both levels and sign-off

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

.DEFAULT_GOAL := ci

include tools/flow.mk
include tools/flow_top.mk
include tools/checks.mk
include tb/tb.mk
include model/model.mk

PYTHON ?= python3
CI_BUILD ?= build/ci

# Reference model
.PHONY: model-test cases
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# Sign-off of the sources: lock, design, bench and mutants at each level
.PHONY: signoff-bench-tile signoff-bench-top
signoff-bench-tile:
	signoff run signoff/tdr_tile.toml --only lock,design,bench,mutants --out $(CI_BUILD)/bench_tile

signoff-bench-top:
	signoff run signoff/tdr_top.toml --only lock,design,bench,mutants --out $(CI_BUILD)/bench_top

# Early sign-off of each level: the tile on its placed DEF, the top on its netlist
.PHONY: early
early: tile-early top-early

# Everything CI runs, as separate steps counted by scripts/ci_steps.sh
.PHONY: ci
ci:
	scripts/ci_steps.sh

# Tools the Makefile needs from Debian (the rest ship with the machine)
.PHONY: deps
deps:
	apt-get update -qq
	apt-get install -y -qq rumur
