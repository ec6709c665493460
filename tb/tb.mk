# Testbench runs in the simulator, from the project's root

TB_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(TB_DIR)/../tools/sim.mk

TB_BUILD ?= build/tb
TB_TIMEOUT ?= 600
TB_PLUSARGS ?=
TB_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_RTL := rtl/tdr_pkg.sv $(filter-out rtl/tdr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

TILE_TB_FILES := tb/tdr_fp32_pkg.sv tb/tdr_tile_tb.sv
TILE_TB_RUNS := forward both_dirs accumulate fp_add status errors stalls reset
TOP_TB_FILES := tb/tdr_group_pkg.sv tb/tdr_ring_plan_pkg.sv tb/tdr_top_tb.sv
TOP_TB_RUNS := workload drain stalls pairing errors regs reset_core reset_reg special adders

.PHONY: tb-tile tb-top $(addprefix tb-tile-,$(TILE_TB_RUNS)) $(addprefix tb-top-,$(TOP_TB_RUNS))

tb-tile: $(addprefix tb-tile-,$(TILE_TB_RUNS))
	@echo "tb-tile: $(words $(TILE_TB_RUNS)) runs passed"

tb-top: $(addprefix tb-top-,$(TOP_TB_RUNS))
	@echo "tb-top: $(words $(TOP_TB_RUNS)) runs passed"

$(TB_BUILD)/tile.f: FORCE_TB
	@mkdir -p $(@D)
	@printf '%s\n' $(TB_RTL) $(TB_CELLS) $(TILE_TB_FILES) > $@

$(TB_BUILD)/top.f: FORCE_TB
	@mkdir -p $(@D)
	@printf '%s\n' $(TB_RTL) $(TB_CELLS) $(TOP_TB_FILES) > $@

.PHONY: FORCE_TB
FORCE_TB:

# A run passes only when it exits with 0 and its last line is BENCH PASS, so a time-out, a
# crash, an error, a failed assertion or a missing line fails it. Every run also carries its
# own watchdog.
# $(call tb_run,LEVEL,TOP,RUN)
define tb_run
	@rm -f $(TB_BUILD)/$(1)_$(3).log
	@status=0; \
	timeout $(TB_TIMEOUT) $(call simulate,$(TB_BUILD)/$(1).f,$(2),+test=$(3) $(TB_PLUSARGS) +period_ns=1) \
	  > $(TB_BUILD)/$(1)_$(3).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && tail -n 1 $(TB_BUILD)/$(1)_$(3).log | grep -qx 'BENCH PASS' \
	    && ! grep -q 'BENCH FAIL' $(TB_BUILD)/$(1)_$(3).log; then \
	  echo "$(1) $(3): pass"; \
	else \
	  echo "$(1) $(3): FAIL (exit $$status), see $(TB_BUILD)/$(1)_$(3).log"; \
	  grep -m 5 'ERROR\|BENCH FAIL' $(TB_BUILD)/$(1)_$(3).log; exit 1; \
	fi
endef

$(addprefix tb-tile-,$(TILE_TB_RUNS)): tb-tile-%: $(TB_BUILD)/tile.f
	$(call tb_run,tile,tdr_tile_tb,$*)

$(addprefix tb-top-,$(TOP_TB_RUNS)): tb-top-%: $(TB_BUILD)/top.f
	$(call tb_run,top,tdr_top_tb,$*)
