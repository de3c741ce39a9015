# ECO REFERENCE NETLIST
# Sign-off's equivalence compares the ECO's layout with a synthesis of the patched RTL. The cone
# comes from a synthesis at the ECO's own margin, which also rebuilt logic outside the cone, and
# the SEC-DED decoders of that netlist against the unchanged 1.1 logic of the layout left 499
# registers undecided after 89 minutes. The reference is therefore synthesised with the block's own
# constraints, as the frozen netlist was, so that only the changed logic differs in form.
ECO_REFERENCE_DIR     := $(ECO_DIR)/synth_reference
ECO_REFERENCE_NETLIST := $(ECO_REFERENCE_DIR)/$(TOP).v

.PHONY: eco-reference
eco-reference: $(ECO_REFERENCE_NETLIST)

ifneq ($(SYNTH_DIR),$(ECO_REFERENCE_DIR))
$(ECO_REFERENCE_NETLIST): $(ECO_DIR)/src.done tools/synth.tcl $(SYNTH_SDC)
	rm -rf $@ $(ECO_REFERENCE_DIR)/stages
	mkdir -p $(ECO_REFERENCE_DIR)
	$(SYNTH) tools/synth.tcl $(ECO_REFERENCE_DIR) $(SYNTH_SDC) -- $(ECO_RTL) \
	  > $(ECO_REFERENCE_DIR)/synth.log 2>&1 || { tail -n 40 $(ECO_REFERENCE_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(ECO_REFERENCE_DIR)/synth.log
endif

eco-signoff: $(ECO_REFERENCE_NETLIST)
