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
parallel straps, so they cannot be joined directly. Instead, we give the band
one-track (0.032 um) M6 straps on the free tracks between the bus wires, at
y = 0.08 + 0.128k um: 12 a net, VSS and VDD 1.28 um apart, 24 of the band's
253 free M6 tracks. The generator joins them to M7 with the existing cut pitch
but has no via rule for a 0.12 um M5 strap crossing a 0.032 um M6 strap, so
our grid script places two kit VIA56 cuts at each such crossing.

Trial
-----

We built the change in a separate checkout from the grid stage to GDS and timed
it with the power and IR checks alone (about 24 minutes a run):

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
that went into the flow checks each crossing against the strap's ends.

In the flow
-----------

We put the band straps and their vias into the power grid stage at commit
c9eb4e1 (``M6_BAND_STRAP`` in the settings, the via loop in
``flow/power_grid.tcl``), with vias only where a crossing lies
within the M5 strap's ends. The feed points at the bump sites and the
macro power of the specification (1.8 mW per entry macro, 1.0 mW per head
macro) are as before. The layouts since then route with 0 router violations,
and sign-off's routing and drc checks find no minimum-area or floating-via
marker.

============================  ================  ===================  ====================
item                          before (d7af5fa)  third run (e6e5525)  fourth run (990292d)
============================  ================  ===================  ====================
drop VDD                      9.11% (63.7 mV)   1.81% (12.6 mV)      1.80% (12.6 mV)
drop VSS                      9.22% (64.6 mV)   1.89% (13.2 mV)      1.89% (13.2 mV)
power (workload)              135.59 mW         134.88 mW            134.89 mW
router violations             0                 0                    0
drc violations (100 windows)  0                 0                    0
============================  ================  ===================  ====================

The third run is the whole sign-off run on the layout of commit e6e5525's
flow, the first with the band straps, and the fourth run the whole run on the
closed layout (see *Sign-off on the routed layout*, Closure runs). Both met
3% on each rail, and we removed the ir row from the pending list.

Worst points and margin
~~~~~~~~~~~~~~~~~~~~~~~

The worst VDD point is a bank arbiter flop at (192.5, 116.9) um, at the foot
of the band just above the head row. The worst VSS point is head macro 4 at
(156.2, 96.2) um, which draws the specification's 1.0 mW through its M4
supply pins and the M5 straps over it. Against the 21 mV of 3%, 8.4 mV (1.20 points) is left on
VDD and 7.8 mV (1.11 points) on VSS. In the maps the band now reads about
1% and the macro row 1.2 to 1.6%, so the margin is set by the head row
rather than by the band. The chip's own drop down to the block's M9 must fit
in that margin, as the integration notes say.

Drop maps of the final run, one per rail (``make picture-drop``):

.. image:: pictures/drop_VDD_990292d.png
.. image:: pictures/drop_VSS_990292d.png


Release 1.1
-----------

The release run of the 1.1 layout (clean clone at commit e1ca787, layout of
79901a3) read 1.78% (12.4 mV) on VDD at a clock buffer of the tree's third
level (192.9, 104.5 um) and 1.88% (13.2 mV) on VSS at head macro 4, against
1.80% and 1.89% in 1.0. The grid is unchanged. The layout has 4,155 fewer
placed cells and 0.6 mW less power at the workload, and the worst VDD point moved
from a bank arbiter flop to a clock buffer nearby.

.. image:: pictures/drop_VDD_79901a3.png
.. image:: pictures/drop_VSS_79901a3.png
