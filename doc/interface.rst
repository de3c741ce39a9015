Grayling-MGT interface
======================

Grayling-MGT takes packet descriptors on the north edge, sends replications
(copies) on four credit-controlled lanes on the south edge, and is managed
through a four-phase register port on the north edge. A 576-bit bus of a
neighbouring unit passes from the west edge to the east edge. The design
behind these ports is described in *Grayling-MGT specification*.

The top module is ``grayling_mgt`` with one parameter, ``WALKERS`` (48, legal
16 to 48).


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 15 6 6 11 13 49

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 1.125 GHz (0.888 ns).
   * - ``rst_n``
     - in
     - 1
     - async
     - 0.888 ns
     - Core reset, active low.
   * - ``mgmt_clk``
     - in
     - 1
     -
     -
     - Management clock, 250 MHz, asynchronous to ``clk``.
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - 0.888 ns
     - Management reset, active low.
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - 355 ps
     - A descriptor is offered.
   * - ``desc_data``
     - in
     - 64
     - ``clk``
     - 355 ps
     - The descriptor.
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - 355 ps
     - The block takes a descriptor at a rising edge where ``desc_valid`` and
       ``desc_ready`` are both high.
   * - ``rep_valid``
     - out
     - 4
     - ``clk``
     - 445 ps
     - One bit per lane, high for one cycle per copy.
   * - ``rep_data``
     - out
     - 288
     - ``clk``
     - 445 ps
     - Lane i in bits 72i+71 to 72i, meaningful while ``rep_valid[i]`` is
       high.
   * - ``rep_credit``
     - in
     - 4
     - ``clk``
     - 445 ps
     - One bit per lane. Each rising edge at which bit i is high returns one
       credit to lane i.
   * - ``reg_req``
     - in
     - 1
     - ``mgmt_clk``
     - 1.8 ns
     - Four-phase request.
   * - ``reg_write``
     - in
     - 1
     - ``mgmt_clk``
     - 1.8 ns
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 8
     - ``mgmt_clk``
     - 1.8 ns
     - Register address.
   * - ``reg_wdata``
     - in
     - 32
     - ``mgmt_clk``
     - 1.8 ns
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - ``mgmt_clk``
     - 1.8 ns
     - Four-phase acknowledge.
   * - ``reg_rdata``
     - out
     - 32
     - ``mgmt_clk``
     - 1.8 ns
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``pt_in``
     - in
     - 576
     - ``clk``
     - 400 ps
     - Pass-through bus in, west edge.
   * - ``pt_out``
     - out
     - 576
     - ``clk``
     - 400 ps
     - ``pt_in`` after exactly three flop stages, east edge.
   * - ``scan_en``
     - in
     - 1
     -
     - 0 / 3.0 ns
     - Scan shift enable, held at 0 in functional mode.
   * - ``scan_in``
     - in
     - 16
     -
     - 30% / 3.0 ns
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     -
     - 30% / 3.0 ns
     - Scan chain outputs (low in the RTL, connected at chain stitching).

A budget is the external delay before an input or after an output, counted
from the mean clock arrival at the port registers. Minimum delays are 0.
Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs drive 10 fF.
In functional mode ``scan_en`` is held at 0 and not timed, and ``scan_in``
and ``scan_out`` have 30% of the period. In shift mode both clock ports carry
a 100 MHz shift clock and all ports, ``scan_en`` included, have 3.0 ns. The
reset pins are bounded by a maximum delay of one core period (0.888 ns) to the
flops they reach. They also reach ``desc_ready`` and ``reg_ack`` directly (see
Resets). Inside the block ``rst_n`` reaches ``desc_ready`` within the period
less the output's budget. ``mgmt_rst_n`` reaches the input of the gate that
drives ``reg_ack`` within one core period. That gate and the port buffer
follow it on the acknowledge register's own output path, which is timed with
the 1.8 ns budget.

All inputs are sampled at rising edges of their clock. All outputs come
straight from registers, except ``desc_ready`` and ``reg_ack``, which are
registers ANDed with the raw reset pin of their domain.


Formats
-------

Bit 0 is the least significant bit throughout.

Descriptor (``desc_data``):

============  ===========================================
bits          field
============  ===========================================
[10:0]        group
[19:11]       source port
[49:20]       packet handle
[63:50]       packet length (carried, not used)
============  ===========================================

Replication (one lane of ``rep_data``):

============  ===========================================
bits          field
============  ===========================================
[29:0]        packet handle
[38:30]       egress port
[41:39]       queue
[59:42]       encapsulation index
[71:60]       VLAN
============  ===========================================

Entry data d[56:0], as returned by READ_ENTRY:

============  ===========================================
bits          field
============  ===========================================
[11:0]        next pointer (0 when last is set)
[12]          last
[21:13]       egress port
[24:22]       queue
[42:25]       encapsulation index
[54:43]       VLAN
[55]          source prune
[56]          suspended
============  ===========================================

Head data h[25:0], as returned by READ_HEAD:

============  ===========================================
bits          field
============  ===========================================
[11:0]        head pointer
[24:12]       entry count
[25]          valid (0: the group is empty, pointer and count 0)
============  ===========================================

An entry pointer p[11:0] has the logical bank in p[2:0] and the index inside
the bank in p[11:3]. The stored words and their SEC-DED check bits are given
in *Grayling-MGT specification*, section Data formats.


Descriptor intake
-----------------

A descriptor is taken at a rising ``clk`` edge where ``desc_valid`` and
``desc_ready`` are both high. The block places no rule on ``desc_valid`` or
``desc_data`` while ``desc_ready`` is low, and the sender may change or
withdraw a descriptor that has not been taken.

``desc_ready`` is high when the core is out of reset, the tables are
initialised, a walker is free for the next descriptor after counting the one
taken at this edge, and no head access of a table command needs the head
macros in the cycle in which that descriptor would read them. The intake takes
at most one descriptor a cycle.

For each taken descriptor the block sends one copy per entry of the group's
chain, in chain order (ascending egress port), all on lane ``w mod 4`` of its
walker w, except the copies that are suppressed. A copy is suppressed when the
entry is suspended, or when source prune is set and the entry's egress port
equals the descriptor's source port. A descriptor whose group is empty sends
nothing and is counted.

Uncontended, the first copy is sampled eight edges after the edge that took
the descriptor, and further copies of the packet follow five cycles apart.


Replication lanes and credits
-----------------------------

Lane i shows a copy on ``rep_data`` bits 72i+71 to 72i in every cycle in which
``rep_valid[i]`` is high. The egress queue manager must take each copy.
Each copy uses one credit of its lane, and the lane shows a copy only with a
credit in hand.

The egress queue manager returns a credit by driving ``rep_credit[i]`` high
for one cycle, and each rising edge at which the bit is high returns one
credit. After the power-up reset each lane has 32 credits. The credits held by
the block and those outstanding with the egress queue manager must never total
more than 127.

With 32 credits a lane can show a copy every cycle as long as the credit round
trip is at most 28 cycles. The round trip counts from the edge at which the
egress queue manager samples a copy to the edge at which the block samples the
matching ``rep_credit`` pulse.

Credits outlive a reset of one domain. See Resets.


Register port
-------------

The port is a four-phase handshake on ``mgmt_clk``.

1. The host drives ``reg_write``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and raises ``reg_req``. It keeps them stable until it sees
   ``reg_ack`` high.
2. The block raises ``reg_ack`` at the ``mgmt_clk`` edge after the one at
   which it samples ``reg_req`` high. After a management reset it first
   samples ``reg_req`` at the seventh rising ``mgmt_clk`` edge after
   ``mgmt_rst_n`` rises. For a read, ``reg_rdata`` is
   valid while ``reg_ack`` is high. A write has taken effect when ``reg_ack``
   rises, and a later read sees it.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack`` after it samples ``reg_req`` low. The host may
   raise ``reg_req`` again only after ``reg_ack`` is low.

An address that is not in the map reads 0, and a write to it, or to a
read-only register, is ignored. Both are acknowledged.


Pass-through
------------

The value that ``pt_in`` shows at a rising ``clk`` edge is shown on
``pt_out`` at the third rising edge after it (three flop stages). The
pass-through has no reset and no clock gate, and works the same during and
after a reset of either domain. In shift mode its flops are part of the scan
chains.


Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 70

   * - address
     - name
     - access
     - contents
   * - 0x00
     - ID
     - RO
     - [31:16] 0x474D, [15:8] version 2, [7:0] ``WALKERS``
       (0x474D0230 at 48 walkers). Release 1.1 reads version 1.
   * - 0x04
     - CMD
     - WO, reads 0
     - [3:0] opcode, other bits ignored. A write starts a command or is
       refused.
   * - 0x05
     - ARG0
     - RW
     - Argument 0, 32 bits.
   * - 0x06
     - ARG1
     - RW
     - Argument 1, 32 bits.
   * - 0x07
     - ARG2
     - RW
     - Argument 2, 32 bits.
   * - 0x08
     - STATUS
     - RO
     - See below.
   * - 0x09
     - RESULT0
     - RO
     - Result 0 of the last command that ended.
   * - 0x0A
     - RESULT1
     - RO
     - Result 1 of the last command that ended.

STATUS fields (other bits read 0):

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - bits
     - field
     - meaning
   * - [0]
     - running
     - A command has been started and has not ended.
   * - [1]
     - done
     - The last command ended, or the last CMD write was refused.
   * - [7:4]
     - code
     - Status code of the last command that ended, or 1 after a refused CMD
       write.
   * - [8]
     - core down
     - The core is in reset or initialising the tables (synchronised, at
       most four ``mgmt_clk`` cycles behind the core).
   * - [9]
     - core busy
     - The core is executing a command (synchronised, at most four
       ``mgmt_clk`` cycles behind the core).

The ARG, STATUS and RESULT registers are 0 after a management reset.


Commands
--------

A command is started by writing its opcode to CMD. The arguments are copied
from ARG0 to ARG2 at that write, and the ARG registers may be rewritten at once
for the next command. A CMD write is refused (code 1) when a command is
running, when the core is still executing a command, when the core is down,
or when ARG0, ARG1 and ARG2 have not each been written since the last
management reset (the power-up reset included). The block then sets done and
code 1 and leaves running and the result registers as they were. A refused
CMD write starts nothing. A CMD write that met a management reset may still
have started its command before the reset and read code 1 after it (see Where
requests meet), so the host must check the table before it repeats one.

An admitted CMD write sets running and clears done. When the command ends,
running clears, done sets, and code, RESULT0 and RESULT1 take its results. The
command has ended when running reads 0. The results are defined only for code
0, and for READ_HEAD and READ_ENTRY also for code 4. Command latency is not
fixed, because commands share the tables with traffic and an insert or delete
walks the chain.

.. list-table::
   :header-rows: 1
   :widths: 4 15 17 19 13 16 16

   * - op
     - name
     - ARG0
     - ARG1
     - ARG2
     - RESULT0
     - RESULT1
   * - 1
     - INSERT
     - [10:0] group
     - [8:0] port, [11:9] queue, [29:12] encapsulation index
     - [11:0] VLAN, [12] source prune, [13] suspended
     - new entry pointer
     - new entry count
   * - 2
     - DELETE
     - [10:0] group
     - [8:0] port, [29:12] encapsulation index
     -
     - pointer of the removed entry
     - new entry count
   * - 3
     - READ_HEAD
     - [10:0] group
     -
     -
     - [25:0] h, corrected
     - [0] corrected, [1] uncorrectable
   * - 4
     - READ_ENTRY
     - [11:0] pointer
     -
     -
     - d[31:0], corrected
     - [24:0] d[56:32], [30] corrected, [31] uncorrectable
   * - 5
     - CORRUPT_HEAD
     - [10:0] group
     - flip mask over the 32-bit stored word
     -
     -
     -
   * - 6
     - CORRUPT_ENTRY
     - [11:0] pointer
     - flip mask over stored bits [31:0]
     - flip mask over stored bits [63:32]
     -
     -
   * - 7
     - READ_COUNTER
     - [3:0] index
     - [0] clear
     -
     - counter value
     -
   * - 8
     - SET_CREDITS
     - [6:0] count
     -
     -
     -
     -
   * - 9
     - READ_FREE
     - [2:0] bank
     -
     -
     - [11:0] first free pointer, [21:12] count, [22] closed
     - entries lost in this bank

Argument bits that are not listed are ignored. Result bits that the table
does not list read 0.

- **INSERT** adds an entry to the group after every entry with an equal or
  lower egress port. Entries are allocated from the banks in turn, and after a
  core reset the first eight inserts get pointers 0x000 to 0x007. It ends with
  code 3 when no open free list has an entry.
- **DELETE** removes the first entry in chain order whose egress port and
  encapsulation index both match. The walk stops at the first entry with a
  higher egress port, or at the last entry, and the command then ends with
  code 2. The
  removed entry is reused only after every packet that could still read it
  has left the block.
- **READ_HEAD** and **READ_ENTRY** return the word in corrected form. With an
  uncorrectable word they end with code 4 and return the raw data bits.
- **CORRUPT_HEAD** and **CORRUPT_ENTRY** read the word, correct it, re-encode
  it, invert the bits set in the mask and write it back, for error
  injection. A mask with one bit set gives a correctable word and one with
  two bits set an uncorrectable one. If the word read is already
  uncorrectable, the command ends with code 4 and writes nothing.
- **READ_COUNTER** returns the counter of the given index. With ARG1 bit 0
  set it is a clearing read: the counter is returned and set to zero at one
  ``clk`` edge, and the events counted at that edge stay in the new value.
  The values that successive clearing reads of one counter return therefore
  add up, modulo 2^32, to every event since the counter was last cleared, with
  none lost or counted twice. The sum is exact when the reads come closer
  together than the counter takes to wrap (about 0.95 s for counter 3 at four
  copies a cycle, 0.48 s for counters 6 and 7), and a reset breaks it as
  section Resets says. With ARG1 bit 0 clear the counter is only read. An index
  above 11 ends with code 7 and clears nothing.
- **SET_CREDITS** sets the four lanes' credit counters to the given count
  (see Where requests meet).
- **READ_FREE** returns the state of a bank's free list. The pointer is not
  defined when the count is 0.

INSERT and DELETE end with code 4, before writing anything, when they read an
uncorrectable head or entry. So does INSERT when the free-list entry it would
take is uncorrectable. That free list is then closed and its remaining entries
are counted as lost. The list reopens when an entry removed from that bank by
a later DELETE is released to it. An INSERT or DELETE whose walk would read a
4,097th entry ends with code 4 and writes nothing. No command rewrites an
uncorrectable head or chain entry. Only a core reset, which empties every
group, clears it.

.. list-table::
   :header-rows: 1
   :widths: 8 25 67

   * - code
     - name
     - meaning
   * - 0
     - OK
     - The command completed.
   * - 1
     - REFUSED_BUSY
     - The CMD write was refused and started nothing.
   * - 2
     - NOT_FOUND
     - DELETE found no matching entry.
   * - 3
     - TABLE_FULL
     - INSERT found no open free list with an entry.
   * - 4
     - UNCORRECTABLE
     - An uncorrectable head or entry was read, or an INSERT or DELETE walk
       would read a 4,097th entry.
   * - 5
     - ABORTED_CORE_RESET
     - A core reset ended the command.
   * - 6
     - BAD_OPCODE
     - The opcode was 0 or above 9. Nothing was done.
   * - 7
     - BAD_ARGUMENT
     - An argument was out of range (READ_COUNTER index above 11). No
       counter is cleared, and the command counts in counter 11.


Counters
--------

Each counter is 32 bits, wraps, is read with READ_COUNTER, and is cleared by a
core reset and by a clearing READ_COUNTER of its own index. A clearing read
of one counter leaves the other eleven as they are.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - index
     - counts
   * - 0
     - descriptors taken
   * - 1
     - descriptors dropped because the head was empty
   * - 2
     - descriptors dropped because the head was uncorrectable
   * - 3
     - copies shown on ``rep_valid``, all lanes
   * - 4
     - walks ended at an uncorrectable entry
   * - 5
     - walks ended at the 4,096-entry limit
   * - 6
     - entry reads corrected, by walks and commands
   * - 7
     - entry reads uncorrectable, by walks and commands
   * - 8
     - head reads corrected, by descriptors and commands
   * - 9
     - head reads uncorrectable, by descriptors and commands
   * - 10
     - free entries lost when a free list closed
   * - 11
     - commands ended with a code other than 0, refusals and aborts excluded

Each entry read that returns from a bank is counted in 6 or 7 when it needed
correction or failed. A walk ends at the 4,096-entry limit when it would read
a 4,097th entry, which only a damaged chain allows.


Resets
------

A core reset (``rst_n`` low) is seen at the ports as follows.

- ``desc_ready`` falls with ``rst_n``, and no descriptor is taken while
  ``rst_n`` is low. It stays low after ``rst_n`` rises until the tables are
  initialised, and rises by the 520th rising ``clk`` edge after ``rst_n``
  rises.
- Copies already loaded keep appearing on ``rep_valid`` until the synchronised
  reset reaches the lanes, which is no later than the fourth rising ``clk``
  edge after ``rst_n`` falls (one more if a synchroniser resolves late). They
  are real copies and hold credits. After that ``rep_valid`` stays low until
  new descriptors are taken.
- Packets in the block are lost, possibly after some of their copies have
  left, and every group is empty after the reset. The counters read 0.
- Credits returned during and after the reset are counted, and the lanes keep
  their credits.
- STATUS shows core down from shortly after ``rst_n`` falls until the tables
  are initialised. A running command ends with code 5. A CMD write in that
  time is refused with code 1.
- A clearing READ_COUNTER that the reset ends returns nothing (code 5), and
  every counter reads 0 after the reset, whether or not the clear had taken
  place.

A management reset (``mgmt_rst_n`` low) is seen as follows.

- ``reg_ack`` falls with ``mgmt_rst_n``. An access in progress is lost and
  must be repeated. No request is acknowledged while the port is in reset.
- A request raised while ``mgmt_rst_n`` is low, or in the first cycle after
  it rises, is held by the host under the handshake and is served once the
  port is out of its synchronised reset.
- The registers read their reset values, and CMD writes are refused until
  ARG0 to ARG2 have each been written again. A command that was running goes on
  in the core, changes the table and loses its result. Until it ends, STATUS
  shows core busy and CMD writes are refused. A clearing READ_COUNTER that
  runs on through the reset still clears its counter, and the value it read
  is lost with the result.
- Descriptors, copies, credits and counters are not affected.

Both resets low together are the power-up reset. It does all of the above and
also sets the credits of all four lanes to 32.

Both clocks must run during a reset. ``rst_n`` must be low for at least 4
``clk`` cycles, ``mgmt_rst_n`` for at least 4 ``mgmt_clk`` cycles, and both
together for at least 8 ``mgmt_clk`` cycles at power-up.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - A command writes an entry that a walk reads.
     - The two never use a macro in the same cycle, and the command goes
       first. The walk reads the word as it is at the edge its read reaches
       the macro. Because a new entry is written before anything points to
       it, and an unlink before the entry is freed, each walk sees every
       change either wholly or not at all. No entry is lost or sent twice.
   * - A command changes a group while packets of that group are walked.
     - Each packet taken while the command runs gets copies for the old
       chain or the new one, change by change. A packet taken after the
       command has ended gets copies for the new chain.
   * - DELETE removes an entry that a walk holds or is about to read.
     - A packet that read the entry's predecessor before the unlink sends the
       copy of the removed entry and goes on to its old successor. A packet
       taken at or after the unlink does not. The entry is not reused while
       any packet that was in the block at the unlink remains.
   * - A command needs a head and a descriptor is offered.
     - The command wins. ``desc_ready`` is low for one edge per head access
       of the command. No descriptor is lost, and a command completes under a
       descriptor every cycle.
   * - Two descriptors of one group.
     - Both walk the chain. The second is linked behind the first and leaves
       the block after it.
   * - Copies of two packets of one group to one egress port.
     - They leave in the order the descriptors were taken. The first packet's
       copy is on ``rep_valid`` at an earlier edge than the second's, on the
       same lane or not.
   * - Copies of one group to different ports, or of different groups to one
       port.
     - The order is free.
   * - Copies of one packet.
     - They leave in chain order on one lane.
   * - A credit return and a copy on one lane in one cycle.
     - Both count, and the lane's credit count is unchanged.
   * - Credit returns during a reset of one domain.
     - They are counted. Returns during the power-up reset are dropped, and
       the count restarts at 32.
   * - A CMD write while the core is down (reset or initialisation).
     - Refused with code 1.
   * - A core reset while a command runs.
     - The command ends with code 5, whatever it had written. The tables are
       then initialised anyway.
   * - A management reset while a command runs.
     - The command completes in the core and its result is lost. CMD writes
       are refused until STATUS shows core busy low and ARG0 to ARG2 have
       each been written again. Whether a CMD write
       acknowledged just before the reset ran can be seen only in the table.
   * - A management reset while the host holds a CMD write, or after the
       block raised ``reg_ack`` for it and before the host saw it.
     - The write is served again after the reset and refused with code 1,
       since no argument has been written since the reset. Nothing runs on
       the cleared arguments. A write that the block took before its
       synchronised reset acted may have run once, and STATUS then still
       reads code 1.
   * - A CMD write while a command runs.
     - Refused with code 1, and done is set. The running command, its
       arguments and the result registers are not affected, and when it ends
       its own code replaces code 1.
   * - ARG writes while a command runs.
     - Allowed. The command uses the arguments copied at its CMD write.
   * - SET_CREDITS with copies outstanding.
     - Each counter takes the new count at one edge, and credits returned
       later for copies shown before are added to it, so the lanes then hold
       more credits than the egress queue manager has buffers. Whether a
       return or a copy at the loading edge is counted is not defined.
       SET_CREDITS must be used only while no copy is outstanding.
   * - CORRUPT_HEAD or CORRUPT_ENTRY on a word that a walk reads.
     - The walk reads the old or the new word. An uncorrectable entry ends
       the walk and an uncorrectable head drops the descriptor, both counted.
   * - READ_COUNTER without the clear flag and an event in the same cycle.
     - Whether the event is included is free.
   * - A clearing READ_COUNTER and an event of that counter in the same
       cycle.
     - The event is counted exactly once, either in the value returned or in
       the value that the counter keeps after the clear. Which of the two is
       free. The sum of the values returned by successive clearing reads,
       plus a final read, equals the number of events.
   * - A descriptor or a credit in the first cycle after a core reset.
     - The descriptor waits, because ``desc_ready`` stays low through the
       initialisation. The credit is counted.
   * - A register access in the first cycle after a reset.
     - After a core reset it is served at once and STATUS shows core down.
       After a management reset it is served once the port is out of reset.
       A CMD write is then refused with code 1, because ARG0 to ARG2 have
       not been written since the reset.
