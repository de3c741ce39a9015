Own checks on the placed and routed netlists
============================================

Sign-off leaves four things to the project: a scan shift through every chain,
a four-state run in which no control output is unknown after reset, the
pass-through's three stages, and the Vt, utilisation and chain balance
targets. ``make checks`` runs them all on the newest netlist and DEF under
``build/layout`` (or those given as ``CHECK_NETLIST``, ``CHECK_DEF``,
``CHECK_FLOORPLAN_DEF`` and ``CHECK_SCAN_TABLE``), and each has a target of its
own. These runs were made in a work tree at commit 49f671f to which the check
scripts had been added. The RTL is unchanged since 9f8d8ac, from which the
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
from the kit's Liberty (functions, flops, latches and clock gates), with the
project's own fakeram models and clock gate model. A netlist cell that neither
provides fails the run.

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

Each check was run on copies, outside the repository, of the synthesized
netlist and of the 18:01 placement build, in which one or two connections of a
netlist or a few lines of a DEF were changed.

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

* The final files were checked as the rebuild left them, before its stages
  were committed. ``make checks`` takes whichever netlist and DEF are newest.
* The shift run checks shifting only. Capture through the functional logic is
  not simulated.
* The four-state run uses Liberty functions, so a gate with an unknown input
  can read unknown where the silicon would not. No such case was seen.
* The reset run covers the power-up reset alone. Each domain's reset on its
  own is exercised by the testbench's reset runs.
