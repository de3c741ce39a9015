Grayling-MGT integration notes
==============================

Grayling-MGT is hardened once, as a flat block of 308 x 154 um core with 24
SRAM macros, and the traffic manager places it twice, one copy per ingress
pipe. These notes give what chip integration needs to place, connect, clock,
reset, test and power it. Ports, registers and transfer rules are specified in
*Grayling-MGT interface*.


Views
-----

``make views`` builds these views from the routed database into
``build/layout/views``. The LEF and the Liberty models are committed in
``views/``, with a manifest that gives the size, SHA-256 and layout commit of
each of the other files. The first line of each committed file names the
layout's commit.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - The routed block. The kit ships no layout for the fakeram macros, so
       they stand in the GDS as the pin shapes of their LEF views.
   * - LEF
     - The abstract: outline, pins and routing obstructions, with the M9
       supply straps as pins.
   * - Liberty
     - One timing model per corner (SS 0.63 V 100 C, TT and FF), each written
       in a session with that corner alone.
   * - netlist
     - The final Verilog netlist, with scan stitched.
   * - SPEF
     - Extracted parasitics (one set of RC rules serves every corner).
   * - SDC
     - One file per mode: ``func`` (``clk`` and ``mgmt_clk``) and ``shift``
       (``scan_clk`` on both clock ports).

The SRAM timing view of the kit is typical only and is derated by 10%, so
Liberty figures that include a macro path are estimates. The models are
written from an SDC without the input driving cell, because a model would
count it into every arc, and they leave out path exceptions with ``-through``
or ``-to`` (the crossing bounds), which can only make them tighter.

The chip must use the models as follows.

- Apply the block's 5% late and early cell derates to the models as to any
  cell. Their clock-to-output arcs are written without them, while their
  setup and hold arcs already include the block's own.
- Move each port budget by the block's clock arrival at its reference
  register when timing the ports through a model, because the budgets count
  from that register and a model has none. The arrivals of each corner are
  in the run record *Hand-off views*, section Timing through the models.
- Time the 888 ps bounds of ``rst_n`` and ``mgmt_rst_n`` on the netlist. They
  ignore clock latency, which the models' arcs contain, so a model reads them
  about one clock insertion delay too late.

Output slack through a model reads 2 to 25 ps lower than in the netlist,
mostly because only the netlist credits the clock buffers that the launching
and the reference register share. Input slack agrees within 3 ps.


Placement and ports
-------------------

The die is 304.02 x 152.01 um and the core 295.38 x 147.69 um, long side
east-west. If the block is mirrored about
its north-south axis, ``pt_in`` and ``pt_out`` face the other way.

.. include:: integration_pins.rst

Budgets count from the mean clock arrival at the block's port registers, with
minimum delays of 0, inputs driven by ``BUFx4_ASAP7_75t_L`` and 10 fF on every
output. The chip's own paths to and from each port must fit in the rest of
the cycle. The pass-through bus should be routed straight into the west pins
and out of the east pins on the same tracks, because its wires run straight
across the block.


Clocks and resets
-----------------

- ``clk`` is 1.125 GHz and ``mgmt_clk`` 250 MHz. They are asynchronous, and
  the block needs no phase relation between them.
- The block's clock insertion delay is in its Liberty view. The chip must
  deliver ``clk`` so that its registers at the ``desc_``, ``rep_`` and ``pt_``
  ports meet the budgets above against that delay.
- ``rst_n`` and ``mgmt_rst_n`` are active low and asynchronous at the pin,
  and are synchronised inside the block. Both clocks must run while either
  reset is asserted.
- ``rst_n`` must be low for at least 4 ``clk`` cycles and ``mgmt_rst_n`` for
  at least 4 ``mgmt_clk`` cycles. At power-up both must be low together for at
  least 8 ``mgmt_clk`` cycles, because only that resets the lane credits.
- ``desc_ready`` falls directly with ``rst_n`` and ``reg_ack`` directly with
  ``mgmt_rst_n``. These are asynchronous paths through the block.
- Either reset may be asserted alone at any time. The block keeps its lane
  credits through a reset of one domain, so the egress queue manager must keep
  its credit state then too, and reset it only together with both resets of
  this block.
- A core reset empties the replication table. Management software must
  rebuild the groups after it, and can see the end of initialisation in the
  STATUS register.


Scan
----

- 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, balanced within 5%.
  The chain lengths are in the README's results table.
- Shift runs at 100 MHz with ``scan_en`` high and the tester's shift clock on
  both ``clk`` and ``mgmt_clk``. Chain 15 starts with the management-domain
  flops and crosses to the core tree through a lockup latch.
- ``scan_en`` must be 0 in functional mode. While it is high the clock gates
  are open and the SRAM chip enables are held low, and the macros keep their
  contents.
- The macros are not covered by scan, and the block has no memory test of
  its own.


Power
-----

- The supply pins are the M9 straps of the block's M8 and M9 mesh (VDD and
  VSS). M8 and M9 carry power only, and signals stay on M1 to M7, so no layer
  over the block is free for chip routing.
- The IR limit of 3% per rail is shared between the levels, because their
  drops add. The block's share is the specification's 3% per rail at this
  level, analysed with each rail fed at the chip's bump sites over the block
  (about 50 um apart). The chip level must budget its own drop (bumps,
  package and its own grid down to the block's M9) on top of that.
- The macros alone take 36.8 mW at full load (1.8 mW per entry macro and
  1.0 mW per head macro). The block's power and IR drop from the workload run
  are in the README's results table.


Two copies
----------

Both copies are the same views, placed once per ingress pipe. Each has its
own descriptor, lane and register ports, and each pair of resets may be driven
separately. The two copies can share ``clk`` and ``mgmt_clk``. Their ID
registers read the same. Each copy's pass-through bus carries whatever
neighbouring unit the chip routes through it, and its three flop stages must
be counted in that unit's path.


Status
------

The block is not signed off until its README says so, and the README's results
table is the current state of the targets and checks.
