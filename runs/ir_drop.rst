Static IR drop in the north band
================================

The first whole sign-off run failed only on static drop::

    fail drop/VDD: 9.1056 % (at most 3), 63.7 mV at u_pass_through.west_stage[11]$_DFF_P_ (33.507, 148.77)
    fail drop/VSS: 9.2249 % (at most 3), 64.6 mV at hold34782 (33.507, 148.5)

Diagnosis
---------

In 30 x 15 um tiles of the drop map (``ir/NET.voltage.csv``), the drop is at
most 13 mV on VDD and 11 mV on VSS below y = 105 um. In the north band it
rises steadily with height, from 8 mV at y = 114 um to 64 mV at the top. The
M8/M9 mesh and the bump feeds account for about 10 mV, and the rest is in the
band. The M6 straps stop below the band to leave its tracks to the
pass-through bus, so the band's 0.12 um M5 straps carry its current up to
33 um down to the first M6 strap.

M5 and M7 both run north-south, and the grid generator places no via between
parallel straps, so they cannot be joined directly. Instead, the band gets
one-track (0.032 um) M6 straps on the free tracks between the bus wires, at
y = 0.08 + 0.128k um: 12 a net, VSS and VDD 1.28 um apart, 24 of the band's
253 free M6 tracks. The generator joins them to M7 with the existing cut pitch
but has no via rule for a 0.12 um M5 strap crossing a 0.032 um M6 strap, so
the grid script places two kit VIA56 cuts at each such crossing.

Trial
-----

The change was built in a separate checkout from the grid stage to GDS and
timed with the power and IR checks alone (about 24 minutes a run):

=======================  ===================  ===================
item                     before               after
=======================  ===================  ===================
drop VDD                 9.11% (63.7 mV)      1.76% (12.3 mV)
drop VSS                 9.22% (64.6 mV)      1.90% (13.3 mV)
worst band tile, VDD     64 mV                11 mV
setup func SS (flow)     +25.7 ps             +33.0 ps
hold func FF (flow)      +1.0 ps              +6.4 ps
router markers           0                    22
power                    135.59 mW            135.65 mW
=======================  ===================  ===================

The worst points now lie at the band's foot and in the head macros. The 22
router markers are all minimum area on M5 of VSS at x = 191.0 um: one VSS M5
piece over the head macros ends at y = 119.9 um inside the band, and the first
version of the via loop treated it as a full-height strap and put 11 floating
via pairs on it. They carry no current, so the drop figures stand. The change
below checks each crossing against the strap's ends. It has not been routed
or timed yet, so it is not in the flow; the IR row stays in the pending list
until it is, with a route check and a power and IR run.

Change (against commit 98599d0)
-------------------------------

::

    diff --git a/flow/config.mk b/flow/config.mk
    index 69f913d..e4d31c8 100644
    --- a/flow/config.mk
    +++ b/flow/config.mk
    @@ -67,6 +67,9 @@ export SCAN_TIE_CELL    = TIELOx1_ASAP7_75t_L
     export RAIL_WIDTH       = 0.018
     export M5_STRAP         = 0.12 5.4 0.3
     export M6_STRAP         = 0.288 5.4 0.513
    +# The band's M6 straps lie on the free tracks between the bus wires, at y = 0.08 + 0.128k from
    +# the die's origin; the offset counts from the core's, 2.16 um up.
    +export M6_BAND_STRAP    = 0.032 2.56 116.832
     export M7_STRAP         = 0.544 10.8 2.0
     export M8_STRAP         = 1.6 10.8 3.0
     export M9_STRAP         = 1.6 10.8 3.0
    diff --git a/flow/flow.mk b/flow/flow.mk
    index 7676c6e..40b892c 100644
    --- a/flow/flow.mk
    +++ b/flow/flow.mk
    @@ -52,8 +52,8 @@ FLOORPLAN_VARS   = DESIGN_NAME TECH_LEF CELL_LEFS MACRO_LEFS SITE CORE_UTILIZATI
                        BAND_TRACK_STEP PT_COLUMNS PT_COLUMN_FILL EDGE_TRACK_STEP REG_PORT_CENTRE \
                        NORTH_BAND_UNITS MACRO_ROW_UNITS HEAD_AREA_UNITS REGION_FILL_MAX LANE_UNITS LANE_FILL
     SCAN_VARS        = SCAN_ENABLE SCAN_TIE_CELL
    -POWER_GRID_VARS  = RAIL_WIDTH M5_STRAP M6_STRAP M7_STRAP M8_STRAP M9_STRAP M6_M7_CUT_PITCH \
    -                   M8_M9_CUT_PITCH
    +POWER_GRID_VARS  = RAIL_WIDTH M5_STRAP M6_STRAP M6_BAND_STRAP M7_STRAP M8_STRAP M9_STRAP \
    +                   M6_M7_CUT_PITCH M8_M9_CUT_PITCH
     TAPS_VARS        = TAP_CELL TAP_DISTANCE
     PLACE_VARS       = TAP_CELL SLOW_LIBS DONT_USE_CELLS M8_RESISTANCE M9_RESISTANCE SIGNAL_LAYERS CLOCK_LAYERS \
                        PNR_THREADS PLACE_DENSITY PLACE_SEED SCAN_CHAINS SCAN_MGMT_CHAIN SCAN_MGMT_CLOCK \
    diff --git a/flow/power_grid.tcl b/flow/power_grid.tcl
    index 16a5a47..fc6db5a 100644
    --- a/flow/power_grid.tcl
    +++ b/flow/power_grid.tcl
    @@ -16,7 +16,6 @@ lassign $::env(M5_STRAP) width pitch offset
     add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -offset $offset -spacing 0.072
     
     # The pass-through runs on every second M6 track of the north band, so M6 straps stop below it.
    -# The band's M5 straps reach the M6 straps under the band, and the M7 straps above cross it.
     lassign $::env(M6_STRAP) width pitch offset
     lassign $plan_core core_x0 core_y0 core_x1 core_y1
     lassign [lindex $plan_region(north_band) 0] band_x0 band_y0
    @@ -25,6 +24,12 @@ set straps [expr {int(floor(($band_y0 - $core_y0 - $offset - 2 * $width - $spaci
     add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset $offset -spacing $spacing \
       -number_of_straps $straps
     
    +# BAND STRAPS
    +# One track wide, on the tracks between the bus wires, they join the band's M5 straps to M7.
    +lassign $::env(M6_BAND_STRAP) width pitch offset
    +set straps [expr {int(floor(($core_y1 - $core_y0 - $offset - $pitch / 2 - $width) / $pitch)) + 1}]
    +add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset $offset -number_of_straps $straps
    +
     lassign $::env(M7_STRAP) width pitch offset
     add_pdn_stripe -grid core -layer M7 -width $width -pitch $pitch -offset $offset -spacing 0.5
     lassign $::env(M8_STRAP) width pitch offset
    @@ -48,6 +53,36 @@ add_pdn_connect -grid macros -layers {M4 M5}
     
     pdngen
     
    +# BAND VIAS
    +# pdngen has no via between the 0.12 um M5 straps and the one-track M6 straps: two VIA56 a crossing
    +set block [ord::get_db_block]
    +set dbu [$block getDbUnitsPerMicron]
    +set via [[ord::get_db_tech] findVia VIA56]
    +set half_pitch [expr {round(0.029 * $dbu)}]
    +foreach net {VDD VSS} {
    +  set swire [lindex [[$block findNet $net] getSWires] 0]
    +  set m5 {}
    +  set ys {}
    +  foreach box [$swire getWires] {
    +    if {[$box isVia]} continue
    +    set layer [[$box getTechLayer] getName]
    +    if {$layer eq "M5" && [$box getDY] > [$box getDX]} {
    +      lappend m5 [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    +    } elseif {$layer eq "M6" && [$box getDY] == round([lindex $::env(M6_BAND_STRAP) 0] * $dbu)} {
    +      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    +    }
    +  }
    +  # Some M5 pieces over the head macros end inside the band
    +  foreach strap $m5 {
    +    lassign $strap x y0 y1
    +    foreach y $ys {
    +      if {$y - $half_pitch < $y0 || $y + $half_pitch > $y1} continue
    +      odb::dbSBox_create $swire $via [expr {$x - $half_pitch}] $y STRIPE
    +      odb::dbSBox_create $swire $via [expr {$x + $half_pitch}] $y STRIPE
    +    }
    +  }
    +}
    +
     # CHECK
     check_power_grid -net VDD
     check_power_grid -net VSS
