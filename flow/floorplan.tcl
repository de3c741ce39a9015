source $::env(FLOW_DIR)/load_design.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
source $::env(PLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
initialize_floorplan -die_area $plan_die -core_area $plan_core -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACROS
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_bank\[(\d)\]\.u_entry_bank\.u_sram_sub([01])\.u_macro$} $name -> bank sub]} {
    set slot "entry,$bank,$sub"
  } elseif {[regexp {^u_head_table\.g_head\[(\d)\]\.u_sram\.u_macro$} $name -> head]} {
    set slot "head,$head"
  } else {
    error "macro $name has no slot in the floorplan"
  }
  lassign $plan_macro($slot) master orient x y
  if {[[$inst getMaster] getName] ne $master} {
    error "macro $name is a [[$inst getMaster] getName], its slot takes a $master"
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != [array size plan_macro]} {
  error "$placed macros placed, the floorplan has [array size plan_macro] slots"
}

# KEEP-OUTS
# Rows within the halo of a macro are removed, so no cell is placed there; the pieces of row left
# in the channels are kept whatever their length.
cut_rows -halo_width_x $plan_halo -halo_width_y $plan_halo

# PINS
foreach pin $plan_pins {
  lassign $pin name layer x y
  if {$layer in {M4 M6}} {
    set size [list 0.4 [expr {$layer eq "M4" ? 0.024 : 0.032}]]
    set x [expr {$x == 0 ? 0.2 : $x - 0.2}]
  } else {
    set size [list [expr {$layer eq "M5" ? 0.024 : 0.032}] 0.4]
    set y [expr {$y == 0 ? 0.2 : $y - 0.2}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

# PASS-THROUGH COLUMNS
# The three stages are found by tracing from pt_in through buffers and inverters, so the fences
# follow the netlist whatever names synthesis gave the registers.
proc next_registers {nets} {
  set registers {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend registers $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}

set stage_nets {}
foreach bterm [$block getBTerms] {
  if {[string match {pt_in\[*} [$bterm getName]]} {
    lappend stage_nets [$bterm getNet]
  }
}
for {set stage 1} {$stage <= 3} {incr stage} {
  set registers [lsort -unique [next_registers $stage_nets]]
  if {[llength $registers] != 576} {
    error "pass-through stage $stage has [llength $registers] registers"
  }
  set region [odb::dbRegion_create $block pt_stage$stage]
  $region setRegionType INCLUSIVE
  lassign $plan_pt_column($stage) x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region pt_stage$stage]
  set stage_nets {}
  foreach inst $registers {
    $group addInst $inst
    lappend stage_nets [[$inst findITerm QN] getNet]
  }
}

# BANK CHANNELS
# Each bank's registers (sub-bank select, corrected return word) stand in its own channel, so the
# read path from either macro is short.
for {set bank 0} {$bank < 8} {incr bank} {
  set region [odb::dbRegion_create $block bank$bank]
  $region setRegionType INCLUSIVE
  lassign $plan_channel(bank$bank) x0 y0 x1 y1
  odb::dbBox_create $region [expr {round(($x0 + $plan_halo) * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x1 - $plan_halo) * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region bank$bank]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "g_bank\\\[$bank\\\].u_entry_bank*" [string map {\\ ""} [$inst getName]]]
        && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "bank $bank has no registers for its channel"
  }
}

# LANE REGISTERS
# The lane registers and the cells between them and the rep_ output pins stand under those pins,
# so the long wires run inside the walker region and not to the port.
set region [odb::dbRegion_create $block lanes]
$region setRegionType INCLUSIVE
lassign $plan_lanes x0 y0 x1 y1
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
set group [odb::dbGroup_create $region lanes]
set members {}
foreach inst [$block getInsts] {
  if {[string match $::env(LANE_UNITS) [string map {\\ ""} [$inst getName]]]
      && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend members $inst
  }
}
foreach bterm [$block getBTerms] {
  if {![regexp {^rep_(data|valid)\[} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    lappend members $driver
    set net [[$driver findITerm A] getNet]
  }
}
foreach inst [lsort -unique $members] {
  if {[$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}

write_db $::env(LAYOUT_DIR)/1_floorplan.odb
write_def $::env(LAYOUT_DIR)/1_floorplan.def
