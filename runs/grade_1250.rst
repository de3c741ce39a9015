Speed grade 1250
================

Placed trial
------------

The trial is the 1.2 RTL at commit ee8419b, synthesised and laid out at
0.800 ns by the flow of that commit, unchanged apart from the grade:

    make final SPEED_GRADE=1250 SYNTH_DIR=<trial>/synth NETLIST=<trial>/synth/grayling_mgt.v LAYOUT_DIR=<trial>/layout

We then ran the sign-off timing of both configurations on its routed DEF,
each with ``--only slack,clocks,electrical -D synth=<trial>/synth -D
layout=<trial>/layout``, and ``make checks`` and ``make record-hold`` on the
trial's files. The synthesis and the layout stages took about 10 minutes.

Synthesis gave 73,352 cells, 17,128 of them registers (1.2 at 0.888 ns:
72,684), and estimated 0.800 ns met with 1 ps to spare. Placement with ideal
clocks left +48 ps at SS, and the pipeline stages head +66 ps, H1 +424 ps, H2
+52 ps and H3 +104 ps. The region fill was 54.9% in the north band, 55.0% in
the head area and 58.7% in the walker region.

==================  ===============  ===============  ===============  ===============
worst slack         setup, 1250      setup, 1.125     hold, 1250       hold, 1.125
==================  ===============  ===============  ===============  ===============
flow's final, SS    +35.8 ps         (not timed)      +8.5 ps
flow's final, TT    +147.2 ps                         +8.4 ps
flow's final, FF    +209.1 ps                         +6.1 ps
sign-off, SS        +41.7 ps         +100.2 ps        +8.5 ps          +8.5 ps
sign-off, TT        +155.1 ps        +208.1 ps        +8.4 ps          +8.4 ps
sign-off, FF        +216.3 ps        +269.3 ps        +6.1 ps          +6.1 ps
==================  ===============  ===============  ===============  ===============

Slack and electrical passed in both configurations (36 of 36 and 13 of 13
items). The worst setup end at 1250 is H4 decide, a walker's ``seen_port``
into lane 0's ``rep_data``, and the worst hold end at FF a walker's scan link
that the final hold repair left at its 6 ps margin. The timing plan in
*Grayling-MGT specification* (section Speed grade 1250) takes each class of
ends from these runs.

The SLVT share was 20.09% of all instances (limit 32%), the starting
utilisation 56.95%, the pass-through 3 stages on all 576 bits, and clock
gating passed on both netlists. The trial took 4,586 hold buffers: 2,367 on
scan links, 12 on macro inputs, 2,087 functional (822 at input ports) and 120
mixed, against 2,691 in 1.1.

What failed
~~~~~~~~~~~

``check-scan-shift`` and ``check-chains`` failed on the trial's
``final.v``. The chains in the netlist were whole (1,070 to 1,071 flops each),
but the tree stage's chain table held only 10,115 of the 17,128 flops, and 11
chains stopped short, chain 1 at position 341::

    chain 1 differs from .../scan_chains_cts.tsv at position 341: netlist g_bank[2].u_entry_bank.ret_data[18]$_DFF_P_, table end
    chain 1: 1817 bits checked, 1290 wrong

Placement repair at 0.800 ns had put an inverter pair (``rebuffer5144`` and
``rebuffer10347``) on the output of ``g_bank[2].u_entry_bank.ret_corrected``,
which also feeds the next flop's scan input. The reorder followed buffers
alone, so it lost the chain there and left the rest of each chain in its
placement order, with links between far-apart clock leaves. That explains most
of the 2,367 scan-link hold buffers. The reorder now follows inverters too
and joins each scan input to its predecessor's output.
