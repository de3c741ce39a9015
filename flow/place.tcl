read_db $::env(LAYOUT_DIR)/4_taps.odb
source $::env(FLOW_DIR)/load_timing.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

write_db $::env(LAYOUT_DIR)/placed.odb
write_def $::env(LAYOUT_DIR)/placed.def
write_verilog -remove_cells $::env(TAP_CELL) $::env(LAYOUT_DIR)/placed.v
