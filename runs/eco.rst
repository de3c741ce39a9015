ECO stage on the routed layout
==============================

The ECO stage (``flow/eco.tcl``, ``make eco``) runs between detailed routing
and the final stage, on the routed database. It extracts a DEF of the layout in
OpenROAD with the kit's via resistances, as sign-off does, reads the
parasitics into every scene and changes the
layout only where it misses one of these:

- setup slack below 0 in any scene,
- hold slack below 6 ps (``ECO_HOLD_MARGIN``), the margin that the
  integration notes leave to the chip's flat timing,
- a slew, load or fanout limit of the Liberty views or the SDC.

A round locks every placed cell, repairs slew and load (``repair_design``) if
a limit is missed, repairs setup and hold (``repair_timing``, with the kit's
delay cells allowed) if a slack is missed, places the new and resized cells,
removes the wires of every net whose pins changed and routes those nets again
from incremental global routes. Rounds repeat until nothing is missed, at most
three (``ECO_ROUNDS``). A layout with no miss passes through unchanged.

Trial runs
----------

In both trials we ran the stage on a copy of the routed database of commit
``e6e5525``'s flow, the layout of the first whole sign-off run below, with
8 threads.

=================================  ==================  ==================
item                               hold margin 10 ps   limits (09d77a5)
=================================  ==================  ==================
pins over slew or load, before     not counted         38
cells added, resized or moved      905                 35
nets routed again                  1,671               70
router violations after            0                   0
setup func SS after                +31.2 ps            +31.2 ps
hold FF after (flow)               +11.2 ps            +7.6 ps
pins over slew or load, after      not counted         0
=================================  ==================  ==================

In the first trial we raised the hold margin to 10 ps to make the stage work on
a layout that met the real margin. It showed that the repair and the
incremental routing close cleanly: 905 delay cells and buffers, all routed
without a marker. In the second trial we ran the stage as committed on the same
layout, after its whole sign-off run had failed electrical on 26 delay cells in
front of entry macro inputs (see *Sign-off on the routed layout*). The flow
counted 38 pins over a limit at SS and FF, and one round of slew repair added
35 buffers and cleared all of them without touching hold.

In the flow
-----------

On the layout of commit 990292d's flow the stage ran three rounds in 624 s
(8 threads; each round extracts the layout once more):

=====================  ==========  ==========  ==========  ==========
item                   before      round 1     round 2     round 3
=====================  ==========  ==========  ==========  ==========
misses repaired                    hold FF     12 limits,  1 limit
                                               hold FF
cells changed                      734         84          1
nets routed again                  1,312       166         2
router violations                  0           0           0
setup func SS          +38.2 ps    +38.4 ps    +38.4 ps    +38.4 ps
hold func FF           -4.7 ps     +5.9 ps     +6.1 ps     +6.1 ps
hold func SS           +17.0 ps    +26.6 ps    +26.6 ps    +26.6 ps
pins over limits       0           12          1           0
=====================  ==========  ==========  ==========  ==========

Before the first round, hold at FF read -4.7 ps where the layout tool's own
extraction had read -2.4 ps on the same routed layout (the run of commit
09d77a5), the 2.3 ps that sign-off's extraction takes more. The hold cells of the first round drove 12 pins over their slew
limit, which the next rounds buffered. The whole sign-off run on this layout
read the same hold slack at every corner as the stage's last round.
