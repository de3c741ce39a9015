# DOCUMENT TABLES
# The macro map and the pin table are written from the final DEF into build/doc, and copied into
# doc/ by update-doc-tables. They name the layout by LAYOUT_COMMIT, as the hand-off views do.
DOC_BUILD     = $(BUILD)/doc
DOC_DEF      ?= $(LAYOUT_DIR)/final.def

.PHONY: bank-map pin-table doc-tables update-doc-tables

bank-map:
	@test -s "$(DOC_DEF)" || { echo "bank-map: FAIL, no DEF $(DOC_DEF)"; exit 1; }
	@mkdir -p $(DOC_BUILD)
	$(PYTHON) $(FLOW_DIR)/bank_map.py --def $(DOC_DEF) --lef $(MACRO_LEFS) $(CELL_LEFS) --rtl $(RTL_FILES) \
	  --top $(DESIGN_NAME) --commit '$(LAYOUT_COMMIT)' --out $(DOC_BUILD)/bank_map.rst

pin-table:
	@test -s "$(DOC_DEF)" || { echo "pin-table: FAIL, no DEF $(DOC_DEF)"; exit 1; }
	@mkdir -p $(DOC_BUILD)
	$(PYTHON) $(FLOW_DIR)/pin_table.py --def $(DOC_DEF) --rtl $(RTL_FILES) --top $(DESIGN_NAME) \
	  --commit '$(LAYOUT_COMMIT)' --out $(DOC_BUILD)/integration_pins.rst

doc-tables: bank-map pin-table

update-doc-tables: doc-tables
	cp $(DOC_BUILD)/bank_map.rst doc/bank_map.rst
	cp $(DOC_BUILD)/integration_pins.rst doc/integration_pins.rst
