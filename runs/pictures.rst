Layout pictures
===============

``make pictures`` draws three kinds of picture into ``build/pictures``: the
routed cells by unit, the global route congestion and the static drop of each
rail. ``make pictures-keep PICTURE_RUN=X`` copies them here with the run in
their names. We first drew them from the layout of commit d7af5fa and the whole
sign-off run on it, with the scripts of commit 6d6b397, and then from the
closed layout.

Closed layout
-------------

We drew the layout of commit 990292d's flow and the fourth whole sign-off run
on it (``runs/signoff.rst``, Closure runs) with::

    make picture-units picture-congestion PICTURE_RUN=990292d
    make picture-drop PICTURE_RUN=990292d
    make pictures-keep PICTURE_RUN=990292d

.. figure:: pictures/units_990292d.png

   Routed cells by unit, layout of commit 990292d. Grey cells carry no unit
   prefix.

.. figure:: pictures/congestion_990292d.png

   Global route congestion on M2 to M7, layout of commit 990292d.

.. figure:: pictures/drop_VDD_990292d.png

   Static drop on VDD, fourth whole sign-off run.

.. figure:: pictures/drop_VSS_990292d.png

   Static drop on VSS, fourth whole sign-off run.

=====================  ====================================================
item                   closed layout (990292d)
=====================  ====================================================
cells by unit          intake 2,570, walkers 35,860, bank arbiters 5,146,
                       bank channels 3,844, lanes 2,916, splice engine
                       5,282, register port 1,004, pass-through 2,880,
                       grey 34,457
gcells above 100%      1,631 of 141,778 (1.2% of the die)
worst gcell            118% at (158.2, 130.8) um
drop VDD               1.80% (12.6 mV) at ``g_bank[3].u_bank_arbiter``,
                       (192.5, 116.9) um
drop VSS               1.89% (13.2 mV) at ``u_head_table.g_head[4]``,
                       (156.2, 96.2) um
=====================  ====================================================

The units stand where the floorplan put them. Against the first layout the
grey share fell from 42,545 to 34,457 cells, nearly all of it hold buffers.
Congestion is a little lower (2,100 gcells above 100% before), and the worst
gcells are still at the middle pass-through column. The band no longer
stands out in either drop map: the worst points are now the band's foot over
the head row on VDD and a head macro on VSS (see *Static IR drop in the north
band*).

Release 1.1 (79901a3)
---------------------

We drew the 1.1 layout from its build folder, and the drop maps from the
release run in the clean clone, with::

    make picture-units picture-congestion LAYOUT_DIR=<layout> PICTURE_RUN=79901a3
    make picture-drop SIGNOFF_DIR=<release run> PICTURE_RUN=79901a3

The unit picture shows the same regions as in 1.0. The congestion map reads
116.7% at its worst gcell (158.2, 147.3 um) and 2,377 gcells over 100%
(1.68% of the die), against 118% and 1.2% in 1.0. The drop maps read 1.78% on
VDD and 1.88% on VSS.

.. figure:: pictures/units_79901a3.png

   Routed cells by unit, layout of commit 79901a3.

.. figure:: pictures/congestion_79901a3.png

   Global route congestion on M2 to M7, layout of commit 79901a3.

.. figure:: pictures/drop_VDD_79901a3.png

   Static drop on VDD, release run of the 1.1 layout.

.. figure:: pictures/drop_VSS_79901a3.png

   Static drop on VSS, release run of the 1.1 layout.

First pictures (d7af5fa)
------------------------

We made the four pictures of the layout of commit d7af5fa and of the whole
sign-off run on it (SIGNOFF OPEN, IR drop open) from the CI build of d7af5fa,
with the layout and sign-off folders passed as ``LAYOUT_DIR`` and
``SIGNOFF_DIR``::

    make pictures PICTURE_RUN=d7af5fa LAYOUT_DIR=... SIGNOFF_DIR=...
    make pictures-keep PICTURE_RUN=d7af5fa

Cells by unit
~~~~~~~~~~~~~

.. figure:: pictures/units_d7af5fa.png

   The routed layout (``final.def``) with every standard cell coloured by the
   prefix of its instance name. Supply straps, signal wires and fill are
   hidden, macros are hatched and the floorplan's fence regions are dark grey.

OpenROAD draws this picture from the DEF, because it cannot read the layout
tool's database. Each unit is one of the viewer's eight highlight groups, whose
colours are fixed. The prefixes are set in ``PICTURE_UNITS``:

=================  ==============================  ==========  ======
unit               prefix                          colour      cells
=================  ==============================  ==========  ======
intake             ``u_intake``                    green       2,561
walkers            ``u_walker_pool``               yellow      35,896
bank arbiters      ``g_bank[*].u_bank_arbiter``    cyan        5,126
bank channels      ``g_bank[*].u_entry_bank``      magenta     3,825
lanes              ``g_lane[*]``                   red         2,883
splice engine      ``u_splice_engine``             dark green  5,271
register port      ``u_reg_port``                  purple      1,004
pass-through       ``u_pass_through``              blue        2,880
no unit                                            grey        42,545
=================  ==============================  ==========  ======

The bank channels count the logic around the entry macros, not the 16 macros
themselves. Grey cells are the head table (380), the statistics and error
counters, the reset synchronizers and top-level logic, and every buffer
that the clock tree, hold repair and slew repair added. These carry no unit
prefix (``hold``, ``rebuffer``, ``load_slew``, ``clkbuf_``), so they are left
out of the units even where the name of a tree buffer mentions one.

The intake, splice engine, register port and the three pass-through columns
fill most of the north band, and walkers take the rest of it. The bank channel
logic sits in the channels between the entry macros and at their feet, the
bank arbiters gather in the centre under the head row, and the lane registers
lie along the south edge under the ``rep_`` pins. The walkers take the south
strip and the rest of the centre.

Global route congestion
~~~~~~~~~~~~~~~~~~~~~~~

.. figure:: pictures/congestion_d7af5fa.png

   Usage over capacity of each gcell after the global route stage, in the
   worse of the two directions, summed over M2 to M7.

The map is drawn from the usage and capacity that global routing stores for
every gcell and layer in ``6_global_route.odb``, after the repair on global
routes and the last incremental route. The layout tool reads them out
(``flow/congestion_dump.tcl``) and the picture is drawn in Python. As in the
router's database, the quarter of each layer's tracks kept back for detailed
routing and the tracks under blockages count as used. A gcell at 100% is
therefore at the capacity that global routing plans for, and the macros read
69% to 109% because M2 to M4 are blocked over them.

=========================================  ===================
item                                       value
=========================================  ===================
gcells                                     533 x 266, 0.57 um
gcells above 100%                          2,100 (1.5% of the die)
of them in the north band                  1,121
worst gcell                                120% at (158.2, 133.1) um
mean outside the macros                    79%
=========================================  ===================

The router's own log put 1.6% of the die above 100% on the first global
route of this stage, close to the map's 1.5% after repair. The worst gcells lie
on the east edge of the middle pass-through column, and the router named the
top edge of the same column as its tightest area.

We tried two other ways and dropped them. OpenROAD's congestion view after
reading the stage's guide file gave 27% in the gcell where the router had
counted 51 tracks used of 44, so it does not take the usage from the guides.
A new global route in OpenROAD on the stage's DEF took ten minutes on one
thread and is a different route from the one the layout used.

Static drop
~~~~~~~~~~~

.. figure:: pictures/drop_VDD_d7af5fa.png

   Static drop on VDD in % of the 0.700 V supply, from the sign-off run's
   ``ir/VDD.voltage.csv``.

.. figure:: pictures/drop_VSS_d7af5fa.png

   Static drop on VSS (its rise above 0 V) in % of the same supply, from
   ``ir/VSS.voltage.csv``.

Each table has one voltage per instance (216,213 points). The map puts them
into 300 bins across the die (1.01 um), and each bin shows its worst point.
Bins with no point take the worst of their neighbours, out to two bins. Each
macro is drawn at the drop of its one point. The supply voltage is read from
the run's ``ir/VDD.log`` and the 3% limit from the sign-off limits file. The
white bar on the scale marks the limit.

======  ===============  ==================================================
rail    worst            at
======  ===============  ==================================================
VDD     9.11% (63.7 mV)  ``u_pass_through.west_stage[11]``, (33.5, 148.8) um
VSS     9.22% (64.6 mV)  ``hold34782``, (33.5, 148.5) um
======  ===============  ==================================================

These are the figures of the sign-off report. Both maps agree with the tiles
in Static IR drop in the north band, section Diagnosis. Below the band no
point is above 2.1% on VDD or 2.3% on VSS, and in the band the drop grows
towards the top edge, most of all at the west end and over the middle
pass-through column.

Checks of the picture scripts
-----------------------------

Every script stops with a FAIL line and a nonzero status on an input that it
cannot read. We saw each of these fail once:

* the drop map on a voltage table with a cut row, a log without the supply
  line, the VSS table against the VDD log, and a sign-off folder without the
  IR tables
* the congestion map on a gcell table with a word in a number column, and the
  dump on a database from the clock tree stage, which has no global route grid
* the unit picture with a unit prefix that no cell has, and with no DEF
* the palette step on a file that is not a PNG and on a cut PNG
* ``pictures-keep`` without ``PICTURE_RUN``

The viewer's session always exits with status 0, and a failed image save is
only a warning there. The unit picture therefore passes only when the log
holds its closing line and the picture exists.

Open
----

* The unit picture holds at most eight units, the number of the viewer's
  highlight groups. Single cells are about one pixel, so the picture shows
  where a unit lies, not its cells.
* The drop map reads the DEF that the sign-off run kept in its own folder, so
  that the macros match the run.
