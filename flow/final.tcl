read_db $::env(LAYOUT_DIR)/8_eco.odb
# The report times the typical corner too, beside the two that the repairs use.
set ::env(CORNERS) $::env(REPORT_CORNERS)
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
source $::env(FLOW_DIR)/load_shift.tcl
define_scene shift_typical -mode shift -liberty $::env(TYPICAL_LIBS)
read_sdc -mode shift $::env(SDC_SHIFT)

set block [ord::get_db_block]
file mkdir $::env(LAYOUT_DIR)/reports
set report [open $::env(LAYOUT_DIR)/reports/final.txt w]

# CHECKS
# The technology LEF of the kit carries no antenna rules, so the antenna check has nothing to
# count; its report is kept to show that.
set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/reports/antenna.txt]
puts $report "antenna violations      $antennas (the technology LEF has no antenna rules)"
set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
    incr fill
  }
}
puts $report "fill and decap cells    $fill"

# ROUTE CHECKS
# Each line is read by the CI gate; a check that stops is written as failed.
set checks [open $::env(LAYOUT_DIR)/reports/route_checks.txt w]

set drc [open $::env(LAYOUT_DIR)/reports/route_drc.rpt]
puts $checks "router_violations [regexp -all {violation type} [read $drc]]"
close $drc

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
    puts "final: unrouted net [$net getName]"
  }
}
puts $checks "unrouted_nets $unrouted"

set placement_faults [catch {check_placement -report_file_name $::env(LAYOUT_DIR)/reports/placement_faults.txt}]
puts $checks "placement_faults $placement_faults"

# A macro must lie inside the core, on the manufacturing grid, fixed, and clear of every other macro.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  set fault ""
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set fault "status [$inst getPlacementStatus]"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set fault "outside the core"
  } elseif {$x % $grid || $y % $grid} {
    set fault "off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      set fault "overlaps [$other getName]"
    }
  }
  if {$fault ne ""} {
    incr illegal
    puts "final: macro [$inst getName] $fault"
  }
}
puts $checks "macros [llength $macros]"
puts $checks "illegal_macros $illegal"

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      puts "final: supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
puts $checks "unconnected_supply_pins $floating"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set faults [catch {check_power_grid -net [$net getName] -error_file $::env(LAYOUT_DIR)/reports/grid_[$net getName].txt}]
    puts $checks "power_grid_faults_[$net getName] $faults"
  }
}

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
write_verilog -remove_cells "$::env(TAP_CELL) FILLER* DECAP*" $::env(LAYOUT_DIR)/final.v

# EXTRACTED TIMING
# Each scene reads the parasitics of its own corner. The kit has one set of extraction rules,
# so the file is the same for all.
source $::env(FLOW_DIR)/extraction.tcl
extract_layout $::env(LAYOUT_DIR)/final.def $::env(LAYOUT_DIR)/final.spef
set scenes {func slow SS func typical TT func fast FF shift shift_slow SS shift shift_typical TT \
  shift shift_fast FF}
foreach {mode scene corner} $scenes {
  read_spef -corner $scene $::env(LAYOUT_DIR)/final.spef
}
set slack_table [open $::env(LAYOUT_DIR)/reports/final_slack.tsv w]
puts $slack_table [join {mode corner check worst_ps total_ps failing_ends} "\t"]
foreach {mode scene corner} $scenes {
  foreach {side word} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    set worst [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
    set total 0.0
    foreach end $ends {
      set total [expr {$total + [get_property $end slack]}]
    }
    set line [format "%-5s %-5s %-2s worst %8.1f ps  total %9.1f ps  failing ends %d" $word $mode $corner \
      [get_property $worst slack] $total [llength $ends]]
    puts $report $line
    puts $checks "slack $line"
    puts $slack_table [join [list $mode $corner $word [format %.1f [get_property $worst slack]] \
      [format %.1f $total] [llength $ends]] "\t"]
  }
}
close $slack_table

# The timer also lists input ports that nothing reads, and register inputs that only a
# set_max_delay bound reaches, such as the reset synchronisers; those two kinds are counted apart.
foreach {mode scene} {func slow shift shift_slow} {
  set_mode $mode
  check_setup -verbose -unconstrained_endpoints > $::env(LAYOUT_DIR)/reports/unconstrained_$mode.txt
  set lines [split [read [open $::env(LAYOUT_DIR)/reports/unconstrained_$mode.txt]] "\n"]
  set count 0
  set unread 0
  set bounded 0
  foreach line $lines {
    if {[regexp {(\d+) unconstrained endpoint} $line -> total]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set port [get_ports -quiet $name]
    set pin [get_pins -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
      incr unread
    } elseif {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max -scenes $scene]]} {
      incr bounded
    } else {
      incr count
      puts "final: unconstrained endpoint $name in $mode"
    }
  }
  if {[info exists total] && $total != $count + $unread + $bounded} {
    error "check_setup counted $total unconstrained endpoints in $mode, and $count + $unread + $bounded were read"
  }
  unset -nocomplain total
  puts $checks "unconstrained_endpoints_$mode $count"
  puts $checks "unread_inputs_$mode $unread"
  puts $checks "bounded_only_$mode $bounded"
}
set_mode func
close $checks
close $report
puts [read [open $::env(LAYOUT_DIR)/reports/final.txt]]
puts [read [open $::env(LAYOUT_DIR)/reports/route_checks.txt]]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  > $::env(LAYOUT_DIR)/reports/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
  > $::env(LAYOUT_DIR)/reports/final_hold.txt
report_checks -path_delay min -scenes {shift_slow shift_fast} -group_path_count 5 -fields {slew cap fanout} \
  > $::env(LAYOUT_DIR)/reports/final_shift_hold.txt
