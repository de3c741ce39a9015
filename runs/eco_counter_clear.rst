ECO counter_clear (release 1.2)
===============================

Release 1.2 adds a clear flag to READ_COUNTER and sets the ID version to 2
(*Grayling-MGT specification*, section Release 1.2). We built it as a
functional ECO on the signed-off layout of release 1.1. The frozen flow
rebuilt the 1.1 layout first, and its DEF kept SHA-256 ``b16edf94`` (the hash
that ``eco/counter_clear/start.sha256`` holds, and that ``make`` checks before
the patch stage).

Cone
----

The equivalence run of the patched netlist against the 1.1 netlist, registers
paired by name and ``scan_en`` at 0, listed exactly the points that the change
names (``make eco-cone``, 12 s)::

    Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names give, 398 compare points seem to differ and 0 are not decided

==============================================  ======
changed point                                   count
==============================================  ======
``u_stat_counters.g_counter[*].value[*]``       384
``u_stat_counters.g_counter[*].u_gate.u_icg``   12
``u_reg_port.reg_rdata[8]``, ``[9]``            2
==============================================  ======

Their fan-in cones in the new netlist hold 1,512 cells and 1,571 nets, bounded
by 536 nets of registers of the start. No port and no macro output lies in
the cones, and no flop is added, so the scan chains and the clock tree are
those of 1.1. The sweep back from the old inputs of the 398 points removed
1,352 cells of 1.1 (the old adders and enables, and the hold buffers in front
of the counter flops).

Targets
-------

We set the ECO's targets from the cone before the first complete run, as
goals on the frozen check's figures.

=================  ======  ==========================================================
figure             target  reason
=================  ======  ==========================================================
cells_added        2,300   the 1,512 cone cells and at most one repair buffer for every two
cells_removed      1,352   the swept cells of 1.1 and no others
cells_resized      536     at most the drivers of the cone's boundary nets
cells_moved        0       every start cell stays where it was
nets_rerouted      5,000   the cone's, boundary and swept nets, and as many neighbours again
=================  ======  ==========================================================

The patch stage itself added 1,883 cells (1,460 of the cone after the repair
rebuilt some, 359 repair buffers, 4 hold buffers and 60 more of the repair),
removed the 1,352, resized and moved no start cell, and routed 2,174 nets
again. The 1.1 timing ECO stage then added one hold buffer.

What failed on the way
----------------------

Each row is a run of the patch stage on the 1.1 database. The first four
were stopped or judged at global route or on placement wires.

=  ================================================  ===========  ==============  ================
#  change                                            GR overflow  router markers  setup SS
=  ================================================  ===========  ==============  ================
1  cone cells at the plain mean of their neighbours  5,711        about 2,000     not reached
2  net-weighted mean, one site of padding,           1,310        0 in 125 s      -208.4 ps routed
   the flow's layer adjustment
3  setup repair on placement wires, sizes and        1,310        0               -150.5 ps routed
   buffers alone
4  the global placer for the new cells               104          not run         -72.7 ps placed
   (start cells fixed), repair may rebuild
5  the cone synthesised at 150 ps of setup           128          0               +28.2 ps routed
   uncertainty
6  each cone cell copied once                        (as 5)       0               +39.6 ps routed
7  escaped brackets in the copied cells' names       (as 5)       0               +39.6 ps routed
=  ================================================  ===========  ==============  ================

- Run 1: the legaliser packed each counter's adder into a blob under the
  pass-through bus, where few tracks run east-west. The router hovered near
  2,000 markers for 27 iterations and we stopped it.
- Runs 2 and 3: the routed cone missed setup at SS by 208 ps. The 1.1 timing
  ECO stage made no change (its repair took back every step at the default
  price of area), and a repair on placement wires with sizes and buffers
  alone left 150 ps. The worst path ran from an increment register through
  the 32-bit carry chain, 923 ps of logic against 624 ps for the same counter
  in 1.1, with each stage loaded by 3 to 8 fF of wire.
- Run 4: the timing-driven global placer stopped with an internal error
  ("index out of bounds") when most cells were fixed. The plain global placer
  ran, and cut the overflow to 104, but the cone, synthesised at the block's
  own margin, stayed 73 ps short on placement wires after repair.
- Run 5: synthesis of the patched RTL at 150 ps of setup uncertainty
  (``eco/counter_clear/synth_margin.sdc``) gave faster adders. The routed and
  extracted cone met setup at SS by 28.2 ps.
- Run 6: the equivalence check refused the final netlist of run 5, because a
  full adder reached through both its outputs had been copied twice, and the
  two copies drove the same nets. The cone script now copies each cell once,
  and the patch stage's netlist is equal to the patched RTL (43 s).
- Run 7: the first whole sign-off run of run 6's layout failed parasitics at
  every corner, "182 of 92480 loaded nets have no or partial parasitics", all
  of them nets of the copied gate-enable cones. Those cells' names held the
  module path's brackets bare (``g_counter[0].u_gate``), where the database
  holds them escaped, and a bare bracket reads as a bus bit outside the
  database. The layout itself was routed (0 open nets in the database). The
  cone script now escapes them, and the routed result is otherwise the same.

Checks seen to fail
-------------------

- A start that is not 1.1's: with another hash in place of the 1.1 DEF's,
  ``make eco-start`` stops with "build/layout/final.def is not the start that
  /tmp/bad_start.sha256 names".
- A patch that changes nothing (a comment of ``stat_counters``): the
  equivalence run ends with exit 0 and the cone script stops with "the
  patched design equals the start, so there is nothing to change".
- A wrong list of expected points (``reg_rdata[10]`` for ``[9]``): the cone
  script stops with "0 points match u_reg_port.reg_rdata[[]10[]], against 1
  expected".
- The new bench run on the 1.1 RTL fails (the ID reads 474d0130, and the
  clearing reads of counter 0 add up to 16,000 against 6,500 events).

Whole sign-off run
------------------

``signoff run signoff/grayling_mgt_counter_clear.toml -j 10 --record`` on the
layout of aa82284 (the working build at commit 77811f4; a clean clone's CI run
built the same 1.1 DEF and the same patch-stage DEF). It took 90 minutes,
with CI and two drc draws beside it for part of the time::

    ERROR equiv        5 of 6 items passed, 5356 s
            error registers: 499 of 17129 registers' next states are undecided: g_bank[0].u_entry_bank.ret_corrected, g_bank[0].u_entry_bank.ret_data[0], ...
    PASS  frozen       10 of 10 items passed, 1054 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF FAIL grayling_mgt_counter_clear (not signed off): 29 passed; failed: equiv; not applicable: antenna, levels, faults, record

Every other check passed, the rtl check included (the final netlist against
the patched RTL, 7 of 7). The 499 undecided registers are all behind the
SEC-DED decoders of the entry banks and the heads. The cone's synthesis at the
ECO's margin had also rebuilt those decoders, so files.synth and the layout,
which keeps the 1.1 decoders, held the same XOR trees in two forms. Our own
equivalence run had proved the layout's patch-stage netlist equal to the
patched RTL in 43 s. We now give sign-off a reference synthesised from the
patched RTL with the block's own constraints
(``tools/eco_reference.mk``), whose logic outside the changed modules has the
form of 1.1's.

Frozen figures against the targets (whole run):

=================  ======  ========
figure             target  measured
=================  ======  ========
cells_added        2,300   1,884
cells_removed      1,352   1,352
cells_resized      536     0
cells_moved        0       0
nets_rerouted      5,000   4,711
=================  ======  ========

Ports, pins, pin order, outline, clock tree, placement and M8, V8 and M9
showed 0 changes, and every one of the 1,352 exceptions matched a removed
cell.

Timing before (1.1 release run) and after (whole run), worst slack:

=====  ======  ===========  ===========  ===========  ===========
mode   corner  setup 1.1    setup 1.2    hold 1.1     hold 1.2
=====  ======  ===========  ===========  ===========  ===========
func   SS      +57.8 ps     +39.8 ps     +14.3 ps     +15.7 ps
func   TT      +214.6 ps    +215.4 ps    +11.8 ps     +13.0 ps
func   FF      +273.2 ps    +272.9 ps    +6.1 ps      +6.4 ps
shift  SS      +4.82 ns     +4.82 ns     +14.3 ps     +15.7 ps
shift  TT      +4.88 ns     +4.88 ns     +11.8 ps     +13.0 ps
shift  FF      +4.92 ns     +4.92 ns     +6.1 ps      +6.4 ps
=====  ======  ===========  ===========  ===========  ===========

Other figures of the whole run: static drop 1.78% on VDD (12.4 mV) and 1.88%
on VSS (13.2 mV); power at the workload 134.29 mW (112.61 mW in the macros,
an estimate); port registers within 29.8 ps of the mean arrival; clock skew
60.5 ps; coverage 99.4% of lines and 99.2% of branches on the patched RTL;
mutants 27 of 30 and 16 of 20 caught; drc 0 markers beyond the stock classes
(90,451 stock markers) in the default draw; LVS clean.

Run time
--------

On this machine, with a layout stage at eight threads (logs of the working
build and of the clean clone):

==================================================  =========
step                                                seconds
==================================================  =========
1.1 flow, synthesis to the final stage (full)       about 1,050
ECO synthesis and the run that lists the points     about 40
ECO patch stage                                     99 to 110
1.1 timing ECO stage on the ECO                     283 to 361
final stage on the ECO                              186
==================================================  =========

The ECO from the 1.1 database to its final stage takes about 11 minutes
against about 18 for a full rebuild of the 1.1 layout to the same stage.

Against the 1.1 RTL
-------------------

As a check that can fail, sign-off's rtl check compared the ECO's final
netlist with the 1.1 RTL (``signoff run ... -D design=design.json --only rtl``
at commit 10822ed, 9.6 minutes)::

    FAIL  rtl          5 of 6 items passed, 565 s
            fail registers: 385 of 17129 registers' next states differ from the RTL: u_reg_port.reg_rdata[8], u_reg_port.reg_rdata[9], u_stat_counters.g_counter[0].value[0], ...

Every register it found different is one that the change names:
``reg_rdata[8]`` and ``[9]`` and 383 of the 384 counter bits. The 384th,
``g_counter[0].value[6]``, stayed undecided, beside 526 registers behind the
SEC-DED decoders and the walkers' event counters, which the check leaves to
its random runs. The twelve gate enables are not registers there, since the
check proves clock gates as enables. No register outside the named points
differed. The same check against the patched RTL passed in the whole run.

Own checks on the ECO layout
----------------------------

``make eco-checks`` at commit 10822ed, on the ECO's final netlist and DEF,
with the scan table and floorplan of 1.1: all ten pass. The 16 chains hold
1,070 to 1,071 flops and shift in simulation; the pass-through has 3 stages
on all 576 bits; 13,111 of 17,128 registers (76.5%) are behind a clock gate,
85.14% without the pass-through; SLVT is 13.89% of logic cells and 12.49% of
all instances.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone at 10822ed gave
``SIGNOFF PASS grayling_mgt_counter_clear: 30 passed; not applicable: lock,
antenna, levels, faults`` in 80 minutes, with the same figures as the whole
run (runs/signoff.rst, section Release 1.2). Its 1.1 DEF had SHA-256
``b16edf94`` and its ECO DEF ``fb78e5c5``, the hash in the committed
manifest of views/counter_clear.

DRC windows
-----------

``flow/eco_windows.py`` compares the 1.1 and 1.2 DEFs: 4,728 nets differ in
their routing or pins and 1,884 cells were added and 1,352 removed, which
touches 462 of the die's 496 windows, 149 of them under a changed cell. We
ran twelve drc draws on the 1.2 GDS, the most that the plan allows: the whole
run's default draw and seeds 2 to 12 (``signoff run ... --only drc --seed N``,
each with its own folder). Seeds 2 to 5 took about 72 minutes each at two
jobs beside other runs, and seeds 6 to 12 ran seven at once at two jobs each
in 67 to 73 minutes. Every draw passed with 0 markers beyond the stock
classes::

    PASS  drc          3 of 3 items passed, 4385 s
            note: 91467 markers lie in 14 rules that stock blocks break too, and are not judged

Together they read 332 of the 496 windows and 315 of the 462 changed ones
(138 of the 149 under cells). runs/drc_windows_counter_clear.rst
(``make eco-record-drc``) lists the 147 changed windows that no draw read: 11
under a new or removed cell and 136 crossed only by rerouted wires. 103 of
them lie more than half over macros, where a draw picks a window about a
tenth as often as elsewhere (0.31 reads a window in twelve draws, against 3.33), so
further draws would add few of them. These windows stay unchecked by the
sign-off's DRC.
