Grayling-MGT integration notes
==============================

We harden Grayling-MGT once, as a flat block with a die of 304.02 x 152.01 um
(core 295.38 x 147.69 um) and 24 SRAM macros, and the traffic manager places it
twice, one copy per ingress pipe. These notes give what chip integration needs
to place, connect, clock, reset, test and power it. Ports, registers and
transfer rules are specified in *Grayling-MGT interface*.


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

The SRAM timing view of the kit is typical only, and we derate it by 10%, so
Liberty figures that include a macro path are estimates. We write the models
from an SDC without the input driving cell, because a model would count it into
every arc, and we leave out path exceptions with ``-through`` or ``-to`` (the
crossing bounds), which can only make them tighter. Each corner's model is
written in a session with only that corner loaded, because with several
corners loaded the fast model takes the slow corner's clock-to-output and
hides hold misses at the chip. In the 1.2 models the clock-to-output of the
292 ``rep_`` outputs runs from 193 to 238 ps at FF and from 325 to 417 ps at
SS, both at the smallest slew and load of the tables.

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

The outline is a 2:1 rectangle, long side east-west, with every signal pin
on the die edge. The descriptor, register, scan, clock and reset pins are on
the north edge, the replication lanes on the south edge, ``pt_in`` on the west
edge and ``pt_out`` on the east edge, each at the same heights as its partner.
If the block is mirrored about its north-south axis, ``pt_in`` and ``pt_out``
face the other way.

.. include:: integration_pins.rst

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - ports
     - clock
     - input delay (max, min)
     - output delay (max, min)
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - ``clk``
     - 355 ps, 0
     - 355 ps, 0
   * - ``rep_credit``, ``rep_valid``, ``rep_data``
     - ``clk``
     - 445 ps, 0
     - 445 ps, 0
   * - ``pt_in``, ``pt_out``
     - ``clk``
     - 400 ps, 0
     - 400 ps, 0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``mgmt_clk``
     - 1.8 ns, 0
     - 1.8 ns, 0
   * - ``scan_in``, ``scan_out`` in functional mode (``scan_en`` held at 0)
     - ``clk`` (``scan_in[15]``: ``mgmt_clk``)
     - 30% of the period, 0
     - 30% of the period, 0
   * - ``scan_en``, ``scan_in``, ``scan_out`` in shift mode
     - ``scan_clk``
     - 3.0 ns, 0
     - 3.0 ns, 0

Budgets count from the mean clock arrival at the block's port registers, with
minimum delays of 0, inputs driven by ``BUFx4_ASAP7_75t_L`` and 10 fF on every
output. The chip's own paths to and from each port must fit in the rest of
the cycle. The pass-through bus should be routed straight into the west pins
and out of the east pins on the same tracks, because its wires run straight
across the block.

At the 1.25 GHz grade (*Grayling-MGT specification*, section Speed grade
1250) the core clock's budgets are those of 1.125 GHz scaled by 0.9, the
ratio of the clock frequencies, and rounded up to the ps, so they keep their
share of the period to within 0.4 ps: 320 ps for ``desc_``, 401 ps for
``rep_`` and 360 ps for ``pt_``, in and out. The ``reg_`` and scan budgets
stay. The chip must confirm these shares with the descriptor source, the
egress queue manager and the neighbour on the pass-through bus, because
their side of each path shrinks by the same ratio.


Clocks and resets
-----------------

- ``clk`` is 1.125 GHz (1.25 GHz at the 1250 grade) and ``mgmt_clk`` 250 MHz.
  They are asynchronous, and the block needs no phase relation between them.
  ``clk`` must be above 650 MHz while ``mgmt_clk`` is 250 MHz, for the order
  of the management reset and the request toggle at the core
  (*Grayling-MGT specification*, section Register port and command
  handshake).
- The block's clock insertion delay is in its Liberty view. The chip must
  deliver ``clk`` so that its registers at the ``desc_``, ``rep_`` and ``pt_``
  ports meet the budgets above against that delay. The clock report of the
  final layout with its extracted parasitics (``make check-clocks
  CLOCK_REPORT_DB=build/layout/final.odb
  CLOCK_REPORT_SPEF=build/layout/final.spef``, layout of commit 0727f12)
  gives:

  .. list-table::
     :header-rows: 1

     * - clock, corner
       - mean insertion
       - spread over all registers
       - port registers from the mean
     * - ``clk`` SS
       - 273.3 ps
       - 253.2 to 307.9 ps
       - within 25.6 ps
     * - ``clk`` TT
       - 201.7 ps
       - 183.9 to 228.8 ps
       - within 19.9 ps
     * - ``clk`` FF
       - 162.2 ps
       - 144.4 to 185.1 ps
       - within 16.8 ps
     * - ``mgmt_clk`` SS
       - 277.5 ps
       - 276.2 to 279.2 ps
       - within 1.7 ps
     * - ``mgmt_clk`` FF
       - 162.0 ps
       - 159.6 to 163.5 ps
       - within 1.8 ps

- We clock each macro pair ahead of its registers on purpose (specification,
  section Clock trees). The same report gives each pair's clock arrival beside
  the mean arrival at the registers that write it (bank arbiter outputs, head
  port) and read it (return registers). The two macros of a pair share one
  leaf buffer.

  .. list-table::
     :header-rows: 1

     * - macros
       - SS clock
       - SS writers
       - SS readers
       - FF clock
       - FF writers
       - FF readers
     * - bank 0
       - 212.6 to 213.6 ps
       - 297.5 ps
       - 295.0 ps
       - 128.8 to 129.6 ps
       - 175.9 ps
       - 176.2 ps
     * - bank 1
       - 244.2 to 244.9 ps
       - 267.3 ps
       - 273.9 ps
       - 143.2 to 143.8 ps
       - 155.6 ps
       - 159.3 ps
     * - bank 2
       - 216.1 to 217.0 ps
       - 274.5 ps
       - 265.7 ps
       - 132.1 to 132.9 ps
       - 165.3 ps
       - 159.2 ps
     * - bank 3
       - 217.0 to 218.0 ps
       - 269.6 ps
       - 287.2 ps
       - 126.2 to 127.1 ps
       - 159.2 ps
       - 168.7 ps
     * - bank 4
       - 211.5 to 212.2 ps
       - 267.8 ps
       - 275.0 ps
       - 126.2 to 126.9 ps
       - 157.7 ps
       - 161.5 ps
     * - bank 5
       - 241.1 to 242.1 ps
       - 265.4 ps
       - 263.1 ps
       - 144.7 to 145.6 ps
       - 157.6 ps
       - 156.6 ps
     * - bank 6
       - 222.2 to 223.2 ps
       - 266.6 ps
       - 264.0 ps
       - 136.1 to 137.0 ps
       - 155.5 ps
       - 156.0 ps
     * - bank 7
       - 229.0 to 230.0 ps
       - 283.5 ps
       - 266.1 ps
       - 142.1 to 143.0 ps
       - 175.5 ps
       - 158.9 ps
     * - heads 0 and 1
       - 245.5 to 246.4 ps
       - 273.3 ps
       - 270.1 ps
       - 144.8 to 145.6 ps
       - 159.4 ps
       - 156.0 ps
     * - heads 2 and 3
       - 217.0 to 218.0 ps
       - 273.3 ps
       - 270.1 ps
       - 126.4 to 127.3 ps
       - 159.4 ps
       - 156.0 ps
     * - heads 4 and 5
       - 219.0 to 219.8 ps
       - 273.3 ps
       - 270.1 ps
       - 128.4 to 129.3 ps
       - 159.4 ps
       - 156.0 ps
     * - heads 6 and 7
       - 209.3 to 210.2 ps
       - 273.3 ps
       - 270.1 ps
       - 124.5 to 125.3 ps
       - 159.4 ps
       - 156.0 ps

- The block keeps at least 6 ps of hold slack at SS and FF in both modes
  (+6.4 ps at FF and +13.8 ps at SS in the whole sign-off runs of release
  1.3.1 at both grades). A flat timing of the chip reads hold inside a block 4 to 6 ps
  worse than the block alone, so that margin is for the chip's flat timing
  and must not be spent on the block's own paths.
- ``rst_n`` and ``mgmt_rst_n`` are active low and asynchronous at the pin,
  and are synchronised inside the block. Both clocks must run while either
  reset is asserted.
- ``rst_n`` must be low for at least 4 ``clk`` cycles and ``mgmt_rst_n`` for
  at least 4 ``mgmt_clk`` cycles. At power-up both must be low together for at
  least 8 ``mgmt_clk`` cycles, because only that resets the lane credits.
- ``desc_ready`` falls directly with ``rst_n`` and ``reg_ack`` directly with
  ``mgmt_rst_n``. These are asynchronous paths through the block. ``rst_n``
  reaches ``desc_ready`` within the core period less its budget.
  ``mgmt_rst_n`` reaches the input of the gate that drives ``reg_ack`` within
  one core period, and that gate and the port buffer follow it on the
  acknowledge register's output path, which is timed with the 1.8 ns budget.
- Either reset may be asserted alone at any time. The block keeps its lane
  credits through a reset of one domain, so the egress queue manager must keep
  its credit state then too, and reset it only together with both resets of
  this block.
- A core reset empties the replication table. Management software must
  rebuild the groups after it, and can see the end of initialisation in the
  STATUS register.


Scan
----

- 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, of 1,070 or 1,071
  flops each. Every scan flop has only an inverting output, so a chain of odd
  length inverts its data.
- Shift runs at 100 MHz with ``scan_en`` high, both resets held high and the
  tester's shift clock on both ``clk`` and ``mgmt_clk``. Chain 15 starts with
  the 338 management-domain flops and crosses to the core tree through a
  lockup latch (``scan_lockup_15``), open while the management clock is low.
- ``scan_en`` is held at 0 in functional mode and is not timed there. In
  shift mode it is timed to the shift clock with 3.0 ns, on its paths to every
  scan flop, clock gate test enable and SRAM chip enable gate. It holds the
  SRAM chip enables low while it is high, so the macros keep their contents
  through shift. A capture edge with a shifted-in write state writes a macro.
- A shift sequence: hold ``rst_n`` and ``mgmt_rst_n`` high, raise ``scan_en``
  at least one shift period before the first shift edge, shift the longest
  chain's length plus one, then lower ``scan_en`` for the capture edge.
- We order the chains by clock leaf after the clock tree, so the order is the
  layout's own. It is in ``build/layout/scan_chains_cts.tsv`` of the layout
  that built the views.
- The macros are not covered by scan, and the block has no memory test of
  its own.


Power
-----

- The supply pins are the M9 straps of the block's M8 and M9 mesh (VDD and
  VSS). M8 and M9 carry power only, and signals stay on M1 to M7, so no layer
  over the block is free for chip routing.
- In the IR analysis we feed each rail at the chip's bump sites over the block:
  VDD bumps on a 50 um grid at x = 27 + 50i and y = 26 + 50j um from the
  die's origin, VSS bumps on the same grid 25 um further north, each a 16 um
  pad that feeds every M9 strap of its rail under it. A chip whose bumps
  stand elsewhere must analyse the block again with its own.
- At the workload's activity at 1.125 GHz, with 1.8 mW added per entry macro
  and 1.0 mW per head macro, the static drop is 1.97% (13.8 mV) on VDD and
  1.86% (13.0 mV) on VSS (whole sign-off run of release 1.3.1). The limit of
  3% per rail is shared between the levels, because their drops add, and the
  chip must budget its own drop (bumps, package and grid down to the block's
  M9) in the 1.03 to 1.14 points left.
- Macro power enters the power figure as the kit's typical Liberty figure
  (75.8 mW) with the specification's full-load figure (16 x 1.8 mW and
  8 x 1.0 mW, 36.8 mW in all) added, 112.6 mW of the block's 134.4 mW at the
  workload at 1.125 GHz, an estimate. The IR analysis puts the added figure at each
  macro's supply pins.


Two copies
----------

Both copies are the same views, placed once per ingress pipe. Each has its
own descriptor, lane and register ports, and each pair of resets may be driven
separately. The two copies can share ``clk`` and ``mgmt_clk``. Their ID
registers read the same.

The pass-through bus lets the copies abut along their west and east edges:
``pt_out`` of the western copy and ``pt_in`` of the eastern copy stand at the
same heights on M4 and M6, so the chip joins them with straight wires. Each
copy adds three flop stages on ``clk`` to the bus, which must be counted in
the path of the unit that uses it. The two budgets of 400 ps are each the
outside share of an 888 ps cycle (360 ps of 800 at the 1.25 GHz grade) and do not add up to an abutment, so the
chip must time the joined path through both copies' models or netlists. The
last flop stage stands at 0.9 of the width and the first at 0.1, so the
joined path is one short flop-to-flop hop across the common edge.


Release 1.2
-----------

Release 1.2 (the counter_clear ECO) changes no port, pin, outline, macro
place or clock tree of 1.1, so the placement, connection, clocking, scan and
power notes above hold for it as written. Its views are built by
``make eco-views`` into ``build/eco/counter_clear/layout/views`` and
committed in ``views/counter_clear``. The LEF equals 1.1's below its first
line. Software reads version 2 in the ID register (0x474D0230 at 48 walkers)
and may clear a counter as it reads it (*Grayling-MGT interface*, section
Commands). The worst hold slack of the block is +6.4 ps at FF in both modes,
and setup +39.8 ps at SS (whole sign-off run of the 1.2 layout).


Release 1.3 and the 1250 grade
------------------------------

Release 1.3 is one new layout of the 1.2 function, built at 0.800 ns, and
its views serve both grades. The outline, every pin's place, layer and
order, the macros' places and the supply straps equal release 1.2's, so the
block drops into the same chip floorplan (``make check-pins`` compares the
LEF with ``views/counter_clear``). The timing models, the netlist and the
parasitics are new, and the chip must take them for either grade.

- At the 1250 grade ``clk`` is 1.25 GHz. ``mgmt_clk`` stays 250 MHz, and
  scan shift 100 MHz.
- The bounds on the crossings and on ``rst_n`` and ``mgmt_rst_n`` are one
  core period, 800 ps at 1.25 GHz and 888 ps at 1.125 GHz, timed on the
  netlist as above.
- Port registers must stay within 5% of the period of the mean arrival,
  40.0 ps at 1.25 GHz (44.4 ps at 1.125 GHz).
- The views hold the functional constraints once per grade
  (``grayling_mgt_func_1125.sdc`` and ``grayling_mgt_func_1250.sdc``). Each
  sets the grade in its first line and otherwise equals the project's one
  constraint file, which also sources the sign-off helper that counts the port
  budgets from the mean arrival (``at_mean_arrival``). A chip session without
  that helper must replace those lines with its own reference.
- Lane credits. The reset count of 32 covers a credit round trip of up to 28
  cycles, which is 22.4 ns at 1.25 GHz and 24.9 ns at 1.125 GHz. An egress
  loop fixed in time takes more cycles at the faster clock (a 24.9 ns loop is
  31.1 cycles at 1.25 GHz), and then the chip must raise the count with
  SET_CREDITS (*Grayling-MGT interface*, section Commands).
- The macros draw more at the faster clock (2.0 mW per entry macro and
  1.12 mW per head macro at full load, 41.0 mW in all). At the workload the
  block then takes 149.0 mW, and the static drop is 2.19% (15.3 mV) on VDD
  and 2.06% (14.4 mV) on VSS, which leaves the chip 0.81 points of the 3%
  (whole sign-off run of the 1250 configuration of release 1.3.1).
- The worst setup slack of release 1.3.1 is +35.5 ps at SS at 1.25 GHz and
  +122.5 ps at 1.125 GHz.


Release 1.3.1
-------------

Release 1.3.1 repairs the register port and two constraints of release 1.3
and is a new layout of the same flow. The outline, pins, macro places and
supply straps are those of 1.3 (``make check-pins``), and the views, netlist
and parasitics are new.

- After every management reset, the power-up reset included, software must
  write ARG0, ARG1 and ARG2 before its first command. A CMD write before that
  is refused with code 1 (*Grayling-MGT interface*, section Commands). A CMD
  write that met a management reset may have run before it, so software
  checks the table before it repeats that command.
- The ID register still reads version 2, so software cannot tell 1.3.1 from
  1.3 by it.
- The views' functional constraints bound ``mgmt_rst_n`` at the input of
  ``reg_ack``'s gate. They find that pin on the netlist with ``get_fanout``
  and ``get_fanin`` and stop with an error unless they find exactly one. Their
  shift constraints time ``scan_en``.

Known limitations
-----------------

- The SRAM views are the kit's typical-only fakeram models, derated by 10%
  at every corner, and the GDS holds the macros as their LEF pins only. Every
  figure that involves a macro path is an estimate.
- The timing models leave out the crossing bounds and read the reset bounds
  about one insertion delay late, so resets and crossings must be timed on
  the netlist.
- The macros have no memory test, and scan does not reach them.


Status
------

The block is not signed off until its README says so, and the README's results
table is the current state of the targets and checks.
