read_db $::env(LAYOUT_DIR)/3_power_grid.odb
source $::env(PLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]

# KIT TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
  -halo_width_x $plan_halo -halo_width_y $plan_halo

# CHANNEL TAPS
# The tap command leaves rows under 14 um without a tap, which are the row pieces in the macro
# channels. Each row piece that still has none gets one in its middle.
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    lappend tapped [list $x $y]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  set found 0
  foreach tap $tapped {
    lassign $tap tx ty
    if {$ty == $y && $tx >= $x0 && $tx < $x1} {
      set found 1
      break
    }
  }
  if {$found} {
    continue
  }
  set site [$row getSpacing]
  set x [expr {$x0 + (($x1 - $x0) / 2 / $site) * $site}]
  if {$x + [$tap_master getWidth] > $x1} {
    error "row [$row getName] is too short for a tap"
  }
  set tap [odb::dbInst_create $block $tap_master channel_tap_$added]
  $tap setOrient [$row getOrient]
  $tap setLocation $x $y
  $tap setPlacementStatus LOCKED
  lappend tapped [list $x $y]
  incr added
}
global_connect
puts "taps: [llength $tapped] in all, $added of them in row pieces the tap command left bare"

write_db $::env(LAYOUT_DIR)/4_taps.odb
write_def $::env(LAYOUT_DIR)/4_taps.def
