Tracking pair
=============

``track_pair`` is the hardened partition that correlates two tracking
channels against the shared sample stream. It contains two ``track_channel``
instances, each on its own ``clock_gate`` leaf with a second gate for its
dump registers below it, the code memory port
``code_port`` around the 256 x 32 SRAM ``u_code``, and the register slave
``pair_bus``. ``pair_bus`` and ``code_port`` run on the ungated clock, so the
code memory and every register stay reachable while a channel sleeps.

Every input is registered in ``pair_bus`` before use and every output leaves
from a ``pair_bus`` register. The top places ``NUM_CHANNELS/2`` copies with no
parameter override. Channel 0 of pair k is channel 2k of the chip and
channel 1 is channel 2k+1.

Ports
-----

All ports are on ``clk``.

============== ===== ===== ====================================================
Port           Dir   Width Use
============== ===== ===== ====================================================
``clk``        in    1     core clock (the scan clock in shift mode)
``rst_n``      in    1     core-domain reset, active low, asynchronous assert
``smp_valid``  in    1     one-cycle strobe, one sample
``smp_i``      in    2     sample I
``smp_q``      in    2     sample Q
``bus_req``    in    1     access strobe, one cycle, only with no access open
``bus_write``  in    1     1 for a write
``bus_addr``   in    9     see `Address map`_
``bus_wdata``  in    32    write data
``bus_sleep``  in    2     per channel, 1 gates the channel clock
``bus_rdata``  out   32    read data, valid with ``bus_ack``
``bus_ack``    out   1     one-cycle pulse ending every access
``epoch_evt``  out   2     one-cycle pulse per channel, dumps are new
``scan_in``    in    2     scan chain inputs, stitched at placement
``scan_out``   out   2     scan chain outputs, tied low in the RTL
``scan_en``    in    1     test enable of the four clock gates
``test_mode``  in    1     not used inside the pair
============== ===== ===== ====================================================

A sample value is decoded from its two bits as
``v = (bit1 ? -1 : +1) * (bit0 ? 3 : 1)``.

Address map
-----------

``bus_addr[8]`` = 1 selects code memory word ``bus_addr[7:0]``. With
``bus_addr[8]`` = 0 and ``bus_addr[7]`` = 0, ``bus_addr[6]`` selects the
channel and ``bus_addr[5:0]`` the register. Register addresses with
``bus_addr[7]`` = 1 and registers not listed below read 0 and ignore writes.
Every access is acknowledged.

=========== ================ ==== ============ ==========================================
Register    Name             Type Reset        Fields
=========== ================ ==== ============ ==========================================
0x00        CTRL             rw   0            [0] ENABLE, [1] CLEAR (write 1, reads 0)
0x01        CARR_FREQ        rw   0            carrier step, 2^-32 cycle per sample, signed
0x02        CODE_FREQ        rw   0            code step, 2^-32 chip per sample, unsigned
0x03        CARR_PHASE       rw   0            carrier phase, 2^-32 cycle
0x04        CODE_CHIP        rw   0            [11:0] chip 0 to 4091
0x05        CODE_FRAC        rw   0            chip fraction, 2^-32 chip
0x06        CARR_FREQ_NEXT   rw   0            staged CARR_FREQ, sets NEXT_VALID[0]
0x07        CODE_FREQ_NEXT   rw   0            staged CODE_FREQ, sets NEXT_VALID[1]
0x08        CODE_ADJ         rw   0            staged code phase step, 2^-32 chip, signed, sets NEXT_VALID[2]
0x09        NEXT_VALID       rw   0            [2:0] staged values waiting for the epoch
0x0A        STATUS           ro   0            [15:0] epoch count, [16] sleeping
0x10..0x1F  DUMP             ro   0            tap k: I at 0x10+2k, Q at 0x11+2k, 21 bits sign-extended
=========== ================ ==== ============ ==========================================

Taps k = 0 to 7 are very early (VE), early intermediate (EI), early (E),
prompt (P), late (L), late intermediate (LI), very late (VL) and noise (N).

Correlator arithmetic
---------------------

Each channel processes the samples in order. For sample n it uses the NCO
state it holds at that sample and then steps it once. Writes are placed
between two samples (see `Bus timing`_).

Carrier
~~~~~~~

The carrier phase is 32 bits and wraps. Sample n uses ``phase_n`` and
``phase_{n+1} = phase_n + CARR_FREQ``. The sector ``s = phase_n[31:29]``
selects the local carrier.

=========== === === === === === === === ===
s           0   1   2   3   4   5   6   7
=========== === === === === === === === ===
cos         2   1   -1  -2  -2  -1  1   2
sin         1   2   2   1   -1  -2  -2  -1
=========== === === === === === === === ===

The mixed sample is ``mi = I*cos + Q*sin`` and ``mq = Q*cos - I*sin``, both
in -9 to 9.

Code
~~~~

The code phase is the pair {chip, frac}, with chip in 0 to 4091 and frac in
units of 2^-32 chip. We treat it as one number P = chip * 2^32 + frac taken
modulo 4092 * 2^32. On an ordinary sample P grows by CODE_FREQ, so the chip
moves by 0 or +1. Sample n has the replica bit
``r_n = codebit(chip_n) XOR frac_n[31]``, which is the primary code with the
BOC(1,1) subcarrier. A replica bit of 1 stands for -1. Code bit b of a channel
is bit ``b mod 32`` of its word ``b / 32`` (a bit value 1 is chip value -1).

A sample carries a ``first`` flag when the step into it passed the wrap from
4091 to 0 in the forward direction. A step that crosses the wrap backwards
(only a negative CODE_ADJ can do that) sets no flag but marks the channel as
rewound, and the next forward crossing then clears the mark without setting
the flag. An epoch is thus counted once for every net forward pass of chip 0,
so a bump jump of -0.5 chip just after the wrap never produces a second,
short epoch.

Taps and accumulators
~~~~~~~~~~~~~~~~~~~~~

The replica bits and first flags go down a delay line, one entry per sample.
Tap k of sample n uses ``r_{n - d_k}``.

===== ==== ==== === === === ==== ==== ====
tap   VE   EI   E   P   L   LI   VL   N
===== ==== ==== === === === ==== ==== ====
d_k   0    4    6   8   10  12   16   32
===== ==== ==== === === === ==== ==== ====

Each tap has an I and a Q accumulator, 21-bit two's complement, wrapping
without saturation: ``accI_k += r ? -mi : mi`` and ``accQ_k += r ? -mq : mq``.
A nominal epoch of 65,472 samples stays below 2^20 in magnitude. Samples are
accumulated only while CTRL.ENABLE is 1, but the NCOs step and the delay line
shifts for every sample that the channel sees.

Epoch sample
~~~~~~~~~~~~

Sample n is an epoch sample when ENABLE is 1 and the prompt entry
``first_{n-8}`` is set. On it:

- every dump register takes the accumulator value before sample n, and every
  accumulator restarts with the product of sample n;
- ``epoch_evt`` pulses for the channel and the epoch count increments;
- CARR_FREQ_NEXT and CODE_FREQ_NEXT, where NEXT_VALID marks them, become
  CARR_FREQ and CODE_FREQ, and the step from n to n+1 already uses the new
  values;
- where NEXT_VALID[2] is set, CODE_ADJ (sign-extended) is added to P on the
  same step, so ``P_{n+1} = P_n + CODE_FREQ + CODE_ADJ`` modulo 4092 * 2^32;
- NEXT_VALID is cleared. CODE_ADJ keeps its value for reading.

With CODE_ADJ in -0.5 to +0.5 chip the chip moves by -1 to +2 on that step.
A first flag that reaches the prompt while ENABLE is 0 passes without an
epoch.

Pipeline
--------

Cycle 0 is the FIFO output register, so a sample is at the partition pins in
cycle 1. The pipeline takes one sample per cycle and never stalls, because
the code memory is read ahead of the NCO (see `Code prefetch`_).

===== ======================== ====================================================
Cycle Register                 Contents
===== ======================== ====================================================
1     ``sample_dist`` (top)    sample at the partition pins
2     pair input register      sample in ``pair_bus``. The NCO stage of each channel
                               works on it with the NCO state and delay line
3     mix register             mi, mq, the eight replica bits, accumulate and epoch
                               flags. NCOs and delay line step on the same edge
4     product register         sixteen wiped-off products, flags
5     accumulators, dumps      sample n accumulated. ``epoch_evt`` at the pins
===== ======================== ====================================================

The epoch decision is made in cycle 2 from delay line entry 7 (the prompt
entry of the sample in the input register), so the NCO step of the epoch
sample can use the staged values. The code NCO loop is a single 34-bit
addition. The epoch step ``CODE_FREQ + CODE_ADJ`` is added up beforehand
from the next-state values of the staged registers and kept in a register,
which is therefore correct in the first cycle after any write.

Code prefetch
-------------

Each channel holds three consecutive code words of its own region: the word
of the current chip (``cur``), the one before (``prev``) and the one after
(``next``). Word indices wrap from 127 to 0, which matches the chip wrap
because chips 4092 to 4095 are never used. A step moves the chip by -1 to
+2, so it moves the window by at most one word. On a forward move ``next``
becomes ``cur`` and the new ``next`` is fetched, and on a backward move
``prev`` becomes ``cur`` and the new ``prev`` is fetched.

A backward move only happens on an epoch step, and the word that it needs
is the one the channel left last, which is still in ``prev``. After a
forward move the chip is at most at position 1 of the new word, so the next
forward move is at least 25 samples away. A channel fetch takes two cycles from its grant and waits for
the other channel at most one cycle, so the window is always complete before
it is needed.

``code_port`` serves the channels first (channel 0 before channel 1) and the
bus after them. Each channel has at most one read open. A read drives the
macro pins combinationally from the arbiter, and the read data is captured
every cycle in a register at the macro outputs with no logic in between. The
response carries the word index, and a channel takes it only if that word is
still missing from its window. A response that meets a window move in the
same cycle is dropped and the word is requested again.

After reset the window holds zeros for words 127, 0 and 1. It takes the code
memory contents with the first write to CODE_CHIP.

The ``prev`` word that a channel fetches after a backward move is never used
for a replica. Only a second backward move would take it, and that needs the
chip to fall from position 31 to position 0 of its word with no forward move
and no CODE_CHIP write in between. Each epoch step falls by at most half a
chip, and the first flags left in the delay line give at most eight more
epochs, because a new flag needs a forward wrap, which is a forward move. The
fetch still occupies the code port, so it can delay the other channel and a
bus access.

A response can reach a channel after its window has moved on only when two
window changes fall within three cycles, for example a forward move, a
CODE_CHIP write and a second forward move. That needs samples at most two
cycles apart. In the chip the sample FIFO passes one sample per ``smp_clk``
period, at least seven core cycles apart, so a channel never sees such a
response there.

Clock gates
-----------

Each channel runs on the gated clock of ``u_gate_0`` or ``u_gate_1``, which
is enabled while the channel's sleep bit in ``pair_bus`` is low. ``pair_bus``
and ``code_port`` take ``clk`` directly.

The sixteen dump registers of a channel (336 bits) load once per epoch, so
they run on a gate of their own, ``u_dump_gate`` inside ``track_channel``,
which takes the channel's gated clock. Its enable is high only for the edge
that loads the dumps, on an epoch sample or when CLEAR reaches the
accumulators, and the dump bits need no hold multiplexer. The dump branch
thus passes two gates in series, the channel's leaf and the dump gate, and
every other register of the channel passes one. All four gates of the pair
are ``sg13g2_slgcp_1`` cells with their test enable on ``scan_en``, so every
register shifts in scan mode.

Bus timing
----------

``pair_bus`` registers ``bus_*`` in the cycle after ``bus_req``. In the
table, b is the cycle in which ``bus_req`` is high at the pins and A is the
cycle of ``bus_ack``.

==================== ============ ================================================
Access               A            Notes
==================== ============ ================================================
register read        b+2          returns the values of cycle A-1
register write       b+3          applied on the edge that ends cycle A-1
CODE_CHIP write      b+6 to b+8   three code reads, then applied like a write
code memory write    b+2 to b+4   waits behind channel reads
code memory read     b+4 to b+6   waits behind channel reads
==================== ============ ================================================

A register write is in effect from the first sample whose ``smp_valid`` is
at the pins in cycle A-1 or later. Earlier samples use the old value, even if
they are still in the pipeline. A read in cycle A-1 sees the NCO state after
every sample that was at the pins in cycle A-3 or earlier, and the
accumulators, dumps and epoch count after every sample up to cycle A-5.
``epoch_evt`` of an epoch sample at the pins in cycle v is high in cycle v+4,
together with the new dumps.

The bounds for code accesses hold as long as each channel reads at most once
during one bus access. A channel reads once per window move, and moves are
at least nine samples apart except right after a CODE_CHIP write into a
delay line that still holds a first flag.

Writes during operation
-----------------------

A write replaces the written value after the sample that precedes it and
before the sample that follows it. When a sample steps a register in the
same cycle, the written value wins. The accumulators and the delay line are
left as they are.

- CARR_PHASE and CODE_FRAC set the phase that the next sample uses.
- CODE_CHIP sets the chip and clears the first flag of the NCO state and the
  rewound mark. Values 4092 to 4095 are taken modulo 4092. ``pair_bus`` first
  reads the words ``w-1``, ``w`` and ``w+1`` of the new chip and the whole
  window is loaded together with the chip, so the channel never uses a word
  of the old position for the new one. First flags already in the delay line
  still reach the prompt.
- CARR_FREQ and CODE_FREQ act from the next step. CARR_FREQ_NEXT,
  CODE_FREQ_NEXT and CODE_ADJ set their NEXT_VALID bit. A staged write that
  meets an epoch sample in the same cycle is kept for the next epoch, because
  the epoch sample has already used the old contents.
- NEXT_VALID can be written directly, for example to cancel a staged value.

CTRL.CLEAR
~~~~~~~~~~

CLEAR sets the accumulators, dumps, epoch count, delay line (replica bits and
first flags), the first flag of the NCO state and the rewound mark to zero.
It acts at the same sample boundary as any write. Samples before the
boundary finish their accumulation and their epochs as usual and are then
cleared, and the first sample after it starts the new accumulators, with
zero replica bits in the delay line entries before it. To keep this exact,
CLEAR travels down the pipeline as a token and reaches the accumulators
together with the first sample after the boundary. Dumps of an epoch just
before CLEAR must be read before CLEAR is written. The NCO state, the staged
registers and the code window are not touched.

Code memory access against channel reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bus write to a code word never updates a copy that a channel already holds.
When a channel read and a bus write of the same word are requested in the
same cycle, the channel reads first and gets the old word. A rewritten word
reaches the channel on its next fetch of that word, or at once through a
CODE_CHIP write. Software therefore loads a channel's code while the channel
is idle, and then writes CODE_CHIP.

Sleep
~~~~~

``bus_sleep[c]`` high at the pins in cycle s gates the channel clock edge
that ends cycle s+1. A sample whose ``smp_valid`` is at the pins in cycle v reaches channel c
only if ``bus_sleep[c]`` is low in cycle v. Samples already in the pipeline
of a sleeping channel stay there and complete after it wakes, and their
``epoch_evt`` is given then. A read of a sleeping channel returns its held
values with STATUS[16] set. A write is discarded when the channel sleeps on
the edge that would apply it (``bus_sleep[c]`` high at the pins in cycle
A-2), and it is still acknowledged. The channel makes no code read while it
sleeps.

Reset
~~~~~

Every register of the pair has an asynchronous reset to the values in the
register table, the NCO and delay line at zero and the window as described
above. While ``rst_n`` is low the bus input register stays cleared, so a
``bus_req`` during reset is neither performed nor acknowledged. A request in
the first cycle after reset is taken normally. The code memory is never
cleared.

Reference model
---------------

``model/correlator.py`` computes the arithmetic above sample by sample. It
takes the channel's 128 code words, the register writes with the index of
the first sample that sees them and the sample stream, and gives every dump,
the epoch sample indices and the NCO state. It does not model the cycle
timing, so a testbench turns acknowledge cycles into sample indices with the
rule in `Bus timing`_. It assumes that a channel's code words do not change
while they are in its window.
