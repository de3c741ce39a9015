Shift mode, scan enable and port buffers
========================================

The first whole sign-off run on the routed layout failed hold in the shift
mode, the slew on the ``scan_en`` tree and the port buffer rule. We settled the
fixes in two rebuilds from the placement to GDS. Each took about seven minutes
at 8 threads.

Shift hold
----------

Sign-off reported::

    fail hold/shift/SS: -0.16726 ns, u_reg_port.hold_arg0[11]$_DFF_P_/QN to u_reg_port.cmd_arg0[11]$_DFF_P_/D;
         82 of 36092 endpoints miss
    fail output_hold/shift/SS: -0.066336 ns, u_reg_port.reg_rdata[7]$_SDFF_PP0_/QN to reg_rdata[7]

With the shift constraints loaded beside the functional ones, we saw the same
miss in the flow on the routed layout (-162.0 ps at SS, 116 ends). All of them
start or end on the management tree: the held command words and the request
toggle into the core, the acknowledge flop, and the ``reg_rdata`` outputs,
whose budget counts from the mean arrival of all shift registers. The
management tree reached its 335 flops at 122 ps (SS), the core tree its
16,800 at 292 ps. In the functional mode these paths are crossings with hold
cut, so the flow never repaired them.

We made two changes. The clock tree stage now delays the management root with a
chain of BUFx4 until its mean arrival at SS lies within half a buffer of the
core tree's, which took six buffers. All stages from the clock tree on also
time the shift mode as two more scenes (``flow/load_shift.tcl``), so hold
repair sees it. We make the shift scenes before reading the shift SDC the
second time, because its port delays count from the mean arrival in those
scenes. Read the other way round, the tester inputs counted from time zero
and ``desc_valid`` showed a false miss of -270 ps.

The six buffers brought the management tree from 122 to 282 ps at SS and to
165 ps at FF, against 284 and 169 ps for the core tree before repair. After
timing repair ``make check-clocks`` reads 268.3 ps for the core tree at SS
and 281.8 ps for the management tree, 13.5 ps apart (5.2 ps at FF). We have not
traced the 15 ps that the core tree lost in repair. Hold repair in the shift
scenes covers the difference.

Scan enable
-----------

In the first rebuild we had the repair buffer the port's own net while the case
analysis stood. The tree below the port is constant in both modes, so no slew
was computed on it, and with the case analysis lifted the rebuilt tree read up
to 403 ps at SS (``g_bank[7].u_entry_bank.u_sram_sub0._002_/A``) against the
320 ps limit. We now lift the case analysis on ``scan_en`` in placement and
global routing for ``repair_design`` and read the constraints again afterwards.
Global routing keeps 10% of each slew limit in hand, because detailed routing
and extraction come after that repair. After the second rebuild the worst
slew on the extracted layout at SS, with ``scan_en`` free, is 285.8 ps
(``hold34464/A``).

The enable is held constant in both modes, so its delay is timed nowhere.
With the case analysis lifted it reaches the farthest SE pin about 2.3 ns
after the port at SS, well inside the 10 ns shift period.

Port buffers
------------

The ten ports that sign-off named (``desc_ready``, ``desc_valid``,
``mgmt_rst_n``, ``reg_ack``, ``reg_req``, ``rst_n`` and ``rep_credit[3:0]``)
met logic directly. Placement now puts a BUFx4 at the pin of every input that
reaches anything other than a buffer or inverter, and of every output driven
by anything else, with ``insert_buffer`` and dont-touch so that repair keeps
them. Right after placement that is 694 ports, most of them ``pt_in`` and
``desc_data`` inputs that go straight to flops at that point; before, later
repairs had left a buffer at most of them. Clock inputs and unread inputs get none.

Results
-------

Figures from ``reports/final.txt`` (extracted, flow's own timing):

==========================  ==============  ==============  ==============
item                        routing record  first rebuild   second rebuild
==========================  ==============  ==============  ==============
setup func SS               +42.7 ps        +40.4 ps        +25.7 ps
hold func FF                +7.3 ps         +1.5 ps         +1.0 ps
hold shift SS               -162.0 ps       +14.2 ps        +12.0 ps
hold shift FF               -112.3 ps       +1.5 ps         +1.0 ps
worst slew, scan_en free    not read        403 ps          285.8 ps
router violations           0               0               0
cells (no fill or taps)     98,147          not read        101,991
cell area                   14,590 um2      not read        14,893 um2
==========================  ==============  ==============  ==============

The slew repair with margin cost 15 ps of setup at SS. Hold at FF is thin in
both modes (+1.0 ps in the flow). The whole sign-off run on this layout read
+29.6 ps setup at SS, +11.7 ps shift hold at SS and +0.1 ps hold at FF, into
the head macros' write data. The second rebuild still asked the repair to
buffer the nets of ports under case analysis. With the case analysis lifted
that request has nothing to act on, and a rebuild without it gave a
byte-identical DEF.

Unconstrained endpoints
-----------------------

``check_setup -unconstrained_endpoints`` lists 16 ends in the functional mode:
the 14 unread ``desc_data[63:50]`` inputs, and the D pins of the two reset
synchronisers, which only the ``set_max_delay`` bound on ``rst_n`` and
``mgmt_rst_n`` reaches (823.9 ps of slack at SS). The final stage counts those
two kinds apart, so the CI gate fails only on an end that has no constraint at
all. The shift mode lists none.

Not done
--------

The outputs carry no ``set_max_transition``; the worst output slew is set by
the port buffers and the 10 fF load. The static IR drop fails in the north
band (see the sign-off record), and the port buffers on ``pt_in`` sit in its
worst tile. The ``scan_en`` arrival is not timed in any mode.
