read_db $::env(LAYOUT_DIR)/placed.odb
source $::env(FLOW_DIR)/load_timing.tcl
source $::env(PLAN_TCL)
estimate_parasitics -placement

file mkdir $::env(LAYOUT_DIR)/reports
set report [open $::env(LAYOUT_DIR)/reports/placement.txt w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ ""} $name]
}

# SETUP
puts $report "SETUP (slow corner, functional constraints, placement parasitics)"
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 \
  -endpoint_path_count 1]
set total 0.0
foreach end $failing {
  set total [expr {$total + [$end slack]}]
}
puts $report [format "  worst slack  %8.3f ns" [expr {[$worst slack] * 1e9}]]
puts $report [format "  total        %8.3f ns over %d failing endpoints" [expr {$total * 1e9}] \
  [llength $failing]]
puts $report ""

# AREA BY REGION
# A cell counts in the region that holds its centre; taps are left out.
foreach region [array names plan_region] {
  set area($region) 0.0
  set cells($region) 0
}
set outside 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set found ""
  foreach region [array names plan_region] {
    foreach rect $plan_region($region) {
      lassign $rect x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set found $region
      }
    }
  }
  if {$found eq ""} {
    set outside [expr {$outside + $cell_area}]
  } else {
    set area($found) [expr {$area($found) + $cell_area}]
    incr cells($found)
  }
}
puts $report "PLACED CELL AREA BY REGION"
puts $report [format "  %-14s %8s %10s %10s %6s" region cells "area um2" "rows um2" fill]
foreach region {north_band macro_row head_area walker_region} {
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach rect $plan_region($region) {
      lassign $rect x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set rows [expr {$rows + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / double($dbu * $dbu)}]
      }
    }
  }
  puts $report [format "  %-14s %8d %10.1f %10.1f %5.1f%%" $region $cells($region) $area($region) \
    $rows [expr {$rows > 0 ? 100.0 * $area($region) / $rows : 0}]]
}
puts $report [format "  %-14s %8s %10.1f" outside "" $outside]
puts $report ""

# PIPELINE STAGES
# Each stage is the worst path between the registers or macros that bound it.
proc registers_matching {pattern} {
  set found {}
  foreach inst [all_registers -cells] {
    if {[string match $pattern [plain [get_full_name $inst]]]} {
      lappend found $inst
    }
  }
  return $found
}
proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [plain [$inst getName]]]} {
      lappend found [get_cells [$inst getName]]
    }
  }
  return $found
}
proc stage_line {name from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    error "stage $name has no start or no end in this netlist"
  }
  set ends [find_timing_paths -path_delay max -from $from -to $to -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    error "stage $name has no timed path"
  }
  set end [lindex $ends 0]
  return [format "  %-6s %8.3f ns  %s -> %s" $name [expr {[$end slack] * 1e9}] \
    [plain [get_full_name [get_property $end startpoint]]] [plain [get_full_name [get_property $end endpoint]]]]
}
set head_macros [macros_matching $::env(HEAD_MACROS)]
set entry_macros [macros_matching $::env(ENTRY_MACROS)]
set bank_registers [registers_matching $::env(BANK_RETURN)]
set walker_registers [registers_matching $::env(WALKER_ENTRY)]
set all_registers [all_registers -cells]
puts $report "PIPELINE STAGES (worst slack)"
puts $report [stage_line head $head_macros $all_registers]
puts $report [stage_line H1 $all_registers $entry_macros]
puts $report [stage_line H2 $entry_macros $bank_registers]
puts $report [stage_line H3 $bank_registers $walker_registers]
puts $report ""

# WORST PATHS BY UNIT
# A unit is the first level of the instance path, without its generate index.
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set name [plain [get_full_name [get_property $pin instance]]]
  if {![regexp {^([^./]+)[./]} $name -> unit]} {
    return top
  }
  return [regsub {\[\d+\]$} $unit ""]
}
set ends {}
foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count $::env(REPORT_PATHS) \
    -endpoint_path_count 1] {
  lappend ends [list [$end slack] $end]
}
set ends [lmap pair [lrange [lsort -real -index 0 $ends] 0 [expr {$::env(REPORT_PATHS) - 1}]] {
  lindex $pair 1
}]
foreach end $ends {
  set key "[unit_of [get_property $end startpoint]] -> [unit_of [get_property $end endpoint]]"
  set slack [expr {[$end slack] * 1e9}]
  if {![info exists group_count($key)]} {
    set group_count($key) 0
    set group_worst($key) $slack
  }
  incr group_count($key)
  set group_worst($key) [expr {min($group_worst($key), $slack)}]
}
puts $report "WORST $::env(REPORT_PATHS) PATHS BY START AND END UNIT"
set groups {}
foreach key [array names group_count] {
  lappend groups [list $group_worst($key) $key]
}
foreach group [lsort -real -index 0 $groups] {
  lassign $group worst key
  puts $report [format "  %-40s %3d paths, worst %8.3f ns" $key $group_count($key) $worst]
}
puts $report ""
foreach end $ends {
  puts $report [format "  %8.3f  %s -> %s" [expr {[$end slack] * 1e9}] \
    [plain [get_full_name [get_property $end startpoint]]] [plain [get_full_name [get_property $end endpoint]]]]
}
puts $report ""

# OUTPUT PORT SLEW
# The SDC sets no transition limit on the outputs, so the slew at each output pin is listed here.
set slews {}
foreach port [all_outputs] {
  lappend slews [list [get_property $port slew_max] [get_full_name $port]]
}
set slews [lsort -real -decreasing -index 0 $slews]
puts $report "OUTPUT PORT SLEW (worst five)"
foreach entry [lrange $slews 0 4] {
  lassign $entry slew name
  puts $report [format "  %-16s %6.1f ps" $name $slew]
}
puts $report ""

# THRESHOLD VOLTAGE MIX
set total 0
foreach vt {L R SL} {
  set count($vt) 0
}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    incr count($vt)
    incr total
  }
}
puts $report "THRESHOLD VOLTAGE MIX"
foreach vt {L R SL} {
  puts $report [format "  %-3s %7d  %5.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / $total}]]
}
close $report

puts [read [open $::env(LAYOUT_DIR)/reports/placement.txt]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  > $::env(LAYOUT_DIR)/reports/placement_paths.txt
