Routing
=======

We took the clock tree stage through global routing with repair, fill, detailed
routing on M2 to M7 (the cells' pins on M1), extraction and the GDS merge. We
settled the floorplan change and the route settings in two runs. Both ran at 8
threads, and a whole rebuild from the netlist takes about five minutes.

First route
-----------

Global routing kept a quarter of the tracks on M2 to M7 back for detailed
routing. It ended with 2,389 gcell edges above that adjusted capacity, all of
them with free tracks, and the tightest spot at 111% at (157, 117), under the
intake where the band meets the head macros. Repair on the global routes gave
+22.4 ps setup at SS and +9.6 ps hold at FF. We had taken back a setup repair
on its own there because it cost hold slack, so we now repair setup and hold in
one call.

The detailed route left 16 violations, all on M4 at macro edges::

    Metal Spacing  inst:g_bank[1].u_entry_bank.u_sram_sub1.u_macro inst:u_head_table.g_head[0].u_sram.u_macro
                   (99.2000, 75.4080) - (99.2380, 117.4080) on Layer M4
    Short          net:g_bank[0].u_entry_bank._0010_ inst:g_bank[0].u_entry_bank.u_sram_sub1.u_macro
                   (35.0400, 75.4560) - (35.1130, 75.4800) on Layer M4

The two macro rows of each wing touched at y = 75.408, and the outer head
macros stood 38 nm from the wings. The lowest pins of the upper macros lie
within a wire's spacing of the lower macros' obstruction, and facing macro
edges broke M4 spacing with each other.

Fix
---

We now leave a gap of 0.96 um (20 M4 tracks) in the floorplan between the two
macro rows and between the head row and each wing (``MACRO_GAP``). The head
channels give up the width, and the walker region loses one um of height.

Second route
------------

=============================  ============  ============
item                           first route   second route
=============================  ============  ============
router violations              16            0
edges above adjusted capacity  2,389         3,967
tightest global route cell     111%          113%
setup at SS, global routes     +22.4 ps      +33.8 ps
hold at FF, global routes      +9.6 ps       +9.9 ps
=============================  ============  ============

No gcell edge exceeds the layers' own tracks. The 3,967 edges are over the
75% that global routing plans for, by 4,326 tracks in all, and the detailed
route closed them in 42 s with no violation. The tightest cell is still the
intake under the ``desc_`` pins.

After routing we extracted the layout with the platform's rules and timed both
corners in one session (``reports/final.txt``)::

    setup slow worst     42.7 ps  total       0.0 ps  failing ends 0
    hold  slow worst     14.9 ps  total       0.0 ps  failing ends 0
    setup fast worst    293.9 ps  total       0.0 ps  failing ends 0
    hold  fast worst      7.3 ps  total       0.0 ps  failing ends 0

The antenna check found nothing, as it must, since the kit's technology LEF
has no antenna rules. Fill and decap cells fill every row (113,534 of them)
and the 3,542 taps stay. We merged the GDS from the kit's L and SL cell
layouts. The kit has no layout for the fakeram macros, so they stand in the
GDS as the pin shapes of their LEF views.

The routed design has 98,147 cells (72,567 synthesized) and 14,590 um2 of cell
area without fill and taps. About 16,400 of the new cells are hold buffers.
The ``scan_en`` net is a tree of 496 buffers, with at most 67 loads a net.
