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
include eco/eco.mk
include tools/eco.mk
include tools/eco_reference.mk

.PHONY: all check signoff-quick goals mutants signoff ci clean

all: place

# SIGN-OFF
# Runs of a few checks pin their cores, so that they can run beside the layout.
SIGNOFF_JOBS ?= 4

signoff-quick:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/quick
	signoff run signoff/$(TOP)_1250.toml -j $(SIGNOFF_JOBS) --only design --out $(BUILD)/signoff/quick_1250

# The outline goals read the placement check's figures, so they wait for a layout.
goals: $(LAYOUT_DIR)/final.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only bench,placement,goals --out $(BUILD)/signoff/goals

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out $(BUILD)/signoff/mutants

# Further draws of the sampled DRC on the final GDS, one run a seed, each in its own folder
DRC_SEEDS ?= 2 3 4 5 6 7 8

.PHONY: drc-seeds
drc-seeds: $(LAYOUT_DIR)/final.gds
	for seed in $(DRC_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only drc --seed $$seed --out $(BUILD)/signoff/drc_seed_$$seed \
	    || exit 1; \
	done

# The whole run of each speed grade on the same layout, side by side, then the project's own checks
# on the final layout. Each run compares the committed views with those just built, and writes to
# build/signoff/NAME of its configuration. SIGNOFF_FLAGS=--release applies the release bars;
# SIGNOFF_FLAGS_1250 sets the 1250 grade's flags apart, if that grade has to stay open.
SIGNOFF_FLAGS      ?=
SIGNOFF_FLAGS_1250 ?= $(SIGNOFF_FLAGS)
SIGNOFF_WHOLE_JOBS ?= 6
SIGNOFF_GRADES      = $(TOP) $(TOP)_1250

signoff: gds views
	status=0; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_FLAGS) \
	  > $(BUILD)/signoff_$(TOP).log 2>&1 & whole_1125=$$!; \
	signoff run signoff/$(TOP)_1250.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_FLAGS_1250) \
	  > $(BUILD)/signoff_$(TOP)_1250.log 2>&1 & whole_1250=$$!; \
	wait $$whole_1125 || status=1; wait $$whole_1250 || status=1; \
	for name in $(SIGNOFF_GRADES); do tail -n 1 $(BUILD)/signoff_$$name.log; done; \
	$(MAKE) route-check check-clocks check-clocks-final check-pins checks || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The function checks and the layout run side by side. A check that reads a layout stage waits for
# that stage alone, so the placed design is checked while the tree and the routes are built, and
# the final checks and the six timing sessions run together at the end. Every recipe pins its
# threads (a layout stage 8, a timing session 2, a sign-off run 4), so six at a time fit the
# machine's 15 cores for most of the run.
CI_JOBS     = 6
CI_FUNCTION = model-test cases-check check-grades signoff-quick mutants
CI_LAYOUT   = place check-floorplan early-placed equiv-placed check-clocks final \
              final-timing route-check check-clocks-final goals equiv-final ci-checks
CI_STEPS    = $(CI_FUNCTION) $(CI_LAYOUT)

.PHONY: ci-function ci-checks

ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target ci-function $(CI_LAYOUT)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# The function checks run one after the other, in one job of the parallel run.
ci-function:
	$(MAKE) -j 1 $(CI_FUNCTION)

# The own checks read the newest layout files, so they start once the final stage has written them.
ci-checks: $(LAYOUT_DIR)/final.odb
	$(MAKE) -j 1 checks

clean:
	rm -rf $(BUILD)/*
