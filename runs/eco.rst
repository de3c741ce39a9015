ECO stage on the routed layout
==============================

The ECO stage (``flow/eco.tcl``, ``make eco``) runs between detailed routing
and the final stage, on the routed database. It extracts the layout with the
kit's via resistances, reads the parasitics into every scene and changes the
layout only where it misses one of these:

- setup slack below 0 in any scene,
- hold slack below 7 ps (``ECO_HOLD_MARGIN``), the margin that the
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

Both trials ran the stage on a copy of the routed database of commit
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

The first trial raised the hold margin to 10 ps to make the stage work on a
layout that met the real margin, and showed that the repair and the
incremental routing close cleanly: 905 delay cells and buffers, all routed
without a marker. The second trial ran the stage as committed on the same
layout after its whole sign-off run had failed electrical on 26 delay cells
in front of entry macro inputs (see *Sign-off on the routed layout*). The
flow counted 38 pins over a limit at SS and FF, and one round of slew repair
added 35 buffers and cleared all of them without touching hold.
