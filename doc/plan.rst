Tiller-RLR design plan
======================

Tiller-RLR is the return-link receiver of a second-generation distress beacon. It tracks the
Galileo E1-B signal on six channels, decodes the I/NAV pages of one of them and delivers the
80-bit short return-link message (RLM) addressed to its own beacon. The beacon's microcontroller
wakes the receiver for short windows through ``rx_en`` and reads every result over SPI. The chip
is built in IHP SG13G2 with 48 pads and runs its core at 140 MHz. At six channels it has about
63,000 standard cells and seven SRAM macros.

An external RF front end delivers 2-bit I and 2-bit Q samples at 16.368 Msps together with its
sample clock. The samples pass a small asynchronous FIFO into the core clock domain and are
fanned out to every tracking channel. Each channel wipes off its carrier, correlates against a
BOC(1,1) replica of its E1-B primary code in eight complex taps, and dumps its accumulators at the
end of every 4 ms code period (an epoch). A single loop engine closes the carrier and code loops
of every channel once per epoch. The prompt output of one chosen channel is the soft-symbol stream
of the symbol path, which finds page sync, deinterleaves, Viterbi-decodes and checks CRC-24Q. The
extractor collects the SAR field of four pages, compares the beacon identifier and raises an
interrupt.

Measured figures name the record in ``runs/`` and the make target of the run that gave them, for
example the first synthesis (``make synth``) or the first placement (``make place``). Figures of
the routed layout come from the closing runs of both levels (``make LEVEL=tiller_rlr final chip``,
``signoff-run`` at both levels and ``make LEVEL=tiller_rlr chip-checks scan-shift``), recorded in
``runs/2026-12-20-closing-top.rst``. The other figures are derived here from the requirements, the
kit data and the unit specifications.

Levels
------

We harden one partition, ``track_pair``, and place it once for every two channels. The rest of the
logic is flat in the top.

.. list-table::
   :header-rows: 1
   :widths: 10 14 40 12 12 12

   * - level
     - module
     - contents
     - planned cells
     - first synthesis
     - closing runs
   * - top
     - ``tiller_rlr``
     - pad ring, clocks and resets, sample FIFO and distribution, loop engine with its state
       memory, symbol path with its three memories, extractor, SPI slave, register bank, slow
       outputs
     - 14,000
     - 25,787
     - 25,980
   * - partition
     - ``track_pair``
     - two tracking channels and the code memory they share
     - 4,200 each
     - 12,455 each
     - 12,453 each

The channel count is the parameter ``NUM_CHANNELS`` of ``tiller_rlr`` and ``tiller_core``. It is
even, between 6 and 10, and set to 6. The core instantiates ``NUM_CHANNELS/2`` copies of
``track_pair`` as ``g_pair[k].u_pair`` without any parameter override. Channel ``2k`` is channel 0
of pair ``k`` and channel ``2k+1`` is its channel 1.

``tiller_rlr`` contains the pad ring ``u_pads`` (module ``pad_ring``) and the core ``u_core``
(module ``tiller_core``). SRAMs, clock gates, clock multiplexers and synchronizers appear only
inside the wrappers ``ram_256x32``, ``ram_256x64``, ``clock_gate``, ``clock_mux``,
``synchronizer`` and ``reset_synchronizer``. The SRAM wrappers tie the BIST inputs low and
``A_DLY`` high.

Size and channel count
~~~~~~~~~~~~~~~~~~~~~~

The first synthesis at the slow corner (``make synth``, recorded in
``runs/2026-12-20-first-synthesis.rst``) came out far above the plan's estimates. Cells are
counted without the buffers of synthesis, which placement removes and builds anew, and without
pads and SRAMs.

- ``track_pair`` has 12,455 cells and 2,639 registers, 13,027 cells with its 571 buffers. Its
  registers alone, most of them the sixteen 21-bit accumulators and sixteen dump registers of each
  channel, are more than half of the 4,200 cells planned.
- The top's own logic has 25,787 cells and 4,200 registers at six channels, 26,872 cells in all.
  The loop engine is about 12,000 cells, the symbol path about 10,000 and the extractor 770.

The partition is above the 8,400 cells locked in its sign-off limits, and 145 cells under the
size ceiling of 1.5 x 8,400 = 12,600.

The requirements call every cell figure an estimate, about 31,000 cells in all, and accept 6 to 10
channels after trial synthesis. We set ``NUM_CHANNELS`` to 6, the even count in that range whose
total comes nearest to 31,000:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - channels
     - cells, pairs x 12,455 + top 25,787
   * - 6
     - 3 x 12,455 + 25,787 = 63,152
   * - 8
     - about 75,600
   * - 10
     - about 88,100

At six channels the three pairs, which are the correlator array, hold 37,365 of the 63,152 cells
(59%).

The closing runs count the routed netlists in the same way, buffers and ties aside. The top has
25,980 cells and each pair 12,453, so the chip has 63,339 in all levels. The top's synthesis gives
27,124 cells with its buffers and 4,262 registers. The 62 registers added since the first
synthesis hold the state memory's write mask, one per ``A_BM`` pin (see Timing after routing).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - unit
     - level
     - function
   * - ``clock_reset``
     - top
     - clock multiplexers for test mode, reset synchronizers of every domain, soft-reset pulse,
       ``rx_en`` synchronizer
   * - ``sample_fifo``
     - top
     - 8 entries of 4 bits from ``clk_smp`` to ``clk_core``, Gray-coded pointers
   * - ``sample_dist``
     - top
     - one register stage at the centre of the pair cluster feeding every pair, with the
       ``hold`` gate that drops samples during sleep and wake
   * - ``track_channel``
     - pair
     - carrier NCO and mixer, code NCO with BOC(1,1) subcarrier, replica delay line, eight complex
       tap accumulators and their dump registers
   * - ``code_port``
     - pair
     - code memory wrapper, arbitration between the two channels' fetches and the bus
   * - ``pair_bus``
     - pair
     - register slave for the two channels and the code memory
   * - ``pair_arbiter``
     - top
     - joins the loop engine and the register bank onto the pair bus
   * - ``loop_engine``
     - top
     - epoch service of every channel (FLL-assisted Costas loop, DLL, bump-jumping, lock
       detection), channel-state memory, sleep save and wake propagation
   * - ``symbol_path``
     - top
     - page sync, deinterleaver, Viterbi decoder, CRC-24Q and the test feed
   * - ``rlm_extractor``
     - top
     - message assembly from the SAR field, beacon identifier compare, message registers
   * - ``spi_slave``
     - top
     - SPI mode 0 frame logic on ``clk_spi`` and the hand-off to the core
   * - ``reg_bank``
     - top
     - register map, code loading, interrupt and status requests
   * - ``slow_outputs``
     - top
     - holds every level of ``irq``, ``epoch``, ``status``, ``fe_en`` and ``fe_gain`` for at
       least 1 us

Each unit has its own specification, which fixes every detail left open here:

- `Track pair <units/track_pair.rst>`_ (``track_channel``, ``code_port``, ``pair_bus``)
- `Loop engine <units/loop_engine.rst>`_
- `Symbol path and extractor <units/symbol_path.rst>`_
- `Top-level units <units/top_units.rst>`_ (clocks and resets, FIFO, arbiter, SPI slave,
  register bank, slow outputs, pad ring)

What is visible at the pads and through the registers is specified in the
`interface specification <interface.rst>`_.

Sample path
-----------

A sample takes the same six stages to every tap of every channel. Cycle numbers count core cycles
from the FIFO output register.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - cycle
     - register
     - content
   * - 0
     - FIFO output
     - ``fifo_valid``, ``fifo_data[3:0]`` = ``{smp_i[1], smp_i[0], smp_q[1], smp_q[0]}``
   * - 1
     - ``sample_dist``
     - ``dist_valid`` (cleared while ``hold`` is high), ``dist_i``, ``dist_q``
   * - 2
     - pair input
     - ``smp_valid``, ``smp_i``, ``smp_q`` registered at the partition edge
   * - 3
     - mixer
     - carrier-wiped ``mi`` and ``mq`` of every channel
   * - 4
     - wipe-off
     - ``mi`` and ``mq`` multiplied by the replica of every tap
   * - 5
     - accumulators
     - every tap accumulator holds the sample

Every sample reaches every accumulator in cycle 5, so all channels close their epochs on the same
sample, as the requirements ask (within five cycles of leaving the FIFO). The NCOs step once per
valid sample, never per core cycle.

The pipeline accepts a sample in every cycle and never stalls. Samples arrive at

   140 MHz / 16.368 MHz = 8.553 core cycles per sample,

which is 1000 / 8.553 = 116.9 samples per thousand core cycles. The sustained workload of the
testbench (``+test=workload``) measures this figure with every tap of every channel active, and
the sign-off goal is at least 116. The run measures 116.91 (testbench and mutants at both
levels, ``make ci-function``).

A sample value is ``(bit1 ? -1 : +1) * (bit0 ? 3 : 1)``, so ``|I|`` and ``|Q|`` are at most 3.
The FIFO's read side can take one entry per core cycle, so it holds at most one entry in operation.
Its eight entries cover the pointer synchronization, not a rate difference.

Tracking channels
-----------------

Each channel has a 32-bit carrier NCO, whose top three phase bits select a cosine and sine from
{2, 1, -1, -2}, and a code NCO of a 12-bit chip index and a 32-bit chip fraction. The replica is
the code chip XOR the top fraction bit, which is the BOC(1,1) subcarrier. The replica and a
code-start flag run down a 32-sample delay line, and the taps read it at fixed offsets.

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 20

   * - tap
     - name
     - offset (samples)
     - from prompt (chips)
   * - 0
     - very early (VE)
     - 0
     - -0.5
   * - 1
     - early intermediate (EI)
     - 4
     - -0.25
   * - 2
     - early (E)
     - 6
     - -0.125
   * - 3
     - prompt (P)
     - 8
     - 0
   * - 4
     - late (L)
     - 10
     - +0.125
   * - 5
     - late intermediate (LI)
     - 12
     - +0.25
   * - 6
     - very late (VL)
     - 16
     - +0.5
   * - 7
     - noise (N)
     - 32
     - +1.5

Chip offsets assume the nominal 16 samples per chip. The very-early and very-late taps sit on the
side peaks of the BOC(1,1) correlation and drive the loop engine's bump-jumping.

Epoch arithmetic
~~~~~~~~~~~~~~~~

The E1-B primary code is 4,092 chips at 1.023 Mcps (Galileo OS SIS ICD, section 3), so

- one epoch is 4,092 / 1.023 MHz = 4 ms,
- one epoch is 16.368 MHz x 4 ms = 65,472 samples, or 560,000 core cycles,
- the nominal code step is 1.023 / 16.368 = 1/16 chip per sample, a ``CODE_FREQ`` of 2^28.

The mixer product is ``mi = I*cos + Q*sin``. The cosine and sine pairs are (2, 1) or (1, 2) in
magnitude, so ``|mi| <= 3*2 + 3*1 = 9``, and likewise ``|mq| <= 9``. The replica is +-1, so a tap
adds at most 9 per sample. Over one epoch

   65,472 x 9 = 589,248 < 2^20 = 1,048,576,

so a 21-bit signed accumulator holds a full epoch at the largest product with a margin of
1,048,575 / 9 = 116,508 samples, 1.78 epochs. Code Doppler changes the epoch length by a few
parts per million, far inside that margin. The dump registers are 21 bits and read as
sign-extended 32-bit words.

At the prompt code wrap every accumulator is copied to its dump register on the same sample and
restarts, and ``epoch_evt`` pulses for that channel. The dumps then stay valid for a whole epoch.
The `track pair specification <units/track_pair.rst>`_ fixes the corner cases of the epoch sample.

Each ``track_channel`` has its own ``clock_gate`` leaf inside the partition. Sleep gates only these
leaves, so ``pair_bus`` and ``code_port`` stay clocked and codes can be loaded while the receiver
sleeps. Below each leaf the dump registers, which load once per epoch, have a gate of their own
(``u_dump_gate``) instead of a hold multiplexer on each of their 336 bits.

Loop engine
-----------

The loop engine serves channels in the order in which their epoch events arrive, the lower channel
first when events coincide. A service reads the sixteen dumps over the pair bus and the channel record from
``u_state``, runs the FLL-assisted Costas loop, the early-minus-late code loop, bump-jumping and
lock detection, and writes the staged frequency registers, and CODE_ADJ after a bump jump, of the channel and its
record back. The staged values take effect on the channel's next epoch sample.

A service takes 318 core cycles on average and at most 350. For ten channels

   10 x 350 = 3,500 cycles of 560,000 per epoch = 0.63%,

so even when all ten epochs fall on the same sample the last service ends within 3,500 cycles of
it, while the dumps stay valid for 560,000.

Every read of ``u_state`` is captured in a register beside the memory pins before any arithmetic
uses it. The multiplier has two pipeline stages and the CORDIC and divider take one iteration per
cycle, so no path holds an SRAM read and an arithmetic operation together.

``u_state`` is never cleared, so each channel has a valid flag. Reset clears every flag, and so
does a channel's start command (``CHAN_START``). The engine's first write of a record sets its flag.
A channel whose flag is clear starts from the values programmed into the channel registers, with
no loop history. The start command is taken between services and also clears the channel's pending
epoch event and its accumulators. After clearing the accumulators it writes ``NEXT_VALID`` = 0 to
the channel, so that values staged by the old loop cannot overwrite the new start, and a channel
that has run can be restarted with new initial values. The `loop engine specification <units/loop_engine.rst>`_ gives the loop equations, the
record and the sequencing.

Symbol path and extractor
-------------------------

When the engine serves the channel ``SYM_CHAN`` it passes the prompt I dump to the symbol path,
one soft symbol per 4 ms epoch (250 symbols per second). The dump is shifted right by
``SYM_SHIFT`` and saturated to a 4-bit symbol from -8 to 7.

The I/NAV page format is that of the Galileo OS SIS ICD, section 4.3. A page part is 10 sync
symbols followed by 240 encoded symbols, interleaved in 30 columns by 8 rows and encoded with the
K = 7, rate 1/2 code. Page sync is declared only when the sync pattern, or its inverse, is found
and found again 250 symbols later. The inverse sets the symbol polarity. Sync is dropped after
``SYNC_FAIL_LIMIT`` CRC failures in a row, after a sleep and after a change of ``SYM_CHAN``.

The decoder has 64 add-compare-select cells in parallel, one trellis step per cycle. Its 64
decision bits are one word of the survivor memory. A page part is 120 steps (114 data bits and 6
tail bits). Traceback starts from state 0 and reads the survivor memory backwards at two cycles per
step, because the 64-to-1 select follows a registered memory read. The even page part is kept in
flops until the odd part is decoded, and CRC-24Q then runs over the 196 bits of both.

The symbol path reports every good page with its 22-bit SAR field and every failed or missing page
separately. The extractor starts a message at a page whose start bit is set, and after four pages
(80 bits) compares the 60-bit beacon identifier with ``BEACON_ID``. A failed or missing page makes
it discard the partial message and wait for the next start bit. The SAR field layout is that of
the Galileo OS SIS ICD, section 5.2.

Decode time
~~~~~~~~~~~

In operation a page part lasts 1 s. The tight case is the test feed, which delivers one symbol per
sample, so a page part of 250 symbols arrives in

   250 x 8.553 = 2,138 core cycles.

The ping-pong deinterleaver lets one part be decoded while the next is written, so the decoder has
2,138 cycles for 120 trellis steps, a traceback of 120 x 2 = 240 cycles and the CRC. The
`symbol path specification <units/symbol_path.rst>`_ gives 125 cycles for the forward pass, 245
for the traceback and 197 for the CRC, so a page is reported 571 cycles after the last symbol of
its odd part, well inside this. The symbol path needs its symbols at least four cycles apart.

Viterbi add-compare-select loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The add-compare-select loop closes in one cycle by architecture and is never pipelined. Path
metrics are 9 bits in modulo arithmetic. The spread between any two path metrics of a K = 7 code
is at most (K - 1) times the largest branch metric. With two 4-bit symbols per step a branch
metric is at most 2 x 15 = 30, so the spread is at most 6 x 30 = 180. In the first six steps of a
part the start offset of 64 on every state but state 0 adds to it, giving at most
64 + 5 x 30 = 214, and a compare sees at most 214 + 30 = 244. That is below the 2^8 = 256 that a
9-bit modulo compare can order. The loop is a 9-bit add, a 9-bit modulo compare and a 2-to-1
select back into the metric register, with

   7.142 - 0.2 = 6.94 ns

for the flop delay, the logic, the wires between neighbouring cells of the butterfly and the setup
time. The 64 cells are placed as one block to keep those wires short. After placement the top's
worst setup slack in ``func`` at the slow corner is +0.624 ns, on a state memory read, so the loop
has at least that with ideal clocks (first placement, ``make place``).

Routed, with the clock tree and extracted wires, every path into a path metric register has at
least +1.171 ns in ``func`` at the slow corner, +3.482 ns at the typical and +4.785 ns at the fast
corner (closing runs, ``runs/2026-12-20-closing-top.rst``, from the endpoint slacks of the top's
sign-off timing). The worst of them starts at a branch metric register
(``branch[0][3][0]`` into ``g_acs[3].u_acs.metric[3]``). The worst endpoint whose worst path runs
from one metric register to another, the loop itself, has +2.017 ns at the slow corner.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 34 10 36

   * - instance
     - macro
     - level
     - use
   * - ``u_code`` (one per pair)
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - pair
     - primary codes of the pair's two channels
   * - ``u_state``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - top
     - loop engine channel records
   * - ``u_deint_a``, ``u_deint_b``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - top
     - deinterleaver ping-pong, one page part each
   * - ``u_survivor``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - top
     - Viterbi decisions, one word per trellis step

At six channels this is seven macros: five 256x32 (the three code memories in the pairs and the
two deinterleaver memories in the top) and two 256x64 in the top. The macro inside every wrapper
is ``u_macro``.

Word layouts
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - memory
     - layout
   * - code
     - Channel ``c`` of the pair owns words ``128c`` to ``128c + 127``. Bit ``b`` of word ``w``
       holds chip ``32(w - 128c) + b``, and a 1 means chip value -1. Chips 4,092 to 4,095 are
       unused. 2 x 128 x 32 = 8,192 bits hold 2 x 4,092 chips.
   * - channel state
     - Channel ``c`` owns the 16 words from address ``16c``, so ten channels take 160 of the 256
       words. Words 0 to 5 hold the loop history (counters and lock flags, carrier integrator,
       start frequencies, last prompt, lock filters) and are written by every service. Words 6
       to 8 hold the NCO state saved for sleep (carrier phase and frequency, code fraction and
       frequency, code chip and ENABLE). Words 9 to 15 are unused. The loop engine specification
       gives the bit map.
   * - deinterleaver
     - Each memory holds one page part of 240 soft symbols of 4 bits. Word ``c`` (0 to 29) is
       column ``c`` of the 30 x 8 block, and bits ``[4r+3:4r]`` hold the symbol of row ``r``,
       with the polarity applied. A received symbol ``i`` goes to row ``i / 30`` and column
       ``i % 30`` under its bit mask, and the decoder reads one column, eight encoder symbols,
       per word. ``u_deint_a`` takes the first part after sync.
   * - survivor
     - Word ``t`` holds the 64 decision bits of trellis step ``t``, bit ``s`` for state ``s``.
       One part uses 120 of the 256 words.

Read path margin
~~~~~~~~~~~~~~~~

At the slow corner both macros give read data 5.2 to 5.4 ns after the clock (the kit's Liberty,
with output load). With 5% derating and 0.2 ns of uncertainty the read leaves

   7.142 - 0.2 - 1.05 x 5.4 = 1.27 ns

for the wire and the setup time of the capture register, about 1.2 ns. Every read therefore ends
in a register placed at the memory's pin edge, with no logic between but the register's own load
enable. At the fast corner the macros' input hold times reach 0.64 ns, so room for hold delay cells
is kept at their input pins.

The routed reads keep most of that margin. The table gives the worst setup slack of each memory's
read into its capture registers in ``func`` at the slow corner, from the endpoint slacks of the
sign-off timing (closing runs, ``runs/2026-12-20-closing-top.rst``). The top's run times its four
memories and the partition's run its code memory.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - memory
     - capture registers
     - worst read slack
   * - ``u_state``
     - ``u_loop_engine.read_data``
     - +0.384 ns
   * - ``u_survivor``
     - ``u_decoder.u_traceback.decisions``
     - +0.608 ns
   * - ``u_deint_b``
     - ``u_deinterleaver.b_data``
     - +1.033 ns
   * - ``u_deint_a``
     - ``u_deinterleaver.a_data``
     - +1.098 ns
   * - ``u_code``, in the pair
     - ``u_port.read_data``
     - +1.114 ns

On the worst read, ``A_DOUT[11]`` of ``u_state``, the macro takes 5.46 ns from its clock pin to
the pin, and the wire, two repair buffers and the capture register's load-enable gate take
0.69 ns. The flat timing across both levels gives the same path +0.383 ns.

Hold repair pads the memories' inputs. The flat timing at the fast corner lists, for each memory,
its timed inputs, their worst hold slack, how many carry delay cells or hold buffers on their
worst hold path, and the most and the mean delay those add (closing runs):

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 12 17 17

   * - memory
     - inputs
     - hold slack
     - padded
     - most delay
     - mean delay
   * - ``u_code``, each pair
     - 43
     - +0.045 ns
     - 9
     - 0.261 ns
     - 0.164 ns
   * - ``u_state``
     - 139
     - +0.100 ns
     - 138
     - 0.567 ns
     - 0.470 ns
   * - ``u_deint_a``
     - 72
     - +0.123 ns
     - 72
     - 0.502 ns
     - 0.332 ns
   * - ``u_deint_b``
     - 72
     - +0.097 ns
     - 72
     - 0.384 ns
     - 0.293 ns
   * - ``u_survivor``
     - 74
     - +0.092 ns
     - 74
     - 0.519 ns
     - 0.383 ns

Every input of the top's memories carries hold delay, up to 0.57 ns on ``u_state`` in the closing
runs and up to 0.651 ns on ``u_survivor`` in release 1.1, because their clock pins sit late in the
tree against the registers that drive them. Release 1.1 keeps this padding; the Clock tree section says why a lead of the memories' clock does not replace it. The pin registers beside
the memories keep each padded path to one flop and one pin, which removed the write mask's setup
miss of the first whole run (see Timing after routing). Inside a pair only 9 of the code memory's
43 inputs need it. All these figures rest on the kit's Liberty models of the macros.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 52

   * - clock
     - pad
     - period
     - domain
   * - ``clk_core``
     - ``clk``
     - 7.142 ns (140 MHz)
     - everything except the two below
   * - ``clk_smp``
     - ``smp_clk``
     - 61.09 ns (16.368 MHz)
     - FIFO write side
   * - ``clk_spi``
     - ``spi_sclk``
     - 100 ns (10 MHz)
     - SPI frame logic and the SPI side of the hand-off
   * - ``clk_scan``
     - ``clk``
     - 40 ns (25 MHz)
     - every register, in mode ``shift``

The three functional clocks are mutually asynchronous. There are two modes:

- ``func``: ``test_mode`` = 0, ``scan_en`` = 0.
- ``shift``: ``test_mode`` = 1, ``scan_en`` = 1, four chains shifting on ``clk_scan``.

With ``test_mode`` high, ``clock_mux`` cells put the ``clk_smp`` and ``clk_spi`` domains on the
``clk`` pad, every reset synchronizer output and the SPI frame reset are held inactive, and
``slow_outputs`` holds every slow output at its reset value. ``scan_en`` drives the test enable of
every clock gate. Crossings between the functional clocks are listed in the
`top-level units specification <units/top_units.rst>`_.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-stage
``reset_synchronizer`` of that domain.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - domain
     - reset by
     - effect on the other domains
   * - core
     - ``rst_n``, or a soft reset (``CONTROL.SOFT_RESET``, a 16-cycle pulse)
     - Resets the sample domain with both FIFO sides. The loop engine restarts asleep, so
       ``fe_en`` falls once its level has lasted 1 us. SPI frames are not affected, but a
       hand-off that reaches the core in reset is discarded (a read returns 0). Memory contents
       survive.
   * - sample
     - ``rst_n``, core reset, or ``fe_en`` low
     - Both FIFO sides are reset together, so the core never reads a stale entry. The core only
       sees no samples, so every NCO stays where it is.
   * - SPI frame
     - ``spi_cs_n`` high, directly
     - None. The hand-off register and its toggle are reset by ``rst_n`` only, so raising
       ``spi_cs_n`` never clears a word that the core has not yet taken.

Some registers follow ``rst_n`` alone and never a soft reset:

- the soft-reset counter, so that one write gives one pulse,
- the core side of the SPI hand-off (request synchronizer, last-seen bit, answer toggle), so that
  a soft reset never makes the core perform an old request again,
- ``slow_outputs``, so that a soft reset never cuts a pad level below 1 us.

The SPI frame logic has no synchronizer because ``clk_spi`` runs only inside a frame. Its release
is timed as recovery against the first rising SCLK edge, which the master's 50 ns chip-select lead
covers. No port accepts a transfer while the logic behind it is in reset. The outcome of every
such case is in the interface specification.

Sleep and wake
--------------

The receiver follows ``rx_en``, which passes a two-stage synchronizer into the core.

Sleep, on the falling edge:

1. The loop engine finishes the channel it is serving and drops every pending epoch event.
2. It raises ``hold`` between two samples. Every NCO stops before the same sample, which we call
   the freeze sample, and the sleep timer starts on it. The symbol path drops page sync,
   polarity, its page-part buffers and the partial message.
3. It saves every channel's NCO state (carrier phase, code chip and fraction, both frequencies,
   ENABLE) into the channel records. Since no sample arrives, each state is read whole.
4. It drops ``fe_en`` and gates every channel clock. The front end stops ``smp_clk`` and the
   sample domain is held in reset.

Wake, on the rising edge:

1. ``fe_en`` rises and the channel clocks run again. The sample domain leaves reset once
   ``smp_clk`` runs.
2. The first FIFO sample stops the timer at ``Tc`` core cycles. The elapsed samples are

      G = floor(Tc x 2^RATIO_LOG2 / RATIO_CYCLES),

   where ``RATIO_CYCLES`` is the number of core cycles in the last 2^RATIO_LOG2 samples measured
   while awake, and ``RATIO_LOG2`` the value it was measured with. Without a measurement ``G``
   is 0.
3. The restart point is chosen now, before any channel is touched. It is ``WAKE_LEAD`` = 1,024
   samples after the first FIFO sample, that is ``G + 1,024`` samples after the freeze sample.
4. The engine advances every channel's carrier phase (modulo 2^32) and code phase (modulo 4,092
   chips) by its frequency times ``G + 1,024``, writes the states back, clears the accumulators,
   delay lines and FLL history, and keeps ``hold`` high. Every sample in the lead is discarded.
5. ``hold`` drops on the 1,025th sample after wake, so every channel restarts on that one sample,
   at the phase it was advanced to.

The lead bounds the propagation. It must finish within

   1,024 x 8.553 = 8,759 core cycles,

and takes 1,127 cycles for eight channels and 1,422 for ten, a margin of six. A sleep longer than
``SLEEP_LIMIT``, or one without a ratio measurement, sets every channel's ``REACQ`` flag, but the
channels are still propagated and restarted. An ``rx_en`` edge that arrives during a save or a
propagation takes effect when that sequence ends, and the level at that time decides. If
``rx_en`` falls again before the first sample after a wake, the engine goes back to sleep and the
timer runs on, so a front end that never starts cannot hold the receiver awake.

Longest sleep
~~~~~~~~~~~~~

A code phase error of 0.25 chip is 4 samples at 16 samples per chip. We assume that the front
end's reference oscillator keeps running while ``fe_en`` is low and only ``smp_clk`` stops. For a
sleep of ``N`` samples the error in ``G`` has four parts:

- ``RATIO_CYCLES`` is an integer count of about C = 2^20 x 8.553 = 8,968,759, so the ratio is
  off by up to 1/C = 0.111 ppm, which is ``N / C`` samples,
- the floor loses less than 1 sample,
- the timer runs from the freeze sample to the first sample after the wake, both taken on a core
  clock edge, so it is off by less than one cycle, 0.12 samples,
- a change ``d`` of the ratio between the two oscillators, from the last measurement to the
  wake, gives ``N x d`` samples.

The 4-sample budget then gives

   N <= (4 - 1 - 0.12) / (1/C + d).

We state the oscillator stability as ``d`` = 1e-9 over the measurement and the sleep. Then
``N`` <= 2.88 / 1.125e-7 = 25.6 million samples, which is 1.56 s. ``SLEEP_LIMIT`` resets to
1.5 s x 140 MHz = 210,000,000 core cycles, inside that bound, so every sleep that leaves
``REACQ`` clear keeps the code phase within 0.25 chip. The sleep timer counts 32 bits of core
cycles and saturates at 2^32 / 140 MHz = 30.7 s, which covers the limit with room. The
satellite's code Doppler rate adds less than 0.001 chip in 1.56 s. The testbench uses ``RATIO_LOG2`` = 10
to keep runs short, and compares the restored phases with the reference model rather than with
this bound.

Test feed
---------

With ``CONTROL.TEST_FEED`` set, the symbol path takes each FIFO sample as one 4-bit two's
complement soft symbol, ``fifo_data[3:0]`` with ``smp_i[1]`` as the sign, and ignores the loop
engine's symbols. Whole pages can then be fed through the sample pads at up to one symbol per
sample, and the acceptance test feeds its pages this way. The receiver must be awake (``rx_en``
high), because the sample domain is held in reset while ``fe_en`` is low. The correlators keep
running on these samples, which does no harm.

Pads and output timing
----------------------

The chip has twelve pads on each side, 28 signals and 20 supplies, at a pitch of 153.4 um along
each side's 1,841 um row. The `pad list <pads.rst>`_ gives every pad in order with its cell and
instance name.

.. list-table::
   :header-rows: 1
   :widths: 10 54 36

   * - side
     - signals
     - supplies
   * - west
     - ``clk`` (south end, at the corner), ``smp_clk``, ``smp_i[1:0]``
     - 2 core pairs, 2 I/O pairs
   * - south
     - ``smp_q[1:0]``, ``rst_n``, ``rx_en``
     - 1 core pair, 3 I/O pairs
   * - east
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``, ``epoch``,
       ``status[1:0]``, ``fe_en``, ``fe_gain``
     - 1 core pair
   * - north
     - ``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en``, ``test_mode``
     - 1 core pair

The east and north sides carry ten signals each, so they hold one core pair and no I/O pair. The
I/O supply ring is continuous around the die, and the outputs there switch at 25 MHz or less.

Every output uses ``sg13g2_IOPadOut16mA`` and drives 10 pF. From the kit's slow-corner Liberty the
pad takes about 4.3 ns into 10 pF, against 8.6 to 8.9 ns for ``sg13g2_IOPadOut4mA``. The tight
windows are 10 ns long:

- ``spi_miso`` changes on the falling SCLK edge and must meet a 40 ns output delay before the next
  rising edge, 50 ns later, which leaves 10 ns for the SCLK pad and tree, the flop and the pad,
- every slow output has 10 ns from its register to the pad.

With the 16 mA pad about 5.7 ns of each window is left for the clock, the flop and the wire. A
4 mA pad would leave about 1.2 ns, too little for the SPI clock tree alone.

Floorplan
---------

We measure utilization flat: the standard-cell area of every level's synthesized netlist, with
each flop counted as its scan twin and the buffers of synthesis left out, plus the SRAM area, over
the core area. The core is square and sized to 53% by that measure, in steps of 30.24 um, which
is a whole number of rows (3.78 um) and of sites (0.48 um). The figures below are those of the
top's floorplan at six channels in the closing runs (``make floorplan``,
``runs/2026-12-20-closing-top.rst``).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - at 6 channels
   * - top cells
     - 25,982 cells, 468,095 um2
   * - pair cells
     - 3 x 261,776 um2 (12,455 cells each)
   * - SRAMs: five 256x32 (416.64 x 118.78 um), two 256x64 (784.48 x 118.78 um)
     - 433,804 um2
   * - flat area
     - 1,687,227 um2
   * - core side, sqrt(1,687,227 / 0.53) = 1,784.2 um on the 30.24 um grid
     - 1,784.16 um (53.0%)
   * - die side, 1,784.16 + 2 x 335 = 2,454.16 um, with the core origin on the row grid
     - 2,456 um

The floorplan counts the top's cells from the synthesis of the closing RTL, 25,982 against the
25,787 of the first synthesis, and the pair's from its own synthesis. The core and the die are
those of the first floorplan, which gave 52.9%. The routed netlists have 25,980 cells at the top
and 63,339 in all levels, buffers and ties aside, and the top's synthesis 27,124 with its buffers
(Size and channel count).
Of the seven SRAMs, the three code memories sit in the pairs and the state, survivor and two
deinterleaver memories in the top. The die adds, on each side, 27.5 um for the core ring, 180 um
of I/O cell, 70 um of bond pad and 57.5 um from the bond pad to the die edge, 335 um in all. The
seal ring lies in that last margin, with its metal 30 to 34 um from the edge. Each bond pad
opening then stands 25.2 um from the seal ring, above the kit's recommended 25 um (Pad.dR). Release
1.0 had 45 um for the ring and 40 um outside the bond pads, which left 7.7 um there. The 17.5 um
came from the core ring's space: the ring on both top metals is 4 + 8 + 5 + 8 = 25 um wide (core
offset, VDD, spacing, VSS), 2.5 um clear of the pad cells, where release 1.0 had two 10 um
rings in 29 um. Even a ring segment that carried the whole 37 mA of the workload would take
4.6 mA per um of width, against the 15 mA per um allowed on TopMetal1. The sign-off command's own utilization figure counts the
placed cells with their repair buffers, and at the top each pair's whole outline as a macro, so it
reads higher, 81.5% at the top and 58.7% of the partition's core in the closing runs. We record
it, but it is not the target.

Each pair's outline is sized to the same density: 766.56 x 767.34 um holds its 261,776 um2 of
cells and its 49,488 um2 code memory at 52.9% flat. The memory, 416.64 um wide, sits along one
edge.

No SRAM is turned by 90 degrees at either level, because their supply pins are vertical Metal4
stripes that only the horizontal Metal5 straps of an unturned macro cross. The allowed
orientations are R0, MX, MY and R180. The arrangement follows the data flow from the south-west
corner to the east edge. At six channels it is (not to scale)::

                                  north pads
     +---------------------+   opening 583 um   +--------------+
     | u_state        R0   |                    | u_deint_a R0 |
     +---------------------+                    +--------------+
     |                                            extractor    |
     |      +--------------+                      region       |
     |      |              |                    +--------------+  east
     |      | pair 2   MX  |                    | u_deint_b MX |  pads
     |      |              |                    +--------------+
     |      |              |     +-----------------------------+
     |      |              |     | u_survivor             MX   |
     |      +--------------+     +-----------------------------+
     |      channel 57 um, sample_dist                         |
     |      +--------------+ 40 +--------------+               |
     |      | pair 0   R0  |    | pair 1   MY  |               |
     | FIFO |              |    |              |               |
     +------+--------------+----+--------------+---------------+
       clk pad at the south-west corner

- Half the pairs, rounded up, form the south row of the cluster and the rest its north row, from
  the west. Each pair has its signal pins on one edge and its code memory on the opposite one, so
  every pair's pins face the east-west channel between the rows and its memory faces out. The
  south row is placed R0 in its west half and MY in its east half, the north row MX and R180. The
  channel is 56.7 um at six channels and carries ``sample_dist``, one short hop from every pair.
  The cluster starts 120 um from the west edge, which leaves the column for the FIFO at the
  south-west corner between the sample pads and the cluster.
- ``u_state`` and ``u_deint_a`` lie at the north-west and north-east corners, pins facing south.
  They leave 1,784.16 - 784.48 - 416.64 = 583.0 um of the north edge open for the wires of the
  north pads. The fit requires at least 399 um there.
- With an odd number of pairs the north row leaves its east end free. ``u_survivor`` lies there,
  flush with the east edge and pins facing north, and ``u_deint_b`` lies midway between it and
  ``u_deint_a``, also pins facing north. With an even number both form a second row above the
  cluster, pins facing north, with ``u_deint_b`` under ``u_deint_a`` and 40 um between the two.
- The FIFO and ``sample_dist`` are held to regions, the FIFO in the column west of the cluster and
  ``sample_dist`` in the channel midway across the cluster.
- The extractor's registers have the band between the two deinterleaver memories to themselves,
  except for 30 um kept open in front of each memory's pins for its capture registers. At six
  channels the band is 303.0 um high and the region 417 x 243 um, filled to 10.9%, which leaves
  room for the long-message change.
- The loop engine, the symbol path, the SPI slave, the register bank and the rest of the top's
  logic have no region. They are placed in the area that the macros leave, 40.9% dense at six
  channels.
- A memory is either flush with the core edge or at least 40 um from its neighbour, with room for
  hold delay cells at its input pins. No cell lies within 2 um of a macro.
- The memories' n-wells reach their top and bottom edges, 0.23 um past the abstract on the pin
  side, and a row's well overhangs the row by 0.39 um on its well side. The floorplan of both
  levels cuts, beside every memory edge, each stretch of row whose well faces that edge closer
  than 1.8 + 0.39 + 0.23 = 2.42 um, so that the two wells keep the 1.8 um of rule NW.b1
  (``clear_memory_wells`` in ``flow/common.tcl``). At the top this removes the stretch of
  ``ROW_361_2`` above ``u_deint_b``, 2.18 um from its edge. In the partition the 6 um halo leaves
  nothing to cut. The closing runs have no DRC marker at either level.

The arrangement was checked at 6, 8 and 10 channels (``make fit``), with the top synthesized at
each count and the present pair. Besides the macro rules above, the fit keeps 30 um open in front
of every memory's pins, which must stay inside the core and clear of every other macro and
keep-out, and the extractor's region between the two keep-outs of the deinterleaver memories must
take the extractor's registers at no more than 40%:

.. list-table::
   :header-rows: 1
   :widths: 9 12 8 10 11 20 30

   * - channels
     - core (um)
     - flat
     - channel (um)
     - north opening (um)
     - extractor region
     - result
   * - 6
     - 1,784.16
     - 53.0%
     - 56.7
     - 583.0
     - 243.0 um high, 10.9%
     - pass, survivor in the cluster row
   * - 8
     - 1,935.36
     - 53.4%
     - 56.7
     - 734.2
     - 4.8 um high, 546%
     - fail, the macros fit in a second row above the cluster but the extractor does not (DR-21)
   * - 10
     - 2,086.56
     - 53.2%
     - 56.7
     - 885.4
     - 156.0 um high, 16.9%
     - fail, three pair columns need 2,380 um of the core's width

At ten channels the rules would need a narrower pair (at most 629 um wide, which at the
partition's 52.9% density would be 629 x 936 um) or a core of 2,570 um with the present pair,
so ten channels would need another arrangement. At eight channels deinterleaver B stands 64.8 um
below deinterleaver A, pins facing. With 30 um kept open in front of each, 4.8 um is left for the
extractor's 174 registers (11,017 um2), so eight channels fails the pin keep-out and extractor
rules although the macros fit. It would need a core of 2,026.08 um (48.7% flat). The fit
synthesizes the top from the current RTL, which gives 25,982 top cells at six channels against
25,787 at the first synthesis. The six-channel core and arrangement do not change.

The floorplan check (``make check``) holds the placed database of each level to these rules: flat
utilization, square core, macros inside the core and unturned, macro channels and halo, the
extractor region, pin sides, pad order, routing layers, chain lengths and scan enables. It passes
at both levels, and it fails as it should on a placed top with one memory turned and on a placed
pair with a signal pin moved off its edge. The floorplan, pin and macro placement scripts find
their objects by query.

Clock tree
----------

The ``clk`` pad is at the south-west corner, about 3.4 mm in Manhattan distance from the
north-east memories. One tree serves ``clk_core`` in ``func`` and ``clk_scan`` in ``shift``, and
the sample and SPI domains hang from it behind their clock multiplexers in ``shift``. It is built
in this order by ``flow/tiller_rlr/clock.tcl``.

- **Trunk.** Repeaters (``sg13g2_buf_16``) at most 600 um apart carry the clock from the pad north
  along the strip west of the cluster and east through the pair channel to the cluster centre, on
  Metal4 and Metal5 with double width and double spacing. Its last net is the tap.
- **Register tree.** The tree builder hangs every flop, latch and pair clock pin from the tap, in
  leaves of at most eight sinks (the kit's fanout limit). The branches behind clock gates and
  multiplexers are built first and hung early by their own latency, and each pair's pin early by
  its insertion, as its timing view gives it, so that its registers meet the top's. Every net of
  the tap's tree that drives no register and no block and spans more than 100 um keeps to Metal4
  and Metal5; the nets below the gates stay free, since held there too they crowded the thick
  layers until detailed routing stalled. On the lower layers the
  longer ones detoured round the memories and the pair channel and came out up to twice the
  builder's estimate.
- **Memories.** Each SRAM's ``A_CLK`` stays off the tree while it is built, and then joins the
  leaf that clocks most of its read registers, so that the read path shares most of its clock
  with them. Where its read registers are gated, it gets a leaf buffer of its own beside
  the nearest free leaf's, fed from the net above it, since a memory's clock must run in every
  cycle and a long wire to it would delay that leaf.
- **Resets.** Every reset net with more than 16 register pins is rebuilt as a balanced tree by
  the tree builder at placement, in leaves of six pins, and kept as built until the antenna repair
  on the global routes. Left to repair, the core reset became a chain of 30 to 40 buffers that
  crossed the die twice and set the worst setup path.

Clock gates are ``sg13g2_slgcp_1`` with their test enable on ``scan_en``. In ``shift`` the scan
clock takes the same pad, trunk and tree, so the two modes share one insertion.

Gated branches
~~~~~~~~~~~~~~

Release 1.2 has about 120 clock gates at the top and about 40 in each pair (see Power). Each
gate is a sink of the tree above it and the root of a branch of its own, which the tree builder
builds first, as it already did for the channel and dump gates. No register sits behind two
gates: a channel's group gates hang on the pair's clock with the channel's awake state in their
enables. With the groups behind the channel gate, the partition's latency came to 1.36 to 1.52 ns
against its 1.15 ns budget, since each gate adds its own delay and a root buffer.

- **No non-default rule.** The tap's tree keeps the double spacing of its root net, but the
  gated branches are built without it: on some 110 gated root nets it doubled the global routing
  overflow round the pair cluster and the state memory's pin row.
- **Position.** The placer pulls each gate towards its registers through its output net. Before
  the tree is built, every gate is moved to the median place of its registers and legalized
  there, so that its branch starts among them. The page sync history, 259 registers that the
  placement spreads over about 1 mm, is split into four gates of a quarter each in the RTL, so
  that each gate serves a compact part of it.
- **Split by location.** Some groups of the loop sequencer have registers both in the strip west
  of the pair cluster and at the cluster's centre. On the first routed gated top their branches
  spanned 1.0 to 2.0 mm, the magnitude gate's branch net was routed 6.2 mm, and those registers
  came up to 1.0 ns after the rest (flat skew 1.53 ns). Before the tree is built, the layout
  therefore splits every gate whose registers span more than 400 um: the registers are divided in
  two by their places (two-means), again while a part spans more and each half keeps at least four
  registers, and each further part gets a copy of the gate, with the same clock, enable and test
  enable, at the part's median place. Each
  register still has one gate with its group's enable, so the function, the gate's enable as the
  group's only enable and the mutants' reach are unchanged. On the top this splits 27 gates into
  45 more.
- **Memory leaf.** The state memory's read registers are gated, so its clock pin has a leaf
  buffer of its own beside the nearest free leaf, about 700 um away. A copy of that leaf's buffer
  (``buf_4``) clocked the memory 0.2 ns after the latest register, so the memory's leaf is the
  tree's strongest buffer.
- **Insertion and skew.** A gate adds its own delay, 0.2 to 0.25 ns at the slow corner into
  its first buffer, to its branch, and the branch under it is two to three levels for 16 to 340
  registers. The builder hangs the gate early by the branch under it, but not by the gate's own
  delay, and it hangs the branches west of the pair cluster one level deeper than those east of
  it. On the global routes of the split tree, the groups' latest arrivals lay between 2.64 and
  3.16 ns at the slow corner, the bulk between 2.70 and 2.90 ns. The global route stage
  therefore balances the groups on the global routes' wire estimates: each gate, and each leaf
  of the free tree that clocks registers directly, whose registers' latest arrival lies more than
  0.20 ns before the latest group's gets one clock buffer (``buf_4``) ahead of its clock pin for
  each 0.13 ns of the difference, at most three. On the global routes of the layout of the
  release, 242 groups lay between 2.57 and 2.89 ns, and 159 of them got a buffer each. Moving the late gates up the tree instead found no
  net with room under the fanout limit but the tap's root. On the placement's wire estimates the
  same groups lay within 0.24 ns of each other, so the balance is not made at the tree stage.
  The detailed wires move the groups again: on the extracted routes of the closed top, balanced
  groups ended up to 0.14 ns after the latest group without a balance buffer, and the latest of
  them set the insertion. The routed repair stage therefore gives back the buffer next to the
  clock pin of each balanced group that ends more than 0.03 ns after the latest group without
  one, before it repairs setup, and routes the merged nets again (28 of 221 buffers on the
  layout of the bump-jumping repair).
- **Enable timing.** A gate's enable is captured at its latch when the gate's clock rises, and
  the gate's clock arrives early by its branch's latency L, 0.5 to 0.8 ns for most gates and
  about 1.0 ns for the metric gate's 640 registers. With the enable launched at the median
  register, the logic before a gate has at the slow corner
  7.142 - 0.2 (uncertainty) - L - 0.38 (clock to output) - 0.3 (the latch's setup) - 0.15
  (derates on the clock paths) = 6.1 - L ns, 5.3 ns for L = 0.8, less another 0.3 ns where the
  enable is launched by one of the latest registers. Enables are therefore taken from
  registers through a few gates. The deepest are each channel's window enables, which include
  the code NCO's carry out of its 34-bit sum, about 2.5 ns. In the loop sequencer, the state is
  decoded one cycle ahead into a register for each state, and the enables and operand selects use
  those registers instead of a decode of the 5-bit state.
- **Scan.** ``scan_en`` drives every gate's test enable, so every gate passes the clock in
  ``shift`` and every register shifts. In capture, with ``scan_en`` low, each gate follows its
  functional enable, and a group whose enable is low holds its value instead of capturing. The
  scan shift simulation flushes every chain with ``scan_en`` high.
- **Hold.** The enable is launched by a register whose clock arrives after the gate's, so the
  latch's hold is met by the gate's lead plus the clock to output. Between a free register and
  a gated one, hold is met by the tree's balance as between any two registers.

Where hold is met
~~~~~~~~~~~~~~~~~

- Between registers, by the tree's balance: the spread of the register arrivals is the skew
  that short paths must cover.
- At the memories' inputs, by hold delay cells. An SRAM's input hold at the slow corner is
  0.85 ns (address) to 1.04 ns (data) with sharp edges, from the kit's Liberty, against 0.35 to
  0.37 ns from the input register's clock to its output, and it grows with the clock's slew at
  the pin (1.02 ns for the address at 0.2 ns of slew). Clocked with its registers, a memory needs
  about 0.7 ns of delay on every input at the slow corner, and 0.3 to 0.6 ns at the fast corner
  where the delay cells are measured. Clocking the memories ahead instead needs a lead of at least
  0.6 ns (address) to 0.8 ns (data of the 256x64 memories) at the slow corner and 0.25 to
  0.31 ns at the fast corner. The requirements' skew of 0.6 ns counts the memories' clock pins,
  and the registers alone spread over 0.35 to 0.45 ns, so a lead of more than about 0.1 ns breaks
  it. The lead was built and is recorded (run record "Clock trials of release 1.1"); it is not
  used.
- At the inputs that the tester drives at the clock edge (``scan_en``, ``scan_in``, and in
  ``shift`` the sample and SPI inputs), by delay cells at the pad, ahead of each input's buffers,
  until the input's worst hold slack is at least 0.35 ns at both corners. One chain serves all of
  an input's loads, where repair had padded every branch.
- What is left, by hold repair on the global routes (margin 0.05 ns) and after the detailed
  route (margin 0.08 ns). No hold repair runs at the tree stage, where the estimated wires put the
  clock arrivals 0.1 to 0.3 ns away from the routed ones.
- On the extracted routes, the hold stage gives back what that repair added beyond need: each
  chain of hold cells gives back its cells of least delay while the worst hold through it keeps
  0.08 ns at the fast corner, with the inputs that the tester drives at the clock edge read
  0.12 ns early, since the flow's extraction reads their capture clocks that much early. A removed
  cell leaves a merged net that keeps the extracted wires of one part only, so chains give cells
  back in rounds: in a round only chains that share no path with one already shortened, and each
  round starts from the merged nets routed and extracted again.

``test_mode`` is held by case analysis in both signed-off modes, so the flow's own constraints,
which leave it free, take it out of hold repair. Padded for hold, its reset paths took 1 ns of
delay and repair then restrung the reset trees behind them.

Budget
~~~~~~

The insertion is counted at the slow corner with the late derate (1.05), from the ``clk`` pad.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - segment
     - median top register (ns)
     - latest top register (ns)
     - pair register (ns)
     - memory (ns)
   * - pad cell and trunk to the tap
     - 1.2
     - 1.2
     - 1.2
     - 1.2
   * - register tree, seven to eight levels
     - 1.6
     - 1.9
     - 0.65
     - 1.6 to 1.8
   * - inside the partition
     -
     -
     - up to 1.15
     -
   * - insertion
     - 2.8
     - 3.1
     - 2.8 to 3.0
     - 2.8 to 3.0

- **Insertion.** Seven levels of about 0.2 ns give the median register. The latest registers are
  those furthest from the tap along the routes, the state memory's pin registers in the
  north-west corner and the registers on a gated branch whose sinks the placement spread from the
  west edge to the cluster centre. They come about 0.3 ns after the median, so the latest
  insertion is about 3.1 ns, under the target of 3.2 ns and the limit of 3.5 ns. Leaves of eight
  for about 4,270 sinks need only five levels, but the builder's clusters follow the placement,
  and the gated branches and the buffers that repeat the long nets add two to three.
- **The partition's latency.** A pair's pin hangs some 0.45 ns below the tap, two to three levels
  of the top's tree, and its registers must meet the top's median, about 2.8 ns, so its own
  latency may be at most 2.8 - 1.2 - 0.45 = 1.15 ns. It needs at least its own tree's depth:
  2,642 sinks in leaves of eight need four levels, each channel's registers sit behind a channel
  gate and the dump registers behind a second one, and the tree starts at one pin on a 767 um
  edge, which makes six to seven stages of 0.12 to 0.16 ns at the slow corner, 0.72 to 1.12 ns.
  The partition's budget is 1.15 ns, late, at the slew of its pin. Release 1.0's budget of 0.8 ns
  counted four levels without the gates.
- **Clock gates and resets.** The gated branches hang early by their own latency, about 0.5 to
  0.8 ns, so a gate's enable has about 5.3 ns for its logic (see Gated branches). A reset synchronizer's output passes one OR gate and a reset tree of about 1.2 ns to
  the registers, and recovery allows some 5.3 ns for that and the pair's own reset buffers.
- **Skew.** Skew is the latest late arrival less the earliest early arrival, over flops, latches,
  memories and the pairs' registers, the derates' spread on the shared trunk taken back. Below
  the tap the derates add about 0.16 ns over some 1.6 ns of tree. The requirements' 0.6 ns
  therefore leaves 0.44 ns for the nominal spread, and release 1.1's target of 0.45 ns leaves
  0.29 ns. On the routed closed chip of release 1.2 the flat skew is 0.519 ns (the late
  change's 0.521 ns), the latest registers the loop filter's behind the first copy of their gate
  (3.044 ns) and the earliest the CORDIC's behind the rotate gate (2.354 ns). The tree meets the
  requirements' 0.6 ns and release 1.2's target of 0.55 ns, but not release 1.1's 0.45 ns, which
  would need the nominal spread cut from 0.37 ns to 0.29 ns.

Power
-----

Release 1.1 draws 45.07 mW at the workload (``+test=workload``, 5 ms, typical corner), and
43.88 mW of it is the clock network: 30.92 mW in the register clock pins and 12.96 mW in the
tree's cells. Every other cell together takes about 1.2 mW. A register clocked in every cycle
costs about 6.0 uW whether or not its value changes, while nearly every register of the chip
changes far less than once per cycle. Samples arrive once in about 8.6 core cycles, the
channels sleep about two thirds of the workload, the loop engine works about 1% of the cycles,
and the symbol path and the extractor barely move within 5 ms. Release 1.2 therefore puts the
registers of every unit behind clock gates, with the function unchanged. The targets are a
total of at most 22 mW and at most 12 mW in the register clock pins, both chips, at the same
activity and corner.

Gated groups
~~~~~~~~~~~~

A gated group is a set of registers with one load condition. Its gate (``clock_gate``, an
``sg13g2_slgcp_1``) takes that condition as its enable and ``scan_en`` as its test enable. The
registers load on every edge that the gate passes, so the gate's enable is their only enable.
Where a register loads under several conditions, the enable is their OR, and the register's
next value selects among the loads with no hold branch. Every clear, drop and take counts as a
load. A fault in an enable is then a fault in function, which the testbench sees.

A valid, pulse or request register either stays free, or its gate's enable includes the
register's own value, so that the gate opens once more to clear it. Every register in an enable's
fan-in is reset, since a gate's latch has none, and every gate also opens while its unit's reset
is asserted, so that a simulation that starts in reset clears the gated registers on the first
edges as silicon does. The clock gate wrapper takes the unit's reset for that, so no instance can
leave the term out. The exceptions, registers that keep an enable of their own
inside a gated group, are listed below, and each needs an equivalence proof of the mutant that
ties its gate's enable high.

Registers stay ungated where they change in most cycles, where they are one-cycle strobes that
must fall back, where one to three bits have an enable each (a gate costs as much as it saves),
and where a register is a synchronizer stage, a Gray pointer, the FIFO's capture register or
sits in the sample or SPI clock domain.

The table gives each unit's registers, the most that any of its bits changes per core cycle at
the workload in release 1.1, the gates and their enables, and the register clock power. The
power before is each unit's registers and gates in the sign-off power of release 1.1. The power
after is the bits of each group times 6.0 uW times the fraction of cycles its gate opens, plus
about 4 uW for each gate. Every gate of a channel hangs on the pair's clock, and its enable
includes the channel's awake state, so a channel's registers stop while it sleeps, as they did
behind the channel gate of 1.1, and no register sits behind two gates. The channel gate now
clocks only the channel's flags.

.. list-table::
   :header-rows: 1
   :widths: 15 8 9 38 10 10 10

   * - unit
     - registers
     - changes per cycle, most
     - gates, enable, derived from
     - gate opens
     - before (mW)
     - after (mW)
   * - sample FIFO read side
     - 69
     - 0.034
     - one gate on the binary read address, enable "not empty" from the Gray pointers; the Gray
       pointers, synchronizers, capture and valid stay free
     - 0.034
     - 0.13
     - 0.11
   * - sample distribution
     - 5
     - 0.034
     - one gate on the sample, enable ``fifo_valid`` (FIFO register)
     - 0.034
     - 0.03
     - 0.01
   * - carrier and code NCOs (each channel)
     - 270
     - 0.034
     - phase, fraction and chip gates, enable "accepted sample or register write", from the
       pair bus's sample and write registers; frequency, next-frequency, adjustment and epoch
       step gates, enable "epoch with a staged value or register write"
     - 0.034 and below
     - 0.55
     - 0.03
   * - replica line (each channel)
     - 40
     - 0.025
     - one gate, enable "accepted sample or clear", from the pair bus's registers
     - 0.034
     - 0.09
     - 0.01
   * - code window (each channel)
     - 96
     - 0.0003
     - three gates on the previous, current and next word, enable "code chip write, a move out
       of the word or the missing word's fetch", from the code NCO's carry and the port's tags
     - 0.0006
     - 0.18
     - 0.01
   * - taps: mix, products, accumulators, dumps (each channel)
     - 442 + 352
     - 0.068
     - mix gate on the accepted sample or a clear, product and accumulator gates on new one-bit
       valid registers of the stage ahead; a clear sends a slot of its own down the stages, empty
       unless a sample is accepted with it, whose restart zeroes the accumulators; the dump gate
       on the epoch or clear, which now also serves the epoch count
     - 0.034, dump 0.00002
     - 0.97
     - 0.10
   * - channel flags (each channel)
     - 13 + 2
     - low
     - none: pipeline strobes and per-bit set and clear flags, on the channel's own gate
     - 0.365
     - 0.03
     - 0.03
   * - pair bus
     - 163
     - 0.068
     - request, read data, and the two window load words, enables ``bus_req`` (the arbiter's
       register), a register read, and each load's return strobe; the sample registers and
       strobes stay free
     - 0.0007
     - 0.86
     - 0.17
   * - code port and its arbiter
     - 51
     - 0.0016
     - capture, issued and returning gates, enables "read issued last cycle", "a channel
       granted", ``issued_valid``; the arbiter itself holds no register
     - 0.0017
     - 0.26
     - 0.03
   * - loop scheduler
     - 115
     - 0.0001
     - order, pending and start gates, enables "any epoch event", "any set or clear", "a start
       command or its take", from the channels' epoch strobes, the register bank and the
       sequencer
     - 0.0001
     - 0.69
     - 0.04
   * - loop sequencer
     - 893 + 24
     - 0.001
     - 37 gates, one for each operand, stage, filter, discriminator and output group, enabled by
       the state flags (one register per state, loaded from the decode of the next state) with
       the step counters and registered acknowledges; the control group opens in working states
       and on wake events
     - 0.01 and below
     - 4.91
     - 0.20
   * - multiplier
     - 74 + 2
     - 0.0001
     - two gates, enable "operands loaded last cycle" and "partial products loaded last
       cycle", from two new registers
     - 0.0002
     - 0.41
     - 0.02
   * - CORDIC
     - 79
     - 0.0017
     - one gate, enable "start or busy", from the sequencer's start register and the index
     - 0.0026
     - 0.43
     - 0.01
   * - divider
     - 105
     - 0.0016
     - one gate, enable "start or busy", from the sequencer's start register and the count
     - 0.0016
     - 0.63
     - 0.01
   * - sleep logic
     - 145
     - 1.0 (cycle counter)
     - five gates (sample ticks, window, ratio, timer, lead); the cycle counter and six flags
       stay free, since the counter counts in every cycle of a window or a sleep
     - 0.034 and below
     - 0.85
     - 0.25
   * - loop engine memory pins and read data
     - 210
     - 0.0005
     - access, pin, read and symbol-channel gates, enable "memory access now" and "read
       pending", from the sequencer's state flags
     - 0.0012 and below
     - 1.18
     - 0.02
   * - page sync
     - 304
     - 0.00001
     - the history on four gates of a quarter each, enable ``symbol_valid`` (soft symbol
       register); fill, position, column and write gates from the symbol strobe and sync
     - once per symbol
     - 0.27
     - 0.07
   * - soft symbols
     - 59
     - 0.068
     - six gates on the engine, shift, feed, delayed feed, symbol and valid stages, each on the
       stage ahead's valid register
     - 0.034 (test feed) or once per symbol
     - 0.34
     - 0.03
   * - deinterleaver
     - 107
     - 0.00001
     - address, write and chip-select gates for each memory, enable "write or read of that
       memory", from the page sync's write strobe and the decoder's tick; the read data of both
       memories on a gate each, enable "read last cycle"
     - part decodes only
     - 0.64
     - 0.05
   * - Viterbi add-compare-select
     - 576 + 284
     - 0.00001
     - metrics and decision word on the existing metric gate; branch metrics on a gate, enable
       "part start or forward step"; word, tick and survivor address gates
     - part decodes only
     - 1.34
     - 0.05
   * - Viterbi traceback
     - 92
     - 0.00001
     - address, select and state gates, enable "start or read request"; the decision word read
       from the survivor memory on a gate, enable "read last cycle"
     - part decodes only
     - 0.55
     - 0.03
   * - CRC and page check
     - 296
     - 0.00001
     - CRC, odd and even part buffers, count and failure gates, enables from the traceback's bit
       strobe and the page check's state; the SAR field stays free, since the late change's
       script finds it by its cell
     - part decodes only
     - 1.78
     - 0.18
   * - extractor
     - 173
     - 0
     - the assembly on its own gate, enable "page taken, or a drop at sleep or on a sync clear";
       the message and its count on the existing gate with the exact enable "complete and
       identifier match"; the five report bits stay free, which the power after counts
     - pages only
     - 0.00
     - 0.04
   * - register bank
     - 307
     - 0.0028
     - 19 gates, one for each register written over SPI (enable "SPI write to it"), the code
       index, the command pulses, the pair-bus request, the page counters and the read data
     - 0.0014 and below
     - 1.74
     - 0.15
   * - SPI slave, core side
     - 46 of 166
     - 0.06
     - one gate on the request, enable "new request", from the synchronized toggle; the
       SPI-clock side stays as it is
     - 0.0015
     - 0.27
     - 0.03
   * - slow outputs
     - 55
     - 0.0015
     - one gate for each output's hold counter, enable "level change or counting"; the six
       levels stay free
     - 0.0015
     - 0.33
     - 0.07
   * - pair arbiter
     - 128
     - 0.0038
     - engine request, bus access and read return gates, enables ``eng_req``, the grant and the
       acknowledge, all registers
     - 0.0019
     - 0.65
     - 0.06
   * - clocks and resets
     - 13
     - 0
     - none: reset logic and synchronizers
     - 1
     - 0.08
     - 0.08

With three pairs, the register clock pins come to about 1.7 mW in the pairs (0.57 mW each) and
1.6 mW at the top, 3.3 mW in all, against 30.9 mW.

The tree's cells follow their sinks. Below a gate they switch only when it opens, so what keeps
switching is the trunk and the tree over the gates and the free registers, about 450 sinks at the
top instead of 4,270 and about 80 in each pair instead of 2,642. In proportion to the sinks and
with the trunk kept, the tree's cells come to about 1.2 mW at the top and 0.3 mW in each pair,
2.1 mW in all, against 13.0 mW. With 1.2 mW of logic the total is about 7 mW, a third of the
22 mW target. The estimate is coarse, since the gates' own tree nets and the logic's share of
the saved enable multiplexers are not counted, but it leaves room for both.

Memories
~~~~~~~~

The SRAMs' Liberty prices a clock edge at zero only while ``A_MEN``, ``A_WEN`` and ``A_REN``
are all low, and at 26 to 63 pJ with ``A_MEN`` high. Every memory drives all three high only in a
cycle that reads or writes it: the state memory from the loop engine's pin registers, the
deinterleaver memories and the survivor memory from their own request registers, and each pair's
code memory from its port's grants, which registers feed. A register that drives one of these
pins is free, or its gate also opens while it is high, so that it falls back after the access.
The power breakdown gives each memory's power from the workload's activity on these pins. The
clock pins stay ungated. A gate would save only the leaf's share of one pin (3.8 fF) and would put
the memory's clock a gate later, where its inputs need 0.85 to 1.04 ns of hold already. Where a
memory's read registers are gated, its clock pin gets a leaf buffer of its own beside the nearest
free leaf's, fed from the net above it, since a long wire to the memory would delay that leaf.

Registers with an own enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - unit
     - registers
     - own enable inside the gated group
   * - loop scheduler
     - ``older``, ``pending``, ``start_pending``
     - each bit loads only for its own channels; the gate opens on any channel's event
   * - loop sequencer
     - the control group (``state``, ``step``, ``item``, counters and flags)
     - the state machine's waits inside a working state; the gate opens in every working state
       and, as levels, on the wake conditions of the quiet states, which have no hold branch

For the scheduler's three groups, the mutant that ties the gate's enable high is proved equal to
the unit from reset by the equivalence tool (``tools/prove_gate_enables.sh``). For the
sequencer's control group the same mutant is not equal: the proof finds a difference at
``accept_events``, since the quiet states rely on the gate to hold. Its enable is therefore seen
in function, and only the waits inside working states remain as own enables. The runs are
recorded in the run record of release 1.2. The channel's flags, the
sequencer's pulses and the other registers left free are not in a gated group and keep their
enables as before.

Power grid
----------

In the grid as built at both levels, Metal1 carries the cell rails, which reach vertical TopMetal1
straps through via stacks of one via on every cut layer from Via1 to TopVia1. TopMetal2 runs
horizontal straps across them, and a ring on both top metals in the 27.5 um between the core and
the pads joins the core supply pads.
Over every SRAM, horizontal Metal5 straps cross the macro's vertical Metal4 supply pins and carry
the supply up to TopMetal1. These straps cover the SRAMs only and do not run across the core, so
Metal5 stays free for signals between the macros. The partition's grid stops at TopMetal1, and
its straps there are its supply pins. The top's TopMetal1 straps stop at each partition's
outline, and its TopMetal2 straps cross the partition's pins with one via layer.

The static IR drop limit of 3% per rail is shared between the levels, because their drops add.
A partition may drop 1% from its supply pins, and the top 2% from the pads to the partition pins
and to its own cells. At the nominal 1.2 V these are 12 mV and 24 mV, 36 mV in all.

The grid must also stay within the kit's DC electromigration limits. We take them from the
technology LEF, which gives one figure per layer with no width dependence: 1 mA per um of width
on Metal1, 2 mA/um on Metal2 to Metal5, 15 and 16 mA/um on TopMetal1 and TopMetal2, and per cut
0.4 mA on Via1 to Via4, 1.4 mA on TopVia1 and 10 mA on TopVia2. These are the per-via and per-width
figures of the SG13G2 Process Specification, section 2.15 (Maximum Current Densities), for
11 years at 105 C. That section allows a fixed 0.36 mA on Metal1 lines narrower than 0.36 um
(0.6 mA below 0.3 um on Metal2 to Metal5). We do not take this allowance, so narrow pieces are
held to the stricter LEF figure.

``make LEVEL=tiller_rlr em`` checks both levels and is one of the chip checks. It takes every
branch current of the sign-off IR run of each level and rail. A branch on one layer gets the width
of the metal across its current, from the routed DEF's rings, straps, rails and via enclosures and
from the pins of the cells, memories, pads and partitions on the net, and the narrowest point
along the branch counts. A branch between two layers is matched to the DEF via whose cuts lie
within the IR run's node spacing of both of its ends, and it shares that via's cuts with the
other branches of the via. A branch that finds no metal or no cut fails the check. ``em-bad``
narrows one TopMetal2 strap of the top to 1/200 of its width, and the check must fail on
TopMetal2.

Measured
~~~~~~~~

The sign-off power of the closing runs is 45.0 mW on the sustained workload at the typical corner,
each pair counted with the 6.6 mW of its own run. The figures below come from the closing runs
(``make LEVEL=tiller_rlr chip-checks``, ``runs/2026-12-20-closing-top.rst``). Every branch was
matched at both levels (201,512 and 200,761 at the top, 88,473 and 83,959 in the partition, for
VDD and VSS). Each figure is the worst branch current density as a percentage of the layer's
limit. Cell pins are the Metal1 pin shapes of the standard cells, which the IR run meshes together
with the rails. The pad, memory and partition pins are the pad ring's supply bus, the memories'
Metal4 pins and the partitions' TopMetal1 pins.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - layer
     - top VDD
     - top VSS
     - partition VDD
     - partition VSS
   * - Metal1 rails
     - 43.7
     - 26.0
     - 6.2
     - 6.6
   * - Metal1 in cell pins
     - 54.8
     - 42.1
     - 5.0
     - 11.0
   * - Via1
     - 4.5
     - 3.1
     - 1.2
     - 1.1
   * - Metal2
     - 3.2
     - 2.0
     - no branch
     - no branch
   * - Via2
     - 3.3
     - 2.2
     - 1.2
     - 1.1
   * - Metal3
     - 1.0
     - 0.6
     - no branch
     - no branch
   * - Via3
     - 3.5
     - 2.3
     - 1.2
     - 1.1
   * - Metal4
     - 1.7
     - 2.7
     - 0.0
     - 0.0
   * - Via4
     - 4.0
     - 2.3
     - 1.2
     - 1.1
   * - Metal5
     - 3.3
     - 3.3
     - 0.0
     - 0.0
   * - TopVia1
     - 4.6
     - 3.7
     - 0.8
     - 0.8
   * - TopMetal1
     - 2.7
     - 1.9
     - 0.0
     - 0.0
   * - TopVia2
     - 3.7
     - 2.3
     - not used
     - not used
   * - TopMetal2
     - 2.6
     - 2.1
     - not used
     - not used
   * - pad, memory and partition pins
     - 4.3
     - 3.4
     - 0.0
     - 0.0

The static drop of the same runs is 0.486% (VDD) and 0.246% (VSS) at the top, against 2%, and
0.036% and 0.037% in the partition, against 1%. Added, the two levels drop 0.522% and 0.283% of
the 3% allowed (``make LEVEL=tiller_rlr ir-total``).

Metal1 is the only layer that comes near its limit. The worst rail branch (0.192 mA in 0.44 um)
sits where a rail runs out to its via stack under the east ring, at (2125.7, 1292.8) um at the
top. The worst cell pin branch (0.142 mA) runs through the 0.26 um supply pin of a delay cell
(``sg13g2_dlygate4sd2_1``) at (2066.1, 1300.0) um, also near the east ring. The rail current
passes through that pin only in the IR run's mesh, so this figure is pessimistic. Every via layer
stays below 5% and every metal above Metal1 below 5%. The partition's TopMetal1 straps carry no
current in its own run, since its IR run holds all of them at the supply. In the top's run they
carry the partitions' 6.6 mW each at 2.6% at most.

The sign-off power gives the memories only their leakage (below 1 uW each), so the Metal5 straps
over them carry almost nothing in either run. We bound them by hand instead. A 256x64 macro
accessed on every cycle at 140 MHz draws at most 12.5 mW (89.6 pJ per access in its fast
Liberty), 9.5 mA at 1.32 V. Each rail over it has eight 2 um Metal5 straps and 80 TopVia1 joins
of four cuts. That is 1.2 mA per strap, 30% of the Metal5 limit even if one end fed all of it,
and 0.12 mA per join, 2% of TopVia1. The 256x32 macro draws about half as much (46.5 pJ per
access) and has at least 40 joins per rail.

We keep this grid instead of Metal5 straps across the core, because the figures leave no need for
more supply metal. The added drop is 0.52% of the 3% allowed, and every layer above Metal1 carries
less than 5% of its limit. The rails and the cell pins on them, the only parts near the limit, stay
below 45% and 55% with via stacks every 75.6 um. Metal5 therefore stays free for signals between the
macros.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - path
     - mode
     - budget
   * - ``smp_i``, ``smp_q`` to ``clk_smp``
     - func
     - input delay 2 ns min, 27 ns max, against the ``smp_clk`` pin
   * - ``spi_cs_n``, ``spi_mosi`` to rising ``clk_spi``
     - func
     - input delay 0 ns min, 45 ns max
   * - ``spi_miso`` from falling ``clk_spi``
     - func
     - output delay 0 ns min, 40 ns max
   * - ``irq``, ``epoch``, ``status``, ``fe_en``, ``fe_gain``
     - func
     - 10 ns from register to pad, as ``set_max_delay``
   * - ``scan_in``, ``scan_en``
     - shift
     - input delay 0 ns min, 16 ns max
   * - ``scan_out``
     - shift
     - output delay 20 ns
   * - FIFO pointers, SPI hand-off, ``rx_en``, ``rst_n``
     - func
     - ``set_max_delay`` of one core period, hold not checked

Every output is loaded with 10 pF. Uncertainty is 0.2 ns for setup and 0.05 ns for hold, with 5%
OCV at every corner. Each timing exception has its reason beside it in the constraints.

One exception lies inside a clock: the paths from the loop sequencer's six tap magnitudes to the
discriminator's difference and total and to the early and late bump counts have two core cycles
(``set_multicycle_path -setup 2``, hold at the launch edge). The magnitudes load only in the dump
state, on a CORDIC result, and the state after such a load is the dump state again, while the
discriminator loads in the first step of the DLL state and the bump counts in the record, idle and
bump states. The routed layouts of release 1.2 missed these paths by 0.6 to 1.0 ns at the slow
corner, where a 23-bit add and two 22-bit compares meet the congestion east of the pair channel.
Only the data pins are named, so the scan paths between the same registers keep one cycle. The
checker ``tests/benches/sequencer_multicycle_check.sv`` is bound into the loop sequencer for every
run of the bench by ``make multicycle-check``, on the closed design's RTL, and by ``make
eco-multicycle-check``, on the late change's patched copy; ``make ci`` and ``make signoff`` run both,
and the verdict step lists them. The check fails on a load of any of these registers in the cycle
after a magnitude load, on a run that fails or lacks the checker's closing line, and on runs that
count no magnitude load or no capture at all. The sign-off command's own bench, coverage, mutant
and gate-level runs do not bind it. ``make multicycle-check-bad`` shows the check failing on a copy
whose discriminator also loads in the dump state, and on runs that serve no channel.

Timing after placement
~~~~~~~~~~~~~~~~~~~~~~

The first placement of both levels (``make place``, recorded in
``runs/2026-12-20-first-placement.rst``) was timed at the slow corner with ideal clocks, scan flops,
the clock gates, 5% derating and 0.2 ns of setup uncertainty. The top was timed with the pair's
placed views, so its figures are estimates until the flat timing of the routed levels.

.. list-table::
   :header-rows: 1
   :widths: 18 14 8 60

   * - level and mode
     - setup WNS
     - TNS
     - worst path
   * - ``track_pair``
     - +0.313 ns
     - 0
     - ``scan_out[1]`` from its lockup latch to the port, against an output delay of 30% of the
       period. The worst register path is +0.661 ns, into the code memory address.
   * - top, ``func``
     - +0.624 ns
     - 0
     - state memory read into its capture register
   * - top, ``shift``
     - +1.449 ns
     - 0
     - ``scan_en`` to an SPI shift register

Timing after routing
~~~~~~~~~~~~~~~~~~~~

The sign-off runs time the routed levels with their clock trees and extracted parasitics at every
corner, the top with the pairs' routed views. In the closing runs
(``runs/2026-12-20-closing-top.rst``) both levels meet setup and hold in both modes at every corner,
with a TNS of 0 throughout. The partition's run gives SIGNOFF PASS with 30 checks. The top's run
passes 30 checks and leaves only the record open, because the top had no row in ``runs/signoff.csv``
yet. The tables below are those closing runs'. Release 1.1's layout, with the clock structure of
the Clock tree section, gives the top +0.189 ns of setup and +0.059 ns of hold at the worst
corner in both modes, on the closed chip and the ECO alike, and flat +0.189 ns and +0.045 ns
(``runs/2026-12-21-release-1.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - slack (ns)
     - ``func`` setup
     - ``func`` hold
     - ``shift`` setup
     - ``shift`` hold
   * - ``track_pair``, slow
     - +0.553
     - +0.276
     - +7.125
     - +0.276
   * - ``track_pair``, typical
     - +0.798
     - +0.129
     - +7.370
     - +0.129
   * - ``track_pair``, fast
     - +0.947
     - +0.045
     - +7.518
     - +0.045
   * - top, slow
     - +0.150
     - +0.180
     - +1.495
     - +0.180
   * - top, typical
     - +1.915
     - +0.123
     - +2.441
     - +0.123
   * - top, fast
     - +2.356
     - +0.087
     - +2.940
     - +0.087

The flat timing across both levels, with both netlists and every copy's parasitics
(``make chip-checks``), agrees. Its hold slack at the fast corner, +0.045 ns, is the partition's
own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - flat timing
     - setup
     - hold
   * - ``func``, slow
     - +0.150 ns
     - +0.180 ns
   * - ``func``, fast
     - +2.309 ns
     - +0.045 ns
   * - ``shift``, slow
     - +1.499 ns
     - +0.180 ns
   * - ``shift``, fast
     - +2.942 ns
     - +0.045 ns

The first whole sign-off run of the top (``runs/2026-12-20-first-signoff-top.rst``) missed setup
on one ``func`` endpoint at the slow corner, by 0.031 ns. The 2-bit register ``pin_mask`` was
decoded behind its output into the 64 ``A_BM`` pins of ``u_state``, and hold repair then padded
that fan-out, so one register drove a long, padded tree. The mask is now decoded ahead of a 64-bit pin register, one
flop per pin like the write data, and the endpoint is gone.

The next miss, from ``u_sequencer.state[0]`` to ``pin_din[34]`` by 0.020 ns through a cell
driving 139 fF across the loop engine, did not show in the route stage's own timing. That stage
reads the extraction at nominal capacitance and places a wire on the ports' pad nets, where the
driver on ``spi_sclk`` saw 1.9 pF and the SPI clock came 3 ns late, so its repair stopped on
``spi_miso``. The routed repair stage ``5_2_repair`` (``flow/tiller_rlr/repair.tcl``) therefore
reads the routed top as sign-off reads it, in the functional mode at the slow corner alone, with
every capacitance 12% above nominal and no wire on the pad nets. In that view it found -0.036 ns,
resized two cells and routed only their nets again, which left +0.167 ns. The stage repairs to a
margin of 0.1 ns and does nothing when the routed top already meets it.

Scan
----

Four chains of equal length (within 5%) shift on ``clk_scan``. Each pair carries two chain
segments, so 6, 8 or 10 segments are shared among the four chains, and the top's registers fill
each chain to the same length. Each chain runs from its ``scan_in`` pad through its pair segments
first and then through its share of the top's flops. A lockup latch (``sg13g2_dllrq_1``) sits
wherever a chain passes between clock trees. The partition ends each of its segments in a latch
of its own, so a chain leaves every pair through a latch, and the top adds one wherever its part
of a chain changes tree or clock edge, into and out of the sample and SPI domains. No chain ends
on the first stage of a synchronizer. In the RTL ``scan_out`` is tied low and the chains are
stitched at placement, inside the partition first.

At six channels chains 0 and 1 each pass two pair segments and chains 2 and 3 one. The pair's
segments hold 1,319 and 1,320 flops. The closing layout's chain record (``make place``, closing
runs, ``runs/2026-12-20-closing-top.rst``) gives:

.. list-table::
   :header-rows: 1
   :widths: 10 34 12 12 16 16

   * - chain
     - pair segments
     - top flops
     - flops
     - top lockup latches
     - shift cycles
   * - 0
     - ``g_pair[0]`` and ``g_pair[2]``, segment 0
     - 406
     - 3,044
     - 1
     - 3,044
   * - 1
     - ``g_pair[0]`` and ``g_pair[2]``, segment 1
     - 405
     - 3,045
     - 1
     - 3,045
   * - 2
     - ``g_pair[1]``, segment 0
     - 1,726
     - 3,045
     - 3
     - 3,046
   * - 3
     - ``g_pair[1]``, segment 1
     - 1,725
     - 3,045
     - 2
     - 3,046

The top adds seven lockup latches, and the six pair segments end in six more. Chains 2 and 3 pass
the SPI domain's falling-edge shift register (31 and 1 of its 32 flops) and leave it through a
lockup latch clocked from that falling-edge tree. The latch opens at the rising edge, just after
its bit arrives, so it adds one shift cycle, and these two chains shift one cycle more than their
flop count. A tester must use the shift cycles, not the flop counts.

The scan shift simulation on the routed netlists of both levels (``make scan-shift``) passes a
3,246-bit pattern through every chain, 6,294 shift cycles in all, and finds each chain at the
latency of the table. Every slow output stays at 0 throughout.

Provision for the late change
-----------------------------

The long return-link message (160 bits over eight pages) is expected as an ECO after closure. The
extractor therefore sits beside the deinterleaver memories with a reserved region of low placement
density next to it, large enough for a second 160-bit message buffer and its control. Its
registers hang on clock gates of their own, whose branches new registers join. The message is read through
an index and a data register, and the status register keeps spare bits, so the long form needs no
new address. This version assembles a page with the long-message flag like any other page.

Long return-link message (ECO)
------------------------------

After closure a revision of the beacon standard adds the long return-link message. It carries the
same 60-bit beacon identifier and 4-bit message code as the short one, but 96 bits of parameters
instead of 16, so it is 160 bits and takes eight pages (Galileo OS SIS ICD, section 5.2). The
long-message flag in the SAR field of every page tells the two forms apart.

The closed design ignores the flag. It takes the first four pages of a long message as a short
message, so a long message addressed to the beacon is reported after its fourth page with its
first 80 bits, and pages five to eight are ignored because they carry no start bit. The ECO
revision implements the flag:

- The start page's flag sets the form, four pages for a short message and eight for a long one.
  Every later page of the message must carry the same flag.
- A failed page (PAGE_BAD), or a later page with the other flag, drops the partial message of
  either form, and the extractor waits for the next start bit (the rule of DR-17, over eight
  pages for a long message). A start page inside an open message of either form drops it and
  begins the new one. Pages lost without a report while the symbol stream stops are left to
  software, which clears page sync after such a stop, in both designs.
- Both forms compare their first 60 bits with ``BEACON_ID`` and report through MSG_READY,
  ID_MISMATCH and ``irq`` exactly as the short form does.
- MSG_DATA words 0 to 2 hold the first 80 bits of either form, so the identifier and the message
  code are read where they always were. Words 4 to 6, which read 0 in the closed design, hold
  pages five to eight of a long message, and bit 8 of word 3 gives the form beside the count.

A short message reads exactly as in the closed design, in every register. The
`symbol path specification <units/symbol_path.rst>`_ gives the extractor's rules and the
`interface specification <interface.rst>`_ the registers and the readout order.

In the RTL the change stays inside ``rlm_extractor``, whose ports do not change. It adds an 80-bit assembly
register for pages five to eight, an 80-bit store for the stored message's second half, the form
of the open and of the stored message, and a third bit of the page count, 163 registers in all.
The stored half and the stored form join the extractor's message gate, whose enable does not
change, the third count bit joins the page count's gate, and the assembly for pages five to eight
gets a gate of its own beside the head's, whose enable then takes pages one to four only. They are
placed in the reserved region between the deinterleaver memories. The kit's fanout limit of 8
binds the clock tree too, so the new sinks get leaf buffers of their own below their gates, placed
in the region, and the new gate's clock pin joins a free leaf with room. The skew
left for them was 0.012 ns, from the closed tree's flat skew of 0.588 ns (closing runs) to the
0.6 ns limit; on release 1.1's closed tree it is 0.059 ns (0.541 ns), and the ECO's flat skew is
0.543 ns.

The register bank's RTL is not touched. MSG_INDEX already has three bits and word 3 has 24 free
bits, so every new field has a place behind the existing decode. STATUS [31:7] stay reserved. A
form bit there would need a new extractor output and new logic in the register bank, which sits
outside the reserved region, and it could disagree with the message that is stored, while bit 8
of word 3 is read together with the count it belongs to.

Two parts of the change reach cells outside the extractor in the closed netlist, although no RTL
outside ``rlm_extractor`` changes:

- Synthesis removed the register ``u_symbol_path.u_page_check.sar[20]``, because nothing read the
  flag. The ECO adds it back beside ``sar[21]``, loaded from the same part-buffer bit with the same
  enable, together with its wire to the extractor.
- Flat synthesis merged the extractor's readout multiplexer into the register bank's read
  multiplexer, so no ``msg_data`` net is left. The closed design's ``msg_data`` is 0 wherever the
  ECO revision adds a bit (bit 8 of word 3, and words 4 to 6), so the new read data is the old one
  ORed with a term that is nonzero only on a read of MSG_DATA. That term reaches the D input of
  each of the 32 bits of ``u_reg_bank.rd_data``, which the closed layout places about 250 um west
  of the extractor region.

A trial synthesis with the project's synthesis script gives these figures, before scan and without
the buffers of synthesis:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - synthesis
     - cells
     - registers
     - area (um2)
   * - ``rlm_extractor`` alone, closed
     - 701
     - 173
     - 13,332
   * - ``rlm_extractor`` alone, ECO revision
     - 1,257
     - 336
     - 24,705
   * - top, closed
     - 26,037
     - 4,262
     -
   * - top, ECO revision
     - 27,089
     - 4,426
     -

The top gains 164 registers, the extractor's 163 and ``sar[20]``. Its cell count rises by more
than the extractor's because a flat synthesis maps the shared read logic anew, so only the
extractor's own figure measures the change. Its added 11,372 um2 are 11% of the reserved region
(417 x 243 um), which was 10.9% full at placement.

The 164 registers join the scan chains. Added to a single chain they would make it 5.4% longer
than the others, beyond the 5% target, so they are shared over at least two chains.

The ECO is a change to the closed routed database, which it must keep. Its sign-off configuration
therefore holds a [frozen] table that starts from that database and keeps the outline, the pins
and their order and the placement of every macro and pad, with the changed logic excepted: the
extractor's cells, their new clock buffers, ``sar[20]`` and the OR terms at ``rd_data``. Its own
goal allows at most 3% of the standard cells outside the changed logic to move.

The base of that goal is the closed routed top's standard cells outside the changed logic. Fill is
left out, because the ECO lays it anew, and so are the pads, memories and pairs. The changed logic
in the closed layout is the extractor's own cells and the cells that the change takes out. Flat
synthesis names the extractor's gates by number, not by unit, so the 69 cells taken out are listed
by name under [frozen] (``make eco-frozen`` writes the list from the change's own report): the
extractor's logic with the repair buffers on its paths, the read path behind ``rd_data``, and a few
cells of the reset and enable logic, which the netlist update rebuilt from the new synthesis in an
equal form. With the closed top as it is laid out now (``make final``):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - standard cells
     - count
   * - closed routed top, fill left out
     - 30,793
   * - the extractor's registers and clock gates
     - 177
   * - other closed cells taken out by the change
     - 69
   * - base, outside the changed logic
     - 30,547
   * - moved cells allowed, 3% of the base
     - 916

New cells are not counted, wherever they stand. A rebuild of the closed top renumbers its gates,
so the list under [frozen] has to follow it.

The netlist update takes the new synthesis onto the closed database and keeps every cell and wire
that still serves. On the gated top it meets three things that the new synthesis does not hold,
and the change step handles each:

- **Split gate copies.** The clock tree stage splits each gate whose registers lie far apart into
  copies (``<gate>_partN``). The new netlist has only the gates of synthesis, so the update takes
  each copy for a duplicate and hangs its branch on the original gate. The change step records
  every copy with its pins and branch loads before the update and puts it back afterwards on its
  closed nets.
- **Enable buffers of the copies.** The closed repair buffers that share a gate's enable and test
  enable among its copies serve no cell of the new netlist, so the update removes them. The
  change step records the buffers from each copy's enable back to the first net that no buffer
  drives, and creates those that the update removed again, with their masters, on their closed
  places and nets.
- **Rebuilt logic.** Where the update rebuilds logic in an equal form, it may take a new gate's
  input from any buffered copy of the signal, however far. Each new gate takes each input from the
  copy in the same closed buffer tree whose driver lies nearest, among copies with fewer than
  eight loads; clock, scan and test pins keep theirs. A new gate that drives a net of a removed
  cell starts at that cell's place. A new gate belongs to the register bank's read path, and
  joins the extractor's region, only when every register that it reaches is the bank's or the
  extractor's; the rebuilt reset logic reaches every unit and is placed by its pins.

After the change step come the closed layout's two routed repairs, each in a session of its own
with the closed cells locked: setup on the extracted wires at the slow corner alone
(``5_2_repair``), then hold at the fast corner alone (``5_3_hold``), on the flow's constraints,
which leave ``scan_en`` free so that the shift paths are repaired too. Only the nets that a repair
changes are routed again. The flow's extraction reads the clock tree's long wires early: on the
scan enable's path into the new tail registers the capture clock arrived 0.114 ns later at the
sign-off command's fast corner than in the flow, while the data path from the pad read the same.
A path from a chip input shares none of its capture clock's path, so the hold stage repairs with
``scan_en`` and ``scan_in`` 0.12 ns earlier than the tester drives them.

The limit repair of the change step buffers the nets ahead of reset pins every 50 to 100 um
against coupling from switching neighbours, and along the rebuilt reset logic's route from the
core reset's synchronizer to the decoder's reset tree such a string of new buffers can cost a
recovery path most of a nanosecond. After the setup repair on the global routes, the new buffers
on paths that still fail come out, and setup is repaired again from the unbuffered nets.

The frozen design's RTL, model, testbench and scripts stay as they are, so ``make`` rebuilds the
closed database. The ECO's RTL, model and testbench changes are patches in ``eco/``, which
``make eco-copy`` applies to a copy under ``build/eco/``, together with a design description of the
patched files. ``signoff/tiller_rlr_eco.toml`` runs the sign-off command on that copy with the
top's limits, and ``make eco-function`` runs its function checks. The bench covers, on the
patched RTL, every run of the closed design, which must pass unchanged, and these cases of the
patched model:

- a long message with the programmed identifier, and one with another identifier,
- a short message after a long one, which clears words 4 to 6 and the form bit,
- a failed page, a start page and a page with the flag cleared, each in the head and in the tail
  of a long message, and a long message starting inside a short one,
- short messages with a later page flagged long,
- a sync clear in the tail of a long message, and resets with a long message open and stored.
