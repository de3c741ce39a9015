read_db $::env(LAYOUT_DIR)/2_scan.odb
source $::env(PLAN_TCL)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins

lassign $::env(M5_STRAP) width pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -offset $offset -spacing 0.072

# The pass-through runs on every second M6 track of the north band, so M6 straps stop below it.
lassign $::env(M6_STRAP) width pitch offset
lassign $plan_core core_x0 core_y0 core_x1 core_y1
lassign [lindex $plan_region(north_band) 0] band_x0 band_y0
set spacing 0.096
set straps [expr {int(floor(($band_y0 - $core_y0 - $offset - 2 * $width - $spacing) / $pitch)) + 1}]
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset $offset -spacing $spacing \
  -number_of_straps $straps

# BAND STRAPS
# One track wide, on the tracks between the bus wires, they join the band's M5 straps to M7.
lassign $::env(M6_BAND_STRAP) width pitch offset
set straps [expr {int(floor(($core_y1 - $core_y0 - $offset - $pitch / 2 - $width) / $pitch)) + 1}]
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset $offset -number_of_straps $straps

lassign $::env(M7_STRAP) width pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -pitch $pitch -offset $offset -spacing 0.5
lassign $::env(M8_STRAP) width pitch offset
add_pdn_stripe -grid core -layer M8 -width $width -pitch $pitch -offset $offset -spacing 2.0
lassign $::env(M9_STRAP) width pitch offset
add_pdn_stripe -grid core -layer M9 -width $width -pitch $pitch -offset $offset -spacing 2.0

# Default via arrays between M6 and M7, and between M8 and M9, break the kit's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(M6_M7_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(M8_M9_CUT_PITCH)

# MACRO GRID
# The macros' supply pins are M4 bars across their width; the core's M5 straps cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_256x32} -halo [lrepeat 4 $plan_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# BAND VIAS
# pdngen has no via between the 0.12 um M5 straps and the one-track M6 straps: two VIA56 a crossing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set via [[ord::get_db_tech] findVia VIA56]
set half_pitch [expr {round(0.029 * $dbu)}]
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set m5 {}
  set ys {}
  foreach box [$swire getWires] {
    if {[$box isVia]} continue
    set layer [[$box getTechLayer] getName]
    if {$layer eq "M5" && [$box getDY] > [$box getDX]} {
      lappend m5 [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    } elseif {$layer eq "M6" && [$box getDY] == round([lindex $::env(M6_BAND_STRAP) 0] * $dbu)} {
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  # Some M5 pieces over the head macros end inside the band
  foreach strap $m5 {
    lassign $strap x y0 y1
    foreach y $ys {
      if {$y - $half_pitch < $y0 || $y + $half_pitch > $y1} continue
      odb::dbSBox_create $swire $via [expr {$x - $half_pitch}] $y STRIPE
      odb::dbSBox_create $swire $via [expr {$x + $half_pitch}] $y STRIPE
    }
  }
}

# CHECK
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LAYOUT_DIR)/3_power_grid.odb
write_def $::env(LAYOUT_DIR)/3_power_grid.def
