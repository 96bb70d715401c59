Interface specification
=======================

Tiller-RLR is seen from outside through four groups of pads. The RF front end delivers samples
with their own clock and receives ``fe_en`` and ``fe_gain``. The beacon's microcontroller drives
``rst_n`` and ``rx_en``, reads and writes every register over SPI, and watches ``irq``, ``epoch``
and ``status``. A tester uses the scan pads. This document gives everything that can be observed
at the pads and through the registers, so that the chip can be verified from it alone. The
`design plan <plan.rst>`_ gives the architecture, and the unit specifications give the internals.

All register addresses are SPI addresses (7 bits). Core cycles are periods of ``clk`` at
7.142 ns.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 15 6 22 8 49

   * - port
     - dir
     - pad cell
     - side
     - timing
   * - ``clk``
     - in
     - ``sg13g2_IOPadIn``
     - west
     - core clock, 140 MHz. Scan clock at 25 MHz in shift mode
   * - ``smp_clk``
     - in
     - ``sg13g2_IOPadIn``
     - west
     - sample clock from the front end, 16.368 MHz, may stop while ``fe_en`` is low
       and pause while it is high. A pause delays the samples, and one inside a ratio window
       lengthens that window's RATIO_CYCLES
   * - ``smp_i[1:0]``
     - in
     - ``sg13g2_IOPadIn``
     - west
     - taken on rising ``smp_clk``, input delay 2 ns min and 27 ns max
   * - ``smp_q[1:0]``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - as ``smp_i``
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - asynchronous, active low
   * - ``rx_en``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - asynchronous level, 1 = receive
   * - ``spi_sclk``
     - in
     - ``sg13g2_IOPadIn``
     - east
     - SPI clock, at most 10 MHz, low between frames
   * - ``spi_cs_n``
     - in
     - ``sg13g2_IOPadIn``
     - east
     - input delay 0 ns min and 45 ns max to rising ``spi_sclk``. Falls at least 50 ns before
       the first rising edge, stays high at least 200 ns between frames
   * - ``spi_mosi``
     - in
     - ``sg13g2_IOPadIn``
     - east
     - taken on rising ``spi_sclk``, input delay 0 ns min and 45 ns max
   * - ``spi_miso``
     - out
     - ``sg13g2_IOPadOut16mA``
     - east
     - changes on falling ``spi_sclk``, output delay 0 ns min and 40 ns max, always driven
   * - ``irq``
     - out
     - ``sg13g2_IOPadOut16mA``
     - east
     - slow output, active high
   * - ``epoch``
     - out
     - ``sg13g2_IOPadOut16mA``
     - east
     - slow output, one pulse per epoch of channel ``EPOCH_SEL``
   * - ``status[1:0]``
     - out
     - ``sg13g2_IOPadOut16mA``
     - east
     - slow outputs, selected by ``STATUS_SEL``
   * - ``fe_en``
     - out
     - ``sg13g2_IOPadOut16mA``
     - east
     - slow output, front end on
   * - ``fe_gain``
     - out
     - ``sg13g2_IOPadOut16mA``
     - east
     - slow output, ``CONTROL.FE_GAIN``
   * - ``scan_in[3:0]``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - shift mode only, input delay 0 ns min and 16 ns max
   * - ``scan_out[3:0]``
     - out
     - ``sg13g2_IOPadOut16mA``
     - north
     - shift mode, output delay 20 ns. In functional mode it follows the last register of its
       chain and carries no meaning
   * - ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - 1 in shift, 0 in functional mode, input delay 0 ns min and 16 ns max
   * - ``test_mode``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - static, 1 for scan test, 0 in functional mode

Every output drives 10 pF. The slow outputs (``irq``, ``epoch``, ``status``, ``fe_en``,
``fe_gain``) reach the pad at most 10 ns after their register switches and hold every level for
at least 1 us. The 20 supply pads and the pad order are in the `pad list <pads.rst>`_.

Samples
-------

On every rising edge of ``smp_clk`` the chip takes one sample ``{smp_i[1], smp_i[0], smp_q[1],
smp_q[0]}``. Each 2-bit component has the value ``(bit1 ? -1 : +1) x (bit0 ? 3 : 1)``, so bit 1 is
the sign and bit 0 the magnitude. Samples are taken only while the receiver is awake (``fe_en``
high) and the sample domain is out of reset. The first sample taken after the sample domain's reset
ends is the one on the third rising ``smp_clk`` edge after its cause has gone.

The samples cross into the core through a FIFO of eight entries, from which the core takes one
sample in every ``clk`` cycle. It fills only when ``clk`` runs slower than ``smp_clk`` or stops
while samples arrive.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - samples that arrive while it is full
     - Dropped. The eight samples already held are kept.
   * - ``clk`` runs again
     - The held samples reach the channels in order, one per cycle. The write side sees the
       core's first read two ``smp_clk`` edges late, so a sample on those two edges is dropped if
       the FIFO then counts eight entries.
   * - what shows it
     - No register. Every NCO stays behind by the samples dropped, and the test feed loses the
       same symbols.

Reset
-----

``rst_n`` low resets the whole chip at once, without a clock, except the SPI frame logic, which
follows ``spi_cs_n``. The core leaves reset two rising
``clk`` edges after ``rst_n`` rises, so ``clk`` must run for the release. After reset every register
has the value in the tables below, the receiver is asleep (``fe_en`` low) and every loop engine
valid flag is clear. The code memories and the channel-state memory keep their contents through
any reset.

Writing 1 to ``CONTROL.SOFT_RESET`` resets the core as ``rst_n`` does, for 16 cycles and then two
more for the release, except for the SPI hand-off and the slow outputs. The effects of each reset
on the others and on transfers are given under `Where requests meet`_.

SPI
---

The SPI port is a slave in mode 0 (CPOL 0, CPHA 0). MOSI is taken on rising ``spi_sclk`` and MISO
changes on falling ``spi_sclk``, most significant bit first. The chip is the only slave, so
``spi_miso`` is always driven. It is 0 whenever ``spi_cs_n`` is high and wherever the table below
shows no data.

A frame starts when ``spi_cs_n`` falls. Its first byte is the command ``{R/W, addr[6:0]}``, with
R/W = 1 for a read. A write frame carries 32 data bits next. A read frame carries one dummy byte and
then 32 data bits on MISO. The dummy byte gives the core 800 ns to fetch the word.

In the table Rn is the n-th rising ``spi_sclk`` edge of the frame and Fn the falling edge after it.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - edge
     - write frame
     - read frame
   * - R1
     - MOSI: R/W = 0
     - MOSI: R/W = 1
   * - R2 to R8
     - MOSI: ``addr[6]`` to ``addr[0]``
     - MOSI: ``addr[6]`` to ``addr[0]``. At R8 the read request goes to the core
   * - R9 to R16
     - MOSI: data bits 31 to 24
     - dummy byte, MOSI ignored, MISO 0
   * - F16
     -
     - MISO shows data bit 31
   * - R17 to R40
     - MOSI: data bits 23 to 0. At R40 the word goes to the core
     - the master takes bits 31 to 8 from MISO, each changing on the falling edge before
   * - R41 to R48
     - ignored
     - the master takes bits 7 to 0. MISO is 0 after F48
   * - later edges
     - ignored
     - ignored, MISO 0

The master must end a frame by raising ``spi_cs_n``. A frame performs at most one access, so there
is no burst mode. Back-to-back frames need the 200 ns gap.

The read data is the register value when the core performs the access, 3 to 35 core cycles after
R8 (about 0.02 to 0.25 us), well before F16. A write takes effect 3 to 35 core cycles after R40,
the longer times for the channel window and the code memory.

Registers
---------

Addresses 0x00 to 0x3F are the top registers and 0x40 to 0x7F the channel window.

.. list-table:: Top registers
   :header-rows: 1
   :widths: 7 16 9 13 55

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - ro
     - 0x544C_5231
     - chip identifier
   * - 0x01
     - CONTROL
     - rw
     - 0
     - [0] SOFT_RESET, [1] TEST_FEED, [2] FE_GAIN, [3] LOOP_ENABLE
   * - 0x02
     - STATUS
     - ro, w1c
     - 0
     - [0] MSG_READY, [1] PAGE_BAD, [2] ID_MISMATCH, [3] REACQ, [4] SYNC, [5] AWAKE,
       [6] WRITE_DROPPED
   * - 0x03
     - IRQ_ENABLE
     - rw
     - 0
     - [2:0] enable of STATUS [2:0] on ``irq``
   * - 0x04
     - CHAN_SEL
     - rw
     - 0
     - [3:0] channel of the window
   * - 0x05
     - CHAN_START
     - wo
     - 0
     - [9:0] start command, one bit per channel, reads 0
   * - 0x06
     - CODE_ADDR
     - rw
     - 0
     - [3:0] channel, [14:8] word index 0 to 127
   * - 0x07
     - CODE_DATA
     - rw
     - none
     - code word at CODE_ADDR, index increments after each access
   * - 0x08
     - BEACON_ID_LO
     - rw
     - 0
     - beacon identifier [31:0]
   * - 0x09
     - BEACON_ID_HI
     - rw
     - 0
     - [27:0] beacon identifier [59:32]
   * - 0x0A
     - MSG_INDEX
     - rw
     - 0
     - [2:0] word of MSG_DATA
   * - 0x0B
     - MSG_DATA
     - ro
     - 0
     - stored message, word MSG_INDEX
   * - 0x0C
     - SYM_CTRL
     - rw
     - 0x0000_3080
     - [3:0] SYM_CHAN, [8:4] SYM_SHIFT, [15:12] SYNC_FAIL_LIMIT
   * - 0x0D
     - LOOP_GAIN
     - rw
     - 0x086E_15DB
     - loop coefficients, see below
   * - 0x0E
     - RATIO_LOG2
     - rw
     - 20
     - [4:0] log2 of the samples in a ratio measurement, 8 to 20
   * - 0x0F
     - RATIO_CYCLES
     - ro
     - 0
     - core cycles in the last 2^RATIO_LOG2 samples, 0 until the first measurement ends
   * - 0x10
     - SLEEP_LIMIT
     - rw
     - 210,000,000
     - longest sleep without a reacquire flag, in core cycles (1.5 s)
   * - 0x11
     - SLEEP_CYCLES
     - ro
     - 0
     - length of the last sleep in core cycles
   * - 0x12
     - REACQ
     - ro, w1c
     - 0
     - [9:0] reacquire flag per channel
   * - 0x13
     - LOCK
     - ro
     - 0
     - [9:0] phase lock, [25:16] code lock, per channel
   * - 0x14
     - EPOCH_SEL
     - rw
     - 0
     - [3:0] channel shown on ``epoch``
   * - 0x15
     - PAGE_COUNT
     - ro
     - 0
     - [15:0] good pages, [31:16] bad pages, each wrapping
   * - 0x16
     - VALID
     - ro
     - 0
     - [9:0] loop engine valid flag per channel
   * - 0x17
     - STATUS_SEL
     - rw
     - 0
     - [1:0] source of ``status[1:0]``

Fields not listed read 0 and ignore writes, except LOOP_GAIN [31:28], which reads as written.
Addresses 0x18 to 0x3F read 0 and ignore writes. A write to a read-only register is ignored. Bits for channels at or above ``NUM_CHANNELS`` read 0
and ignore writes. Every top register returns to its reset value on ``rst_n`` and on a soft reset.

.. list-table:: Field details
   :header-rows: 1
   :widths: 26 74

   * - field
     - meaning
   * - CONTROL.SOFT_RESET
     - Write 1 to reset the core. Reads 0. The other CONTROL bits written with it are cleared by
       the reset that it starts.
   * - CONTROL.TEST_FEED
     - 1: the symbol path takes every sample as a soft symbol (see `Test feed`_).
   * - CONTROL.FE_GAIN
     - Level driven on ``fe_gain``.
   * - CONTROL.LOOP_ENABLE
     - 1: the loop engine records and serves epoch events. With 0 it records none, drops those
       pending, and the channels run on their last frequencies. Start commands are taken either
       way.
   * - STATUS.MSG_READY
     - Sticky. Set when a message with the programmed beacon identifier is stored.
   * - STATUS.PAGE_BAD
     - Sticky. Set for every failed or missing page.
   * - STATUS.ID_MISMATCH
     - Sticky. Set when a complete message carried another beacon identifier.
   * - STATUS.REACQ
     - Live OR of REACQ [9:0].
   * - STATUS.SYNC
     - Live. Page sync is held.
   * - STATUS.AWAKE
     - Live. The loop engine's ``fe_en`` request, which the pad follows after its 1 us hold.
   * - STATUS.WRITE_DROPPED
     - Sticky. A window write went to a sleeping channel and was dropped.
   * - SYM_CTRL.SYM_CHAN
     - Channel whose prompt I dump is the symbol stream. Reset 0. A change clears page sync.
   * - SYM_CTRL.SYM_SHIFT
     - Right shift from the 21-bit dump to the 4-bit symbol. Reset 8.
   * - SYM_CTRL.SYNC_FAIL_LIMIT
     - CRC failures in a row after which page sync is dropped (0 and 1 both drop on the first).
       Reset 3.
   * - STATUS_SEL
     - ``status[1:0]`` shows {SYNC, AWAKE} for 0, {any code lock, any phase lock} for 1,
       {0, 0} for 2 and {1, 1} for 3.

A sticky bit is cleared by writing 1 to it. An event that sets it in the same cycle wins.

.. list-table:: LOOP_GAIN fields
   :header-rows: 1
   :widths: 14 20 12 54

   * - bits
     - field
     - reset
     - use
   * - [5:0]
     - KP
     - 27
     - proportional gain of the carrier phase loop
   * - [11:6]
     - KI
     - 23
     - integral gain of the carrier phase loop
   * - [17:12]
     - KF
     - 33
     - gain of the frequency discriminator
   * - [23:18]
     - KD
     - 27
     - gain of the code loop
   * - [27:24]
     - BUMP_LIMIT
     - 8
     - epochs of evidence for a side peak before a bump jump, 0 turns bump-jumping off
   * - [31:28]
     - reserved
     - 0
     - read as written, not used

The `loop engine specification <units/loop_engine.rst>`_ gives the loop equations in which these
gains act. At the reset gains the carrier loop has a noise bandwidth of 9.9 Hz, the frequency loop
2.0 Hz and the code loop 1.0 Hz.

Channel window
~~~~~~~~~~~~~~

Address ``0x40 + r`` reaches register ``r`` of channel ``CHAN_SEL``. Each access is one access on
the pair bus. For ``CHAN_SEL`` at or above ``NUM_CHANNELS`` a read returns 0 and a write is
dropped.

.. list-table:: Channel registers
   :header-rows: 1
   :widths: 8 8 18 8 8 50

   * - addr
     - r
     - name
     - access
     - reset
     - fields
   * - 0x40
     - 0x00
     - CTRL
     - rw
     - 0
     - [0] ENABLE (accumulate), [1] CLEAR (write 1, reads 0)
   * - 0x41
     - 0x01
     - CARR_FREQ
     - rw
     - 0
     - carrier step, 2^-32 cycle per sample, signed
   * - 0x42
     - 0x02
     - CODE_FREQ
     - rw
     - 0
     - code step, 2^-32 chip per sample, unsigned (nominal 0x1000_0000)
   * - 0x43
     - 0x03
     - CARR_PHASE
     - rw
     - 0
     - carrier phase, 2^-32 cycle
   * - 0x44
     - 0x04
     - CODE_CHIP
     - rw
     - 0
     - [11:0] chip 0 to 4091 of the very early replica, written values taken modulo 4092
   * - 0x45
     - 0x05
     - CODE_FRAC
     - rw
     - 0
     - chip fraction, 2^-32 chip
   * - 0x46
     - 0x06
     - CARR_FREQ_NEXT
     - rw
     - 0
     - staged CARR_FREQ, a write sets NEXT_VALID[0]
   * - 0x47
     - 0x07
     - CODE_FREQ_NEXT
     - rw
     - 0
     - staged CODE_FREQ, a write sets NEXT_VALID[1]
   * - 0x48
     - 0x08
     - CODE_ADJ
     - rw
     - 0
     - staged code phase step, 2^-32 chip, signed, a write sets NEXT_VALID[2]
   * - 0x49
     - 0x09
     - NEXT_VALID
     - rw
     - 0
     - [2:0] staged values waiting for the next epoch
   * - 0x4A
     - 0x0A
     - STATUS
     - ro
     - 0x0001_0000
     - [15:0] epoch count (wraps), [16] sleeping
   * - 0x50 to 0x5F
     - 0x10 to 0x1F
     - DUMP
     - ro
     - 0
     - tap k: I at 0x50 + 2k, Q at 0x51 + 2k, 21 bits sign-extended to 32

The taps k = 0 to 7 are very early, early intermediate, early, prompt, late, late intermediate,
very late and noise, at 0, 4, 6, 8, 10, 12, 16 and 32 samples behind the very early replica.
Every other window address reads 0 and ignores writes.

A channel closes an epoch on the sample at which its prompt replica starts chip 0, while
CTRL.ENABLE is 1. On that sample the dumps take the accumulated sums of the epoch, the
accumulators restart, the epoch count increments, and the staged registers marked in NEXT_VALID
take effect for the next sample. NEXT_VALID then reads 0. A start of chip 0 that follows a
CODE_ADJ step back across chip 0 closes no epoch, so each net forward pass of chip 0 closes one.
The
`track pair specification <units/track_pair.rst>`_ gives the arithmetic exactly, with the sample at
which a write takes effect.

Code loading
------------

Each channel has a primary code of 4,092 chips in 128 words of 32 bits. Bit ``b`` of word ``w``
is chip ``32w + b``, and a bit value 1 means chip value -1. Bits 28 to 31 of word 127 are stored
and read back but not used.
A code is loaded with one write to CODE_ADDR (channel and word index 0) and 128 writes to
CODE_DATA. After each CODE_DATA read or write the index advances by one, from 127 back to 0, and
the channel stays. CODE_DATA can be read back the same way. A CODE_DATA access to a channel at or
above ``NUM_CHANNELS`` reads 0, writes nothing and still advances the index.

At 10 MHz a frame takes 4 us and needs a 200 ns gap, so a whole code takes 129 frames, about
0.55 ms. Codes can be loaded at any time, also while the receiver sleeps. A channel keeps copies of
the three code words around its current chip, so the code of a running channel is loaded first and
CODE_CHIP written after it (see `Where requests meet`_).

Starting a channel
------------------

A channel starts from values that software programs, and the loop engine takes over from its
first epoch. To start one after reset, or to restart a running one with new values:

1. Drive ``rx_en`` high and wait for STATUS.AWAKE, because a window write to a sleeping channel
   is dropped. Codes can be loaded before this.
2. Load the channel's code, if it is new.
3. Through the window, write CTRL = 0, NEXT_VALID = 0, then CARR_FREQ, CODE_FREQ, CARR_PHASE,
   CODE_FRAC and last CODE_CHIP.
4. Write the channel's bit in CHAN_START. The engine takes it between services, clears the
   channel's valid flag, loop history, LOCK bits and pending epoch, and writes CTRL = 0x3
   (ENABLE and CLEAR), which clears the accumulators, dumps, delay line and epoch count and lets
   the channel accumulate. It then writes NEXT_VALID = 0.

The first service after the start reads CARR_FREQ and CODE_FREQ from the channel and starts the
loops there. VALID shows the channel's flag once that service has written its record.

With ENABLE clear from step 3 on, no epoch sample of the channel loads a staged value, whatever
the old loop staged in between. The engine's CTRL = 0x3 starts the channel with an empty delay
line, so the first epoch is at least eight samples after it, and the engine's NEXT_VALID = 0
write lands before that epoch. There is no bound on the time between steps 3 and 4.

A start command written while the receiver sleeps is taken once the engine runs again after the
wake.

Message readout
---------------

When a message with the programmed beacon identifier arrives, STATUS.MSG_READY is set and, if
IRQ_ENABLE[0] is set, ``irq`` rises. The message is read through MSG_INDEX and MSG_DATA.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - MSG_INDEX
     - MSG_DATA
   * - 0
     - ``msg[31:0]``
   * - 1
     - ``msg[63:32]``
   * - 2
     - ``{16'b0, msg[79:64]}``
   * - 3
     - ``{24'b0, count}``, matching messages stored since reset, wrapping at 256
   * - 4 to 7
     - 0

The first received bit of the message is ``msg[79]``. The beacon identifier is ``msg[79:20]``,
compared with ``{BEACON_ID_HI[27:0], BEACON_ID_LO}``. The message code is ``msg[19:16]`` and the
parameters ``msg[15:0]``. MSG_INDEX does not advance by itself.

Only the last matching message is kept, and a new one replaces it whole. To read a consistent
message, software first clears MSG_READY, then reads index 3, indices 0 to 2 and index 3 again,
and repeats the reads if the count has changed. A message stored after the clear sets MSG_READY
again, so none goes unnoticed. Clearing MSG_READY after the reads instead would remove the flag of
a message stored in between, and ``irq`` would fall with that message unread. A message with
another identifier leaves the stored one as it is and sets ID_MISMATCH. Reset clears the stored
message and the count.

The symbol path counts symbols and no longer checks the sync symbols once page sync is held. When
the symbol stream stops for a whole number of pages while sync is held (the loop engine gives no
symbols while CONTROL.LOOP_ENABLE is clear), those pages are lost without a PAGE_BAD, and the pages
on either side of the gap can be joined into one message. Software therefore clears page sync,
by changing SYM_CHAN and changing it back, whenever LOOP_ENABLE was clear while STATUS.SYNC was
set.

Long message (ECO revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closed design ignores the long-message flag of the SAR field. Given a long message it reports
the first four pages as a short message and ignores the other four. The ECO revision implements
the flag and keeps every address and every meaning above for the short form, so a short message
reads exactly as before.

In the ECO revision the start page's flag sets the form: 0 for a short message of four pages, 1
for a long message of eight pages (160 bits). Every later page must carry the same flag. The long
message is ``msg[159:0]``, first received bit ``msg[159]``, with the beacon identifier in
``msg[159:100]``, the message code in ``msg[99:96]`` and the parameters in ``msg[95:0]``. Both
forms compare their identifier with ``{BEACON_ID_HI[27:0], BEACON_ID_LO}`` and then set
MSG_READY or ID_MISMATCH, and ``irq`` follows IRQ_ENABLE as above.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - MSG_INDEX
     - MSG_DATA, short message
     - MSG_DATA, long message
     - field
   * - 0
     - ``msg[31:0]``
     - ``msg[111:80]``
     - identifier, code, parameters
   * - 1
     - ``msg[63:32]``
     - ``msg[143:112]``
     - identifier
   * - 2
     - ``{16'b0, msg[79:64]}``
     - ``{16'b0, msg[159:144]}``
     - identifier
   * - 3
     - ``{23'b0, 1'b0, count}``
     - ``{23'b0, 1'b1, count}``
     - [8] LONG, [7:0] count of either form
   * - 4
     - 0
     - ``msg[31:0]``
     - parameters
   * - 5
     - 0
     - ``msg[63:32]``
     - parameters
   * - 6
     - 0
     - ``{16'b0, msg[79:64]}``
     - parameters
   * - 7
     - 0
     - 0
     -

Words 0 to 2 hold the first 80 bits of either form, so the identifier and the message code are
read at the same places in both. Words 4 to 6 hold pages five to eight of a long message. STATUS
keeps its seven bits and [31:7] still read 0, because the form is reported in word 3 beside the
count it belongs to.

A message of either form replaces the stored one whole, with its form, so a short message after a
long one clears words 4 to 6 and LONG. To read a consistent message, software clears MSG_READY,
reads index 3, then indices 0 to 2 and, if LONG is set, 4 to 6, then index 3 again, and repeats
the reads if word 3 has changed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - pages received (ECO revision)
     - outcome
   * - a failed or missing page (PAGE_BAD) while a message of either form is open
     - The partial message is dropped and the extractor waits for the next start bit. The rest of a
       long message is ignored.
   * - a page with start bit 0 and the other form's flag while a message is open
     - The partial message is dropped and the page is not taken. The page passed its CRC, so it
       counts in PAGE_COUNT[15:0]. No STATUS bit and no count changes and ``irq`` does not move,
       so the drop shows only as a missing MSG_READY or ID_MISMATCH.
   * - a start page while a message of either form is open
     - The open message is dropped and the new one begins, in the form of its own flag.
   * - a page with start bit 0 while no message is open
     - Ignored, whatever its flag.

Interrupt and slow outputs
--------------------------

``irq`` is requested while any of STATUS [2:0] is set together with its IRQ_ENABLE bit. ``epoch``
is requested for one cycle on every epoch of channel ``EPOCH_SEL``, and never for a channel at or
above ``NUM_CHANNELS``. ``status[1:0]`` follows STATUS_SEL, ``fe_en`` follows the loop engine and
``fe_gain`` follows CONTROL.FE_GAIN.

Each slow output holds every new level for at least 141 core cycles (1.007 us) and then follows its
request.

- A level output ends at the latest requested level. A request that changes and changes back while
  the output holds a level is not seen.
- Each ``epoch`` request gives exactly one pulse of 141 cycles, even when it arrives while the
  previous pulse or the low level after it is being held. Epochs are 4 ms apart, so in operation
  every pulse starts within 2 us of its epoch.
- A soft reset changes the requests but never cuts a level short. Only ``rst_n`` does, and then
  every slow output goes low at once.
- With ``test_mode`` high every slow output is low.

``irq`` therefore falls at least 1 us after it rose, even if software clears STATUS at once.

Sleep and wake
--------------

The receiver follows ``rx_en``, which is synchronized into the core in two cycles.

When ``rx_en`` falls, the loop engine finishes the service in progress, stops the sample stream to
every channel on one sample and starts its sleep timer. It saves every channel's NCO state, then
drops ``fe_en`` (STATUS.AWAKE falls, the pad follows after its hold) and gates the channel clocks,
so every channel's STATUS[16] reads 1. Page sync, polarity, the page-part buffers and any partial
message are dropped. If sync was held, PAGE_BAD is set and one bad page is counted, as for a change
of SYM_CHAN.

When ``rx_en`` rises, ``fe_en`` rises and the channel clocks run. The front end then starts
``smp_clk``. The first sample stops the sleep timer, whose count appears in SLEEP_CYCLES. The engine
computes the elapsed samples ``G = floor(SLEEP_CYCLES x 2^L / RATIO_CYCLES)``, where ``L`` is the
RATIO_LOG2 value of that measurement, discards the first 1,024 samples after the wake and
restarts every channel on the 1,025th, with its carrier and code phases advanced by its frequencies
times ``G + 1,024``. The accumulators start at zero and the delay lines hold replica bit 0 (+1), so
the first epoch after a wake is shorter than 4 ms and its dumps are partial. A sleep longer than
SLEEP_LIMIT, or any sleep while RATIO_CYCLES is still 0 (``G`` is then 0), sets the REACQ bit of
every channel, which is still restarted. If ``rx_en`` falls again before the first sample arrives,
the receiver goes back to sleep and the timer runs on.

After reset the receiver is asleep without a saved state. The first time ``rx_en`` is high,
``fe_en`` rises and the channels run from the first sample, with no propagation.

The propagated code phase is within 0.25 chip of the true one for a sleep of up to 1.56 s, as long
as the front end's reference oscillator keeps running during the sleep and the ratio of the two
oscillators changes by less than 1 part in 10^9 from the measurement to the wake. The plan derives
this bound. RATIO_CYCLES is measured while awake over windows of 2^L samples, with ``L`` taken
from RATIO_LOG2 (clamped to 8 to 20) as each window starts. A sleep abandons the window in
progress. The sleep timer saturates at 2^32 - 1 cycles (30.7 s).

An ``rx_en`` edge during a save or a propagation takes effect when that sequence ends, and the
level at that time decides, so a short pulse can be lost. The save reads six registers of every
channel, and the propagation takes 1,422 cycles for ten channels. The
`loop engine specification <units/loop_engine.rst>`_ gives both sequences exactly.

Test feed
---------

With CONTROL.TEST_FEED set, every sample becomes one soft symbol of the symbol path, a 4-bit two's
complement value ``{smp_i[1], smp_i[0], smp_q[1], smp_q[0]}`` from -8 to 7. A negative symbol is a
hard 1. The loop engine's symbols are ignored. The receiver must be awake, because no samples are
taken while ``fe_en`` is low.

A page part on the air is 250 symbols: the sync pattern 0101100000, first symbol first, then 240
interleaved and encoded symbols. Page sync is found when the pattern, or its inverse, ends a
second time exactly 250 symbols after the first. The first part decoded is the one after the second
pattern. Each good page is counted in PAGE_COUNT[15:0] and each bad one in PAGE_COUNT[31:16], and a
message is complete after four good pages from a page with the start bit set, or eight for a long
message in the ECO revision. Symbols must be at
least four core cycles apart, which any ``smp_clk`` at or below 16.368 MHz meets.

Symbols that come closer, from an ``smp_clk`` above the specification's rate, can end a page part
while the decoder still works on the part before, for 370 cycles after that part's last symbol.
Such a part is not decoded and gets no report of its own, and the page check then takes it as
missing. After a lost odd part the next even part finds an even part held, and after a lost even
part the next odd part finds none, so each reports PAGE_BAD. The
`symbol path specification <units/symbol_path.rst>`_ gives the page format, the code and the CRC in
detail.

Where requests meet
-------------------

Each case below gives the outcome, or states that the order is free and what either order gives.

Two requests on one resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - SPI and the loop engine on one channel register
     - The pair bus performs whole accesses one at a time and never interleaves them. When both
       are requested in the same cycle, the SPI access goes first. Otherwise the earlier request
       goes first. The order between an SPI write and an engine write in the same service is
       therefore free. The register ends with one of the two values, and a read returns the value
       before or after the engine's write, never a mix. The engine writes CARR_FREQ_NEXT
       and CODE_FREQ_NEXT in every service and CODE_ADJ only after a bump jump, CTRL and
       NEXT_VALID at a start command,
       and CTRL, CARR_PHASE, CODE_FRAC and CODE_CHIP on wake. A write to CARR_FREQ or CODE_FREQ of a
       tracked channel is replaced by the loop at the epoch after its next service. Software
       changes the tracking point only as in `Starting a channel`_, and writes no channel
       register between a wake and the restart.
   * - SPI reads of the dumps across an epoch
     - Each read is whole, but the 16 dumps are read in 16 frames and an epoch can fall between
       two of them. Software reads the channel's STATUS epoch count before and after, and reads
       again if it changed.
   * - A code load while a channel reads its code
     - The channel's read goes first when both fall in the same cycle and gets the old word. A
       written word reaches the channel at its next fetch of that word, or at once after a write
       to CODE_CHIP. While the written word lies in the channel's three-word window the channel
       keeps the old one, so software loads a running channel's code and then writes CODE_CHIP.
   * - Two epochs on one sample
     - Every channel whose prompt starts chip 0 on that sample closes its epoch on it, in every
       pair. The loop engine serves them in channel order, lowest first. Each channel's dumps stay
       unchanged for a whole epoch, so the order does not change any result. ``epoch`` pulses once
       for channel EPOCH_SEL.
   * - An access to a sleeping channel
     - A window read returns the held register values, with STATUS[16] set. A window write is
       dropped, acknowledged as usual, and sets STATUS.WRITE_DROPPED. The channel's code memory
       can be read and written as usual. Within 8 cycles of the engine changing a channel's sleep
       state the flag and the drop may disagree, which software avoids by writing channel
       registers only while AWAKE is stable.
   * - CHAN_START during a service
     - The start is taken between services, before any pending epoch. If it names the channel being
       served, that service ends and writes its results first, and the start then clears the valid
       flag, the loop history and any pending epoch of the channel and writes CTRL = 0x3 and then
       NEXT_VALID = 0. Epoch events of the channel are ignored until 8 cycles after the NEXT_VALID
       write, so an epoch of the cleared accumulators is never served. If it names another
       channel, that channel is started at the same point. Several bits are taken one after
       another, lowest channel first. A start written during a sleep save, a sleep or a
       propagation is taken once the engine runs again.
   * - An ``rx_en`` edge during a save or a propagation
     - The sequence runs to its end, and the level of ``rx_en`` then decides. A high pulse that
       ends during a save is not seen. A low level at the end of a propagation starts a new save
       right after the restart. While the engine waits for the first sample after a wake, a fall
       of ``rx_en`` sends it back to sleep at once.
   * - A REACQ bit set by the engine and cleared by software in the same cycle
     - The bit stays set.
   * - A STATUS event and a write 1 to clear it in the same cycle
     - The bit stays set.
   * - A new message while the old one is being read
     - The new message replaces the old one whole, and the count at index 3 changes. In the ECO
       revision this holds for both forms, and LONG in the same word changes with the form. See
       `Message readout`_.
   * - A change of TEST_FEED while symbols arrive
     - A symbol in flight is taken from the new source or dropped. Before feeding pages, software
       clears page sync by changing SYM_CHAN and changing it back, or by a sleep.
   * - A change of SYM_CHAN
     - Page sync, polarity, the page-part buffers and any decode in progress are dropped a few
       cycles after the change, and a symbol that arrives in those cycles is discarded (the symbol
       path specification gives the exact cycles). If sync was held, PAGE_BAD is set, one bad page
       is counted and the partial message is dropped.

Transfers during a reset
~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - outcome
   * - ``rst_n`` low
     - Every domain is reset except the SPI frame logic. A frame in progress keeps counting bits.
       Its access is dropped if its hand-off edge (R8 for a read, R40 for a write) comes while
       ``rst_n`` is low or before the SPI side has seen two SCLK edges after ``rst_n`` rose. A frame
       whose hand-off edge comes later is performed once the core is out of reset. Every slow
       output goes low at once.
   * - core reset (``rst_n`` or soft reset)
     - An SPI access that reaches the core during the reset is dropped. A write changes nothing
       and a read returns 0. The last-seen request bit still follows, so the access is never
       performed later. An access cut short by a reset that starts during it gets no answer, and a
       read returns 0. The sample domain is held in reset with the core, so no sample is taken.
       The loop engine restarts asleep without a saved state, so its ``fe_en`` request falls and,
       with ``rx_en`` high, rises again within a few cycles of the release. The ``fe_en`` pad
       then shows a low level of 1 us, unless the request has returned while the pad still holds
       its previous level. The channels restart from their reset values.
   * - sample domain (``fe_en`` low, or core reset)
     - Both FIFO sides are reset together. Samples at the pads are not taken, the channels see no
       samples and every NCO stands still. Nothing else is affected.
   * - SPI frame logic (``spi_cs_n`` high)
     - No transfer takes place. The hand-off register and the core are not touched, so an access
       handed to the core before ``spi_cs_n`` rose is still performed.
   * - access in the first cycle after a reset
     - Served normally: an SPI access that reaches the core in the first cycle after the core
       reset ends, a sample on the first ``smp_clk`` edge on which the sample domain takes
       samples, and a frame that starts as soon as ``spi_cs_n`` falls.

A soft reset written over SPI resets the core exactly once. The core side of the hand-off is not
reset by it, so the write that started it is never performed again, and the next frame is served
normally.

Frames cut short
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - ``spi_cs_n`` rises
     - outcome
   * - before R8
     - Nothing happens.
   * - after R8 of a read frame
     - The read is performed, and its side effect stands (a CODE_DATA read advances the index).
       The data are lost.
   * - after R8 and before R40 of a write frame
     - Nothing is written.
   * - after R40 of a write frame
     - The write is performed.

A new frame after a cut one starts afresh, because ``spi_cs_n`` high resets the frame logic.
