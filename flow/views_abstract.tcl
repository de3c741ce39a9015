source $::env(FLOW_DIR)/load_design.tcl
read_db $::env(LAYOUT_DIR)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
