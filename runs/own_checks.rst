Own checks on the placed and routed netlists
============================================

Sign-off leaves four things to the project: a scan shift through every chain,
a four-state run in which no control output is unknown after reset, the
pass-through's three stages, and the Vt, utilisation and chain balance
targets. ``make checks`` runs them all on the newest netlist and DEF under
``build/layout`` (or those given as ``CHECK_NETLIST``, ``CHECK_DEF``,
``CHECK_FLOORPLAN_DEF`` and ``CHECK_SCAN_TABLE``), and each has a target of its
own. We made these runs in a work tree at commit 49f671f to which we had added
the check scripts. The RTL is unchanged since 9f8d8ac, from which the
synthesized netlist (72,567 cells) was built. The layout files are those of a
rebuild made in the same work tree with the clock tree and routing stages
then being added: ``placed.v`` and ``scan_chains.tsv`` from 18:37 and
``final.v`` and ``final.def`` from 18:40 (98,147 cells, 17,128 scan flops in
16 chains).

What each check does
--------------------

* ``check-scan-shift`` simulates the netlist in four states with
  ``scan_en`` at 1, both resets high and one 100 MHz clock on ``clk`` and
  ``mgmt_clk``. Each chain gets its own pattern (0011 repeated, then random
  bits) for 2,158 cycles, and every bit at ``scan_out`` is compared from the
  cycle at which the first pattern bit arrives. The expected stream follows
  from the chain table: each scan flop inverts, because the SDFH cell has only
  QN, and the lockup latch in chain 15 adds no cycle. Because each chain's
  pattern differs, links crossed between two chains of equal length are
  caught too.
* ``check-reset-x`` starts the netlist from X, holds both resets low together
  for 4 ``mgmt_clk`` cycles (the specification's power-up minimum, in Clocks
  and resets, which is 20 ``clk`` cycles here), and then checks at every cycle that ``desc_ready``,
  ``rep_valid`` and ``reg_ack`` are 0 or 1, that ``rep_valid`` stays low, that
  ``desc_ready`` rises between 512 and 528 cycles after ``rst_n`` and stays
  high, and that STATUS reads back fully known, with core down set during
  initialisation and clear after it. The run fails if ``rep_valid`` was not
  unknown before the reset acted, so a start from zeros cannot pass unnoticed.
* ``check-pass-through`` traces every ``pt_in[i]`` forward through the
  netlist. Every path must reach ``pt_out[i]`` and no other output, through
  exactly three flops entered at D, with only buffers and inverters between
  them, at even polarity, and each flop clocked from ``clk`` through buffers
  alone. Scan inputs and the scan outputs that a chain tail drives are not
  part of the bus and are passed over.
* ``check-chains`` traces each chain from ``scan_in[c]`` over SI and QN links,
  through buffers, inverters and the lockup latch, to ``scan_out[c]``. It
  fails on a branch, a break, a loop, a flop on no chain, a spread over 5%
  (against the shortest chain) or any difference in order from the flow's
  chain table.
* ``check-slvt`` counts ``*_ASAP7_75t_SL`` instances of the DEF against 32%,
  over all instances and over those other than taps, fill and decaps, which
  would otherwise dilute the share. Both must pass.
* ``check-utilisation`` takes standard cells and macros (LEF sizes) over the
  core, the box around the rows of the floorplan DEF, and passes when it reads
  57% to within half a point.

The simulations use cell models written at run time under ``build/checks``
from the kit's Liberty (functions, flops, latches and clock gates), with our
own fakeram models and clock gate model. A netlist cell that neither provides
fails the run.

Results
-------

==================  ============================  ======  ==========================================  =====
check               input                         result  figure                                      time
==================  ============================  ======  ==========================================  =====
check-reset-x       synthesized netlist           pass    ``desc_ready`` up 517 cycles after          7 s
                                                          ``rst_n``, STATUS 0x100 then 0x000
check-reset-x       ``placed.v``                  pass    the same                                    7 s
check-reset-x       ``final.v``                   pass    the same                                    8 s
check-scan-shift    ``placed.v``, chain table     pass    1,087 or 1,088 bits a chain, 0 wrong        16 s
check-scan-shift    ``final.v``, chain table      pass    the same                                    17 s
check-pass-through  ``placed.v``                  pass    576 paths, 0 problems                       7 s
check-pass-through  ``final.v``                   pass    576 paths, 0 problems                       8 s
check-chains        ``placed.v``, chain table     pass    1,070 to 1,071 flops, 0.09% apart           9 s
check-chains        ``final.v``, chain table      pass    the same                                    8 s
check-slvt          ``placed.def``                pass    8.26% of 86,278 instances, 8.61% without    2 s
                                                          taps
check-slvt          ``final.def``                 pass    11.95% of 215,247 instances, 13.31% of      3 s
                                                          the 98,171 without taps, fill and decaps
check-utilisation   ``1_floorplan.def``           pass    57.01%, core 295.38 x 147.69 um             2 s
==================  ============================  ======  ==========================================  =====

``make checks`` took 54 s on ``final.v`` and ``final.def``, on a machine shared
with a sign-off run, most of it in reading the netlist and the Liberty files.
A reset run with both resets low together for 8 ``mgmt_clk`` cycles also
passed, on the 18:01 ``placed.v``.

One run, made while the layout was being rebuilt, failed ``check-chains``: the
chain table had been rewritten at 18:36 while ``placed.v`` was still that of
18:01, and every chain differed from the table at position 0. The scan shift
passed in the same run, because the chain lengths had not changed. A table
and netlist from different builds are therefore caught only by the chain
check.

Shown to fail
-------------

We ran each check on copies, outside the repository, of the synthesized netlist
and of the 18:01 placement build, in which we had changed one or two
connections of a netlist or a few lines of a DEF.

==================  ==========================================  ==========================================
check               copy                                        what it reported
==================  ==========================================  ==========================================
check-scan-shift    SI links of position 500 of chains 3 and 4  517 of 1,087 bits wrong on chains 3 and 4
                    swapped (both chains keep their length)
check-scan-shift    SI of chain 9 position 200 tied low         548 of 1,088 bits wrong on chain 9
check-reset-x       synthesized netlist, flop of                ``rep_valid`` 000x from the first cycle
                    ``rep_valid[0]`` holding its own value      after reset
                    (reset removed)
check-reset-x       ``desc_ready`` left undriven                ``desc_ready`` unknown, never rose
check-pass-through  D of ``pt_out[5]``'s flop taken from the    ``pt_in[5]`` reaches ``pt_out[5]``
                    first stage                                 through 2 flop stages
check-chains        the swapped copy above                      chains 3 and 4 end at each other's
                                                                ``scan_out``, order differs from the table
check-chains        the broken copy above                       chain 9 broken after 200 flops, 870 flops
                                                                on no chain, 435.5% apart
check-slvt          25,000 LVT components renamed to SLVT       36.94% of all instances, 34.25% without
                                                                taps
check-utilisation   40 rows added above the core                53.12%
==================  ==========================================  ==========================================

A DEF cut short in its component list also fails, as does a missing netlist,
table or DEF.

Not covered
-----------

* We checked the final files as the rebuild left them, before its stages were
  committed. ``make checks`` takes whichever netlist and DEF are newest.
* The shift run checks shifting only. Capture through the functional logic is
  not simulated.
* The four-state run uses Liberty functions, so a gate with an unknown input
  can read unknown where the silicon would not. We saw no such case.
* The reset run covers the power-up reset alone. Each domain's reset on its
  own is exercised by the testbench's reset runs.


Clock gating
------------

The requirements ask for clock gating throughout. ``check-clock-gating``
traces the clock pin of every flop back through buffers and inverters to the
nearest clock gate (its ``GCLK``) or to a clock port, and follows each gate's
own clock on to ``clk`` or ``mgmt_clk``. Any other cell on a clock path, a
clock net with no driver or several, a loop, a root at another input or a part
of the netlist that the parser cannot read fails the run. The 24 SRAM macros
and the lockup latch are traced in the same way but not counted as registers.

Every ungated register must be named by a line of ``checks/ungated.txt``,
which holds an RTL register pattern and its reason (``*`` is any text,
``{a,b}`` either word, and the synthesis suffix such as ``$_SDFF_PP0_`` is
removed before matching). A line that matches no ungated register also fails,
so the list cannot keep a group that has since been gated. We read the reasons
from the RTL. ``make checks`` runs the check on the synthesized and the newest
layout netlists, and the full list of ungated registers with their patterns is
written to ``ungated.tsv`` in the run's folder under ``build/checks``.

The figures below are from the routed netlist ``final.v`` and the synthesized
netlist of the layout made by the flow of commit d7af5fa, checked at commit
0f3207e with the following command, in which the newest netlist of the layout
folder is ``final.v``:

    make checks LAYOUT_DIR=<layout> SYNTH_NETLIST=<synthesis>/grayling_mgt.v

Both netlists gave the same counts, and the check took 11 s on ``final.v``.
Every other own check passed in the same run.

===================  ==========================================================  =========  ======  =====
unit                 instances                                                   registers  gated   share
===================  ==========================================================  =========  ======  =====
intake               ``u_intake``                                                843        686     81.4%
head table           ``u_head_table``                                            41         28      68.3%
walker pool          ``u_walker_pool`` (48 walkers)                              10,093     8,784   87.0%
bank arbiters        ``g_bank[*].u_bank_arbiter``                                1,032      624     60.5%
entry banks          ``g_bank[*].u_entry_bank``                                  608        576     94.7%
replication lanes    ``g_lane[*].u_lane_output``                                 424        340     80.2%
splice engine        ``u_splice_engine``                                         1,343      1,122   83.5%
register port        ``u_reg_port``                                              497        420     84.5%
stat counters        ``u_stat_counters``                                         504        384     76.2%
event counts         ``u_copies_count``, ``u_entry_corrected_count``,            11         0       0.0%
                     ``u_entry_uncorrectable_count``
reset synchronisers  ``u_core_reset``, ``u_mgmt_reset``                          4          0       0.0%
pass-through         ``u_pass_through``                                          1,728      0       0.0%
all                                                                              17,128     12,964  75.7%
===================  ==========================================================  =========  ======  =====

In all, 75.69% of the registers are behind a clock gate, and 84.18% (12,964 of
15,400) without the pass-through. The macros are clocked from ``clk`` with no
gate, because their chip enables already hold them idle. The lockup latch
(``scan_lockup_15``) is clocked from ``u_reg_port.u_hold_gate``, which
``scan_en`` holds open in shift mode.

The 4,164 ungated registers fall into these groups of the list:

==========================  =========  ================================================================
group                       registers  reason
==========================  =========  ================================================================
pass-through                1,728      The bus has no valid bit of the block's own, so the three
                                       stages load at every edge by design.
synchronisers               17         Reset and clock-crossing synchronisers, the two extra stages on
                                       the acknowledge toggle and the walkers' copy of the core reset
                                       sample at every edge.
valid bits and strobes      384        Valid bits, one-cycle strobes, event counts and increments are
                                       loaded at every edge so that they clear after one cycle. Most
                                       of them are the enables of the gates on their data.
control state               1,003      Walker control bits (768), walker allocation and directory
                                       bits (150), and the state machines of the register port and
                                       the splice engine. They change at nearly every edge or hold a
                                       few bits under each enable.
late enables                884        The round-robin pointers (420), the walkers' last port (432)
                                       and the lane credit counts (32) use plain enables, because
                                       the requests, the lane grant and the load arrive too late for
                                       a clock gate.
not gated in the RTL        148        The register port's input registers (42) and the splice
                                       engine's walk pointers, counts and free list write registers
                                       (106). Nothing in the RTL needs them ungated.
==========================  =========  ================================================================

We saw the check fail with ``make check-clock-gating-bad``, which runs it on
three altered inputs and passes only when each fails with its own message. It
is part of ``make checks`` and passed on ``final.v`` and on the synthesized
netlist.

=========================================  =========================================================
input                                      what it reported
=========================================  =========================================================
``CLK`` of walker 0's ``entry[0]`` flop    ungated register ``u_walker_pool.g_walker[0].u_walker.``
rewired to ``clk``                         ``entry[0]$_DFF_P_`` (clk) is not in the list, 12,963 gated
list without the reset synchroniser line   ungated register ``u_core_reset.u_sync.meta`` and three
                                           more are not in the list
list with an added line                    the line matches no ungated register
=========================================  =========================================================

Copies of ``final.v`` cut short, with a clock pin moved to an AND gate's
output, with a buffer feeding its own input as a clock, and with a broken
instance also failed, as did a list line without a reason and a missing list.

Release 1.1
~~~~~~~~~~~

We put the 148 registers of the last group behind clock gates (commit 0149e68).
The register port's word (``write_q``, ``address_q``, ``wdata_q``) now loads
only while ``reg_req`` is high, which leaves every value that the port reads
as it was, because the word is read only while ``request_q`` is high. The
splice engine's walk, access, new and release pointers, head count and free
list write registers each sit behind a gate on their own enable. The sampled
request pin ``request_q`` stays ungated, listed with the valid bits. The locked
bench and the model tests passed unchanged, and the equivalence check of the
CI runs proves the layout netlists equal to the new RTL.

``make check-clock-gating`` on the synthesized netlist of the new RTL:

====================  =========  =================  =================
unit                  registers  gated before       gated after
====================  =========  =================  =================
register port         497        420 (84.5%)        461 (92.8%)
splice engine         1,343      1,122 (83.5%)      1,228 (91.4%)
all                   17,128     12,964 (75.69%)    13,111 (76.55%)
without pass-through  15,400     12,964 (84.18%)    13,111 (85.14%)
====================  =========  =================  =================

The routed netlist of the 1.1 layout gave 13,110 (76.54%). Every other unit is
as before, and 4,017 registers stay ungated, each under a line of the list.

Not covered by this check:

* The share counts registers and not clock power. How often each gate is
  open at the workload is not measured.
* In 1.0 the 148 registers in the last group fell short of the specification's
  rule (in Clock gating) that each group of registers with a common load
  enable is clocked through a gate. Release 1.1 gates them.
* A pattern names registers by their RTL names, so a register that loses its
  gate under a name already listed passes unnoticed.
* The gates' test enable is not traced to ``scan_en``. The shift run of
  ``check-scan-shift`` would fail on a gate that stays closed in shift mode.

Closed layout
-------------

``make checks`` ran on the closed layout (commit 990292d's flow) at commit
4b27111, 3 min 10 s in all, and every run passed:

======================  =====  ==========================
check                   time   netlist
======================  =====  ==========================
check-reset-x           15 s   synthesized
check-reset-x           18 s   ``final.v``
check-scan-shift        40 s   ``final.v``
check-pass-through      11 s   ``final.v``
check-chains            12 s   ``final.v``
check-clock-gating      10 s   synthesized
check-clock-gating      15 s   ``final.v``
check-clock-gating-bad  36 s   ``final.v``
check-slvt              7 s    ``final.def``
check-utilisation       2 s    ``1_floorplan.def``
======================  =====  ==========================

We now order the chains again after the clock tree, so the chain check and the
scan shift read the tree stage's table, ``scan_chains_cts.tsv``. The 16 chains
keep 1,070 or 1,071 flops each. The SLVT share is 12.48% of the 93,959 logic
cells (10.86% of all instances), and the clock gating counts are those of the
table above, since the RTL is unchanged.


Speed grades and macro clocks
-----------------------------

``make check-grades`` (``checks/grades.py``) compares the 1250 grade's design
description with ``design.json`` value by value and passes only when the core
clock's period and target are the sole differences and both equal 0.800 ns.
At commit ee8419b it passed (2 values differ). It failed on a copy with the
bench's time limit changed from 40 to 41 s, and on ``design.json`` itself
given as the grade (period 0.888 ns).

``make check-clocks-final`` runs the clock report on the routed database with
its extracted parasitics. Besides the report's own limits it now fails when a
macro is clocked after the earliest register that writes it at the FF corner,
since a macro input needs 50 ps of hold. On the 1250 trial every macro led
its earliest writer (bank 3 by the least, 33 ps by the report's figures). On
a copy of the trial's database in which four HB4 delay cells were put ahead
of the clock pin of ``g_bank[6].u_entry_bank.u_sram_sub0.u_macro`` it failed
(176.9 ps after a writer, read with the trial's extraction, where the new nets have
none), together with the report's clock slew limit. With
placement wires instead of extraction the head macros' earliest writer reads
up to 4 ps ahead of the macro, so the check holds only a routed layout.

``make check-pins`` compares the built LEF with release 1.2's
(``views/counter_clear``): the outline and every pin's direction, layers and
shapes to the nm. The first layout at 0.800 ns failed it on all 1,628 pins
(SIZE 304.56 BY 152.28 against 304.02 BY 152.01), because the core had grown
by one row. With the core held at 547 rows it passed (1,628 of 1,628, layout
of commit 808b16f). On a copy of the committed LEF with ``rst_n`` moved to
the south edge it failed and named that pin. ``make check-views-bad`` now
runs it on its spoiled abstract too, which also renames ``desc_valid``; we
did not run that target.
