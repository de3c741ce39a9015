Power at the workload
=====================

Sign-off takes the block's power from the activity of the testbench's
workload run at the typical corner, with the specification's full-load macro
power (16 x 1.8 mW and 8 x 1.0 mW, 36.8 mW) added to what the macros' typical
Liberty views give. The figure is ``power_mw`` of ``runs/signoff.csv``.

==========================  ===========================  ===========================
figure                      1.0 (layout of 990292d)      1.1 (layout of 79901a3)
==========================  ===========================  ===========================
power at the workload       134.886 mW                   134.271 mW
macros                      112.6 mW                     112.6 mW
without the macros          22.3 mW                      21.66 mW
clock tree                  not kept                     5.03 mW
hold cells                  not kept                     0.15 mW
cell area                   14,041.9 um2                 13,820.1 um2
==========================  ===========================  ===========================

The 1.0 figures are those of its fourth whole run (``--record``, commit
4b27111), whose per-instance table was not kept, so its split is not known.
The 1.1 figures come from the run with ``--record`` on a clean clone at commit
8335b36, and the split from its per-instance table (``make record-power``,
below). Both runs used the same bench, the same workload and the same macro
figures, so the macros' 112.6 mW (75.8 mW from Liberty and 36.8 mW added) did
not move.

Causes
------

The logic lost 0.64 mW, about 3% of itself.

- **Clock gates on 147 more registers.** The register port's 41-bit word now
  loads only while ``reg_req`` is high, and the splice engine's pointers,
  count and free-list write registers only on their own command steps. The
  workload issues no commands while it measures, so all of these stay closed
  there. In the 1.1 table the newly gated flops take 0.07 uW each, while the
  splice engine's ungated state flops, whose data also stands still, take
  1.5 uW each. The gates therefore save about 0.2 mW. This compares flops of
  the same run, not the same flops before and after.
- **Fewer hold cells.** 2,691 hold cells take 0.15 mW in 1.1. The 7,613 of 1.0
  were the same kinds of delay cell on the same kinds of path, so they would
  have taken about 0.4 mW, and the recovery saves about 0.25 mW. This is an
  estimate from the 1.1 cells' mean power, not a measurement on 1.0.
- **Less cell area.** 222 um2 less, most of it hold cells and the ECO stage's
  repairs, lowers leakage. Leakage of all logic is 0.30 mW at the typical
  corner, so this part is small.

The clock tree takes 5.03 mW, 23% of the logic's power, of which 3.20 mW is
the switching of its own nets. The flops take 9.87 mW, with their clock pins.

Not covered: glitch power (the activity comes from a run without cell
delays), the macros' real power (their views are typical only and their
full-load figures are taken as given), and any corner but typical.

.. include:: power_split_1_1.rst
