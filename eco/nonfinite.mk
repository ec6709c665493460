# ERROR bit 7 (SUM_NONFINITE) of release 1.2
# The change is a set of patches to copies of the RTL, the model, the bench and the cases,
# so that the base still builds from the unchanged sources.
NONFINITE_BUILD ?= build/nonfinite
NONFINITE_SRC := $(NONFINITE_BUILD)/src
NONFINITE_PATCHES := $(addprefix eco/nonfinite/,rtl.patch model.patch bench.patch cases.patch)

define nonfinite_copy
	rm -rf $(NONFINITE_SRC)
	mkdir -p $(NONFINITE_SRC)
	cp -r rtl tb model tests $(NONFINITE_SRC)/
	for patch in $(NONFINITE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(NONFINITE_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
endef

# Patched copies
.PHONY: nonfinite-sources
nonfinite-sources:
	$(nonfinite_copy)

# The same copies for the targets below, made again only when a patch or a base source changes
NONFINITE_STAMP := $(NONFINITE_SRC)/.patched

$(NONFINITE_STAMP): $(NONFINITE_PATCHES) $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*')
	$(nonfinite_copy)
	touch $@

# Reference model's own tests, on the patched model and cases
.PHONY: nonfinite-model-test
nonfinite-model-test: $(NONFINITE_STAMP)
	$(PYTHON) $(NONFINITE_SRC)/model/test_model.py --cases $(NONFINITE_SRC)/tests/cases

# The patched generator must give the patched case files byte for byte
.PHONY: nonfinite-cases-check
nonfinite-cases-check: $(NONFINITE_STAMP)
	rm -rf $(NONFINITE_BUILD)/cases
	$(PYTHON) $(NONFINITE_SRC)/model/gen_cases.py --out $(NONFINITE_BUILD)/cases
	@if ! diff -rq $(NONFINITE_SRC)/tests/cases $(NONFINITE_BUILD)/cases; then \
	  diff -r $(NONFINITE_SRC)/tests/cases $(NONFINITE_BUILD)/cases | head -n 20; \
	  echo "nonfinite-cases-check: the patched cases differ from the patched generator's, run make nonfinite-cases-patch"; \
	  exit 1; \
	fi
	@echo "nonfinite-cases-check: the patched cases match the patched generator"

# Writes cases.patch from the generator of the model patch. Only the case files change, so
# neither the RTL nor the bench patch is applied here.
NONFINITE_GENERATE := $(NONFINITE_BUILD)/generate

.PHONY: nonfinite-cases-patch
nonfinite-cases-patch:
	rm -rf $(NONFINITE_GENERATE)
	mkdir -p $(NONFINITE_GENERATE)
	cp -r rtl model tests $(NONFINITE_GENERATE)/
	patch -p1 --no-backup-if-mismatch -s -d $(NONFINITE_GENERATE) < eco/nonfinite/model.patch
	$(PYTHON) $(NONFINITE_GENERATE)/model/gen_cases.py --out $(NONFINITE_GENERATE)/tests/cases
	@rm -f eco/nonfinite/cases.patch.new
	@for file in $$(cd $(NONFINITE_GENERATE)/tests/cases && ls); do \
	  status=0; \
	  diff -uN --label a/tests/cases/$$file --label b/tests/cases/$$file tests/cases/$$file \
	    $(NONFINITE_GENERATE)/tests/cases/$$file >> eco/nonfinite/cases.patch.new || status=$$?; \
	  if [ $$status -gt 1 ]; then echo "diff of $$file failed"; exit 1; fi; \
	done
	mv eco/nonfinite/cases.patch.new eco/nonfinite/cases.patch

# Every top run, old and new, on the patched RTL with the patched bench, each through tb_run
# with the copies' file list and case folder
NONFINITE_TOP_RUNS := $(TOP_TB_RUNS) nonfinite nonfinite_regs
NONFINITE_BENCH := $(NONFINITE_BUILD)/bench
NONFINITE_BENCH_TARGETS := $(addprefix nonfinite-bench-,$(NONFINITE_TOP_RUNS))

.PHONY: nonfinite-bench $(NONFINITE_BENCH_TARGETS)
nonfinite-bench: $(NONFINITE_BENCH_TARGETS)
	@echo "nonfinite-bench: $(words $(NONFINITE_TOP_RUNS)) runs passed"

$(NONFINITE_BENCH)/top.f: $(NONFINITE_STAMP)
	@mkdir -p $(@D)
	@printf '%s\n' $(NONFINITE_SRC)/rtl/tdr_pkg.sv \
	  $$(ls $(NONFINITE_SRC)/rtl/*.sv | grep -vx '$(NONFINITE_SRC)/rtl/tdr_pkg.sv' | sort) \
	  $(TB_CELLS) $(addprefix $(NONFINITE_SRC)/,$(TOP_TB_FILES)) > $@

$(NONFINITE_BENCH_TARGETS): TB_BUILD := $(NONFINITE_BENCH)
$(NONFINITE_BENCH_TARGETS): override TB_PLUSARGS += +case_dir=$(NONFINITE_SRC)/tests/cases
$(NONFINITE_BENCH_TARGETS): nonfinite-bench-%: $(NONFINITE_BENCH)/top.f
	$(call tb_run,top,tdr_top_tb,$*)
