read_db $::env(LAYOUT_DIR)/7_route.odb
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
file mkdir $::env(LAYOUT_DIR)/reports
set report [open $::env(LAYOUT_DIR)/reports/final.txt w]

# CHECKS
# The technology LEF of the kit carries no antenna rules, so the antenna check has nothing to
# count; its report is kept to show that.
set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/reports/antenna.txt]
puts $report "antenna violations      $antennas (the technology LEF has no antenna rules)"
check_placement
set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
    incr fill
  }
}
puts $report "fill and decap cells    $fill"

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
write_verilog -remove_cells "$::env(TAP_CELL) FILLER* DECAP*" $::env(LAYOUT_DIR)/final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LAYOUT_DIR)/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LAYOUT_DIR)/final.spef
}
foreach corner $::env(CORNERS) {
  foreach {side word} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0] slack]
    set total 0.0
    foreach end $ends {
      set total [expr {$total + [get_property $end slack]}]
    }
    puts $report [format "%-5s %-4s worst %8.1f ps  total %9.1f ps  failing ends %d" $word $corner \
      $worst $total [llength $ends]]
  }
}
close $report
puts [read [open $::env(LAYOUT_DIR)/reports/final.txt]]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  > $::env(LAYOUT_DIR)/reports/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
  > $::env(LAYOUT_DIR)/reports/final_hold.txt
