read_db $::env(LAYOUT_DIR)/4_taps.odb
source $::env(FLOW_DIR)/load_timing.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# PORT BUFFERS
# A port whose net reaches anything but buffers and inverters gets a buffer of its own at the pin.
# insert_buffer serves where buffer_ports would skip the scan enable and the reset inputs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$bterm getIoType] ni {INPUT OUTPUT}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} {
      continue
    }
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(PORT_BUFFER) -location $location \
    -buffer_name port_buffer_$name -net_name port_net_$name]
  set_dont_touch $buffer
  puts "port buffer: [$bterm getName] on [get_full_name $buffer]"
}

# DESIGN REPAIR
# The scan enable is held constant in every mode, so its tree would get no slew repair. Its case
# analysis is lifted for the repair and comes back with the constraints.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
estimate_parasitics -placement
repair_design
read_sdc $::env(SDC_FUNC)
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

write_db $::env(LAYOUT_DIR)/placed.odb
write_def $::env(LAYOUT_DIR)/placed.def
write_verilog -remove_cells $::env(TAP_CELL) $::env(LAYOUT_DIR)/placed.v
