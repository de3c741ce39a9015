Synthesis sizing
================

The walker count sets the size of Grayling-MGT. We synthesized the complete RTL
at commit fdb104f at the planned ``WALKERS`` of 40, and in two trials at the
ends of the legal range, to find the value that comes nearest the planned
85,000 cells.

Runs
----

All three runs used our synthesis script and the functional constraints at the
SS corner. The trials overrode the parameter on the command line and wrote to a
scratch folder. The run at 40 is the build's own netlist.

=========  ========  =========  ==============  ======  ==============  ===============
WALKERS    Cells     Registers  Cell area um2   SLVT    Estimate slack  Report WNS, TNS
=========  ========  =========  ==============  ======  ==============  ===============
16         34,078    9,416      5,313.4         1.6%    +3 ps           -0.048, -0.90 ns
40         62,117    15,200     9,401.8         2.9%    +5 ps           -0.145, -37.9 ns
48         73,049    17,128     10,860.5        4.5%    +5 ps           -0.193, -40.4 ns
=========  ========  =========  ==============  ======  ==============  ===============

Cells and area leave out the 24 SRAM macros (13,759.4 um2), which are the same
in every run. The estimate slack is what synthesis expects after layout, with
wide nets buffered and a clock tree. The report figures time the bare netlist
with ideal clocks and wire loads by fan-out, before any buffering.

Choice
------

From 40 to 48 walkers each walker adds about 1,370 cells, since the bank
arbiters, the lanes and the deferred-free sets grow with the walker count as
well. At that rate 85,000 cells would take about 57 walkers, which is outside
the legal range. We therefore set ``WALKERS`` to 48, the largest legal value.
It gives 73,049 cells, 14% under the plan. The top's default must be changed to
48 and the netlist synthesized again, and we size the floorplan regions from
the 48 column below.

Area by module
--------------

=====================================  ========  ========  ========  ========
Instance                               Cells 40  Area 40   Cells 48  Area 48
=====================================  ========  ========  ========  ========
``u_walker_pool``                      29,848    4,879.8   36,732    5,891.9
``u_splice_engine``                    5,117     783.5     5,387     821.1
``g_bank[*].u_bank_arbiter``           3,996     633.0     5,249     766.4
``u_pass_through``                     2,880     554.3     2,880     554.3
``g_bank[*].u_entry_bank``             3,876     544.3     3,940     549.2
``g_lane[*].u_lane_output``            2,858     436.2     3,235     492.6
``u_intake``                           2,236     384.9     2,582     446.8
``u_stat_counters``                    1,873     281.9     1,922     283.9
``u_reg_port``                         996       185.5     1,001     186.0
``u_head_table``                       392       52.4      401       53.5
event counts (3 ``popcount``)          60        8.6       65        8.7
``u_core_reset`` and ``u_mgmt_reset``  6         1.2       6         1.2
top level                              7,979     656.1     9,649     804.9
entry macros (16)                                11,007.5            11,007.5
head macros (8)                                  2,751.9             2,751.9
=====================================  ========  ========  ========  ========

Areas are in um2. Synthesis optimised across module borders, and the top-level
row holds the cells that it named by no module.

Setup paths
-----------

The latest paths by the estimate are the lane load from a walker's pending
slot (H4, +5 ps at both sizes) and the entry macro through the sub-bank select
and SEC-DED into the bank return register (H2, +8 ps at 40 and +14 ps at 48).
The report of the bare netlist shows the groups below as the longest, with
the count of failing endpoints at 48 (793 in all). Most of their excess is the
delay of unbuffered nets of 40 to 70 loads, which layout repairs, but they are
where the RTL has the least room.

=================================================================  =========  =========  ==========
Path                                                               WNS at 40  WNS at 48  Failing 48
=================================================================  =========  =========  ==========
``desc_valid`` to ``u_intake.next_index`` (355 ps input budget)    -133 ps    -193 ps    6
``u_intake.stage0_group`` to ``u_intake.stage1_link``              -45 ps     -120 ps    7
``u_intake.stage2_link`` to each walker's link and seen registers  -145 ps    -108 ps    503
``u_intake.stage0_group`` to the head macro addresses              +2 ps      -87 ps     64
walker ``pending_valid`` to the lane registers (H4)                -15 ps     -76 ps     43
``u_splice_engine.state`` to the deferred-free slots               -75 ps     -34 ps     135
walker requests and head return to the bank arbiter masks          -73 ps     +3 ps      0
``u_stat_counters`` increments                                     -34 ps     -22 ps     2
=================================================================  =========  =========  ==========

Equivalence
-----------

The netlist at 40 was proved equal to the RTL in 39 s, and the trial at 48 in
49 s, with ``scan_en`` held at 0 and ``scan_out`` left out. A copy of the
netlist at 40 with one gate changed was found different (220 s), so the check
does see a fault.

Netlist at 48
-------------

Commit 9f8d8ac sets the default to 48 and encodes both walker reservation
candidates ahead of ``desc_valid``. Its netlist, the build's own, has 72,567
cells and 10,824.7 um2 of cell area, with 3.9% SLVT. The estimate meets the
clock by 1 ps, and the bare netlist reports a WNS of -134 ps and a TNS of
-40.1 ns. The worst path is now the predecessor lookup from
``u_intake.stage0_group`` to ``u_intake.stage1_link``, and ``next_index`` is
down to -27 ps. The netlist was proved equal to the RTL in 41 s, and the early
sign-off of its constraints passed every check that it runs.

Not run
-------

Hold is not timed in synthesis. We ran no layout on these netlists, so every
slack above is an estimate.
