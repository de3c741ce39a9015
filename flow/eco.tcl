read_db $::env(LAYOUT_DIR)/7_route.odb
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
source $::env(FLOW_DIR)/load_shift.tcl

set block [ord::get_db_block]
file mkdir $::env(LAYOUT_DIR)/reports

# EXTRACTED TIMING
source $::env(FLOW_DIR)/extraction.tcl
write_spef $::env(LAYOUT_DIR)/7_route.spef
set scenes {slow fast shift_slow shift_fast}
foreach scene $scenes {
  read_spef -corner $scene $::env(LAYOUT_DIR)/7_route.spef
}

proc worst {side scene} {
  get_property [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0] slack
}
proc misses {} {
  set found {}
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

# REPAIR
# Only a routed layout that misses setup, or the hold margin kept for the top level, is changed.
# New and resized cells are placed among locked neighbours, and every net whose pins changed is
# routed again.
set missed [misses]
if {[llength $missed] == 0} {
  puts "eco: nothing to repair"
} else {
  puts "eco: repairing [join $missed {, }]"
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
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  repair_timing -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
  set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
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

  source $::env(FLOW_DIR)/extraction.tcl
  write_spef $::env(LAYOUT_DIR)/8_eco.spef
  foreach scene $scenes {
    read_spef -corner $scene $::env(LAYOUT_DIR)/8_eco.spef
  }
  foreach scene $scenes {
    puts [format "eco: after, %-10s setup %7.1f ps, hold %7.1f ps" $scene [worst max $scene] [worst min $scene]]
  }
}

write_db $::env(LAYOUT_DIR)/8_eco.odb
write_def $::env(LAYOUT_DIR)/8_eco.def
