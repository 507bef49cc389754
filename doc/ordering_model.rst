Ordering protocol models
========================

The ordering of invalidations, table walks, fills and replays is checked in two Murphi
models before and beside the tracker RTL. The message model (``ordering_protocol.m``)
treats every unit step as one atomic event and lets those events interleave in any order.
The pipeline model (``ordering_pipeline.m``) steps the lookup pipeline, the two cache ports
and the tracker one clock edge at a time, so that it catches hazards that depend on the
cycle in which two requests meet. Both sit in ``model/murphi`` and are checked with Rumur.

Running the models
------------------

``make model`` (``make -C model/murphi``) translates each model with ``rumur``, compiles
the verifier with ``cc -O2 -mcx16 -lpthread`` and runs it on three threads with a limit of
300 s. It then builds each variant, in which one rule of the design is switched off by
setting one model constant to false, and requires that variant to fail with its own
counterexample. The target fails when a model reports an error, when a variant passes or
fails for another reason, or when any run exceeds the limit. Build files go to
``build/murphi``. Deadlock detection of the tool is off, because both models can always
take a step, and progress is checked by a liveness property instead.

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 38

   * - Run
     - States
     - Time
     - Result
   * - ``ordering_protocol``
     - 8,473,004
     - 118 s
     - passes
   * - ``ordering_pipeline``
     - 2,567,376
     - 62 s
     - passes
   * - ``ordering_protocol.DROP_STALE_FILLS``
     - 6,705
     - < 1 s
     - stale device-table fill after its invalidation
   * - ``ordering_protocol.MATCH_BEFORE_VICTIM``
     - 10,464
     - < 1 s
     - one valid translation way per ITE
   * - ``ordering_protocol.ACK_AFTER_WAIT_MASK``
     - 4,581
     - < 1 s
     - acknowledge while a read returns an invalidated table entry
   * - ``ordering_protocol.NO_WAIT_ON_STALE_WALK``
     - 56,958
     - 1 s
     - acknowledge while a translation holds an invalidated device-table entry
   * - ``ordering_protocol.REPLAY_FROM_TRACKER``
     - 6,929,222
     - 126 s
     - liveness violated
   * - ``ordering_protocol.STALE_CHECK_AT_ACCEPTANCE``
     - 5,310
     - < 1 s
     - stale device-table fill after its invalidation
   * - ``ordering_protocol.ITE_DONE_AFTER_OWN_DT_FILL``
     - 55,399
     - < 1 s
     - acknowledge with an invalidated device-table fill queued
   * - ``ordering_protocol.JOIN_CHECKED_AT_ACT``
     - 692,875
     - 4 s
     - acknowledge while a translation holds an invalidated ITE
   * - ``ordering_protocol.SWEEP_ON_FAILED_READ``
     - 84,074
     - < 1 s
     - acknowledge with an invalidated translation way
   * - ``ordering_pipeline.SET_UPDATE_UNSPLIT``
     - 72,700
     - < 1 s
     - invalidated device-table way written back after its invalidation
   * - ``ordering_pipeline.QUEUE_HELD_FOR_COMMAND``
     - 431,801
     - 4 s
     - acknowledge while a translation holds an invalidated device-table entry

Times are wall-clock on three threads of the project machine, and the whole target takes
about seven minutes (6 min 37 s). Before the fill queues were added, the message model had
4,818,805 states. In both passing runs and in ``REPLAY_FROM_TRACKER`` most of the time goes
to the liveness pass, which the tool runs on one thread after the search. The state counts
of the variants change from run to run, because the search on three threads can reach a
different counterexample first. Each variant therefore accepts any failure of the checks
that its rule protects, and the counterexamples below are the ones seen.

Properties
----------

Both models check the same four properties.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Property
     - Check
   * - Ownership
     - Invariant: a cache set never holds two valid ways with one tag.
   * - Data
     - A fill, or any write of a set, never makes valid a copy that an invalidation has
       already removed, once that invalidation's own write of the set is done. This also
       holds after the acknowledge.
   * - Order
     - At each acknowledge, no cache way, no translation in flight, no read in flight and
       no fill in flight or in a fill queue holds a copy that the command covered.
   * - Progress
     - Liveness: once traffic stops, every translation lands or is dropped and every
       command is acknowledged.

The data and order checks rest on an age kept with every copy of a table entry, in the
caches, in tracker entries, in AXI read data and in the set copies held by updates in
flight. A copy is current when it is read from memory. It becomes replaced when software
rewrites that entry in memory, and covered when software then writes a command whose
scope includes the entry. Covered copies must be gone at the acknowledge, so no
translation after the acknowledge can use the old entry. A copy replaced after the command
was written is not covered by it, which is the guarantee that software can rely on.

Every handler in both models checks the state of its receiver and reports an error for a
message that the state does not expect: read data for a walk that is not waiting for it,
a walk result for an entry that is not parked, a fill result for an entry that is not
waiting on its fill, a landing for an entry that is not in flight, command read data
outside the command's read. Neither model reaches one.

Message model
-------------

The message model holds two devices that share one device-table set of one way, two
events per device, and four ITEs in one translation set of two ways, with two tracker
entries and a device-table and a translation fill queue of two slots each. Two entries are
enough for one entry to be freed and allocated again while a fill of its old walk waits in
a queue. Software may rewrite any ITE at any time, and may write ``INV_EVENT``,
``INV_DEVICE``, ``INV_ALL`` or ``SYNC`` whenever no command is running. It rewrites a
device-table entry, valid or invalid, only together with an ``INV_DEVICE`` for it, and an
ITE stays valid. There is no bound on the number of messages, rewrites or commands.

A queue read allocates an entry, looks up both caches and resolves as a hit, a
device-table miss or a translation-cache miss in one step. A command enters in one step
between two queue reads, takes its wait mask and marks the walks in it stale, and then
invalidates the caches. ``INV_EVENT`` reads the device-table entry through the walker when
the device is not cached, and queue reads and fills stop until that read returns. The read
returns a valid entry, an invalid entry or an error response. After an error every
translation way is cleared and the device-table cache is left as it is.

The walker reads the device-table entry and takes its beat on to the device-table fill and
the ITE read. It then reads the ITE and takes that beat on to the translation fill or the
result. A beat step that makes a fill places it in the fill queue of its kind, and waits
while that queue is full. An ITE beat step also waits while its walk's own device-table
fill is in the queue (``ITE_DONE_AFTER_OWN_DT_FILL``). A beat step is taken together
with its beat unless it has to wait, because a stale flag that is set in between is caught
at the queue's head. The head of each queue leaves at any time while no command read is
out. It is dropped when its entry is stale at that moment
(``STALE_CHECK_AT_ACCEPTANCE``) and otherwise written into the cache. A translation fill
that leaves its queue reports its walk's result, and a walk without one reports from its
last beat step. As in the tracker, a stale flag is cleared only when its entry is
allocated again. Memory is read at some time between the address and the data beat,
so software can rewrite an entry while its old data is on the read channel. A miss on a
device or ITE whose walk is in flight and not stale waits for that walk and takes its data
without filling. A fill picks any victim, so no replacement policy is assumed. A hit or a
replay lands, or is dropped at the collection stage.

The ITE read step reads the other walks and acts in a later step, and any events may come
between the two. When it acts it waits only on a walk that still reads the same ITE and is
not stale (``JOIN_CHECKED_AT_ACT``), and a walk that issues a read of the same ITE between
its read and its act is added to what it read. This is the forward of the step pipeline
(``s2_forward``), which the model applies to every issue in the gap. The model keeps the
gap open only when the read found a walk to join, because a step that found none can only
join through the forward.

Traffic stops only in a state with no command waiting to enter, no command read data on
its way, empty fill queues and no walk result or landing on its way. Every state reaches
such a state by those steps alone, which need no new work and are always enabled, so the
progress check loses nothing by it. Without this bound the model had 13,420,945 states
and took 255 s, and with traffic stopped at empty fill queues alone
``REPLAY_FROM_TRACKER`` took 277 s, too close to the limit.

Pipeline model
--------------

The pipeline model steps edges 2 to 9 of the translation pipeline with one device-table
set of two ways, which both devices share, and two translation sets of one way, holding
the ITE of device 0 and device 1. It has two tracker entries, one miss-buffer slot, the
wait mask and stale flags, the device-table macro port and the translation macro port.
A message read from the queue at edge 2 reads the device-table set at edge 3 and the
translation set at edge 5, resolves at edge 6, takes edge 7 as a hit and writes its
pending bit at edge 9. A replay takes edge 7 in a cycle in which edge 6 passes nothing
there, and the queue is not read while a replay waits. A queue read needs a free entry,
a miss-buffer slot and both macro ports free at the edges it will use.

A fill or an invalidation of a set is a read-modify-write that reads the set at one edge
and writes the whole set two edges later. No other update of the set may use the port
between the read and the write (``SET_UPDATE_UNSPLIT``). A lookup read may, because it can
only miss and walk again. ``INV_ALL`` clears a set by a write alone. Fills are accepted
only while no command is in its cache updates, one of each kind per cycle, and the stale
check is made in the cycle of acceptance. A command enters at the queue-read point, takes
its snapshot and then issues its steps in order: ``INV_EVENT`` looks the device up, reads
it from memory on a miss and updates the translation set, while ``INV_DEVICE`` and
``INV_ALL`` update the device-table set and then sweep translation sets 0 and 1. Queue
reads stop from the command's entry until its updates are done
(``QUEUE_HELD_FOR_COMMAND``). Each step may wait any number of cycles, which stands in for
the length of the full sweep and for other users of the ports. The walker takes a parked
message in the next cycle, AXI reads return after any number of cycles, and the walker
writes its result in the cycle after its last fill was accepted or dropped.

The pipeline model is bounded so that its liveness pass stays within the time limit: at
most three messages, one memory rewrite (of a device-table entry or an ITE) and one
command per run. Both counterexamples
below need exactly that. Traffic stops only in a cycle with an empty pipeline and idle
ports, which every state reaches within a few cycles without new work, so the progress
check loses nothing by it.

Decisions
---------

The plan leaves the following open, and the models fix them as stated. The RTL must
follow the same choices or show that its own choice keeps the properties.

* A set update reads at edge n and writes at edge n+2, and no other update uses the port
  at edge n+1. A queue read, a fill or a command step waits until the edges it needs are
  free. This is the only arbitration of the ports that the models assume.
* The stale check of a fill is made in the cycle the fill is accepted, on the stale flag
  of the walk's own entry as it stands then. A check made only when the fill is queued
  misses a command that enters while the fill waits.
* A walk's result frees its entry, and the entry can then be allocated again, which
  clears its stale flag. The ITE beat step of a walk therefore waits until the walk's own
  device-table fill has left its queue, taken or dropped, and a translation fill reports
  the result only as it leaves. No queued fill then belongs to a freed entry.
* The ITE read step reads the other walks one cycle before it acts. At the act it waits
  only on a walk that still reads the ITE, is not stale and does not take its beat at that
  edge, and the forward adds a read of the same ITE issued by the step ahead in that cycle.
  The forward only saves a second read, but the check at the act is needed.
* An ``INV_EVENT`` whose device-table read fails has no ITE address, so it clears every
  translation way before it is acknowledged.
* A miss waits only on a walk that is not stale in the cycle it starts waiting. A waiter
  takes the data of the walk it waits on and does not fill.
* A device-table miss waits on a walk of the same device, and a translation-cache miss on a
  walk of the same device and event, never on a walk of another device that reads the same
  ITE. Two devices that share an ITT therefore each read a shared ITE, and their fills meet
  on one way through the tag match.
* The wait mask covers every busy entry that matches the command, including entries whose
  read is still on the AXI channel. ``SYNC`` marks the walks in its mask stale like the
  invalidations do.
* A change to a device-table entry is followed by ``INV_DEVICE`` or ``INV_ALL`` before
  software relies on an ``INV_EVENT`` for that device. ``INV_EVENT`` of a device whose
  entry reads invalid in memory updates nothing and is acknowledged.
* The miss-buffer slot of a parked message is released when the walker takes the message.

Counterexamples and fixes
-------------------------

Each variant below is the model with one rule of the design switched off. Every one was
run and failed as listed, and the fixed models pass. The trace of each is printed by
``make model`` into its log in ``build/murphi``.

**Stale fill** (``DROP_STALE_FILLS``). Message M of device 0 misses and its walk reads the
device entry. Software rewrites that entry and writes ``INV_DEVICE``, which enters and
invalidates the cache. The walk's data beat then arrives and its fill is written, so the
old entry is back in the cache after the invalidation. Fix: the fill of a stale walk is
dropped, checked in the cycle of acceptance.

**Second copy of one ITE** (``MATCH_BEFORE_VICTIM``). Two messages for one ITE miss. The
second waits on the first walk's device read, and then reads the ITE itself because the
first walk has passed its read and waits at its fill. Both fills find no match and take
different ways. This is finding R12 of the design review. Fix: a fill overwrites the way
with its tag before it chooses a victim.

**Acknowledge before the mask is empty** (``ACK_AFTER_WAIT_MASK``). Message M misses and
its device read has returned old data that is still on the read channel. Software
rewrites the entry and writes ``INV_DEVICE``, and the command is acknowledged when its
cache writes are done. M then fills and lands with the old entry after the acknowledge.
Fix: the acknowledge waits for the wait mask to empty.

**Wait on a stale walk** (``NO_WAIT_ON_STALE_WALK``). The walk of message M1 for device 1
has read the old entry. Software rewrites it and writes ``INV_DEVICE``, and M1 is marked
stale. Message M2 for device 1 is read after the command's cache writes and misses, and
it waits on M1's walk and takes its old data. M2 is not in the mask, so it holds the old
entry at the acknowledge. Fix: a miss never waits on a stale walk and reads memory
itself.

**Replay that looks up again** (``REPLAY_FROM_TRACKER``). A message whose walk was marked
stale has its fill dropped. If its replay looked up the caches again, it would miss and
walk again for as long as it stays stale, which is until it lands, so without other
traffic it never lands and the command is never acknowledged. This is finding R7 of the
design review. Fix: the replay carries the walk's result from the entry into edge 7.

**Fill of a freed entry** (``ITE_DONE_AFTER_OWN_DT_FILL``). In the message model with the
ITE beat step not waiting for its own device-table fill:

1. Message M (device 0, entry 1) misses, and its walk reads device 0's entry. The beat
   places the device-table fill F in its queue, and the walk reads the ITE.
2. Software rewrites device 0's entry and writes ``INV_DEVICE``. It enters, marks entry 1
   stale and clears the caches. F stays queued, as it does behind another fill or while
   the lookup is busy.
3. The ITE beat of M arrives. Its walk is stale, so it makes no translation fill and
   reports at once. M lands and entry 1 is freed while F still holds the old entry.
4. The wait mask is empty and the command is acknowledged with F in the queue.

The next message of device 0 can be given entry 1, which clears its stale flag, and F is
then taken at the head of the queue with the entry read before the invalidation. Fix: the
ITE beat step waits until its walk's own device-table fill has left the queue, so an entry
is never freed while a fill of its walk waits.

**Stale check only at the queue** (``STALE_CHECK_AT_ACCEPTANCE``). With fills checked when
they are queued and not when they are taken: message M (device 0) misses and its read
returns the entry just before software rewrites it and writes ``INV_DEVICE``. The beat
queues the fill while M is not yet stale. The command then enters, marks M stale and
clears the cache, and the queued fill is written afterwards. Fix: the head of a queue is
checked against its entry's stale flag in the cycle it is taken.

**Join of a walk that has finished** (``JOIN_CHECKED_AT_ACT``). With the ITE read step
acting on what it read one step before:

1. Messages M0 (entry 0) and M1 (entry 1) miss on the same ITE of device 0. M1 reads the
   ITE. M0's read step finds M1 reading it.
2. M1's beat arrives and its fill is taken before M0's step acts. M0 then waits on
   entry 1, which no longer reads anything, so M0 would never be woken.
3. Entry 1 lands, is freed and is given to a message for another event of device 0. Its
   ITE read returns data that software has rewritten and covered with ``INV_EVENT``.
4. That beat wakes M0, which takes the other event's old ITE. M0 is not covered by the
   command, so the command is acknowledged while M0 holds it.

Fix: the step checks at the act that the walk still reads the ITE, is not stale and does
not take its beat at that edge (``s3_live`` in the walker). The same check holds for a
miss that joins a device-table read (``x_live``).

**Failed command read** (``SWEEP_ON_FAILED_READ``). A walk of device 1 reads an ITE,
software rewrites the ITE while the data is on the read channel, and the old ITE is
filled. Software then writes ``INV_EVENT`` for it. Device 1 is not in the device-table
cache, so the command reads its entry, and the read returns an error response. Without the sweep
the command updates nothing and is acknowledged with the old ITE in the cache. Fix: every
translation way is cleared before the acknowledge.

**Fill split by an invalidation** (``SET_UPDATE_UNSPLIT``, finding R3). In the pipeline
model with the port freed between a fill's read and write:

1. Message M (device 1) misses, and its walk reads device 1's entry from memory.
2. The fill of device 1 is accepted at edge t. It reads the set at t+1.
3. Software rewrites device 1's entry and writes ``INV_ALL``, which enters at t+1.
4. ``INV_ALL`` writes the set invalid at t+2, in the gap of the fill.
5. The fill writes the set at t+3 with device 1's old entry valid.

The invalidated way is back after the command's write, and the next message of device 1
would use it after the acknowledge. The review found the same hazard with ``INV_DEVICE``
and a fill that reads one cycle after the command. In the model that order cannot arise,
because fills stop at the command's entry, but any set update whose write lands between
another update's read and write can. Fix: no set update is started between the read and
the write of another, so the clear waits for the fill's write and then removes it.

**Later message against the sweep** (``QUEUE_HELD_FOR_COMMAND``, finding R13). In the
pipeline model with queue reads going on during a command's updates:

1. Device 1's entry is cached. Software rewrites it and writes ``INV_ALL``.
2. ``INV_ALL`` enters at edge t, marks the busy entries stale, and its device-table clear
   waits a cycle, as a step of the full sweep can.
3. Message M2 (device 1) is read from the queue at t+1, after the entry, and reads the
   device-table set at t+2, before the clear at t+3.
4. M2 hits the old entry. It is not in the mask, and the sweep finishes while M2 is at
   edge 7, so the command is acknowledged while M2 is still in flight with the old entry.

Fix: from the command's entry until its cache updates are done no message is read from
the queue and no fill is accepted.

Left out
--------

Neither model holds the pending banks, the delivery scanner and credits, the register
crossing, resets, ``CTRL.enable``, ITT size checks or devices that share an ITT. The only
AXI error response is the one that the message model gives to the ``INV_EVENT``
device-table read. The only drop of a walk is an invalid device-table entry, and the message
model stands in for an invalid collection by a drop at edge 7. The message model has no
cycle timing and treats each sweep as one step. The pipeline model has one event per
device, one translation way per set and two sets, no waiting on another walk's read, and
the bounds stated above, so commands after commands, several rewrites and eviction from the
translation cache are checked only in the message model. The liveness property lets the
checker choose the order of events after traffic stops, so it shows that every translation
can land and not that an arbiter is fair under endless traffic.

The pipeline model keeps the fill handling that came before the fill queues. A walk waits
at its device-table fill before it reads the ITE, a waiting fill of each kind is taken in
tag order, and the walk reports in the cycle after its translation fill leaves. The fill
queues, their order, entry reuse while a fill waits and the ITE beat step's wait are
therefore checked only in the message model, without cycle timing. The message model takes
a device-table miss's join of another walk in one step, although the walker reads and acts
in two stages there too (``x_match``, ``x_forward``, ``x_live``) by the scheme of the ITE
read step. It applies the forward to every ITE read issued between a step's read and its
act, which is more than the one step ahead that the walker can forward.
