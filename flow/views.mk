# HAND-OFF VIEWS
# GDS, netlist, SPEF and the SDC of both modes are copied from the final stage; LEF and one
# Liberty model for each corner are written from the routed database.
export VIEWS_DIR = $(LAYOUT_DIR)/views
export VIEW_SDC  = $(VIEWS_DIR)/$(DESIGN_NAME)_views.sdc
VIEW_CORNERS     = slow typical fast

.PHONY: views
views: $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME)_,$(addsuffix .lib,$(VIEW_CORNERS))) $(LAYOUT_DIR)/final.gds
	cp $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef $(VIEWS_DIR)/
	cp constraints/$(DESIGN_NAME)_func.sdc constraints/$(DESIGN_NAME)_shift.sdc $(VIEWS_DIR)/
	test -s $(VIEWS_DIR)/$(DESIGN_NAME).lef
	ls -l $(VIEWS_DIR)

$(VIEW_SDC): $(SDC_FUNC) $(LAYOUT_DIR)/final.odb
	mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $(SDC_FUNC) > $@

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEW_SDC) $(FLOW_DIR)/views.tcl $(LAYOUT_DIR)/final.odb
	VIEW_CORNER=$* $(PNR_STAGE) -log $(LOGS)/views_$*.log $(FLOW_DIR)/views.tcl \
	  > $(LOGS)/views_$*.out 2>&1 || { tail -n 30 $(LOGS)/views_$*.out; exit 1; }
	test -s $@
