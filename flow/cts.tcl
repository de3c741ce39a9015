read_db $::env(LAYOUT_DIR)/placed.odb
source $::env(FLOW_DIR)/load_corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# MACRO CLOCK PINS
# A macro clock pin loads as much as about 50 flops, so the macros are taken off the clock before
# the tree is built and come back on leaf buffers of their own once it stands.
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}

# Each macro is paired with the macro whose clock pin is nearest: the two sub-banks of a bank and
# the two heads of a facing pair share a channel.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
foreach iterm $macro_pins {
  set best ""
  foreach other $macro_pins {
    if {$other eq $iterm} {
      continue
    }
    set gap [distance [pin_centre $iterm] [pin_centre $other]]
    if {$best eq "" || $gap < $best_gap} {
      set best $other
      set best_gap $gap
    }
  }
  set partner($iterm) $best
}
set macro_pairs {}
foreach iterm $macro_pins {
  if {$partner($partner($iterm)) ne $iterm} {
    error "[[$iterm getInst] getName] and its nearest macro [[$partner($iterm) getInst] getName] are not a pair"
  }
  if {[lsearch -exact [join $macro_pairs] $iterm] < 0} {
    lappend macro_pairs [list $iterm $partner($iterm)]
  }
}
puts "clock tree: [llength $macro_pins] macro clock pins in [llength $macro_pairs] pairs"

# CLOCK TREE
# Clock wires are estimated on M5, which has about a third of the resistance of the platform's
# default clock wire.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -max_slew $::env(CLOCK_MAX_SLEW) -max_skew $::env(CLOCK_MAX_SKEW) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER)

# MACRO LEAF BUFFERS
# A leaf buffer of the core tree drives flop clock pins directly, outside any clock gate. Each
# macro pair hangs on a new buffer driven from the input of the nearest of them, so the macros
# are clocked at the level of the flops beside them.
proc register_leaf_buffers {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master] && $driver ne "" && $driver ni $leaves} {
        lappend leaves $driver
      }
    }
  }
  return $leaves
}
set leaves [register_leaf_buffers $clock_net]
if {[llength $leaves] == 0} {
  error "the core clock tree has no leaf buffer that drives flops"
}

# A buffer whose place lies in a fence joins that fence's group, or legalising would push it out.
proc fence_group {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}
set macro_buffer [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set index 0
foreach pair $macro_pairs {
  lassign [pin_centre [lindex $pair 0]] x0 y0
  lassign [pin_centre [lindex $pair 1]] x1 y1
  set middle [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  set nearest ""
  foreach leaf $leaves {
    set gap [distance [$leaf getLocation] $middle]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $leaf
      set nearest_gap $gap
    }
  }
  set node [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer clock_macro_buffer_$index]
  set leaf_net [odb::dbNet_create $block clock_macro_net_$index]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $node
  [$buffer findITerm Y] connect $leaf_net
  foreach iterm $pair {
    $iterm connect $leaf_net
  }
  $buffer setLocation [lindex $middle 0] [lindex $middle 1]
  $buffer setPlacementStatus PLACED
  set group [fence_group {*}$middle]
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  puts [format "clock tree: %s and %s on %s, from %s at %.1f um" \
    [[[lindex $pair 0] getInst] getName] [[[lindex $pair 1] getInst] getName] [$buffer getName] \
    [$node getName] [expr {double($nearest_gap) / $dbu}]]
  incr index
}
detailed_placement

# MANAGEMENT TREE DELAY
# In shift mode one clock drives both clock ports, and the small management tree reached its flops
# 170 ps before the core tree did at SS, so every held command word into the core missed hold by
# that much. Buffers go in at the management root, one at a time, until its mean arrival is within
# half a buffer of the core tree's. The functional mode loses nothing, as its clocks are unrelated.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
estimate_parasitics -placement
set core_mean [mean_clock_arrival clk slow]
set gap [expr {$core_mean - [mean_clock_arrival mgmt_clk slow]}]
set step 0.0
set delays 0
while {$gap > max($step / 2.0, 1.0)} {
  set root_net [[$block findBTerm mgmt_clk] getNet]
  set root [[lindex [$root_net getITerms] 0] getInst]
  lassign [$root getLocation] x y
  set buffer [insert_buffer -net [get_nets [$root_net getName]] -buffer_cell $::env(CLOCK_DELAY_BUFFER) \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_mgmt_delay_$delays -net_name clock_mgmt_delay_net_$delays]
  [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
  incr delays
  estimate_parasitics -placement
  set last $gap
  set gap [expr {$core_mean - [mean_clock_arrival mgmt_clk slow]}]
  set step [expr {$last - $gap}]
  if {$step <= 0 || $delays > 30} {
    error "the management tree does not come nearer the core tree: $delays buffers, $gap ps apart"
  }
}
detailed_placement
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  puts [format "clock tree: %s mean arrival clk %.1f ps, mgmt_clk %.1f ps, %d delay buffers" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival mgmt_clk $corner] $delays]
}

# TIMING REPAIR
# The SDC is read again with the trees built, so the port delays count from the mean arrival at
# the registers.
read_sdc -mode func $::env(SDC_FUNC)
source $::env(FLOW_DIR)/load_shift.tcl
estimate_parasitics -placement

# PLANNED SKEW
# Two groups of sinks are clocked ahead of the tree's balance point, because their hold checks
# otherwise take delay cells by the thousand. A macro needs 50 ps of hold on every input, and the
# registers that capture an input port see the port's zero minimum delay from the mean arrival.
# A clock cell is moved up the tree by taking its input from the net one level higher, and this
# repeats until its sinks arrive at the target or the root is reached.
proc clock_latency {pin} {
  with_output_to_variable lines [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $lines -> early late]} {
    error "no rising arrival of clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}
proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_latency $pin]}]
  }
  expr {$sum / [llength $pins]}
}
proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
# Clock pins of the registers in the fan-in or fan-out of some pins
proc register_clock_pins {pins side} {
  if {$side eq "in"} {
    set ends [get_fanin -to $pins -flat -startpoints_only]
  } else {
    set ends [get_fanout -from $pins -flat -endpoints_only]
  }
  set clocks {}
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    set clock [get_pins -quiet [get_full_name [get_property $pin instance]]/CLK]
    if {[llength $clock]} {
      lappend clocks [get_full_name $clock]
    }
  }
  get_pins [lsort -unique $clocks]
}

# Each entry is a clock cell, the sinks that it must bring forward and their target (ps, SS).
set core_mean [mean_clock_arrival clk slow]
set planned {}
foreach buffer [get_cells clock_macro_buffer_*] {
  set macro_clocks [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]] \
    -filter "direction == input"]
  set macro_inputs {}
  set macro_outputs {}
  foreach clock $macro_clocks {
    set macro [get_full_name [get_property $clock instance]]
    foreach pin [get_pins $macro/*] {
      if {[get_property $pin direction] eq "output"} {
        lappend macro_outputs $pin
      } elseif {$pin ne $clock} {
        lappend macro_inputs $pin
      }
    }
  }
  set writers [mean_latency [register_clock_pins $macro_inputs in]]
  set readers [mean_latency [register_clock_pins $macro_outputs out]]
  lappend planned [list [[ord::get_db_block] findInst [get_full_name $buffer]] $macro_clocks \
    [expr {min($writers, $readers) - $::env(MACRO_CLOCK_LEAD)}] \
    [expr {min($writers, $readers) - $::env(MACRO_CLOCK_FLOOR)}]]
}
set capture_clocks [register_clock_pins [get_ports $::env(PORT_CAPTURE_INPUTS)] out]
set leaves [dict create]
foreach clock $capture_clocks {
  set register [[ord::get_db_block] findInst [get_full_name [get_property $clock instance]]]
  dict lappend leaves [net_driver [[$register findITerm CLK] getNet]] $clock
}
dict for {driver clocks} $leaves {
  lappend planned [list $driver $clocks [expr {$core_mean - $::env(PORT_CLOCK_LEAD)}] \
    [expr {$core_mean - $::env(PORT_CLOCK_FLOOR)}]]
}

# A leaf behind a clock gate is brought forward with its gate, so that no register loses its gate.
proc movable {cell} {
  set driver [net_driver [[clock_input $cell] getNet]]
  while {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
    set cell $driver
    set driver [net_driver [[clock_input $cell] getNet]]
  }
  list $cell $driver
}

# A move is taken back when it puts a sink ahead of its floor. A tree level can be worth 40 ps, and
# a port register that far ahead of the mean would leave the band that sign-off allows it.
proc earliest_latency {pins} {
  set least ""
  foreach pin $pins {
    set latency [clock_latency $pin]
    if {$least eq "" || $latency < $least} {
      set least $latency
    }
  }
  return $least
}
set settled {}
set moves 0
for {set round 0} {$round < 4} {incr round} {
  set late [dict create]
  set owners [dict create]
  foreach index [lsearch -all $planned *] {
    lassign [lindex $planned $index] cell sinks target floor
    set before($index) [mean_latency $sinks]
    if {$index in $settled || $before($index) <= $target} {
      continue
    }
    lassign [movable $cell] cell driver
    if {$driver eq "NULL"} {
      lappend settled $index
      continue
    }
    dict set late $cell $driver
    dict lappend owners $cell $index
  }
  if {[dict size $late] == 0} {
    break
  }
  dict for {cell driver} $late {
    set input [clock_input $cell]
    set input_net($cell) [$input getNet]
    $input disconnect
    $input connect [[clock_input $driver] getNet]
  }
  estimate_parasitics -placement
  set undone 0
  dict for {cell indices} $owners {
    set undo 0
    foreach index $indices {
      lassign [lindex $planned $index] - sinks target floor
      if {[earliest_latency $sinks] < $floor} {
        set undo 1
      }
    }
    if {$undo} {
      set input [clock_input $cell]
      $input disconnect
      $input connect $input_net($cell)
      lappend settled {*}$indices
      incr undone
    }
  }
  incr moves [expr {[dict size $late] - $undone}]
  if {$undone} {
    estimate_parasitics -placement
  }
}
foreach entry $planned {
  lassign $entry cell sinks target
  puts [format "clock tree: %-36s %4d sinks at %6.1f ps (earliest %6.1f ps), target %6.1f ps" [$cell getName] \
    [llength $sinks] [mean_latency $sinks] [earliest_latency $sinks] $target]
}
puts [format "clock tree: %d clock cells moved up the tree, core mean arrival %.1f ps before and %.1f ps after" \
  $moves $core_mean [mean_clock_arrival clk slow]]
read_sdc -mode func $::env(SDC_FUNC)
source $::env(FLOW_DIR)/load_shift.tcl
estimate_parasitics -placement

# SCAN ORDER
# Placement stitched the chains by location, before any clock gate had a tree, so most links ran
# between leaves that are clocked tens of picoseconds apart and needed hold buffers. Each chain
# is now ordered leaf by leaf, early leaves after late ones where the strip allows.
source $::env(FLOW_DIR)/scan_reorder.tcl
estimate_parasitics -placement

# Repair may move cells to shorten late paths. Registers, clock gates and tree buffers are locked
# meanwhile, because a flop moved 60 um from its leaf broke the clock slew limit.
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
# Hold is left to global routing. Setup repair there still changes cells on the clock paths and
# the wires move, so hold cells put in here were mostly not needed in the end: on one layout most
# hold cells stood on paths that kept 20 ps or more of hold slack at FF.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "clock tree: [llength $held] registers, gates and tree buffers held in place through repair"
check_placement

# REPORT
estimate_parasitics -placement
foreach scene {slow fast shift_slow shift_fast} {
  foreach {side word} {max setup min hold} {
    set worst [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
    puts [format "clock tree: %-5s %-10s worst slack %8.1f ps" $word $scene [get_property $worst slack]]
  }
}

write_db $::env(LAYOUT_DIR)/5_cts.odb
write_def $::env(LAYOUT_DIR)/5_cts.def
