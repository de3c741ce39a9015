# TOOLS

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck
SIGNOFF := signoff

# Procedures that give the layout tool's own options to the flow's scripts
export PNR_HOOKS := tools/layout_hooks.tcl
export ECO_HOOKS := tools/eco_hooks.tcl

TOP       ?= grayling_mgt
BUILD     ?= build
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# SYNTHESIS

# SYNTH_PARAMETERS (NAME=VALUE ..) overrides top parameters in sizing trials,
# which also get their own SYNTH_DIR.
SYNTH_DIR        ?= $(BUILD)/synth
SYNTH_SDC        := constraints/$(TOP)_func.sdc
SYNTH_NETLIST    := $(SYNTH_DIR)/$(TOP).v
SYNTH_PARAMETERS ?=

.PHONY: synth
synth: $(SYNTH_NETLIST)

# The constraints follow the speed grade, whose stamp changes only with its value.
.PHONY: synth-grade
$(SYNTH_DIR)/grade.stamp: synth-grade
	@mkdir -p $(SYNTH_DIR)
	@echo '$(SPEED_GRADE)' | cmp -s - $@ || echo '$(SPEED_GRADE)' > $@

# The netlist takes the time at which synthesis started, so that a source
# edited during the run is newer and is synthesized again. An SDC line that
# synthesis could not run is only a warning there (SDC-002), so it fails here.
$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES) design.json $(SYNTH_DIR)/grade.stamp
	rm -rf $@ $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	touch $(SYNTH_DIR)/start.stamp
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_PARAMETERS) -- $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	touch -r $(SYNTH_DIR)/start.stamp $@
	grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log
	@! grep -h 'SDC-002' $(SYNTH_DIR)/synth.log || { rm -f $@; echo "synthesis: an SDC line was not run"; exit 1; }

# EQUIVALENCE

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs in in/. scan_out is taken off
# both designs because the layout rewires it to the chains.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_NAME    ?= equiv
EQUIV_DIR     := $(shell realpath -m $(BUILD))/$(EQUIV_NAME)
EQUIV_LIBS    := $(foreach vt,LVT RVT SLVT, \
                   $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                 $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeram7_256x32.lib
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 40 $(EQUIV_DIR)/ref.log; exit 1; }
	perl -0pe 's{^(module\s+$(TOP)\s*\()(.*?)(\)\s*;)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); $$ports =~ s/,\s*scan_out\b|\bscan_out\s*,\s*//; "$$head$$ports$$tail"}mse; s{^(\s*)output(\s*\[\d+:\d+\])?\s*scan_out\s*;}{$$1wire$$2 scan_out;}m' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	! grep -q '^\s*output.*\bscan_out\b' $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed "s|@LIBS@|'$(subst $(space),'$(comma) ',$(strip $(EQUIV_LIBS)))'|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && /usr/bin/time -f 'eqcheck wall %e s, peak %M kB' $(EQUIV) --config job.yaml

# EARLY SIGN-OFF

# The synthesized netlist until a placed DEF exists: make early EARLY_INPUT=DEF
EARLY_INPUT ?= $(SYNTH_NETLIST)
EARLY_JOBS  ?= 8

.PHONY: early
early: $(EARLY_INPUT)
	$(SIGNOFF) run signoff/$(TOP).toml -j $(EARLY_JOBS) --early $(EARLY_INPUT)

# RTL BENCH RUNS

# $(call bench_sim,TOP,PARAMETERS,FILES,PLUSARGS) compiles and runs an RTL bench at once in four
# states, with each NAME=VALUE of PARAMETERS given to the top. The exit code is 0 after a
# BENCH FAIL as well, so the caller must judge the log.
BENCH_SIM_THREADS := 1
bench_sim = $(SIM) sim --top $(1) $(addprefix -G ,$(2)) --timescale 1ns/1ps \
  --threads $(BENCH_SIM_THREADS) --build-threads $(BENCH_SIM_THREADS) $(3) $(4)

# A run with one simulation thread still keeps a second thread busy, so two runs side by side
# take four cores.
BENCH_SIM_JOBS := 2
