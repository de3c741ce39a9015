# HAND-OFF VIEWS
# The LEF abstract and one Liberty model for each corner are written from the routed database, a
# session each. GDS, DEF, netlist, SPEF and the SDC of both modes are copied from the final stage,
# the functional one once for each speed grade,
# and the manifest gives their sizes and hashes. views/ holds the committed LEF, Liberty and manifest.
export VIEWS_DIR = $(LAYOUT_DIR)/views
VIEWS_WORK       = $(VIEWS_DIR)/work
export VIEW_SDC  = $(VIEWS_WORK)/$(DESIGN_NAME)_views.sdc
VIEW_CORNERS     = slow typical fast
VIEWS_SAVED      = views

# The hand-off views name the layout by the last commit that changed one of its sources, so a
# later commit of views or records alone leaves their headers as they are. A layout copied from
# another build gets its commit on the command line, together with LAYOUT_AS_IS=1, which takes
# the layout as it is instead of checking its stages.
LAYOUT_SOURCES = design.json rtl constraints tools/synth.tcl flow/config.mk flow/flow.mk \
                 flow/floorplan_plan.py flow/floorplan.tcl flow/load_design.tcl flow/scan_swap.tcl \
                 flow/power_grid.tcl flow/taps.tcl flow/place.tcl flow/load_timing.tcl \
                 flow/scan_stitch.tcl flow/scan_chains.py flow/cts.tcl flow/load_corners.tcl \
                 flow/load_shift.tcl flow/scan_reorder.tcl flow/scan_reorder.py flow/global_route.tcl \
                 flow/detailed_route.tcl flow/eco.tcl flow/extraction.tcl flow/extract.tcl flow/final.tcl \
                 flow/gds_merge.py tools/layout_hooks.tcl
LAYOUT_COMMIT ?= $(shell git log -1 --format=%h -- $(LAYOUT_SOURCES))$(shell git status --porcelain -- \
                   $(LAYOUT_SOURCES) | grep -q . && echo -dirty)
VIEW_LAYOUT    = $(if $(LAYOUT_AS_IS),,$(LAYOUT_DIR)/final.odb)
VIEW_GDS       = $(if $(LAYOUT_AS_IS),,$(LAYOUT_DIR)/final.gds)
VIEW_HEADER    = Written by make views

VIEW_MODELS = $(VIEWS_DIR)/$(DESIGN_NAME).lef $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME)_,$(addsuffix .lib,$(VIEW_CORNERS)))
VIEW_GRADES = 1125 1250
VIEW_COPIES = $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.gds .def .v .spef $(VIEW_GRADES:%=_func_%.sdc) _shift.sdc)

.PHONY: views views-save views-check

views: $(VIEW_MODELS) $(VIEWS_DIR)/manifest.tsv
	ls -l $(VIEWS_DIR)

# COPIES
$(VIEW_COPIES) &: $(VIEW_LAYOUT) $(VIEW_GDS) $(SDC_FUNC) $(SDC_SHIFT)
	mkdir -p $(VIEWS_DIR)
	cp $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/$(DESIGN_NAME).gds
	cp $(LAYOUT_DIR)/final.def $(VIEWS_DIR)/$(DESIGN_NAME).def
	cp $(LAYOUT_DIR)/final.v $(VIEWS_DIR)/$(DESIGN_NAME).v
	# The extraction dates its SPEF; the view goes without the date, so that its hash repeats.
	sed '1,20s/^\*DATE ".*"$$/*DATE ""/' $(LAYOUT_DIR)/final.spef > $(VIEWS_DIR)/$(DESIGN_NAME).spef
	# The functional constraints take the speed grade from SPEED_GRADE, so each grade's copy sets it.
	for grade in $(VIEW_GRADES); do \
	  { echo "set ::env(SPEED_GRADE) $$grade"; cat $(SDC_FUNC); } > $(VIEWS_DIR)/$(DESIGN_NAME)_func_$$grade.sdc; \
	done
	cp $(SDC_SHIFT) $(VIEWS_DIR)/$(DESIGN_NAME)_shift.sdc

$(VIEWS_DIR)/manifest.tsv: $(VIEW_COPIES) flow/views.py
	$(PYTHON) flow/views.py manifest --out $@ --commit '$(LAYOUT_COMMIT)' --text '$(VIEW_HEADER) (flow/views.py)' \
	  $(VIEW_COPIES)

# MODELS
.SECONDARY: $(VIEWS_WORK)/$(DESIGN_NAME).lef $(addprefix $(VIEWS_WORK)/$(DESIGN_NAME)_,$(addsuffix .lib,$(VIEW_CORNERS)))

$(VIEW_SDC): $(SDC_FUNC) $(VIEW_LAYOUT)
	mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell' $(SDC_FUNC) > $@

$(VIEWS_WORK)/$(DESIGN_NAME).lef: $(FLOW_DIR)/views_abstract.tcl $(VIEW_LAYOUT)
	mkdir -p $(VIEWS_WORK) $(LOGS)
	VIEW_OUT=$@ $(PNR_STAGE) -log $(LOGS)/views_abstract.log $(FLOW_DIR)/views_abstract.tcl \
	  > $(LOGS)/views_abstract.out 2>&1 || { tail -n 30 $(LOGS)/views_abstract.out; exit 1; }
	test -s $@

$(VIEWS_WORK)/$(DESIGN_NAME)_%.lib: $(VIEW_SDC) $(FLOW_DIR)/views.tcl $(VIEW_LAYOUT)
	mkdir -p $(LOGS)
	VIEW_CORNER=$* VIEW_OUT=$@ $(PNR_STAGE) -log $(LOGS)/views_$*.log $(FLOW_DIR)/views.tcl \
	  > $(LOGS)/views_$*.out 2>&1 || { tail -n 30 $(LOGS)/views_$*.out; exit 1; }
	test -s $@

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(VIEWS_WORK)/$(DESIGN_NAME).lef flow/views.py
	$(PYTHON) flow/views.py header --view $< --out $@ --commit '$(LAYOUT_COMMIT)' \
	  --text '$(VIEW_HEADER) (flow/views_abstract.tcl, flow/views.py)'

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_WORK)/$(DESIGN_NAME)_%.lib flow/views.py
	$(PYTHON) flow/views.py header --view $< --out $@ --commit '$(LAYOUT_COMMIT)' \
	  --text '$(VIEW_HEADER) (flow/views.tcl, flow/views.py)'

# COMMITTED COPIES
views-save: views
	cp $(VIEW_MODELS) $(VIEWS_DIR)/manifest.tsv $(VIEWS_SAVED)/

# Every view is written again, and the committed LEF, Liberty and manifest must equal the new
# ones apart from the first line and the manifest's commit column, which name the layout's commit.
views-check:
	rm -rf $(VIEWS_DIR)
	$(MAKE) --no-print-directory views
	$(PYTHON) checks/views.py same --committed $(VIEWS_SAVED) --built $(VIEWS_DIR) \
	  --files $(notdir $(VIEW_MODELS)) manifest.tsv
