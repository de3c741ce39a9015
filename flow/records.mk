# RUN RECORDS
# Fragments for runs/ from a layout and a whole sign-off run. The targets name no layout file as a
# prerequisite, so they never start a layout stage. A missing input stops the script instead.
SIGNOFF_OUT   ?= $(BUILD)/signoff/$(TOP)
RECORD_DIR    ?= runs
RECORD_LAYOUT ?= the layout in $(LAYOUT_DIR) at commit $(shell git rev-parse --short HEAD)
RECORD_RUN    ?= $(RECORD_LAYOUT) and its whole sign-off run
HOLD_CENSUS   ?= $(RECORD_DIR)/hold_census.rst

.PHONY: records record-paths record-hold record-timing record-drc record-power

records: record-paths record-hold record-timing record-power

PATHS_NAME  ?= signoff_paths
PATHS_TITLE ?= Worst paths
record-paths:
	$(PYTHON) $(FLOW_DIR)/worst_paths.py --signoff $(SIGNOFF_OUT) --run "$(RECORD_RUN)" --title "$(PATHS_TITLE)" \
	  --out $(RECORD_DIR)/$(PATHS_NAME).rst

record-hold:
	$(PYTHON) $(FLOW_DIR)/hold_census.py --netlist $(LAYOUT_DIR)/final.v --def $(LAYOUT_DIR)/final.def \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --lockup-cell $(SCAN_LOCKUP_CELL) --tap-cell $(TAP_CELL) \
	  --fill-cells $(FILL_CELLS) --run "$(RECORD_LAYOUT)" --out $(HOLD_CENSUS)

# RECORD_GRADE=1125 sets the 1.125 GHz run against the flow timed at that grade
# (make final-timing TIMING_GRADE=1125).
RECORD_GRADE ?=
record-timing:
	$(PYTHON) $(FLOW_DIR)/timing_compare.py --layout $(LAYOUT_DIR) --signoff $(SIGNOFF_OUT) \
	  --run "$(RECORD_RUN)" --flow-table final_timing$(RECORD_GRADE:%=_%).tsv \
	  $(if $(RECORD_GRADE),--grade $(RECORD_GRADE) --title "Flow against sign-off at $(RECORD_GRADE)") \
	  --out $(RECORD_DIR)/signoff_timing$(RECORD_GRADE:%=_%).rst

record-power:
	$(PYTHON) $(FLOW_DIR)/power_split.py --instances $(SIGNOFF_OUT)/power/instances.tsv --run "$(RECORD_RUN)" \
	  --out $(RECORD_DIR)/power_split.rst

# Windows that the sampled DRC of each run read: NAME=FOLDER of a sign-off output, one per run
DRC_RUNS ?= default=$(SIGNOFF_OUT)
DRC_RECORD_JOBS ?= 4

record-drc:
	$(PYTHON) $(FLOW_DIR)/drc_windows.py $(addprefix --run ,$(DRC_RUNS)) --text "$(RECORD_RUN)" \
	  --def $(LAYOUT_DIR)/final.def --lef $(MACRO_LEFS) --jobs $(DRC_RECORD_JOBS) \
	  --out $(RECORD_DIR)/drc_windows.rst

# The windows that the ECO changed, and which drc draws on its GDS read them
ECO_DRC_RUNS ?=
.PHONY: eco-windows eco-record-drc
eco-windows:
	$(PYTHON) $(FLOW_DIR)/eco_windows.py --start $(LAYOUT_DIR)/final.def --final $(ECO_LAYOUT)/final.def \
	  --columns 31 --rows 16 --out $(ECO_DIR)/changed_windows.tsv

eco-record-drc: eco-windows
	$(PYTHON) $(FLOW_DIR)/drc_windows.py $(addprefix --run ,$(ECO_DRC_RUNS)) --text "$(RECORD_RUN)" \
	  --def $(ECO_LAYOUT)/final.def --lef $(MACRO_LEFS) --jobs $(DRC_RECORD_JOBS) \
	  --changed $(ECO_DIR)/changed_windows.tsv --out $(RECORD_DIR)/drc_windows_$(ECO).rst
