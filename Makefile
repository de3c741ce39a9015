# Grayling-MGT build: make [target]; build/ holds every result
SHELL := /bin/bash
.DEFAULT_GOAL := all

TOP := grayling_mgt
SIGNOFF_CONFIG := signoff/$(TOP).toml
BUILD := build

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk
include flow/views.mk
include tb/bench.mk
include checks/checks.mk
include murphi/model.mk

.PHONY: all check signoff-quick mutants signoff ci clean

all: place

# SIGN-OFF
signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,goals --out $(BUILD)/signoff/quick

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/mutants

# The whole run, then the project's own checks on the final layout
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 || status=1; \
	$(MAKE) check-clocks checks || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
ci: model-test cases-check signoff-quick mutants place check-floorplan checks early-placed equiv-placed

clean:
	rm -rf $(BUILD)/*
