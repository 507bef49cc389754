Implementation plan
===================

Safflower-ITS translates device messages into pending interrupts for the 32 cores of a
quadrant and delivers them, as specified in the Interface specification. It is built flat
in ASAP7 for 850 MHz at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation, with
about 50,000 logic cells and 19 SRAM macros. This plan gives the structure of the design,
its pipelines and macros, its clocks, resets and scan, and the floorplan and power grid,
and derives the main sizes and margins. Figures that rest on the typical-only SRAM views,
or on cell areas before synthesis, are marked as estimates.


Units
-----

Each module is in a file of its name. SRAMs, clock gates and synchronizers are reached only
through wrappers (``its_sram_*``, ``its_clock_gate``, ``its_sync``).

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Unit
     - Function
     - Macros
   * - ``its_ingress``
     - Message input register, message queue, ``msg_ready``.
     - 1 x ``fakeregfile_128x64``
   * - ``its_lookup``
     - Lookup control: queue reads, command entry, fill and replay slots, collection
       stage, initialization and invalidation sweeps.
     -
   * - ``its_dtc``
     - Device-table cache, 64 sets of 4 ways, one 256-bit word a set.
     - 1 x ``fakeram7_64x256``
   * - ``its_tc``
     - Translation cache, 512 sets of 4 ways, one way a macro word.
     - 8 x ``fakeram_256x64``
   * - ``its_collection``
     - 64 collection entries (valid, core) in clock-gated flops.
     -
   * - ``its_tracker``
     - ``TRACKER_DEPTH`` in-flight entries, miss-buffer reservations, wait mask and stale
       marks of commands, replays.
     -
   * - ``its_miss_buffer``
     - Parked messages (device, event, entry, miss kind).
     - 1 x ``fakeregfile_32x46``
   * - ``its_walker``
     - AXI4 read master, table walks, cache fills, the device-table read of
       ``INV_EVENT``.
     -
   * - ``its_pending_bank`` (x4)
     - Bitmaps of eight cores, 256 summary flops, one update pipeline a macro.
     - 2 x ``fakeregfile_128x64`` each
   * - ``its_scanner``
     - Per-bank choice of core and word, credits, output queues, delivery arbiter.
     -
   * - ``its_csr``
     - Register port on ``cfg_clk``, level handshake into ``clk``, registers and
       counters.
     -
   * - ``its_reset``
     - Reset synchronizers and reset tree roots of both domains.
     -

Macros
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 16 8 16 12 12 16

   * - Macro
     - Use
     - Count
     - Outline (um)
     - Area (um2)
     - Signal pins
     - Switching inputs
   * - ``fakeram7_64x256``
     - device-table cache
     - 1
     - 33.25 x 46.80
     - 1,556
     - 520
     - 264
   * - ``fakeram_256x64``
     - translation cache
     - 8
     - 16.72 x 42.00
     - 5,618
     - 8 x 138
     - 8 x 74
   * - ``fakeregfile_128x64``
     - queue, pending banks
     - 9
     - 8.36 x 33.60
     - 2,528
     - 9 x 208
     - 9 x 80
   * - ``fakeregfile_32x46``
     - miss buffer
     - 1
     - 6.08 x 16.80
     - 102
     - 150
     - 58
   * - Total
     -
     - 19
     -
     - 9,804
     -
     - 1,634

The fakerams are single-port and the fakeregfiles have one read and one write port, all
clocked by ``clk``. All signal pins are on the macro's west edge in M4, and the supply
stripes are in M4. The write masks of the fakeregfiles are tied, so they switch nothing
and need no hold buffers. The kit ships no usable model for ``fakeram7_64x256`` and a model
with the wrong ports for the fakeregfiles, so the project has its own. A read returns data
one cycle after the edge that samples the address and holds it while the read enable is
low. A write cycle of a fakeram returns the old word, and a fakeregfile read of a word
written at the same edge returns the old word.


Translation pipeline
--------------------

Edge 0 is the edge at which a message is accepted. Without contention no stage waits on
another unit.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Action
   * - 0
     - Message captured in the input register at the west pins.
   * - 1
     - Queue write.
   * - 2
     - Queue read, in-flight entry allocated. A read of the word written at the same edge
       returns old data, which the queue's occupancy count accounts for.
   * - 3
     - Device-table cache read of set D[5:0].
   * - 4
     - Tag compare and way select registered (hit, ITT base, ITT size).
   * - 5
     - Translation-cache read of the four macros of one half. The ITE address and the set
       hash are formed in cycle 4.
   * - 6
     - Half select, tag compare and way select registered (hit, interrupt number,
       collection). The entry is resolved as hit, device-table miss, translation-cache
       miss or drop.
   * - 7
     - Collection lookup registered at the bank input (core, interrupt number).
   * - 8
     - Bank macro read of the bitmap word.
   * - 9
     - Bank macro write of the word with the bit set, summary bit set.

The pending bit is written 9 cycles after acceptance, within the specification's bound of
10. The cycle to spare is kept for a bank input queue, and the parity check adds no stage.

A message is read from the queue only when an in-flight entry is free, a miss-buffer slot
can be reserved for it, each bank can take eight more sets, ``CTRL.enable`` is 1 and no
command is updating the caches. Fills, then the slot needed by a replay, then the queue,
take the pipeline in that order. A hit or a drop releases its reservation at edge 8, when
the tracker has registered its resolution, and a miss releases it when the walker reads the
message from the miss buffer, at edge 10 at the earliest. The 32-slot miss buffer therefore
cannot overflow, while a walk keeps only its in-flight entry.

Misses and walks
~~~~~~~~~~~~~~~~

A miss parks the message in the miss buffer, and its in-flight entry records the walk. The
walker reads the device-table entry when needed, fills the device-table cache, reads the ITE
and fills the translation cache. It issues one read a cycle at most, with ``arid`` equal to
the entry index, and can have a read outstanding for each entry. A miss waits for a walk
that is not stale and is already reading the same device-table entry (same device) or the same
ITE (same device and event), and takes that walk's beat. The beat writes the result
(interrupt number, collection) into the entry, and the message replays from there into the
collection stage at edge 7. A replay never looks up the caches again, so it uses the data
that its walk read.

The device-table read is issued as the miss is taken from the miss buffer. The other steps
of every walk go through one step pipeline that serves all entries. Its stages pick an entry
round robin among those with a step to take, read the entry, form the ITE address and the
range check of the event, and act. A step issues an ITE read, takes a device-table beat on
to its fill and ITE address, or takes an ITE beat on to its fill or result. The pipeline
never stalls. A step that cannot act in its last stage is requested again and picked later,
so only the steps that need a busy resource wait. This happens to an ITE read while the
four-entry read queue has fewer than two free places, to a beat that makes a fill while the
fill queue of its kind is full, and to an ITE beat while its own walk's device-table fill is
still queued. The last rule keeps an entry from being freed before its device-table fill has
left the walker.

Fills of each kind wait in a two-slot queue in the walker. The head of a queue is offered to
the lookup only while its walk is not stale, checked in the cycle of acceptance, and a stale
head is dropped without a fill. A translation fill that leaves its queue, taken or dropped,
reports its entry to the tracker on its own result port (``fill_result_valid``,
``fill_result_tag``). A walk that ends without a translation fill reports on the step result
port (``walk_result_valid``), so neither kind of result waits for the other.

The lookup takes a fill only while no command updates the caches and no set update of the
same cache is in progress. A fill taken in the cycle before edge a reads its set at edge a
and writes it at edge a + 2, so the next fill of that cache is taken for edge a + 3 at the
earliest. A message reads the device-table cache one edge after its queue read and the
translation cache three edges after it. For a device-table fill the lookup withholds the two
queue reads whose device-table reads would fall at edges a and a + 2, and a message read
between them takes edge a + 1. A translation fill is taken only when no message in the
device stage hit the device-table cache, because such a message reads a translation set at
edge a, and the queue read of the cycle of acceptance is withheld because its translation
read would fall at edge a + 2. While a translation fill waits for a message that hit, no
message is read from the queue, so it waits two cycles at most. A message that missed the
device-table cache reads no translation set and never holds a fill back. Under full traffic
a device-table fill therefore costs two queue reads and a translation fill one to three.

A device-table set update is a read and a write of one set that no other access
splits, because the macro has no write mask. A fill first reads its set, overwrites the
way with its tag, and otherwise takes an invalid way or a victim, so a set holds at most one
valid way per tag. A translation-cache way is 64 bits: valid, tag A[47:12], interrupt
number, collection, device ID bits 7:0, bit 62 spare and bit 63 parity (see
`Translation-cache parity`_). Way w of set s is in macro 2w + s[8] at address s[7:0].

Commands
~~~~~~~~

A command enters at the queue-read point. The tracker copies each busy entry that the
command covers into the wait mask and marks their walks stale. Until the command's cache
updates are done, no message is read and no fill is taken. ``INV_ALL`` writes the 512
translation sets invalid in 256 cycles, both halves at once, and clears the 64 device-table
sets in the first 64 cycles of its sweep. The ``INV_DEVICE`` sweep reads one row of the eight
translation macros (sets s and s + 256) a cycle and checks it in the next cycle. A row with a
matching or bad way is written in the cycle after that, which holds the reads for one cycle.
The sweep takes 259 cycles from its start when no way is removed and one more for each row
with a way to remove, up to 514 cycles when every row has one. The command completes when its
updates are done and the wait mask is empty.

``INV_EVENT`` looks up its device in the device-table cache once the lookup pipeline has
drained. On a hit the cached ITT base and size give the ITE address and the range check.
When the device is not cached, the walker reads the device-table entry with ID 63, and a
valid entry returned with an OKAY response and ``m_axi_rlast`` high stands in for the cache
result. That read fills nothing. The purge then reads the ITE's translation set and writes
the matching way invalid only when the event is within the ITT size, so an event out of
range invalidates nothing. An invalid entry also invalidates nothing. When the read returns
an error response or a beat with ``m_axi_rlast`` low, the command has no ITE address, and a
way of an ITE that devices share records the device of its last fill. The command then
clears every translation way with the 256-cycle sweep of ``INV_ALL``, leaving the
device-table cache as it is, before it is acknowledged.

Pending banks and delivery
~~~~~~~~~~~~~~~~~~~~~~~~~~

Bank b holds cores 8b to 8b+7. Macro 0 of a bank holds cores 0 to 3 of the bank and macro 1
cores 4 to 7, at word address {core[1:0], intid[10:6]}. Each access to a macro goes through
its read, modify and write pipeline, either a set from the lookup or a pick from the
scanner. A forwarding path from the write stage to the modify stage catches back-to-back
updates of one word, because a read at the edge of the write returns the old word. Sets and
picks alternate when both wait.

Each bank's scanner chooses, round robin, a core that has a summary bit set and a credit,
and only when it can reserve an entry of the bank's two-entry output queue. It
priority-encodes that core's 32 summary bits to the lowest non-zero word and sends a pick
into the update pipeline, whose modify stage clears the lowest set bit of the word as read
or forwarded. The interrupt enters the reserved output entry when that write is done. The
output queue takes one interrupt from each macro in the same cycle. A round-robin arbiter
moves the bank queues onto the delivery register. With the pending write at edge 9, the
six-cycle schedule to the port is: core choice (10), word choice (11), macro read (12),
modify and write (13), output queue (14) and delivery register (15).


Translation-cache parity
------------------------

Every translation-cache way carries the parity of the Interface specification
(Translation-cache parity). Parity is written on every fill and checked on every way read,
and a bad way counts as a miss.

Logic
~~~~~

Each of the eight translation macros has a 64-input XOR tree on its read data, because the
``INV_DEVICE`` sweep reads all eight in one cycle. A macro's match is qualified by its tree's
result before the way select, so a bad way never hits. The bad ways of the half that was
read are registered at edge 6 beside the hit (``u_tc.lookup_bad``) and, for a fill or purge,
beside the way choice (``u_tc.update_bad``). The fill takes the lowest bad way ahead of an
invalid way and of the victim, and writes the other bad ways invalid in the same write. The
eight macros share one write-data bus for bits 62 to 1, and each has its own valid bit and
parity bit, so the written macros that the fill does not take receive the fill word with
valid 0 and the parity bit inverted. The fill's parity is formed from the fill registers,
two cycles before the write. ``u_lookup.error_inc_parity`` registers the event at edge 7
beside the miss count, and ``ERROR_COUNT`` adds it to its other events. ``ID`` reads
revision 0x03.

The trees take 8 x 63 XOR2 cells, the fill's parity about 60 more, and the qualifiers and
six flops about 30, so the parity costs about 600 cells (an estimate).

Edge-6 budget
~~~~~~~~~~~~~

The check is made in the edge-6 stage, and the plan keeps 150 ps of setup slack at SS in
that stage. A macro's match is formed by a compare on its read data, and the XOR tree starts
at the same data, so the tree runs beside the compare and costs only the qualifying gate and
its load. The worst path of the stage starts at the held translation address, which fans out
to the compare of all eight macros, and not at a macro. The fallback, a late kill of the
entry at the bank input at edge 7 with the pending write still at edge 9, is not used.

On the closed block of release 1.0 (run 016), which has no check, the stage kept 160.7 ps
at SS, and 205.6 ps from the macro outputs, and the read data arrived about 300 ps before a
macro's match, about the delay of a balanced tree of six XOR2 levels (estimates on the
typical-only SRAM views). ``make stage-slack`` holds the registered hit, interrupt number
and collection (``u_tc.lookup_hit``, ``u_tc.lookup_intid``, ``u_tc.lookup_collection``) to
150 ps at SS, TT and FF with sign-off's parasitics, and the run records give each run's
figures.

ECO of release 1.0
~~~~~~~~~~~~~~~~~~

Release 1.0 added the parity by an ECO on the closed database. The scripts and patches that
built it (``eco/``, ``flow/scripts/eco_*.py``, ``signoff/safflower_its_eco*.toml``) stay in
the tree outside the build and CI. They run in a checkout of commit 32b4d58, the last whose
Makefile includes them (``make eco-final`` there), and run records 017 to 025 describe them.
The flow's repair stage ``5_3_eco`` is not part of them.


Sizing of the in-flight tracker
-------------------------------

At one message per cycle a hit holds its entry from edge 2 to its landing after edge 9, so
hits alone need about 8 entries. The miss buffer bounds only the parked messages, because a
miss gives its slot back when the walker takes it (`Translation pipeline`_), so every entry
can hold a walk and the whole accepted range of 16 to 48 entries is used. The tracker is the
largest unit: an entry is about 150 flops with its compares, about 750 cells.

A message that misses both caches, with a read latency of L cycles, holds its entry for
2L + 38 cycles when nothing else waits.

.. list-table:: Entry holding time of an all-miss message (simulation of the RTL)
   :header-rows: 1
   :widths: 64 36

   * - Step
     - Cycles
   * - Queue read to the walker's read of the parked message
     - 8
   * - Device-table read address transferred
     - 4
   * - Device-table read
     - L
   * - Beat through the step pipeline (fill queued, ITE address), ITE read address
       transferred
     - 12
   * - ITE read
     - L
   * - Beat through the step pipeline, translation fill, replay, pending write, entry freed
     - 14

A freed entry is taken again about 3 cycles later, so each entry serves one message every
2L + 41 cycles and the tracker allows ``TRACKER_DEPTH`` / (2L + 41) messages a cycle. The
Interface specification's estimate, ``TRACKER_DEPTH`` / (2L + 20) capped at 0.25, counts 21
cycles fewer.

The queue-read point takes three or four cycles of each such message: its queue read, the
two queue reads withheld for its device-table fill, and one for its translation fill unless
that fill is taken in one of the other two (`Misses and walks`_). Its replay takes none,
because no hit holds the collection stage. The point therefore allows 0.25 to 1/3 of a
message a cycle, and the specification's cap of 0.25 can be exceeded. At L = 20 the tracker
reaches 0.25 from 21 entries up (81 / 4), so at depth 16 it limits the rate even at short
latency.

The directed test ``+test=miss_rate`` measures the rate at L = 20, 30, 40, 50, 60, 80 and
100. ``CTRL.enable`` is 1, ``msg_valid`` is held high, every message comes from a new device,
``m_axi_arready`` is high and each beat returns exactly L cycles after its address. The rate
is taken from the 300th to the 1,100th acceptance of 1,200 messages, and the test fails below
half of the capped estimate. Sign-off runs it at depth 32. ``make bench-depth`` builds the
testbench at depths 16, 40 and 48 as well, runs every test there, and fails if a deeper
tracker is slower than a shallower one at any latency.

.. list-table:: All-miss rate in messages a cycle (simulation of the RTL, ``make bench-depth``)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - L
     - Depth 16
     - Depth 32
     - Depth 40
     - Depth 48
   * - 20
     - 0.1935
     - 0.2434
     - 0.2713
     - 0.2841
   * - 30
     - 0.1584
     - 0.2740
     - 0.2533
     - 0.2734
   * - 40
     - 0.1322
     - 0.2482
     - 0.2776
     - 0.2630
   * - 50
     - 0.1135
     - 0.2168
     - 0.2636
     - 0.2468
   * - 60
     - 0.0994
     - 0.1965
     - 0.2415
     - 0.2651
   * - 80
     - 0.0796
     - 0.1592
     - 0.1938
     - 0.2293
   * - 100
     - 0.0664
     - 0.1328
     - 0.1653
     - 0.1923

Where the tracker limits the rate, at depth 16 at every latency and at depth 32 from L = 60
on, the rate is 98 to 100% of ``TRACKER_DEPTH`` / (2L + 41), which is 83 to 91% of the
specification's estimate. At depth 16 and L = 20 the rate is 77% of the capped estimate.
Every rate is above the specification's goal of half the estimate. Where the tracker allows
more than 0.25, the queue-read point and the fill queues set the rate, and it depends on how
the fills of the two caches line up: depth 40 is slower than depth 32 at L = 30, and depth 48
slower than depth 40 at L = 40 and 50. A deeper tracker is therefore not always faster above
the cap, and ``make bench-depth`` fails on it (an open item).

.. list-table:: Effect of the depth (estimates, 0.152 um2 a logic cell)
   :header-rows: 1
   :widths: 12 18 14 18 18 20

   * - Depth
     - Logic cells
     - Cell area (um2)
     - Core at 52% (um2)
     - Core (um)
     - Miss rate at L = 100
   * - 16
     - 38,000
     - 5,780
     - 29,960
     - 245 x 122
     - 0.066
   * - 24
     - 44,000
     - 6,690
     - 31,720
     - 252 x 126
     - 0.100
   * - 32
     - 50,000
     - 7,600
     - 33,470
     - 259 x 129
     - 0.133
   * - 40
     - 56,000
     - 8,510
     - 35,220
     - 265 x 133
     - 0.166
   * - 48
     - 62,000
     - 9,420
     - 36,970
     - 272 x 136
     - 0.199

The miss rate is ``TRACKER_DEPTH`` / 241, the tracker's limit at L = 100.

The depth is set after the first synthesis to come nearest to 50,000 logic cells. The
netlist is then synthesized again at that depth and the outline is sized from it, so that
depth and outline are frozen together.


Size
----

.. list-table:: Logic cells at ``TRACKER_DEPTH`` 32 (estimates)
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells
   * - In-flight tracker
     - 24,000
   * - Pending banks and summaries
     - 9,000
   * - Scanner
     - 4,000
   * - Translation-cache datapath
     - 3,000
   * - Walker and miss buffer
     - 2,500
   * - Collection table
     - 2,000
   * - Device-table cache datapath, ITE address
     - 2,000
   * - Register block and crossings
     - 2,000
   * - Ingress, resets and clock gates
     - 1,500
   * - Total
     - 50,000

The count is that of the synthesized netlist's logic cells (sign-off's ``logic_cells``,
without buffers and ties). Layout adds hold buffers, about five on each of the 1,634
switching macro inputs or about 8,200 cells, and the clock tree. The run records report
both separately.


Protocol models
---------------

The ordering protocol of invalidations, walks and fills is model-checked in Murphi
(``make model``, outside CI). The models, their bounds and their counterexamples are given
in Ordering protocol models, and their decisions are built into the RTL.

The message model works at the level of unit steps with two devices, two events each, two
in-flight entries, one device-table way and two translation ways, so that requests collide
on each table. It lets a fill choose any victim, so it assumes no replacement policy, and
it has no bound on messages, rewrites or commands. It leaves out cycle timing.

The pipeline model steps edges 2 to 9 of the translation pipeline one clock edge at a time,
with one device-table set of two ways, two translation sets of one way, two in-flight
entries, one miss-buffer slot and both cache macro ports. Each set update is a read at one
edge and a write two edges later. It holds only the stalls and bypasses of this plan, and is
bounded to three messages, one memory rewrite and one command a run, to keep its liveness
pass within the 300 s limit of ``make model``.

Both check that a set never holds two valid ways with one tag, that no fill brings back a
copy that an invalidation has removed, that at each acknowledge no cache way, translation,
read or fill in flight holds a copy that the command covered, and that every translation
lands or is dropped and every command is acknowledged once traffic stops. Each rule of the
design is a model constant, and switching it off must make the model fail.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Variant
     - Rule that it removes
   * - ``ordering_protocol.DROP_STALE_FILLS``
     - The fill of a stale walk is dropped, checked in the cycle the fill is accepted.
   * - ``ordering_protocol.MATCH_BEFORE_VICTIM``
     - A fill overwrites the way with its tag before it chooses a victim (R12).
   * - ``ordering_protocol.ACK_AFTER_WAIT_MASK``
     - The acknowledge waits for the wait mask to empty.
   * - ``ordering_protocol.NO_WAIT_ON_STALE_WALK``
     - A miss never waits for a stale walk.
   * - ``ordering_protocol.REPLAY_FROM_TRACKER``
     - A replay carries its walk's result and never looks up the caches again (R7).
   * - ``ordering_pipeline.SET_UPDATE_UNSPLIT``
     - No set update starts between the read and the write of another (R3).
   * - ``ordering_pipeline.QUEUE_HELD_FOR_COMMAND``
     - No queue read and no fill from a command's entry until its cache updates are done
       (R13).

Neither model holds the pending banks, credits, the register crossing, resets,
``CTRL.enable``, ITT size checks or AXI error responses.


Clocks
------

``clk`` (850 MHz, 1176 ps) clocks all processing and the message, AXI and delivery ports.
``cfg_clk`` (100 MHz) clocks only the register port's front end, about 100 flops. The two
are asynchronous and meet only in the register crossing. There is no generated or divided
clock, so no port needs a forwarded clock. In scan shift both clocks run at 100 MHz on the
same pins, with no clock multiplexer.

Each clock has one tree from its south-edge pin. Clock gates (``ICGx*_ASAP7_75t_R`` behind
``its_clock_gate``) gate the in-flight entries, the collection table, the summary flops,
the counters and the register file, with ``scan_en`` as test enable so that all flops
shift. The SRAM clock pins are disconnected before the tree is built and joined to the
register tree afterwards, at buffers whose arrival matches the nearby flops. A tree built
with the macros on a separate branch clocks them well before their flops, which costs
hold buffers on the macro inputs and setup on the macro outputs. Clock wires are
estimated on M5.

The crossings are two-stage synchronizers (``its_sync``), kept out of the scan chains. The
register port hands over a request level and an acknowledge level, and the address, data
and read data that go with them are held stable for at least two cycles of the receiving
clock before they are sampled. Those paths are bounded by a maximum delay of one ``clk``
period (1176 ps) and have no hold check.


Resets
------

ASAP7 scan flops have no asynchronous reset, so every register is reset synchronously.
Each reset pin goes through a two-stage synchronizer to a tree root register
(``its_reset``), and each unit registers the reset once more before use. An output is
therefore low at the fifth edge after its reset pin falls: two synchronizer stages, the
root, the unit's own stage and the output register.

After ``rst_n`` is released, the initialization sweep writes all cache ways invalid and
all bitmap words zero. It takes 256 cycles, because the translation macros have 256 words
and the other macros fewer. The ports behind it stay closed until the sweep ends, and
``msg_ready`` rises at most 300 cycles after the pin rises (4 cycles of reset tree, 256 of
sweep and the queue's ready pipeline, with margin).

The reset also ends an ``INV_DEVICE`` sweep of the translation cache that is running, so
the initialization sweep alone addresses the macros. ``test=reset_clk`` asserts ``rst_n``
30, 250 and 470 ``clk`` cycles after the request of an ``INV_DEVICE`` whose device has a way
in every row of one half of the sets, while another device has a way in every row of the
other half, and fails if a translation cached before the reset is delivered after it.

The minimum low time of 60 ns is six ``cfg_clk`` periods: one for the phase of the
asynchronous edge, two for the synchronizer, two for the reset tree and one for the other
domain to see the request or acknowledge level fall through its own synchronizer. At
``clk`` the same time is 51 cycles, far beyond the 5 that the ``clk`` domain needs.

The register crossing is a four-phase level handshake. A reset of ``clk`` alone clears the
acknowledge level, so no false completion is possible, and a pending request is performed
after the sweep. The ``cfg_clk`` side lowers its request level when it raises
``csr_ack``, so a completed request is not performed again after a ``clk`` reset. A reset of
``cfg_clk`` alone lowers the request level. A command still running then completes
without raising the acknowledge, and the ``clk`` side takes no new request until it is
done.

The AXI interconnect and the cores' delivery receivers must be reset with ``rst_n``,
because a beat or a credit from before a reset cannot be told apart from a new one.


Scan
----

Scan uses 16 chains of ``SDFH*`` flops. Chains 0 to 14 are on ``clk`` and chain 15 on
``cfg_clk``, so no chain mixes clocks. The flops have only an inverting output, so the
chains invert. Synthesis maps to flops that have a scan twin (``DFFHQx4`` is not used), the
flops are swapped for scan flops after synthesis and the chains are stitched in placement
order. The scan ports stand in the RTL with ``scan_out`` tied low and are listed as inserted
in the sign-off configuration. About 9,000 flops (an estimate) give about 600 flops a
``clk`` chain, or 6 us of shift at 100 MHz, and the ``cfg_clk`` chain holds about 100.


Timing budget
-------------

.. list-table:: Register-to-register stage at SS (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 1176
   * - Setup uncertainty
     - -35
   * - 5% late derate on about 1,000 ps of data path, and 5% on the uncommon clock path
     - about -60
   * - Left for clock-to-output, logic and setup
     - about 1080

A macro read costs 218 ps in the typical view, plus the 10% derate for a cell with only a
typical view, about 240 ps, so a stage that starts at a macro output has about 840 ps left.
A macro input needs 50 ps of setup. No stage should need more than about 25 levels of
simple gates. The stages most at risk are the device-table compare (edge 4), the eight
translation macros converging on one compare (edge 6), the collection lookup and bank
decode (edge 7), each bank's read, modify and write loop (edges 8 and 9), and the scanner's
reduction of 1,024 summary bits. The margin of the edge 6 stage, which also holds the parity
check, is given in `Edge-6 budget`_. SLVT cells are at most 25% of all cells.

.. list-table:: Port budgets (estimates after on-chip variation)
   :header-rows: 1
   :widths: 30 16 16 38

   * - Path
     - External
     - Inside
     - Use of the inside share
   * - Message inputs to input register
     - 640 ps
     - about 480 ps
     - Input buffer and wire to a register at the pin.
   * - ``m_axi_arready`` to AR register enable and queue pop
     - 530 ps
     - about 550 ps
     - A two-level buffer tree to about 55 enables, and the pop.
   * - ``dlv_ready`` to delivery register enable and queue pop
     - 590 ps
     - about 490 ps
     - A buffer tree to 17 enables and the arbiter's pop.
   * - Outputs from their pin registers
     - 530 to 640 ps
     - 480 to 580 ps
     - Clock-to-output and an output buffer.
   * - Register port
     - 4 ns
     - about 5.9 ns
     - Not critical.

Port budgets count from the mean clock arrival at the registers, so each port register is
placed at its pin and clocked from the same tree level, to keep it within the sign-off's
skew window around that mean.

Hold is checked at FF with 8 ps of uncertainty. The macros need 50 ps of hold at all
corners, while a flop's clock-to-output at FF is about 25 ps, so each switching macro input
needs about 35 to 45 ps of added delay, about five buffers. That gives the 8,200 hold
buffers of the size section and sets the channel widths of the floorplan.


Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle twice as wide as it is tall, with the core inset by 1.08 um on
every side and the height on the 0.54 um row-pair grid. The core was sized at RTL freeze
for 52% utilization, counting cells, taps and macros, with each flop at the area of its scan
twin. With the estimates of 7,600 um2 of cells and 9,804 um2 of macros the core would be
33,470 um2, about 129 by 260 um. The trial netlist had 8,178.5 um2 of cells, which gave a die
of 267.84 by 133.92 um and a core of 265.68 by 131.76 um (see `Outline and depth`_). The
outline has stayed fixed since then. The floorplan script takes it as it stands and reports
the utilization of the netlist that it reads.

Placement
~~~~~~~~~

Data flows from west to east: message pins and queue, device-table cache, walker and
tracker, translation cache, pending banks and delivery pins. Macros sit in rows flush with
the north and south core edges, and the logic fills the middle band.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Macro
     - Orientation
     - Place
   * - Device-table cache
     - MY
     - North-west corner. Its 520 pins face east into a 20 um strip with a 40% placement
       density limit, for its hold buffers, its 256-bit fill register and its compare.
   * - Message queue
     - MY
     - South edge, 2 um east of the keep-out, pins facing east.
   * - Miss buffer
     - R0
     - North edge, 2 um west of the translation cache, pins facing west into the walker.
   * - Translation cache
     - pairs MY, R0
     - Four on the north edge and four on the south edge, west of the banks. Each pair's
       pins face one 12 um channel with a 50% density limit.
   * - Pending banks
     - pairs MY, R0
     - Two banks on the north edge and two on the south edge, 20 um from the east core
       edge and 5 um east of the translation cache. Each bank's pins face one 10 um
       channel with a 50% density limit.

At the estimated outline the walker region between the strip and the miss buffer is about
30 um wide, and the middle band between the translation-cache rows is about 45 um tall. The
translation-cache compare and its parity trees are placed in the middle band. The floorplan
reserves no area there for them, and global placement spreads them at its target density
of 60%, as it does the rest of the logic outside the strip and the channels.

The channels were sized from the hold buffers and the routing. The device-table macro has
about 1,300 hold buffers on its inputs, and its 520 nets would fill 81% of the vertical
tracks of a 10 um channel, so it gets a 20 um strip. A translation pair has 148 switching
inputs, about 740 buffers, and a bank pair 160 inputs, about 800 buffers, which fit a 12 um
and a 10 um channel at half density.

Keep-out
~~~~~~~~

The 25 x 25 um square at the south-west corner of the die holds the quadrant's process
monitor and thermal diode. It has a hard placement blockage and routing obstructions on M1
to M4, and the rows in it are cut back, so no cell, rail or signal below M5 enters it. No
pin lies along it.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Interface
     - Edge
     - Place
   * - Message input
     - west, M4
     - Between the keep-out and the device-table macro.
   * - AXI4 read master
     - north, M5
     - Over the walker, between the strip and the miss buffer.
   * - Delivery
     - east, M4
     - Along the east edge, 10 um from each core corner.
   * - Register port
     - south, M5
     - East of the message queue, with ``cfg_clk`` and ``cfg_rst_n``.
   * - Clock, reset and scan
     - south, M5
     - East of the register port, up to the translation-cache row.

The order of the pins within each group is given in the Integration notes.

Outline and depth
~~~~~~~~~~~~~~~~~

The RTL is frozen at ``TRACKER_DEPTH`` 32 with the outline below, after the first full pass
to GDS. The first full synthesis gave 49,473 logic cells at a depth of 32. Depth 33 measured
about 50,600 and depth 35 about 51,900, so 32 is the depth nearest 50,000 cells. An entry
costs about 800 to 1,100 cells, more than the 750 estimated above. After freeze an RTL
change needs a reason from a report, a review or a failing test, and its commit names it.
The sign-off configuration holds the die width and height as goals.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Frozen
   * - ``TRACKER_DEPTH``
     - 32
   * - Logic cells
     - 49,473
   * - Cell area, with scan flops (um2)
     - 8,178.5
   * - Tap area (um2)
     - 169.7
   * - Macro area (um2)
     - 9,804.2
   * - Die (um)
     - 267.84 x 133.92
   * - Core (um)
     - 265.68 x 131.76
   * - Utilization at the floorplan
     - 51.86%
   * - SLVT share of cells
     - 13.9%

The die height is rounded to the 0.54 um grid, which leaves the utilization at 51.86%
rather than exactly 52%. The parity and the later RTL changes raise it in the same outline.
The netlist of the current RTL has 8,495.8 um2 of cells, 171.1 um2 of taps and 9,804.2 um2
of macros, 52.77% of the core at the floorplan. The floorplan check of CI holds the frozen
outline and a utilization of 51.5 to 53% at the floorplan.


Power grid
----------

Signals use M1 to M7. Each supply net has the grid shapes below, and its M9 straps are the
block's supply pins.

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 14 32

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
     - Joined to
   * - M1, M2
     - Rails on every row
     - 0.018
     - row
     - Each other, and M5 through a via stack
   * - M5
     - Straps
     - 0.12
     - 5.4
     - M6, and the macros' M4 supply stripes
   * - M6
     - Straps
     - 0.288
     - 5.4
     - M5 and M7
   * - M7
     - Straps
     - 0.544
     - 10.8
     - M6 and M8
   * - M8
     - Straps
     - 1.6
     - 21.6
     - M7 and M9
   * - M9
     - Straps, supply pins
     - 1.6
     - 21.6
     - M8

The M5 pitch is below the width of the narrowest macro (6.08 um), so M5 straps cross every
macro and land on its M4 supply stripes. The rails stop 2 um short of each macro (the halo
of the macro grid). The via arrays from M6 to M7 and from M8 to M9 have their cut pitch set
by hand (0.078 um and 0.114 um), because the grid generator's default arrays break the cut
spacing of the rule deck. The rows, and so the rails, stop at the keep-out. The quadrant
feeds each M9 strap at two points, at one quarter and three quarters of the block's height,
as given in the Integration notes.

The limit is a static drop of 3% of 0.63 V, 18.9 mV, on each rail at SS, from the M9 pins
down. The drop of the quadrant's own grid above the M9 pins is the quadrant's share and
comes on top of it.

.. list-table:: Current (estimates)
   :header-rows: 1
   :widths: 60 20 20

   * - Load
     - mW
     - mA
   * - 9 macros of 256x64 and 64x256, 1.8 mW each
     - 16.2
     - 25.7
   * - 10 smaller macros, 0.6 mW each
     - 6.0
     - 9.5
   * - Logic and clock tree (until the workload's power run)
     - about 25
     - about 40
   * - Total
     - about 47
     - about 75

The average current density is about 2.3 uA/um2, and about 3 uA/um2 over the
translation-cache rows. The drop is estimated level by level with the sign-off's sheet
resistance of 0.4 ohm a square for M9 and the kit's values below it.

.. list-table:: Drop per rail (estimates)
   :header-rows: 1
   :widths: 26 44 14 16

   * - Level
     - Structure
     - Drop
     - Budget
   * - M9 and M8 mesh
     - 1.6 um straps at 21.6 um pitch for each net, no point more than 33 um along a
       strap from a feed point
     - 8.8 mV
     - 11 mV
   * - Via stacks down to M6
     - Via arrays at the M6, M7 and M8 crossings
     - 1.0 mV
     - 2 mV
   * - M5, M6 and M7 straps
     - 0.12 um (M5) and 0.288 um (M6) at 5.4 um, 0.544 um (M7) at 10.8 um
     - 0.8 mV
     - 2 mV
   * - Rails and macro pins
     - M1 and M2 rails, M4 to M5 vias on each macro stripe
     - 1.5 mV
     - 2 mV
   * - Total
     -
     - 12.1 mV
     - 17 mV of 18.9

The M9 term is that of a strap that collects the current of its 21.6 um strip over 33 um
from a feed point, j P r L^2 / 2 = 3 uA/um2 x 21.6 um x 0.25 ohm/um x (33 um)^2 / 2, with
no credit for the M8 straps that share the load. It dominates, so the number of feed points
matters more than strap width. Halving the M9 pitch halves it. The sign-off's IR check on
the routed database, fed at the points listed in the sign-off configuration, gives the
figure.


Implementation flow
-------------------

Synthesis is the flow's Yosys script with the settings of ``flow/config.mk``. Every later
stage is a Tcl script of its own that reads the database of the stage before and writes its
own, and ``flow/flow.mk`` reruns a stage when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Stage
     - Database
     - Work
   * - Floorplan
     - ``2_1_floorplan``
     - Outline, macros, keep-out, channel blockages and every pin in its documented place.
   * - Taps, scan swap, grid
     - ``2_floorplan``
     - Taps, plain flops swapped for scan flops, the M1 to M9 grid.
   * - Placement
     - ``3_place``
     - Global placement, chains stitched by placement, repair with ideal clocks, legal
       placement.
   * - Clock tree
     - ``4_cts``
     - One tree for each clock, SRAM clock pins joined to the register tree, constraints
       read again for the port budgets, setup and hold repair.
   * - Global route
     - ``5_1_global_route``
     - Route with M2 and M3 kept half free, repair against the routed parasitics, with
       slew held to 70% of its limit and hold repaired again after legalization.
   * - Detailed route
     - ``5_2_route``
     - Fill, then the detailed router.
   * - Repair
     - ``5_3_eco``
     - Slew, setup and hold repaired against the extracted parasitics of the routed
       wires. Only new and resized cells move. Their nets, and the nets that cross them on
       M1 to M3, are routed again with every other wire held. The whole block is then
       checked for corner spacing against the held wires, and up to four rounds route the
       nets of such pairs again. A routed block that needs no repair is passed on
       unchanged.
   * - Final
     - ``final/safflower_its``
     - Database and DEF, extraction, reports, and the GDS streamed by KLayout.

Hold repair may use the kit's RVT delay cells (``HB1xp67`` to ``HB4xp67``), which the
platform otherwise bars with every other ``xp`` cell. One of them replaces two to four
buffers in front of the macros' inputs. Setup repair never uses them.

From the clock tree on, the flow's sessions also time ``scan_in`` and ``scan_out``, which the
functional constraints exclude. Their hold is the same check as in shift mode, with the same
trees and the same port delays at the mean clock arrival, so hold repair reaches the first
flop of each chain. Slew is repaired with a margin because routed nets from weak drivers
read up to 47% more slew than the global-route estimate.

The repair stage holds every untouched wire as special wiring while it routes, because a
detailed route of the routed block reruns the router's first pass over every net, which left
1,481 violations on untouched wires in run 026. The router judges no corner spacing against
special wiring, so the stage checks the whole block with the router's checker and routes the
nets of each corner-spacing pair again. In those rounds the held shapes near every pair seen
so far are copied as routing obstructions, which the router does judge.
