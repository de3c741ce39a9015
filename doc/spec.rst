Grayling-MGT specification
==========================

Grayling-MGT is the multicast group replication table of the chassis switch
traffic manager. The traffic manager carries two of them, one per ingress pipe.
A packet descriptor names one of 2,048 multicast groups. The block walks that
group's chain of replication entries and sends one replication (a copy) per
entry to the egress queue manager, on four lanes with credit flow control.
Table commands from a register port insert and delete entries while packets are
being walked.

The block is built flat in ASAP7 with a 1.125 GHz core clock (``clk``), a
250 MHz management clock (``mgmt_clk``) that is asynchronous to it, 24 SRAM
macros and about 85,000 standard cells in the estimate, built as 72,415
synthesised cells at 48 walkers. The same layout also serves a 1.25 GHz
grade (section Speed grade 1250). Its ports, registers and commands, and
what is seen at them, are specified in *Grayling-MGT interface*.


Function
--------

Each group is a singly linked chain of 64-bit entries (57 data bits and
SEC-DED), sorted by egress port. The group head holds the pointer to the first
entry and the entry count. The 4,096 entries are shared by all groups.

The block has these units (module names in parentheses):

- **Intake** (``intake``, with the head memories in ``head_table``). It takes
  descriptors over valid/ready, reserves a walker for each one at acceptance,
  links the packet behind the youngest active walker of the same group and
  reads the group head.
- **Walker pool** (``walker_pool``, ``WALKERS`` copies of ``walker``). Each
  walker holds one packet's walk and has at most one entry read in flight.
- **Bank arbiters** (``bank_arbiter``). One per logical bank, each granting one
  access per cycle.
- **Entry banks** (``entry_bank``, 8 copies). Two 256x64 macros each, with the
  sub-bank select, SEC-DED correction and the bank return register.
- **Replication lanes** (``lane_output``, 4 copies). A lane register and a
  credit counter each.
- **Splice engine** (``splice_engine``). It executes table commands one at a
  time, keeps the free lists and the deferred-free queue, and initialises the
  tables after a core reset.
- **Register port** (``reg_port``). The register file on ``mgmt_clk`` and the
  command handshake into the core.
- **Event counters** (``stat_counters``). Twelve 32-bit counters, read by
  command.
- **Pass-through** (``pass_through``). A neighbouring unit's 576-bit bus with
  three flop stages.

Common pieces are the SEC-DED encoders and decoders (``secded64_encode``,
``secded64_decode``, ``secded32_encode``, ``secded32_decode``), ``rr_arbiter``
and ``reset_sync``. Every clock gate, synchroniser and SRAM macro sits behind a
wrapper (``clock_gate``, ``sync_2ff``, ``sram_256x64``, ``sram_256x32``).

The walker count ``WALKERS`` sets the area. We planned 40 walkers, and the
design is correct for any value from 16 to 48. The first synthesis gave 62,117
cells at 40 walkers and about 1,370 cells for each further walker, so the
planned 85,000 cells would need about 57. We build the design with 48, the
largest legal value, which gave 72,567 cells at the first synthesis at that
size and 72,415 in the release 1.1 netlist (sign-off's size count, buffers
and ties aside). At 48 walkers the walkers ask
for about ten reads a cycle, and the sustained rate is bound by the four lanes.


Pipeline
--------

A walker is active from the edge at which its descriptor is accepted (the
walker is reserved then) until its retire pulse. The table gives the
uncontended path of one descriptor, counting rising ``clk`` edges from
acceptance.

.. list-table::
   :header-rows: 1
   :widths: 6 10 84

   * - edge
     - stage
     - register loaded at that edge, and the work of the cycle before it
   * - 0
     -
     - Intake register. The descriptor is accepted and walker W is reserved.
   * - 1
     -
     - The head macro captures the group's row, addressed from the intake
       register. The intake stage-1 register takes the descriptor, W and the
       predecessor link from the lookup run in the cycle before. The walker
       directory records W as the tail of the group.
   * - 2
     -
     - Head return register, in the centre: the head word after the 8:1
       macro select and SEC-DED correction, with the descriptor, W and the
       link.
   * - 3
     - H0 issue
     - Bank arbiter output register (address, write data, sub-bank bit, tag):
       W's first read, arbitrated from the head return register. W's context
       is written at the same edge, with its read in flight if granted and
       pending if not.
   * - 4
     - H1 transport
     - The entry macro captures the address, over the wire from the centre to
       the farthest macro.
   * - 5
     - H2 read
     - Bank return register beside the macros: macro clock to output,
       sub-bank select and SEC-DED correction.
   * - 6
     - H3 return
     - Walker entry register, over the return bus, in the walker whose tag
       matches.
   * - 7
     - H4 decide
     - Lane register and the walker's next request: order check and lane
       arbitration, straight from the entry register.
   * - 8
     -
     - The egress queue manager samples the first copy.

The walker's next read is arbitrated in the cycle before edge 8 and loads the
arbiter output register at edge 8, so the hop (walker request to walker
request) is exactly five cycles. Consecutive copies of a lone packet leave its
lane five cycles apart. The first copy is sampled eight edges after
acceptance, one cycle inside the specification's limit of nine.

We added the head return register because of review finding R16. In our first
design the head word went from the macro through the select, the 26-bit
correction and into one of 40 walker contexts in a single cycle, about 870 ps
of the 888 ps period. With the register, the head stage ends at a single
central register, and the fan-out to the contexts moves into the next cycle.
The first read is arbitrated from that register, so the context is written at
edge 3 together with the first arbiter output, and the first copy stays at
edge 8. In the bank arbiter the head return register ranks below the splice
engine and above the walkers. A first read that is not granted stays pending
in the context and competes with the other walkers from then on.

Walkers see splice and initialisation accesses only as contention for
bank slots at H0.


Data formats
------------

The field layouts of the descriptor, the replication word, the entry and head
data and the entry pointer are given in *Grayling-MGT interface*, section
Formats. The memories hold them as follows.

- A stored entry word is ``{check[6:0], d[56:0]}``. A stored head word is
  ``{check[5:0], h[25:0]}``.
- An entry with the last flag set has next pointer 0, and the pointer is never
  followed.
- A head with valid 0 marks an empty group, with pointer and count 0. The
  all-zero head word is a clean empty head.
- A free entry holds only its next pointer (the next free entry of the same
  bank) and the last flag (set on the final free entry). Its other fields are
  0.
- Pointer bits 2 to 0 select the logical bank, which spreads consecutive
  allocations over the banks. Bits 11 to 3 are the index inside the bank. Of
  these, bit 3 selects the sub-bank macro and bits 11 to 4 the macro row.
- Group bits 10 to 8 select the head macro and bits 7 to 0 its row.

SEC-DED
~~~~~~~

Entries and heads use the same extended Hamming construction.

- The data bits d0, d1, d2 and so on are given Hamming positions 3, 5, 6, 7,
  9, 10 and so on, which are the integers from 3 upward that are not powers of
  two, in ascending order. The 57 entry bits fill positions 3 to 63 and the 26
  head bits fill positions 3 to 31.
- Check bit i, for i from 0 to K-1 (K is 6 for entries and 5 for heads), is
  the XOR of the data bits whose position has bit i set.
- Check bit K is the XOR of all data bits and check bits 0 to K-1.

To decode, the syndrome s is the stored check bits 0 to K-1 XOR the check bits
recomputed from the stored data, and q is the XOR of all stored bits.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - syndrome and parity
     - result
   * - s = 0, q = 0
     - Clean.
   * - q = 1
     - Single error, corrected and counted as corrected. With s = 0 the error
       is check bit K, with s a power of two 2^i it is check bit i, and
       otherwise the data bit at position s is inverted.
   * - s /= 0, q = 0
     - Double error, counted as uncorrectable. The data is not used.

Known answers for checking an encoder:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - data
     - stored word
     - note
   * - entry d = 0x1 (d0 only)
     - 0x8600000000000001
     - check bits 0, 1 and 6
   * - entry d = 0x008 (next pointer 8)
     - 0x0E00000000000008
     - free entry, bank 0 index 0, after initialisation
   * - head h = 0x1 (h0 only)
     - 0x8C000001
     - check bits 0, 1 and 5


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 22 10 30

   * - memory
     - wrapper
     - macro (size)
     - count
     - organisation
   * - entry banks
     - ``sram_256x64``
     - ``fakeram_256x64`` (16.72 x 42.0 um)
     - 16
     - 8 logical banks of 512 entries, two macros each
   * - group heads
     - ``sram_256x32``
     - ``fakeram7_256x32`` (8.36 x 42.0 um)
     - 8
     - 2,048 heads, 256 per macro

The new memory release no longer offers the 256x128 shape that we first planned
the eight banks on, so we build each logical bank from two 256x64 macros split
on the low bit of the bank index (pointer bit 3). Sub-bank 0 holds the even
indexes of its bank and sub-bank 1 the odd ones. The bank count, hop and
first-copy latency are unchanged. The cost is the sub-bank select in H2 and
twice as many macros for the return path to collect from.

Logical bank to macro mapping (instance paths below the top, ``grayling_mgt``):

.. list-table::
   :header-rows: 1
   :widths: 8 10 26 56

   * - bank
     - sub-bank
     - pointer bits
     - instance
   * - 0
     - 0
     - p[2:0] = 0, p[3] = 0
     - ``g_bank[0].u_entry_bank.u_sram_sub0.u_macro``
   * - 0
     - 1
     - p[2:0] = 0, p[3] = 1
     - ``g_bank[0].u_entry_bank.u_sram_sub1.u_macro``
   * - 1
     - 0
     - p[2:0] = 1, p[3] = 0
     - ``g_bank[1].u_entry_bank.u_sram_sub0.u_macro``
   * - 1
     - 1
     - p[2:0] = 1, p[3] = 1
     - ``g_bank[1].u_entry_bank.u_sram_sub1.u_macro``
   * - 2
     - 0
     - p[2:0] = 2, p[3] = 0
     - ``g_bank[2].u_entry_bank.u_sram_sub0.u_macro``
   * - 2
     - 1
     - p[2:0] = 2, p[3] = 1
     - ``g_bank[2].u_entry_bank.u_sram_sub1.u_macro``
   * - 3
     - 0
     - p[2:0] = 3, p[3] = 0
     - ``g_bank[3].u_entry_bank.u_sram_sub0.u_macro``
   * - 3
     - 1
     - p[2:0] = 3, p[3] = 1
     - ``g_bank[3].u_entry_bank.u_sram_sub1.u_macro``
   * - 4
     - 0
     - p[2:0] = 4, p[3] = 0
     - ``g_bank[4].u_entry_bank.u_sram_sub0.u_macro``
   * - 4
     - 1
     - p[2:0] = 4, p[3] = 1
     - ``g_bank[4].u_entry_bank.u_sram_sub1.u_macro``
   * - 5
     - 0
     - p[2:0] = 5, p[3] = 0
     - ``g_bank[5].u_entry_bank.u_sram_sub0.u_macro``
   * - 5
     - 1
     - p[2:0] = 5, p[3] = 1
     - ``g_bank[5].u_entry_bank.u_sram_sub1.u_macro``
   * - 6
     - 0
     - p[2:0] = 6, p[3] = 0
     - ``g_bank[6].u_entry_bank.u_sram_sub0.u_macro``
   * - 6
     - 1
     - p[2:0] = 6, p[3] = 1
     - ``g_bank[6].u_entry_bank.u_sram_sub1.u_macro``
   * - 7
     - 0
     - p[2:0] = 7, p[3] = 0
     - ``g_bank[7].u_entry_bank.u_sram_sub0.u_macro``
   * - 7
     - 1
     - p[2:0] = 7, p[3] = 1
     - ``g_bank[7].u_entry_bank.u_sram_sub1.u_macro``

In each entry macro the row is p[11:4]. For example, pointer 0x123 is bank 3,
index 0x24, sub-bank 0, row 0x12. Head macro m (group bits 10 to 8) is
``u_head_table.g_head[m].u_sram.u_macro``, and the row is group bits 7 to 0.
Banks 0 to 3 are placed in the west wing and banks 4 to 7 in the east wing
(see Floorplan). *Grayling-MGT macro map*, generated from the RTL and the
routed layout, gives each macro's placement, orientation and clock leaf
buffer.

All 24 macros are single ported with one access per cycle. Read data appears
on ``rd_out`` one cycle after the edge that captured the address with the chip
enable high, and stays there while the chip enable is low. A write stores the
whole word (there is no mask). A write cycle also returns the old word, which
nothing uses. The wrapper holds the chip enable low while ``scan_en`` is high.

We simulate both macros with our own models (``rtl/models``), which write the
word plainly, because the kit's model ORs the new word into the old one. The
kit's timing view is typical only, and we derate it by 10% in sign-off. Figures
that rest on it are estimates.


Walkers
-------

A walker holds the packet handle, source port and group, the current pointer,
a request state (idle, pending or in flight), the entry register with its
valid, corrected and uncorrectable flags, one pending replication slot, a
predecessor link (walker index and valid bit), the last port it loaded into a
lane register (with a valid bit), a count of entries walked and a finished
flag. Lane i serves the walkers whose index modulo 4 is i.

In H4 each walker does the following, in this order.

- If its pending slot is full, it requests its lane with the pending copy and
  the entry register waits, even if the pending copy is granted.
- Otherwise, if the entry register holds an uncorrectable entry, the walk
  ends with no copy and is counted.
- Otherwise, if the copy is suppressed, the entry register frees. A copy is
  suppressed when the entry is suspended, or when source prune is set and the
  egress port equals the descriptor's source port. The walk still follows the
  entry.
- Otherwise it requests its lane. A granted copy is loaded into the lane
  register. A copy that is not granted moves into the pending slot, which is
  empty at that point. Either way the entry register frees.

A walker issues its next read only at an edge where its entry register frees,
and only if the entry was not the last. The read becomes pending at that edge
with the entry's next pointer. This is our fix for review finding R1, where a
read issued while the pending slot was full let the returning entry overwrite
one that was still waiting. After the last entry the walker is finished once
its pending slot is empty.

A walker retires when it is active, finished and has no valid predecessor
link. All three are registered terms. At the edge where its retire pulse is
high, the walker becomes free and every link that names it is cleared: the
other walkers' predecessor links, the links in the intake stages and the bits
of the deferred-free sets. The clear wins over a link written at the same edge.
Links are never cleared by testing whether a walker slot is busy, because a
freed slot can be reserved again at the next edge (review R3).

The intake looks up the predecessor from the intake register in the cycle
before edge 1. Walker w is a hit when it is active, is the tail of its group,
belongs to the descriptor's group and does not retire at that edge. At edge 1
the new walker becomes the group's tail and the hit walker stops being it. A
walker's tail mark is cleared when it retires. The intake reserves the free
walker with the lowest index.

A descriptor whose head is empty (valid 0) or uncorrectable is dropped and
counted. Its walker sends nothing and is finished at once, but it retires by
the normal rule, after its predecessor. Our first design freed such a walker at
once, which second-review case S3 showed to break same-group order (see
Ordering).

A walk that would read a 4,097th entry ends there, counted, without further
copies. Because the table holds 4,096 entries, only a damaged chain (a loop)
gets there, and the limit keeps such a walker from blocking its group and the
deferred-free queue for good (review R10).


Ordering
--------

Copies of two packets of one group to one egress port leave in the order in
which the packets were accepted. A walker may load a copy to port p only if its
predecessor link is invalid, or if the predecessor has already loaded a copy to
a port strictly above p. The predecessor's last loaded port may be seen one
cycle late, which only delays the decision.

The rule holds for these reasons.

- A walk loads its copies in chain order. Every chain is sorted by egress port
  at every instant, because an insert places the new entry at its port and a
  delete keeps the order of the rest. A walk that sees some splices and not
  others still steps from each entry to one with an equal or higher port.
  All copies of one walk use the same lane and therefore leave in
  ascending port order.
- If the predecessor A has loaded a copy to a port above p, then any copy of A
  to port p was loaded earlier, at a strictly earlier edge.
- Retirement is in order within a group, because a walker retires only after
  its predecessor. So when B's predecessor has retired, every older packet of
  the group has loaded all its copies. When A has loaded a copy to a port
  q above p, A had itself passed the rule for q, so its own predecessor had
  loaded a copy above q or retired. By induction, every older packet of the
  group has loaded its copies to p before B can load its copy to p.
- Only loaded copies count. A suppressed copy of A to p leaves B waiting until
  A loads a copy above p or retires, which is later, never earlier.
- A dropped descriptor stays in its group's queue until it retires by the
  normal rule, and the links of the packets behind it keep their order (S3).

Packets of one group therefore follow each other about one hop apart. On a
chain of distinct ports, and without contention, a follower's copy of an entry
is loaded at most 7 cycles (a hop and two) after its predecessor's copy of the
same entry, and a single busy group with chains of L entries gives about L/6
copies a cycle. The testbench holds the latter to at least 80% of that. Where
entries share a port, a follower's copies to that port wait until its
predecessor has loaded a copy to a higher port or retired. The order
between copies of different groups, and between copies of one group to
different ports, is free.


Splice engine
-------------

The splice engine executes one command at a time. Its entry reads and writes
go through the bank arbiters ahead of the walkers, at most one access per
cycle, and its read data returns through the bank return register with a tag
of its own. Its head accesses go through the head table after booking a slot.
A corrected word read on the way is used, and written back if at all, in
corrected form.

Insert
~~~~~~

1. Read the head, then walk the chain to the last entry whose port is lower
   than or equal to the new port, so that an entry with an equal port goes
   after the ones already there.
2. Allocate. The bank is the next open, non-empty free list in round-robin
   order after the bank of the previous allocation. The engine reads that
   list's first entry to learn the next free entry.
3. Write the new entry, with its next pointer set to its successor, or with
   the last flag if it has none.
4. Write the predecessor entry with its next pointer set to the new entry and
   its last flag cleared, or the head pointer if the new entry goes first.
5. Write the head with the count plus one and valid set. When the new entry
   goes first, steps 4 and 5 are one head write.

The new entry is written before anything points to it, so a walk in flight
sees either the old chain or the new one.

Delete
~~~~~~

1. Read the head, then walk to the first entry in chain order whose egress
   port and encapsulation index both match. The walk stops at the first entry
   with a higher egress port, or at the last entry, and the command then ends
   with code 2.
2. Write the predecessor's next pointer, or the head pointer, with the removed
   entry's next pointer, and set the predecessor's last flag if the removed
   entry was last. This is the unlink write.
3. Write the head with the count minus one. When the count reaches 0, the head
   is written empty (valid 0, pointer 0). When the first entry is removed,
   steps 2 and 3 are one head write.
4. Queue the removed entry in the deferred-free queue.

Deferred free
~~~~~~~~~~~~~

A walk may hold the removed entry, or a pointer to it, for some time after the
unlink. The deferred-free queue has 8 slots. Each slot holds one removed entry
and the set of walkers that were active at the edge at which the unlink write
reached the macro. That set includes walkers whose head read is still in
flight, because they can still hold the old pointer, and it follows from
reserving the walker at acceptance (review R4). A walker that retires at that
edge is not in the set, because its retire pulse wins. A walker accepted at
that edge reads the new head or predecessor and is not needed in the set.
The splice engine takes the snapshot two edges after an entry unlink reaches
its macro and three after a head unlink. Walkers accepted in between are
included as well, which only delays the release.

Each retire pulse clears its bit in all slots. A slot whose set is empty is
released between commands, and its entry is pushed on its bank's free list. A
delete does not start while all 8 slots are full, and the engine keeps
releasing slots while it waits. A removed entry is therefore never reused
while a walk that was active at its unlink may still read it, and its contents
stay as they were until then.

Head booking
~~~~~~~~~~~~

Every insert and delete reads and rewrites the head, and the head macros are
also read by every descriptor. The splice engine asks for a head slot
(``head_req``). The intake answers with a one-cycle grant (``head_gnt``) once
no descriptor head read can use the head macros at the capture edge of the
following cycle, which it ensures by holding ``desc_ready`` low for the one
acceptance edge that would read them then. The splice engine drives the head
port in the cycle after the grant, and the address and data are captured at the
end of it. Read data returns through the head return register with the splice
engine's tag, and the engine waits for it, which leaves the read latency to the
intake. A booking always wins over descriptors. A command therefore completes
under a descriptor every cycle, and each head access costs at most one
descriptor slot (review R5).

Free lists
~~~~~~~~~~

Each bank has a free list threaded through the next pointers of its free
entries, last in first out. The splice engine keeps for each bank the list's
first pointer, its count (0 to 512), a closed flag and the number of entries
lost.

- Allocation reads the first entry and makes its next pointer the new first
  entry. If that entry has the last flag, the list becomes empty.
- A release writes the entry with its next pointer set to the old first
  entry, or with next pointer 0 and the last flag set if the list was empty
  or closed, and makes it the first entry.
- If the read in an allocation is uncorrectable, the list is closed (count 0,
  closed set), the entries it still held are added to the bank's lost count
  and to the lost-entry counter, and the command ends with the uncorrectable
  code before writing anything. A later release reopens the list with one
  entry. Lost entries stay lost until the next core reset.

Initialisation
~~~~~~~~~~~~~~

After a core reset the splice engine initialises the tables in 512 cycles. In
cycle i it writes index i of all eight banks as a free entry pointing to index
i+1 of the same bank, with the last flag on index 511. In the first 256 cycles
it also writes row i of all eight head macros with the empty head word. At the
end every group is empty, every bank's free list holds 512 entries starting at
index 0, and the next allocation takes bank 0. So the first eight inserts
after a core reset get pointers 0x000 to 0x007, and the ninth gets 0x008.
While the tables initialise, ``desc_ready`` stays low and commands are
refused.

Errors
~~~~~~

An insert or delete that reads an uncorrectable head or entry ends with the
uncorrectable code before it writes anything. READ_HEAD and READ_ENTRY report
the error and return the raw data bits. These rules and the walker's own
(an uncorrectable entry ends the walk, the walk limit, a dropped descriptor)
keep a damaged word from hanging the block (review R10).


Lanes and credits
-----------------

Each lane has a lane register (valid and 72 bits), a 7-bit credit counter and a
round-robin arbiter over its walkers. The lane register loads only when the
counter is above 0, and each load takes one credit. ``rep_valid`` is then high
for one cycle per copy. Each ``rep_credit`` bit is registered at the port, and
each cycle in which the registered bit is high adds one credit. A load and a
return in the same cycle leave the counter unchanged.

The initial-count register (7 bits, reset value 32) is shared by the four
lanes. A reset value of 16 would hold one copy a cycle per lane only up to a
credit round trip of 12 cycles (review R7). A value of 32 covers round
trips up to 28 cycles. The SET_CREDITS command loads the initial-count register
and all four counters.

The egress queue manager keeps its buffers through a reset of either domain of
this block, and the credits must survive it too (review R11). The credit
counters, the credit port registers and the initial-count register are reset
only by the power-up reset, which is the core's synchronised reset while the
management reset level, synchronised into the core, is also high. A reset of
one domain alone leaves them counting, and returns during it are added. While
the core is in reset, no lane register loads and no credit is taken. Without
these two rules a lane grant in the first cycle of the synchronised core reset
would take a credit for a copy that the reset then clears, and returns arriving
during a core reset would be dropped, each time losing credits for good
(second-review case S2).


Register port and command handshake
-----------------------------------

The register port runs on ``mgmt_clk`` and holds the ID, command, argument,
status and result registers (see *Grayling-MGT interface*). Commands run in
the core. They cross by a toggle handshake with ``sync_2ff`` synchronisers and
held data, qualified by the synchronised toggle.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - signal
     - direction
     - meaning
   * - ``req_toggle``
     - to core
     - toggled once per admitted command
   * - ``mgmt_down``
     - to core
     - management logic in reset (level)
   * - held command
     - to core
     - opcode and ARG0 to ARG2, copied into hold registers at the CMD write
   * - ``ack_toggle``
     - to management
     - set to the value of ``req_toggle`` that started the command, at its
       end
   * - ``core_down``
     - to management
     - core in reset or initialising (level), at least 512 cycles long
   * - ``core_busy``
     - to management
     - core executing a command (level)
   * - held result
     - to management
     - status code, RESULT0 and RESULT1

On the management side, a CMD write starts a command only if no command is
running, ``req_toggle`` equals the synchronised ``ack_toggle``, the
synchronised ``core_busy`` and ``core_down`` are both low, and each of ARG0,
ARG1 and ARG2 has been written since the last management reset. The port
keeps one flag per argument for this, cleared by the reset and set by a write
to that argument. Without the flags, a CMD write that the host holds over a
management reset is served again after it and runs on the arguments that the
reset cleared. Keeping the arguments through the reset is no cure, because a
write that the port admitted just before its synchronised reset would then run
twice. The opcode and
arguments are then copied into the hold registers and ``req_toggle`` is
toggled. Any other CMD write is refused. A running command ends when the
synchronised ``ack_toggle`` equals ``req_toggle``, and its held result is then
captured. While the synchronised ``core_down`` is high, ``req_toggle`` is held
at 0 and a running command ends as aborted by core reset.

On the core side, the core is armed when it sees ``req_toggle`` equal to its
``ack_toggle`` with ``mgmt_down`` low. A core reset, or ``mgmt_down`` high,
disarms it. An armed, idle core that is not down starts a command when the two
toggles differ. It copies the opcode and arguments into its own registers at
that edge and raises ``core_busy``. From then on the command never depends on
the hold registers. At the end it writes the held result and then sets
``ack_toggle`` to the ``req_toggle`` value that started the command. If a
management reset was seen during the command, the result is dropped and
``ack_toggle`` returns to 0 instead. An idle core that sees ``mgmt_down``
returns ``ack_toggle`` to 0.

Our first handshake design held the command in the management domain and
admitted a new one when both toggles read 0. Two cases broke it. A management
reset in the middle of a 2,000-cycle insert walk cleared the arguments that the
core was still using, and left both toggles at 0 while the core was busy, so
the next command was admitted too early. And after one normal command both
toggles rest at 1, so that rule refused every later command. The core's own
copy of the command and the admission rule above (equal toggles and
``core_busy`` low) fix both (second-review case S1). A core reset of a few core
cycles can also fall between two ``mgmt_clk`` edges, so the management side
never sees it and the last command runs again. ``core_down`` therefore lasts
through the whole initialisation, and the core ignores requests until it is
armed (second-review case S4).

Three further rules close races between the synchronisers.

- The synchronisers that carry one domain's levels and toggles into the other
  are not reset by the receiving domain's reset. They then show the other
  side's true state from the first cycle after a reset, so a CMD write in that
  cycle sees a busy core, and the power-up reset sees the management reset
  level during a core reset.
- The acknowledge toggle passes two more flops after its synchroniser. A
  core reset changes ``core_down`` and ``ack_toggle`` at one edge, and two
  synchronisers can resolve a cycle apart, so without the extra stages the
  management side could see the toggle return to 0 before the down level and
  take it for the completion of a command that the reset had cut.
- The request toggle passes a bare synchroniser. The management reset level
  rises one ``mgmt_clk`` cycle before ``req_toggle`` returns to 0, so the core
  sees ``mgmt_down`` first and never takes the return for a request. That
  order holds while two ``clk`` periods plus the 0.888 ns crossing bound fit
  in one ``mgmt_clk`` period, so ``clk`` must be above 650 MHz with a 250 MHz
  ``mgmt_clk``. Below that, a management reset with both toggles at rest at 1
  can start the last command again from the hold registers.
- The core lowers ``core_busy`` a few cycles before it changes
  ``ack_toggle``, so the management side never sees a completion while core
  busy still reads high.

We exercise review finding R8 and these cases with each reset at each phase of
the handshake, followed by a command in the first cycle after the reset.


Clocks and resets
-----------------

``clk`` has a period of 0.888 ns and ``mgmt_clk`` of 4.0 ns, and the two are
asynchronous. Each crossing goes through a ``sync_2ff`` or is held data under a
synchronised toggle. Each is bounded by ``set_max_delay -ignore_clock_latency``
of at most 0.888 ns with hold cut.

Each reset pin (``rst_n`` for the core, ``mgmt_rst_n`` for the management
side, both active low) is asynchronous at the pin and synchronised in its own
domain by ``reset_sync`` (two flops). Every flop resets synchronously, because
the ASAP7 scan flops have no asynchronous reset. A unit may register its reset
once more to cut fan-out. The synchronised reset is ORed into every clock
gate's enable, so that flops behind a closed gate are reset too (review R9).
``desc_ready`` and ``reg_ack`` are their registers ANDed with the raw reset
pins, so that neither port shows a transfer as taken while its reset is
asserted, not even in the two cycles before the synchronised reset acts
(review R12).

A core reset alone does the following.

- Walkers, intake, bank pipeline registers, lane registers, the splice engine
  and the event counters are cleared. Packets in the block are lost, possibly
  after some of their copies have left.
- A command in the core is abandoned. The management side sees ``core_down``
  and ends it as aborted.
- After the reset the tables are initialised (512 cycles) and every group is
  empty. ``desc_ready`` stays low and commands are refused until
  initialisation ends.
- The credit counters, credit port registers and initial-count register keep
  their values and keep counting returns.

A management reset alone does the following.

- The register port is cleared, including the arguments, their written
  flags, status and results, and ``req_toggle`` returns to 0.
- A command running in the core completes and changes the table, and its
  result is dropped. Until it ends, CMD writes are refused.
- Descriptors, walks, copies, credits and the event counters are not affected.

Both resets together are the power-up reset. It does all of the above and also
resets the credit counters, the credit port registers and the initial-count
register (to 32).

Both clocks must run during a reset. ``rst_n`` must stay low for at least 4
``clk`` cycles and ``mgmt_rst_n`` for at least 4 ``mgmt_clk`` cycles. At
power-up both must be low together for at least 8 ``mgmt_clk`` cycles. With
4, the synchronised core reset and the synchronised management level can
overlap for as little as two core cycles, so 8 leaves margin.


Scan
----

The block has full scan in 16 chains, balanced within 5%, shifted at 100 MHz.
We replace the flops with ``SDFH*`` scan flops by a database script after the
floorplan, and stitch the chains by location after global placement. The
management-domain flops stand at the head of chain 15, followed by a lockup
latch where the chain crosses to the core tree.

In shift mode both clock ports carry the tester's shift clock, and the shift
constraints define one clock, ``scan_clk``, of 10 ns on both ports, so the
chain that crosses from the management tree to the core tree is timed as one
clock. ``scan_en`` is an RTL port because the clock gates take it as their test
enable and the SRAM wrappers hold the macros' chip enables low with it.
``scan_in`` and ``scan_out`` are ports in the RTL (outputs tied low) and are
connected when the chains are stitched. The macros themselves are not tested
by scan.


Clock gating
------------

Each group of registers with a common load enable is clocked through a
``clock_gate`` (the ASAP7 integrated clock gate with its test enable on
``scan_en``): the walker contexts, the bank registers, the lane registers and
the register port among them. The synchronised reset of the domain is ORed
into each gate's enable. The pass-through flops are not gated and not reset,
because the bus has no valid bit of this block's.


Floorplan and clocking
----------------------

Core size
~~~~~~~~~

The core is a 2:1 rectangle, long side east-west, sized at 57% utilisation
(standard cells and macros over core area). We first estimated 13,000 um2 of
cells for about 85,000 cells, and the macros take 14,045 um2
(16 x 16.72 x 42.0 um and 8 x 8.36 x 42.0 um). The 27,045 um2 at 57% need
47,447 um2, which as a 2:1 rectangle is 308 x 154 um (47,432 um2, 57.0%). We
then size each region from the area per module of the first synthesis, not from
the global figure.

As built, synthesis at 48 walkers gave 10,825 um2 of cells, so the core is
(10,825 + 14,045) / 0.57 = 43,632 um2, or 295.38 x 147.69 um (547 rows). The
die adds 2.16 um north and south and 4.32 um east and west, 304.02 x 152.01 um,
so it is 2:1 as well. The band is 32.4 um, the walker strip below the wings
28.3 um, and we leave a gap of 0.96 um between the two macro rows and between
the head row and each wing, because macros that touched broke M4 spacing at
their pin edges. The table below keeps the plan's sizes, and the run records
give the placed areas per region.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 42

   * - region
     - size (um)
     - area (um2)
     - contents
   * - north band
     - 308 x 32
     - 9,856
     - pass-through bus and flops, intake, splice engine, register port
   * - west and east wing
     - 94.9 x 84 each
     - 7,970 each
     - four bank pairs each, with their channels
   * - head row
     - 118.2 x 42
     - 4,966
     - eight head macros as four facing pairs
   * - walker region
     - 308 x 38 and 118.2 x 80
     - 16,670
     - walker pool, bank arbiters, lanes

- **North band.** The 576 pass-through wires run straight east-west on M4 and
  M6 across the full width, with ``pt_in`` on the west edge and ``pt_out`` on
  the east edge, inside the band. The three flop stages stand as columns at
  about 0.1, 0.5 and 0.9 of the width (x = 31, 154 and 277 um). In the band's
  118 rows a column of 576 flops (``SDFHx1``, 1.35 x 0.27 um) is five flops per
  row and about 7 um wide. The three columns take about 630 um2 of the band.
  Beneath the bus the band's rows hold the intake under the ``desc_`` pins in
  the middle of the north edge, the register port under the ``reg_`` pins in
  the north-east, and the splice engine between them.
- **Wings.** The macro row is directly below the band, banks 0 to 3 in the
  west wing and 4 to 7 in the east wing. A bank pair is sub-bank 0 (mirrored,
  pins east) and sub-bank 1 (pins west) facing a 14 um channel that holds
  that bank's select, SEC-DED decoder and return register. A pair is
  16.72 + 14 + 16.72 = 47.4 um wide, and each wing is two rows of two pairs,
  94.9 x 84 um. The outer macros sit flush with the west, east and band edges.
- **Head row.** The 118.2 um between the wings holds the eight head macros in
  one row, as four pairs with facing pin edges, below the intake. The macros
  take 67 um of the width, and the rest (about 13 um per pair) goes to the
  channels between the facing edges and to the head select and head return
  register.
- **Walker region.** Everything below the macro row: the centre below the head
  row (118.2 x 80 um) and the strips below both wings (94.9 x 38 um each).
  Review finding R13 estimated the walkers, arbiters and lanes at about
  9,700 um2 of cells before the clock tree, hold buffers and repair, about 58%
  of this region. The lane registers sit at the south edge under the ``rep_``
  pins, in the middle.

The return buses run from the bank channels down and inward on M5 to M7,
because the macros block only M1 to M4. Signals use M1 to M7.

Pass-through pins and tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ASAP7 the horizontal M4 tracks have a 48 nm pitch and the M6 tracks a 64 nm
pitch. A 32 um band holds 666 M4 tracks and 500 M6 tracks. On every second
track that is 333 M4 and 250 M6 positions, 583 in all, for the 576 pins on
each side, which leaves 7 spare. The smallest band that holds 576 pins this
way is 31.6 um, and the band is 32 um. The tracks between the bus wires
stay free for the band's own logic and for the vias from the M5 and M7 straps
down to the rows. The band therefore carries no M6 power straps.

The first flop column is about 31 um from ``pt_in``, the columns are about
123 um apart, and the last is about 31 um from ``pt_out``. The port legs have
888 - 400 = 488 ps for a 31 um wire, less uncertainty, and each inner leg has
a full cycle.

Taps
~~~~

The macro halo cuts each 14 um bank channel to about 10 um of row, and the tap
step gives no tap to rows under 14 um, which would break the specification's
30 um tap distance. We place a tap with a script in each row segment of the
channels, in the bank pairs and between the head pairs, about 155 rows per
42 um channel, and the floorplan check counts them (review R14).

Power grid
~~~~~~~~~~

- M1 and M2 rails along the rows.
- M5 and M6 straps over the standard cells. The M5 straps over the macros
  reach the macros' M4 supply pins. The pass-through band has M5 straps only.
- M7 straps.
- An M8 and M9 mesh. The M9 straps are the block's supply pins (VDD and VSS).

The specification's static IR limit is 3% per rail. At the typical corner's
0.7 V that is 21 mV. The macros add 16 x 1.8 mW + 8 x 1.0 mW = 36.8 mW at full
load, about 53 mA. The standard-cell power comes from the workload run and is
to be entered from runs/ (see the README's results table). In the IR analysis
we feed each rail at the chip's bump sites over the block, about 50 um apart
(about six by three sites over the core), not along every M9 strap, because a
feed along all straps shows under 1% on any grid and says little about it
(review R17).

Clock trees
~~~~~~~~~~~

- The core tree is rooted at the ``clk`` pin in the middle of the north edge
  and balanced over the flops of all four port interfaces.
- We take the SRAM clock pins off the macro tree and hang them on the register
  tree after clock tree synthesis, to clock each macro with its neighbours.
  Each SRAM pair gets its own leaf buffer from its neighbours' tree node,
  before timing repair, because a macro clock pin (25 fF) loads as much as
  about 50 flops and would break the 60 ps clock slew limit on a shared leaf
  (review R15).
- ``mgmt_clk`` has its own small tree in the north-east corner, next to the
  register port.
- We plan the skew of two groups of sinks after the tree is built. Each macro
  pair's leaf buffer takes its input from a higher tree net until the pair is
  clocked about 20 ps (SS) ahead of the earlier of its write registers (the
  bank arbiter outputs or the head port) and its read registers (the return
  register). A macro asks for 50 ps of hold on every input, and a macro
  clocked after its writers needs delay cells on every address and data bit.
  The earlier macro clock also gives the read path (H2) that much more time
  and takes it from the transport stage (H1).
- The registers that capture ``pt_in``, ``desc_`` and ``rep_credit`` are moved
  up the tree in the same way, to about 15 ps ahead of the mean arrival and
  never more than 25 ps ahead of it. Their inputs have a minimum delay of 0 ps
  from the mean arrival, so a capture register clocked after the mean needs
  hold delay on every bit. Sign-off keeps every port register within 5% of
  the period of the mean (44.4 ps at 1.125 GHz, 40.0 ps at 1.25 GHz), and the
  routed tree moves them by up to 10 ps from the plan.


Budgets
-------

At SS, 0.63 V and 100 C, the 888 ps period less 27 ps of setup uncertainty and
5% OCV leaves room for about 25 gate levels. We estimated the three stages with
the least margin as follows. Placed timing replaces these estimates, and its
figures are to be entered from runs/.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - estimate
   * - H2 read
     - Macro clock to output 218 ps typical (240 ps derated), sub-bank select
       about 80 ps and 64-bit SEC-DED correction about 310 ps. About 700 ps
       with setup, uncertainty and OCV.
   * - H3 return
     - Transport and capture only, about 470 ps over the farthest 340 um.
       We moved SEC-DED into H2 to make this so (review R13).
   * - head stage
     - The same macro timing, an 8:1 select (two mux levels more than the
       sub-bank select) and a 32-bit SEC-DED decoder (one XOR level fewer than
       H2). About the same as H2. The review's 870 ps included the fan-out to
       the walker contexts, which now lies in the next cycle.

SLVT cells are limited to 32% of the instances. LVT is unrestricted.


Targets and measurement
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - figure
     - limit
     - design
     - measured by
   * - hop
     - at most 5 cycles
     - 5
     - test=latency, as the spacing in cycles of consecutive copies of a lone
       packet on its lane, with no other traffic (``FIGURE hop_cycles``)
   * - first copy
     - at most 9 cycles
     - 8
     - test=latency, as the rising edges from the edge that accepts the
       descriptor to the edge at which its first copy is sampled
       (``FIGURE first_copy_cycles``)
   * - replication rate
     - min(WALKERS/10, 4) a cycle, at least 95% of it
     - 4 at 48 walkers
     - test=workload, as the copies on ``rep_valid`` per cycle over the
       steady part of the run (``FIGURE replications_per_cycle`` and
       ``FIGURE walkers``)

The workload keeps ``desc_valid`` high, spreads the descriptors over many
groups with chains of at least 4 entries, and returns credits within the round
trip that 32 credits cover. Because the intake takes one descriptor a cycle,
chains of 3 entries could give at most 3 copies a cycle, and the order rule
limits a single group to about L/6 copies a cycle (about 1.4 for 8-entry
chains of distinct ports). The single-group figure is reported by test=single_group and is not a
target. The workload run also gives the activity for the power analysis. The
measured figures are to be entered from runs/ (see the README's results table).


Release 1.2: clearing counter reads
-----------------------------------

Release 1.2 adds a clear flag to READ_COUNTER and sets the ID version to 2
(*Grayling-MGT interface*, sections Commands, Counters and Register map). It
is built as a functional ECO on the signed-off layout of release 1.1, whose
RTL, constraints, bench and scripts stay frozen, so that make still rebuilds
the 1.1 database.

Logic
~~~~~

- The splice engine drives ``counter_clear`` in its one-cycle counter state
  when the index is below 12 and ARG1 bit 0 is set. At the edge that ends the
  state, the result register takes the counter's value and the counter named
  by the index takes its registered increment in place of the sum.
- The clear joins the enable of that counter's clock gate, so a counter with
  no event in the clearing cycle is still cleared.
- The ID read takes version 2 in bits 15 to 8.
- No register, port or clock is added. The command word already carries ARG1
  to the core, and the result path is that of 1.1.

The clear is decoded from the splice engine's state and argument registers and
goes to the twelve counters in the north band, a path of one core cycle.
Because events reach the counters through a register stage, an event that
arrives at the clearing edge is in the increment register and lands in the new
value, so each event is counted once.

ECO plan
~~~~~~~~

The change is kept as two patches, one for the RTL and one for the reference
model, the testbench and its cases. Make applies both to a copy of the
sources under the build folder. The ECO then runs on the 1.1 database:

1. The patched RTL is synthesised with the 1.1 synthesis script, at 150 ps
   more setup uncertainty on ``clk``. The cone goes into a finished layout
   without the flow's timing-driven placement, and at the block's own margin
   its counters' carry chains stayed 73 ps short at SS after repair.
2. An equivalence run of the patched RTL against the 1.1 netlist, register by
   register, lists the registers and clock gate enables whose next state
   changed. We expect the 384 counter bits, the 12 counter clock gate enables
   and ``reg_rdata`` bits 8 and 9 of the ID read. A run that lists nothing
   stops the ECO.
3. The fan-in cone of each listed point is copied from the new netlist into
   the database, up to the registers, macros and ports that bound it. The cone
   takes its inputs from the same registers of the 1.1 database, which keep
   their names, and the listed points are moved onto the copied logic. Gates
   of 1.1 that then drive nothing are removed.
4. The new cells are placed by the global placer and the legaliser with every
   other cell fixed, and their setup is repaired on placement wires. Every
   net whose pins changed is routed again incrementally, and the router may
   reroute neighbouring wires where a new pin needs room.
5. The 1.1 timing ECO stage repairs setup, hold, slew and load on the
   extracted layout, with its own locks, and the final stage adds fill and
   writes the GDS.

The ECO has its own sign-off configuration with the locked limits and a
frozen check against the 1.1 DEF. Ports, pin shapes and order, outline, clock
tree and placement are kept. The cells that the cone removes are the only
exceptions to the placement check, and M8 and M9, which carry the power grid,
keep every shape. The ECO's targets (cells added, removed and resized, no
start cell moved, nets rerouted) are derived from the cone before the first
run and stand as goals on the frozen check's figures.


Speed grade 1250
----------------

The block is also sold at 1.25 GHz, one 256-byte cell per cycle on a
2.56 Tb/s fabric. Both grades are served by one layout, built at 0.800 ns
and signed off twice, at the limits of each grade, so that one LEF and one
netlist drop into the same chip floorplan for either. Release 1.3 is that
layout. The function, the ports and the cycle counts are those of release
1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - 1.125 GHz
     - 1250 grade
   * - core clock ``clk``
     - 0.888 ns
     - 0.800 ns
   * - bound on crossings and asynchronous inputs
     - 0.888 ns
     - 0.800 ns
   * - ``desc_`` budget, in and out
     - 355 ps
     - 320 ps
   * - ``rep_`` budget, in and out
     - 445 ps
     - 401 ps
   * - ``pt_`` budget, in and out
     - 400 ps
     - 360 ps
   * - core scan ports in the functional mode
     - 30% of the period
     - 30% of the period
   * - ``reg_`` budget on the 250 MHz ``mgmt_clk``
     - 1.8 ns
     - 1.8 ns
   * - scan shift
     - 100 MHz
     - 100 MHz
   * - uncertainty, setup and hold
     - 27 ps, 8 ps
     - 27 ps, 8 ps
   * - OCV on cells and nets
     - 5%
     - 5%
   * - entry and head macro at full load
     - 1.8 mW, 1.0 mW
     - 2.0 mW, 1.12 mW

The 1250 grade's budgets are those of 1.125 GHz scaled by 0.9, the ratio of
the clock frequencies, and rounded up to the ps, so each port keeps its
share of the period to within 0.4 ps. The macro power grows with the clock rate. Everything else stays:
48 walkers, a hop of at most 5 cycles and a first copy within 9, the rate of
min(WALKERS/10, 4) copies a cycle, the 24 macros, the outline (die 304.02 x
152.01 um), the pins with their positions, layers and order, 16 scan chains
balanced within 5%, clock gating throughout, SLVT at most 32% of the
instances, static IR drop within 3% per rail, and signals on M1 to M7.

In cycles nothing changes, so the hop is 4.0 ns at 1.25 GHz (4.44 ns at
1.125 GHz), the first copy of 8 cycles 6.4 ns (7.1 ns), and the rate of
4 copies a cycle 5.0 x 10^9 replications per second (4.5 x 10^9).

The functional constraints serve both grades. ``SPEED_GRADE`` (1125 or 1250)
selects the core period, the bound on crossings and the core port budgets,
and nothing else differs. The layout is built against the 1250 grade, and
each grade's sign-off configuration reads the same DEF with its own grade
and its own design description, which differ from each other only in the
core clock's period and target. At 0.800 ns the testbench's 4.0 ns
management clock is exactly five core periods, so the 1250 runs see a single
phase between the clocks. The 1.125 GHz runs of the same RTL and netlist keep
the phase walk between the two clocks.

Timing plan at 0.800 ns
~~~~~~~~~~~~~~~~~~~~~~~

Before any RTL change we synthesised and laid out the 1.2 RTL at 0.800 ns
with the layout flow unchanged (scan flops, clock gates, 5% OCV and 27 ps of
uncertainty included), and timed the routed trial with sign-off's slack,
clocks and electrical checks at both grades (the run record's section Placed
trial). Power, IR drop, the constraint audit and the other checks did not
run on the trial. The table lists every class of setup ends under +80 ps at
SS in the 1250 grade, folded over walkers, banks, lanes and bits. Each class
reads exactly 88 ps more at 1.125 GHz. Where 1.1's worst-path tables hold
the same class, its slack at 0.888 ns is given.

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 36

   * - class (start to end)
     - trial
     - 1.1
     - cause
   * - walker ``seen_port``, ``entry`` to a lane's ``rep_data`` and
       ``watch_port`` (H4 decide)
     - +41.7 ps
     - +61.7 ps
     - order check and lane pick over 48 walkers
   * - ``desc_valid`` to the intake's stage-0 gate enable
     - +47.2 ps
     -
     - 320 ps input budget, accept logic, gate enable setup
   * - walker ``walk_uncorrectable`` to the pool's error count
     - +50.9 ps
     -
     - 48-input population count and adder
   * - walker ``entry`` to a lane's clock gate enable
     - +52.8 ps
     -
     - the H4 cone into a gate enable
   * - walker ``request`` to an arbiter's ``macro_row``, ``macro_enable`` and
       ``macro_tag`` (H0 issue)
     - +54.2 to +65.6 ps
     - +57.8 ps
     - round-robin pick of 48 requests and the address mux
   * - statistics ``increment`` to ``value``
     - +59.5 ps
     - +63.6 ps
     - 32-bit increment behind the clear's select
   * - walker ``entry``, ``seen_port`` to a lane arbiter's ``mask_bits``
     - +61.7 ps
     -
     - lane arbitration
   * - command registers to the splice engine's ``new_count``
     - +62.0 ps
     -
     - command decode into a count
   * - walker ``finished``, ``link_valid`` to the intake's ``next_index``
     - +63.5 ps
     -
     - free-walker pick over 48 walkers
   * - walker ``seen_port`` to a lane's ``watch_slot``
     - +67.0 ps
     -
     - H4 decide
   * - walker ``entry`` to its own ``finished``
     - +68.4 ps
     -
     - retire decision
   * - splice ``allocation_bank`` to ``free_write_count`` and
       ``free_write_lost``
     - +68.6 ps
     -
     - free-list accounting
   * - walker ``walk_limit`` to the pool's limit count
     - +70.0 ps
     -
     - population count and adder
   * - walker ``entry`` to a lane's ``credits``
     - +72.9 ps
     -
     - credit update on a sent copy
   * - statistics ``value`` to ``value`` (carry)
     - +73.2 ps
     - +60.5 ps
     - 32-bit carry chain
   * - head macro ``rd_out`` to ``head_ret_data`` (head read)
     - +74.7 ps
     -
     - macro access, with the head macros clocked 60 to 72 ps ahead of
       their readers at SS
   * - walker ``link_valid`` to itself
     - +74.9 ps
     -
     - same-group link
   * - entry macro ``rd_out`` to ``ret_data`` (H2)
     - +78.2 ps
     -
     - macro access
   * - intake ``stage0_group`` to ``stage1_link_valid``
     - +79.4 ps
     -
     - head booking

Outside this table the trial's classes read +80 ps or more: the intake's
``stage2_link`` into a walker's ``seen_port`` (1.1's +59.3 ps head-read end)
+91.3 ps, H3 return into a walker's ``entry`` +113.5 ps, the ``rep_`` outputs
at the 401 ps budget +140.5 ps, and the pass-through at the 360 ps budget
+180.9 ps in and +182.6 ps out. Hold at FF is +6.1 ps at both grades, on
walker registers that the last hold repair leaves at its 6 ps margin.

The 1.1 figures suggested that H0, H4 and the statistics counters would miss
0.800 ns by about 30 ps, because 1.1 was sized against 0.888 ns. At 0.800 ns
synthesis and repair size the same logic harder: SLVT cells rise from 12.5%
to 20.1% of all instances (the limit is 32%), and every class closes with at
least +41.7 ps. A layout moves between builds: flow changes alone have moved
the worst slack of this design over about 20 ps at 0.888 ns, and the 1.2 ECO
took 1.1's +57.8 ps to +39.8 ps. With that swing the trial leaves about
20 ps. We therefore change no RTL for setup, and judge the plan again on the
release layout, built with the fixed flow below and timed at both grades
with the same classes (the run record of the grade, section Layout at
0.800 ns). The hop
stays at 5 cycles and the first copy at 8.

If the release layout misses, these are held in reserve, each with its real
bound and cost.

- H0 issue: the arbiter output registers clocked later, taking time from H1
  transport (+256.0 ps) and from ``macro_tag`` to ``read_tag``
  (+357.8 ps).
- H4 decide and the lane clock gate enable: the lane output registers and
  their gate clocked later. They drive ``rep_`` ports, so the port register
  band bounds the gain to about 40 ps, and they also launch ``watch_valid``
  and ``watch_slot`` back into the walkers (+87.5 and +96.6 ps).
- Both need a delay step in the tree stage, which now moves clock cells only
  up the tree, so each would be a flow change with its own layout run.
- ``desc_valid``: a register ahead of the intake's gate. It takes the first
  copy's spare cycle (8 to 9) and changes the intake protocol. A descriptor
  would be accepted one cycle before its walker is reserved, so the
  ``desc_ready`` count, the cycle model checked in Murphi and the timed
  collision windows of the splice and latency tests would all be redone.

Three more points decide the layout plan.

- Port registers. Sign-off keeps every port register within 5% of the
  period of the mean arrival, 40.0 ps at 1.25 GHz. In the trial the worst
  sat 33.7 ps from it (``u_intake.busy[32]``), because the planned skew let
  port capture registers 30 ps ahead and the routed tree moves them by up to
  10 ps. The plan now aims 15 ps ahead with a floor of 25 ps.
- Scan chains. At 0.800 ns placement repair put inverter pairs on flop
  outputs that also feed the next scan input. The scan reorder at the tree
  stage followed buffers alone, so its chain table stopped short on 11 of the
  16 chains, the scan shift and chain checks failed on the trial, and the
  unordered tails took 2,367 hold buffers on scan links (1.1: 648). The
  reorder now follows inverters as well and joins every scan input to its
  predecessor's output.
- Macro hold. The bank 6 macro write-data ends, which held 1.1 and 1.2 to
  +6.1 and +6.4 ps, were limited by skew: that macro pair was clocked
  11.1 ps after its write-data registers at FF, and each bit needed a hold
  buffer. In the trial every macro pair is clocked ahead of its planned
  target before any move (bank 6 by 36 ps at SS), and the bank 6 ends hold
  +15.7 ps at FF with no hold buffer. The clock report of the routed and
  extracted layout now fails when a macro is clocked after the earliest
  register that drives its write data at FF, and CI runs it.

The outline is held too. The netlist at 0.800 ns is 0.4% larger, and sizing
the core from the utilization gave one row more, which moved every pin. The
core is now fixed at 547 rows (die 304.02 x 152.01 um, 57.2% starting
utilization), and the pins equal those of release 1.2.

Verification
------------

We write a Python reference model (``model/``) from this specification before
the RTL. We also write the self-checking testbench from the specification,
independently of the RTL, and it compares the copies, results and counters with
the model.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it does
   * - test=latency
     - Lone packets, measures hop and first copy.
   * - test=workload
     - Sustained traffic over many groups, measures the rate.
   * - test=order
     - Back-to-back packets of one group filling the pool, source prune,
       dropped descriptors and random lane stalls.
   * - test=starve
     - One lane without credits for 20 cycles in mid-walk.
   * - test=splice
     - Inserts and deletes under traffic, including deletes timed against
       head reads in flight and commands on one head macro under a
       descriptor every cycle.
   * - test=core_reset
     - Core resets in mid-traffic, at each handshake phase, with a starved
       lane and the egress paused, short resets, and accesses in the first
       cycle after each.
   * - test=mgmt_reset
     - Management resets at each handshake phase and during a long insert,
       and a command in the first cycle after each.
   * - test=errors
     - Single and double errors injected in entries, heads and free-list
       entries.
   * - test=single_group
     - One busy group, reports its rate.
   * - test=random
     - Random traffic, commands and credit timing against the model.
   * - test=counter_clear
     - Release 1.2. Clearing reads in traffic and at the edge of an
       increment, summed against the events, plain reads, indices above 11,
       a clearing read in the first cycle after each reset and across each
       reset, and every counter after a core reset.

We repeat the same runs on the synthesised and final netlists. Coverage (lines
and branches) and mutants are judged by the sign-off command. Our own scripts
simulate a scan shift through every chain and check, in a four-state
simulation, that no control output is unknown after reset.

We model-check in Murphi, at the smallest size at which requests collide, the
protocol between the splice engine and in-flight walks (write order, deferred
free, head reads in flight, head booking) and the walkers' same-group links
(reservation, in-order retirement, retire pulses against reused slots). One
model is of the messages, in which a message that a state does not expect is an
error. The other follows the pipeline cycle by cycle, with three walkers of one
group, the intake, one bank, one lane with credits and the deferred-free queue,
and only the stalls and bypasses that this specification states. They check
ownership, data, order and deadlock. We turn each counterexample into a
directed test, and ``make model`` runs them outside CI.

Model checking results
~~~~~~~~~~~~~~~~~~~~~~

``make model`` runs two Murphi models (about four and a half minutes on four
threads). We check each in two scopes, because neither finished inside five
minutes at the size of the plan.

.. list-table::
   :header-rows: 1
   :widths: 28 44 14 14

   * - model and scope
     - size
     - states
     - time
   * - splice protocol, tables
     - 1 group, 3 entries, 2 ports, 2 walkers, 2 deferred-free slots
     - 22,738,572
     - 55 s
   * - splice protocol, handshake
     - the same table and splice engine, resets of both domains, no descriptors
     - 10,429,456
     - 27 s
   * - walker pipeline, walks
     - 3 walkers of one group, 3 entries, every sorted chain of up to 3
       entries at the start, 2 credits, no commands
     - 4,762,590
     - 27 s
   * - walker pipeline, splice
     - 2 walkers, 2 entries, 2 credits, 2 slots, INSERT and DELETE
     - 21,152,300
     - 107 s

Both models check ownership (no walk reads an entry on a free list), data (a
walk sees the old chain or the new one), order (copies of one group to one
port leave in arrival order) and deadlock (every packet retires and every
command ends). ``make model-bugs`` builds 22 broken variants, one for each rule
below, and each fails with the error expected of it.

What the models decided, all now part of this specification:

- Releases of deferred-free slots go on while a delete waits for a free slot.
  With releases only between commands, a ninth delete in a row waits for ever
  (the model found this deadlock in an earlier wording). Covered by the
  queue-full case of test=splice.
- A removed entry keeps its next pointer and last flag until it is released,
  or a walk that holds it skips the rest of its chain.
- A splice at the head writes pointer, count and valid in one head write.
- The snapshot holds the walkers busy at the start of the cycle in which the
  unlink write reaches the macro, less any that retire at that edge.
- The synchronisers of the command crossing are not reset by the receiving
  domain's reset, the core's held result survives a core reset, the
  acknowledge toggle is never seen ahead of the core-down level (it has two
  more flop stages), and an abort wins over a completion seen in the same
  cycle. Each of these failed in a variant with the wrong choice. The
  directed tests are in test=handshake and test=mgmt_reset.
- The ordering counterexamples of the review (R1, R2, R3, R4, R5 and S3) were
  reproduced by the variants that drop each fix, and each is a directed test
  of the testbench (see *Grayling-MGT design review*).

The models leave out SEC-DED errors, the walk limit, suspended entries,
commands other than INSERT and DELETE, the entry count and the host's
four-phase bus. The message model has no lanes or head booking and makes
reads atomic. The cycle model has one group, one bank and one lane, no
resets (so credits across a reset are covered only by the testbench), and
its splice scope has two walkers. The deadlock check is made in a quiet
environment and is not a full liveness proof.
