Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and the testbench must catch at least 26 and 14 of them. The
first run on the 48-walker RTL, with the bench at commit 95ab6cc, caught 27
and 12, which failed the control bar. We worked each survivor through from the
specification to see whether anything at the ports changes.

Tests added
-----------

- A delete's unlink write racing a walker (the snapshot's edge). The bench
  now finds the delete's two head accesses at the ports, where each holds
  ``desc_ready`` low for one edge, offers one packet just after each, and
  checks with READ_FREE that the entry stays held until the packet that read
  the old chain has retired, and no longer.
- A same-group follower on every walker. 49 back-to-back packets of one
  9-entry group reuse every walker once; each packet's copy of an entry must
  come 1 to 7 cycles after its predecessor's, the bound derived from the
  pipeline (a hop and two). A walker that never sees its predecessor's loads
  gives lags of up to 38 cycles.
- The walk limit on every walker. 48 groups point into an 8-entry loop with
  two copying entries, so a correct walk gives exactly 1,024 copies and a
  walk that ends one entry early or late gives 1,023 or 1,025.

Survivors left
--------------

The final run at commit cdd9f30 caught 28 of 30 and 16 of 20. The six
survivors change nothing at the ports, for these reasons, and we leave them as
survivors (the bars allow for them):

- Return register clock gate enabled outside reset. It only loads the
  register on edges where its valid bit is cleared at the same time, and
  every reader looks only while that bit is high.
- Three mutants of a walker's read-in-flight flag (stuck, inverted or
  ignoring the capture). A walker-tagged return on the walker's bank arrives
  exactly three cycles after that walker's own grant, each walker has at
  most one read in flight, and splice returns are masked, so the flag never
  changes which return is taken.
- Deferred-free slot 1's pointer loaded at its release edge. At that edge
  the slot goes invalid after its pointer has been used, and the next
  snapshot into the slot writes the pointer again. The splice and random
  runs passed with it on.

CI runs the mutant check on every landing, on four cores beside the layout
(12.6 minutes in the CI run of release 1.1).

Release 1.1
-----------

The clock gates of release 1.1 (RTL commit 0149e68) leave the draw as it was.
The release run at commit e1ca787 and the CI run at ba0bac7 each caught 28 of
30 and 16 of 20, with the same six survivors as above.

Release 1.2
-----------

The mutant check of the counter_clear ECO draws from the patched copy of the
RTL. Its first run (coverage and mutants alone, on the first test patch)
caught 27 of 30 and 15 of 20. Two survivors lay in the changed code:

- Counter 7's gate enable with the reset inverted (``~rst | clear | ...``).
  The gate then stays shut through a core reset once the increment register
  is cleared, so counter 7 keeps its old value, which the specification
  forbids. No run read counter 7 after a core reset while it was non-zero.
  The test patch now drives all twelve counters above zero, resets the core
  and reads every counter: the mutant fails with "counter 7 reads 28 (code 0)
  after a core reset, expected 0".
- Counter 5's gate enable with ``rst | clear`` stuck at 1, which opens the
  gate on every edge. The counter then adds a zero increment where the gate
  would have held it, so nothing at the ports changes, only the clock power.
  We leave it as a survivor.

The whole sign-off run of the ECO (commit 77811f4) caught 27 of 30 and 16 of
20. Its survivors are counter 5's enable above and the six of release 1.1
(the return register's gate enable, the walker's read-in-flight flag four
times, and deferred-free slot 1's pointer load).

Release 1.3
-----------

The RTL of release 1.3 is that of 1.2, so the draw is the same. The whole
sign-off runs of both grades (commit c95cbf1, layout of 808b16f) each caught
27 of 30 and 16 of 20, with the seven survivors of the ECO run above:
counter 5's gate enable, the return register's gate enable, the walker's
read-in-flight flag four times and deferred-free slot 1's pointer load. The
1250 runs clock the bench at 0.800 ns and the 1.125 GHz runs at 0.888 ns, and
both read the same verdicts.

Release 1.3.1
-------------

The whole sign-off runs of both grades at commit 7c5834f each caught 27 of 30
and 17 of 20. The six survivors are counter 5's gate enable, the return
register's gate enable, the walker's read-in-flight flag three times and
deferred-free slot 1's pointer load, all worked through above. 1.3's fourth
read-in-flight survivor (the inverted ``request_inflight & ~capture``) is not
among them. The repair adds mutation sites to the register port and the
control numbers moved by one, so we have not checked whether the draw still
holds that mutant.

The whole sign-off runs of both grades at commit c57a101 (layout of
0727f12, the same RTL) drew the same 50 mutants and gave the same verdicts,
27 of 30 and 17 of 20 caught, with the same six survivors. One control
mutant was caught by ``test=random1`` there and by ``test=random2`` in the
runs at 7c5834f.
