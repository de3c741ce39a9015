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
# The band's M5 straps reach the M6 straps under the band, and the M7 straps above cross it.
lassign $::env(M6_STRAP) width pitch offset
lassign $plan_core core_x0 core_y0 core_x1 core_y1
lassign [lindex $plan_region(north_band) 0] band_x0 band_y0
set spacing 0.096
set straps [expr {int(floor(($band_y0 - $core_y0 - $offset - 2 * $width - $spacing) / $pitch)) + 1}]
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset $offset -spacing $spacing \
  -number_of_straps $straps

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

# CHECK
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LAYOUT_DIR)/3_power_grid.odb
write_def $::env(LAYOUT_DIR)/3_power_grid.def
