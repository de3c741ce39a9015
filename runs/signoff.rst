Sign-off on the routed layout
=============================

First run
---------

We started the first whole sign-off run on the routed layout of the routing
record (``final.def`` and ``final.gds``) with four jobs, at commit 49f671f.
It stopped after 23 minutes without a verdict, 19 of its 100 drc windows
done, so drc, routing, power, ir, clocks, gatesim, rtl and the constraint
checks were never reported. This section holds what it had reported.

Passed
~~~~~~

lock, size, design, structure (once the lockup latch was listed), bench,
equiv (the routed netlist against the RTL, with ``scan_en`` at 0), lvs (metal
and vias traced to the cells' pins, the fakeram macros as black boxes),
placement, grid, antenna, macros, crossings, coverage, corners and
parasitics. We removed their pending rows. Setup and hold in the functional
mode pass at SS, TT and FF with extracted parasitics.

Failed
~~~~~~

Hold in the shift mode fails at every corner::

    fail hold/shift/SS: -0.16726 ns, u_reg_port.hold_arg0[11]$_DFF_P_/QN to u_reg_port.cmd_arg0[11]$_DFF_P_/D;
         82 of 36092 endpoints miss
    fail output_hold/shift/SS: -0.066336 ns, u_reg_port.reg_rdata[7]$_SDFF_PP0_/QN to reg_rdata[7]

In the shift mode one clock drives both trees. The management tree reaches its
flops at about 120 ps and the core tree at about 290 ps (SS), so the held
command words that cross into the core miss hold by the difference, and the
``reg_`` outputs, launched from the early tree, miss against the mean arrival
of all shift registers. The flow repairs the functional mode only. We now delay
the management tree to the core tree's insertion delay and repair the shift
mode beside the functional one (see Shift mode, scan enable and port buffers).

Electrical fails on two counts::

    fail slew/func/SS: 15 pins over; worst load_slew29117/A 0.3326 ns (at most 0.32),
         u_walker_pool.g_walker[37].u_walker.finished$_SDFF_PP0_/SE 0.3318 ns
    fail port_buffers: 10 ports meet logic with no buffer or pad between: desc_ready, desc_valid,
         mgmt_rst_n, reg_ack, reg_req and 5 more

The slew misses are on the ``scan_en`` tree, which is under case analysis in
the flow's constraints and so gets no slew repair after the tree. The ports
without a buffer are the control ports that placement repair left bare.
We fixed both in the same record.

Second run
----------

We ran the whole sign-off again on the layout of the shift mode record
(``route_w48_shift``), at commit e2ea86c with that record's flow changes not
yet committed, with twelve jobs and ``--record``. The pending list held only
the record row, since every other row was either fixed or had never been
reached. The run took 54 minutes (3,227 s), most of it the constraint audit of each
mode at SS.

::

    SIGNOFF FAIL grayling_mgt (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check failed only on its own pending row: this run wrote the first
``runs/signoff.csv`` (20 figures, not compared), so that row is gone and the
next run compares against it. That leaves ir, which stays pending. Every other check passed or had
nothing to judge: lock, size, placement, structure, design, grid, bench,
coverage, macros, crossings, equiv, parasitics, electrical, slack, corners,
lvs, gatesim, rtl, power, drc, mutants, routing, exceptions, clocks,
constrained, sdc and goals.

Excerpt of the report::

    PASS  electrical   13 of 13 items passed, 730 s
    PASS  slack        36 of 36 items passed, 738 s
    PASS  gatesim      20 of 20 items passed, 1260 s
    PASS  rtl          7 of 7 items passed, 1337 s
    PASS  power        4 of 4 items passed, 1598 s
    PASS  drc          3 of 3 items passed, 1839 s
            note: the deck ran on 100 of the die's 496 windows; --seed draws others
            note: 89979 markers lie in 14 rules that stock blocks break too, and are not judged
    FAIL  ir           0 of 2 items passed, 1907 s
            fail drop/VDD: 9.1056 % (at most 3), 63.7 mV at u_pass_through.west_stage[11]$_DFF_P_ (33.507, 148.77)
            fail drop/VSS: 9.2249 % (at most 3), 64.6 mV at hold34782 (33.507, 148.5)
    PASS  routing      6 of 6 items passed, 2037 s
    PASS  exceptions   3 of 3 items passed, 3224 s
    PASS  clocks       13 of 13 items passed, 3225 s
    PASS  constrained  19 of 19 items passed, 3225 s
            note: timed by set_max_delay alone, with no port budget: mgmt_rst_n, rst_n
    PASS  sdc          23 of 23 items passed, 3227 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row grayling_mgt:record: remove the row
            note: 20 figures were written to runs/signoff.csv, not compared

Shift hold and the ``reg_rdata`` output hold now pass at every corner. The
thinnest ends are hold into the head macros' write data at FF in both modes
(+0.1 ps, ``u_splice_engine.head_wdata[30]`` to ``g_head[3]``), where the flow
read +1.0 ps.

=====================  ===============  ===============
item                   first run        second run
=====================  ===============  ===============
hold shift SS          -167.3 ps        +11.7 ps
output hold shift SS   -66.3 ps         pass
hold func FF           pass             +0.1 ps
setup func SS          pass             +29.6 ps
scan_en slew at SS     333 ps           pass
ports without buffer   10               0
ir drop VDD            not reached      9.11%
=====================  ===============  ===============

IR drop
~~~~~~~

The drop lies along the whole north band, on both rails. In 30 x 15 um tiles
the worst drop is 25 to 65 mV across the band's width (y above 120 um),
against 21 mV for 3%, and under 24 mV everywhere below it. VSS, whose feed
points stand at y = 145 and 149 um over the band, drops as much as VDD, so the feed
points are not the cause. We found the cause in the grid. The M6 straps stop
below the band to leave its tracks to the pass-through bus, and nothing joins
the band's M5 straps (0.12 um wide) to the M7 straps above them, so the band's
current runs down up to 32 um of M5 to the first M6 strap. The drop grows with
height in the band accordingly. The west end is worst (63.7 mV), where the
``pt_in`` port buffers of this change sit beside the west flop column.

The fix belongs in the power grid: M5 to M7 connections in the band where the
M6 tracks between the bus wires allow, or wider M5 straps there. We did not try
it in this run.

Clean checkout
--------------

``make signoff`` in a fresh clone at commit d7af5fa rebuilt the design from
synthesis to GDS and ran the whole command (about 62 minutes with 12 jobs).
It gave the same figures, with IR drop the only open item::

    SIGNOFF OPEN grayling_mgt (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults

Closure runs
------------

Third run: band straps and scan order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the layout of commit e6e5525's flow (band straps of *Static IR drop in
the north band*, scan chains ordered after the tree, delay cells for hold, the
ECO stage, which found nothing to repair) whole with twelve jobs and
``--record``. It took 74 minutes, 43 of them in the constraint audits of the
two modes at SS::

    SIGNOFF FAIL grayling_mgt (not signed off): 26 passed; failed: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

    FAIL  electrical   3 of 13 items passed, 845 s
            fail slew/func/SS: 26 pins over; worst hold26977/Y 0.5956 ns (at most 0.32), hold27003/Y 0.5577 ns (at most 0.32)
            fail capacitance/func/SS: 3 pins over; worst hold26977/Y 31.38 fF (at most 23.04), hold27003/Y 29.25 fF (at most 23.04)
    FAIL  ir           2 of 3 items passed, 1980 s
            fail pending/*: nothing fails under the pending row grayling_mgt:ir: remove the row

Static drop passed on both rails (1.81% on VDD, 1.89% on VSS), so the ir
failure is only its pending row, which we have now removed. The electrical
failure is new: 26 delay cells that hold repair had put in front of entry macro
data inputs in bank 0 drove up to 0.60 ns of slew and 31 fF into two macros
each, where the cell allows 0.32 ns and 23 fF. Global routing now repairs slew
and load again after hold repair, and the ECO stage repairs slew and load on
the extracted layout (*ECO stage on the routed layout*).

The run also showed the flow reading hold at FF 3.3 ps better than sign-off
(+7.6 ps against +4.3 ps), at head macro data inputs. Timed in one session
with the fast libraries alone, the flow's own SPEF gave +7.1 ps on the next
layout and sign-off's SPEF of that layout +3.2 ps, so the difference is the
extraction: sign-off extracts in OpenROAD, the flow had extracted in the
layout tool. We now extract in OpenROAD in the ECO and final stages, as
sign-off does (commit 990292d), and the ECO stage keeps 6 ps of hold.

Fourth run: the closed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the layout of commit 990292d's flow (OpenROAD extraction in the ECO and
final stages, three ECO rounds) whole with twelve jobs and ``--record``, at
commit 4b27111. Every check that finished passed, and the constraint audit of
the functional mode at SS was stopped by the time-out after an hour, which
failed the four checks that read it::

    SIGNOFF FAIL grayling_mgt (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, levels, faults, record
    ERROR sdc          0 of 1 items passed, 4442 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The same audit had taken 59 minutes in the third run and about 45 in the
clean-checkout run of d7af5fa. Two drc runs with other seeds and the view
checks ran beside it, and the netlist has about 1,000 more cells. We now set
``patience = 6`` in the configuration and ran the four checks again alone with
``--record`` (see below).

=====================  ===============  ===============  ===============
item                   second run       third run        fourth run
                       (d7af5fa)        (e6e5525)        (990292d)
=====================  ===============  ===============  ===============
setup func SS          +29.6 ps         +33.4 ps         +38.4 ps
setup func TT / FF     +196.5 / +286.0  +200.1 / +289.8  +203.2 / +291.6
hold func SS           +11.7 ps         +16.8 ps         +26.6 ps
hold func TT           +8.4 ps          +10.5 ps         +15.5 ps
hold func FF           +0.1 ps          +4.3 ps          +6.1 ps
hold shift SS / FF     +11.7 / +0.1     +16.8 / +4.3     +26.6 / +6.1
setup shift SS         +4.80 ns         +4.80 ns         +4.81 ns
electrical             pass             26 slew, 3 load  pass
ir drop VDD / VSS      9.11% / 9.22%    1.81% / 1.89%    1.80% / 1.89%
drc beyond stock       0                0                0
router violations      0                0                0
placed cells           101,991          92,935           93,959
power                  135.59 mW        134.88 mW        134.89 mW
=====================  ===============  ===============  ===============

Hold is now at least +6.1 ps at SS and FF in both modes, the margin that the
integration notes leave to the chip's flat timing, and setup is positive at
every corner.

The flow's final stage read the same slack as sign-off to 0.1 ps at every
mode and corner but one. Setup of the functional mode at FF read 25.4 ps
lower there. Its worst path is the ``rep_data[225]`` output, whose budget
counts from a reference register near the mean clock arrival. Sign-off takes
``u_pass_through.middle_stage[127]`` as that register at FF, and the final
stage took a walker register
(``u_walker_pool.g_walker[47].u_walker.pending[0]``).

We found the cause by timing the final layout in single sessions with the fast
corner alone (commit 73a89f7's layout, DEF SHA-256 ``4d1e4489``):

=====================================================  ==================  ===============
session                                                rep_data[225] ref   func FF setup
=====================================================  ==================  ===============
final stage, three corners, layout tool                walker register     +266.2 ps
layout tool, fast corner, SDC before the SPEF          walker register     +275.1 ps
layout tool, fast corner, SPEF before the SDC          splice register     +271.0 ps
OpenROAD, fast corner, SDC before the SPEF             walker register     +287.7 ps
OpenROAD, fast corner, SPEF before the SDC             middle_stage[127]   +291.6 ps
sign-off                                               middle_stage[127]   +291.6 ps
=====================================================  ==================  ===============

Two things differ. The reference register is chosen when the constraints are
read, from the clock arrivals of that moment, so the parasitics must be read
first, as sign-off does. And the layout tool's timer counts the reference
register at its early arrival with reconvergence credit, where OpenROAD and
sign-off count its late arrival. ``make final-timing`` now times each mode and
corner of the final layout in an OpenROAD session of its own with the
parasitics read first. In shift mode it first read the lockup latch and macro
input paths as untimed (shift FF hold +9.8 ps against sign-off's +6.1 ps): the
kit's clock gate views make the gated clock's falling arc conditional on
``(ENA) + (!ENA * SE)``, which the timer leaves unknown with ``scan_en`` held
at 1, so no falling edge passed a clock gate. We have the sessions read copies
of the sequential Liberty files without that condition (``flow/gate_arcs.py``).
All twelve figures now agree with sign-off within 0.1 ps (table below); the
final stage's own table stays beside them.

Constraint audit, alone
~~~~~~~~~~~~~~~~~~~~~~~

With ``patience = 6``, we ran the four checks that read the constraint audit
alone on the same layout, at commit 8fc10ba, with ``--only
clocks,sdc,constrained,exceptions --record`` and their own ``--out``. All
four passed. The audit of the functional mode at SS took 74 minutes, and the
run 79 minutes (4,745 s), beside the clean-checkout run below::

    PASS  exceptions   3 of 3 items passed, 4737 s
    PASS  clocks       13 of 13 items passed, 4738 s
    PASS  constrained  19 of 19 items passed, 4738 s
    PASS  sdc          23 of 23 items passed, 4742 s
    SIGNOFF PARTIAL grayling_mgt (not signed off): 4 passed; not applicable: record; not run: ...

Its four figures (74,046 timed endpoints, 12 exceptions over 317 endpoints,
longest bound 0.888 ns) joined the fourth run's in ``runs/signoff.csv``.

Clean checkout with the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone at commit 2e2e964
rebuilt the design from synthesis through the ECO stage to GDS and the views,
ran the whole command and then the routed-design gate, the clock report and
the own checks. It took 109 minutes (6,525 s), beside the audit run above and
a CI run::

    PASS  rebuilt      5 of 5 items passed, 11 s
    PASS  sdc          23 of 23 items passed, 4529 s
    FAIL  record       18 of 19 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL grayling_mgt (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, levels, faults

Every check of the design passed, the audit this time within the longer
time-out. The rebuilt layout and all its views are equal to the committed
ones, manifest hashes of the GDS, DEF, SPEF and netlist included. The record
check failed because the fourth run, stopped in its audit, had written no
audit figures; the audit run above added them at commit 5ac93bd, after this
clone. The other 18 figures lie within 2% of the record. Lock is not
applicable in a clone that has no lock folder beside it. We made the run again
at commit 73a89f7, whose record holds every figure (next section).

Release run from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone at commit 73a89f7,
beside the project's lock folder, with an empty home folder, rebuilt the
design from synthesis through the ECO stage to GDS and the views (about 33
minutes), ran the whole command with the release bars (85 minutes) and then
the routed-design gate, the clock report and the own checks, all with exit 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 16 s
    PASS  slack        36 of 36 items passed, 1153 s
    PASS  ir           2 of 2 items passed, 2767 s
    PASS  sdc          23 of 23 items passed, 5091 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS grayling_mgt: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuilt layout equals the closed one (DEF SHA-256 ``4d1e4489``), and
every view equals the committed ones and the manifest. All 23 recorded
figures lie within 2% of ``runs/signoff.csv``; the slack, IR drop, power and
cell figures are those of the fourth run to the last digit (setup func SS
+38.4 ps, hold func FF +6.1 ps, IR 1.89%, 134.89 mW, 93,959 placed cells).
The four checks that are not applicable have nothing to judge: the
configuration freezes nothing, the kit has no antenna rules, no macro is a
hardened block, and no fault is listed. ``signoff/pending`` is empty. The
worst paths and the flow-against-sign-off table below are taken from this
run.

The commits after 73a89f7 add ``make final-timing`` (its scripts, its make
include and its CI step), the record generator's new column, the tools notes
and these records. None of them is a file that the layout stages or the
sign-off configuration read, and the layout commit of the views stays
``dffd031``.

The same command in a fresh clone at commit 077024b, which holds all of
them, gave the same verdict, with the same 23 figures and the same slack,
IR drop, power and cell count (flow about 23 minutes, sign-off 63 minutes,
with a CI run beside its first half)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 10 s
    PASS  sdc          23 of 23 items passed, 3746 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS grayling_mgt: 30 passed; not applicable: frozen, antenna, levels, faults

The routed-design gate, the clock report and the own checks after it passed
too (exit 0).

DRC sample
~~~~~~~~~~

The drc check reads 100 of the die's 496 windows, drawn by a seed. On the
final GDS (SHA-256 ``167e4e03``) we ran it in the fourth run with the default
seed and alone with ``--seed 2`` and ``--seed 3``, each with its own
``--out``. Each passed with 0 markers beyond the stock classes (91,682,
91,392 and 92,269 stock markers). Together they read 218 different windows,
44% of the die. ``make record-drc`` listed every window in the 1.0 record.

Release 1.1
-----------

The 1.1 layout (flow of commit 6bb2b8f, views named 79901a3) was signed off
in one clean clone, beside the project's lock folder. Its CI
run (``.ci/run`` at commit ba0bac7, 27.3 minutes) built the layout from the
clean checkout, with the same DEF (SHA-256 ``b16edf94``) as the build folder
that the committed views came from.

A first ``make signoff SIGNOFF_FLAGS="--release --record"`` stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the figures were recorded in a run of their own. ``signoff run --only
bench,size,placement,routing,slack,power,goals --record`` on the same clone at
commit 8335b36 (21 minutes) wrote the 19 figures of those checks into
``runs/signoff.csv`` (commit e1ca787). The constraint audit's four figures
(exceptions, excepted and timed endpoints, the longest bound) were not part
of that run and stayed as 1.0 recorded them.

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in the same clone
after pulling e1ca787, which changes only ``runs/signoff.csv``. Make found the
layout current and built the GDS and the views, and the command then ran
whole::

    PASS  lock         3 of 3 items passed, 4 s
    PASS  rebuilt      5 of 5 items passed, 12 s
    PASS  slack        36 of 36 items passed, 982 s
    PASS  ir           2 of 2 items passed, 2479 s
    PASS  sdc          23 of 23 items passed, 4371 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS grayling_mgt: 30 passed; not applicable: frozen, antenna, levels, faults

Worst slack of the release run, in ps:

=====  ========  ========  ========  =======  =======  =======
mode   setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
=====  ========  ========  ========  =======  =======  =======
func   +57.8     +214.6    +273.2    +14.3    +11.8    +6.1
shift  +4,824    +4,884    +4,916    +14.3    +11.8    +6.1
=====  ========  ========  ========  =======  =======  =======

The worst setup path is now a walker's request into a bank arbiter's
``macro_row`` (H0 issue), and the read path (H2), which limited 1.0 at
+38.4 ps, gained from the earlier macro clocks. The worst hold end at FF is
still a bank arbiter's write data into a macro input (bank 6, the pair with
the smallest planned lead). The static drop is 1.78% on VDD and 1.88% on VSS
(IR drop, section Release 1.1).

DRC sample of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The drc check reads 100 of the die's 496 windows a run, drawn by a seed. The
release run read the default draw, and 28 runs of the drc check alone
(``signoff run --only drc --seed N``, each with its own ``--out``, as ``make
drc-seeds`` runs them) read the draws of seeds 2 to 29 on the same GDS
(SHA-256 ``94ecc250``). We ran up to five of them side by side at ``-j 3``,
and each took 41 to 55 minutes. All 29 runs passed with 0 markers beyond the
stock classes (87,234 to 94,408 stock markers a run). Together they read 376
of the 496 windows (76%), and 120 windows were never read. Runs of seeds 5 to
7 that were stopped unfinished before the first landing of 1.1 are not
counted. They were run again in full.

The draws rarely take a window over the macros. The 150 windows that lie more than half
over macros hold no cells, because the macros are black boxes in the GDS, only
the wires and straps above them and the pins at their edges. Each of them was
read 0.75 times on average over the 29 runs, against 8.06 times for each of the
other 346 windows. Of the 120 windows never read, 97 lie over the macros and
23 are narrow strips between them, mostly the bank channels. Seeds 2 and 3
drew the same windows on the 1.0 GDS. ``flow/drc_windows.py`` places each window on the check's grid,
counts the reads and lists the windows that no run read (``make record-drc``).

.. include:: drc_windows_1_1.rst

.. include:: signoff_paths_1_1.rst
.. include:: signoff_timing_1_1.rst

Release 1.2
-----------

Release 1.2 is the counter_clear ECO on the 1.1 layout, with its own
configuration (signoff/grayling_mgt_counter_clear.toml). The record came from
a whole run with ``--record`` in the working checkout at commit 77811f4 (runs
of the ECO are in *ECO counter_clear*). Its one failure, the equivalence of
the layout with a reference synthesised at the ECO's margin, was answered by
a reference at the block's own constraints, and a run of equiv and size with
``--record`` at 10822ed passed and renewed the size.

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
at commit 10822ed. The clone had run ``.ci/run`` at aa82284 and was then
brought to 10822ed by a fast-forward, which changed no layout source, so its
1.1 layout and the ECO's patch stage were those of its CI run, and the release
run built the ECO's timing, final and GDS stages and its views. It took 80
minutes::

    PASS  frozen       10 of 10 items passed, 897 s
    PASS  equiv        6 of 6 items passed, 860 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS grayling_mgt_counter_clear: 30 passed; not applicable: lock, antenna, levels, faults
    route-check: all checks pass

The lock check had nothing to compare in the clone, which stands outside the
project's workspace, and reported itself not applicable. It passed in the
whole run in the working checkout. The release run's figures equal the
recorded ones (setup +39.8 ps at SS, hold +6.4 ps at FF, 134.29 mW, 1.88%
drop, 1,884 cells added and 1,352 removed, 4,711 nets rerouted).
