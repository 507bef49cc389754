Design review
=============

The plan was reviewed against the requirements before design work, and again after the
unit boundaries were drawn. Each finding below is a failing case that was worked through
the plan step by step. The plan was changed as stated, and the Interface specification and
the Implementation plan describe the design after these fixes. A run named ``test=NAME``
is a run of the top-level testbench. A name such as
``ordering_pipeline.SET_UPDATE_UNSPLIT`` is a variant of a protocol model, run by
``make model``, which must fail with the rule of the fix switched off (see Ordering
protocol models). ``make flow-floorplan-check`` is the floorplan and scan check of CI.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - At a tracker depth of 40 or 48, 40 messages for new devices arrive back to back
       while reads are slow. The 33rd misses with every parking slot full and cannot stall,
       so it is lost or overwrites a parked message, and each later ``SYNC`` waits
       forever.
     - high
     - The queue is read only when a parking slot can be reserved. A hit or a drop
       releases its reservation when it resolves, and a miss when the walker takes it
       from the buffer (A7).
     - The case at depth 48 cannot run, because the testbench cannot override
       parameters. ``test=misses`` sends 48 messages for new devices with reads of 200 to
       220 cycles, which fills every entry and parking slot at the built depth, and
       checks that every message lands with no error. No ``SYNC`` follows it.
   * - R2
     - Device 0x0001 is evicted from the device-table cache while its translation way
       stays. ``INV_EVENT`` cannot form the ITE address and is acknowledged with the way
       still valid, so the next message sets the old interrupt. ``INV_DEVICE`` finds none
       of the device's ways.
     - high
     - ``INV_EVENT`` reads the device-table entry when the device is not cached. Each
       translation way records device ID bits 7:0, and ``INV_DEVICE`` sweeps all 512
       sets by that field.
     - ``test=ordering`` evicts device 0x0001 from its set with fills of 15 other
       devices, rewrites its ITE and writes ``INV_EVENT``. The next message must get the
       new interrupt. The run reports, but does not fail, when the device stays cached
       and no read with ID 63 is made. ``test=invalidate`` gives the ITT of a device
       retired by ``INV_DEVICE`` to another device.
   * - R3
     - ``INV_DEVICE`` reads device-table set 2, a fill for another device reads the same
       set one cycle later, the command writes its way invalid, and the fill then writes
       back its older copy with the way valid again.
     - high
     - Every device-table set update is a read and a write of one set that no other
       access splits.
     - ``ordering_pipeline.SET_UPDATE_UNSPLIT``, whose counterexample is this case
       with ``INV_ALL``. ``test=invalidate`` holds the beat of a fill of another device
       into the set that ``INV_DEVICE`` clears, and releases it at each offset from 0 to
       30 ``clk`` cycles after ``csr_req`` rises.
   * - R4
     - Core 5 holds two undelivered interrupts with its counter at 0 when ``rst_n``
       pulses. The counter returns to 2 and the core then returns two credits, so the
       counter wraps and the core is never served, or four interrupts go to two slots.
     - high
     - The counter saturates at 2, a credit at 2 increments ``ERROR_COUNT``, and the
       delivery receivers must be reset with ``rst_n``.
     - ``test=credits``. The receiver of core 5 holds two interrupts across a pulse of
       ``rst_n`` and then returns two credits, which must count two errors, and core 5
       must be served afterwards.
   * - R5
     - ``SYNC`` waits behind 300-cycle reads when ``cfg_rst_n`` is asserted. The
       handshake is cleared but the command is not, so its completion acknowledges a
       later ``INV_EVENT`` early, or a read returns the ``SYNC``'s data.
     - high
     - The running command is orphaned. It completes without an acknowledge, and no new
       request is taken until it has completed.
     - ``test=reset_cfg`` asserts ``cfg_rst_n`` 1, 3 and 5 ``cfg_clk`` cycles into a
       ``SYNC`` whose covered read is held, and 3 cycles into such an ``INV_EVENT``. The
       ``ID`` read that follows must return the ID. After 3 and 5 cycles, and for the
       ``INV_EVENT``, it must not be taken while the orphaned command waits for its read.
       Not every cycle of the handshake is covered yet.
   * - R6
     - With ``dlv_ready`` registered at its pin, the output register is loaded at edge t,
       the core takes the interrupt at t+1 and the register changes only at t+2, so the
       core takes it twice. A registered ``m_axi_arready`` repeats each read.
     - high
     - On both interfaces on which the block sends, the ready input goes from the pin to
       the output register's load enable and the queue pop.
     - The AXI monitor of every run fails on an ID issued again while its read is
       outstanding, and the delivery scoreboard on a delivery that matches no pending
       interrupt. ``test=workload`` holds both ready inputs high, and ``test=misses`` and
       ``test=random`` drive them at random.
   * - R7
     - Message M misses and its walk is marked stale by ``INV_DEVICE``. M replays, misses
       again and parks under the same entry, still covered by the command, so its next
       walk is stale too. M never lands and ``csr_ack`` never comes.
     - high
     - The walk writes its result into the in-flight entry, and the replay carries it to
       the collection stage, so a replay never looks up the caches again.
     - ``ordering_protocol.REPLAY_FROM_TRACKER``, and ``test=ordering``, which holds the
       device-table beat while ``INV_DEVICE`` is written. M must be delivered within 8
       cycles of ``csr_ack``, with the interrupt that its walk read, after exactly two
       reads.
   * - R8
     - The scanner queues interrupt 100 and sends a separate clear that waits behind a
       burst of sets. The interrupt is delivered, the device posts it again, its set
       lands, and the late clear then erases it.
     - medium
     - A pick is an operation of the bank's update pipeline, which finds and clears the
       lowest bit of the word as read or forwarded. The interrupt is queued only after
       that write, and sets and picks alternate.
     - ``test=ordering`` posts the same interrupt again at each of 14 offsets after its
       delivery. The delivery scoreboard rules hold in every run.
   * - R9
     - The 64x256 macro has 520 M4 pins on a 46.8 um edge and about 1,300 hold buffers on
       its inputs. Its nets fill 81% of a 10 um channel, and in the sketch the pins faced
       the die edge or the densest logic.
     - medium
     - The macro is placed mirrored at the north-west, with its pins facing a 20 um strip
       of partial placement blockage for its hold buffers, fill register and compare.
     - ``make flow-floorplan-check`` requires the macro in MY at the north-west with
       20 um free in front of its pins. Runs 008 and 009 record the routing: the first
       detailed-routing pass found its violations on M2 and M3 all over the block, not at
       this macro, and the global router now keeps more of those layers free.
   * - R10
     - About 1,600 macro input pins need about five hold buffers each, 8,000 cells or 16%
       of the intended size, which the size table left out.
     - medium
     - The size target counts the synthesized logic cells. Hold buffers and the clock
       tree are reported separately.
     - Run 006: hold repair placed 8,021 ``BUFx2`` cells, or 4,663 ``HB4xp67`` delay
       cells once those were freed for hold repair. Run 009 ends global routing with 5,176
       hold cells beside the 49,473 synthesized logic cells.
   * - R11
     - One in-flight entry is about 750 cells. Sizing the outline at 52% from the first
       synthesis and then raising the depth by 8 starts the floorplan at about 55%.
     - medium
     - The depth is set, the netlist is synthesized again, and the outline is sized from
       that netlist. Depth and outline are frozen together.
     - ``make flow-floorplan-check`` fails on any outline but the frozen
       267.84 x 133.92 um and on a utilization at the floorplan outside 51.5 to 53%
       (51.86% for the trial netlist at depth 32, 52.77% for the current RTL, A5). Depth
       and outline are frozen at 32 and 267.84 x 133.92 um, and the sign-off
       configuration holds the outline as goals.
   * - R12
     - A lookup misses ITE address A in the cycle after a fill of A was written past it.
       Its new walk fills A into a second way. After the ITE changes, ``INV_EVENT``
       clears one copy and the next message hits the other, old one.
     - high
     - A set holds at most one valid way per tag in both caches. A fill overwrites the
       way with its tag before it chooses a victim, and an invalidation clears every
       matching way.
     - ``ordering_protocol.MATCH_BEFORE_VICTIM``, and ``test=ordering``, in which two
       messages for one ITE sent back to back make at most two ITE reads and, after
       ``INV_EVENT``, the next message reads the ITE again. ``test=caches`` caches an
       ITE, changes it in memory, walks it again through a second device and checks that
       every later message gives exactly the new number. Offsets of the second message
       against the first fill are not covered yet.
   * - R13
     - ``INV_ALL`` sweeps the translation cache for 256 cycles. A message read from the
       queue after the command entered hits a set that the sweep has not reached yet and
       uses the old entry, or a fill made during the sweep survives it.
     - high
     - From the command's entry until its cache updates are done, no message leaves the
       queue and no fill is made. The snapshot of covered messages is taken at entry.
     - ``ordering_pipeline.QUEUE_HELD_FOR_COMMAND``, and ``test=invalidate``, which
       sends messages before, during and after ``INV_ALL`` in its rounds of commands
       against traffic, and checks those accepted after the acknowledge against the new
       tables.
   * - R14
     - Both macros of a bank finish a pick in one cycle while the two-entry output queue
       has one free entry. The second interrupt's bit is already cleared and the
       interrupt has nowhere to go, so it is lost.
     - high
     - A core is chosen only when an output-queue entry can be reserved for its pick. The
       entry is held until the interrupt leaves, and the queue accepts one interrupt from
       each macro in the same cycle.
     - ``test=workload`` holds ``dlv_ready`` low while interrupts become pending for all
       32 cores, then high. ``test=credits`` drives ``dlv_ready`` high in 60% of cycles
       while one core at a time returns no credits. The delivery scoreboard rules hold in every
       run.
   * - R15
     - A register read waits for the done toggle from ``clk`` when ``rst_n`` pulses. The
       reset clears the toggle flop, the ``cfg_clk`` side sees a toggle and acknowledges
       the read with data that was never read.
     - high
     - The crossing is a four-phase level handshake. A reset of ``clk`` clears the
       acknowledge level, and the request stays pending and is performed after the
       initialization sweep.
     - ``test=reset_clk`` and ``test=reset_both`` assert the reset at twelve points of
       ``ID`` reads, ``CTRL`` and ``COLLECTION`` writes and ``SYNC`` commands, from 0 to 5
       ``cfg_clk`` cycles and 0 to 7 ``clk`` cycles after ``csr_req`` rises. A read that is
       acknowledged must return the ID, and under ``rst_n`` alone every access must be
       acknowledged. Not
       every cycle of the handshake is covered yet.
   * - R16
     - ``CTRL.enable`` had neither a reset value nor a defined effect. Messages arriving
       before software had written ``DT_BASE`` could be walked at base 0, setting wrong
       interrupts, and moving the device table had no defined way to stop traffic.
     - medium
     - ``CTRL.enable`` resets to 0 and gates only queue reads. The Interface specification
       gives the sequence for moving the device table.
     - ``test=csr``. With ``enable`` at 0, 128 to 130 messages must be accepted before
       ``msg_ready`` falls and none delivered, and all are translated once it is set. The
       sequence for moving the device table is then run.

The review did not judge static IR drop or SRAM clock skew, because the plan gave no strap
widths, pitches or tap point for the SRAM clocks. They are left to the sign-off checks of
the routed database (``ir`` and ``timing``). In run 013 the SRAM clocks passed timing and
the drop was 2.78% with the macros at the specified power, and 10.9% as sign-off counts the
fakeram views' own power on top (open in signoff/pending). The other budgets that
were recomputed held: every named pipeline stage at the slow corner with on-chip variation
and the macro derate (an estimate resting on typical-only SRAM views), pin counts on every
edge, and the macro rows and channels within about 260 x 130 um. The room kept for the parity
ECO was short, as the review of the ECO below shows (E1). The edge-6 stage, which the plan
keeps at 150 ps of setup slack for the parity check, had 160.7 ps at SS on release 1.0's
block without the check (runs/016_closure_margins.rst, an estimate on typical-only SRAM
views).

Parity ECO
----------

The parity, then planned as an ECO on the closed database of release 1.0, was reviewed
against the requirements and the design as built, before its RTL was written. The findings
below changed the Implementation plan's parity design and the Interface specification's
Translation-cache parity rules. E1 and E2 concern the ECO's placement and repair, whose
scripts stay outside the build (Implementation plan, ECO of release 1.0).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - An ``INV_DEVICE`` sweep reads all eight translation macros in one cycle, so a check
       of every way read needs eight 64-input trees (504 XOR2 cells) besides the fill's
       parity and the qualifiers, about 600 cells and 100 um2. The plan kept about 330
       cells, and the floorplan holds no area for them.
     - serious
     - The budget is about 600 cells. The free sites in the middle band and the four
       translation-cache channels were counted on the closed database before the ECO was
       placed, and each tree started at its macro's pins.
     - runs/017_parity_eco_route.rst: 1,683 um2 free in the middle band and 230 to
       294 um2 in each channel, 1,255 cells added and 609 removed; run 019: 1,284 cells
       added in all after the repair, 79 um2 of the middle band and 0.1 to 15 um2 of each
       channel taken (runs/019_eco_to_gds.rst).
   * - E2
     - Hold closes at +2.5 ps (FF, shift) and +2.8 ps (FF, func) on the closed database. The
       ECO loads about 500 macro output nets and adds clock sinks and scan links, and a
       flop stitched next to one on another clock leaf misses hold by tens of picoseconds.
       The plan went from the ECO's route to GDS with no repair.
     - serious
     - After the ECO's route the block was extracted, setup and then hold were repaired with
       delay cells on new and resized cells only, and the touched nets were routed again and
       extracted before fill and GDS. New flops took the clock leaf of their chain
       neighbour.
     - The ECO's sign-off ``slack`` in both modes at every corner. Run 019 failed it at
       FF (-1.0 ps in ``func``, -2.7 ps in ``shift``): the repair worked to 0 ps, and the
       route had freed clock trunks. Clock nets were then held and the repair worked to
       3 ps. Run 020 met ``scan_in[12]`` and missed FF by 2.1 ps at one endpoint in both
       modes, on a net that the repair's own route moved after the repair
       (runs/020_eco_corner_check.rst). The reroute stage then repaired hold again on the
       extracted repaired database (one delay cell, -2.07 to +3.03 ps in the flow's
       timing), and run 021 met hold in both modes at every corner, worst +1.5 ps at FF
       (runs/021_eco_reroute.rst). Run 022, the ECO's stages in one piece, met hold in
       both modes at every corner, worst +2.0 ps at FF, and setup +6.2 ps at SS
       (runs/022_eco_one_piece.rst), and release 1.0's clean ``make signoff`` repeated it
       (runs/023_release.rst).
   * - E3
     - A message dropped for an event out of range still reads the translation cache. With
       a bad way in its set it was counted twice, and the plan called it a miss with a walk
       that never happens.
     - minor
     - A dropped message counts only its drop.
     - ``test=caches``: a bad way under a message dropped for its
       event range gives one count and no read.
   * - E4
     - A bad way in a set whose other entries keep hitting was counted on every lookup and
       never replaced, and with two bad ways in a set a fill repaired only one.
     - minor
     - Only a lookup that misses counts the parity event, and a fill writes every bad way
       that it does not take as invalid in the same write.
     - ``test=caches``: 16 hits beside a bad way with no read and no
       count, and two bad ways in one set, where the fill takes the lower and writes the
       other invalid.

The edge-6 stage was judged marginal, not shown to fail: the tree is about 90 to 180 ps
deeper than the tag compare, against the 150 ps kept. On release 1.0's block without the
check the stage had 160.7 ps at SS and the macro data 205.6 ps, and the tree runs beside the
compare, so the check stays in the edge-6 stage (runs/016_closure_margins.rst).

Walker fill queues, INV_EVENT and frozen outline
------------------------------------------------

Three later changes were reviewed in the same way against the requirements and the design
as built: the walker's fill queues and step retries, ``INV_EVENT`` after a failed read or
with its event out of range, and the floorplan on the frozen outline. A8 concerns a part of
the design that the changes left as it was. Each case was checked on the RTL. None showed
the RTL breaking a rule of the specification or the requirements, so the fixes are to the
Interface specification and the Implementation plan, and A4 in the Ordering protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - A1
     - A device-table fill reads its set at edge a and writes it at a + 2 on the
       single-port macro. If only the queue read of the fill's own cycle were withheld, a
       message read two cycles later would read the macro at a + 2, the edge of the
       write. The documents did not say how the block avoids this.
     - medium
     - None in the RTL. The lookup also withholds the queue read whose device-table read
       would fall on the write edge, and a message read between the two takes edge
       a + 1, so a device-table fill costs two queue reads. The Implementation plan
       (Misses and walks) gives the edges and the Interface specification (Requests that
       meet) the cost. The pipeline model withholds every queue read whose device-table
       read would meet a scheduled access of the port.
     - ``test=workload``, ``test=random`` and ``test=miss_rate`` take fills under message
       traffic. No check of the testbench watches the macro port itself.
   * - A2
     - Where the tracker limits the all-miss rate (depth 16 at L = 20 to 100, depth 32
       at L = 60 and 100), the rates are 98 to 100% of ``TRACKER_DEPTH`` / (2L + 41) and
       83 to 91% of the plan's ``TRACKER_DEPTH`` / (2L + 20). At depth 16 and L = 20 the
       tracker, not the cap, limits the rate (0.1935 against 16 / 81). The depth range
       and the depth table's rates at L = 100 rested on 2L + 20.
     - medium
     - The plan derives the holding time from the stages, 2L + 38 cycles and about 3
       more until the entry is taken again. It gives the depth table's rates as
       ``TRACKER_DEPTH`` / 241 and states how the measured rates stand against the
       specification's estimate, whose claim and goal stay as they are.
     - ``test=miss_rate`` at depth 32 and ``make bench-depth`` at depth 16, at
       L = 20, 40, 60 and 100. Both fail under half of the specification's capped
       estimate.
   * - A3
     - Messages (D, E1) and (D, E2) of one new device: the second waits for the first
       walk's device-table read and makes no device-table fill, so the pair takes four to
       six queue-read cycles and exceeds 0.25. Invalid ITEs make no translation fill.
       With every message from a new device the block can also exceed 0.25, because a
       translation fill taken in a cycle of a device-table fill costs no queue read of its
       own (0.2747 at depth 32 and L = 28).
     - low
     - The Misses row of the Interface specification states the conditions of its
       estimate (each message from a new device, valid entries, events in range, OKAY
       responses with ``m_axi_rlast`` high) and that the rate may exceed the cap. The
       plan gives the queue-read point's range of 0.25 to 1/3.
     - ``test=miss_rate`` sends messages of new devices only. It checks the goal of half
       the estimate, so a rate above the cap passes.
   * - A4
     - The Ordering protocol models were checked before the walker had its two-slot fill
       queues and step retries. The stale check of a fill at its acceptance from the head
       of its queue, and the rule that a walk's result waits until its own device-table
       fill has left the queue, are not model-checked. Without the second rule an entry
       can be freed and taken by a new message while its fill is queued, and the fill's
       stale check then reads the new message's entry.
     - medium
     - The message model holds both fill queues, entry reuse and both rules, each behind
       a constant, and a check at the act of a step that joins another walk's ITE read.
       The cycle-timed pipeline model does not hold the queues (Ordering protocol models).
     - ``make model``: the message model passes, and ``STALE_CHECK_AT_ACCEPTANCE``,
       ``ITE_DONE_AFTER_OWN_DT_FILL`` and ``JOIN_CHECKED_AT_ACT`` each fail when switched
       off
   * - A5
     - The plan said that the floorplan script computes the outline from the synthesized
       netlist. The script takes the frozen 267.84 x 133.92 um outline, and the netlist of
       the current RTL fills 52.77% of its core at the floorplan (8,495.8 um2 of cells,
       171.1 um2 of taps and 9,804.2 um2 of macros in 265.68 x 131.76 um), against 51.86%
       at the freeze.
     - medium
     - The plan (Outline, Outline and depth) states that the outline is frozen and taken
       as it stands, the current utilization and the floorplan check's range of 51.5 to
       53%.
     - ``make flow-floorplan-check``, with its planted case of another outline, and the
       sign-off goals on die width and height.
   * - A6
     - Under full traffic of messages that hit the device-table cache, a translation fill
       waits, with the queue held, for the two messages read just before it and then
       takes its own cycle, so it costs three queue reads. A device-table fill costs two.
       The specification gave one for each fill and each completed walk.
     - low
     - The Interface specification (Requests that meet) gives one to three queue reads for
       a translation fill, two for a device-table fill, and one for a completed walk only
       when a hit holds the collection stage in its cycle.
     - ``test=workload`` and ``test=random`` check that misses complete under message
       traffic. No test measures the cost.
   * - A7
     - The plan gave only a hit's release of its miss-buffer reservation, at edge 6, and
       concluded that entries beyond 40 are never used. A hit or a drop releases it at
       edge 8, and a miss when the walker reads it from the buffer, at edge 10 at the
       earliest, so a walk holds its entry without a slot. With 48 entries and reads of
       100 cycles, about 43 entries are busy on average in the all-miss test.
     - low
     - The plan (Translation pipeline, Sizing of the in-flight tracker) states the release
       points and that every entry can hold a walk, so the whole range of 16 to 48
       entries is used. R1 is corrected.
     - ``test=misses`` fills every entry and parking slot with reads of 200 to 220 cycles.
       No test checks the cycle of the release.
   * - A8
     - ``INV_DEVICE`` with a matching or bad way in every row of the eight translation
       macros: each such row is written in a cycle that holds the sweep's reads, so the
       sweep takes 514 cycles instead of 256, and 259 when no way is removed.
     - low
     - The Interface specification (Commands) and the plan give about 260 cycles and one
       more for each pair of sets with a way to remove, about 515 at most. No rule bounds
       the time to the acknowledge, so the RTL stays as it is.
     - ``test=invalidate`` checks the outcome of ``INV_DEVICE`` against traffic. No test
       holds its duration.
