source $::env(FLOW_DIR)/load_design.tcl
read_db $::env(LAYOUT_DIR)/final.odb

# One corner a session: with several corners loaded, every view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}

# The driving cell is left out of this SDC, because a model would count it into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef -corner $corner $::env(LAYOUT_DIR)/final.spef

write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_OUT)
