set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAINS AS STITCHED
# Each chain is followed from its scan input through buffers to the next SI pin or lockup latch
# input, then on from that element's output, until the chain reaches its scan output. Inverters are
# followed too, since timing repair at placement can put an inverter pair on a flop output that
# also feeds the next SI. The restitch below joins every SI to its predecessor's output directly.
proc chain_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        lappend loads $iterm
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

proc element_output {inst} {
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

# Clock arrival of each leaf net at the fast corner, where scan links are shortest against hold
proc leaf_arrival {pin} {
  with_output_to_variable lines [list report_arrival -scene fast -digits 4 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $lines -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {1000.0 * ($early + $late) / 2.0}]
}

set table_file $::env(LAYOUT_DIR)/scan_links.tsv
set table [open $table_file w]
set arrival [dict create]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set segment 0
  set position 0
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      error "chain $chain forks after [$net getName]"
    }
    set inst [[lindex $loads 0] getInst]
    set leaf [clock_net $inst]
    if {![dict exists $arrival [$leaf getName]]} {
      set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
      dict set arrival [$leaf getName] [leaf_arrival $pin]
    }
    lassign [$inst getLocation] x y
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set kind lockup
      incr segment
    } else {
      set kind flop
    }
    puts $table [join [list $chain $segment $position $kind [$inst getName] [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] [$leaf getName] [format %.1f [dict get $arrival [$leaf getName]]]] "\t"]
    if {$kind eq "lockup"} {
      incr segment
    }
    incr position
    set net [element_output $inst]
  }
}
close $table

# NEW ORDER
set order_file $::env(LAYOUT_DIR)/scan_chains_cts.tsv
puts [exec $::env(PYTHON) $::env(FLOW_DIR)/scan_reorder.py --links $table_file --out $order_file \
  --penalty $::env(SCAN_ORDER_PENALTY) --allowance $::env(SCAN_ORDER_ALLOWANCE)]

# RESTITCH
# The ends of every segment keep their places, so the scan inputs and outputs, the lockup latch
# and the chain tails outside the synchronisers stand as placement left them. Each SI pin is
# moved onto the output net of its new predecessor.
set previous ""
set chain -1
set order [open $order_file]
while {[gets $order line] >= 0} {
  lassign [split $line "\t"] index position kind name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  if {$index != $chain} {
    set chain $index
    set previous ""
  }
  if {$previous ne "" && $kind eq "flop"} {
    set si [$inst findITerm SI]
    set net [element_output $previous]
    if {[$si getNet] ne $net} {
      $si disconnect
      $si connect $net
    }
  }
  set previous $inst
}
close $order

# Buffers that fed scan links alone now drive nothing.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
}
puts "scan reorder: $removed buffers left without a load were removed"
