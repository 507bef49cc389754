Interface specification
=======================

Safflower-ITS is the interrupt translation service of one 32-core quadrant. Devices post
messages that carry a 16-bit device ID and a 16-bit event ID. The block translates each
message through a device table and an interrupt translation table (ITT) in memory, both
cached on chip, and through a collection table held in registers. The result is an
interrupt number and a target core, and the block sets that interrupt's bit in the core's
2,048-bit pending bitmap. Pending interrupts are delivered to the cores, lowest number
first, under a credit scheme of two interrupts per core. Translation-table entries that
are not cached are read from memory through a 128-bit AXI4 read master. Software programs
the block and invalidates its caches through a register port on its own clock.

This document states what is seen at the ports and registers. The architecture and its
derivations are in the Implementation plan.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Clock
     - Frequency
     - Use
   * - ``clk``
     - 850 MHz (1176 ps)
     - Message, AXI4 and delivery ports, and all processing.
   * - ``cfg_clk``
     - 100 MHz
     - Register port. It is asynchronous to ``clk`` and may have any phase.

In scan shift (``scan_en`` high) both clocks run at 100 MHz. The signal ports other than the
resets and the scan ports are synchronous to the clock named in the port table, and are
sampled or change at that clock's rising edge.


Ports
-----

The reset column gives the value that an output holds while the logic of its clock domain
is in reset. Outputs shown as *undefined* carry no meaning while the valid or acknowledge
of their interface is low, and a testbench must not check them then. Inputs have no reset
value.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 9 12 45

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Main clock.
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Reset of the ``clk`` domain, active low.
   * - ``cfg_clk``
     - in
     - 1
     -
     -
     - Register-port clock.
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     -
     - Reset of the ``cfg_clk`` domain, active low.
   * - ``msg_valid``
     - in
     - 1
     - clk
     -
     - A message is offered.
   * - ``msg_ready``
     - out
     - 1
     - clk
     - 0
     - The block can take a message.
   * - ``msg_device_id``
     - in
     - 16
     - clk
     -
     - Device ID of the message.
   * - ``msg_event_id``
     - in
     - 16
     - clk
     -
     - Event ID of the message.
   * - ``m_axi_arvalid``
     - out
     - 1
     - clk
     - 0
     - A read address is offered.
   * - ``m_axi_arready``
     - in
     - 1
     - clk
     -
     - The interconnect takes the read address.
   * - ``m_axi_arid``
     - out
     - 6
     - clk
     - undefined
     - Read ID.
   * - ``m_axi_araddr``
     - out
     - 48
     - clk
     - undefined
     - Read address, aligned to 16 bytes.
   * - ``m_axi_arlen``
     - out
     - 8
     - clk
     - 0
     - Constant 0 (one beat).
   * - ``m_axi_arsize``
     - out
     - 3
     - clk
     - 4
     - Constant 4 (16 bytes).
   * - ``m_axi_arburst``
     - out
     - 2
     - clk
     - 1
     - Constant 1 (INCR).
   * - ``m_axi_arcache``
     - out
     - 4
     - clk
     - 0
     - Constant 0.
   * - ``m_axi_arprot``
     - out
     - 3
     - clk
     - 0
     - Constant 0.
   * - ``m_axi_rvalid``
     - in
     - 1
     - clk
     -
     - A read beat is offered.
   * - ``m_axi_rready``
     - out
     - 1
     - clk
     - 0
     - The block takes read beats. High whenever the ``clk`` domain is out of reset and
       out of the initialization sweep.
   * - ``m_axi_rid``
     - in
     - 6
     - clk
     -
     - ID of the beat.
   * - ``m_axi_rdata``
     - in
     - 128
     - clk
     -
     - Read data, little-endian.
   * - ``m_axi_rresp``
     - in
     - 2
     - clk
     -
     - Response. Any value other than 0 (OKAY) is an error.
   * - ``m_axi_rlast``
     - in
     - 1
     - clk
     -
     - Must be high with every beat. A beat with it low is treated as an error.
   * - ``dlv_valid``
     - out
     - 1
     - clk
     - 0
     - An interrupt is offered to a core.
   * - ``dlv_ready``
     - in
     - 1
     - clk
     -
     - The receivers take the interrupt.
   * - ``dlv_core``
     - out
     - 5
     - clk
     - undefined
     - Target core.
   * - ``dlv_intid``
     - out
     - 11
     - clk
     - undefined
     - Interrupt number.
   * - ``dlv_credit``
     - in
     - 32
     - clk
     -
     - Bit c high for one cycle returns one credit of core c.
   * - ``csr_req``
     - in
     - 1
     - cfg_clk
     -
     - Register request.
   * - ``csr_write``
     - in
     - 1
     - cfg_clk
     -
     - 1 for a write, 0 for a read.
   * - ``csr_addr``
     - in
     - 8
     - cfg_clk
     -
     - Register index (not a byte address).
   * - ``csr_wdata``
     - in
     - 32
     - cfg_clk
     -
     - Write data.
   * - ``csr_ack``
     - out
     - 1
     - cfg_clk
     - 0
     - Register acknowledge.
   * - ``csr_rdata``
     - out
     - 32
     - cfg_clk
     - undefined
     - Read data, valid while ``csr_ack`` is high after a read.
   * - ``scan_en``
     - in
     - 1
     -
     -
     - Scan shift enable. Held low in functional mode.
   * - ``scan_in``
     - in
     - 16
     -
     -
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     -
     - 0
     - Scan chain outputs. Tied low in the RTL and connected by scan insertion.


Port timing
~~~~~~~~~~~

Each output is driven by a register next to its pin, and each data input is captured in
a register next to its pin. The two ready inputs of the interfaces on which the block sends
(``m_axi_arready`` and ``dlv_ready``) are the exception. Each goes from its pin to the load
enable of the output register and to the pop of the queue behind it, so that the block
changes valid and payload at the transfer edge itself. No output depends combinationally
on an input.

The external delays below are the specification's budgets, for both input and output
ports of each interface, at the slow corner. The share left inside the block is the period
less the external delay and the 35 ps setup uncertainty, before on-chip variation. Inputs
are driven by ``BUFx4_ASAP7_75t_R`` and outputs drive 10 fF. The minimum external delay is
0 for all ports.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 20 32

   * - Interface
     - Ports
     - Clock
     - External delay
     - Left inside the block
   * - Message input
     - ``msg_*``
     - ``clk``
     - 640 ps
     - 501 ps
   * - AXI4 read master
     - ``m_axi_*``
     - ``clk``
     - 530 ps
     - 611 ps
   * - Delivery
     - ``dlv_*``
     - ``clk``
     - 590 ps
     - 551 ps
   * - Register port
     - ``csr_*``
     - ``cfg_clk``
     - 4 ns
     - 5.965 ns
   * - Scan (shift mode)
     - ``scan_*``
     - both, at 10 ns
     - 4 ns
     - 5.965 ns

``rst_n`` and ``cfg_rst_n`` are asynchronous. Each is synchronized inside the block, so it
has no timing budget beyond its minimum low time (see `Resets`_).


Message input
-------------

A message is transferred at each rising edge of ``clk`` at which ``msg_valid`` and
``msg_ready`` are both high. That edge is the acceptance edge of the message and is called
edge 0 below. The block samples ``msg_device_id`` and ``msg_event_id`` at that edge only,
and places no other rule on the sender: ``msg_valid`` may fall without a transfer.

Accepted messages enter a queue and leave it in acceptance order. ``msg_ready`` is low only
while the ``clk`` domain is in reset or in the initialization sweep, and while the queue
cannot take another message. No accepted message is lost except by a reset of ``rst_n``.
While ``CTRL.enable`` is 0 the queue is not read, and the block accepts at least 128 and at
most 130 messages before it holds ``msg_ready`` low.

After a message leaves the queue its translation proceeds independently of the others.
Hits can overtake misses, so the order in which pending bits are set, and the order of
deliveries, follows neither the acceptance order nor the order of messages from one
device.


Translation
-----------

Memory formats
~~~~~~~~~~~~~~

Memory holds little-endian 64-bit entries. The device table has one entry per device at
``DT_BASE + 8 x device ID``. The ITT of a device has one entry (ITE) per event at
``ITT base + 8 x event ID``. Addresses are 48 bits wide and are computed modulo 2^48. Bits
not listed are ignored.

.. list-table:: Device-table entry
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63
     - Valid.
   * - 44:40
     - ITT size S. The ITT holds 2^S events. An event ID E is in range when E >> S is 0.
   * - 39:0
     - ITT base, address bits 47:8. The ITT is 256-byte aligned.

.. list-table:: Interrupt translation entry (ITE)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63
     - Valid.
   * - 16:11
     - Collection (0 to 63).
   * - 10:0
     - Interrupt number (0 to 2047).

An entry is read as one 16-byte beat at the entry address with bits 3:0 cleared. The entry
at an address with bit 3 clear is ``m_axi_rdata[63:0]``, and the entry with bit 3 set is
``m_axi_rdata[127:64]``.

Translation rule
~~~~~~~~~~~~~~~~

A message (device D, event E) is translated as follows. A step that fails drops the
message, which then sets no pending bit and increments ``ERROR_COUNT`` by one.

1. Take the device-table entry of D. It must be valid, and E must be in range.
2. The translation address is A = ``(ITT base << 8) + 8 x E``. The ITE at A must be valid.
3. Take ``COLLECTION[collection]`` from the ITE. It must be valid.
4. Set bit ``interrupt number`` of core ``COLLECTION[collection].core``.

A read that returns an error response, or a beat with ``m_axi_rlast`` low, also drops the
message. The translation uses the cached device-table entry and ITE where they are present,
and memory otherwise, so a change to either in memory is seen only after the matching
invalidation command (see `Commands`_). ``COLLECTION`` is read at step 3, in the cycle in
which the message reaches the collection stage.

Caches
~~~~~~

The caches are seen at the ports only through the reads they save and through the miss
counters. Both are empty after a reset of ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Cache
     - Organization
     - Set index
     - Tag
   * - Device-table cache
     - 64 sets, 4 ways
     - D[5:0]
     - D[15:6]
   * - Translation cache
     - 512 sets, 4 ways
     - A[11:3] XOR A[20:12]
     - A[47:12]

Only a valid entry read with an OKAY response is filled. A device-table entry is not
filled when the message whose miss read it has its event out of range. A fill first looks
for a way with the same tag in its set and overwrites it, so a set never holds two copies
of one entry. Otherwise it takes an invalid way if the set has one, and the choice among
valid ways is free. A translation-cache way also records device ID bits 7:0 of the message
that filled it, which ``INV_DEVICE`` matches.

A message that misses the device-table cache increments ``DT_MISS_COUNT``. A message that
hits it and misses the translation cache increments ``TC_MISS_COUNT``. A message counts at
most one miss, and commands count none. A device-table miss reads the device-table entry
and then the ITE. A translation-cache miss reads the ITE.

A miss reads nothing itself when a walk that is not stale is already waiting for the beat
of the same entry. A device-table miss then waits for a walk of the same device, and a
translation-cache miss for a walk of the same device and event, and each takes the data of
that walk. A miss that comes after the walk's beat has been taken, but before its fill is
written, reads the entry again. Both fills then write the one way that holds the entry.

Waiting is matched by device and event, never by address. When devices A and B share an
ITT, a miss of device B on an ITE that a walk of device A is reading does not wait
for it, and reads the ITE again. The order of the two reads and of the two fills is free,
each message counts its own miss, and both messages are translated with the ITE as read by
their own walks.


Translation-cache parity
~~~~~~~~~~~~~~~~~~~~~~~~

The block protects every translation-cache way with a parity bit. A way is a 64-bit word:
bit 0 valid, bits 36:1 tag, bits 47:37 interrupt number, bits 53:48 collection, bits 61:54
device ID bits 7:0, bit 62 spare (0) and bit 63 parity. A way whose 64 bits hold an odd
number of ones is bad. Bad ways arise only from a fault in a macro, so they are not seen at
the ports except through the counters and the reads that they cause.

Every write of a way makes its 64 bits even. A fill sets bit 63 to the XOR of bits 62:0.
An invalidation, a sweep and the initialization after reset write the way as 0.

Every way that is read is checked. A message lookup reads the four ways of its set, a fill
and ``INV_EVENT`` read the four ways of their set, and the ``INV_DEVICE`` sweep reads eight
ways (two sets) a cycle. A bad way never hits, and its interrupt number and collection are
never used. The outcomes are as follows.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - A message lookup reads a bad way and hits in a good way
     - The message is translated with the good way. Nothing is counted.
   * - A message lookup reads one or more bad ways and misses
     - A translation-cache miss as before, counted in ``TC_MISS_COUNT``, and 1 in
       ``ERROR_COUNT`` for the message. The walk reads the ITE and its fill repairs the
       set. A drop of the same message by its walk (for example an invalid ITE) counts
       in addition.
   * - A message dropped before the translation-cache compare (event out of range)
     - Only the drop is counted, even when its set holds a bad way.
   * - A message that misses the device-table cache
     - Its translation-cache result is not used and nothing is counted for parity.
   * - A fill reads a set with bad ways
     - The fill overwrites a good way with its tag if there is one. Otherwise it takes
       the lowest bad way, ahead of an invalid way and of the victim. In the same write
       every bad way that it does not take is written invalid (valid 0, even parity).
       Nothing is counted.
   * - ``INV_EVENT`` with its event in range reads a set with bad ways
     - Every bad way of the set and every way with the ITE's tag is written as 0.
       Nothing is counted.
   * - ``INV_EVENT`` with its event out of range, or with an invalid entry
     - Nothing is written, bad ways included. Nothing is counted.
   * - The ``INV_DEVICE`` sweep reads a bad way
     - The way is written as 0, whatever its device field. Nothing is counted.
   * - ``INV_ALL``, an ``INV_EVENT`` whose read with ID 63 fails, or a reset of ``rst_n``
     - Every way is written as 0, bad ways too, without a read.
   * - The parity event of a message in the cycle of a clearing write of ``ERROR_COUNT``
     - As for every counter event: the write loads the events of its own cycle.

Only a lookup that misses counts, so a bad way in a set that keeps hitting in its other
ways is never counted. It stays until a fill, an invalidation or a reset writes it.


AXI4 read master
----------------

The block issues single-beat reads only, with the constant fields given in the port table.
``m_axi_arvalid`` stays high with its payload stable until the edge at which
``m_axi_arready`` is high. ``m_axi_rready`` is high whenever the ``clk`` domain is out of
reset and the initialization sweep, so a beat is taken in the cycle it is offered.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``m_axi_arid``
     - Read
   * - 0 to ``TRACKER_DEPTH`` - 1
     - A walk for the message held in that in-flight entry (device-table entry or ITE).
   * - 63
     - The device-table entry read by an ``INV_EVENT`` whose device is not cached.

At most one read is outstanding per ID, and an ID is reused only after the beat of its
previous read has been taken, so beats of different IDs may return in any order. The block
can have ``TRACKER_DEPTH`` + 1 reads outstanding.

A read fetches the 16-byte line that holds its entry, and each line holds two entries (two
device-table entries, or two ITEs of one ITT). The walks of the two entries of a line are
independent, so two walks can read one line at once. At most two reads of one entry are
outstanding at once, with three exceptions. The read of a stale walk can still be
outstanding beside newer reads of its entry. The read with ID 63 of an ``INV_EVENT`` can be
outstanding beside walks that read the same device-table entry. An ITE that several devices
reach through a shared ITT can be read once for each of those devices (see `Caches`_).


Delivery
--------

Pending interrupts and picks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each core c has a 2,048-bit pending bitmap. A successful translation sets one bit, and a
bit that is already set stays set, so several messages for one interrupt can be delivered
once. For a core that has a pending bit and a credit, the block picks the lowest pending
interrupt number, clears its bit and offers it on the delivery port. Cores 8b to 8b+7 form
bank b. Within a bank the cores with work and credit are served round robin, and the four
banks are served round robin onto the port.

An interrupt is transferred at each rising edge of ``clk`` at which ``dlv_valid`` and
``dlv_ready`` are both high. ``dlv_valid`` stays high with ``dlv_core`` and ``dlv_intid``
stable until that edge. ``dlv_ready`` may be low at any time and may depend on
``dlv_valid``, and while it is low no core receives an interrupt.

The following rules hold at the ports for each core c and interrupt number i. They are the
scoreboard rules for delivery.

1. At any edge, the number of deliveries of (c, i) since reset is at most the number of
   messages accepted before that edge that translate to (c, i).
2. Each message that translates to (c, i) is followed by a delivery of (c, i) whose
   transfer comes after that message's pending write, which is at least 9 cycles after
   acceptance. In particular the last delivery of (c, i) comes after the acceptance of the
   last message that translates to (c, i).
3. Interrupts of a core that became pending while it had no credit are delivered in
   ascending order of number once it returns credits.
4. A core that has a pending interrupt and a credit receives a delivery within 256 cycles
   while ``dlv_ready`` is high.

Credits
~~~~~~~

Each core has a credit counter, set to 2 by a reset of ``rst_n``. The counter is decremented
when an interrupt is picked for the core, which is before it is offered on the port, and is
incremented once for each rising edge of ``clk`` at which ``dlv_credit[c]`` is high. At any
edge, therefore, the deliveries to core c since reset exceed the credits it has returned by
at most 2. The counter never exceeds 2. A credit that arrives while the counter is at 2 is
discarded and increments ``ERROR_COUNT``, even when a pick for the same core takes a credit
in that cycle. A receiver that follows the rules below never returns such a credit,
because the pick of each of its interrupts came earlier. Credits of several cores in one
cycle are all counted, and so are their errors.


Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``.

1. The requester raises ``csr_req`` only while ``csr_ack`` is low, with ``csr_write``,
   ``csr_addr`` and ``csr_wdata`` valid.
2. It holds ``csr_req`` high and the other inputs stable until it samples ``csr_ack``
   high. ``csr_req`` must not fall earlier.
3. The block raises ``csr_ack`` when the access is complete. On a read, ``csr_rdata``
   holds the data while ``csr_ack`` is high.
4. The requester lowers ``csr_req`` at any time after it has sampled ``csr_ack`` high.
5. The block lowers ``csr_ack`` after it has sampled ``csr_req`` low. The next request
   may be raised once ``csr_ack`` is low.

No register access is performed while the ``clk`` domain is in reset or in the
initialization sweep. A request that is pending then waits, and is performed after the
sweep.

A register access (any address other than a command) is acknowledged within 10
``cfg_clk`` cycles of the edge at which ``csr_req`` is first sampled high, provided that
the ``clk`` domain is out of reset and the sweep and no orphaned command is running (see
`Resets`_), also when ``csr_req`` is raised while the ``cfg_clk`` side is leaving reset.
``csr_ack`` falls within 10 ``cfg_clk`` cycles of the edge at which ``csr_req`` is first
sampled low. A command is acknowledged when its completion rule is met, which has no upper
bound because it can wait for memory reads. Only one request is in progress at a time, so
at most one command runs.

A request is performed at most once for each acknowledge, and a request whose acknowledge
has risen is never performed again. The only exceptions are the reset cases in
`Resets`_, in which a request that has not been acknowledged can be performed twice.


Registers
---------

The reset values are those loaded by a reset of ``rst_n``. A reset of ``cfg_rst_n`` alone
leaves the registers unchanged. Bits not listed read 0, and writes to them are ignored.
A write to a read-only or unmapped address is ignored and acknowledged. A read of an
unmapped or write-only address returns 0.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 13 54

   * - Index
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x00
     - ``ID``
     - R
     - 0x5AF1_2003
     - Bits 31:16 0x5AF1, bits 15:8 ``TRACKER_DEPTH`` (0x20 at the default depth of 32),
       bits 7:0 revision 0x03 (earlier revisions 0x01 without parity and 0x02 with it).
       A testbench reads the depth here.
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``enable``. While 0, messages are accepted into the queue but none leaves it.
       Commands, walks, replays and deliveries go on.
   * - 0x02
     - ``STATUS``
     - R
     - 0
     - Bit 0 initialization sweep running, bit 1 command running. Both bits read 0
       through the port in practice, because no access is performed during the sweep and
       a request waits while a command runs. This is a known weakness of the register
       map, since software cannot see either state through it.
   * - 0x04
     - ``DT_BASE_LO``
     - RW
     - 0
     - Bits 31:0 are device-table base address bits 39:8.
   * - 0x05
     - ``DT_BASE_HI``
     - RW
     - 0
     - Bits 7:0 are device-table base address bits 47:40.
   * - 0x08
     - ``INV_EVENT``
     - W
     -
     - Bits 31:16 device, bits 15:0 event. Invalidates one translation (see `Commands`_).
   * - 0x09
     - ``INV_DEVICE``
     - W
     -
     - Bits 15:0 device. Invalidates a device and its translations.
   * - 0x0A
     - ``INV_ALL``
     - W
     -
     - Data ignored. Invalidates both caches.
   * - 0x0B
     - ``SYNC``
     - W
     -
     - Data ignored. Waits for the translations in flight.
   * - 0x10
     - ``ERROR_COUNT``
     - RW
     - 0
     - 32-bit count of errors (table below), wrapping. A write of any value clears it.
   * - 0x11
     - ``DT_MISS_COUNT``
     - RW
     - 0
     - 32-bit count of device-table cache misses, wrapping. A write clears it.
   * - 0x12
     - ``TC_MISS_COUNT``
     - RW
     - 0
     - 32-bit count of translation-cache misses, wrapping. A write clears it.
   * - 0x40 + n
     - ``COLLECTION[n]``
     - RW
     - invalid
     - n = 0 to 63. Bit 31 valid, bits 4:0 target core. Reset clears both fields.

A clearing write loads a counter with the events of its own cycle, so no event is lost.
Several events in one cycle are all counted.

.. list-table:: Events counted in ``ERROR_COUNT``
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Increment
   * - Device-table entry not valid, for a message
     - 1 per message
   * - Event ID out of range
     - 1 per message
   * - ITE not valid
     - 1 per message
   * - ``COLLECTION`` entry not valid
     - 1 per message
   * - Error response, or a beat with ``m_axi_rlast`` low, on a read that a message
       needs (each waiting message counts)
     - 1 per message
   * - Credit returned while the core's counter is at 2
     - 1 per credit
   * - A message that hits the device-table cache with its event in range, misses the
       translation cache and has read a bad way
     - 1 per message


Commands
--------

``INV_EVENT``, ``INV_DEVICE``, ``INV_ALL`` and ``SYNC`` are register writes that are
acknowledged on completion. A command enters the translation pipeline at the point where
messages leave the queue. The messages that left the queue before it are covered by the
command: its acknowledge comes only after each of them has set its pending bit or been
dropped. Messages that leave the queue after it are translated after the command's cache
updates and see them. From entry until its cache updates are done, no message leaves the
queue and no cache fill is made. Reads already issued, replays of completed walks, pending
writes and deliveries go on. A walk of a covered message is marked stale at entry. It still
completes its own message with the data that it read, but its fill is discarded.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Command
     - Cache updates
     - Covered messages
   * - ``INV_EVENT``
     - The translation way of ITE address A for (device, event). A is formed from the cached
       device-table entry, or from a read with ID 63 when the device is not cached. That
       read fills nothing. When it returns an error response or a beat with
       ``m_axi_rlast`` low, every translation-cache way is removed, as by ``INV_ALL``, and
       nothing is counted. When the entry is invalid or the event is out of range, nothing
       is invalidated, nothing is counted and the command is acknowledged as usual.
     - Those with the same device and event.
   * - ``INV_DEVICE``
     - The device's device-table way, and every translation way whose recorded device ID
       bits 7:0 match. The translation cache is swept in about 260 cycles, and one cycle
       more for each pair of sets s and s + 256 in which a way is removed, so in about
       515 at most. Ways of other devices with the same low bits are also removed, which
       costs only misses. A way of an ITE that devices share records the device of its
       last fill, so it may stay.
     - Those with the same device.
   * - ``INV_ALL``
     - Both caches, swept in 256 cycles.
     - All.
   * - ``SYNC``
     - None.
     - All.

The point at which a command enters is not visible at the ports. It enters within 30
``clk`` cycles of the first ``cfg_clk`` edge that samples its ``csr_req`` high, when the
``clk`` domain is out of reset and the sweep and no orphaned command runs. The following
hold at the ports.

1. A message accepted after ``csr_ack`` rises for the command is not covered and sees the
   command's updates.
2. A message in the command's scope (Covered messages, above) for which a read was
   issued on the AXI port before ``csr_req`` rose is covered. The acknowledge comes after
   the beat of that read.
3. Any other message accepted before ``csr_ack`` rises may be covered or not. If it is
   translated with an entry that the command invalidates, it uses the old or the new entry.

Software changes the tables as follows. After an ITE is rewritten, ``INV_EVENT`` is written
for its device and event. A change to a device-table entry is followed by ``INV_DEVICE`` or
``INV_ALL`` before software relies on it. ``INV_EVENT`` covers only a rewritten ITE,
because it forms A from the cached device-table entry. A rewritten ITE that several devices
reach through a shared ITT is followed by ``INV_EVENT`` for each of those devices, or by
``INV_ALL``. One ``INV_EVENT`` covers only the walks of its own device and event, and a
walk of another device that read the old ITE can fill it again after that command. A
``COLLECTION`` write needs no command, and takes effect for each message accepted after its
acknowledge. Interrupts already pending stay with the core on which they were set. The
device table is moved by clearing ``CTRL.enable``, writing ``SYNC``, writing ``DT_BASE_LO``
and ``DT_BASE_HI``, writing ``INV_ALL`` and setting ``CTRL.enable``. A change of
``DT_BASE`` outside that sequence may let one walk use a mix of old and new base bits.


Requests that meet
------------------

Where two requests meet on one address or resource, the outcome is as follows. Where the
order is free, either outcome is correct and the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Two pending writes to one bitmap word in consecutive cycles
     - Both bits are set.
   * - A pending write and a pick of the same word
     - The pick takes the lowest bit of the word including the writes made before it.
       A write that lands after the pick is delivered by a later pick. The delivery rules
       hold either way, and the order is free.
   * - A pending write to the bit that is being delivered
     - The interrupt is delivered once or twice, as the delivery rules allow.
   * - Two in-flight messages of one device (and, for an ITE, one event) that miss on
       one entry
     - One read serves both, unless the walk in flight is stale or its beat has already
       been taken. Both are translated.
   * - Misses of two devices that share an ITT on one ITE
     - Neither waits for the other. The ITE is read for each, in either order, and one
       way holds it afterwards.
   * - Walks of the two entries held in one 16-byte line
     - Each reads the line. Order free.
   * - A cache fill and a lookup of the same set
     - Order free. The lookup hits or misses, and the translation is the same.
   * - A fill or an invalidation of a set that holds a bad way, and a message lookup
       of that set
     - Order free. The lookup counts the bad way only if it reads the set before the
       write and misses.
   * - Two fills of one entry
     - One copy remains, and a stale fill is discarded.
   * - A fill against an invalidation of the same entry or set
     - Fills wait while a command updates the caches, and fills of stale walks are
       discarded, so after the acknowledge no cache entry holds data read before the
       command entered.
   * - A command against messages
     - As given in `Commands`_.
   * - A translation that completes in the cycle in which a command enters
     - Order free. The acknowledge follows that translation in both cases.
   * - Message traffic against cache fills and replays
     - A device-table fill takes two cycles in which no message leaves the queue. A
       translation fill takes one to three, because it waits, with the queue held, for
       up to two messages that were read just before it and hit the device-table cache.
       A completed walk takes one only when a message that hits both caches holds the
       collection stage in its cycle. Fills and replays are taken ahead of the queue, so
       misses complete under full message traffic.
   * - A ``CTRL.enable`` write against arriving messages
     - Queue reads start or stop at the ``clk`` edge at which the write is performed.
       Which messages are read before it is free.
   * - A ``COLLECTION`` write against translations
     - As given in `Commands`_.
   * - A counter event against a clearing write
     - As given in `Registers`_.
   * - A credit and a pick for one core in the same cycle
     - As given in `Credits`_.
   * - The in-flight entries or parking slots all used
     - No message leaves the queue until one is free. No message is lost.
   * - An error response, or a beat with ``m_axi_rlast`` low, for a read on which
       several messages wait
     - Each waiting message is dropped and counted. Nothing is filled, so a later
       message reads the entry again.
   * - A register request against a reset
     - As given in `Resets`_.


Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the register port's ``cfg_clk``
side. Both are active low and asynchronous at the pin, and each is synchronized to its
clock inside the block. Each reset must be held low for at least 60 ns, alone or
together with the other, at any phase of either clock. That time covers the synchronizer
and the registered reset tree of its own domain, and the other domain's synchronized copy.
The two resets may overlap in any way and may be released in either order.

No port takes a transfer while the logic behind it is in reset or in the initialization
sweep. The reset reaches the logic a few cycles after the pin falls. In those cycles the
ports still work, and a transfer made then is treated as made before the reset. On the
``clk`` ports a transfer at the fifth rising ``clk`` edge after ``rst_n`` falls is the last
one, and it too is treated as made before the reset.

.. list-table:: Outputs during a reset
   :header-rows: 1
   :widths: 30 35 35

   * - Outputs
     - ``rst_n`` low, and the sweep after it
     - ``cfg_rst_n`` low
   * - ``msg_ready``, ``m_axi_arvalid``, ``m_axi_rready``, ``dlv_valid``
     - 0 from the fifth rising ``clk`` edge after ``rst_n`` falls, until the end of the sweep
     - Unchanged
   * - ``m_axi_arid``, ``m_axi_araddr``, ``dlv_core``, ``dlv_intid``
     - Undefined
     - Unchanged
   * - Constant AXI fields
     - Constant
     - Constant
   * - ``csr_ack``
     - Unchanged. It can still rise up to 36 ns after ``rst_n`` falls (see below).
     - 0 from the fifth rising ``cfg_clk`` edge after ``cfg_rst_n`` falls, until the reset
       ends
   * - ``csr_rdata``
     - Unchanged
     - Undefined
   * - ``scan_out``
     - 0 in functional mode before scan insertion
     - 0 in functional mode before scan insertion

Reset of ``rst_n`` alone
~~~~~~~~~~~~~~~~~~~~~~~~

The whole ``clk`` domain restarts. The message queue is emptied and the messages in it and
in flight are lost. Both caches are invalidated, the pending bits are cleared, walks are
abandoned, the credit counters are set to 2 and the registers take their reset values, so
software must program them again. After ``rst_n`` rises the initialization sweep runs for
256 cycles. ``msg_ready`` and ``m_axi_rready`` are loaded high at the 256th to 300th
rising ``clk`` edge after ``rst_n`` rises, and a message offered in the first cycle in
which ``msg_ready`` is high is accepted.

The register port's ``cfg_clk`` side is not reset. A request that has not been
acknowledged when ``rst_n`` falls, or that is raised while the ``clk`` domain is in reset
or in the sweep, is performed after the sweep and then acknowledged. It is performed on the
registers' reset values, and it may also have been performed before the reset. A command
interrupted by the reset is therefore run again on the empty caches. A request whose
acknowledge had already risen is not performed again, and ``csr_ack`` falls after
``csr_req`` falls as usual, even while the ``clk`` domain is in reset.

The reset takes five ``clk`` cycles to pass the synchronizer and the reset tree, and in
those cycles the ``clk`` side can still complete an access. Its acknowledge level then
needs up to three ``cfg_clk`` cycles to reach ``csr_ack``: one until the synchronizer
samples it, one through the second stage and one to load ``csr_ack``. For a request
completed just before the reset, ``csr_ack`` can therefore still rise up to 36 ns after
``rst_n`` falls (5 x 1.176 ns + 3 x 10 ns = 35.9 ns). The reset clears that level within
the same five cycles, which can be well under one ``cfg_clk`` cycle after it rose, so the
synchronizer can also miss it. The request is then not acknowledged before the reset, and
it is performed again after the sweep.

Reset of ``cfg_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the ``cfg_clk`` side of the register port restarts. Messages, walks, pending writes,
deliveries and the registers go on unchanged. A request in progress is dropped and is not
acknowledged. A register access that it carried may or may not have been performed. A
command that it carried keeps running and is then orphaned: it completes its cache updates
and waits for its covered messages, but it raises no acknowledge. The block takes no new
request until the orphaned command has completed, so a later request is acknowledged
only for itself, with its own read data.

The ``cfg_clk`` side is out of reset at the fourth rising ``cfg_clk`` edge after
``cfg_rst_n`` rises. Because the requester holds ``csr_req`` until ``csr_ack``, a request
raised at any time after ``cfg_rst_n`` rises, including the first cycle, is performed and
acknowledged normally. A ``csr_req`` that is still high when the reset ends is taken as a
new request, so the requester should be reset with ``cfg_rst_n``.

Both resets
~~~~~~~~~~~

Both domains restart as above, and no command is orphaned because the ``clk`` domain
abandons it. A request raised after ``cfg_rst_n`` rises is performed after the
``clk`` sweep, whichever reset is released first.


Latency and throughput
----------------------

Edges are counted from the acceptance edge of a message (edge 0). "At edge n" means that a
register is loaded at that edge.

.. list-table:: Hit latency, lone message in an idle block
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Seen at the ports
   * - 0
     - ``msg_valid`` and ``msg_ready`` are sampled high.
   * - 9
     - The pending bit is written.
   * - 15
     - ``dlv_valid`` is loaded high, so it is first sampled high at edge 16, where it
       transfers if ``dlv_ready`` is high.

This holds when the message hits both caches, the target core has a credit and the block
has no other work. The specification's bound is that the pending bit is written within
10 cycles of acceptance. The testbench measures the 15 cycles from acceptance to the edge
that loads ``dlv_valid``, and reports ``hit_latency_cycles`` as that figure less 6, the
fixed delay from pending write to ``dlv_valid``.

.. list-table:: Throughput
   :header-rows: 1
   :widths: 22 18 60

   * - Figure
     - Claim
     - Conditions
   * - ``msg_rate_pct``
     - 1 message per cycle
     - ``CTRL.enable`` is 1, ``msg_valid`` is held high, the messages hit both caches,
       the target cores rotate over the four banks so that each bank receives one
       translation in four cycles, and no command runs.
   * - ``delivery_rate_pct``
     - 1 delivery per cycle
     - ``dlv_ready`` is held high, all cores have pending interrupts, and each core
       returns each credit within 8 cycles of its delivery.
   * - Misses (estimate)
     - ``TRACKER_DEPTH`` / (2L + 20) messages per cycle, at most 0.25
     - Every message comes from a device that no earlier message used, so it misses
       both caches and makes its own device-table read and fill. Every device-table
       entry and ITE is valid, every event is in range, and every read returns OKAY with
       ``m_axi_rlast`` high, L cycles after its address. ``m_axi_arready`` is high. At
       most ``TRACKER_DEPTH`` messages are in flight. The rate may exceed the cap.

Both rates are measured as a percentage of cycles with a transfer, over a window after the
caches have been filled, and the specification's goal is at least 99%. For misses the
goal is at least half of the estimate.


Connected blocks
----------------

The AXI interconnect must meet these rules.

- It returns one beat for each read, with ``m_axi_rid`` equal to the read's ID and with
  the 16 bytes at the read address. It returns no beat for an ID that has no read
  outstanding.
- It may hold ``m_axi_arready`` low at any time and may return beats of different IDs in
  any order. It drives ``m_axi_rlast`` high with every beat.
- It must be reset with ``rst_n``, for at least as long, so that no beat for a read
  accepted before the reset reaches the block afterwards. Such a beat cannot be told
  apart from the beat of a new read with the same ID.

The delivery receivers of the cores must meet these rules.

- Each receiver has room for two interrupts of its core, and returns one credit by a
  one-cycle pulse on its bit of ``dlv_credit`` for each interrupt that it removes.
- The receivers must be reset with ``rst_n``, so that after the reset it holds no
  interrupt and owes no credit. A credit returned after a reset for an interrupt delivered
  before it would be counted as an error.

The message sender needs no rule beyond the handshake. A message accepted before a reset
of ``rst_n`` reaches the logic is lost with the queue.


Test mode
---------

``scan_en`` is held low in functional mode. In shift mode both clocks run at 100 MHz and
``scan_en`` is high. There are 16 scan chains. Chains 0 to 14 are clocked by ``clk`` and
chain 15 by ``cfg_clk``, so no chain mixes clocks. Synchronizer flops are not on any chain.
The chains are stitched from the inverting output of the scan flops, so a bit that passes
through a chain of n flops arrives inverted n times. The chain lengths are given by the
scan insertion report.
