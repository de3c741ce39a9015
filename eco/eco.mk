# FUNCTIONAL ECO
# The ECO starts from the final database of the frozen flow in build/layout. Its patched sources,
# netlists and layout stages stand in build/eco/NAME.

# An ECO is named on make's command line (ECO=NAME), with its patches and configuration in eco/NAME.
ECO          ?=
ifneq ($(filter eco-%,$(MAKECMDGOALS)),)
ifeq ($(strip $(ECO)),)
$(error name the ECO, as in make eco-patch ECO=NAME)
endif
endif
ECO_DIR      := $(BUILD)/eco/$(ECO)
ECO_SRC      := $(ECO_DIR)/src
ECO_LAYOUT   := $(ECO_DIR)/layout
ECO_LOGS     := $(ECO_LAYOUT)/logs
ECO_PATCHES  := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_CONFIG   := signoff/$(TOP)_$(ECO).toml
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_SOURCES  := rtl tb tests model design.json
ECO_START    := eco/$(ECO)/start.sha256
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/$(TOP).v

.PHONY: eco-sources eco-synth eco-cone eco-start eco-patch eco-timing eco-final eco-gds eco-route-check \
        eco-signoff-quick eco-early

eco-sources: $(ECO_DIR)/src.done
eco-synth:   $(ECO_SYNTH_NETLIST)
eco-cone:    $(ECO_DIR)/cone.tcl
eco-patch:   $(ECO_LAYOUT)/7_route.odb
eco-timing:  $(ECO_LAYOUT)/8_eco.odb
eco-final:   $(ECO_LAYOUT)/final.odb
eco-gds:     $(ECO_LAYOUT)/final.gds

# STAMPS
# As in the frozen flow, a step runs again only when the hash of its inputs changes.
define eco_stamp
	@mkdir -p $(ECO_DIR) $(ECO_LOGS)
	@set -o pipefail; { $(foreach v,$(2),echo '$(v)=$($(v))';) sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@ changed"; fi
endef

define eco_stage
	@echo "eco layout: $(1)"
	@$(2) LAYOUT_DIR=$(ECO_LAYOUT) /usr/bin/time -f '%e' -o $(ECO_LOGS)/$(1).time \
	  $(PNR_STAGE) -log $(ECO_LOGS)/$(1).log $(FLOW_DIR)/$(1).tcl > $(ECO_LOGS)/$(1).out 2>&1 \
	  || { tail -n 30 $(ECO_LOGS)/$(1).out; exit 1; }
	@echo "eco layout: $(1) done in $$(cat $(ECO_LOGS)/$(1).time) s"
endef

ECO_SOURCE_FILES = $(shell find $(ECO_SOURCES) -type f ! -name '*.pyc' | sort)

$(ECO_DIR)/src.stamp: layout-stamps
	$(call eco_stamp,$(ECO_PATCHES) $(ECO_SOURCE_FILES) $(FLOW_DIR)/eco_design.py,)
$(ECO_DIR)/patch.stamp: $(ECO_DIR)/cone.stamp $(ECO_DIR)/start.stamp layout-stamps
	$(call eco_stamp,$(ECO_DIR)/cone.stamp $(ECO_DIR)/start.stamp $(FLOW_DIR)/eco_patch.tcl $(ECO_HOOKS) \
	  $(FLOW_DIR)/load_corners.tcl $(FLOW_DIR)/load_shift.tcl $(SDC_FUNC) $(SDC_SHIFT),$(CORNER_VARS) FILL_CELLS \
	  ROUTE_ADJUSTMENT ECO_CELL_PADDING TAP_CELL SLEW_MARGIN SETUP_MARGIN)
$(ECO_DIR)/timing.stamp: $(ECO_DIR)/patch.stamp layout-stamps
	$(call eco_stamp,$(ECO_DIR)/patch.stamp $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extraction.tcl \
	  $(FLOW_DIR)/extract.tcl $(PNR_HOOKS) $(FLOW_DIR)/load_corners.tcl $(FLOW_DIR)/load_shift.tcl,$(ECO_VARS))
$(ECO_DIR)/final.stamp: $(ECO_DIR)/timing.stamp layout-stamps
	$(call eco_stamp,$(ECO_DIR)/timing.stamp $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/extraction.tcl \
	  $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/load_corners.tcl $(FLOW_DIR)/load_shift.tcl,$(FINAL_VARS))
$(ECO_DIR)/gds.stamp: $(ECO_DIR)/final.stamp layout-stamps
	$(call eco_stamp,$(ECO_DIR)/final.stamp $(FLOW_DIR)/gds_merge.py,$(GDS_VARS))

# PATCHED SOURCES
# The frozen sources are copied and the ECO's patches applied to the copy. The copy's design
# description names its files from the project's root, as sign-off reads it.
$(ECO_DIR)/src.done: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	$(PYTHON) $(FLOW_DIR)/eco_design.py --source $(ECO_SRC) --out $(ECO_DESIGN)
	touch $@

$(ECO_DESIGN): $(ECO_DIR)/src.done

# CONE
# The changed points come from the equivalence run of the new netlist against the frozen one
# (tools/eco.mk), and the cone is cut from the new netlist.
$(ECO_DIR)/cone.tcl: $(ECO_DIR)/cone/report.json $(FLOW_DIR)/eco_cone.py eco/$(ECO)/points.txt
	$(PYTHON) $(FLOW_DIR)/eco_cone.py --report $(ECO_DIR)/cone/report.json --netlist $(ECO_SYNTH_NETLIST) \
	  --expect eco/$(ECO)/points.txt \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --prefix eco_$(ECO) --tcl $@.new --summary $(ECO_DIR)/cone.json
	mv -f $@.new $@

$(ECO_DIR)/cone.stamp: $(ECO_DIR)/cone.tcl layout-stamps
	$(call eco_stamp,$(ECO_DIR)/cone.tcl,)

# START
# The ECO applies only to the frozen flow's own layout, whose DEF hash the ECO keeps.
$(ECO_DIR)/start.stamp: $(LAYOUT_DIR)/final.odb layout-stamps
	@mkdir -p $(ECO_DIR)
	@test "$$(sha256sum < $(LAYOUT_DIR)/final.def | cut -d' ' -f1)" = "$$(cut -d' ' -f1 $(ECO_START))" \
	  || { echo "eco: $(LAYOUT_DIR)/final.def is not the start that $(ECO_START) names"; exit 1; }
	$(call eco_stamp,$(ECO_START),)

eco-start: $(ECO_DIR)/start.stamp

# LAYOUT STAGES
# The patch stage writes the routed database under the frozen flow's name for it, so that the
# frozen timing ECO and final stages run on it unchanged.
$(ECO_LAYOUT)/7_route.odb: $(ECO_DIR)/patch.stamp
	$(call eco_stage,eco_patch,ECO_START_DB=$(LAYOUT_DIR)/final.odb ECO_CONE_TCL=$(ECO_DIR)/cone.tcl)

$(ECO_LAYOUT)/7_route.v: $(ECO_LAYOUT)/7_route.odb ;

$(ECO_LAYOUT)/8_eco.odb: $(ECO_DIR)/timing.stamp | $(ECO_LAYOUT)/7_route.odb
	$(call eco_stage,eco)

$(ECO_LAYOUT)/final.odb: $(ECO_DIR)/final.stamp | $(ECO_LAYOUT)/8_eco.odb
	$(call eco_stage,final)

$(ECO_LAYOUT)/final.gds: $(ECO_DIR)/gds.stamp | $(ECO_LAYOUT)/final.odb
	$(PYTHON) $(FLOW_DIR)/gds_merge.py --def $(ECO_LAYOUT)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ | tee $(ECO_LOGS)/gds_merge.out

# CHECKS
# The patch stage's own gate: no router marker and no open net
.PHONY: eco-patch-check
eco-patch-check: $(ECO_LAYOUT)/7_route.odb
	@cat $(ECO_LAYOUT)/reports/eco_patch_checks.txt
	@for name in router_violations unrouted_nets; do \
	  grep -q "^$$name 0$$" $(ECO_LAYOUT)/reports/eco_patch_checks.txt \
	    || { echo "eco-patch-check: $$name is not 0 or is missing"; exit 1; }; \
	done
	@echo "eco-patch-check: pass"

eco-route-check: $(ECO_LAYOUT)/final.odb
	$(PYTHON) $(FLOW_DIR)/route_check.py --checks $(ECO_LAYOUT)/reports/route_checks.txt \
	  --pending signoff/pending --design $(TOP)_$(ECO)

eco-signoff-quick: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/$(ECO)_quick

# HAND-OFF VIEWS
# The views of the ECO's layout are written by the frozen flow's view rules and kept in
# views/NAME. Their headers name the last commit that changed a source of the ECO's layout.
ECO_LAYOUT_SOURCES = $(LAYOUT_SOURCES) eco/eco.mk $(ECO_PATCHES) eco/$(ECO)/points.txt eco/$(ECO)/start.sha256 \
                     $(wildcard eco/$(ECO)/synth_margin.sdc) flow/eco_cone.py flow/eco_design.py flow/eco_patch.tcl \
                     tools/eco.mk tools/eco_cone.yaml tools/eco_hooks.tcl
ECO_LAYOUT_COMMIT ?= $(shell git log -1 --format=%h -- $(ECO_LAYOUT_SOURCES))$(shell git status --porcelain -- \
                       $(ECO_LAYOUT_SOURCES) | grep -q . && echo -dirty)
ECO_VIEWS = LAYOUT_DIR=$(ECO_LAYOUT) LAYOUT_AS_IS=1 LAYOUT_COMMIT='$(ECO_LAYOUT_COMMIT)' \
            VIEW_HEADER='Written by make eco-views' VIEWS_SAVED=views/$(ECO)

.PHONY: eco-views eco-views-save eco-views-check
# The views' rules take the layout as it is, so they are written anew each time.
eco-views: $(ECO_LAYOUT)/final.gds
	rm -rf $(ECO_LAYOUT)/views
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

eco-views-save: eco-views
	mkdir -p views/$(ECO)
	cp $(ECO_LAYOUT)/views/$(TOP).lef $(ECO_LAYOUT)/views/$(TOP)_*.lib $(ECO_LAYOUT)/views/manifest.tsv views/$(ECO)/

eco-views-check: $(ECO_LAYOUT)/final.gds
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS)

# OWN CHECKS ON THE ECO LAYOUT
# The scan chains and the floorplan are those of the frozen layout, whose tables are read.
ECO_CHECKS = LAYOUT_DIR=$(ECO_LAYOUT) CHECKS_DIR=$(BUILD)/checks_$(ECO) SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) \
             CHECK_SCAN_TABLE=$(LAYOUT_DIR)/scan_chains_cts.tsv CHECK_FLOORPLAN_DEF=$(LAYOUT_DIR)/1_floorplan.def

.PHONY: eco-checks eco-check-clocks
eco-checks: $(ECO_LAYOUT)/final.odb $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)

eco-check-clocks: $(ECO_LAYOUT)/final.odb
	CORNERS="slow typical fast" CLOCK_REPORT_DB=$(ECO_LAYOUT)/final.odb CLOCK_REPORT_SPEF=$(ECO_LAYOUT)/final.spef \
	  CLOCK_REPORT=$(ECO_LAYOUT)/reports/clocks.txt \
	  $(PNR_STAGE) -log $(ECO_LOGS)/clock_report.log $(FLOW_DIR)/clock_report.tcl > $(ECO_LOGS)/clock_report.out 2>&1 \
	  || { tail -n 30 $(ECO_LOGS)/clock_report.out; exit 1; }
	@cat $(ECO_LAYOUT)/reports/clocks.txt

# SIGN-OFF OF THE ECO
.PHONY: eco-signoff
eco-signoff: $(ECO_LAYOUT)/final.gds eco-views
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -j 12 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-route-check eco-check-clocks eco-checks || status=1; \
	exit $$status

# FROZEN CHECK EXCEPTIONS
# The cells of the start that the patch removed, as the frozen check names them. The file is
# committed beside the patches.
.PHONY: eco-except
eco-except: $(ECO_LAYOUT)/7_route.odb
	$(PYTHON) $(FLOW_DIR)/eco_except.py --removed $(ECO_LAYOUT)/reports/eco_removed.txt --out eco/$(ECO)/frozen_except.toml \
	  --reason "gates of the start that drove only the old inputs of the changed points, swept once the cone replaced them"
