Surviving mutants of the closed top and the ECO revision
========================================================

Runs: ``signoff run signoff/tiller_rlr.toml --only mutants -j 4``, the same on
``signoff/tiller_rlr_eco.toml`` after ``make eco-copy``, and ``make eco-extractor-mutants``, which
draws from the ECO revision's extractor alone. The draws repeat from run to run, so each survivor
was repeated with the run's own bench (``mutants/runs/N.log.cmd``) before and after its check
was added.

The closed top left five survivors, and the ECO revision the same ones but the extractor's
``assembly``. Three of them change behaviour that no run reached, because each needs an input
outside normal operation: a sample FIFO that overflows, a page part that ends while the decoder
still traces back the part before, and a wake whose first sample comes late. The interface
specification did not say what the ports and registers show in the first two cases. We read the
frozen RTL and added what it does (Samples, and Test feed), and the new checks hold the RTL to
those statements. The other two survivors are registers that lose their reset. The equivalence
checker proves the divider with its mutant equal to the divider as written, from reset
(``tools/prove_top_mutants.sh``); the extractor's proof was inconclusive, so that mutant stays a
survivor.

The new checks live in ``tb/test_directed.sv`` and run inside existing runs, so the bench keeps
its eleven runs and the ECO revision's twelfth:

- ``fifo_overflow`` (run ``core_resets``) stops ``clk`` while twelve samples arrive. Channel 2
  counts the samples it takes in CARR_PHASE, with CARR_FREQ = 1. It must see the eight that the
  FIFO held, and 18 of the next 20, because two edges pass before the write side sees the read.
  The mutant with ``full`` stuck at 0 takes 12 and then 32.
- ``busy_decoder`` (run ``pages``) sends one odd part at 125 Msps, so that it ends 287 cycles
  after its even part, inside that part's traceback. The case ``tests/cases/busy_decoder.txt``
  comes from ``model/gen_busy_case.py``, whose model drops that part. At a hold after the fast
  part no report may have come, then PAGE_BAD follows with the next even part and the next
  message is taken. The mutant decodes the part and reports two more bad pages.
- ``wake_late_front_end`` (run ``sleep_limits``) starts the front end 100 us after a wake and
  reads every channel's sleeping flag in that time. The mutant of the sleep state's case match
  leaves every channel asleep until the first sample.

Closed top
----------

.. code-block:: text

   before: note: survivor 15 (all): rtl/loop_divider.sv:34: ...u_divider.multiplying is never reset
           note: survivor 17 (all): rtl/viterbi_decoder.sv:55: '~traceback_busy' stuck at 1 ...
           note: survivor 18 (all): rtl/rlm_extractor.sv:45: u_core.u_rlm_extractor.assembly is never reset
           note: survivor 98 (control): rtl/loop_sequencer.sv:654: the case match for 'if (wait_count != 4'd15) begin' inverted ...
           note: survivor 99 (control): rtl/sample_fifo.sv:23: u_core.u_sample_fifo.full stuck at 0

.. list-table::
   :header-rows: 1
   :widths: 8 10 40 42

   * - mutant
     - draw
     - change
     - outcome
   * - 15
     - all
     - ``u_divider.multiplying`` never reset
     - Proved equal to the divider as written, from reset (EQUIVALENT, two reset cycles): the
       flag is read only while the divider is busy, and every start loads it.
   * - 17
     - all
     - ``u_decoder.accept`` ignores ``traceback_busy``
     - Killed by ``test=pages`` (``busy_decoder``).
   * - 18
     - all
     - ``u_rlm_extractor.assembly`` never reset
     - Survivor. Every message shifts all 80 bits in before the compare reads them, but the
       proof was INCONCLUSIVE after 900 s on four threads: no relation between the registers
       was found with the register left unset after reset.
   * - 98
     - control
     - sleep state's case match inverted for ``chan_sleep``
     - Killed by ``test=sleep_limits`` (``wake_late_front_end``).
   * - 99
     - control
     - ``u_sample_fifo.full`` stuck at 0
     - Killed by ``test=core_resets`` (``fifo_overflow``).

ECO revision
------------

The ECO revision's draw gave the same survivors except the extractor's ``assembly``. With
``eco/tb.patch`` carrying the new task file, its twelve runs pass on the patched copy
(``make eco-function``), and its whole sign-off run leaves only the divider's flag (mutant 15),
proved equal above; the figures are at the end.

Extractor of the ECO revision alone
-----------------------------------

``make eco-extractor-mutants`` writes ``build/eco/eco_extractor.toml``, a copy of the ECO
configuration that keeps every module but the extractor and the modules that hold it
(``tiller_core`` and the top), because a kept module keeps its instances too. The draw therefore
also takes mutants from the core's own wiring. A first version of the target also named modules
that sit only inside other kept ones, which the sign-off command refuses; the target names only
the outermost now. Its run on the new testbench:

.. code-block:: text

   PASS  mutants      14 of 14 items passed, 498 s
        note: survivor 28 (all): rtl/tiller_core.sv:244: u_core.sym_shift[0] stuck at 0 at pin sym_shift of u_core.u_symbol_path
        note: survivor 91 (control): rtl/rlm_extractor.sv:36: u_core.u_rlm_extractor.page_bad stuck at 1 in 'page_good | page_bad', in the logic of u_core.u_rlm_extractor.gate_enable
        note: survivor 93 (control): rtl/rlm_extractor.sv:93: u_core.u_rlm_extractor.id_mismatch is never reset

Of 52 mutants, 45 in the extractor, 47 were caught, 2 proved equal by the sign-off command and 3
survived. The earlier draw from the extractor alone, on the ECO's first testbench, had left four
survivors; its list was not kept, so this draw is not compared with it mutant by mutant.

.. list-table::
   :header-rows: 1
   :widths: 8 10 40 42

   * - mutant
     - draw
     - change
     - outcome
   * - 28
     - all
     - ``sym_shift[0]`` stuck at 0 into the symbol path
     - Survivor. It lies in the core's wiring, not in the extractor. SYM_SHIFT's low bit only
       scales the loop engine's symbols, and the bench's one engine symbol uses the reset shift
       of 8; no run uses an odd shift. Listed as a weakness of the bench.
   * - 91
     - control
     - extractor clock gate enabled by ``page_bad`` stuck at 1
     - Proved equal to the extractor as written, from reset (EQUIVALENT). Every extractor
       register holds its value while no page, compare or pulse is pending, so the gate saves
       power only.
   * - 93
     - control
     - ``id_mismatch`` never reset
     - Survivor. The proof of the extractor ended NOT-EQUIVALENT at ``id_mismatch`` in the cycle
       that a reset starts. The pulse keeps the gate open, so the first clock of the reset clears
       it, and the register bank's sticky ID_MISMATCH that reads it is in the same reset.

Partition
---------

The partition's draw (``signoff run signoff/track_pair.toml --only mutants``) left seven
survivors, the same before and after the top's new checks, and none of them got a kill. Each
changes the partition only for inputs that the chip never gives it, or changes nothing at its
outputs, and no proof closed. The reasons are written into the track pair unit's specification
(Code prefetch).

.. list-table::
   :header-rows: 1
   :widths: 8 10 40 42

   * - mutant
     - draw
     - change
     - outcome
   * - 21
     - all
     - ``u_channel_0.next_ready`` set by any late fetch response
     - Survivor. It acts only on a response that arrives after the channel's window has moved
       on, which needs two window changes within three cycles and so samples at most two cycles
       apart. The partition allows one sample per cycle, so a proof of the partition fails, but
       the chip's sample FIFO passes one sample per ``smp_clk`` period, at least seven core
       cycles apart at the specified 16.368 MHz.
   * - 91
     - control
     - ``u_port.returning_valid`` stuck at 1 for channel 0's response
     - Survivor, for the same reason as 21.
   * - 22
     - all
     - ``u_channel_1.mix_epoch`` never reset
     - Survivor. ``clk`` runs during every core reset, and the register's next value in reset is
       0, so the first edge of the reset clears it; only that first reset cycle differs, while
       every register that reads it is held in reset. The proof of the channel ended
       NOT-EQUIVALENT, with a difference at its ``epoch`` output: the unit's proof lets ``rst_n``
       change at any time, while the chip's core reset comes through a synchronizer with the
       clock running.
   * - 97
     - control
     - ``u_bus.bus_ack`` never reset
     - Survivor, for the same reason as 22. The proof of the bus ended NOT-EQUIVALENT at
       ``bus_ack`` in the first reset cycle, which the arbiter that reads it spends in reset.
   * - 28
     - all
     - ``read_data[19]`` inverted into ``u_channel_1.window_prev``
     - Survivor. The previous word fetched after a backward move is never used for a replica,
       because a second backward move cannot come before a forward move or a CODE_CHIP write.
       The proof of the channel was INCONCLUSIVE after 811 s (no relation between the registers
       found); it needs that invariant.
   * - 96
     - control
     - ``!bus_write`` stuck at 1 in the code memory's read enable
     - Survivor. The extra reads change only the macro's read register, and every user of
       ``read_data`` samples it two cycles after its own grant. The sign-off command's proof cuts
       the memory out, and the partition's proof with the kit's functional memory model was
       INCONCLUSIVE after 900 s.
   * - 105
     - control
     - ``code_wanted || chip_loading`` stuck at 1 in the bus's code request
     - Survivor, for the same reason as 96. Its proof was INCONCLUSIVE after 900 s.

The partition still catches 27 of 30 and 16 of 20, above the bars of 26 and 14.

Figures
-------

From the whole sign-off runs of the clean build of commit 1b73ebf
(``runs/2026-12-21-release-1.0.1.rst``), each draw as the sign-off command makes it:

.. code-block:: text

   track_pair      all 27 of 30 caught (1 set aside), control 16 of 20 (2 proved equivalent, 1 set aside)
   tiller_rlr      all 28 of 30 caught, control 20 of 20 (2 proved equivalent)
                   survivors 15 and 18
   tiller_rlr_eco  all 29 of 30 caught, control 20 of 20 (2 proved equivalent)
                   survivor 15

``make ci`` on the same commit gave the same counts for both levels. The survivors that stand,
and why:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - design
     - mutant
     - reason
   * - closed top, ECO
     - 15
     - proved equal to the divider as written
   * - closed top
     - 18
     - proof inconclusive; no output can read the register before a message refills it
   * - partition
     - 21, 91
     - reached only by samples at most two cycles apart, which the chip's sample FIFO never gives
   * - partition
     - 22, 97
     - differ only in the first cycle of a reset, in which every reader is held in reset; proofs
       of the unit NOT-EQUIVALENT at that cycle
   * - partition
     - 28
     - the word changed is never used; proof inconclusive
   * - partition
     - 96, 105
     - extra code memory reads that no user samples; proofs inconclusive
   * - ECO, extractor draw
     - 28
     - no run uses an odd SYM_SHIFT (a weakness of the bench)
   * - ECO, extractor draw
     - 93
     - differs only in the cycle that a reset starts; proof NOT-EQUIVALENT at that cycle

The bench's runs simulate 32.0 s for the closed top and 46.8 s for the ECO revision, whose
twelfth run is long; the sign-off command notes that over 40 s its gate-level and mutant runs
slow down.

Each proof above ran with ``tools/prove_top_mutants.sh`` (900 s budget, four threads) or
``tools/prove_pair_mutant.sh`` (900 s); the NOT-EQUIVALENT verdicts show that both scripts fail
where the unit's outputs differ.
