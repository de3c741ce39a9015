# DESIGN
export DESIGN_NAME      = grayling_mgt
export NETLIST          ?= build/synth/grayling_mgt.v
export SDC_FUNC         ?= constraints/grayling_mgt_func.sdc
export SDC_SHIFT        ?= constraints/grayling_mgt_shift.sdc
export LAYOUT_DIR       ?= build/layout
# The speed grade whose constraints the flow reads: 1125 (0.888 ns) or 1250 (0.800 ns)
export SPEED_GRADE      ?= 1250

# KIT
# Synthesis maps to LVT and SLVT only, so the layout reads no RVT view either.
export PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF         = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS        = $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS       = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export SLOW_LIBS        = $(foreach vt,LVT SLVT,\
                            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
# The macros have a typical view only, which serves every corner; the SDC derates it by 10%.
export TYPICAL_LIBS     = $(subst _SS_,_TT_,$(SLOW_LIBS))
export FAST_LIBS        = $(subst _SS_,_FF_,$(SLOW_LIBS))
export SITE             = asap7sc7p5t
export DONT_USE_CELLS   = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICG*DC*

# The kit's RC file gives M8 and M9 no resistance; these are the extraction rules' values.
export M8_RESISTANCE    = 8.4e-3
export M9_RESISTANCE    = 8.9e-3

# FLOORPLAN
# The core margin is 8 rows north and south and twice that west and east, so die and core are
# both 2:1. The halo leaves 10 um of row in a 14 um entry channel.
export CORE_UTILIZATION = 0.57
export CORE_ASPECT      = 2.0
# The outline of release 1.0 (die 304.02 x 152.01 um), which the chip floorplan holds. The netlist
# at 0.800 ns is 0.4% larger, and the utilization alone would round to one more row.
export CORE_ROWS        = 547
export CORE_MARGIN      = 2.16
export MACRO_HALO       = 2.0
# Macros that touch break M4 spacing where their pin edges meet the next macro's obstruction, so
# the two macro rows, and the heads and the wings, stand this far apart.
export MACRO_GAP        = 0.96
export ENTRY_CHANNEL    = 14.0
export HEAD_CHANNEL_MIN = 6.0
export HEAD_CHANNEL_MAX = 14.0
export BAND_TRACK_STEP  = 2
export PT_COLUMNS       = 0.1 0.5 0.9
export PT_COLUMN_FILL   = 0.5
export EDGE_TRACK_STEP  = 4
export REG_PORT_CENTRE  = 0.85
export NORTH_BAND_UNITS = u_intake* u_reg_port* u_splice_engine* u_stat_counters* u_pass_through* \
                          u_core_reset* u_mgmt_reset*
export MACRO_ROW_UNITS  = g_bank*u_entry_bank*
export HEAD_AREA_UNITS  = u_head_table*
export REGION_FILL_MAX  = 0.7
export LANE_UNITS       = g_lane*
export LANE_FILL        = 0.3
# Global routing runs on M2 to M7; M1 serves only the cells' own pins.
export SIGNAL_LAYERS    = M2-M7
export CLOCK_LAYERS     = M4-M7

# SCAN
export SCAN_ENABLE      = scan_en
export SCAN_TIE_CELL    = TIELOx1_ASAP7_75t_L

# POWER GRID
# Straps are given as width, pitch and offset in um.
export RAIL_WIDTH       = 0.018
export M5_STRAP         = 0.12 5.4 0.3
export M6_STRAP         = 0.288 5.4 0.513
# The band's M6 straps lie on the free tracks between the bus wires, at y = 0.08 + 0.128k from
# the die's origin; the offset counts from the core's, 2.16 um up.
export M6_BAND_STRAP    = 0.032 2.56 116.832
export M7_STRAP         = 0.544 10.8 2.0
export M8_STRAP         = 1.6 10.8 3.0
export M9_STRAP         = 1.6 10.8 3.0
export M6_M7_CUT_PITCH  = 0.078
export M8_M9_CUT_PITCH  = 0.114

# TAPS
# Taps at most 25 um apart along a row keep every cell inside the kit's 30 um rule.
export TAP_CELL         = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE     = 25

# PLACEMENT
export PNR_THREADS      = 8
export PLACE_DENSITY    = 0.62
export PLACE_SEED       = 1
export SCAN_CHAINS      = 16
export SCAN_BALANCE     = 0.05
export SCAN_MGMT_CHAIN  = 15
export SCAN_MGMT_CLOCK  = mgmt_clk
export SCAN_CORE_CLOCK  = clk
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_RESETS      = rst_n mgmt_rst_n
export PORT_BUFFER      = BUFx4_ASAP7_75t_L
export REPORT_PATHS     = 20
export HEAD_MACROS      = u_head_table.g_head*.u_macro
export ENTRY_MACROS     = g_bank*.u_entry_bank.u_sram_sub*.u_macro
export BANK_RETURN      = g_bank*u_entry_bank*
export WALKER_ENTRY     = *walker*

# CLOCK TREE
# Both repair corners are loaded in one session from here on; the typical one serves the clock
# slew report only.
export CORNERS          = slow fast
export CLOCK_WIRE_LAYER = M5
export CLOCK_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_BUFFERS    = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CLOCK_MAX_SLEW   = 50
export CLOCK_CLUSTER_DIAMETER = 40
export CLOCK_MAX_SKEW   = 40
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# The management tree is delayed at its root by a chain of these until it arrives with the core tree.
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
# Planned skew (ps at SS). Each macro pair is clocked the lead ahead of the earlier of its write and
# read registers, and the registers that capture these inputs the lead ahead of the mean arrival,
# but none of them more than the floor ahead. Sign-off keeps port registers within 5% of the period
# of the mean (40.0 ps at 0.800 ns), and the routed tree moved them by up to 10 ps from this
# estimate, so the port floor stays 15 ps inside that band. A macro clocked 80 ps ahead of its
# registers still left the transport stage (H1) 46 ps of setup slack.
export MACRO_CLOCK_LEAD  = 20
export MACRO_CLOCK_FLOOR = 60
export PORT_CLOCK_LEAD   = 15
export PORT_CLOCK_FLOOR  = 25
export PORT_CAPTURE_INPUTS = pt_in[*] desc_valid desc_data[*] rep_credit[*]
export SETUP_MARGIN     = 10
# Hold is first repaired at global routing, with this margin (ps) for what extraction reads worse
# than the global routes.
export HOLD_MARGIN      = 12
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# Scan order: a leaf clocked later than the last flop by more than the allowance (ps) counts as
# this many um farther for each ps beyond it.
export SCAN_ORDER_PENALTY   = 4
export SCAN_ORDER_ALLOWANCE = 5

# ECO
# The routed layout keeps this much hold slack (ps) at every corner, as a flat timing of the whole
# chip reads hold inside a block 4 to 6 ps worse than the block alone.
export ECO_HOLD_MARGIN  = 6
export ECO_ROUNDS       = 3
# Sites kept free on each side of a cell that a functional ECO copies in
export ECO_CELL_PADDING = 1

# FINAL REPORT
export REPORT_CORNERS   = slow typical fast

# CLOCK REPORT
# Sign-off's rule for ASAP7: port registers within 5% of the period or 30 ps of the mean arrival,
# whichever is more, at every corner, and clock pins within 60 ps of slew at the typical corner.
export PORT_SKEW_SHARE  = 0.05
export PORT_SKEW_LEAST  = 30
export CLOCK_SLEW_LIMIT = 60
export CLOCK_SLEW_CORNER = typical

# ROUTING
# Signals take M2 to M7 and reach the cells' pins on M1. The adjustment keeps a quarter of each
# layer's tracks back for detailed routing.
export ROUTE_ADJUSTMENT = 0.25
# Detailed routing and extraction come after the last slew repair, so it keeps 10% of each limit.
export SLEW_MARGIN      = 10
export FILL_CELLS       = $(foreach vt,L SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                            DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# GDS
# The kit ships no layout for the fakeram macros, so they stand in the GDS as their LEF pins.
export KLAYOUT_TECH     = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS         = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY  = ^fakeram
