read_db $::env(CLOCK_REPORT_DB)
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
# A routed database is read with its extracted parasitics, else wires are estimated from placement.
set extracted [expr {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""}]
if {$extracted} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CLOCK_REPORT_SPEF)
  }
} else {
  estimate_parasitics -placement
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Latency is taken midway between the early and the late arrival of the rising edge, as sign-off
# takes it.
proc latency {pin corner clock} {
  with_output_to_variable lines [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $lines -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc largest_slew {pin corner} {
  with_output_to_variable lines [list report_slews -scenes $corner -digits 4 $pin]
  set slews [regexp -all -inline {[0-9]+\.[0-9]+} $lines]
  if {[llength $slews] == 0} {
    error "no slew at [get_full_name $pin] in $corner"
  }
  return [tcl::mathfunc::max {*}$slews]
}

# SINKS
# Sinks are the clock pins of edge-triggered flops; macros and clock gates take no part in the
# mean, but macro clock pins are held to the slew limit.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks($name) {}
  set macro_sinks($name) {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $cell]} {
      continue
    }
    if {[string match fakeram* $cell]} {
      lappend macro_sinks($name) $pin
    } else {
      lappend sinks($name) $pin
    }
  }
}

# PORT REGISTERS
# A port register is the capture register of an input's path, other than a set_max_delay bound,
# or a launch register in the fan-in of an output with an output delay.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  }
}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1] {
  if {![$end is_path_delay]} {
    set port_instance([get_full_name [get_property [get_property $end endpoint] instance]]) 1
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {![get_property $pin is_port]} {
    set port_instance([get_full_name [get_property $pin instance]]) 1
  }
}

# CHECKS
set share $::env(PORT_SKEW_SHARE)
set least $::env(PORT_SKEW_LEAST)
set slew_limit $::env(CLOCK_SLEW_LIMIT)
set failures 0
file mkdir [file dirname $::env(CLOCK_REPORT)]
set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-9s %-8s %6s %9s %9s %9s %8s %6s %9s %9s  %s" clock corner sinks "mean ps" \
  "min ps" "max ps" "skew ps" ports "worst ps" "bar ps" result]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set bar [expr {max($share * [get_property $clock period], $least)}]
  foreach corner $::env(CORNERS) {
    set total 0.0
    set values {}
    foreach pin $sinks($name) {
      set value [latency $pin $corner $name]
      lappend values $value
      set total [expr {$total + $value}]
      set at([get_full_name $pin]) $value
    }
    set mean [expr {$total / [llength $values]}]
    set worst 0.0
    set worst_pin ""
    set ports 0
    foreach pin $sinks($name) {
      if {![info exists port_instance([get_full_name [get_property $pin instance]])]} {
        continue
      }
      incr ports
      set off [expr {abs($at([get_full_name $pin]) - $mean)}]
      if {$off > $worst} {
        set worst $off
        set worst_pin [plain [get_full_name $pin]]
      }
    }
    set result [expr {$worst <= $bar ? "pass" : "FAIL"}]
    if {$result eq "FAIL"} {
      incr failures
    }
    puts $report [format "%-9s %-8s %6d %9.1f %9.1f %9.1f %8.1f %6d %9.1f %9.1f  %s %s" $name $corner \
      [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $ports $worst $bar \
      $result $worst_pin]
  }
}

# CLOCK SLEW
# The slew limit holds at the typical corner, on flop and macro clock pins alike.
puts $report ""
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst 0.0
  set worst_pin ""
  foreach pin [concat $sinks($name) $macro_sinks($name)] {
    set slew [largest_slew $pin $::env(CLOCK_SLEW_CORNER)]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [plain [get_full_name $pin]]
    }
  }
  set result [expr {$worst <= $slew_limit ? "pass" : "FAIL"}]
  if {$result eq "FAIL"} {
    incr failures
  }
  puts $report [format "%-9s clock slew at %s %6.1f ps, limit %5.1f ps  %s %s" $name \
    $::env(CLOCK_SLEW_CORNER) $worst $slew_limit $result $worst_pin]
}

# MACROS
# Each macro's clock arrival beside the mean arrival at the registers that write it (the fan-in
# of its inputs) and that read it (the fan-out of its outputs), with the spread of each. A macro
# input needs 50 ps of hold, and write data reaches it through one inverter, so at the fast corner
# the macro must be clocked no later than the earliest register that drives its write data. In 1.1
# one pair came 11 ps after those registers and every bit took a hold buffer. Addresses and enables
# pass through logic and are left to hold repair. Placement wires misjudge the arrivals by 10 ps
# or more, so only a routed and extracted layout is held to this.
proc register_clocks {pins side} {
  if {$side eq "in"} {
    set ends [get_fanin -to $pins -flat -startpoints_only]
  } else {
    set ends [get_fanout -from $pins -flat -endpoints_only]
  }
  set clocks {}
  foreach pin $ends {
    if {![get_property $pin is_port]} {
      lappend clocks {*}[get_pins -quiet [get_full_name [get_property $pin instance]]/CLK]
    }
  }
  return $clocks
}
proc spread {pins corner clock} {
  set values {}
  foreach pin $pins {
    lappend values [latency $pin $corner $clock]
  }
  if {[llength $values] == 0} {
    error "clock report: no register found"
  }
  list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [llength $values]
}
puts $report ""
puts $report [format "%-48s %-8s %8s %20s %20s %8s %8s" macro corner "clock ps" "writers mean (range)" \
  "readers mean (range)" "lead w" "lead r"]
set macro_pins [dict create]
foreach pin $macro_sinks(clk) {
  dict set macro_pins [plain [get_full_name $pin]] $pin
}
foreach name [lsort -dictionary [dict keys $macro_pins]] {
  set pin [dict get $macro_pins $name]
  set macro [get_full_name [get_property $pin instance]]
  set inputs {}
  foreach other [get_pins $macro/*] {
    if {[get_property $other direction] eq "input" && $other ne $pin} {
      lappend inputs $other
    }
  }
  set writers [register_clocks $inputs in]
  set data_writers [register_clocks [get_pins $macro/wd_in*] in]
  set readers [register_clocks [get_pins $macro/* -filter "direction == output"] out]
  foreach corner $::env(CORNERS) {
    set arrival [latency $pin $corner clk]
    lassign [spread $writers $corner clk] write_mean write_min write_max
    lassign [spread $readers $corner clk] read_mean read_min read_max
    set verdict ""
    if {$extracted && $corner eq "fast"} {
      lassign [spread $data_writers $corner clk] data_mean data_min
      if {$data_min < $arrival} {
        set verdict "FAIL, [format %.1f [expr {$arrival - $data_min}]] ps after a write-data register"
        incr failures
      }
    }
    puts $report [format "%-48s %-8s %8.1f %8.1f (%4.0f %4.0f) %8.1f (%4.0f %4.0f) %8.1f %8.1f  %s" [plain $macro] $corner \
      $arrival $write_mean $write_min $write_max $read_mean $read_min $read_max \
      [expr {$write_mean - $arrival}] [expr {$read_mean - $arrival}] $verdict]
  }
}
close $report

puts [read [open $::env(CLOCK_REPORT)]]
if {$failures} {
  error "clock report: $failures checks fail"
}
