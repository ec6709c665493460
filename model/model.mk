# Murphi models of the slot protocol, the tile pipeline and the pairing rings

MURPHI_DIR := $(dir $(lastword $(MAKEFILE_LIST)))murphi
MURPHI_BUILD ?= build/murphi
MURPHI_MODELS := $(MURPHI_DIR)/slot_protocol.m $(MURPHI_DIR)/tile_pipeline.m \
                 $(MURPHI_DIR)/pairing.m

.PHONY: model model-cex

model:
	@$(MURPHI_DIR)/check.sh $(MURPHI_BUILD) $(MURPHI_MODELS)

# every rule switch turned off must give its own counterexample
model-cex:
	@$(MURPHI_DIR)/check.sh --switches $(MURPHI_BUILD) $(MURPHI_MODELS)
