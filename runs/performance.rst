Performance at several walker counts
====================================

The walker count sets the area of Grayling-MGT. We planned 40 walkers, any
count from 16 to 48 is accepted, and we build the block at 48. The sustained
rate must be at least 95% of one replication a cycle per ten walkers, capped at
four a cycle. The hop must be at most 5 cycles and the first copy at most 9.
We ran the testbench's workload run at 16, 24, 32, 40 and 48 walkers, and its
latency run at 40 and 48, to measure these figures at the planned count and to
see where the rate stops growing.

Runs
----

``make performance`` compiles the bench once for each run, under a small top
(``tb/walkers_tb.sv``) that sets the design's ``WALKERS`` parameter. The bench
itself and the runs of ``make bench`` and of sign-off are unchanged. Two runs
go side by side, and the seven runs take about 13 seconds. A run passes only
when its last line is ``BENCH PASS``, nothing in it failed, and it printed the
figures of its kind. The figures are then judged by the three goals of the
specification's limits file: hop at most 5 cycles, first copy at most 9 cycles,
and the rate over min(WALKERS/10, 4) at least 0.95. The expected rate is
worked out from ``FIGURE walkers``, which the bench reads from the ID register,
so it follows the count that was built. ``build/performance/performance.tsv``
holds the table, and ``make performance-record`` writes it below.

.. table written by tb/performance.py from build/performance/performance.tsv, do not edit

Measured at commit ``0ae41b6`` with ``make performance``.

=======  ==============  ========  =====  ===  ==========  ======
Walkers  Copies a cycle  Expected  Ratio  Hop  First copy  Result
=======  ==============  ========  =====  ===  ==========  ======
16       2.874           1.6       1.80   -    -           pass
24       3.923           2.4       1.63   -    -           pass
32       3.997           3.2       1.25   -    -           pass
40       4.000           4.0       1.00   5    8           pass
48       4.000           4.0       1.00   5    8           pass
=======  ==============  ========  =====  ===  ==========  ======

.. end of the written table

Copies a cycle is ``FIGURE replications_per_cycle`` of the workload run,
expected is min(WALKERS/10, 4) and the ratio is the first over the second. Hop
and first copy are ``FIGURE hop_cycles`` and ``FIGURE first_copy_cycles`` of
the latency run, in cycles. At the planned 40 walkers the hop is 5 cycles, the
first copy 8 cycles and the rate 4.000 copies a cycle, the same as at the
built 48.

Why the rate sits where it does
-------------------------------

Two limits set the rate. Each of the four lanes loads at most one copy a
cycle, so the block can never send more than four. Each walker holds one packet
from acceptance to retirement. The workload's chains have 8 entries. In the
specification's pipeline table (Pipeline) the first copy enters the lane
register 7 edges after acceptance and each further copy one hop of 5 cycles
later, so the eighth copy is loaded 42 edges after acceptance. The rate of 2.874 at 16
walkers is 0.180 copies a cycle for each walker, one packet every 44.5 cycles.
We did not trace the other 2.5 cycles. They hold the retirement, which waits
for older packets of the same group, and any wait for a busy lane or bank.

A lane serves the walkers whose index modulo 4 is its own, so each lane has
WALKERS/4 walkers. With 0.180 copies a cycle from each, a lane is saturated
from about 22 walkers on. Below that the rate is walker bound and grows
with the count. At 24 walkers the six walkers of a lane supply about 1.08
copies a cycle, just above the lane's one, and the run reached 3.923. From
32 walkers on the rate is lane bound, and at 40 and 48 it is exactly the cap.

The requirement's figure of one replication a cycle per ten walkers means one
copy per walker every ten cycles. A walker here makes one every 5.6 cycles, near
its hop of 5, so at 16, 24 and 32 walkers the measured rate is 1.80, 1.63 and
1.25 times the requirement's figure. The walkers above about 24 buy no rate
on this workload. We did not measure whether they help on other traffic
(shorter chains, lane stalls, table commands under traffic).

The bench at other counts
-------------------------

The workload run sets no rate floor of its own (its measurement carries a
minimum of zero), so the rate is judged only by the goal above, and that goal
takes the count from the ID register rather than assuming 48. The ID check of
the bench accepts 16 to 48. A run at 12 walkers, outside that range, failed
as it should (``make performance PERFORMANCE_DIR=build/performance-12
PERFORMANCE_WALKERS=12 PERFORMANCE_LATENCY_WALKERS=12`` at ``3d8dc09``)::

    ERROR cycle 39902 op 746: ID register reads 474d010c
    performance: FAIL at 1 of 1 walker counts, table build/performance-12/performance.tsv

We also ran all ten bench runs at every count, at commit ``3d8dc09`` and again
on the 1.1 RTL at commit ``0ae41b6``, with ``make performance
PERFORMANCE_DIR=build/performance-all`` and ``PERFORMANCE_RUNS`` listing each
of the 50 pairs (about 60 seconds on three cores). Both times the latency run
gave a hop of 5 and a first copy of 8 at every count, and 49 of the 50 runs
passed. The miss is the errors run at 16 walkers, the same at both commits::

    TEST walk limit on every walker (cycle 29454)
    ERROR cycle 95295 op 154: watchdog: operation 154 stalled for 60000 cycles
    BENCH FAIL

The walk-limit test sends 48 packets, one for each walker of the largest legal
count, and each walks 4,096 entries of a looped chain, about 20,500 cycles at
one hop every 5 cycles. At 16 walkers they go in three rounds, and the drain
that follows them takes longer than the bench's watchdog of 60,000 cycles for
one operation. In a scratch copy of the bench with the watchdog at 100,000
cycles the same run passed, and the drain took 61,498 cycles. The miss
therefore comes from the bench's time limit and not from the design. The
watchdog holds only where the 48 walks take at most two rounds, which needs 24
walkers or more, and we did not run the counts from 17 to 23. We keep the miss
listed here and leave the bench unchanged.

The other tests that are sized for 48 walkers (the follower burst of 49
packets of one group and the 48 walk-limit walks) reuse walkers more than
once below 48, and they passed at every count except as above.

Not checked
-----------

* The latency run does not print the walker count, so its count is taken from
  the same make rule, which the workload runs confirm.
* The runs use the four-state simulator (Tools, Steps), while sign-off runs
  the bench in Verilator. The figures at 48 walkers agree with those of the
  whole sign-off run (Grayling-MGT, Status).
* We measured the rate on the one workload of the bench (32 groups of 8
  entries, one seed). Longer chains raise the walker bound, and shorter ones
  lower it.
* ``make performance`` is not part of ``make ci``.
