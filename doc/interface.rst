Pontoise-TSP interface
======================

The block has one clock, one reset, a west link from the receive AFE, an east
link to the touch processor and the scan ports. Every west input has its own
pin flop with no logic in front of it, and every output comes straight from a
flop. All signals are sampled and driven on the rising edge of ``clk_core``.

Two flops also see the west inputs of the current cycle: ``afe_ready`` and the
demodulator's step enable take ``afe_valid``, ``afe_cfg``, the opcode and the
row bits [5:3] through a few gates. From release 1.7 two more do: the
register of STATUS.QUEUE_STALL's cause takes ``afe_valid``, ``afe_cfg`` and
the opcode as ``afe_ready`` does, and the sticky bit takes ``afe_valid``. The rules for ``afe_ready`` below answer a
transfer in the very next cycle, which leaves no time for a pin flop in
between. ``scan_en`` and ``test_mode`` drive the clock gates, scan muxes and
reset bypass directly, and ``rst_core_n`` enters the reset synchronizer.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Edge
     - Function
   * - ``clk_core``
     - in
     - west
     - 120 MHz core clock (25 MHz in scan shift)
   * - ``rst_core_n``
     - in
     - west
     - reset, active low, asynchronous, acts at rising edges of ``clk_core``, at least 2 cycles
   * - ``afe_valid``
     - in
     - west
     - a transfer is offered
   * - ``afe_cfg``
     - in
     - west
     - the transfer is a configuration packet, else a sample beat
   * - ``afe_data[95:0]``
     - in
     - west
     - eight 12-bit samples, or a packet
   * - ``afe_ready``
     - out
     - west
     - the block accepts a transfer in this cycle
   * - ``tp_valid``
     - out
     - east
     - a word is sent in this cycle
   * - ``tp_kind``
     - out
     - east
     - 0 for a row word, 1 for a readback word
   * - ``tp_tag[11:0]``
     - out
     - east
     - row tag or readback tag
   * - ``tp_data[63:0]``
     - out
     - east
     - the word
   * - ``scan_en``
     - in
     - west
     - scan shift enable, 0 in function
   * - ``test_mode``
     - in
     - west
     - test mode, 0 in function
   * - ``scan_in[7:0]``
     - in
     - west
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - east
     - scan chain outputs

West link
---------

A transfer takes place in each cycle in which ``afe_valid`` and ``afe_ready``
are both high. ``afe_valid`` may be high in any cycle, and the AFE must hold
the transfer until it is accepted. ``afe_ready`` does not depend on
``afe_valid`` in the same cycle.

A sample beat (``afe_cfg`` low) carries channel 8b+j in bits 12j+11 to 12j,
where b is the beat's position in its instant (0 to 3, counted from the start
of the burst). A burst of N instants is 4N beats.

``afe_ready`` is low in these cycles only:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Cause
     - Cycles
   * - reset
     - from the third rising edge of ``clk_core`` after ``rst_core_n`` falls
       to the fourth rising edge after it rises (specification, Clocks, reset
       and modes)
   * - burst-start packet with a row of 0 to 55 accepted in cycle c
     - c + 1 (a rejected burst-start packet leaves ``afe_ready`` high)
   * - LANES = 4, any sample beat accepted in cycle c, inside a burst or not
     - c + 1
   * - last sample beat of a burst accepted in cycle 0
     - 1 to 4 at LANES = 8, 1 to 5 at LANES = 4
   * - request queue full (see Configuration requests)
     - each cycle that starts with 4 requests queued, or 4 readback words owed

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet is one transfer with ``afe_cfg`` high. Bits that a
packet does not use are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Field
     - Bits
     - Use
   * - opcode
     - [95:92]
     - 1 burst start, 2 register write, 3 register read, 4 memory write,
       5 memory read; any other value is a bad packet
   * - memory
     - [91:90]
     - 0 frame I, 1 frame Q, 2 baseline, 3 image
   * - address
     - [88:80]
     - register address in [87:80], memory word address in [88:80]
   * - tag
     - [79:68]
     - returned with the readback word
   * - data
     - [63:0]
     - register data in [31:0], memory data in [63:0], row index in [5:0]

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Packet
     - Effect
   * - burst start
     - Opens a burst for the row in [5:0] (0 to 55) and takes BURST_LENGTH,
       NCO_START and NCO_STEP. A row above 55 is rejected (STATUS.ROW_REJECTED)
       and changes nothing else.
   * - register write
     - Writes the register at once.
   * - register read
     - Takes the register's value at once and queues a readback word.
   * - memory write
     - Queues a write of the 64-bit word.
   * - memory read
     - Queues a read, whose word is returned as a readback word.

Registers
~~~~~~~~~

Registers are 32 bits wide. Bits that a register does not define read 0
and are ignored on a write. A write to a read-only register is ignored. A read or write of an address
that is not listed sets STATUS.BAD_PACKET, and such a read returns 0.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 16 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x54535019
     - [31:8] block identifier 0x545350, [7:0] REVISION (revision values below)
   * - 0x01
     - LANES
     - RO
     - 8
     - [3:0] number of demodulator lanes
   * - 0x02
     - CONTROL
     - RW
     - 0
     - [0] AVERAGE: average each row with its previous image
   * - 0x03
     - BURST_LENGTH
     - RW
     - 256
     - [10:0] instants in a burst, 64 to 1024. A write whose field [10:0] is
       outside that range is rejected, keeps the old value and sets
       STATUS.LENGTH_REJECTED.
   * - 0x04
     - NCO_START
     - RW
     - 0
     - [15:0] drive phase of the first instant
   * - 0x05
     - NCO_STEP
     - RW
     - 0
     - [15:0] drive phase step per instant
   * - 0x06
     - STATUS
     - RW1C
     - 0
     - [0] LENGTH_REJECTED, [1] BURST_ABANDONED, [2] ROW_REJECTED,
       [3] BAD_PACKET (sticky, write 1 to clear); [4] BURST_OPEN (read-only,
       1 from the cycle after a burst-start packet is accepted until the
       burst's last sample beat); [5] ROW_CLIPPED (sticky, write 1 to
       clear, from release 1.4), set by each row word sent with tag bit 4;
       [6] QUEUE_STALL (sticky, write 1 to clear, from release 1.7), set
       by each cycle in which ``afe_valid`` is high while the
       request queue holds ``afe_ready`` low
   * - 0x07
     - DROPPED_BEATS
     - RW
     - 0
     - [15:0] sample beats accepted outside a burst, saturating at 65,535.
       A read leaves it unchanged, and any write clears it.
   * - 0x40 to 0x60
     - PHASE_CODE_0 to PHASE_CODE_32
     - RW
     - 0
     - [9:0] phase code of value v at address 0x40 + v

ID.REVISION tells one signed-off layout from another, while the block
identifier in bits [31:8] stays. Releases 1.0 to 1.2 had no revision field
and read 0x54535001. Release 1.3 reads 0x13, and every later signed-off
layout, whether a new base, a functional ECO or a metal-only ECO, takes the
next unused value. Values never wrap, so 0x01 to 0x12 are never used again.
A value counts as used once a layout that reads it has passed sign-off,
released or not. The metal-only dry run on release 1.3 passed sign-off with
0x14, so release 1.4 reads 0x15. Release 1.5, a new base layout of the
sources after release 1.4, reads 0x16, so an ECO of release 1.5 takes
0x17. Release 1.8, a new base layout of the sources after release 1.7,
reads 0x19. The register table gives the sources' value.

.. list-table:: Revision values
   :header-rows: 1

   * - Layout
     - ID
   * - releases 1.0, 1.1 and 1.2
     - 0x54535001
   * - release 1.3
     - 0x54535013
   * - metal-only dry run on release 1.3 (signed off, not released)
     - 0x54535014
   * - release 1.4
     - 0x54535015
   * - release 1.5
     - 0x54535016
   * - release 1.6
     - 0x54535017
   * - release 1.7 (metal-only ECO on release 1.6)
     - 0x54535018
   * - release 1.8
     - 0x54535019

When registers take effect
~~~~~~~~~~~~~~~~~~~~~~~~~~

* BURST_LENGTH, NCO_START and NCO_STEP are taken by each accepted burst-start
  packet. A write during a burst reaches the next burst.
* CONTROL.AVERAGE and PHASE_CODE_0 to 32 are taken at each row's snapshot. A
  write accepted before a burst's last sample beat reaches that row. A write
  accepted after it reaches the next row, because ``afe_ready`` stays low until
  the snapshot has been taken.
* STATUS.ROW_CLIPPED is set by every row word on the east port (``tp_valid``
  high, ``tp_kind`` low) whose tag bit 4 is 1. A register read accepted in
  the same cycle as that word, or later, returns the bit set, unless a
  STATUS write with bit 5 set was accepted after the word. A read accepted
  in the cycle before the word returns the earlier value.
* A STATUS write with bit 5 set, accepted in cycle t, clears the words sent
  up to cycle t, which are those that a read accepted in cycle t would
  report. A clipped word on the east port in cycle t + 1 sets the bit at the
  same clock edge at which the write clears it, and the bit stays set. A
  write with bit 5 clear leaves the bit as it is, and reset clears it.
* The link accepts one packet a cycle, so a clipped word sent between a
  STATUS read and the write that follows it is cleared unreported if that
  write sets bit 5 regardless. To lose no word, write back exactly the
  sticky bits that the read returned as 1.
* Layouts with REVISION 0x15 or later have ROW_CLIPPED. Before them, bit 5
  reads 0 and a write to it is ignored.

STATUS.QUEUE_STALL tells the firmware that readback traffic held the AFE. A
cycle is a queue stall when ``afe_valid`` is high and ``afe_ready`` is low
because the cycle starts with 4 requests queued or 4 readback words owed
(the last cause in the table of the West link). Each queue stall sets the bit
at the clock edge that ends the cycle.

* Only the queue cause sets the bit. A cycle in which ``afe_ready`` is low
  for reset, a burst-start packet, LANES = 4 or a burst's last sample beat
  leaves it as it is, with ``afe_valid`` high or low. The queue cause counts
  whatever else holds ``afe_ready`` low in the same cycle, but with these
  rules it never shares a cycle with another cause. The queue and the owed
  words fill only through an accepted request, and a cycle that follows an
  accepted request is free of the other causes, which each follow an
  accepted packet or beat, or reset, which empties the queue.
* A register read takes its value when it is accepted, and no transfer is
  accepted in a queue stall. A STATUS read accepted in any cycle after a
  queue stall returns the bit set, unless a STATUS write with bit 6 set was
  accepted after the stall, so the first read that reports a stall is the
  first one accepted when ``afe_ready`` is high again.
* A STATUS read accepted before the stall returns the bit as it was then,
  although its readback word waits in the queue behind the requests that
  caused the stall and reaches the east port after it. This holds for the
  request whose acceptance filled the queue, too. The next STATUS read
  reports the stall.
* A STATUS write with bit 6 set, accepted in cycle t, clears the stalls up
  to cycle t, which are those that a read accepted in cycle t would report.
  Cycle t + 1 cannot be a stall: ``afe_ready`` was high in cycle t, so
  cycle t started with fewer than 4 requests queued and 4 words owed, and
  the write is not a request, so cycle t + 1 starts with no more. The
  earliest stall after the write is in cycle t + 2, and it sets the bit
  again. A set and a clear therefore never fall on the same clock edge.
  The logic lets the set win, as for ROW_CLIPPED. A write with bit 6 clear
  leaves the bit as it is.
* Reset clears the bit. The queue is empty after reset, so the first access
  after reset finds the bit clear: a STATUS read returns 0 in bit 6, even if
  ``afe_valid`` was high while ``afe_ready`` was held low by the reset.
* Layouts with REVISION 0x18 or later have QUEUE_STALL. Earlier layouts read
  0 in bit 6 and ignore a write to it.

Configuration requests
~~~~~~~~~~~~~~~~~~~~~~

Register reads, memory writes and memory reads enter one request queue of 4
entries and are performed in the order in which they were accepted, whatever
their kind. A register
read takes its value when it is accepted. A memory access is performed only
outside a row's memory window, which runs from the row's snapshot to its last
image write (cycles 4 to 52 after the last beat at LANES = 8, 5 to 53 at
LANES = 4). Each read owes one readback word, and at most 4 can be owed at a
time. ``afe_ready`` is low in any cycle that starts with 4 requests queued or
4 readback words owed, so no request is ever lost and the AFE waits instead.

A request counts as queued from the cycle after its handshake to the cycle in
which it leaves the queue for its memory access or its readback. A request
leaves the queue in the second cycle after its handshake at the earliest.
Requests leave one a cycle, in the order of acceptance, each in the first
cycle that the memory window and the row words allow. A read counts
as owed from the cycle after its handshake to the cycle before its readback
word is on the east port. A readback word reaches the east port 4
cycles after its request leaves the queue, whatever its kind. A read leaves
the queue only when the cycle 4 later, in which its word reaches the east
port, holds no row word.

The outcome is fixed by the order of acceptance on the west link:

* A memory access accepted before a row's last sample beat is performed
  before any of that row's memory accesses.
* A memory access accepted after a row's last sample beat is performed after
  all of that row's memory accesses.
* Requests are performed in the order of acceptance, so a read after a write
  of the same word returns the new data, and readback words leave in the
  order of their requests.

Every word of every memory can be written and read by configuration. The
words that no row uses (504 to 511 of the frame memories, 448 to 511 of the
baseline and image memories) behave as plain storage.

East link
---------

The east link has no backpressure, and the touch processor takes every word.
``tp_kind``, ``tp_tag`` and ``tp_data`` are zero in every cycle in which
``tp_valid`` is low. A reset clears the east outputs at the rising edge at
which it takes effect, the third after ``rst_core_n`` falls, so they change
only at rising edges of ``clk_core``. Words launched before that edge are
sent as usual, and every east output is zero from it until the block sends
again after the reset.

A row is sent as 8 row words on consecutive cycles, word 0 first, 45 cycles
after the handshake of the burst's last sample beat (46 at LANES = 4). Word w
holds channels 4w to 4w+3, channel 4w+m in bits 16m+15 to 16m.

.. list-table:: Row tag
   :header-rows: 1

   * - Bits
     - Field
   * - [11:6]
     - row index
   * - [5]
     - 0
   * - [4]
     - 1 when the result ``a_k`` of a channel of the word was above 32767
       or below -32768, before saturation
   * - [3]
     - 1 when the row was averaged with its previous image
   * - [2:0]
     - word index

Bit 4 was added in release 1.2, and release 1.1 sends 0 in it. The
specification (Spreading and output) defines when a channel is clipped.

A readback word has ``tp_kind`` = 1, all 12 bits of the request's tag, and
the register value (zero-extended) or the memory word as data. Readback words
leave in the order of their requests, in cycles that no row word uses, so a
readback never delays a row.

The words on the east link are defined in function mode only. While
``scan_en`` or ``test_mode`` is high the memories are disabled, and a
readback of a memory word returns no defined value.

Collisions and their outcome
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - register write to a phase code or CONTROL while a row uses it
     - The row uses the copy taken at its snapshot. Writes accepted before the
       row's last sample beat reach it, later ones reach the next row.
   * - register write to BURST_LENGTH, NCO_START or NCO_STEP during a burst
     - Reaches the next burst-start packet.
   * - memory write to a word that a row reads or writes
     - Ordered by acceptance against the row's last sample beat, as above.
   * - memory access against the row schedule
     - Waits in the request queue until the row's memory window ends. The
       row's schedule never moves.
   * - readback against a row on the east port
     - The row words are sent on their cycles; the readback word waits.
   * - full request queue or 4 readback words owed
     - ``afe_ready`` is low until there is room. Nothing is dropped.
       From release 1.7 each such cycle with ``afe_valid`` high sets
       STATUS.QUEUE_STALL.
   * - packet during priming
     - At LANES = 8 and 4, the cycle after a burst-start packet accepts
       nothing. A packet in the second priming cycle is handled normally.
   * - packet during flush
     - Not accepted: ``afe_ready`` is low until the snapshot.
   * - burst-start packet inside a burst
     - The open burst is abandoned with no output and no memory write, the new
       burst starts from its first beat, and STATUS.BURST_ABANDONED is set.
   * - burst-start packet with a row above 55
     - Rejected, STATUS.ROW_REJECTED is set, an open burst continues.
   * - sample beat outside a burst
     - Accepted, dropped and counted in DROPPED_BEATS.
   * - BURST_LENGTH write outside 64 to 1024
     - Rejected, the old value stays, STATUS.LENGTH_REJECTED is set.
   * - unknown opcode or register address
     - Ignored (a read returns 0), STATUS.BAD_PACKET is set.
   * - STATUS write with bit 5 set against a clipped row word
     - A word on the east port in the cycle after the write's acceptance, or
       later, sets ROW_CLIPPED again, since the set wins at the shared clock
       edge (see When registers take effect).
   * - first frame after reset
     - A row is averaged only once its own image has been written since the
       reset. Until then tag bit 3 is 0 and the row is not averaged.
   * - reset during a row
     - The row is lost. Words sent before the reset takes effect stay sent,
       and no further word of it is sent. Queued requests and owed readback
       words are dropped. Each frame and image word of the row keeps its old
       value or takes the row's new one, and every other memory word keeps
       its value.
