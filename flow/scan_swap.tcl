read_db $::env(LAYOUT_DIR)/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "no net on port $::env(SCAN_ENABLE)"
}
set enable_net [$enable_port getNet]
set tie_master [$db findMaster $::env(SCAN_TIE_CELL)]

# SWAP
# Every rising-edge flop becomes the scan flop of the same drive and threshold voltage, which
# has the same QN output.
set swapped 0
set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {[regexp {^(DFF|SDFL)} $master]} {
      error "[$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  # The scan flop has two more pins, so the cell is made anew under the same name, on the same
  # nets and in the same placement group.
  set name [$inst getName]
  set group [$inst getGroup]
  foreach pin {D CLK QN} {
    set net($pin) [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach pin {D CLK QN} {
    if {$net($pin) ne "NULL"} {
      [$inst findITerm $pin] connect $net($pin)
    }
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  [$inst findITerm SE] connect $enable_net

  # SI is tied low until the chains are stitched after global placement. One tie cell serves
  # the flops of one module, at most 64 of them, so the placer keeps each tie beside its flops.
  set module ""
  regexp {^(.*)[./][^./]*$} [string map {\\ ""} $name] -> module
  if {![info exists tie_net($module)] || $tie_loads($module) >= 64} {
    set index [llength $ties]
    set tie [odb::dbInst_create $block $tie_master scan_tie_$index]
    set tie_net($module) [odb::dbNet_create $block scan_tie_net_$index]
    [$tie findITerm L] connect $tie_net($module)
    set tie_loads($module) 0
    lappend ties $tie
  }
  [$inst findITerm SI] connect $tie_net($module)
  incr tie_loads($module)
  incr swapped
}

# CHECK
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    error "[$inst getName] is still a [[$inst getMaster] getName]"
  }
}
puts "scan swap: $swapped flops to SDFH, SE on [$enable_net getName], SI on [llength $ties] tie cells"

write_db $::env(LAYOUT_DIR)/2_scan.odb
write_def $::env(LAYOUT_DIR)/2_scan.def
