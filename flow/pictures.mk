# PICTURES
# PICTURE_RUN names the layout or sign-off run in the titles and in the names of the kept copies.
# The unit picture gives one colour a unit, at most eight. Cells whose names start with none of
# these, among them the clock tree, hold and repair buffers, stay grey.
export PICTURE_UNITS = intake=u_intake.* walkers=u_walker_pool.* bank_arbiters=g_bank*.u_bank_arbiter.* \
                       bank_channels=g_bank*.u_entry_bank.* lanes=g_lane* splice_engine=u_splice_engine.* \
                       register_port=u_reg_port.* pass-through=u_pass_through.*
export PICTURE_WIDTH = 1200
SIGNOFF_DIR   ?= $(BUILD)/signoff/$(TOP)
PICTURES_DIR  ?= $(BUILD)/pictures
PICTURE_RUN   ?=
SUPPLY_RAIL   ?= VDD
RAILS         ?= VDD VSS
PICTURE_NAMES  = units congestion $(addprefix drop_,$(RAILS))
PICTURE_LOGS   = $(PICTURES_DIR)/logs
PICTURE_DATA   = $(PICTURES_DIR)/data
LAYOUT_TITLE   = $(if $(PICTURE_RUN),layout $(PICTURE_RUN))
SIGNOFF_TITLE  = $(if $(PICTURE_RUN),sign-off run $(PICTURE_RUN))

.PHONY: pictures picture-units picture-congestion picture-drop pictures-keep

pictures: picture-units picture-congestion picture-drop
	@ls -l $(addprefix $(PICTURES_DIR)/,$(addsuffix .png,$(PICTURE_NAMES)))

# A missing input fails the picture
define picture_need
	@test -s "$(1)" || { echo "$(2): FAIL no input $(1)"; exit 1; }
endef

# The window's session can hang on a fault and always exits with 0, so it has a time limit and
# passes only with its closing line and the picture.
picture-units:
	$(call picture_need,$(LAYOUT_DIR)/final.def,$@)
	@mkdir -p $(PICTURE_LOGS)
	rm -f $(PICTURES_DIR)/units_full.png
	PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_PNG=$(abspath $(PICTURES_DIR))/units_full.png \
	  PICTURE_RUN="$(LAYOUT_TITLE)" QT_QPA_PLATFORM=offscreen \
	  timeout 900 $(OPENROAD) -gui -no_init -no_splash $(FLOW_DIR)/picture_units.tcl > $(PICTURE_LOGS)/units.out 2>&1 \
	  || { tail -n 20 $(PICTURE_LOGS)/units.out; exit 1; }
	@grep '^units:\|^picture:' $(PICTURE_LOGS)/units.out
	@grep -qx 'picture: done' $(PICTURE_LOGS)/units.out || { echo "$@: FAIL, see $(PICTURE_LOGS)/units.out"; exit 1; }
	$(call picture_need,$(PICTURES_DIR)/units_full.png,$@)
	$(PYTHON) $(FLOW_DIR)/png_palette.py --in $(PICTURES_DIR)/units_full.png --out $(PICTURES_DIR)/units.png

picture-congestion: PNR_THREADS = 1
picture-congestion:
	$(call picture_need,$(LAYOUT_DIR)/6_global_route.odb,$@)
	@mkdir -p $(PICTURE_LOGS) $(PICTURE_DATA)
	rm -f $(PICTURES_DIR)/congestion.png
	CONGESTION_DB=$(LAYOUT_DIR)/6_global_route.odb CONGESTION_TABLE=$(PICTURE_DATA)/congestion.tsv \
	  CONGESTION_MACROS=$(PICTURE_DATA)/macros.tsv \
	  $(PNR_STAGE) -log $(PICTURE_LOGS)/congestion.log $(FLOW_DIR)/congestion_dump.tcl \
	  > $(PICTURE_LOGS)/congestion.out 2>&1 || { tail -n 20 $(PICTURE_LOGS)/congestion.out; exit 1; }
	$(PYTHON) $(FLOW_DIR)/congestion_map.py --gcells $(PICTURE_DATA)/congestion.tsv \
	  --macros $(PICTURE_DATA)/macros.tsv --layers $(SIGNAL_LAYERS) --adjustment $(ROUTE_ADJUSTMENT) \
	  --run "$(LAYOUT_TITLE)" --out $(PICTURES_DIR)/congestion.png

# Drop is in % of the supply rail's nominal voltage, on the layout that the sign-off run read.
picture-drop:
	@mkdir -p $(PICTURES_DIR)
	@for rail in $(RAILS); do \
	  rm -f $(PICTURES_DIR)/drop_$$rail.png; \
	  $(PYTHON) $(FLOW_DIR)/drop_map.py --voltages $(SIGNOFF_DIR)/ir/$$rail.voltage.csv \
	    --rail-log $(SIGNOFF_DIR)/ir/$$rail.log --supply-log $(SIGNOFF_DIR)/ir/$(SUPPLY_RAIL).log \
	    --def $(SIGNOFF_DIR)/layout/final.def --lef $(MACRO_LEFS) --limits signoff/$(TOP).limits.toml \
	    --run "$(SIGNOFF_TITLE)" --out $(PICTURES_DIR)/drop_$$rail.png || exit 1; \
	done

pictures-keep:
	@test -n "$(PICTURE_RUN)" || { echo "pictures-keep: FAIL no PICTURE_RUN to name the copies"; exit 1; }
	@mkdir -p runs/pictures
	@for name in $(PICTURE_NAMES); do \
	  test -s $(PICTURES_DIR)/$$name.png || { echo "pictures-keep: FAIL no $(PICTURES_DIR)/$$name.png"; exit 1; }; \
	  cp $(PICTURES_DIR)/$$name.png runs/pictures/$${name}_$(PICTURE_RUN).png; \
	  echo "runs/pictures/$${name}_$(PICTURE_RUN).png"; \
	done
