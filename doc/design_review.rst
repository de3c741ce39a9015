Grayling-MGT design review
==========================

Before any design work we checked the plan in independent readings, each made
from the requirements and the plan alone. In each reading we looked for one
kind of fault across the whole design: faults in ordinary operation, faults at
limits, errors and mode changes, and faults in the budgets. We ran nothing. We
worked concrete cases through the plan step by step, recomputed the area, pin
and timing budgets, and recorded a fault only when a failing case showed it. We
then fixed the plan. A second reading of the plan against the requirements,
also without running anything, gave S1 to S4 (the command handshake across
resets, credits across a core reset and dropped descriptors).

The fixes below are part of *Grayling-MGT specification*. Serious findings lose
or corrupt data, break order or hang the block. Minor ones cost rate or margin
or would fail a sign-off check.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A walker whose lane has no credit puts its copy in the pending slot and
       reads the next entry. That entry returns while the slot is still full,
       the walker reads again anyway, and the third entry overwrites the
       second before its copy is sent.
     - serious
     - The next read issues only at an edge where the entry register frees:
       the copy is loaded, suppressed or moved into a pending slot that was
       empty at the start of the cycle.
     - test=lanes
   * - R2
     - A group has one entry, port 3 with source prune. Packets A, B and C
       arrive back to back and B comes from port 3. A waits for a busy lane,
       B's copy is pruned and B retires, and C, now without a predecessor,
       sends to port 3 ahead of A.
     - serious
     - A walker retires only after its predecessor, and a copy counts as sent
       only once it is loaded into a lane register.
     - test=lanes, model checking
   * - R3
     - B's predecessor lookup names walker A in the cycle A retires. A's slot
       is reused for C, which links behind B, and B and C then wait for each
       other. A check on the busy bit of a reused slot fails the same way.
     - serious
     - Lookups take only walkers that stay active after the edge's
       retirements. Each link has a valid bit cleared by its predecessor's
       retire pulse, which wins over a link written at the same edge. No link
       or deferred-free set tests whether a slot is busy.
     - test=lanes, model checking
   * - R4
     - With walkers allocated at the head read and every walker busy, the
       registered ``desc_ready`` has already let in a descriptor that has no
       walker to go to. In light traffic, a descriptor that reads head X just
       before X's unlink reaches the macro is missing from the snapshot, X is
       freed at once and the packet walks the free list.
     - serious
     - A walker is reserved when its descriptor is accepted and is active from
       that edge. ``desc_ready`` is high only when a walker is free for the
       next descriptor.
     - test=splice, model checking
   * - R5
     - Every insert and delete reads and rewrites the head, and nothing shares
       the head macros between commands and descriptors. With a descriptor to
       one head macro every cycle, either the command never ends or an
       accepted descriptor is pushed out.
     - serious
     - The splice engine books a head slot, and the intake holds
       ``desc_ready`` low for the one edge that would collide with it.
     - test=splice, model checking
   * - R6
     - The order rule spaces one group's packets about a hop apart, so one
       busy group with 8-entry chains gives about 1.4 copies a cycle at any
       walker count, and 3-entry chains cap the rate at 3 because one
       descriptor is taken per cycle.
     - minor
     - No change to the design. The specification now states the workload that
       the rate target applies to (many groups, chains of at least 4 entries,
       round trip within the credit count) and reports the single-group
       figure.
     - test=workload, test=lanes (single-group figure)
   * - R7
     - 16 credits per lane hold four copies a cycle only up to a 12-cycle
       credit round trip. At 16 cycles the lanes give 3.76 copies a cycle and
       at 20 cycles 3.05.
     - minor
     - We raised the reset value to 32, and the specification states the round
       trip that it covers (28 cycles).
     - test=workload
   * - R8
     - After an odd number of commands both toggles are 1. A core reset sets
       the core's toggle to 0, and after initialisation the core takes the
       difference for a new request and runs the last command again on the
       fresh table. A management reset in mid-command makes the core see a
       second toggle, and a command written right after it is never run.
     - serious
     - Each reset crosses into the other domain as a level, each side returns
       its toggle to 0 on the other side's reset, and a command cut by a core
       reset ends as aborted. We later changed the admission rule for S1 and
       S4.
     - test=handshake, model checking
   * - R9
     - Lane 2 has no credits, so walker 6's clock gate stays closed through a
       20-cycle reset. The synchronous reset never reaches it, and after
       initialisation the walker sends a copy from before the reset and walks
       a free-list pointer.
     - serious
     - The synchronised reset is ORed into every clock gate's enable.
     - test=core_reset
   * - R10
     - A double error turns entry B's next pointer into B. The walker loops
       for good, stays in every later deferred-free set until the queue fills
       and commands hang, and holds up its group until the intake stops.
     - serious
     - An uncorrectable entry ends the walk with no copy, a walk ends after
       4,096 entries, commands end before writing, and a free list closes at
       an uncorrectable entry. Each is counted.
     - test=errors
   * - R11
     - Lane 0 sends 16 copies while the egress side is paused. A core reset
       restores 16 credits, the 16 returns then arrive, and the lane holds 32
       credits for 16 buffers.
     - serious
     - The credit counters and the initial count are reset only at power-up,
       count through a reset of one domain, and can be reloaded by command.
     - test=core_reset
   * - R12
     - ``desc_ready`` and ``reg_ack`` stay high for two edges after their
       reset pin falls, until the synchronised reset clears them. A descriptor
       taken then is lost with the packets in flight and is not counted.
     - minor
     - Both outputs are ANDed with their raw reset pin, under the bound on
       asynchronous inputs.
     - test=core_reset, test=mgmt_reset
   * - R13
     - Below the band and the heads the centre column has about 8,500 um2,
       while the walkers, arbiters and lanes need about 9,700 um2 of cells
       before the clock tree, hold buffers and repair. The band and the strips
       below the wings stay nearly empty, and H3 (SEC-DED and up to 230 um of
       wire) comes to about 770 ps.
     - serious
     - The plan now puts the macro row directly under a 32 um band and gives
       the walker region everything below it. We size the regions from the
       first synthesis's area per module and move SEC-DED into H2 (about
       700 ps), so that H3 is transport only.
     - first placement (run record)
   * - R14
     - The macro halo narrows a 14 um channel to about 10 um of row, and the
       tap step places no taps in rows under 14 um, so the 30 um tap rule
       fails in every channel.
     - minor
     - We place a tap in every channel row segment with a script, and the
       floorplan check counts them.
     - early sign-off on the placed design, floorplan check
   * - R15
     - A macro clock pin of 25 fF, about 50 flops' worth, added to a leaf
       that already carries 15 to 20 fF breaks the 60 ps clock slew limit and
       delays that leaf's flops by about 25 ps.
     - minor
     - Each SRAM pair gets its own leaf buffer from its neighbours' tree node
       before timing repair.
     - clocks check of the first full sign-off (not run yet)
   * - R16
     - The head stage (head macro output, 26-bit SEC-DED and the write into a
       walker context) comes to about 870 ps of the 888 ps period.
     - minor
     - We moved the predecessor lookup a cycle earlier and added a central head
       return register to end the head stage. The context is written one edge
       later together with the first arbiter output, and the first copy stays
       at 8 cycles.
     - test=latency, first placement (run record)
   * - R17
     - Fed along every M9 strap, the IR analysis shows under 1% on any grid
       and says nothing about this one.
     - minor
     - We feed each rail at the chip's bump sites over the block.
     - IR analysis with bump sources (not run yet)
   * - S1
     - A management reset lands halfway through a 2,000-cycle insert walk. The
       core was working from data held in the management domain, which the
       reset clears. Both toggles then read 0 while the core is still busy,
       so the next command is let in too early. Separately, after one normal
       command both toggles rest at 1, and the rule "both toggles read 0"
       refuses every later command.
     - serious
     - The core copies the command when it starts. A command is admitted
       only when the toggles are equal and the synchronised core-busy level
       is low.
     - test=handshake, model checking
   * - S2
     - A lane grant in the cycle in which the synchronised core reset becomes
       active takes a credit while the reset clears the lane register, so no
       copy leaves for it. Credit port registers cleared by the core reset
       drop the returns that arrive during it. Each core reset in traffic
       loses credits for good.
     - serious
     - No lane register loads and no credit is taken while the core is in
       reset. The credit port registers are reset only at power-up and count
       through a core reset.
     - test=core_reset
   * - S3
     - With the head return register in place, packet A of a group is still
       sending. B of the same group reads an empty head and is dropped, and C
       then links behind B. B's walker is freed at once, and its retire pulse
       clears C's link while A is still active, so C sends to port 7 before A
       does.
     - serious
     - A dropped descriptor's walker sends nothing and retires by the normal
       rule, after its predecessor.
     - test=splice, model checking
   * - S4
     - A core reset a few core cycles long (4 cycles are 3.6 ns) falls
       between two ``mgmt_clk`` edges, and the management side never sees it.
       Its request toggle stays at 1 while the core's acknowledge toggle
       returns to 0, and after initialisation the core takes the difference
       for a request and runs the last command again.
     - serious
     - The core-down level lasts through the 512-cycle initialisation, so
       the management side always sees it. The core ignores requests until
       it has seen the request toggle equal to its own.
     - test=handshake, model checking


Release 1.2 review
------------------

Before the 1.2 change was built we gave the requirements, the specification
and the change (the RTL patch, the interface edits and the ECO plan in
*Grayling-MGT specification*, section Release 1.2) to a reviewer who had no
part in them. The reviewer worked cycle-by-cycle cases through the clear, the
resets and the ECO steps, and ran one random simulation of the patched
counters. The reviewer found no fault in the counting itself: an event
registered two edges or more before the clearing edge is in the returned
value, one registered at the edge before stays in the counter, and 20,000
random cycles on counters 0, 3, 10 and 11, with clearing reads of indices 12
to 15 and reads in consecutive cycles, gave exact sums. Resets, the gate
enable, the ID value, the scan chains, the clock tree and the clear path's
timing (about 670 ps of 817 ps) also showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The change held only the RTL patch. No run set ARG1 bit 0, so a mutant
       that drops the flag from the clear, or the clear from the gate enable,
       would survive, and the frozen bench still expected version 1.
     - serious
     - The test patch adds the clear to the reference model and a bench run
       with clearing reads in traffic, at the edge of an increment, after
       each reset and across each reset, and changes the ID check.
     - test=counter_clear, mutants on the patched copy
   * - E2
     - The frozen check compares placement with the 1.1 DEF. A cell that the
       timing ECO stage removes or resizes, or fill that moves under a new
       cell, would fail it although the plan expects such changes.
     - minor
     - The exceptions name each removed cell of the cone. Only new and
       resized cells may move, since every start cell is locked while they
       are legalised. The figures of added, removed, resized and moved cells
       stand as goals.
     - frozen check of the ECO run
   * - E3
     - A sweep of every cell that drives nothing would remove taps, fill and
       decaps. A sweep of one level would leave the old adders as dead logic.
     - minor
     - The sweep walks back from the old inputs of the moved points only, to
       a fixed point, and never removes a register, clock gate, macro or a
       cell without a signal output. The removed cells are listed by name.
     - patch stage's removal list, frozen check, early sign-off's taps
   * - E4
     - The ECO stopped only on an empty list of points. A comparison with the
       scan inputs free, or one that missed the ID bits, would go on.
     - minor
     - The list must hold exactly the 398 points that the change names
       (384 counter bits, 12 gate enables, ``reg_rdata`` bits 8 and 9), from a
       comparison of the two synthesised netlists with ``scan_en`` held at 0.
       The patched layout is proved equal to the patched RTL in CI.
     - cone script with a wrong expected list (stops), equivalence of the
       ECO netlist
   * - E5
     - A new cell placed under an existing M1 or M2 wire of a net that is not
       rerouted leaves a short or an unreachable pin.
     - minor
     - The router rips up and reroutes neighbouring wires where a new pin
       needs them. Its markers must reach 0, and every rerouted net counts.
     - patch stage's router markers, nets_rerouted
   * - E6
     - The frozen check keeps only M8 and M9, so a change to the rails or to
       the M5 to M7 straps would not show there.
     - minor
     - No fix in the frozen check. The ECO never edits special wiring, and
       the grid, drop and LVS checks of the ECO's sign-off read the whole
       grid.
     - grid, ir and lvs of the ECO's sign-off
   * - E7
     - The code 7 row said that nothing was changed, but the command still
       counts in counter 11.
     - minor
     - The row now says that no counter is cleared and that the command is
       counted.
     - test=counter_clear
   * - E8
     - The rule that clearing reads add up to the events held only between
       wraps and without resets, and did not say so.
     - minor
     - The rule is stated modulo 2^32, with the wrap times and the reset
       exceptions.
     - test=counter_clear
   * - E9
     - The specification gave two different synthesised sizes for the same
       build.
     - minor
     - Both figures are kept with the run each comes from.
     - none needed


Release 1.3 review
------------------

Before any RTL or layout change for the 1250 grade we gave the requirements,
the plan of the grade, the specification's section Speed grade 1250 with its
timing plan, the trial's run record, the 1.1 worst-path tables, the
constraints and both limit files to a reviewer who had no part in them. The
reviewer ran no tool, read the trial's sign-off timing tables, and classed
every setup end at SS and every hold end at SS and FF of both grades. The
budgets, the cycle counts in ns, the replication rate, the macro power
scaling, the constraint branches, the two design descriptions and every
trial figure that the plan quotes were found correct. All findings are
minor, and each was taken into the plan or the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - At 0.800 ns sign-off keeps port registers within 40.0 ps of the mean
       (44.4 ps at 0.888 ns). The trial's worst sat 33.7 ps from it, and the
       planned skew's 30 ps floor plus the routed tree's drift of up to 10 ps
       reaches the band exactly. The documents still gave 44.4 ps.
     - minor
     - Port capture registers now aim 15 ps ahead with a floor of 25 ps,
       and the specification and settings give the band as 5% of the
       period.
     - clocks check of both configurations, ``make check-clocks-final``
   * - T2
     - The plan's table left out ten classes nearer the bar than a row it
       held, among them a lane's clock gate enable (+52.8 ps), the intake's
       free-walker pick (+63.5 ps) and a walker's retire decision
       (+68.4 ps), and its H3 figure was a gate enable.
     - minor
     - The table now lists every class under +80 ps at SS, folded over
       walkers, banks, lanes and bits.
     - the same classes on the release layout (run record of the grade)
   * - T3
     - The head read and statistics rows set a 1.1 end against a different
       trial end. The head read margin rests on head macros clocked 60 to
       72 ps ahead of their readers, which the flow does not aim for, and a
       sentence on a head return register was stale.
     - minor
     - Rows compare one class each, the head read row names the macro
       lead, and the stale sentence is gone.
     - class table and clock report of the release layout
   * - T4
     - The skew reserves quoted +140.5 ps and +256 ps, but the lane
       registers drive ``rep_`` ports and are bounded by the port register
       band to about 40 ps, and the tree stage can only move clocks earlier,
       so neither reserve can be built by the flow as it stands.
     - minor
     - The plan gives each reserve its bound and says that it needs a delay
       step in the tree stage.
     - a layout run with the reserve, if ever taken
   * - T5
     - A registered ``desc_valid`` changes when descriptors are accepted
       against walker reservation, which the cycle model and the timed
       collision windows of the locked bench rest on.
     - minor
     - The plan lists the cost: the cycle model, the timed cases and a new
       layout and two sign-offs.
     - ``make model``, test=splice and test=latency, if ever taken
   * - T6
     - "No RTL change" rested on +41.7 ps, while flow changes alone have
       moved this design's worst slack over about 20 ps.
     - minor
     - The plan states the swing and is judged again on the release layout,
       built with the fixed flow and timed with the same classes.
     - slack of both configurations on the release layout
   * - T7
     - The scan table fault was called fixed before a layout showed it.
     - minor
     - The release layout was built with the fixed reorder, and its chain
       and shift checks and hold census are in the run record.
     - ``make checks``, ``make record-hold``
   * - T8
     - The view's functional constraints read ``SPEED_GRADE`` from the
       environment, which a chip session does not set, and they source the
       sign-off helper.
     - minor
     - The views hold one functional SDC per grade, each setting its grade.
       The helper stays, and the integration notes say so.
     - views manifest, rebuilt check
   * - T9
     - The integration notes still gave 1.125 GHz figures for the clock,
       the reset bounds, the port band and IR, and no credit round trip in
       ns.
     - minor
     - A section for release 1.3 gives the 1250 figures and the credit
       round trip at both clocks.
     - power and ir of the 1250 configuration
   * - T10
     - The plan did not say that power, IR and the constraint audit had not
       run at 1250.
     - minor
     - The plan names the checks that ran on the trial.
     - whole sign-off of the 1250 configuration
   * - T11
     - "The same share of the period" gives 361 ps for ``pt_``, not
       360 ps, because 800/888 is 0.9009.
     - minor
     - The rule is the frequency ratio of 0.9, rounded up to the ps, in the
       specification and the integration notes.
     - none needed


Register port repair review
---------------------------

Release 1.3 had three faults, A1 to A3, which the repair fixes. Before the
repair was laid out we gave its RTL change, the constraints, the interface and
specification sections of the register port and the reference model's port to
a reviewer who had no part in them. The reviewer simulated the register port
alone, with the fall of ``mgmt_rst_n`` swept in 0.5 ns steps across a host's
three argument writes and CMD write at reset widths of 4 and 7 cycles, and
timed the new bounds on the placed netlist at SS. No command started more than
once or on arguments that the host had not written. The findings P1 to P4 are
minor, and each was taken into the documents or the RTL. The reviewer did not
run the bench, gate-level simulation, the crossing, equivalence or scan checks,
or timing on a routed layout.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The host writes ARG0 to ARG2 for an INSERT of group 116 and raises a
       CMD write, and ``mgmt_rst_n`` falls before the next ``mgmt_clk`` edge.
       The port serves the held write after the reset on the cleared
       arguments, and group 0 gains an entry for port 0. The same happens to
       a request raised during the reset and to one whose ``reg_ack`` the
       reset cut.
     - serious
     - A CMD write is refused (code 1) after a management reset until each
       argument has been written since it.
     - test=handshake (locked bench), three timings at each management
       reset step
   * - A2
     - ``mgmt_rst_n`` to ``reg_ack`` was a full false path, so no mode,
       corner or view timed it.
     - minor
     - ``mgmt_rst_n`` is bounded to one core period at each grade at the
       input of the gate that drives ``reg_ack``. The gate and the port
       buffer lie on the acknowledge register's output path, which keeps the
       1.8 ns budget.
     - sdc, slack and constrained checks of both configurations
   * - A3
     - Case analysis held ``scan_en`` constant in both modes, so its paths to
       the scan flops, clock gates and SRAM enables were timed nowhere.
     - minor
     - ``scan_en`` is left free in shift mode and timed with its 3.0 ns
       budget.
     - slack of the shift mode
   * - P1
     - A CMD write admitted just before the synchronised reset acts runs,
       and the same held write is refused after the reset, so STATUS reads
       code 1 for a command that ran. The interface said that a refused
       command never runs.
     - minor
     - The interface says that such a write may have started its command and
       that the host checks the table before it repeats it.
     - test=handshake, timing 2
   * - P2
     - The three written flags were one vector written from three processes
       on three gated clocks, which the simulator flags as multiply driven.
     - minor
     - One flag per argument, each in its argument's process.
     - bench build log
   * - P3
     - The integration notes gave 335 management-domain flops at the head of
       chain 15, where the repair has 338.
     - minor
     - The count of the repair layout.
     - ``make checks`` (scan chains)
   * - P4
     - The row for a management reset while a command runs said CMD writes
       are admitted again once core busy is low.
     - minor
     - The row also names the argument writes.
     - none needed
