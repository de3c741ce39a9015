First placement
===============

We took the 48-walker netlist (72,567 cells, synthesis at commit 9f8d8ac)
through the floorplan, the scan flop swap, the power grid, taps and timing
driven global placement with placement repair, at 8 threads. Timing is at
the SS corner with the functional constraints, 5% derates, 10% on the macros,
the 27 ps setup uncertainty and parasitics estimated from placement. With this
run we decided whether the RTL needed timing work before the clock tree.

Floorplan
---------

We sized the core from 10,824.7 um2 of cells and 14,044.8 um2 of macros at 57%:
295.38 x 147.69 um (2:1), with a die of 304.02 x 152.01 um. The north band is
32.4 um tall, which is the 31.6 um that 576 pins need on every second M4 and M6
track, rounded up to the 2.16 um row pair. Below it the two wings of bank pairs
and the row of head pairs leave a walker strip of 29.25 um and the
105.6 x 42 um centre under the heads.

A first placement put some lane output registers 140 um from the ``rep_``
pins, with 804 ps of slew at the port. We then fenced the lane registers and
their port drivers under the ``rep_`` pins, and the worst output slew fell to
184.5 ps.

Results
-------

================================  ==========
item                              value
================================  ==========
worst setup slack                 +0.050 ns
total negative slack              0
head stage (macro to register)    +0.068 ns
H1 (arbiter to entry macro)       +0.445 ns
H2 (entry macro to bank return)   +0.073 ns
H3 (bank return to walker)        +0.125 ns
SLVT share of instances           8.0%
taps                              3,540
scan flops swapped                17,128
================================  ==========

Placed cell area by region (review R13):

=============  ========  ==========
region         um2       row fill
=============  ========  ==========
north band     4,843.0   53.4%
macro row      241.5     7.2%
head area      527.3     55.7%
walker region  7,529.7   57.9%
=============  ========  ==========

The 20 worst paths are counter increments, walker lane loads (H4) and walker
requests into the bank arbiters (H0), all within 5 ps of one another. These
lines are from the placement report::

    0.050  u_stat_counters.increment[70] -> u_stat_counters.g_counter[7].value[31]
    0.055  u_walker_pool.g_walker[16].u_walker.pending_valid -> g_lane[0].u_lane_output.rep_data[47]
    0.055  u_walker_pool.g_walker[9].u_walker.request[6] -> g_bank[6].u_bank_arbiter.macro_row[2]

The target for this stage was a worst slack of at least -0.044 ns, and it is
met with margin. The head stage and H2 hold about 70 ps each, so we keep the
head return register and SEC-DED in H2 as planned.

Checks
------

The floorplan check passed on the placed DEF and failed, as it should, on a
damaged copy (a turned macro, a pin on the wrong edge, a missing channel tap
and an unswapped flop). The placed netlist was proved equivalent to the RTL
with scan held off, and the early sign-off run on the placed DEF passed every
check it runs.

Not run: hold, the clock tree, routing and extraction. All slacks here are
placement estimates.
