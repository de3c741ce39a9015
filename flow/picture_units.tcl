# An error in a script of the window's session leaves the window open and the run hangs, so every
# error ends the run here instead. The session's exit status is always 0, so the log tells.
if {[catch {
  source $::env(FLOW_DIR)/load_design.tcl
  read_def $::env(PICTURE_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # UNITS
  # The window has eight highlight groups, each in a fixed colour.
  set colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
  set units {}
  foreach entry $::env(PICTURE_UNITS) {
    lassign [split $entry =] name pattern
    lappend units [string map {_ " "} $name] $pattern
  }
  if {[llength $units] / 2 > [llength $colours]} {
    error "[expr {[llength $units] / 2}] units, but only [llength $colours] highlight groups"
  }

  # Macros keep their outline, and fill, taps and cells without a unit prefix stay grey.
  set neutral 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    set name [$inst getName]
    set group 0
    foreach {unit pattern} $units {
      if {[string match $pattern $name]} {
        gui::highlight_inst $name $group
        incr count($unit)
        break
      }
      incr group
    }
    if {$group == [llength $units] / 2} {
      incr neutral
    }
  }
  foreach {unit pattern} $units {
    if {![info exists count($unit)]} {
      error "no cell matches $pattern ($unit)"
    }
    puts [format "units: %-14s %6d cells" $unit $count($unit)]
  }
  puts [format "units: %-14s %6d cells" neutral $neutral]

  # LEGEND
  set die [$block getDieArea]
  set x0 [expr {double([$die xMin]) / $dbu}]
  set y0 [expr {double([$die yMin]) / $dbu}]
  set x1 [expr {double([$die xMax]) / $dbu}]
  set y1 [expr {double([$die yMax]) / $dbu}]
  set column [expr {($x1 - $x0) / 4}]
  set row [expr {($y1 - $y0) / 18}]
  gui::fit
  set group 0
  foreach {unit pattern} $units {
    set x [expr {$x0 + ($group % 4) * $column}]
    set y [expr {$y0 - (1 + $group / 4) * $row}]
    add_label -position [list $x $y] -anchor "left center" -color [lindex $colours $group] -size 15 $unit
    incr group
  }
  add_label -position [list $x0 [expr {$y0 - 3 * $row}]] -anchor "left center" -color #a0a0a0 -size 13 \
    "grey: head table, counters, resets, and clock tree, hold and repair buffers without a unit prefix"
  if {$::env(PICTURE_RUN) ne ""} {
    add_label -position [list $x0 [expr {$y1 + $row}]] -anchor "left center" -color white -size 15 \
      "units, $::env(PICTURE_RUN)"
  }

  # Supply straps, signal wires and fill hide the cells.
  save_image -width $::env(PICTURE_WIDTH) \
    -area [list [expr {$x0 - 2}] [expr {$y0 - 3.6 * $row}] [expr {$x1 + 2}] [expr {$y1 + 2 * $row}]] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Shape Types/Routing/Segments} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Layers/* false} \
    -display_option {{Misc/Instances/Names} false} \
    $::env(PICTURE_PNG)
  puts "picture: done"
} error]} {
  puts "picture: FAIL $error"
  exit 1
}
exit
