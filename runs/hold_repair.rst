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

The layout of commit d7af5fa's flow, the one that the clean-checkout sign-off
run read, was counted in the build folder it was made in, with::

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
