read_db $::env(LAYOUT_DIR)/5_cts.odb
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
source $::env(FLOW_DIR)/load_shift.tcl

set block [ord::get_db_block]
file mkdir $::env(LAYOUT_DIR)/reports

# GLOBAL ROUTE
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $::env(LAYOUT_DIR)/reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Registers, clock gates and tree buffers stay where the tree put them, as in the tree stage.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set on_tree [regexp {^(SDF|DFF|DLL|ICG)} [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set on_tree 1
    }
  }
  if {$on_tree} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental
estimate_parasitics -global_routing
# The functional mode holds the scan enable at 0, where its tree would get no slew repair. Its case
# analysis is lifted in both modes for the repair and comes back with the constraints.
foreach mode {shift func} {
  set_mode $mode
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
}
repair_design -slew_margin $::env(SLEW_MARGIN)
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
set_mode func
# Setup and hold are repaired in one call: a setup repair on its own was taken back here because
# it cost hold slack, and left 27 ends failing by up to 22 ps. This is the only hold repair before
# the routes are extracted, so its margin covers what extraction reads worse than these estimates.
# The kit's delay cells are barred with the other weak cells, but one of them gives a macro input
# the 50 ps of hold that would take several buffers, so hold repair may use them.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
source $::env(PNR_HOOKS)
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) {*}[hold_repair_options]
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
# A delay cell is a weak driver, and some that hold repair put in front of macro inputs broke the
# slew and load limits after extraction, so slew and load are repaired once more after it.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(LAYOUT_DIR)/reports/congestion_repaired.rpt
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# FILL
# Fill goes in before detailed routing, so the router sees every cell of the final rows.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# REPORT
estimate_parasitics -global_routing
foreach scene {slow fast shift_slow shift_fast} {
  foreach {side word} {max setup min hold} {
    set worst [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
    puts [format "global route: %-5s %-10s worst slack %8.1f ps" $word $scene [get_property $worst slack]]
  }
}

write_db $::env(LAYOUT_DIR)/6_global_route.odb
write_def $::env(LAYOUT_DIR)/6_global_route.def
write_guides $::env(LAYOUT_DIR)/6_global_route.guide
