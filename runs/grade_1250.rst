Speed grade 1250
================

Placed trial
------------

The trial is the 1.2 RTL at commit ee8419b, synthesised and laid out at
0.800 ns by the flow of that commit, unchanged apart from the grade:

    make final SPEED_GRADE=1250 SYNTH_DIR=<trial>/synth NETLIST=<trial>/synth/grayling_mgt.v LAYOUT_DIR=<trial>/layout

We then ran the sign-off timing of both configurations on its routed DEF,
each with ``--only slack,clocks,electrical -D synth=<trial>/synth -D
layout=<trial>/layout``, and ``make checks`` and ``make record-hold`` on the
trial's files. The synthesis and the layout stages took about 10 minutes.

Synthesis gave 73,352 cells, 17,128 of them registers (1.2 at 0.888 ns:
72,684), and estimated 0.800 ns met with 1 ps to spare. Placement with ideal
clocks left +48 ps at SS, and the pipeline stages head +66 ps, H1 +424 ps, H2
+52 ps and H3 +104 ps. The region fill was 54.9% in the north band, 55.0% in
the head area and 58.7% in the walker region.

==================  ===============  ===============  ===============  ===============
worst slack         setup, 1250      setup, 1.125     hold, 1250       hold, 1.125
==================  ===============  ===============  ===============  ===============
flow's final, SS    +35.8 ps         (not timed)      +8.5 ps
flow's final, TT    +147.2 ps                         +8.4 ps
flow's final, FF    +209.1 ps                         +6.1 ps
sign-off, SS        +41.7 ps         +100.2 ps        +8.5 ps          +8.5 ps
sign-off, TT        +155.1 ps        +208.1 ps        +8.4 ps          +8.4 ps
sign-off, FF        +216.3 ps        +269.3 ps        +6.1 ps          +6.1 ps
==================  ===============  ===============  ===============  ===============

Slack and electrical passed in both configurations (36 of 36 and 13 of 13
items). The worst setup end at 1250 is H4 decide, a walker's ``seen_port``
into lane 0's ``rep_data``, and the worst hold end at FF a walker's scan link
that the final hold repair left at its 6 ps margin. The timing plan in
*Grayling-MGT specification* (section Speed grade 1250) takes each class of
ends from these runs.

The SLVT share was 20.09% of all instances (limit 32%), the starting
utilisation 56.95%, the pass-through 3 stages on all 576 bits, and clock
gating passed on both netlists. The trial took 4,586 hold buffers: 2,367 on
scan links, 12 on macro inputs, 2,087 functional (822 at input ports) and 120
mixed, against 2,691 in 1.1.

What failed
~~~~~~~~~~~

``check-scan-shift`` and ``check-chains`` failed on the trial's
``final.v``. The chains in the netlist were whole (1,070 to 1,071 flops each),
but the tree stage's chain table held only 10,115 of the 17,128 flops, and 11
chains stopped short, chain 1 at position 341::

    chain 1 differs from .../scan_chains_cts.tsv at position 341: netlist g_bank[2].u_entry_bank.ret_data[18]$_DFF_P_, table end
    chain 1: 1817 bits checked, 1290 wrong

Placement repair at 0.800 ns had put an inverter pair (``rebuffer5144`` and
``rebuffer10347``) on the output of ``g_bank[2].u_entry_bank.ret_corrected``,
which also feeds the next flop's scan input. The reorder followed buffers
alone, so it lost the chain there and left the rest of each chain in its
placement order, with links between far-apart clock leaves. That explains most
of the 2,367 scan-link hold buffers. The reorder now follows inverters too
and joins each scan input to its predecessor's output.

Layout at 0.800 ns
------------------

The layout of the 1.3 release candidate is the 1.2 RTL built by the flow at
0.800 ns (layout sources of commit 808b16f), with three changes that the trial
and the review called for: the scan reorder follows inverters (bbabc54), the
core is held at 547 rows (fe90306), and the port capture registers aim 15 ps
ahead of the mean with a floor of 25 ps (808b16f). Synthesis, placement and
routing through the final stage took about 11 minutes (place 26 s, tree
93 s, global route 57 s, detailed route 27 s, ECO 134 s, final 77 s).

====================================  ===============  ===============  ===============
figure                                trial            first layout     release layout
====================================  ===============  ===============  ===============
commit of the layout sources          ee8419b          bbabc54          808b16f
die (um)                              304.02 x 152.01  304.56 x 152.28  304.02 x 152.01
pins equal to release 1.2             yes              0 of 1,628       1,628 of 1,628
placed worst slack, ideal clocks, SS  +48 ps                            +17 ps
final stage, func SS setup            +35.8 ps         +41.3 ps         +36.3 ps
final stage, func FF hold             +6.1 ps          +6.3 ps          +6.1 ps
hold buffers                          4,586            2,863            2,428
of them on scan links                 2,367            720              696
of them on macro inputs               12               18               177
scan shift and chain checks           fail             pass             pass
====================================  ===============  ===============  ===============

A layout between the first and the release layout (fe90306, core held, port
floor still 30 ps) read +41.3 ps and +6.2 ps with 2,398 hold buffers, and its
clock report failed the first form of the macro check on head macros 6 and 7
(an address register behind 109 ps of logic, +27 ps of hold). The release
layout's 177 macro-input hold buffers sit on macro input paths that the
census does not split further. Every macro is clocked ahead of the registers
that drive its write data at FF (``make check-clocks-final`` passed). The
bank 6 pair's clock arrives at 126.7 and 127.6 ps at FF, and the earliest of
all its writers at 176 ps. Its write-data ends hold +29.3 ps or more at FF,
and the worst write-data end of any bank +10.6 ps
(sign-off's endpoint table).

The macros keep the places of release 1.2: the macro map and the pin table
written from the release layout's DEF (doc/bank_map.rst,
doc/integration_pins.rst) differ from those of 1.1 and 1.2 only in the
layout commit that each names.

The port floor did not move the worst port register. ``u_pass_through.
west_stage[116]`` sits 34.3 ps ahead of the mean at SS against the 40.0 ps
band, because the tree builder put its leaf early, before any planned move.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` at commit c95cbf1 ran both
configurations side by side at ``-j 6`` each on the same DEF (SHA-256
``de4e97b53033``), then the routed-design gate, the clock reports, the pin
check and the own checks, which all passed. Both runs took about 44 minutes.

::

    SIGNOFF PASS grayling_mgt_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS grayling_mgt: 29 passed; not applicable: frozen, antenna, levels, faults, record

Record is not applicable in a ``--record`` run, which writes runs/signoff.csv
instead of comparing with it.

============================  ======================  ======================
figure                        1250 grade (0.800 ns)   1.125 GHz (0.888 ns)
============================  ======================  ======================
setup, func SS                +36.4 ps                +116.9 ps
setup, func TT                +167.8 ps               +220.8 ps
setup, func FF                +223.7 ps               +276.7 ps
hold, func SS / TT / FF       +13.5 / +9.8 / +6.2 ps  the same
setup, shift SS               +4,807.5 ps             the same
hold, shift SS / TT / FF      +10.7 / +9.8 / +6.2 ps  the same
port registers from the mean  34.3 ps (band 40.0 ps)  34.3 ps (band 44.4 ps)
static IR, VDD / VSS          1.90% / 2.07%           1.71% / 1.86%
power at the workload         148.80 mW               134.29 mW
of it in the macros           124.77 mW               112.62 mW
============================  ======================  ======================

Both runs count 73,237 logic cells (73,328 synthesised, against the ceiling
of 146,000), 91,079 placed cells and 13,871.1 um2 of cell area, 64.2%
utilization of the core after routing. The SLVT share is 18.87% of all
instances (22.17% without taps, fill and decaps). 76.5% of the registers are
behind a clock gate, and every ungated one is listed. The scan chains are 16
of 1,070 to 1,071 flops, the pass-through 3 stages on all 576 bits. Mutants
reach 90.0% of 30 and 80.0% of 20, line and branch coverage 99.41% and
99.19%, in both runs on the same RTL. The hop is 5 cycles and the first copy
8, with the rate 4 copies a cycle.

At 0.800 ns the bench's 4.0 ns management clock is five core periods, so the
1250 runs see one phase between the clocks. The 1.125 GHz runs of the same
RTL and netlist keep the phase walk.

The class table of the plan on this layout (1250, SS, every class under
+60 ps): walker ``walk_limit`` into the pool's limit count +36.4 ps (trial
+70.0 ps), walker ``entry`` and ``pending`` into a lane's ``rep_data`` +40.1
and +42.9 ps (H4, trial +41.7 ps), entry macro reads +41.4 ps (H2, trial
+78.2 ps), walker error count +44.3 ps, H0 issue +50.3 ps, splice free-list
count +53.7 ps, head read +54.4 ps and the arbiters' round-robin mask into
``macro_row`` +56.8 ps. Classes moved by up to 37 ps between the trial and
this layout, more than the 20 ps we had allowed, and every one closed.

.. include:: signoff_paths_1250_1_3.rst

.. include:: signoff_paths_1_3.rst

.. include:: signoff_timing_1_3.rst

.. include:: signoff_timing_1125_1_3.rst

.. include:: hold_census_1_3.rst

.. include:: power_split_1_3.rst

DRC sample
~~~~~~~~~~

The drc check reads 100 of the die's 496 windows a run, drawn by a seed. Both
whole runs read the default draw of the same GDS (SHA-256 ``9a415584``), and
eleven runs of the drc check alone (``signoff run signoff/grayling_mgt.toml
-j 1 --only drc --seed N``, each with its own ``--out``) read seeds 2 to 12,
two to five at a time, in 45 to 51 minutes each. That makes twelve draws,
the most that the plan allows. All twelve passed with 0 markers beyond the
stock classes (89,282 to 97,078 stock markers a draw by the check's own
count). Together they read 330 of the 496 windows, and 166 were never read:
116 of the 150 windows that lie more than half over the macros, which hold
only wires, straps and pins in the GDS, and 50 of the other 346. The table
below lists every unread window.

.. include:: drc_windows_1_3.rst

Release run
~~~~~~~~~~~

We cloned commit 3aa73ff into a folder inside the project's workspace, so
that the lock check finds the locked copy, and ran ``make signoff
SIGNOFF_FLAGS=--release`` there. The clone built the layout from its
sources (DEF SHA-256 ``de4e97b5``, as in the working build) and the views.

The first attempt started while four drc draws ran beside it. Six minutes
into the two runs the machine ran out of memory and stopped the 1.125 GHz
run (its main process held 8.5 GB), and we stopped the 1250 run and the
make. The second attempt, in the same clone with two draws beside it, lost
the 1.125 GHz run the same way (10.9 GB), and its 1250 run passed::

    SIGNOFF PASS grayling_mgt_1250: 30 passed; not applicable: frozen, antenna, levels, faults

The third attempt had the machine to itself. It took 39 minutes and exited
0::

    SIGNOFF PASS grayling_mgt: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS grayling_mgt_1250: 30 passed; not applicable: frozen, antenna, levels, faults

Lock passed (3 of 3) in both runs, rebuilt (5 of 5) and record (26 of 26),
and the setup, hold, power and IR figures equal those of the runs with
``--record``. The routed-design gate, both clock reports, the pin check and
the own checks passed after them.

Not run
~~~~~~~

* The 166 DRC windows listed above were never read.
* We did not run ``make check-views-bad`` or ``make views-check`` on these
  views. The sign-off's rebuilt check found the committed views equal to the
  ones built from this layout.
