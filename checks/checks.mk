# OWN CHECKS
LAYOUT_DIR          ?= build/layout
PYTHON              ?= python3
CHECKS_DIR          := $(BUILD)/checks

# The newest layout netlist and DEF, unless given. ls without a file would list the work tree,
# so an empty layout folder must give an empty name.
newest_file          = $(if $(wildcard $(1)),$(firstword $(shell ls -t $(wildcard $(1)))))
CHECK_NETLIST       ?= $(call newest_file,$(LAYOUT_DIR)/*.v)
CHECK_DEF           ?= $(call newest_file,$(LAYOUT_DIR)/*.def)
CHECK_FLOORPLAN_DEF ?= $(LAYOUT_DIR)/1_floorplan.def
CHECK_SCAN_TABLE    ?= $(LAYOUT_DIR)/scan_chains_cts.tsv

# Each netlist gets its own folder, named after the file
CHECK_RUN_DIR = $(CHECKS_DIR)/$(basename $(notdir $(CHECK_NETLIST)))

# LIMITS
SCAN_CHAIN_COUNT      := 16
SCAN_BALANCE_PCT      := 5
PASS_THROUGH_WIDTH    := 576
PASS_THROUGH_STAGES   := 3
SLVT_MAX_PCT          := 32
UTILISATION_PCT       := 57
UTILISATION_TOLERANCE := 0.5
RESET_TOGETHER_CYCLES := 8
CLOCK_PORTS           := clk mgmt_clk
UNGATED_LIST          := checks/ungated.txt

# KIT VIEWS
CHECKS_KIT     := $(FLOW_HOME)/platforms/asap7
CHECKS_LIBERTY := $(foreach vt,LVT SLVT RVT,$(wildcard $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_*.lib*))
CHECKS_LEF     := $(foreach vt,L SL R,$(CHECKS_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(CHECKS_KIT)/lef/fakeram_256x64.lef $(CHECKS_KIT)/lef/fakeram7_256x32.lef
CHECKS_MODELS  := $(wildcard rtl/models/*.v) $(wildcard tb/cells/*.v)

# A missing input fails the check
define check_need
	@test -s "$(1)" || { echo "$(2): FAIL, no input $(if $(1),$(1),(none found))"; exit 1; }
endef

# Cell models for the netlist, written from Liberty where the project has no model of its own
define check_cell_models
	mkdir -p $(CHECK_RUN_DIR)
	$(PYTHON) checks/cell_models.py --netlist $(CHECK_NETLIST) --liberty $(CHECKS_LIBERTY) \
	  --have $(CHECKS_MODELS) --out $(CHECK_RUN_DIR)/cells.v
endef

# $(call check_judge,LOG,WORDS,CHECK): the run exited 0 and printed WORDS PASS and no WORDS FAIL
define check_judge
	@if [ $$(cat $(1).status) -eq 0 ] && grep -qx '$(2) PASS' $(1) && ! grep -q '$(2) FAIL' $(1); then \
	  echo "$(3): PASS on $(CHECK_NETLIST)"; \
	else \
	  echo "$(3): FAIL on $(CHECK_NETLIST), see $(1)"; exit 1; \
	fi
endef

# TARGETS
.PHONY: checks check-scan-shift check-reset-x check-pass-through check-chains check-slvt \
        check-utilisation check-clock-gating check-clock-gating-bad

CHECK_RUNS = check-reset-x,CHECK_NETLIST=$(SYNTH_NETLIST) \
             check-reset-x,CHECK_NETLIST=$(CHECK_NETLIST) \
             check-scan-shift,CHECK_NETLIST=$(CHECK_NETLIST) \
             check-pass-through,CHECK_NETLIST=$(CHECK_NETLIST) \
             check-chains,CHECK_NETLIST=$(CHECK_NETLIST) \
             check-clock-gating,CHECK_NETLIST=$(SYNTH_NETLIST) \
             check-clock-gating,CHECK_NETLIST=$(CHECK_NETLIST) \
             check-clock-gating-bad,CHECK_NETLIST=$(CHECK_NETLIST) \
             check-slvt,CHECK_DEF=$(CHECK_DEF) \
             check-utilisation,CHECK_FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF)

# Every check runs even when one before it fails, and the table at the end says which ran.
checks:
	@mkdir -p $(CHECKS_DIR)
	@status=0; rm -f $(CHECKS_DIR)/summary.txt; \
	for run in $(CHECK_RUNS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$(echo $$run | tr ',' ' '); then result=pass; else result=FAIL; status=1; fi; \
	  printf '%-22s %-5s %4d s  %s\n' $${run%%,*} $$result $$(( $$(date +%s) - start )) \
	    "$$(echo $$run | cut -s -d, -f2- | sed 's/^[A-Z_]*=//')" >> $(CHECKS_DIR)/summary.txt; \
	done; \
	echo "checks at $$(git rev-parse --short HEAD 2>/dev/null):"; cat $(CHECKS_DIR)/summary.txt; \
	exit $$status

# SPEED GRADES
# The 1250 grade's design file differs from design.json only in the core clock's period and target.
GRADE_DESIGN := design_1250.json
GRADE_PERIOD := 0.800

.PHONY: check-grades
check-grades:
	$(PYTHON) checks/grades.py --base design.json --grade $(GRADE_DESIGN) --clock clk --period $(GRADE_PERIOD)

# SCAN SHIFT
check-scan-shift:
	$(call check_need,$(CHECK_NETLIST),$@)
	$(call check_need,$(CHECK_SCAN_TABLE),$@)
	$(check_cell_models)
	$(PYTHON) checks/scan_patterns.py --table $(CHECK_SCAN_TABLE) --chains $(SCAN_CHAIN_COUNT) \
	  --out $(CHECK_RUN_DIR)/scan_shift.hex
	printf '%s\n' $(CHECK_NETLIST) $(CHECK_RUN_DIR)/cells.v $(CHECKS_MODELS) checks/scan_shift_tb.sv \
	  > $(CHECK_RUN_DIR)/scan_shift.f
	$(call checks_sim,$(CHECK_RUN_DIR)/scan_shift.f,scan_shift_tb,+patterns=$(CHECK_RUN_DIR)/scan_shift.hex) \
	  > $(CHECK_RUN_DIR)/scan_shift.log 2>&1; echo $$? > $(CHECK_RUN_DIR)/scan_shift.log.status
	@tail -n 40 $(CHECK_RUN_DIR)/scan_shift.log
	$(call check_judge,$(CHECK_RUN_DIR)/scan_shift.log,SCAN SHIFT,$@)

# FOUR-STATE RESET
check-reset-x:
	$(call check_need,$(CHECK_NETLIST),$@)
	$(check_cell_models)
	printf '%s\n' $(CHECK_NETLIST) $(CHECK_RUN_DIR)/cells.v $(CHECKS_MODELS) checks/reset_x_tb.sv \
	  > $(CHECK_RUN_DIR)/reset_x.f
	$(call checks_sim,$(CHECK_RUN_DIR)/reset_x.f,reset_x_tb,+together_cycles=$(RESET_TOGETHER_CYCLES)) \
	  > $(CHECK_RUN_DIR)/reset_x.log 2>&1; echo $$? > $(CHECK_RUN_DIR)/reset_x.log.status
	@tail -n 40 $(CHECK_RUN_DIR)/reset_x.log
	$(call check_judge,$(CHECK_RUN_DIR)/reset_x.log,RESET X,$@)

# STRUCTURE
check-pass-through:
	$(call check_need,$(CHECK_NETLIST),$@)
	$(PYTHON) checks/structure.py pass-through --netlist $(CHECK_NETLIST) --lef $(CHECKS_LEF) \
	  --width $(PASS_THROUGH_WIDTH) --stages $(PASS_THROUGH_STAGES) --clock clk

check-chains:
	$(call check_need,$(CHECK_NETLIST),$@)
	$(call check_need,$(CHECK_SCAN_TABLE),$@)
	$(PYTHON) checks/structure.py chains --netlist $(CHECK_NETLIST) --lef $(CHECKS_LEF) \
	  --table $(CHECK_SCAN_TABLE) --chains $(SCAN_CHAIN_COUNT) --balance-pct $(SCAN_BALANCE_PCT)

check-slvt:
	$(call check_need,$(CHECK_DEF),$@)
	$(PYTHON) checks/structure.py slvt --def $(CHECK_DEF) --max-pct $(SLVT_MAX_PCT)

check-utilisation:
	$(call check_need,$(CHECK_FLOORPLAN_DEF),$@)
	$(PYTHON) checks/structure.py utilisation --def $(CHECK_FLOORPLAN_DEF) --lef $(CHECKS_LEF) \
	  --target-pct $(UTILISATION_PCT) --tolerance-pct $(UTILISATION_TOLERANCE)

# CLOCK GATING
CLOCK_GATING = $(PYTHON) checks/clock_gating.py --lef $(CHECKS_LEF) --clocks $(CLOCK_PORTS) \
  --exclude-unit u_pass_through

check-clock-gating:
	$(call check_need,$(CHECK_NETLIST),$@)
	mkdir -p $(CHECK_RUN_DIR)
	$(CLOCK_GATING) --netlist $(CHECK_NETLIST) --list $(UNGATED_LIST) --out $(CHECK_RUN_DIR)/ungated.tsv

# Three bad inputs, each of which must fail for its own reason: a walker entry flop clocked
# straight from clk, the reset synchronisers left off the list, and a list line matching nothing.
GATING_BAD_DIR = $(CHECK_RUN_DIR)/clock_gating_bad
GATING_BAD_FLOP = u_walker_pool.g_walker[0].u_walker.entry[0]

check-clock-gating-bad:
	$(call check_need,$(CHECK_NETLIST),$@)
	rm -rf $(GATING_BAD_DIR)
	mkdir -p $(GATING_BAD_DIR)
	perl -0pe 's/(\\\Q$(GATING_BAD_FLOP)\E\$$\S*\s*\([^;]*?\.CLK\()[^)]*/$${1}clk /' \
	  $(CHECK_NETLIST) > $(GATING_BAD_DIR)/rewired.v
	! cmp -s $(CHECK_NETLIST) $(GATING_BAD_DIR)/rewired.v
	grep -v '^u_{core,mgmt}_reset' $(UNGATED_LIST) > $(GATING_BAD_DIR)/no_reset.txt
	! cmp -s $(UNGATED_LIST) $(GATING_BAD_DIR)/no_reset.txt
	{ cat $(UNGATED_LIST); echo 'u_intake.no_such_register  A line that matches nothing.'; } \
	  > $(GATING_BAD_DIR)/extra.txt
	! $(CLOCK_GATING) --netlist $(GATING_BAD_DIR)/rewired.v --list $(UNGATED_LIST) \
	  > $(GATING_BAD_DIR)/rewired.log 2>&1
	! $(CLOCK_GATING) --netlist $(CHECK_NETLIST) --list $(GATING_BAD_DIR)/no_reset.txt \
	  > $(GATING_BAD_DIR)/no_reset.log 2>&1
	! $(CLOCK_GATING) --netlist $(CHECK_NETLIST) --list $(GATING_BAD_DIR)/extra.txt \
	  > $(GATING_BAD_DIR)/extra.log 2>&1
	grep -F 'ungated register $(GATING_BAD_FLOP)$$' $(GATING_BAD_DIR)/rewired.log
	grep -F 'ungated register u_core_reset.u_sync.meta' $(GATING_BAD_DIR)/no_reset.log
	grep -F 'u_intake.no_such_register matches no ungated register' $(GATING_BAD_DIR)/extra.log
	test $$(grep -lx 'clock-gating: FAIL' $(GATING_BAD_DIR)/*.log | wc -l) -eq 3
	@echo "$@: PASS, all three bad inputs failed on $(CHECK_NETLIST)"

# HAND-OFF VIEWS
# The abstract against the DEF, and port slack through each Liberty model against the netlist with
# its parasitics, at SS and FF, one session a side and corner.
CHECK_VIEWS         ?= $(CHECKS_DIR)/views
CHECK_VIEW_LEF      ?= $(VIEWS_DIR)/$(DESIGN_NAME).lef
CHECK_VIEW_DEF      ?= $(VIEWS_DIR)/$(DESIGN_NAME).def
CHECK_VIEW_MODELS   ?= $(VIEWS_DIR)
VIEW_TIMING_CORNERS := slow fast
VIEW_WRAPPER_TOP    := $(DESIGN_NAME)_wrapper
# Model and netlist agree within 5 ps or 2% of the port clock's period, whichever is more
VIEW_TIMING_LEAST_PS  := 5
VIEW_TIMING_SHARE     := 0.02
# VIEW_TIMING_CRPR=0 times the netlist without reconvergence credit, which the model cannot carry
VIEW_TIMING_CRPR      ?= 1

.PHONY: check-abstract check-model-timing check-views-bad

check-abstract:
	$(call check_need,$(CHECK_VIEW_LEF),$@)
	$(call check_need,$(CHECK_VIEW_DEF),$@)
	$(PYTHON) checks/views.py abstract --lef $(CHECK_VIEW_LEF) --def $(CHECK_VIEW_DEF)

# The outline and pins of release 1.2, which every later layout keeps
CHECK_PINS_REFERENCE := views/counter_clear/$(DESIGN_NAME).lef

.PHONY: check-pins
check-pins:
	$(call check_need,$(CHECK_VIEW_LEF),$@)
	$(PYTHON) checks/views.py pins --reference $(CHECK_PINS_REFERENCE) --lef $(CHECK_VIEW_LEF)

check-model-timing:
	$(call check_need,$(LAYOUT_DIR)/final.odb,$@)
	$(call check_need,$(LAYOUT_DIR)/final.spef,$@)
	$(call check_need,$(CHECK_VIEW_LEF),$@)
	mkdir -p $(CHECK_VIEWS) $(LOGS)
	set -e; for corner in $(VIEW_TIMING_CORNERS); do \
	  test -s $(CHECK_VIEW_MODELS)/$(DESIGN_NAME)_$$corner.lib || { echo "$@: FAIL, no model for $$corner"; exit 1; }; \
	  VIEW_CORNER=$$corner VIEW_TIMING_SIDE=netlist VIEW_TIMING_OUT=$(CHECK_VIEWS)/netlist_$$corner.tsv \
	    VIEW_TIMING_CRPR=$(VIEW_TIMING_CRPR) \
	    $(PNR_STAGE) -log $(LOGS)/view_timing_netlist_$$corner.log checks/view_timing.tcl \
	    > $(LOGS)/view_timing_netlist_$$corner.out 2>&1 || { tail -n 30 $(LOGS)/view_timing_netlist_$$corner.out; exit 1; }; \
	  $(PYTHON) checks/views.py wrapper --liberty $(CHECK_VIEW_MODELS)/$(DESIGN_NAME)_$$corner.lib \
	    --top $(VIEW_WRAPPER_TOP) --out $(CHECK_VIEWS)/wrapper_$$corner.v; \
	  VIEW_CORNER=$$corner VIEW_TIMING_SIDE=model VIEW_TIMING_OUT=$(CHECK_VIEWS)/model_$$corner.tsv \
	    VIEW_LEF=$(CHECK_VIEW_LEF) VIEW_LIB=$(CHECK_VIEW_MODELS)/$(DESIGN_NAME)_$$corner.lib \
	    VIEW_WRAPPER=$(CHECK_VIEWS)/wrapper_$$corner.v VIEW_WRAPPER_TOP=$(VIEW_WRAPPER_TOP) \
	    VIEW_REFERENCES=$(CHECK_VIEWS)/netlist_$$corner.tsv \
	    $(PNR_STAGE) -log $(LOGS)/view_timing_model_$$corner.log checks/view_timing.tcl \
	    > $(LOGS)/view_timing_model_$$corner.out 2>&1 || { tail -n 30 $(LOGS)/view_timing_model_$$corner.out; exit 1; }; \
	done
	$(PYTHON) checks/views.py timing --least $(VIEW_TIMING_LEAST_PS) --share $(VIEW_TIMING_SHARE) --out $(CHECK_VIEWS)/model_timing.tsv \
	  --netlist $(foreach corner,$(VIEW_TIMING_CORNERS),$(CHECK_VIEWS)/netlist_$(corner).tsv) \
	  --model $(foreach corner,$(VIEW_TIMING_CORNERS),$(CHECK_VIEWS)/model_$(corner).tsv)

# SPOILED VIEWS
# Each view check runs on inputs spoiled on purpose, and the target passes only when every check
# fails and names the fault. The spoiled inputs are:
# - an abstract with a wrong height
# - an abstract with a renamed pin, a pin on another layer and a pin moved to the south edge, which
#   the pin check against release 1.2 must also catch
# - the fast model in place of the slow one
# - a committed slow model and manifest that differ from the rebuilt ones
CHECK_VIEWS_BAD := $(CHECKS_DIR)/views_bad
SUBMAKE          = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

check-views-bad:
	rm -rf $(CHECK_VIEWS_BAD)
	mkdir -p $(CHECK_VIEWS_BAD)/models $(CHECK_VIEWS_BAD)/saved
	sed -E 's/^(  SIZE [0-9.]+ BY )/\11/' $(CHECK_VIEW_LEF) > $(CHECK_VIEWS_BAD)/size.lef
	! $(SUBMAKE) check-abstract CHECK_VIEW_LEF=$(CHECK_VIEWS_BAD)/size.lef > $(CHECK_VIEWS_BAD)/size.log 2>&1
	grep -q 'SIZE .*, the DEF.s die' $(CHECK_VIEWS_BAD)/size.log
	sed -E -e 's/^(  (PIN|END) )desc_valid$$/\1desc_valid_x/' -e '/^  PIN clk$$/,/^  END clk$$/s/LAYER M5/LAYER M4/' \
	  -e '/^  PIN rst_n$$/,/^  END rst_n$$/s/RECT +([0-9.]+) [0-9.]+ ([0-9.]+) [0-9.]+ ;/RECT \1 0 \2 0.4 ;/' \
	  $(CHECK_VIEW_LEF) > $(CHECK_VIEWS_BAD)/pins.lef
	! $(SUBMAKE) check-abstract CHECK_VIEW_LEF=$(CHECK_VIEWS_BAD)/pins.lef > $(CHECK_VIEWS_BAD)/pins.log 2>&1
	grep -q 'desc_valid: a DEF port with no LEF pin' $(CHECK_VIEWS_BAD)/pins.log
	grep -q 'clk: layer M4 in the LEF, M5 in the DEF' $(CHECK_VIEWS_BAD)/pins.log
	grep -q 'rst_n: south edge in the LEF, north in the DEF' $(CHECK_VIEWS_BAD)/pins.log
	! $(SUBMAKE) check-pins CHECK_VIEW_LEF=$(CHECK_VIEWS_BAD)/pins.lef > $(CHECK_VIEWS_BAD)/moved.log 2>&1
	grep -q 'rst_n: shapes .* the reference' $(CHECK_VIEWS_BAD)/moved.log
	grep -q 'desc_valid: a reference pin missing' $(CHECK_VIEWS_BAD)/moved.log

	cp $(CHECK_VIEW_MODELS)/$(DESIGN_NAME)_fast.lib $(CHECK_VIEWS_BAD)/models/$(DESIGN_NAME)_slow.lib
	cp $(CHECK_VIEW_MODELS)/$(DESIGN_NAME)_fast.lib $(CHECK_VIEWS_BAD)/models/$(DESIGN_NAME)_fast.lib
	! $(SUBMAKE) check-model-timing CHECK_VIEW_MODELS=$(CHECK_VIEWS_BAD)/models CHECK_VIEWS=$(CHECK_VIEWS_BAD)/timing \
	  > $(CHECK_VIEWS_BAD)/timing.log 2>&1
	grep -q '^  slow setup .* more than' $(CHECK_VIEWS_BAD)/timing.log

	cp $(VIEWS_SAVED)/* $(CHECK_VIEWS_BAD)/saved/
	sed -i 's/^  nom_temperature : .*/  nom_temperature : 25.0;/' $(CHECK_VIEWS_BAD)/saved/$(DESIGN_NAME)_slow.lib
	sed -E -i '3s/\t[0-9]+\t/\t1\t/' $(CHECK_VIEWS_BAD)/saved/manifest.tsv
	! $(PYTHON) checks/views.py same --committed $(CHECK_VIEWS_BAD)/saved --built $(VIEWS_DIR) \
	  --files $(notdir $(VIEW_MODELS)) manifest.tsv > $(CHECK_VIEWS_BAD)/same.log 2>&1
	grep -q '$(DESIGN_NAME)_slow.lib: differs' $(CHECK_VIEWS_BAD)/same.log
	grep -q 'manifest.tsv: differs' $(CHECK_VIEWS_BAD)/same.log
	@echo "check-views-bad: every view check failed on its spoiled input, see $(CHECK_VIEWS_BAD)"
