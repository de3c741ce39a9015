# Grayling-MGT build: make [target]; build/ holds every result
SHELL := /bin/bash
.DEFAULT_GOAL := all

TOP := grayling_mgt
SIGNOFF_CONFIG := signoff/$(TOP).toml
BUILD := build

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk
include flow/final_timing.mk
include flow/views.mk
include flow/docs.mk
include flow/records.mk
include flow/pictures.mk
include tb/bench.mk
include tb/performance.mk
include checks/checks.mk
include murphi/model.mk

.PHONY: all check signoff-quick goals mutants signoff ci clean

all: place

# SIGN-OFF
signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/quick

# The outline goals read the placement check's figures, so they wait for a layout.
goals: $(LAYOUT_DIR)/final.odb
	signoff run $(SIGNOFF_CONFIG) --only bench,placement,goals --out $(BUILD)/signoff/goals

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/mutants

# The whole run, then the project's own checks on the final layout. The run compares the committed
# views with those just built.
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=

signoff: gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 12 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) route-check check-clocks checks || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
CI_STEPS = model-test cases-check signoff-quick mutants place check-floorplan early-placed \
           equiv-placed final final-timing-parallel route-check goals equiv-final check-clocks checks

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

clean:
	rm -rf $(BUILD)/*
