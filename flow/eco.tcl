read_db $::env(LAYOUT_DIR)/7_route.odb
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
source $::env(FLOW_DIR)/load_shift.tcl

set block [ord::get_db_block]
file mkdir $::env(LAYOUT_DIR)/reports
source $::env(PNR_HOOKS)

# EXTRACTED TIMING
source $::env(FLOW_DIR)/extraction.tcl
extract_layout $::env(LAYOUT_DIR)/7_route.extract.def $::env(LAYOUT_DIR)/7_route.spef
set scenes {slow fast shift_slow shift_fast}
foreach scene $scenes {
  read_spef -corner $scene $::env(LAYOUT_DIR)/7_route.spef
}

proc worst {side scene} {
  get_property [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0] slack
}
# Slew, load and fanout limits of every scene, as violating pins
proc electrical_misses {} {
  with_output_to_variable lines {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp -all {\(VIOLATED\)} $lines]
}
proc misses {} {
  set found {}
  set pins [electrical_misses]
  if {$pins > 0} {
    lappend found "$pins pins over slew, load or fanout limits"
  }
  foreach scene $::scenes {
    if {[worst max $scene] < 0} {
      lappend found "setup $scene"
    }
    if {[worst min $scene] < $::env(ECO_HOLD_MARGIN)} {
      lappend found "hold $scene"
    }
  }
  return $found
}
foreach scene $scenes {
  puts [format "eco: before, %-10s setup %7.1f ps, hold %7.1f ps" $scene [worst max $scene] [worst min $scene]]
}
puts "eco: before, [electrical_misses] pins over slew, load or fanout limits"

# REPAIR
# Only a routed layout that misses setup, a slew or load limit, or the hold margin kept for the top
# level, is changed. New and resized cells are placed among locked neighbours, and every net whose
# pins changed is routed again. A round can leave a miss of its own, so rounds repeat up to a limit.
set round 0
while {[llength [set missed [misses]]] > 0} {
  if {$round == $::env(ECO_ROUNDS)} {
    puts "eco: after $round rounds still missing [join $missed {, }]"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    break
  }
  incr round
  puts "eco: round $round repairs [join $missed {, }]"
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  if {[lsearch -glob $missed "*limits"] >= 0} {
    repair_design
  }
  if {[lsearch -regexp $missed {^(setup|hold) }] >= 0} {
    unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    repair_timing -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves {*}[hold_repair_options]
    set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed cells new, resized or moved, [dict size $touched] nets routed again"

  global_route -end_incremental -congestion_report_file $::env(LAYOUT_DIR)/reports/eco_congestion.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  lassign [split $::env(SIGNAL_LAYERS) -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(LAYOUT_DIR)/reports/route_drc.rpt -verbose 1
  set drc [open $::env(LAYOUT_DIR)/reports/route_drc.rpt]
  puts "eco: detailed route, [regexp -all {violation type} [read $drc]] violations"
  close $drc

  extract_layout $::env(LAYOUT_DIR)/8_eco.extract.def $::env(LAYOUT_DIR)/8_eco.spef
  foreach scene $scenes {
    read_spef -corner $scene $::env(LAYOUT_DIR)/8_eco.spef
  }
  foreach scene $scenes {
    puts [format "eco: after round %d, %-10s setup %7.1f ps, hold %7.1f ps" $round $scene \
      [worst max $scene] [worst min $scene]]
  }
  puts "eco: after round $round, [electrical_misses] pins over slew, load or fanout limits"
}
if {$round == 0} {
  puts "eco: nothing to repair"
}

write_db $::env(LAYOUT_DIR)/8_eco.odb
write_def $::env(LAYOUT_DIR)/8_eco.def
