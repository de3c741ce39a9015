set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# Flops are sorted by the clock port that reaches their CLK pin through buffers, inverters and
# clock gates.
proc clock_sinks {port} {
  set sinks {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "CLK"} {
        lappend sinks $inst
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

foreach inst [clock_sinks $::env(SCAN_CORE_CLOCK)] {
  set domain($inst) core
}
foreach inst [clock_sinks $::env(SCAN_MGMT_CLOCK)] {
  if {[info exists domain($inst)]} {
    error "[$inst getName] is reached from both clock ports"
  }
  set domain($inst) mgmt
}

# SYNCHRONISER FIRST STAGES
# A flop whose D comes, through buffers and inverters only, from a flop of the other domain or
# from a reset port is taken for a synchroniser's first stage. Held command words captured under
# a clock gate are caught too, which costs nothing, since such flops only move off chain tails.
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set flop_file $::env(LAYOUT_DIR)/scan_flops.tsv
set table [open $flop_file w]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![info exists domain($inst)]} {
    error "[$inst getName] is clocked from neither clock port"
  }
  set source [data_source $inst]
  set first 0
  if {$source in $::env(SCAN_RESETS)} {
    set first 1
  } elseif {[info exists domain($source)] && $domain($source) ne $domain($inst)} {
    set first 1
  }
  lassign [$inst getLocation] x y
  puts $table [join [list [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    $domain($inst) $first] "\t"]
}
close $table

# CHAIN ORDER
set order_file $::env(LAYOUT_DIR)/scan_chains.tsv
puts [exec $::env(PYTHON) $::env(FLOW_DIR)/scan_chains.py --flops $flop_file \
  --chains $::env(SCAN_CHAINS) --mgmt-chain $::env(SCAN_MGMT_CHAIN) --out $order_file]

# TIES OFF
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    odb::dbNet_destroy [[$inst findITerm L] getNet]
    odb::dbInst_destroy $inst
  }
}

# STITCH
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain -1
set table [open $order_file]
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] index position kind name
  if {$index != $chain} {
    if {$chain >= 0} {
      lappend tails $last
    }
    set chain $index
    set previous [port_net "scan_in\[$chain\]"]
  }
  if {$kind eq "lockup"} {
    # The lockup latch is open while the management clock is low, so the first core flop sees
    # the last management flop's data half a shift cycle late.
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set previous [odb::dbNet_create $block scan_lockup_net_$chain]
    [$latch findITerm Q] connect $previous
    $latch setLocation {*}[$last getLocation]
    $latch setPlacementStatus PLACED
    continue
  }
  set inst [$block findInst $name]
  [$inst findITerm SI] connect $previous
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block scan_net_$chain\_$position]
  }
  set previous [$output getNet]
  set last $inst
}
close $table
lappend tails $last

# SCAN OUTPUTS
# The outputs stand tied low in the RTL, behind a port buffer or a tie cell. The buffer is
# rewired to the tail flop; a tie gives way to a new buffer.
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [port_net "scan_out\[$chain\]"]
  set tail_net [[[lindex $tails $chain] findITerm QN] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    [$driver findITerm A] connect $tail_net
  } else {
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] eq $net} {
          $iterm disconnect
        }
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $tail_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[[lindex $tails $chain] getLocation]
    $buffer setPlacementStatus PLACED
  }
}

# Tie cells that drove only the scan outputs are left with no load.
foreach inst [$block getInsts] {
  if {![regexp {^TIE(LO|HI)x1_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> level]} {
    continue
  }
  set net [[$inst findITerm [string index $level 0]] getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
  }
}
