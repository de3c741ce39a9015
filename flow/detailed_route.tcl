read_db $::env(LAYOUT_DIR)/6_global_route.odb
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# DETAILED ROUTE
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(LAYOUT_DIR)/reports/route_drc.rpt -verbose 1

# CHECK
set drc [open $::env(LAYOUT_DIR)/reports/route_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
puts "detailed route: $violations violations"
check_placement

write_db $::env(LAYOUT_DIR)/7_route.odb
write_def $::env(LAYOUT_DIR)/7_route.def
