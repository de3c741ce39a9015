# ECO RUNS
# Synthesis of the patched RTL, the equivalence run that lists the changed points, and the
# equivalence of the ECO's netlists with the patched RTL. eco/eco.mk names the folders.

# The patched RTL takes the frozen synthesis script, settings and constraints.
# An ECO may add its own synthesis margin (eco/NAME/synth_margin.sdc) to the block's constraints.
ECO_SYNTH_MARGIN := $(wildcard eco/$(ECO)/synth_margin.sdc)
ECO_SYNTH_SDC    := $(ECO_DIR)/synth/$(TOP)_eco.sdc

ifneq ($(SYNTH_DIR),$(ECO_DIR)/synth)
$(ECO_SYNTH_NETLIST): $(ECO_DIR)/src.done tools/synth.tcl $(SYNTH_SDC) $(ECO_SYNTH_MARGIN)
	rm -rf $@ $(ECO_DIR)/synth/stages
	mkdir -p $(ECO_DIR)/synth
	cat $(SYNTH_SDC) $(ECO_SYNTH_MARGIN) > $(ECO_SYNTH_SDC)
	$(SYNTH) tools/synth.tcl $(ECO_DIR)/synth $(ECO_SYNTH_SDC) -- $(ECO_RTL) \
	  > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -n 40 $(ECO_DIR)/synth/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(ECO_DIR)/synth/synth.log
endif

# Changed points: the new netlist against the frozen one, registers paired by name, in one
# sweep that lists every compare point left. Exit 2 with that list is the expected answer; exit 0
# means that the patch changes nothing, and the cone script stops on it.
ECO_CONE_DIR := $(shell realpath -m $(ECO_DIR))/cone
strip_scan_out = perl -0pe 's{^(module\s+$(TOP)\s*\()(.*?)(\)\s*;)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); $$ports =~ s/,\s*scan_out\b|\bscan_out\s*,\s*//; "$$head$$ports$$tail"}mse; s{^(\s*)output(\s*\[\d+:\d+\])?\s*scan_out\s*;}{$$1wire$$2 scan_out;}m'

$(ECO_DIR)/cone/report.json: $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) tools/eco_cone.yaml
	rm -rf $(ECO_CONE_DIR)
	mkdir -p $(ECO_CONE_DIR)/in
	$(strip_scan_out) $(SYNTH_NETLIST) > $(ECO_CONE_DIR)/in/frozen.v
	$(strip_scan_out) $(ECO_SYNTH_NETLIST) > $(ECO_CONE_DIR)/in/patched.v
	sed "s|@LIBS@|'$(subst $(space),'$(comma) ',$(strip $(EQUIV_LIBS)))'|" tools/eco_cone.yaml > $(ECO_CONE_DIR)/job.yaml
	cd $(ECO_CONE_DIR) && { $(EQUIV) --config job.yaml > run.out 2>&1; echo $$? > exit_code; }
	tail -n 3 $(ECO_CONE_DIR)/run.out
	@case $$(cat $(ECO_CONE_DIR)/exit_code) in \
	  0|2) ;; \
	  *) echo "eco: the equivalence run gave no list of points (exit $$(cat $(ECO_CONE_DIR)/exit_code))"; exit 1;; \
	esac

# Equivalence of an ECO netlist with the patched RTL, with the patched synthesis as hints
ECO_EQUIV_NETLIST ?= $(ECO_LAYOUT)/7_route.v
ECO_EQUIV_NAME    ?= eco_equiv

.PHONY: eco-equiv
eco-equiv: $(ECO_EQUIV_NETLIST) $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_EQUIV_NETLIST) EQUIV_NAME=$(ECO_EQUIV_NAME) \
	  SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL)"
