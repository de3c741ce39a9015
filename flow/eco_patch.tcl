read_db $::env(ECO_START_DB)
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
source $::env(FLOW_DIR)/load_shift.tcl

set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $::env(LAYOUT_DIR)/reports
source $::env(ECO_CONE_TCL)

proc fail {message} {
  puts "eco_patch: $message"
  exit 1
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getLocation]
}

remove_fillers
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental

# BOUNDARY
# The cone reads the outputs of registers, clock gates and macros that keep their names from 1.1.
set touched [dict create]
set net_of [dict create]
foreach item $eco_boundary {
  lassign $item key kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "no port $name"
    }
    dict set net_of $key [$bterm getNet]
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no cell $name in the start database"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[string map {. _} $name]_$pin"]
    $iterm connect $net
  }
  dict set net_of $key $net
  dict set touched [$net getName] $net
}

# NEW LOGIC
foreach name $eco_nets {
  set net [odb::dbNet_create $block $name]
  dict set net_of $name $net
  dict set touched $name $net
}
set new_cells {}
foreach item $eco_cells {
  lassign $item name master_name terms
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no cell $master_name in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    fail "cell name $name is taken"
  }
  foreach {pin key} $terms {
    [$inst findITerm $pin] connect [dict get $net_of $key]
  }
  lappend new_cells $inst
}

# CHANGED POINTS
# Each register input and clock gate enable of the list moves onto the copied logic.
set old_nets [dict create]
set roots {}
foreach item $eco_roots {
  lassign $item name pin key
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no register $name in the start database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set old_nets [$old getName] $old
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect [dict get $net_of $key]
  lappend roots $inst
}

# SWEEP
# Logic of 1.1 that now drives nothing goes, back from the old inputs of the changed points.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}
set removed {}
set gone [dict create]
set queue {}
foreach {name net} $old_nets {
  lappend queue [driver_of $net]
}
while {[llength $queue] > 0} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$inst eq "NULL" || [dict exists $gone $inst] || ![dead $inst]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set touched [$net getName] $net
    if {![$iterm isOutputSignal]} {
      lappend inputs $net
    }
  }
  lappend removed [$inst getName]
  dict set gone $inst 1
  odb::dbInst_destroy $inst
  foreach net $inputs {
    lappend queue [driver_of $net]
  }
}
foreach {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "eco_patch: [llength $new_cells] cells added, [llength $removed] removed, [llength $roots] points moved"

# PLACEMENT
# A new cell starts at the mean of the cells that it meets, and cells that meet only new cells
# take the mean of their new neighbours, a few times over. The legaliser then moves only them.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set position [dict create]
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      # Each net pulls with a weight of one, shared among its other pins
      set others [expr {[llength [$net getITerms]] - 1}]
      if {$others < 1} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $is_new $name]} {
          if {![dict exists $position $name]} {
            continue
          }
          lassign [dict get $position $name] x y
        } else {
          lassign [centre $neighbour] x y
        }
        set sum_x [expr {$sum_x + double($x) / $others}]
        set sum_y [expr {$sum_y + double($y) / $others}]
        set count [expr {$count + 1.0 / $others}]
      }
    }
    if {$count > 0} {
      dict set position [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $new_cells {
  if {![dict exists $position [$inst getName]]} {
    fail "no position for [$inst getName]"
  }
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - 2000))}] \
    [expr {max([$core yMin], min($y, [$core yMax] - 2000))}]
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# The counters lie under the pass-through bus, where few tracks run east-west, so the copied
# cells are kept a site apart to leave their pins room.
set_placement_padding -instances [lmap inst $new_cells {$inst getName}] -left $::env(ECO_CELL_PADDING) \
  -right $::env(ECO_CELL_PADDING)
# Legalising the means alone left each adder in a blob with long wires, and the routed cone missed
# setup by 150 ps. The global placer spreads the new cells along their nets first, with every
# start cell fixed in place.
global_placement -incremental -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [$inst getLocation]} {
    incr moved
    puts "eco_patch: start cell $name moved"
  }
}
if {$moved > 0} {
  fail "$moved start cells moved"
}

# TIMING OF THE COPIED LOGIC
# The cone comes from synthesis at its smallest sizes and its 32-bit adders missed setup at SS by
# 208 ps once routed, so it is repaired on placement wires before routing. Start cells stay
# locked: they may be resized but not moved, and only new cells are legalised again.
source $::env(ECO_HOOKS)
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
eco_setup_repair $::env(SETUP_MARGIN)
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [$inst getLocation]} {
    fail "start cell $name moved in the repair"
  }
}
global_connect

# ROUTING
# Every net that gained or lost a pin is routed again, and all other wiring stays.
# The repair may have removed some of these nets and added others, which have no wires yet.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_patch: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(LAYOUT_DIR)/reports/eco_patch_congestion.rpt
if {[info exists ::env(ECO_PATCH_STOP)] && $::env(ECO_PATCH_STOP) eq "global_route"} {
  exit 0
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(LAYOUT_DIR)/reports/route_drc.rpt -verbose 1
set drc [open $::env(LAYOUT_DIR)/reports/route_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
puts "eco_patch: detailed route, $violations violations"

# ROUTE CHECKS
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "eco_patch: unrouted net [$net getName]"
  }
}
set checks [open $::env(LAYOUT_DIR)/reports/eco_patch_checks.txt w]
puts $checks "router_violations $violations"
puts $checks "unrouted_nets $unrouted"
close $checks

set summary [open $::env(LAYOUT_DIR)/reports/eco_patch.txt w]
puts $summary "cells_added [llength $new_cells]"
puts $summary "cells_removed [llength $removed]"
puts $summary "points_moved [llength $roots]"
puts $summary "nets_routed_again [dict size $touched]"
close $summary
set names [open $::env(LAYOUT_DIR)/reports/eco_removed.txt w]
puts $names [join [lsort $removed] \n]
close $names

write_db $::env(LAYOUT_DIR)/7_route.odb
write_def $::env(LAYOUT_DIR)/7_route.def
write_verilog -remove_cells "$::env(TAP_CELL) FILLER* DECAP*" $::env(LAYOUT_DIR)/7_route.v
