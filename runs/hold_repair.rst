Hold repair
===========

Hold repair runs after the clock tree and again after global routing, and
names each buffer it adds ``hold`` and a number. We count these buffers by
where their chain ends, so that a change to the repair or to the scan chain
order can be judged class by class and not only by the total.
``make record-hold`` writes the count from ``final.v`` and ``final.def`` of a
layout (``flow/hold_census.py``).

Before
------

We counted the layout of commit d7af5fa's flow, the one that the clean-checkout
sign-off run read, in the build folder it was made in, with::

    make record-hold LAYOUT_DIR=CHECKOUT/build/layout HOLD_CENSUS=runs/hold_census_d7af5fa.rst \
      RECORD_LAYOUT="the layout of commit d7af5fa's flow, built from a clean checkout"

where CHECKOUT is that clean checkout. The 16,237 hold buffers are 15.9% of
the 101,991 standard cells. Over half of them (8,371 in 5,667 chains) sit on
scan links, which end only on scan inputs. A scan link has no logic between
one flop's QN and the next flop's SI, so clock skew between neighbours on a
chain is made up with buffers as soon as it exceeds the flop's clock-to-output
less its SI hold time and the 8 ps hold uncertainty. In this layout the
chains were stitched in placement order before the clock tree was built, so
neighbours on a chain can hang on different branches of it. Only 937 buffers
serve macro inputs, where the macros' timing view asks for 50 ps of hold (see
*Sign-off on the routed layout*, section Worst paths).

.. include:: hold_census_d7af5fa.rst


Changes
-------

We made three changes that act on the classes above, all in the flow of commit
990292d:

- **Scan order after the tree.** Once the clock tree stands, we order each
  chain again leaf by leaf (``flow/scan_reorder.tcl`` and
  ``flow/scan_reorder.py``). A chain keeps its flops, so the 16 chains stay
  within 0.09% of each other, and each segment keeps its first and last flop,
  so the scan ports, the lockup latch of chain 15 and the tails outside the
  synchronisers stand as placement left them. The next leaf is the nearest one
  to the last flop placed, and a leaf clocked more than 5 ps later than the
  present one counts as 4 um farther for each picosecond beyond that, so that
  early leaves follow late ones where the strip allows. The tree stage's log
  counted 4,965 links to a later leaf as stitched and 2,090 after the new
  order, for 121 mm of link wire instead of 30 mm.
- **Delay cells.** The platform's don't-use list bars every ``xp`` cell, the
  kit's delay cells among them. We now let hold repair use HB1xp67 to HB4xp67
  and bar them again around every other repair. One delay cell gives a macro
  input most of the 50 ps of hold that took three or four BUFx2 before.
- **Slew after hold.** Global routing repairs slew and load once more after
  hold repair, and the ECO stage repairs slew, load and hold on the extracted
  layout (see *ECO stage on the routed layout*). That stage added 734 cells
  on this layout, most of them hold cells for fast-corner ends that only the
  sign-off extraction showed.

After
-----

Counted in the build folder of commit 990292d's flow with::

    make record-hold HOLD_CENSUS=runs/hold_census.rst RECORD_LAYOUT="the layout of commit 990292d's flow"

===========  ================  ================
class        before (d7af5fa)  after (990292d)
===========  ================  ================
scan link    8,371             995
macro input  937               1,030
functional   6,415             5,576
mixed        514               12
total        16,237            7,613
share        15.9%             8.1%
===========  ================  ================

The total meets the target of fewer than 8,000. Scan links fell by 88%.
Macro inputs rose slightly, because the ECO stage pads the head and entry
macro data inputs that the sign-off extraction reads 4 ps tighter than the
layout tool's own. The functional class is now the largest. Most of it is
short register-to-register paths between clock-gate branches inside a walker
and inside the bank channels, where the tree skew of up to 53 ps at SS exceeds
a path of one or two cells. Delay cells make up 6,736 of the 7,613.

Besides the cells named ``hold``, global routing's combined setup and hold
repair placed 766 HB1xp67 cells named ``rebuffer``, and slew repair 23 named
``load_slew``. They are not counted above, because they stand on paths that
setup or slew repair rebuilt. Counted with them, the delay and hold cells
come to 8,402.

.. include:: hold_census_990292d.rst


Release 1.1
-----------

Release 1.1 asks for at most 4,000 hold buffers, with hold at least +5 ps at SS
and FF in both modes and setup met. We rebuilt the 1.0 layout first (commit
55c3dc1, 7,613 hold buffers, the same ECO rounds as the record above) and read
the worst hold path through every hold buffer's load at FF and SS with its
extracted parasitics.

Causes
~~~~~~

- **Over-repair.** The path through most hold buffers kept far more slack
  than the margin: 619 chain ends kept over 50 ps and 3,513 kept 20 to 50 ps,
  against 172 under 20 ps. Hold was repaired after the tree on placement
  wires, again at global routing and again in the ECO stage, and setup repair
  in between sped up clock gates (one walker's entry gate went to SLVT) and
  moved wires. The layout tool also aims every end that misses past the margin
  and pads ends that meet it narrowly. With every hold buffer of one layout
  taken out and hold repaired once at a 6 ps margin on placement wires, 2,464
  buffers served with the tool's defaults and 1,454 with the repair aimed at
  the margin alone.
- **Macro clocks after their registers.** At SS the macros were clocked 5 to
  30 ps after their write registers at the tree stage, and the macros' 50 ps
  hold took about two delay cells on each address and data bit.
- **Input ports.** The registers that capture ``pt_in`` and ``desc_data``
  were clocked about 35 ps after the reference register at FF, and with the
  0 ps minimum input delay and on-chip variation on their own part of the
  tree each bit took about three cells (1,882 on ``pt_in``).
- **Gated branches.** Most of the rest were one-cell paths between two clock
  gates of one walker (``entry`` into ``pending`` and ``index``), where the two
  gates part high in the tree and the launch gate was made faster by setup
  repair.

Changes
~~~~~~~

All are in the flow of commits e207e80 and 6bb2b8f, the clock plan in the
specification (section Clock trees).

- The tree stage repairs setup only. Hold is repaired once before routing, at
  global routing, with a 12 ps margin for what extraction reads worse, and
  the ECO stage keeps 6 ps on the extracted layout. Both repairs aim at the
  margin alone (the layout tool's options are in tools/).
- Planned skew after the tree: each macro pair's leaf buffer takes its input
  from a higher tree net until the pair is clocked 20 ps ahead of the earlier
  of its write and read registers, and the leaves (or their clock gates) of
  the registers that capture ``pt_in``, ``desc_`` and ``rep_credit`` until
  those arrive 20 ps ahead of the mean. A move is taken back when it puts a
  sink more than 60 ps ahead of a macro's registers or a port register more
  than 30 ps ahead of the mean.

Runs
~~~~

Each run is the layout of the new RTL (commit 0149e68) from the same
floorplan. Hold buffers are counted by ``make record-hold``, timing is the
final stage's, at SS and FF.

==============================  =========  ===========  ==========  =====  ======  ========  =======  ===============================================
run                             scan link  macro input  functional  mixed  total   setup SS  hold FF  note
==============================  =========  ===========  ==========  =====  ======  ========  =======  ===============================================
1.0 (990292d)                   995        1,030        5,576       12     7,613   +38.4     +6.1     sign-off figures
planned skew                    959        484          4,629       3      6,075   +50.3     +8.8     leads 20 and 10 ps, hold repaired as in 1.0
gate groups                     1,151      113          13,805      39     15,108  -379.2    +7.0     failed, see below
hold at global route (e207e80)  679        231          1,775       15     2,700   +46.0     +6.1     a rep_credit register 68.4 ps ahead of the mean
symmetric take-back             650        692          1,777       18     3,137   +46.3     +6.3     macros left late
floor (6bb2b8f)                 648        282          1,746       15     2,691   +51.8     +6.2     the release layout
==============================  =========  ===========  ==========  =====  ======  ========  =======  ===============================================

The gate group run moved every clock gate of one unit instance onto the tree
net that drove most of them, so that their one-cell paths would share the
tree. It put up to 20 more gate pins on a leaf net across a walker's spread,
raised the mean arrival at SS from 286 to 334 ps, and took 8,909 hold buffers
in the tree stage alone, and its setup missed by 379 ps after three ECO
rounds with 4,371 router violations left. We dropped it.

The hold at global route run met every target but failed the clock report,
whose port register band is sign-off's: a ``rep_credit`` capture leaf moved up
one level landed 68.4 ps ahead of the mean at SS. The symmetric take-back
run undid every move that landed farther ahead than it had been behind, which
kept the port registers in the band but left seven macro pairs 8 to 19 ps
after their target, and macro inputs took 692 hold buffers. The floor run
takes a move back only at its floor, and is the release layout.

In the release layout the functional class splits into 710 buffers at input
ports, 33 at output ports and 1,003 between registers, with none on the
pass-through stages. The input ports are now the largest single cause: each
``pt_in`` bit still takes one delay cell, because its 0 ps minimum delay
counts from the reference register's early arrival and the capture register's
late arrival carries 5% of its own insertion delay. Besides the cells named
``hold``, setup repair placed 604 HB1xp67 cells named ``rebuffer`` (766 in
1.0) and slew repair 17 named ``load_slew``.

The layout tool's flow time fell from 27 to 19 minutes, most of it in the
tree stage (hold repair there took 2 to 4 minutes) and the ECO stage, which
now runs one round of 11 cells instead of three rounds.

.. include:: hold_census_6bb2b8f.rst
