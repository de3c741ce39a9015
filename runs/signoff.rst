First sign-off on the routed layout
===================================

We started the first whole sign-off run on the routed layout of the routing
record (``final.def`` and ``final.gds``) with four jobs, at commit 49f671f.
This record holds what it had reported after 23 minutes. The run had not
finished then, so its verdict, drc, routing, power, ir, clocks, gatesim and
the constraint checks are not read here.

Passed
------

lock, size, design, structure (once the lockup latch was listed), bench,
equiv (the routed netlist against the RTL, with ``scan_en`` at 0), lvs (metal
and vias traced to the cells' pins, the fakeram macros as black boxes),
placement, grid, antenna, macros, crossings, coverage, corners and
parasitics. Their pending rows were removed. Setup and hold in the functional
mode pass at SS, TT and FF with extracted parasitics.

Failed
------

Hold in the shift mode fails at every corner::

    fail hold/shift/SS: -0.16726 ns, u_reg_port.hold_arg0[11]$_DFF_P_/QN to u_reg_port.cmd_arg0[11]$_DFF_P_/D;
         82 of 36092 endpoints miss
    fail output_hold/shift/SS: -0.066336 ns, u_reg_port.reg_rdata[7]$_SDFF_PP0_/QN to reg_rdata[7]

In the shift mode one clock drives both trees. The management tree reaches its
flops at about 120 ps and the core tree at about 290 ps (SS), so the held
command words that cross into the core miss hold by the difference, and the
``reg_`` outputs, launched from the early tree, miss against the mean arrival
of all shift registers. The flow repairs the functional mode only. The next
run builds the management tree to the core tree's insertion delay, which
costs nothing in the functional mode, where the clocks are asynchronous.

Electrical fails on two counts::

    fail slew/func/SS: 15 pins over; worst load_slew29117/A 0.3326 ns (at most 0.32),
         u_walker_pool.g_walker[37].u_walker.finished$_SDFF_PP0_/SE 0.3318 ns
    fail port_buffers: 10 ports meet logic with no buffer or pad between: desc_ready, desc_valid,
         mgmt_rst_n, reg_ack, reg_req and 5 more

The slew misses are on the ``scan_en`` tree, which is under case analysis in
the flow's constraints and so gets no slew repair after the tree. The ports
without a buffer are the control ports that placement repair left bare.
Both stay in the pending list with these figures.
