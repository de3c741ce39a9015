# SETTINGS
include flow/config.mk

export FLOW_DIR = flow
export PLAN_TCL = $(LAYOUT_DIR)/floorplan_plan.tcl
export PYTHON   ?= python3
export OPENROAD ?= openroad

LOGS      = $(LAYOUT_DIR)/logs
PNR_STAGE = $(PNR) -threads $(PNR_THREADS) -no_init -exit

# TARGETS
.PHONY: floorplan scan-swap power-grid taps place place-reports place-picture \
        check-floorplan early-placed equiv-placed layout-stamps cts check-clocks global-route \
        detailed-route eco final gds route-check equiv-final

floorplan:     $(LAYOUT_DIR)/1_floorplan.odb
scan-swap:     $(LAYOUT_DIR)/2_scan.odb
power-grid:    $(LAYOUT_DIR)/3_power_grid.odb
taps:          $(LAYOUT_DIR)/4_taps.odb
place:         $(LAYOUT_DIR)/placed.odb place-reports place-picture
place-reports: $(LAYOUT_DIR)/reports/placement.txt
place-picture: $(LAYOUT_DIR)/placed.png
cts:           $(LAYOUT_DIR)/5_cts.odb
global-route:  $(LAYOUT_DIR)/6_global_route.odb
detailed-route: $(LAYOUT_DIR)/7_route.odb
eco:           $(LAYOUT_DIR)/8_eco.odb
final:         $(LAYOUT_DIR)/final.odb
gds:           $(LAYOUT_DIR)/final.gds

# STAMPS
# A stage runs again when the hash of its inputs changes: its scripts, its settings and the
# stamp of the stage before it. Every stamp is worked out on each call, but its file is rewritten
# only when the hash differs, so file dates alone never start a stage.
layout-stamps:

define stamp
	@mkdir -p $(LAYOUT_DIR) $(LOGS)
	@set -o pipefail; { $(foreach v,$(2),echo '$(v)=$($(v))';) sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@ changed"; fi
endef

# Runs a stage, keeps its log and its wall time, and shows the end of the log if it fails.
define run_stage
	@echo "layout: $(1)"
	@/usr/bin/time -f '%e' -o $(LOGS)/$(1).time $(PNR_STAGE) -log $(LOGS)/$(1).log $(FLOW_DIR)/$(1).tcl \
	  > $(LOGS)/$(1).out 2>&1 || { tail -n 30 $(LOGS)/$(1).out; exit 1; }
	@echo "layout: $(1) done in $$(cat $(LOGS)/$(1).time) s"
endef

FLOORPLAN_VARS   = DESIGN_NAME TECH_LEF CELL_LEFS MACRO_LEFS SITE CORE_UTILIZATION CORE_ASPECT CORE_ROWS \
                   CORE_MARGIN MACRO_HALO MACRO_GAP ENTRY_CHANNEL HEAD_CHANNEL_MIN HEAD_CHANNEL_MAX \
                   BAND_TRACK_STEP PT_COLUMNS PT_COLUMN_FILL EDGE_TRACK_STEP REG_PORT_CENTRE \
                   NORTH_BAND_UNITS MACRO_ROW_UNITS HEAD_AREA_UNITS REGION_FILL_MAX LANE_UNITS LANE_FILL
SCAN_VARS        = SCAN_ENABLE SCAN_TIE_CELL
POWER_GRID_VARS  = RAIL_WIDTH M5_STRAP M6_STRAP M6_BAND_STRAP M7_STRAP M8_STRAP M9_STRAP \
                   M6_M7_CUT_PITCH M8_M9_CUT_PITCH
TAPS_VARS        = TAP_CELL TAP_DISTANCE
PLACE_VARS       = SPEED_GRADE TAP_CELL SLOW_LIBS DONT_USE_CELLS M8_RESISTANCE M9_RESISTANCE SIGNAL_LAYERS CLOCK_LAYERS \
                   PNR_THREADS PLACE_DENSITY PLACE_SEED SCAN_CHAINS SCAN_MGMT_CHAIN SCAN_MGMT_CLOCK \
                   SCAN_CORE_CLOCK SCAN_LOCKUP_CELL SCAN_RESETS PORT_BUFFER SCAN_ENABLE
CORNER_VARS      = SPEED_GRADE CORNERS SLOW_LIBS FAST_LIBS DONT_USE_CELLS M8_RESISTANCE M9_RESISTANCE SIGNAL_LAYERS \
                   CLOCK_LAYERS PNR_THREADS
CTS_VARS         = $(CORNER_VARS) CLOCK_WIRE_LAYER CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_MAX_SLEW \
                   CLOCK_CLUSTER_DIAMETER CLOCK_MAX_SKEW MACRO_CLOCK_BUFFER CLOCK_DELAY_BUFFER \
                   MACRO_CLOCK_LEAD MACRO_CLOCK_FLOOR PORT_CLOCK_LEAD PORT_CLOCK_FLOOR PORT_CAPTURE_INPUTS SETUP_MARGIN \
                   SCAN_CHAINS SCAN_ORDER_PENALTY SCAN_ORDER_ALLOWANCE
GLOBAL_ROUTE_VARS = $(CORNER_VARS) SCAN_ENABLE ROUTE_ADJUSTMENT SLEW_MARGIN SETUP_MARGIN HOLD_MARGIN \
                    HOLD_DELAY_CELLS FILL_CELLS
DETAILED_ROUTE_VARS = $(CORNER_VARS)
ECO_VARS         = $(CORNER_VARS) PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS OPENROAD HOLD_DELAY_CELLS ECO_HOLD_MARGIN ECO_ROUNDS FILL_CELLS
FINAL_VARS       = $(CORNER_VARS) TAP_CELL PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS OPENROAD \
                   REPORT_CORNERS TYPICAL_LIBS
GDS_VARS         = TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS KLAYOUT_TECH GDS_ALLOW_EMPTY
REPORT_VARS      = REPORT_PATHS HEAD_MACROS ENTRY_MACROS BANK_RETURN WALKER_ENTRY

$(LAYOUT_DIR)/1_floorplan.stamp: $(NETLIST) layout-stamps
	$(call stamp,$(NETLIST) $(FLOW_DIR)/floorplan_plan.py $(FLOW_DIR)/floorplan.tcl \
	  $(FLOW_DIR)/load_design.tcl,$(FLOORPLAN_VARS))
$(LAYOUT_DIR)/2_scan.stamp: $(LAYOUT_DIR)/1_floorplan.stamp layout-stamps
	$(call stamp,$< $(FLOW_DIR)/scan_swap.tcl,$(SCAN_VARS))
$(LAYOUT_DIR)/3_power_grid.stamp: $(LAYOUT_DIR)/2_scan.stamp layout-stamps
	$(call stamp,$< $(FLOW_DIR)/power_grid.tcl,$(POWER_GRID_VARS))
$(LAYOUT_DIR)/4_taps.stamp: $(LAYOUT_DIR)/3_power_grid.stamp layout-stamps
	$(call stamp,$< $(FLOW_DIR)/taps.tcl,$(TAPS_VARS))
$(LAYOUT_DIR)/placed.stamp: $(LAYOUT_DIR)/4_taps.stamp layout-stamps
	$(call stamp,$< $(SDC_FUNC) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/load_timing.tcl \
	  $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/scan_chains.py,$(PLACE_VARS))
$(LAYOUT_DIR)/5_cts.stamp: $(LAYOUT_DIR)/placed.stamp layout-stamps
	$(call stamp,$< $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/load_corners.tcl \
	  $(FLOW_DIR)/load_shift.tcl $(FLOW_DIR)/scan_reorder.tcl $(FLOW_DIR)/scan_reorder.py,$(CTS_VARS))
$(LAYOUT_DIR)/6_global_route.stamp: $(LAYOUT_DIR)/5_cts.stamp layout-stamps
	$(call stamp,$< $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/load_corners.tcl \
	  $(FLOW_DIR)/load_shift.tcl $(PNR_HOOKS),$(GLOBAL_ROUTE_VARS))
$(LAYOUT_DIR)/7_route.stamp: $(LAYOUT_DIR)/6_global_route.stamp layout-stamps
	$(call stamp,$< $(SDC_FUNC) $(FLOW_DIR)/detailed_route.tcl $(FLOW_DIR)/load_corners.tcl,$(DETAILED_ROUTE_VARS))
$(LAYOUT_DIR)/8_eco.stamp: $(LAYOUT_DIR)/7_route.stamp layout-stamps
	$(call stamp,$< $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extraction.tcl $(FLOW_DIR)/extract.tcl $(PNR_HOOKS) \
	  $(FLOW_DIR)/load_corners.tcl $(FLOW_DIR)/load_shift.tcl,$(ECO_VARS))
$(LAYOUT_DIR)/final.stamp: $(LAYOUT_DIR)/8_eco.stamp layout-stamps
	$(call stamp,$< $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/extraction.tcl $(FLOW_DIR)/extract.tcl \
	  $(FLOW_DIR)/load_corners.tcl $(FLOW_DIR)/load_shift.tcl,$(FINAL_VARS))
$(LAYOUT_DIR)/gds.stamp: $(LAYOUT_DIR)/final.stamp layout-stamps
	$(call stamp,$< $(FLOW_DIR)/gds_merge.py,$(GDS_VARS))
$(LAYOUT_DIR)/reports.stamp: $(LAYOUT_DIR)/placed.stamp layout-stamps
	$(call stamp,$< $(FLOW_DIR)/place_reports.tcl,$(REPORT_VARS))
$(LAYOUT_DIR)/picture.stamp: $(LAYOUT_DIR)/placed.stamp layout-stamps
	$(call stamp,$< $(FLOW_DIR)/picture.tcl,)

# STAGES
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.stamp
	$(PYTHON) $(FLOW_DIR)/floorplan_plan.py --netlist $(NETLIST) --tcl $(PLAN_TCL) \
	  --json $(LAYOUT_DIR)/floorplan_plan.json | tee $(LOGS)/floorplan_plan.out
	$(call run_stage,floorplan)

$(LAYOUT_DIR)/2_scan.odb: $(LAYOUT_DIR)/2_scan.stamp | $(LAYOUT_DIR)/1_floorplan.odb
	$(call run_stage,scan_swap)

$(LAYOUT_DIR)/3_power_grid.odb: $(LAYOUT_DIR)/3_power_grid.stamp | $(LAYOUT_DIR)/2_scan.odb
	$(call run_stage,power_grid)

$(LAYOUT_DIR)/4_taps.odb: $(LAYOUT_DIR)/4_taps.stamp | $(LAYOUT_DIR)/3_power_grid.odb
	$(call run_stage,taps)

$(LAYOUT_DIR)/placed.odb: $(LAYOUT_DIR)/placed.stamp | $(LAYOUT_DIR)/4_taps.odb
	$(call run_stage,place)

$(LAYOUT_DIR)/5_cts.odb: $(LAYOUT_DIR)/5_cts.stamp | $(LAYOUT_DIR)/placed.odb
	$(call run_stage,cts)

$(LAYOUT_DIR)/6_global_route.odb: $(LAYOUT_DIR)/6_global_route.stamp | $(LAYOUT_DIR)/5_cts.odb
	$(call run_stage,global_route)

$(LAYOUT_DIR)/7_route.odb: $(LAYOUT_DIR)/7_route.stamp | $(LAYOUT_DIR)/6_global_route.odb
	$(call run_stage,detailed_route)

$(LAYOUT_DIR)/8_eco.odb: $(LAYOUT_DIR)/8_eco.stamp | $(LAYOUT_DIR)/7_route.odb
	$(call run_stage,eco)

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/final.stamp | $(LAYOUT_DIR)/8_eco.odb
	$(call run_stage,final)

# The cells' layouts are read where the kit keeps them; the merged file is written under build/.
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/gds.stamp | $(LAYOUT_DIR)/final.odb
	$(PYTHON) $(FLOW_DIR)/gds_merge.py --def $(LAYOUT_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ | tee $(LOGS)/gds_merge.out

$(LAYOUT_DIR)/reports/placement.txt: $(LAYOUT_DIR)/reports.stamp | $(LAYOUT_DIR)/placed.odb
	$(call run_stage,place_reports)
	@cat $@

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/picture.stamp | $(LAYOUT_DIR)/placed.odb
	PICTURE_DEF=$(LAYOUT_DIR)/placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(LOGS)/picture.out 2>&1 \
	  || { tail -n 20 $(LOGS)/picture.out; exit 1; }
	test -s $@

# CHECKS
check-floorplan: $(LAYOUT_DIR)/placed.odb
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py --def $(LAYOUT_DIR)/placed.def \
	  --plan $(LAYOUT_DIR)/floorplan_plan.json

# Insertion delay, skew, port register arrivals, clock slew and each macro's arrival beside its
# registers, on the tree stage with placement wires, or on another database (CLOCK_REPORT_DB) with
# its extracted parasitics (CLOCK_REPORT_SPEF).
CLOCK_REPORT_DB ?= $(LAYOUT_DIR)/5_cts.odb
CLOCK_REPORT_SPEF ?=
CLOCK_REPORT_NAME ?= clocks
# Not PNR_THREADS, which the stage stamps hold
CLOCK_REPORT_THREADS ?= $(PNR_THREADS)
check-clocks: $(CLOCK_REPORT_DB)
	CORNERS="slow typical fast" CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_SPEF=$(CLOCK_REPORT_SPEF) \
	  CLOCK_REPORT=$(LAYOUT_DIR)/reports/$(CLOCK_REPORT_NAME).txt \
	  $(PNR) -threads $(CLOCK_REPORT_THREADS) -no_init -exit -log $(LOGS)/$(CLOCK_REPORT_NAME).log $(FLOW_DIR)/clock_report.tcl \
	  > $(LOGS)/$(CLOCK_REPORT_NAME).out 2>&1 \
	  || { tail -n 30 $(LOGS)/$(CLOCK_REPORT_NAME).out; exit 1; }
	@cat $(LAYOUT_DIR)/reports/$(CLOCK_REPORT_NAME).txt

# The routed layout with its extracted parasitics, where the macros' lead over their writers counts
.PHONY: check-clocks-final
check-clocks-final: $(LAYOUT_DIR)/final.odb
	$(MAKE) --no-print-directory check-clocks CLOCK_REPORT_DB=$(LAYOUT_DIR)/final.odb \
	  CLOCK_REPORT_SPEF=$(LAYOUT_DIR)/final.spef CLOCK_REPORT_NAME=clocks_final CLOCK_REPORT_THREADS=2

early-placed: $(LAYOUT_DIR)/placed.odb
	$(MAKE) early EARLY_INPUT=$(LAYOUT_DIR)/placed.def EARLY_JOBS=4

equiv-placed: $(LAYOUT_DIR)/placed.odb
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_DIR)/placed.v EQUIV_NAME=equiv_placed

# The CI gate on the routed design: router markers, open nets, unconstrained ends, slack that the
# pending list doesn't hold, macros and supplies, all from the final stage's own checks.
route-check: $(LAYOUT_DIR)/final.odb
	$(PYTHON) $(FLOW_DIR)/route_check.py --checks $(LAYOUT_DIR)/reports/route_checks.txt \
	  --pending signoff/pending --design $(DESIGN_NAME)

equiv-final: $(LAYOUT_DIR)/final.odb
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_DIR)/final.v EQUIV_NAME=equiv_final
