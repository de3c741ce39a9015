# FINAL TIMING
# Each mode and corner of the final layout in an OpenROAD session of its own, with the parasitics
# read before the constraints, as sign-off times them; flow/final_timing.tcl gives the reason.
# make record-timing sets the table beside sign-off's figures. The sessions are independent:
# make -j 3 final-timing runs three at a time.
# TIMING_GRADE times the layout with another speed grade's constraints, in a folder of its own.
TIMING_GRADE   ?=
TIMING_NAME     = final_timing$(TIMING_GRADE:%=_%)
TIMING_DIR      = $(LAYOUT_DIR)/$(TIMING_NAME)
TIMING_MODES   = func shift
TIMING_CORNERS = slow typical fast
TIMING_THREADS = 2
TIMING_VARS    = TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS TYPICAL_LIBS FAST_LIBS OPENROAD TIMING_THREADS
TIMING_PARTS   = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/$(mode)_$(corner).tsv))
TIMING_SESSION = $(TIMING_GRADE:%=SPEED_GRADE=% )$(OPENROAD) -threads $(TIMING_THREADS) -no_init -no_splash -exit
TIMING_SEQ_LIBS = $(foreach lib,$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib)))

.PHONY: final-timing
final-timing: $(LAYOUT_DIR)/reports/$(TIMING_NAME).tsv

$(LAYOUT_DIR)/$(TIMING_NAME).stamp: $(LAYOUT_DIR)/final.stamp layout-stamps
	$(call stamp,$< $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_DIR)/final_timing_db.tcl $(FLOW_DIR)/final_timing.tcl \
	  $(FLOW_DIR)/gate_arcs.py,$(TIMING_VARS) TIMING_GRADE)

$(TIMING_DIR)/final.odb: $(LAYOUT_DIR)/$(TIMING_NAME).stamp | $(LAYOUT_DIR)/final.odb
	@mkdir -p $(TIMING_DIR)
	@echo "final timing: database"
	@TIMING_DB=$@ $(TIMING_SESSION) $(FLOW_DIR)/final_timing_db.tcl > $(TIMING_DIR)/database.log 2>&1 \
	  || { tail -n 20 $(TIMING_DIR)/database.log; exit 1; }

$(TIMING_DIR)/%.tsv: $(TIMING_DIR)/final.odb $(TIMING_DIR)/liberty.done
	@echo "final timing: $*"
	@rm -f $@
	@TIMING_DB=$< TIMING_LIB_DIR=$(TIMING_DIR)/liberty TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	  TIMING_TABLE=$@ TIMING_PATHS=$(TIMING_DIR)/$*_paths.txt $(TIMING_SESSION) $(FLOW_DIR)/final_timing.tcl \
	  > $(TIMING_DIR)/$*.log 2>&1 || { tail -n 20 $(TIMING_DIR)/$*.log; exit 1; }

# The sequential Liberty files with the clock gates' arcs as flow/gate_arcs.py explains.
$(TIMING_DIR)/liberty.done: $(LAYOUT_DIR)/$(TIMING_NAME).stamp
	@mkdir -p $(TIMING_DIR)
	@rm -f $@
	$(PYTHON) $(FLOW_DIR)/gate_arcs.py --out $(TIMING_DIR)/liberty $(TIMING_SEQ_LIBS)
	@touch $@

# Every part holds the same header and one setup and one hold row.
$(LAYOUT_DIR)/reports/$(TIMING_NAME).tsv: $(TIMING_PARTS)
	@mkdir -p $(dir $@)
	@set -e; head -n 1 $< > $@.new; \
	for part in $^; do \
	  cmp -s <(head -n 1 $$part) <(head -n 1 $<) || { echo "final timing: $$part has another header"; exit 1; }; \
	  test "$$(tail -n +2 $$part | grep -c .)" = 2 || { echo "final timing: $$part does not hold two rows"; exit 1; }; \
	  tail -n +2 $$part >> $@.new; \
	done
	@mv $@.new $@
	@cat $@

# Three sessions at a time, as continuous integration runs it
.PHONY: final-timing-parallel
final-timing-parallel:
	$(MAKE) -j 3 final-timing
