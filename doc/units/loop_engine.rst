Loop engine
===========

The loop engine closes the carrier and code loops of every tracking channel. It is a single
sequencer that serves one channel at a time, once per epoch of that channel. A service reads
the sixteen dumps of the channel over the pair bus and the channel's record from the state
memory ``u_state``, runs an FLL-assisted Costas loop, a carrier-aided early-minus-late code
loop, bump-jumping and lock detection, and writes the staged registers ``CARR_FREQ_NEXT``,
``CODE_FREQ_NEXT`` and, after a bump jump, ``CODE_ADJ``. The channel loads them on its next
epoch sample. The engine also stops the sample stream for sleep, saves every NCO into the
records and, on wake, advances every NCO to a common restart sample.

The engine runs on ``clk_core`` and is reset by the core-domain reset. Its arithmetic units are
a two-stage 17 x 11 multiplier, a 14-step CORDIC in vectoring mode and a serial unit that
divides one quotient bit per cycle and also multiplies one bit per cycle for the wake
propagation. The bit-exact reference model is ``model/loop_engine.py``. Its ``service``
function takes the dumps, the record and ``LOOP_GAIN`` and returns the register writes, the new
record and the lock flags, and its ``elapsed_samples`` and ``wake_writes`` functions give the
wake propagation.

Ports
-----

.. list-table:: ``loop_engine #(NUM_CHANNELS)``
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``epoch_evt``
     - in
     - N
     - one-cycle epoch pulse per channel, registered at the pair edge
   * - ``eng_req``, ``eng_write``, ``eng_chan``, ``eng_code``, ``eng_addr``, ``eng_wdata``
     - out
     - 1, 1, 4, 1, 8, 32
     - pair-bus master port; ``eng_code`` is always 0
   * - ``eng_rdata``, ``eng_ack``
     - in
     - 32, 1
     - read data and one-cycle acknowledge from the arbiter
   * - ``smp_tick``
     - in
     - 1
     - FIFO output valid, one cycle per sample (cycle 0)
   * - ``hold``
     - out
     - 1
     - to ``sample_dist``: samples are dropped while high
   * - ``rx_en``
     - in
     - 1
     - synchronized receiver enable
   * - ``fe_en``
     - out
     - 1
     - front end on; to ``slow_outputs`` and ``clock_reset``
   * - ``chan_sleep``
     - out
     - N
     - to the pairs' ``bus_sleep``
   * - ``loop_enable``, ``loop_gain``, ``ratio_log2``, ``sleep_limit``, ``sym_chan``
     - in
     - 1, 32, 5, 32, 4
     - register fields from ``reg_bank``
   * - ``chan_start``, ``reacq_clear``
     - in
     - 10, 10
     - one-cycle pulses from writes to CHAN_START and REACQ
   * - ``ratio_cycles``, ``sleep_cycles``
     - out
     - 32, 32
     - RATIO_CYCLES and SLEEP_CYCLES
   * - ``reacq``, ``lock_phase``, ``lock_code``, ``valid_flags``
     - out
     - 10 each
     - REACQ, LOCK and VALID; bits at and above N read 0
   * - ``sym_valid``, ``sym_value``
     - out
     - 1, 21
     - prompt I dump of channel ``SYM_CHAN``
   * - ``sync_clear``
     - out
     - 1
     - one-cycle pulse to the symbol path
   * - ``scan_en``
     - in
     - 1
     - unused, the engine has no clock gate

Sequencer
---------

The sequencer has three groups of states: running (services, start commands and the wait
between them), sleep save, and sleep with wake propagation. After reset the engine is asleep,
with ``fe_en`` low, every ``chan_sleep`` bit high and ``hold`` high.

While running, the sequencer decides in its idle state between services, in this order:

1. ``rx_en`` low starts the sleep save.
2. A pending start command is taken, the lowest channel first.
3. With ``LOOP_ENABLE`` set, the oldest pending epoch event is served.

An epoch event is recorded while the engine is running and ``LOOP_ENABLE`` is set. It is
dropped if its channel already has an event pending or is in its start sequence, and every
pending event is dropped when ``LOOP_ENABLE`` falls and when a sleep save begins. Events are
served in the order they arrived. Events that arrive in the same cycle, such as two channels
whose epochs fall on one sample, are served lower channel first. An event of the channel in
service is recorded and served after the current service. We keep the order in a 10 x 10
matrix of older-than bits, so ten channels can be pending at once.

Channel service
---------------

A service of channel ``c`` makes these accesses, one at a time on the pair bus:

1. For a channel whose valid flag is clear: read CARR_FREQ (0x01) and CODE_FREQ (0x02).
2. Read the dumps 0x10 to 0x1F in address order. The EI and LI dumps are read and not used.
3. Write CARR_FREQ_NEXT (0x06), then CODE_FREQ_NEXT (0x07), then CODE_ADJ (0x08) only after a
   bump jump.

The record is read before the dumps, in the word order 0, 1, 3, 4, 5, 2, and written back after
the register writes, words 0 to 5. Word 2 is the last word read and stays in the memory read
register for the whole service, which holds the start frequencies without a register copy. For
a channel whose valid flag is clear, the engine reads no record word that it has not written in
the same service. It writes the two programmed frequencies into word 2 and reads that word back.
No value from an unwritten memory word can therefore reach the arithmetic or an output.

Each tap's CORDIC run starts as soon as its Q dump is in, while the next dumps are read. A read
that would overwrite a tap that is still waiting for the CORDIC is held back. With bus
acknowledges 4 to 10 cycles after each request, a service takes 318 cycles on average and at
most 350, from the selection of the event to the last record write. At the end of the service
the valid flag is set, LOCK is updated, and for channel ``SYM_CHAN`` the prompt I dump goes out
on ``sym_value`` with a one-cycle ``sym_valid``.

Channel record
--------------

Channel ``c`` owns the 16 words from address ``16c``, so ten channels take 160 of the 256 words.
Words 9 to 15 are unused, and bits not listed are written as 0.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - word
     - bits
     - content
   * - 0
     - [0] [4:1] [8:5] [13:9] [18:14] [19] [20] [21]
     - FLL history valid, phase lock count, code lock count, early count, late count, phase
       lock, code lock, jump flag (the service wrote CODE_ADJ; cleared by the next service and
       by a start, kept over a sleep)
   * - 1
     - [47:0]
     - carrier integrator
   * - 2
     - [31:0], [63:32]
     - start carrier frequency ``F0``, start code frequency ``C0``
   * - 3
     - [20:0], [52:32]
     - last prompt I and Q
   * - 4
     - [21:0], [53:32]
     - filtered prompt ``|I|`` and ``|Q|``
   * - 5
     - [23:0], [55:32]
     - filtered ``|P|`` and ``|N|`` magnitudes
   * - 6
     - [31:0], [63:32]
     - saved CARR_PHASE, CARR_FREQ
   * - 7
     - [31:0], [63:32]
     - saved CODE_FRAC, CODE_FREQ
   * - 8
     - [11:0], [16]
     - saved CODE_CHIP, CTRL.ENABLE

Words 0 to 5 are the loop history and are written by services. Words 6 to 8 are written by the
sleep save, word by word as the registers are read, using the memory's bit mask for the halves.

Number formats
--------------

All quantities are two's complement unless marked unsigned. Shifts to the right are arithmetic
and round toward minus infinity.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - quantity
     - bits
     - unit
   * - dump I or Q
     - 21
     - accumulator counts
   * - tap magnitude ``|X|``
     - 22 unsigned
     - CORDIC output, 1.6468 times the vector length
   * - phase error ``ep``, frequency error ``ef``
     - 16
     - 2^-16 cycle; ``ef`` is the phase change over one epoch
   * - code error ``ed``
     - 17
     - 2^-15 of the normalized discriminator, so 1.0 is 32,768
   * - carrier integrator ``A``
     - 48
     - 2^-48 cycle per sample
   * - carrier and code words, ``F0``, ``C0``
     - 32
     - 2^-32 cycle (chip) per sample; code words unsigned
   * - Doppler ``D``
     - 24
     - carrier word units, saturated
   * - filtered ``|I|``, ``|Q|``
     - 22
     - dump counts
   * - filtered ``|P|``, ``|N|``
     - 24
     - magnitude units
   * - CODE_ADJ step
     - 32
     - 2^-32 chip

The CORDIC takes a 22-bit vector ``(x, y)``. When ``x`` is negative it first turns the vector by
half a cycle, which removes the data bit, and then runs 14 steps. Step ``i`` adds or subtracts
``y >>> i`` and ``x >>> i`` and the table value ``round(atan(2^-i) / 2 pi x 2^16)``, which is
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. The angle is thus the
two-quadrant arctangent of ``y / x`` in 2^-16 cycle.

Carrier loop
------------

The phase error is the CORDIC angle of the prompt, ``ep = atan(Qp / Ip)``. The frequency error
is the FLL cross and dot discriminator between the last prompt ``(I1, Q1)`` from the record and
this one ``(I2, Q2)``. The four components are first shifted right alike, by the least amount
``s`` that brings each into -1,024 to 1,023. Then::

   cross = I1 x Q2 - Q1 x I2, dot = I1 x I2 + Q1 x Q2, ef = atan(cross / dot),

where both products fit the 22-bit CORDIC input and the two-quadrant angle ignores a data bit
change between the epochs. When the record's FLL history is not valid (first service after a
start, first service after a wake) ``ef`` is 0.

The loop filter is a second-order PLL with a first-order FLL into the same integrator::

   A <- A + ep x KI x 2^4 + ef x KF x 2^6,

   CARR_FREQ_NEXT = (A >>> 16) + ((ep x KP) >>> 8).

For a channel whose valid flag is clear, ``A`` starts at ``F0 x 2^16`` with ``F0`` the programmed
CARR_FREQ. The value written takes effect one epoch after the dumps that it comes from, because
the staged register loads on the next epoch sample.

Code loop
---------

The code loop is a first-order delay lock loop with carrier aiding. The discriminator is the
non-coherent early-minus-late power ratio from the CORDIC magnitudes of E and L::

   ed = sign(|E| - |L|) x floor(||E| - |L|| x 2^15 / (|E| + |L|)),

with ``ed = 0`` when ``|E| + |L| = 0``. The serial divider forms it in 38 steps. For the
BOC(1,1) correlation with E and L at 0.125 chip either side of P, ``ed / 2^15`` is 4.8 times the
code error in chips near the peak, and a positive ``ed`` means that the prompt replica lags the
signal.

The carrier Doppler since the start, in carrier word units, is::

   D = saturate_24((A >>> 16) - F0),

and a carrier word of ``D`` is a code word of ``D / 1540`` on E1. The aided code frequency is::

   CODE_FREQ_NEXT = C0 + sign(D) x floor(|D| / 1540) + ((ed x KD) >>> 12),

where ``C0`` is the programmed CODE_FREQ at the start. The division takes 24 steps.

Bump-jumping
------------

The VE and VL taps lie 0.5 chip before and after P, on the side peaks of the BOC(1,1)
correlation when P is on the main peak. When P is on a side peak, one of them sits on the main
peak instead. Each service that does not follow a bump jump updates two 5-bit counters that
saturate at 0 and 31:

- the early count rises by 1 when ``|VE| > |P|`` and ``|VE| > |VL|``, and falls by 1 otherwise,
- the late count rises by 1 when ``|VL| > |P|`` and ``|VL| > |VE|``, and falls by 1 otherwise.

When ``BUMP_LIMIT`` is not 0 and the early count reaches it, the engine writes CODE_ADJ =
0x7FFF_FFFF, which moves the replica 0.5 chip ahead. When the late count reaches it instead,
CODE_ADJ = 0x8000_0001 moves it 0.5 chip back. Both counts then restart at 0, and the record's
jump flag is set. The service after a jump leaves both counts as they are and clears the flag:
its dumps are those of the epoch that closed on the sample at which the jump took effect, so
they were all correlated at the old code phase and count for neither side. The steps are
one 2^-32 chip short of half a chip, so that they are symmetric in 32 bits. In terms of code
delay the jump is -0.5 chip after the early count and +0.5 chip after the late count.

Lock detection
--------------

Four first-order filters with a time constant of 8 epochs follow the prompt ``|I|`` and ``|Q|``
and the magnitudes ``|P|`` and ``|N|``, each as ``y <- y + ((x - y) >>> 3)``. The N tap lies 2
chips after the replica, outside the correlation peak, so ``|N|`` measures the noise. Each
service then steps two 4-bit counters that saturate at 0 and 15:

- the phase count rises when ``2 |I|f > 3 |Q|f`` (phase error within 33.7 degrees) and falls
  otherwise,
- the code count rises when ``|P|f > 2 |N|f`` and falls otherwise.

A lock flag is set when its count reaches 15 and cleared when it reaches 0, and is held in
between. The flags go to LOCK at the end of each service.

LOOP_GAIN
---------

.. list-table:: LOOP_GAIN (0x0D), reset value 0x086E_15DB
   :header-rows: 1
   :widths: 14 16 10 60

   * - bits
     - field
     - reset
     - meaning
   * - [5:0]
     - ``KP``
     - 27
     - PLL proportional gain, ``KP / 256`` carrier word per 2^-16 cycle of ``ep``
   * - [11:6]
     - ``KI``
     - 23
     - PLL integral gain, ``KI / 4096`` per epoch
   * - [17:12]
     - ``KF``
     - 33
     - FLL gain, ``KF / 1024`` per epoch
   * - [23:18]
     - ``KD``
     - 27
     - DLL gain, ``KD / 4096`` code word per 2^-15 of ``ed``
   * - [27:24]
     - ``BUMP_LIMIT``
     - 8
     - epochs of evidence before a bump jump; 0 turns bump-jumping off
   * - [31:28]
     - reserved
     - 0
     - read as written, not used

A carrier word is 2^32 / 16.368 MHz = 262.4 per Hz, and a phase of one cycle is 65,536 units of
``ep``. With T = 4 ms the reset gains give these loops:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - loop
     - gain at reset
     - result
   * - PLL
     - ``KP``: 27 x 256 / 262.4 = 26.3 Hz per cycle of phase error, which is ``2 zeta wn``;
       ``KI``: 23 x 16 / 262.4 = 1.40 Hz per cycle each epoch, which is ``wn^2 T``
     - ``wn`` = 18.7 rad/s, ``zeta`` = 0.70, noise bandwidth 9.9 Hz
   * - FLL
     - ``KF``: a frequency error ``f`` gives ``ef`` = 262 f units per epoch and a step of
       33 x 262 / 1024 / 262.4 f = 0.032 f
     - ``wnf`` = 8.0 / s, noise bandwidth 2.0 Hz
   * - DLL
     - ``KD``: 4.8 x 8 x 27 x 65,472 / 2^32 = 1.6% of the code error removed per epoch
     - noise bandwidth 1.0 Hz

Valid flag and start command
----------------------------

Each channel has a valid flag in the engine (VALID). Reset clears every flag, and the start
command clears that channel's flag. The engine sets the flag at the end of the first service
after that, when the record is written back. While the flag is clear the next service starts
from the programmed CARR_FREQ and CODE_FREQ with no loop history: zero filters, counters and
lock flags, and no FLL history.

A bit written to CHAN_START is held as a pending start command and taken in the idle state
between services, so a write-back in progress cannot set the flag again. Taking it clears the
valid flag, the channel's LOCK bits and its pending epoch event, and writes CTRL = 0x3 to the
channel (ENABLE and CLEAR), which clears its accumulators and dumps and lets it accumulate. Once
that write is acknowledged the engine writes NEXT_VALID = 0 to the channel. A service of the old
loop that ran between the software's writes and the start may have staged frequencies or a code
step, and they would otherwise replace the start values at the next epoch. Epoch events of that
channel are dropped from the take until 8 cycles after the NEXT_VALID write is acknowledged, so
an event of the cleared epoch is never served. A start command that arrives during a sleep save,
a sleep or a wake propagation is taken once the engine is running again. Bits of channels at or
above ``NUM_CHANNELS`` are ignored.

Symbol path outputs
-------------------

- ``sym_valid`` pulses for one cycle at the end of every service of channel ``SYM_CHAN``, with
  ``sym_value`` holding that service's prompt I dump. It never pulses for ``SYM_CHAN`` at or above
  ``NUM_CHANNELS``.
- ``sync_clear`` pulses for one cycle when a sleep save begins and in the cycle after any change
  of ``SYM_CHAN``.

Sleep and wake
--------------

Save
~~~~

When the idle state sees ``rx_en`` low, the engine raises ``hold``, pulses ``sync_clear`` and
drops every pending epoch event. The first sample that ``hold`` drops is the freeze sample.
Every NCO stops before it, and the saved state is the state for that sample. The sleep timer
starts on the freeze sample. After 8 cycles, which lets the samples already in the pipeline
reach the channels, the engine reads CTRL, CARR_FREQ, CODE_FREQ, CARR_PHASE, CODE_CHIP and
CODE_FRAC (0x00 to 0x05) of channels 0 to N-1 in turn and writes each value into record words
6 to 8. It then drops ``fe_en`` and raises every ``chan_sleep`` bit. If no sample arrived during
the save, the timer starts when the save ends.

The engine stays asleep for at least 16 cycles and then waits for ``rx_en``.

Wake
~~~~

When ``rx_en`` is high, the engine raises ``fe_en`` and drops every ``chan_sleep`` bit. If no
save has been made since reset, it drops ``hold`` at once and runs. Otherwise it waits for the
first sample after the wake. If ``rx_en`` falls before that sample, the engine goes back to
sleep and the timer runs on.

The first sample after the wake stops the timer at ``Tc`` core cycles, which is SLEEP_CYCLES, and
fixes the restart point before any channel is touched::

   G = floor(Tc x 2^L / RATIO_CYCLES), restart after G + 1,024 samples,

where ``L`` is the RATIO_LOG2 value that the current RATIO_CYCLES was measured with. The
divider forms ``G`` in ``32 + L`` steps. If RATIO_CYCLES is 0, ``G`` is 0. REACQ is set for every
channel if ``Tc`` exceeds SLEEP_LIMIT or RATIO_CYCLES is 0.

Propagation
~~~~~~~~~~~

For each channel in turn the engine reads record words 8, 6 and 7 and computes, with
``n = G + 1,024``::

   CARR_PHASE' = (CARR_PHASE + CARR_FREQ x n) mod 2^32,

   P = CODE_CHIP x 2^32 + CODE_FRAC + CODE_FREQ x n,
   CODE_FRAC' = P mod 2^32, CODE_CHIP' = floor(P / 2^32) mod 4,092.

The products come from the serial unit in 33 steps each and the chip index from a 34-step
division by 4,092. The engine writes CARR_PHASE, CODE_FRAC, CODE_CHIP and then CTRL with
CLEAR set and the saved ENABLE, which clears the accumulators and delay line. It clears the FLL
history bit of record word 0 with a masked write, so the first service after the restart has
``ef = 0``.

Restart
~~~~~~~

Every sample of the lead is dropped. ``hold`` falls on the clock edge after the 1,024th sample
after the wake, so the 1,025th sample reaches every channel, and every channel restarts on that
one sample at the phase it was advanced to. The engine then runs and measures the ratio again.

The propagation must end within the lead of 1,024 x 8.553 = 8,759 cycles. It takes 1,127 cycles
for eight channels and 1,422 cycles for ten in the unit bench, so the lead has a margin of six.

Ratio measurement
~~~~~~~~~~~~~~~~~

While the engine runs with ``hold`` low, it counts core cycles over windows of ``2^L`` samples,
with ``L`` the RATIO_LOG2 value clamped to 8 to 20 and taken when a window starts. A window runs
from one sample to the sample ``2^L`` samples later, which starts the next window, and its length
in cycles becomes RATIO_CYCLES. A freeze abandons the window in progress, and the first sample
after the restart starts a new one. RATIO_CYCLES is 0 until the first window ends. The ratio
window and the sleep timer never run together and share one 32-bit counter, which saturates.

rx_en during a sequence
~~~~~~~~~~~~~~~~~~~~~~~

The engine looks at ``rx_en`` only in the idle state between services, while asleep, and while
waiting for the first sample after a wake. An edge during a service, a save or a propagation
therefore takes effect when that sequence ends, and the level at that time decides. A short
high pulse during a save is lost. A low level at the end of a propagation starts a new save
right after the restart.

Longest sleep
~~~~~~~~~~~~~

A code phase error of 0.25 chip is 4 samples at 16 samples per chip. For a sleep of ``N``
samples the error of ``G + 1,024`` has these parts:

- RATIO_CYCLES is a whole count of about C = 2^20 x 8.553 = 8,968,759 cycles, so the measured
  ratio is off by less than 1/C = 0.1115 ppm, which is ``N / C`` samples,
- the floor loses less than 1 sample,
- the timer runs from the freeze sample to the first sample after the wake, both timed to a
  core edge, so it is off by less than 1 cycle, 0.12 samples,
- a change ``d`` of the ratio between the sample and core oscillators, from the measurement to
  the wake, gives ``N x d`` samples.

With the oscillator stability stated as ``d`` = 1e-9 over the measurement and the sleep, the
bound is::

   N <= (4 - 1 - 0.12) / (1.115e-7 + 1e-9) = 25.6 million samples = 1.56 s.

The SLEEP_LIMIT reset value of 1.5 s x 140 MHz = 210,000,000 cycles lies inside this bound, so
every sleep that leaves REACQ clear keeps the code phase within 0.25 chip. The timer counts to
2^32 - 1 cycles, 30.7 s. The satellite's code Doppler rate, below 0.9 Hz/s / 1,540 on the
carrier, adds less than 0.001 chip in 1.56 s.

Concurrent access
-----------------

- Pair registers: the engine writes CARR_FREQ_NEXT and CODE_FREQ_NEXT in every service and
  CODE_ADJ only after a bump jump, CTRL and NEXT_VALID at a start command, and CTRL,
  CARR_PHASE, CODE_FRAC and CODE_CHIP on wake. A window write from SPI to one of these registers and the engine's write are done in the
  arbiter's order and the later one stays. In the same cycle the SPI write is done first and
  the engine's value stays.
- A window write to CARR_FREQ or CODE_FREQ of a channel whose valid flag is set is replaced at
  the channel's next epoch after the following service, because the loop ignores it. To change
  the tracking point, software writes the registers and then CHAN_START.
- Window writes to the NCO registers between the first sample after a wake and the restart are
  overwritten if the engine's write of the same register comes later, and take effect otherwise.
  Software should not write the channels in that time.
- REACQ: when the engine sets a bit in the same cycle as ``reacq_clear`` clears it, the bit stays
  set.
- CHAN_START for a channel in service is taken after that service.

Timing
------

Every read of ``u_state`` lands in a 64-bit register with no logic in front of it. After
placement this read is the worst path of the top at the slow corner, with +0.624 ns of setup
slack on ideal clocks (first placement, ``make place``). The address,
data, enables and a 2-bit mask code are registered at the memory pins, and only the decode of
the mask code into the 64-bit bit mask lies between a register and a pin. Each arithmetic
operation of a service has its own state, so no state holds a memory read and an operation, or
two long additions in series. The multiplier registers two partial products in its first stage
and adds them in its second. The CORDIC steps are selected by a one-hot index so that its
shifters need no decoder.
