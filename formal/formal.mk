# Proof that the top's surviving adder mutant never reaches the adder's output

FORMAL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_BUILD ?= build/formal
MUTANT_SIGNAL ?= underflow_carried
MUTANT_VALUE ?= 0
MUTANT_DEPTH ?= 6
MUTANT_TIMEOUT ?= 1800

.PHONY: mutant-proof mutant-proof-broken

mutant-proof:
	$(PYTHON) $(FORMAL_DIR)/mutant_proof.py --build $(FORMAL_BUILD)/$(MUTANT_SIGNAL)_$(MUTANT_VALUE) \
	  --signal $(MUTANT_SIGNAL) --value $(MUTANT_VALUE) --depth $(MUTANT_DEPTH) \
	  --timeout $(MUTANT_TIMEOUT) --expect proof

# The opposite constant is seen at the output, so the same job must find a counterexample
mutant-proof-broken:
	$(PYTHON) $(FORMAL_DIR)/mutant_proof.py --build $(FORMAL_BUILD)/broken \
	  --signal $(MUTANT_SIGNAL) --value $(if $(filter 0,$(MUTANT_VALUE)),1,0) --depth $(MUTANT_DEPTH) \
	  --timeout $(MUTANT_TIMEOUT) --expect counterexample

# Proof that the 1.2 GHz grade's drain buffer drives the same outputs as the 1.0 GHz one
DRAIN_DEPTH ?= 6
DRAIN_TIMEOUT ?= 1200

.PHONY: drain-equivalence drain-equivalence-broken

drain-equivalence:
	$(PYTHON) $(FORMAL_DIR)/drain_equivalence.py --build $(FORMAL_BUILD)/drain_equivalence \
	  --depth $(DRAIN_DEPTH) --timeout $(DRAIN_TIMEOUT) --expect proof

# The grade copy's port gates open only in reset, so the same job must find a counterexample
drain-equivalence-broken:
	$(PYTHON) $(FORMAL_DIR)/drain_equivalence.py --build $(FORMAL_BUILD)/drain_equivalence_broken \
	  --depth $(DRAIN_DEPTH) --timeout $(DRAIN_TIMEOUT) --break --expect counterexample
