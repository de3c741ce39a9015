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

.. include:: hold_census.rst
