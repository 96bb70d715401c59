Design review
=============

The plan was reviewed before design work against the requirements alone. Each case was worked
step by step through the plan: area and pad counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own hazards. Only faults that
could be shown with a failing case are listed. Kit figures come from the SG13G2 LEF and Liberty
files, and no flow was run for the review. Every fault was fixed in the plan before the units were
specified.

DR-1 to DR-14 come from the first review. DR-15 to DR-19 were found in a second reading of the
fixed plan and were fixed the same way. DR-20 to DR-23 come from a review of the three changes made
after the first synthesis (the dump clock gates, the start command's ``NEXT_VALID`` write and the
six-channel arrangement), again against the requirements and the plan alone. DR-24 to DR-29 come
from a review of the long return-link message change of the ECO revision, made against the
requirements and the specification of that change alone. They were fixed in that specification,
DR-29 by a rule for software and not in the design. DR-30 to DR-38 come from a review of the clock
plan of release 1.1 (the sections Clock tree, Where hold is met and Budget of the plan), made
against the requirements and the plan alone with the kit's Liberty figures, before its layout was
signed off. Their status gives the figures of release 1.1 (run record "Release 1.1"). DR-39 to DR-52 come
from a review of the power plan of release 1.2 (the sections Power and Gated branches of the plan),
made against the requirements and the plan alone, before the routed layout. The reviewer worked six
cases through it: a late enable at a gate near the root, a sample in the cycle that a channel
wakes, an epoch dump with the correlator's gate closed, a register write in the first cycle after
reset into a gated group, the add-compare-select loop and the traceback behind gates, and scan
shift and capture with every functional enable low. Several rows found the plan's text short of
what the RTL already did, and their status says so.

The fifth column names the testbench run (``+test=NAME``), sign-off check or project script that
covers each case, and the last column gives its result or what is still open. Results of the
closed design come from the closing runs (run record "Closing runs of the top"). There the whole
sign-off runs of the partition and the top passed every check, and the top's figures were
recorded after its run, which had found no row of its own to compare. The flat checks and the scan
shift through all four chains passed on the routed top, and DRC is 0 and LVS clean at both levels.
The testbench's eleven runs pass at both levels in those whole runs, and gate simulation passes
22 of 22 items at each level. A row that names "the closing whole runs" refers to these runs of
both levels. The floorplan check (``make check``) was last run on the first
placed databases, where it passes at both levels and fails as it should on a placed top with one
memory turned and on a placed pair with a signal pin moved off its edge.

Results of the ECO revision come from its layout run (run record "ECO layout of the long
return-link message", SIGNOFF PASS on the closed top) and from its function checks
(``make eco-function``) on the patched copy. Its bench has twelve runs, the eleven and
``+test=long_messages``, which passes on the patched copy and fails with 143 errors when the RTL
patch is left out. With that bench the ECO copy covers 99.3% of lines and 98.5% of branches, and
its sign-off configuration catches 28 of 30 mutants, 18 of 20 in control logic. The ECO's whole
sign-off run was made before the twelfth run was added, so that run has been simulated on the
patched RTL only, not on its netlists.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 26 24 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - DR-1
     - serious
     - The SPI domain was reset by ``spi_cs_n`` through a two-stage synchronizer on ``clk_spi``,
       which runs only inside a frame. The first two SCLK edges released the reset, so the first
       two bits of every frame were lost.
     - The frame logic is reset directly by ``spi_cs_n`` high, and its release is timed as
       recovery against the first SCLK edge. The hand-off register is reset by ``rst_n`` only. A
       read frame carries a dummy byte.
     - ``+test=spi_frames``: frames at the minimum chip-select lead and gap, frames cut short.
       ``+test=core_resets``: frames against ``rst_n``, the first frame after a soft reset.
       Sign-off timing: recovery of ``spi_cs_n`` in ``func`` at both corners.
     - passed: ``+test=spi_frames`` and ``+test=core_resets`` in the closing whole runs, and
       recovery of ``spi_cs_n`` at every corner in the top's closing whole run
   * - DR-2
     - serious
     - Wake propagation used a programmed ratio of core cycles to samples. At 20 ppm a 10 s
       sleep is 3,274 samples (205 chips) off. Channels were saved one by one while samples
       flowed, so each restarted 0.06 to 0.3 chip off, and a phase read in two halves across a
       carry came back a chip off.
     - ``smp_valid`` stops on one sample before the save and the sleep timer starts on it. The
       ratio is measured on chip over 2^20 samples. A stated longest sleep keeps the error within
       0.25 chip, and a longer sleep sets a reacquire flag. Accumulators, delay lines and FLL
       history are cleared on restart.
     - ``+test=sleep``: clocks offset by a stated ppm, every restored code and carrier phase
       against the model, an over-long sleep sets ``REACQ``. ``+test=sleep_limits``: ``rx_en``
       toggled during a save and during a propagation.
     - passed: ``+test=sleep`` and ``+test=sleep_limits`` in the closing whole runs
   * - DR-3
     - serious
     - Both 256x64 macros on the north edge need 2 x 784.48 + 40 = 1,609 um of a 1.6 mm core,
       and the core is about 1.5 mm at six channels.
     - Two macro rows: ``u_state`` and ``u_deint_a`` on the north edge, ``u_survivor`` and
       ``u_deint_b`` above the pair cluster, with part of the north edge left open for the north
       pads. With an odd pair count ``u_survivor`` takes the free east end of the cluster's north
       row and ``u_deint_b`` sits above it. The fit passes at 6 channels. At 8 the macros fit but
       the extractor band and the pin keep-outs do not (DR-21), and at 10 three pair columns need
       2,380 um of a 2,086.56 um core.
     - ``make fit`` at 6, 8 and 10 channels. Floorplan check in CI (macros inside the core, flush
       or 40 um apart, orientation) on the placed top at six channels.
     - passed: ``make fit`` at six channels, the floorplan check at placement, and the placement,
       macro and DRC checks of the top's closing whole run (no overlap, DRC 0)
   * - DR-4
     - serious
     - Sleep gated the whole pair clock, so ``pair_bus`` and ``code_port`` stopped. A code
       written during sleep was lost or stalled every later access, and no code could be loaded
       before the first wake.
     - Only each ``track_channel`` has a gated leaf. The reply to an access to a sleeping channel
       is specified.
     - ``+test=sleep``: code load, channel reads and a dropped window write while asleep.
       ``+test=workload``: codes loaded before the first wake.
     - passed: ``+test=sleep`` and ``+test=workload`` in the closing whole runs
   * - DR-5
     - serious
     - ``u_state`` is never cleared and the SRAM model leaves unwritten words unknown. The first
       epoch after reset read loop state from them, and the unknown value reached ``fe_en``.
     - A valid flag per channel, cleared by reset and set by the first write of the record. A
       channel without it starts from the programmed values.
     - Four-state simulation (``make four-state``): no control output unknown from reset through
       two epochs, on the RTL and the synthesized netlists. Gate simulation from random memory contents.
     - passed: ``make four-state`` on the RTL and the synthesized netlists, and gate simulation
       in the closing whole runs, 22 of 22 items at each level from three random starts and
       from all ones
   * - DR-6
     - serious
     - A soft reset 200 ns after ``epoch`` rose cut the pulse to 200 ns and gave ``fe_en`` a 30
       to 50 ns low glitch. In shift mode the stretcher toggled ``irq`` and ``fe_en`` every
       40 ns.
     - ``slow_outputs`` is reset by ``rst_n`` only and holds its reset values while
       ``test_mode`` is high.
     - Testbench check in every run: each slow-output level lasts at least 1 us, also across a
       soft reset in mid-traffic (``+test=core_resets``). Scan shift simulation: slow outputs
       constant.
     - passed: the assertion in every run of the closing whole runs, and slow outputs held in
       6,295 checks of the scan shift on the closed top
   * - DR-7
     - serious
     - The 53% was computed flat, but a hardened pair counts at the top as a macro of its whole
       outline, which reads 64 to 76% at the planned core.
     - Utilization is measured flat (cells of every level plus SRAMs over the core), and each pair
       is sized to the same density. The sign-off figure at the top is recorded but is not the
       target.
     - Floorplan check: the flat figure from the synthesized netlists, 52.9% at the top's
       1,784.16 um core and in the pair's 766.56 x 767.34 um outline.
     - passed: 52.9% flat in the floorplan check at placement and 53.0% in the closing floorplan,
       on which the closing whole runs pass. Sign-off's own 81.5% at the top is recorded only
   * - DR-8
     - serious
     - The 2.05 mm die left out the 70 um bond pads outside the 180 um I/O cells and the seal
       ring inside the die edge.
     - Die = core + 2 x (45 + 180 + 70 + 40 um), 2,456 um at six channels.
     - Pad ring, seal ring and fill in the GDS. DRC and the placement check at the top. The
       floorplan check passes on the pads of every side at the 2,456 um die.
     - passed: DRC 0 and LVS clean on the 2,456 um chip GDS with pad ring, seal ring and fill in
       the top's closing whole run, and 48 of 48 pads laid in the closing pad list check
   * - DR-9
     - serious
     - Deinterleaver memories turned by 90 degrees have their Metal4 supply stripes parallel to
       the Metal5 straps, so their supplies stay open.
     - No SRAM is turned at either level.
     - Sign-off macro and grid checks. The floorplan check asserts orientations at both levels
       and fails on a placed top with one memory turned.
     - passed: the macro supply and grid checks of the closing whole runs at both levels, and the
       orientations in the floorplan check at placement
   * - DR-10
     - minor
     - With one chain segment per pair, five pairs on four chains leave one chain two segments
       long, and the top has too few registers to balance the others within 5%.
     - Each pair has two chain segments.
     - Scan shift simulation through every chain. Chain lengths in the floorplan check: 3,029,
       3,029, 3,029 and 3,030 flops, with pair segments of 1,319 and 1,320.
     - passed: the scan shift through all four chains of the closed top, 3,044 to 3,045 flops
   * - DR-11
     - minor
     - A 4 mA output pad takes 8.6 to 8.9 ns into 10 pF at the slow corner, beyond the 10 ns
       windows of ``spi_miso`` and the slow outputs once the clock and flop are added.
     - ``sg13g2_IOPadOut16mA`` on every output (about 4.3 ns).
     - Sign-off port budgets and the slow outputs' ``set_max_delay``.
     - passed: the port budgets (``sdc``) and every path, the output delays included, in both
       modes at every corner of the top's closing whole run
   * - DR-12
     - minor
     - In shift mode the multiplexed ``clk_smp`` and ``clk_spi`` branches reach their registers
       about 2 ns before the core tree, so a chain crossing between them misses hold.
     - A lockup latch wherever a chain passes between clock trees.
     - Sign-off hold in ``shift`` at both corners. Scan shift simulation.
     - passed: hold in ``shift`` is +0.180 ns (slow) and +0.087 ns (fast) at the top and +0.276
       and +0.045 ns in the partition in the closing whole runs, and ``make scan-shift`` passes all
       four chains on the closed top
   * - DR-13
     - minor
     - Resetting one side of the sample FIFO alone leaves the other side's pointer, and the core
       then reads up to 15 stale entries.
     - Both FIFO sides are reset together.
     - ``+test=sleep``: the sample domain reset by ``fe_en`` low, and only fresh samples after the
       restart. ``+test=core_resets``: a soft reset in mid-traffic.
     - passed: ``+test=sleep`` and ``+test=core_resets`` in the closing whole runs
   * - DR-14
     - minor
     - The sync pattern appears by chance in about one page part in four, and traceback yields
       bits in reverse order with no buffer for the even part.
     - Sync is declared only when the pattern repeats 250 symbols later. The even part is
       buffered until CRC-24Q over both parts.
     - ``+test=pages`` and ``+test=page_errors``: the pattern inside the data, random symbols
       ahead of the first sync.
     - passed: ``+test=pages`` and ``+test=page_errors`` in the closing whole runs
   * - DR-15
     - serious
     - A channel that had run once could not be restarted with new initial values, because its
       valid flag was cleared only by reset.
     - A per-channel start command (``CHAN_START``), taken between services, clears the valid
       flag, the loop history and any pending epoch event. After CTRL = 0x3 it writes
       NEXT_VALID = 0, so values staged by the old loop cannot overwrite the new start.
     - ``+test=restart``: a channel restarted with new values, and a start written during that
       channel's service.
     - passed: ``+test=restart`` in the closing whole runs
   * - DR-16
     - serious
     - A soft reset written over SPI could replay its own write without end. The core-side
       request synchronizer and last-seen bit were cleared by the soft reset while the SPI
       hand-off register kept its toggle, so the core saw the same request as new.
     - The request synchronizer and the last-seen bit are reset by ``rst_n`` only.
     - ``+test=core_resets``: a soft reset as the first frame gives exactly one reset, and the
       next frame is served once.
     - passed: ``+test=core_resets`` in the closing whole runs
   * - DR-17
     - serious
     - When the fourth page of one message and the first page of the next failed CRC, the pages
       around them could be joined into one accepted message.
     - The symbol path reports every failed or missing page, and the extractor then discards its
       partial message and waits for a start bit.
     - ``+test=page_errors``: a fourth page and the next message's first page failing, no message
       accepted.
     - passed: ``+test=page_errors`` in the closing whole runs
   * - DR-18
     - serious
     - Wake propagation had no defined end, so channels restarted many chips late.
     - A restart time is chosen before propagation, ``WAKE_LEAD`` samples after the stream
       restarts. Every channel is advanced to it and FIFO samples are discarded until then.
     - ``+test=sleep``: every channel restarts on the same sample at the model's phase, with
       fresh samples only.
     - passed: ``+test=sleep`` in the closing whole runs
   * - DR-19
     - serious
     - Page sync held across a sleep cost the next window its message, because the symbol count
       no longer matched the page boundaries.
     - Sleep, and a change of the symbol channel, clears page sync, polarity, the page-part
       buffers and the partial message.
     - ``+test=sync_sleep``: a sleep in mid-message, and the next window's message decoded.
       ``+test=page_errors``: a change of ``SYM_CHAN`` in the middle of a page.
     - passed: ``+test=sync_sleep`` and ``+test=page_errors`` in the closing whole runs
   * - DR-20
     - serious
     - A restart could still load the old loop's staged values. An old-phase epoch whose
       service stages new frequencies, followed by the start procedure's ``CODE_CHIP`` write
       that puts the next epoch a few samples away, loads the old values before the start is
       taken, and the start's ``NEXT_VALID = 0`` write then has nothing left to cancel.
     - The start procedure first writes ``CTRL = 0``. With ``ENABLE`` clear no epoch sample
       loads anything, and the engine's ``CTRL = 0x3`` restarts the channel with an empty
       delay line, so ``NEXT_VALID = 0`` lands well before the first possible epoch.
     - ``+test=restart``: every channel wraps on one sample, so the last one's service stages
       its frequencies while the start procedure runs. The new phase is three chips before the
       wrap, which falls before ``CHAN_START``. ``CARR_FREQ`` and ``CODE_FREQ`` are read back
       against the programmed values. With the ``CTRL = 0`` write left out the run fails and
       reads back the old loop's staged values.
     - passed: ``+test=restart`` in the closing whole runs
   * - DR-21
     - minor
     - At eight channels the two deinterleaver memories stand 64.8 um apart with their pins
       facing, which leaves 4.8 um for the extractor's reserved region once 30 um is kept open in
       front of each memory's pins. The fit had recorded eight channels as passing.
     - The fit applies the pin keep-out and the extractor band at every count and records eight
       channels as failing those rules. Six channels, the chosen count, keeps a 243 um band.
     - ``make fit``: every memory's keep-out inside the core and clear of other macros and
       keep-outs, and the extractor's registers at no more than 40% of the region between the
       deinterleavers' keep-outs.
     - passed: ``make fit`` on the current RTL passes 6 channels (region 243 um high, 10.9%
       full) and fails 8 (4.8 um, 546%) and 10 (the pairs leave the core)
   * - DR-22
     - minor
     - The partition's 0.8 ns clock budget treats every sink alike, but the code memory and the
       bus pass no gate, the channel registers one and the dump registers two. With equal buffer
       levels the spread is two gate delays, which exceeds the 0.6 ns skew for gates slower than
       0.1 ns, and the accumulator-to-dump copy becomes a hold race at the fast corner.
     - The partition's tree is balanced across the gated and ungated branches to a stated skew,
       and the flat clock script measures every sink of every level. Hold on the dump copy is
       checked and repaired at the fast corner.
     - Flat clock insertion and skew script; sign-off hold in ``func`` at the fast corner.
     - passed: skew 0.069 ns in the partition and 0.588 ns flat (limit 0.6 ns), and fast-corner
       hold +0.045 ns in the partition and +0.087 ns at the top in the closing whole runs
   * - DR-23
     - minor
     - The integration notes still named two clock gates on ``scan_en`` in the partition's port
       table, where the partition has four.
     - The port table names the four gates.
     - Reading of the integration notes.
     - fixed: the integration notes' port table names the four gates
   * - DR-24
     - minor
     - A long message whose fifth page passes its CRC with the flag cleared. The interface
       specification says the partial message is dropped as for a failed page, which reads as
       PAGE_BAD set, the page counted in PAGE_COUNT[31:16] and ``irq`` raised under
       IRQ_ENABLE[1]. The extractor keeps its ports and the register bank is not touched, so the
       page counts as good, no STATUS bit is set and the message is lost without any report. A
       testbench written from the interface fails on a correct extractor.
     - The interface gives the outcome at the registers. The page counts in PAGE_COUNT[15:0], no
       STATUS bit and no message count changes and ``irq`` does not move, so the drop shows only
       as a missing MSG_READY or ID_MISMATCH.
     - ECO function checks (``make eco-function``): the case of a later page with the other flag
       also checks STATUS, PAGE_COUNT and ``irq``.
     - passed: ``+test=long_messages`` in ``make eco-function``, with STATUS, PAGE_COUNT and
       ``irq`` checked after the flag-cleared pages
   * - DR-25
     - minor
     - The readout reads word 3, the message words and word 3 again, and then clears MSG_READY. A
       message stored after the second read of word 3 and before the clear finds MSG_READY already
       set, and the clear removes it, so ``irq`` falls with the new message unread. In the test
       feed a long message completes every 34,200 core cycles (244 us), and its readout takes 16
       frames (about 74 us), so back-to-back traffic meets the gap. The closed design's order has
       the same gap, and the change repeats it for both forms.
     - Software clears MSG_READY first and then reads word 3, the words and word 3 again. A
       message stored after the clear sets MSG_READY again, and one stored during the read changes
       word 3.
     - ECO function checks: a long message completing right after the second read of word 3
       leaves MSG_READY set and ``irq`` high.
     - passed: ``+test=long_messages`` in ``make eco-function``. Readouts met by a new message of
       the other form, with MSG_READY cleared first, leave MSG_READY set and ``irq`` high
   * - DR-26
     - minor
     - The listed ECO cases leave mutants of the new rules alive. None has a short message with a
       later page flagged long, so an extractor that checks the flag only while a long message is
       open passes. None applies a core reset with a long message open or stored, which the
       requirements ask of every reset in mid-traffic, so a stored form bit or tail left out of
       the reset passes. The cases name no page position, so a bench that breaks messages only in
       pages two to four passes an extractor that ignores a start bit, the flag or PAGE_BAD in
       pages five to eight.
     - The cases add a short message with a later page flagged long, a soft reset and ``rst_n``
       with a long message open and with one stored, each followed by reads of words 3 to 6 from
       the first access after the reset, and each break (failed page, start page, other flag) at
       page 2 or 4 and again at pages 5 and 8 of a long message.
     - ECO function checks, and the mutants of the ECO's sign-off run.
     - passed: ``+test=long_messages`` in ``make eco-function`` with every listed case, and 29 of
       30 mutants caught, 20 of 20 in control. A draw from the extractor alone
       (``make eco-extractor-mutants``) leaves three survivors: one proved equal, one that differs
       only in the cycle that a reset starts, and an odd SYM_SHIFT that no run uses
       (``runs/2026-12-21-mutant-survivors.rst``)
   * - DR-27
     - minor
     - The 163 new registers join the extractor's clock-gate leaf, but the change has no clock
       tree step. The kit limits fanout to 8, which binds the clock tree too, so a tree built to
       that limit has about 22 leaf buffers for the 173 extractor registers and no room for 163
       more sinks. Joined to those buffers, the ECO database fails the fanout and slew checks, and
       unbalanced new buffers can use up the 0.125 ns left between the measured flat skew of
       0.475 ns and the 0.6 ns limit.
     - The ECO adds about 21 leaf buffers and the level above them under the extractor's gate,
       placed in the reserved region and balanced to the measured insertion of the existing
       extractor registers. They count as changed logic.
     - Sign-off fanout, slew and clock checks and the flat clock script on the ECO database.
     - passed: 21 leaf and 3 branch buffers in the region; the new sinks arrive 2.56 to 2.91 ns
       against 2.49 to 2.87 ns for the old ones, and the flat insertion and skew stay 3.135 and
       0.588 ns as in the closed rebuild
   * - DR-28
     - serious
     - The ECO's sign-off is described only as the top's limits on the patched copy, with no
       [frozen] table and no figure for moved cells. An ECO that placed and routed the whole top
       again, moving every cell, passes every check that the plan names, although the requirements
       keep the outline, pad ring, macro placement and pins and let at most 3% of the cells outside
       the changed logic move.
     - The plan gives the ECO configuration a [frozen] table that starts from the closed routed
       database, keeps the outline, pins, pin order and macro and pad placement and excepts the
       extractor with its new clock buffers, and a goal of at most 3% moved cells outside the
       extractor (about 750 of the top's 25,017).
     - The frozen check and the moved-cell goal of the ECO's sign-off run.
     - passed: frozen passes with the 99 removed cells listed by name; 0 cells moved, goal 989
   * - DR-29
     - minor
     - With LOOP_ENABLE clear the engine serves no epoch, so the symbol path gets no symbol, and
       page sync stays held because it counts symbols and never checks the sync symbols. Cleared
       for exactly 500 epochs of the symbol channel (2 s), it loses one whole page without a report
       and stays aligned. A short message that loses its fourth page then takes the following
       page, if it has start bit 0 and flag 0, as its fourth and is accepted with wrong
       parameters. A gap of 1,000 epochs over the last page of a long message and the start page
       of the next long one joins the two in the same way. The change's claim that a long message
       with a missing page anywhere is never accepted does not hold, and the closed design has the
       same gap for the short form.
     - The interface tells software to clear page sync, by changing SYM_CHAN and back, whenever
       LOOP_ENABLE was low while STATUS.SYNC was set. A sync clear on the fall of LOOP_ENABLE
       would close the gap in hardware, but it lies outside the extractor and so outside this ECO.
     - A model case of the symbol path with a gap of 500 and of 1,000 symbols inside messages of
       both forms, without and with the sync clear.
     - open: not fixed in the design, and the specification leaves it to software. The ECO
       model's page-gap check passes, joining messages across gaps of 500 and 1,000 symbols
       without the sync clear and accepting none with it
   * - DR-30
     - serious
     - The skew budget does not add up. With the median top register at 2.75 ns, the latest at
       3.1 ns and the pairs' registers at 2.6 ns with 0.85 to 1.1 ns of their own latency, the
       earliest pair register is 2.24 ns early and the skew 3.1 - 2.24 = 0.86 ns, over the plan's
       0.45 ns and the requirements' 0.6 ns.
     - The pairs go back to the tree builder, which hangs each pin at its view's insertion, and
       the budget gives the median and the latest register each and derives the spread that the
       requirements' limit and the target leave.
     - ``make clock-report`` on the routed top, flat across both levels.
     - fixed for the requirements' 0.6 ns (0.541 ns, ECO 0.543 ns, in the release 1.1 run);
       fixed against the target of 0.45 ns in the clean run of the bump-jumping repair (0.395 ns,
       ECO 0.418 ns)
   * - DR-31
     - serious
     - The memories' lead was left out of the skew. Counted as the requirements count clock pins,
       the skew is 3.1 - 1.51 = 1.59 ns against 0.6 ns.
     - The lead is dropped: the memories join the leaf of their read registers again, and the
       skew counts them. Built, the lead gave 1.2 to 1.6 ns of skew.
     - ``make clock-report``.
     - fixed: the memories lie inside the registers' spread
   * - DR-32
     - serious
     - The lead does not meet the memories' hold on the long branches. At the fast corner the
       branch's wire barely shrinks, so ``u_state`` and ``u_deint_a``, 1.4 to 1.5 mm from the
       tap, lead by about 0.25 ns against 0.31 ns needed for data, and at the slow corner a
       0.9 ns branch leaves the 256x64 data 0.22 ns short.
     - With the lead dropped (DR-31), the memories' hold is met by delay cells, as in release 1.0.
       The plan states the lead that each corner would need.
     - The flat timing's memory table at the fast corner (``make chip-checks``).
     - open: every top memory input keeps hold delay, up to 0.651 ns on ``u_survivor`` in the
       release 1.1 run
   * - DR-33
     - moderate
     - A memory's hold grows with the clock's slew at its pin, from 0.85 to 1.02 ns (address,
       slow) between 0.01 and 0.2 ns of slew, and the plan quoted the fast corner's hold as
       0.44 ns in one section and 0.64 ns in another.
     - The plan gives the slew dependence and points the Memories section to the clock plan.
     - Sign-off timing in both modes at both corners.
     - fixed in the plan
   * - DR-34
     - moderate
     - The insertion was not derived: the table gave 2.75 ns and the text 3.1 ns for the latest
       register, with the difference unexplained.
     - The table gives the median and the latest register, and the text names the far registers
       and why the tree has seven to eight levels.
     - ``make clock-report``.
     - fixed: 3.114 ns against the target of 3.2 ns
   * - DR-35
     - moderate
     - The lockup latch at the exit of the SPI domain opens at the rising edge at which the next
       rising flop captures, so in ``shift`` the chain length depends on hold from the latch to
       that flop, which skew can break.
     - None in the design, which is frozen: hold in ``shift`` is timed at both corners and
       repaired, and the scan shift through every chain checks each chain's length.
     - Sign-off timing, ``shift`` at the fast corner; ``make scan-shift``.
     - covered: hold in ``shift`` met at every corner and every chain shifts at its length
   * - DR-36
     - minor
     - A pair's branch is chosen on its view's insertion at the least slew, while the pin's real
       slew adds about 0.04 ns.
     - The pairs go back to the tree builder, which reads the view's insertion at the pin's slew.
     - ``make clock-report``.
     - fixed
   * - DR-37
     - minor
     - The plan gave no budget for the clock gates' enables or for reset recovery behind the
       reset trees.
     - Both are derived in the budget, 5.8 ns and 5.3 ns.
     - Sign-off timing: gating and recovery checks in both modes.
     - fixed in the plan
   * - DR-38
     - minor
     - Six to seven stages of 0.12 to 0.16 ns give 0.72 to 1.12 ns, not 0.85 to 1.1 ns.
     - Corrected.
     - None needed.
     - fixed in the plan

   * - DR-39
     - serious
     - The accumulators' gate opened only on the product stage's valid, so the clear at wake (taken
       while ``hold`` keeps samples out) and most CHAN_START clears would be lost, and the first
       dump after a wake would hold samples from before the sleep.
     - Already so in the design, missing from the plan: a clear sends a slot of its own down the
       mix and product stages, empty unless a sample is accepted in that cycle, and its restart
       zeroes the accumulators with it. The plan's row says so.
     - Equivalence of each channel's 1.2 RTL with its 1.1 RTL from reset, with the equivalence
       tool; ``+test=sleep``, ``+test=restart``; lock-step run of 1.1 and 1.2.
     - fixed in the plan
   * - DR-40
     - serious
     - Drops and clears were missing from several rows: the extractor's partial message at sleep
       and on a sync clear, the scheduler's start when it is taken, page sync and the part buffers
       at sleep and on a channel change.
     - The rule of the plan now counts every clear, drop and take as a load, and the rows name
       them. The RTL already had them in each gate's enable.
     - Co-simulation of the 1.1 and 1.2 symbol path, extractor and loop engine with random
       traffic, every register compared; lock-step run of 1.1 and 1.2.
     - fixed in the plan
   * - DR-41
     - serious
     - A valid, pulse or request register behind a gate whose enable is only its own set
       condition loads 1 and stays 1: the soft symbol valid stage, the command pulses, the sample
       distribution's valid.
     - Each such register is free, or its gate's enable includes the register's own value so that
       the gate opens once more to clear it (soft symbol valids, command pulses, the deinterleaver's
       chip selects). ``dist_valid`` is free. The plan states the rule.
     - The bench's eleven runs; lock-step run of 1.1 and 1.2.
     - fixed in the plan
   * - DR-42
     - serious
     - A memory's chip select behind an access-only gate would stay high after its first access,
       and the memory would take 26 to 63 pJ on every edge, over the 22 mW target, unseen by a
       test.
     - The chip-select, write and read registers of every memory are free or on a gate that also
       opens while any of them is high. The power breakdown reports each memory's power from the
       workload's activity on its enable pins.
     - ``make power-breakdown``; lock-step run of 1.1 and 1.2.
     - fixed in the plan
   * - DR-43
     - serious
     - A channel register written while the channel sleeps is lost, since its gate hangs behind
       the closed channel gate.
     - Not a fault: the interface specification drops a window write to a sleeping channel and
       sets STATUS.WRITE_DROPPED, as in release 1.1. In 1.2 every channel group's enable includes
       the channel's awake state, which keeps that behaviour with one gate level (DR-45).
     - ``+test=sleep``, ``+test=channels``.
     - no change
   * - DR-44
     - moderate
     - A gate's latch has no reset, so an enable made from registers without a known reset value
       opens or closes its group at random at reset release. In simulation a group whose gate is
       closed through reset never sees a clock edge to clear it.
     - Every register in an enable's fan-in is reset, and every gate also opens while its unit's
       reset is asserted, so that a simulation that starts in reset clears the gated registers
       as silicon does. At first only the register bank, SPI slave, slow outputs, arbiter and
       sample path had that term, and the gate-level runs from random starts failed six runs in
       the partition's sign-off (a channel's restored carrier phase, RATIO_CYCLES before any
       measurement).
     - Gate-level simulation of the sign-off command from random starts; four-state simulation
       (``make four-state``).
     - fixed
   * - DR-45
     - moderate
     - With every channel register behind two gates, the partition's latency comes to 0.88 to
       1.46 ns against its budget of 1.15 ns.
     - Measured 1.36 to 1.52 ns with the nesting. Each channel group's gate now hangs on the pair's
       clock with the channel's awake state in its enable, and the channel gate clocks only the
       flags, so no register sits behind two gates. The partition's tree is built of buffers.
     - ``make clock-report`` (the partition's tree).
     - fixed: 0.94 to 1.06 ns
   * - DR-46
     - moderate
     - Hanging a memory's clock pin on the nearest free leaf spends the read margin and moves the
       hold padding; in the north-west corner that leaf can be far.
     - Seen: the state memory's pin landed on a leaf 313 um away and became the latest sink. The
       state memory's read register is gated, so its clock pin now gets a leaf buffer of its own
       beside the nearest free leaf's, fed from the net above it. The other top memories keep their read
       registers free and share their leaf. Keeping the state memory's read register free instead
       crowded the channel beside it until global routing overflowed.
     - ``make clock-report``; sign-off timing.
     - fixed
   * - DR-47
     - moderate
     - The branch metrics could load the previous part's symbols for step 0 of a part.
     - Not shown in the design: the branch gate opens on the part's start and on every forward
       step, as the load did in 1.1, and the co-simulation matched every register but the decision
       word between a part's start and its first step, which no survivor write reads.
     - ``+test=pages``, ``+test=page_errors``; co-simulation of the symbol path.
     - covered
   * - DR-48
     - moderate
     - An edge-based wake term in the sequencer's control gate would lose an ``rx_en`` change that
       arrives during a save or a propagation.
     - The quiet states' enable terms are levels (``rx_en`` with the state), as the RTL has them.
     - ``+test=sleep``, ``+test=sync_sleep``, ``+test=sleep_limits``; co-simulation of the loop
       engine over sleeps and wakes.
     - covered
   * - DR-49
     - moderate
     - The list of registers with an own enable was incomplete, a tie-high proof fails on states
       that cannot be reached, and no check tied 1.2 to 1.1.
     - The list names every such register, and the sequencer's tie-high mutant is shown to change
       the unit. The link to 1.1 is a lock-step simulation of both RTL versions over the bench's
       eleven runs, comparing the outputs and the memories in every cycle and the 669 registers
       that both name at every edge (``make lockstep``).
     - ``tools/prove_gate_enables.sh``; ``make lockstep``, which fails on a copy with one term
       taken out of a window gate's enable, a fault that the bench's runs do not see.
     - fixed: outputs and memories agree in every cycle of every run; 65 registers differ, each
       a listed value that nothing reads while it differs
   * - DR-50
     - moderate
     - The ECO section described the 1.1 extractor with one gate, and its figures came from the 1.1
       database.
     - The ECO's stored half joins the message gate and its tail assembly gets a gate of its own.
       Its frozen list and moved-cell goal are written anew on the 1.2 closed layout.
     - ECO sign-off; ``make eco-frozen``.
     - fixed in the plan
   * - DR-51
     - minor
     - The enable budget of 5.3 ns is no bound for nested and large gates.
     - The budget is given as a function of the gate's lead, and the nesting is gone (DR-45).
     - Sign-off timing: gating checks.
     - fixed in the plan
   * - DR-52
     - minor
     - Small inconsistencies in the power table (extractor after above before, sums, the code
       memory's enables, the FIFO pointer).
     - Corrected.
     - None needed.
     - fixed in the plan

Three points were suspected but not shown. The first synthesis settled one of them: a pair has
12,455 cells against the 4,200 planned, and the outline, the floorplan and the channel count were
derived again from that figure. The closing runs settled the other two. Every input of the top's
memories carries hold delay, up to 0.57 ns on ``u_state``, and hold is met at the fast corner
(+0.087 ns at the top, +0.045 ns in the partition). The partition's tree, with two gates on each
channel's dump branch, has 1.048 ns of latency against its 0.8 ns budget and 0.069 ns of skew,
and the top's tree is balanced against it to a flat skew of 0.588 ns.
