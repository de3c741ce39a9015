set corner $::env(VIEW_CORNER)
set side $::env(VIEW_TIMING_SIDE)

# DESIGN
if {$side eq "netlist"} {
  source $::env(FLOW_DIR)/load_design.tcl
  read_db $::env(LAYOUT_DIR)/final.odb
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(VIEW_LEF)
}
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}

# NETLIST
# The parasitics come before the SDC, so that the budgets count from the register nearest the mean
# arrival with its wires.
if {$side eq "netlist"} {
  read_spef -corner $corner $::env(LAYOUT_DIR)/final.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set ::sta_crpr_enabled $::env(VIEW_TIMING_CRPR)
  set references {}
  foreach clock [all_clocks] {
    set pin [lindex [at_mean_arrival [get_name $clock]] 3]
    if {$pin eq ""} {
      error "no reference register for [get_name $clock]"
    }
    dict set references [get_name $clock] [list [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

# MODEL
# The model has no registers, so the SDC's budgets would count from the clock edge at the block's
# pin. Each port delay is moved by the netlist's arrival at the reference register instead. An
# input counts from the late arrival for setup and from the early one for hold, and an output the
# other way round, as the timer does with a reference pin.
if {$side eq "model"} {
  read_liberty -corner $corner $::env(VIEW_LIB)
  read_verilog $::env(VIEW_WRAPPER)
  link_design $::env(VIEW_WRAPPER_TOP)

  set references {}
  set table [open $::env(VIEW_REFERENCES)]
  foreach line [split [read $table] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "reference"} {
      dict set references [lindex $fields 1] [lrange $fields 2 4]
    }
  }
  close $table
  if {![dict size $references]} {
    error "no reference arrival in $::env(VIEW_REFERENCES)"
  }

  proc moved_budget {kind words} {
    set clock ""
    set sides {}
    set delay_at -1
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      switch -- $word {
        -clock { set clock [lindex $words [incr index]] }
        -reference_pin { error "a reference pin in the model's SDC" }
        -max - -min { lappend sides $word }
        default {
          if {$delay_at < 0 && [string is double -strict $word]} {
            set delay_at $index
          }
        }
      }
    }
    if {$clock eq "" || $delay_at < 0} {
      return [list $words]
    }
    if {![dict exists $::references $clock]} {
      error "no reference arrival for $clock"
    }
    lassign [dict get $::references $clock] pin early late
    if {![llength $sides]} {
      return [concat [moved_budget $kind [linsert $words 0 -max]] [moved_budget $kind [linsert $words 0 -min -add_delay]]]
    }
    set delay [lindex $words $delay_at]
    if {$kind eq "input"} {
      set moved [expr {$delay + ("-max" in $sides ? $late : $early)}]
    } else {
      set moved [expr {$delay - ("-max" in $sides ? $early : $late)}]
    }
    return [list [lreplace $words $delay_at $delay_at $moved]]
  }

  rename ::set_input_delay ::views_set_input_delay
  rename ::set_output_delay ::views_set_output_delay
  proc ::set_input_delay {args} {
    note_clock $args
    foreach words [moved_budget input $args] {
      ::views_set_input_delay {*}$words
    }
  }
  proc ::set_output_delay {args} {
    note_clock $args
    foreach words [moved_budget output $args] {
      ::views_set_output_delay {*}$words
    }
  }

  # Each port's budget clock sets its tolerance
  set port_clocks {}
  proc note_clock {words} {
    set at [lsearch -exact $words -clock]
    if {$at >= 0} {
      foreach port [lindex $words end] {
        dict set ::port_clocks [get_full_name $port] [lindex $words $at+1]
      }
    }
  }

  # The model's clock-to-output arcs carry no derate, so the SDC's derates apply to them here as
  # to any cell. Its setup and hold arcs already hold the block's own.
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
}

# PORT SLACK
proc shown {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

set out [open $::env(VIEW_TIMING_OUT) w]
puts $out "corner\t$corner"
if {$side eq "netlist"} {
  dict for {clock reference} $references {
    lassign $reference pin early late
    puts $out "reference\t$clock\t$pin\t[format %.3f $early]\t[format %.3f $late]"
  }
}
foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] { get_full_name $source }]
  puts $out "clock\t[get_name $clock]\t[get_property $clock period]\t[join $sources ,]"
}
set count 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set name [get_full_name $port]
  set clock none
  if {$side eq "model" && [dict exists $port_clocks $name]} {
    set clock [dict get $port_clocks $name]
  }
  puts $out "port\t$name\t$direction\t$clock\t[shown [get_property $port slack_max]]\t[shown [get_property $port slack_min]]"
  incr count
}
puts $out "end\t$count"
close $out
puts "view timing: $side at $corner, $count ports"
