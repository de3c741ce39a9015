Continuous integration time
===========================

In release 1.0 ``make ci`` ran its 15 steps one after the other and took
61 minutes in a clean clone (commit e5c04df). The requirements aim at 30
minutes, and release 1.1 asks for 35 or less on this machine with no step
dropped.

Changes
-------

- ``make ci`` is now one parallel make (``CI_JOBS`` = 6). The function checks
  (model tests, case check, lock, design, bench and mutants) run one after
  the other in one job, beside the layout.
- Each layout check waits only for the stage that it reads: the floorplan
  check, early sign-off and the equivalence of the placed netlist start once
  placement is saved, the clock report once the tree is built, and the six
  final timing sessions, the routed-design gate, the goals, the equivalence of
  the final netlist and the own checks together after the final stage.
- Every recipe pins its threads: a layout stage takes 8, a timing session 2,
  each sign-off run 4 and the equivalence checker 4. The two equivalence runs
  keep folders of their own (``EQUIV_NAME``).
- The layout itself is shorter. The tree stage no longer repairs hold, and
  the ECO stage needs one round instead of three (see Hold repair, section
  Release 1.1).

Run
---

``.ci/run`` in a clean clone at commit ba0bac7 with an empty home, alone on
the machine::

    ci: 14 passed, 0 failed
    ci wall 1636.92 s

The run took 27.3 minutes, of which the package step took under a minute. The
step count was 14 because the final stage was built as a prerequisite without
being named. Commit 8335b36 names it again, and the count is 15 from there.

===========================================  ========  =======
step (clean clone, ba0bac7)                  ended at  minutes
===========================================  ========  =======
synthesis, floorplan, scan, grid, placement  2:00      2.0
equivalence of the placed netlist            3:00      1.0
lock, design and bench (sign-off)            1:30      1.3
early sign-off on the placed design          12:10     10.2
clock tree                                   7:15      5.2
global route                                 9:30      2.2
detailed route                               10:30     1.1
mutants                                      14:10     12.6
ECO stage (one round)                        15:30     4.9
final stage                                  18:45     3.3
equivalence of the final netlist             20:00     1.2
goals (bench, placement, goals)              20:40     1.9
six final timing sessions                    27:05     8.1
===========================================  ========  =======

Times are from the start of the test command (14:19), read from the files that
each step wrote. The own checks, the routed-design gate and the clock report
ended inside the timing sessions' time; their own ends were not kept. The path that sets the time is
the layout and then the timing sessions. The function checks end at
14 minutes and early sign-off at 12, both inside the layout's 19. The stages
ran slower than alone (the tree stage took 312 s against 243 s with the
machine to itself), because early sign-off and mutants ran beside them.

Not measured: the run on CI's own machine, which starts from the same clean
state and runs the same command.

Release 1.2
-----------

CI now also runs the counter_clear ECO: lock, design and bench of its
configuration in the function job, and the patch stage on the 1.1 layout
through detailed routing, with its router gate and the equivalence of its
netlist with the patched RTL, after the 1.1 final stage. The patched
synthesis and the run that lists the changed points go early, beside the 1.1
layout.

``.ci/run`` in a clean clone at commit aa82284, with an empty home. A whole
sign-off run of the ECO (twelve jobs) ran beside it for its last 26 minutes,
so the time is longer than alone::

    ci: 18 passed, 0 failed
    ci wall 1984.32 s

=============================================  ========  =======
step (clean clone, aa82284)                    ended at  minutes
=============================================  ========  =======
1.1 flow through the final stage               16:47     16.8
equivalence of the final netlist               20:42     1.2
ECO patch stage (cone, place, route)           22:39     3.0
equivalence of the ECO netlist                 31:55     9.3
end of the run                                 33:04
=============================================  ========  =======

The equivalence of the ECO netlist took 43 s of the checker and about two
minutes of reference writing on a quiet machine, against 9.3 minutes here
beside the sign-off run. The clone's 1.1 DEF kept SHA-256 ``b16edf94``, and
its ECO patch stage wrote the same DEF as the working build (SHA-256
``c9bcce25``).

``.ci/run`` in a clean clone at commit 700ef47 with an empty home, alone on
the machine::

    ci: 18 passed, 0 failed
    ci wall 1530.41 s

The run took 25.5 minutes, inside the 35 that release 1.2 allows.

=============================================  ========  =======
step (clean clone, 700ef47)                    ended at  minutes
=============================================  ========  =======
1.1 flow through the final stage               16:29
ECO patch stage (cone, place, route)           19:49     3.3
equivalence of the ECO netlist                 24:43
six final timing sessions of 1.1               25:29
end of the run                                 25:30
=============================================  ========  =======

Times are from the start of the test command, read from the files that each
step wrote. The ECO's steps end inside the 1.1 timing sessions, so the 1.1
layout still sets the time. Its final stage ended at 16:29, against 18:45 in
the 1.1 run at ba0bac7; we have not traced that difference.

Release 1.3 (flow at 0.800 ns)
------------------------------

``.ci/run`` in a clean clone at commit f54d65b with an empty home, with the
flow at 0.800 ns by default and four single-core drc draws running beside
it::

    ci: 17 passed, 0 failed

The run took 12 minutes (14:16:55 to 14:29:43), inside the 35 that release
1.3 allows. The clone's layout wrote the same ``final.def`` as the working
build of the same sources (SHA-256 ``de4e97b5``), on which both whole
sign-off runs had passed.

=============================================  ========
step (clean clone, f54d65b)                    ended at
=============================================  ========
placement                                      0:47
clock tree                                     3:15
detailed routing                               5:05
final stage                                    7:54
mutants                                        9:24
clock report of the final layout               9:33
own checks                                     10:02
six final timing sessions                      12:48
=============================================  ========

Times are from the start of the test command, read from the files that each
step wrote. The steps are those of release 1.2 without the ECO's, with the
grade check, the 1250 configuration's design check and the final layout's
clock report added.

At commit 167cb84, the last before the landing of release 1.3 and equal to
f54d65b in everything but documents and records, ``.ci/run`` in a clean
clone with an empty home, alone on the machine, passed again::

    ci: 17 passed, 0 failed

It took 722 s (12.0 minutes), and its layout wrote the same ``final.def``.

Release 1.3.1
-------------

At commit dd8538e ``.ci/run`` in a clean clone with an empty home passed::

    ci: 17 passed, 0 failed

It took 33.7 minutes, with three drc draws and a sign-off run of the sdc
check beside it, and its layout wrote the same ``final.def`` (SHA-256
``22bef7c3``) as the working build. The flow itself now takes about 16
minutes alone, because the shift scenes time every capture path. The first
attempt, one commit earlier, failed at the early sign-off of the placed
design: its sdc check read the bound from ``mgmt_rst_n`` to ``reg_ack`` as a
failure, because an early run reads only pending rows named ``early/``. The
row was added and the second attempt passed.
