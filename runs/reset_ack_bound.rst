Reset-to-acknowledge bound (release 1.3.1)
==========================================

Both whole runs of the register port repair failed one item, the sdc limit
on the bound from ``mgmt_rst_n`` to ``reg_ack`` (section Sign-off of the
register port repair's record). This record covers the bound that meets the
limit, the layout built with it and its two whole sign-off runs.

The failing item
----------------

::

    FAIL  sdc          22 of 23 items passed, 4207 s
            fail limits/func: set_max_delay: 2.688 (at most 0.888)
    FAIL  sdc          22 of 23 items passed, 4002 s
            fail limits/func: set_max_delay: 2.6 (at most 0.8)

The limit allows one core period on every maximum delay. The bound ended at
the ``reg_ack`` port, and a bound that ends at an output port is taken less
that port's output budget, so it had to be one core period plus 1.8 ns to
leave one core period inside the block. We had listed the item as pending on
the grounds that no bound could meet both. That was wrong: a bound can also
end at an inner pin, which the timer takes as an internal path end with no
output budget. The raw pin meets the acknowledge at one two-input AND gate,
whose other input comes from the acknowledge register and whose output
drives the port buffer of ``reg_ack``.

The bound
---------

The functional constraints now bound ``mgmt_rst_n`` by one core period to
that gate's input (commit 1fc5a09). The pin is found by query, as the one
input pin that lies both in the fanout of ``mgmt_rst_n`` and in the fanin of
``reg_ack`` and whose cell has another input outside that fanout. The port
buffers have a single input, so they drop out. The constraints stop with an
error unless exactly one pin is found. The gate and the port buffer after it
lie on the acknowledge register's own output path, which keeps the 1.8 ns
budget.

Two more changes came with it.

- Synthesis reads the constraints before it maps the logic. The gate has no
  cell then, the queries only follow the RTL text, and our synthesis rule
  fails on the warnings that they give. The synthesis script therefore sets
  ``before_mapping`` (commit 2d18dfe), and the constraints set the gate's
  bound only where that is unset: in the layout, sign-off and the views.
- The pin's other bound had no end, so in synthesis, without the gate's
  bound, it covered the path to the ``reg_ack`` port less the 1.8 ns budget.
  A trial synthesis at 0.800 ns then reported the management clock missed by
  1,033 ps on that path and the core clock by 47 ps. The bound now ends at
  the management clock's register data pins, of which the path reaches only
  the reset synchroniser.

On the routed layout at SS, in our own timing session, the query finds the
gate's input (``_24406_/A`` in this netlist, ``_23913_/B`` in that of
0181c8e). The path to it takes 46.1 ps against 888 ps (800 ps at 1250), and
no path from ``mgmt_rst_n`` reaches ``reg_ack``. The acknowledge register's
path to ``reg_ack`` keeps 1,983.7 ps of slack with the 1.8 ns budget. The
synchroniser's input is reached in 42.8 ps.

We saw the query fail on a bad input. On the layout of 0181c8e with the
gate's other input tied to the reset net, reading the constraints stopped
with ``reg_ack gate: 0 inputs from mgmt_rst_n found, not one``.

Synthesis follows every exception, so any form of these constraints gave a
new netlist. These are the synthesis's own counts and estimates at 0.800 ns.

====================================================  ============  ======================
constraints in synthesis                              cells         core clock estimate
====================================================  ============  ======================
bound to the port (0181c8e)                           73,077        +20 ps
pin bound without end, gate's bound left out          72,956        -47 ps (and the
                                                                    management clock
                                                                    -1,033 ps)
pin bound to every register's data pins               72,847        +2 ps
pin bound to the management registers' data pins      73,482        +9 ps
====================================================  ============  ======================

We took the last form because it is the narrowest set that holds the
synchroniser, not for its estimate.

Layout
------

The new netlist needs a new layout, which ``make gds views`` built with the
flow of 0181c8e at 0.800 ns. The global route script's comment on the scan
enable changed in the same run (commit 0727f12).

======================================  ================  ================
figure                                  0181c8e           0727f12
======================================  ================  ================
global route, func SS setup             +4.6 ps           -1.0 ps
hold buffers put in at global route     3,432             3,134
ECO stage rounds                        2                 1
final stage, func SS setup              +28.3 ps          +27.9 ps
final stage, func FF hold               +6.0 ps           +6.4 ps
final stage, shift SS setup             +4,778.1 ps       +4,797.2 ps
final stage, shift FF hold              +6.1 ps           +6.4 ps
final DEF SHA-256                       ``22bef7c3``      ``263ecd07``
======================================  ================  ================

The layout stages took 17.3 minutes after synthesis. The LEF equals that of 0181c8e below its first
line, and ``make check-pins`` finds all 1,628 pins equal to release 1.2's.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the working checkout at commit
c57a101, with no uncommitted change, ran both configurations side by side at
``-j 6`` each in 75 minutes:

::

    PASS  sdc          23 of 23 items passed, 4508 s
    PASS  constrained  19 of 19 items passed, 4507 s
    PASS  exceptions   3 of 3 items passed, 4505 s
    SIGNOFF PASS grayling_mgt: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS grayling_mgt_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record

The longest maximum delay is now 0.888 ns (0.800 ns at 1250), one core
period, and signoff/pending is empty. The exceptions check counts 11
exceptions over 316 ends (317 with the bound to the port). The timer warns
that the gate's input is not a valid endpoint and then times it as an
internal path end. The routed-design gate, both clock reports, the pin check
and the own checks passed after the runs.

============================  ======================  ======================  ======================
figure                        1250 grade (0.800 ns)   1.125 GHz (0.888 ns)    0181c8e, 1250 grade
============================  ======================  ======================  ======================
setup, func SS                +35.5 ps                +122.5 ps               +31.1 ps
setup, func TT / FF           +171.2 / +225.4 ps      +224.2 / +278.4 ps      +177.4 / +238.6 ps
hold, func SS / TT / FF       +13.8 / +10.1 / +6.4    the same                +19.0 / +10.6 / +6.1
setup, shift SS               +4,797.1 ps             the same                +4,778.0 ps
hold, shift SS / TT / FF      +13.8 / +10.1 / +6.4    the same                +17.4 / +10.6 / +6.1
port registers from the mean  25.6 ps (band 40.0 ps)  25.6 ps (band 44.4 ps)  25.0 ps
static IR, VDD / VSS          2.19% / 2.06%           1.97% / 1.86%           2.00% / 2.16%
power at the workload         148.96 mW               134.44 mW               148.94 mW
cell area                     14,036.1 um2            the same                13,973.9 um2
synthesised cells             73,458                  the same                73,053
hold buffers                  3,184                   the same                4,102
mutants, all / control        90.0% / 85.0%           the same                90.0% / 85.0%
============================  ======================  ======================  ======================

Both runs count 91,958 placed cells and 64.6% utilization after routing. The
SLVT share is 18.34% of all instances (20.88% of logic cells). Coverage is
99.42% of lines and 99.19% of branches. The hop is 5 cycles, the first copy 8
and the rate 4 copies a cycle. The drc check read its default draw of 100
windows with 0 markers beyond the stock classes.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone at commit bb1c0b2,
inside the workspace, rebuilt the layout to the same ``final.def`` (SHA-256
``263ecd07``) and its views. The 1250 run passed:

::

    SIGNOFF PASS grayling_mgt_1250: 30 passed; not applicable: frozen, antenna, levels, faults

The grayling_mgt run beside it was killed by the kernel's out-of-memory
handler while its bench ran, because two drc draws (seeds 2 and 3) and an
early sign-off run of the placed design stood beside the release runs. We
stopped the drc draws and ran the same command line again in the clone
(``signoff run signoff/grayling_mgt.toml -j 6 --release``) beside the 1250
run. It passed in 59 minutes, with lock 3 of 3, rebuilt 5 of 5 and record 26
of 26:

::

    SIGNOFF PASS grayling_mgt: 30 passed; not applicable: frozen, antenna, levels, faults

The make's routed-design gate, clock reports, pin check and own checks
passed. The make itself ended with an error, since it counted the killed
run. The early sign-off of the placed design passed with signoff/pending
empty (sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3, 8 minutes).

Hold buffers
------------

The layout takes 3,184 hold buffers (722 on scan links, 176 on macro inputs,
2,270 functional, 16 mixed) against 4,102 in the layout of 0181c8e and 2,428
in 1.3 (696, 177 and 1,545 functional). Nearly all of the difference to 1.3
is in functional chains between registers. We have not traced it, so the
cause stays open.

Not run
-------

- The synthesis variants above were synthesised only. None was laid out
  but the one we took.
- The query was seen to fail on one spoiled netlist, not on others.
- The drc draws with seeds 2 and 3 were stopped, so only the default draw
  (100 of 496 windows) was read on this GDS.
- ``.ci/run`` in a clean clone was not run at this layout.

.. include:: signoff_paths_1250.rst

.. include:: signoff_paths.rst

.. include:: signoff_timing.rst

.. include:: hold_census.rst

.. include:: power_split.rst

.. include:: drc_windows.rst
