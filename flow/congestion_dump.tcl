read_db $::env(CONGESTION_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(CONGESTION_DB) holds no global route grid"
}

# ROUTING LAYERS
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set layers {}
for {set level [[$tech findLayer $bottom] getRoutingLevel]} {$level <= [[$tech findLayer $top] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  lappend layers $layer [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
}

# GCELLS
# Usage here counts the tracks kept back by the layer adjustment and those under blockages, so a
# gcell above 100% is above the capacity that global routing plans for.
set die [$block getDieArea]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
set out [open $::env(CONGESTION_TABLE) w]
puts $out "x0\ty0\tx1\ty1\th_capacity\th_usage\tv_capacity\tv_usage"
set total 0
for {set x 0} {$x < [llength $xs] - 1} {incr x} {
  for {set y 0} {$y < [llength $ys] - 1} {incr y} {
    array set sum {h_capacity 0 h_usage 0 v_capacity 0 v_usage 0}
    foreach {layer direction} $layers {
      set sum(${direction}_capacity) [expr {$sum(${direction}_capacity) + [$grid getCapacity $layer $x $y]}]
      set sum(${direction}_usage) [expr {$sum(${direction}_usage) + [$grid getUsage $layer $x $y]}]
    }
    set total [expr {$total + $sum(h_capacity) + $sum(v_capacity)}]
    puts $out [format "%.3f\t%.3f\t%.3f\t%.3f\t%g\t%g\t%g\t%g" \
      [expr {double([lindex $xs $x]) / $dbu}] [expr {double([lindex $ys $y]) / $dbu}] \
      [expr {double([lindex $xs $x+1]) / $dbu}] [expr {double([lindex $ys $y+1]) / $dbu}] \
      $sum(h_capacity) $sum(h_usage) $sum(v_capacity) $sum(v_usage)]
  }
}
close $out
if {$total == 0} {
  error "$::env(CONGESTION_DB) has a gcell grid with no capacity, so it was never globally routed"
}

# MACROS
set out [open $::env(CONGESTION_MACROS) w]
puts $out "name\tx0\ty0\tx1\ty1"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
close $out
puts "congestion: [expr {[llength $xs] - 1}] x [expr {[llength $ys] - 1}] gcells written to $::env(CONGESTION_TABLE)"
