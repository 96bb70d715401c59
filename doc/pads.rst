Pad list
========

Tiller-RLR has 48 pads, twelve on each side of a square die: 28 signal pads and 20 supply pads.
The package is a 48-pin QFN whose pinout comes from the previous receiver part, which fixes the
side of every signal. Every input uses ``sg13g2_IOPadIn`` and every output
``sg13g2_IOPadOut16mA``, because a 4 mA pad cannot drive 10 pF within the 10 ns output windows
(see the plan, pads and output timing). There is no bidirectional or tristate pad.

The pad cells are instantiated in ``pad_ring`` (instance ``u_pads`` of ``tiller_rlr``). Each signal
pad is named after its signal with the bit index last, and each supply pad by kind, side and index.
Corner cells, I/O fillers and bond pads are not in the RTL. The pad-ring script places them.

Ring
----

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - item
     - cell
     - size or use
   * - input pad
     - ``sg13g2_IOPadIn``
     - 80 x 180 um, pins ``pad`` and ``p2c``
   * - output pad
     - ``sg13g2_IOPadOut16mA``
     - 80 x 180 um, pins ``pad`` and ``c2p``
   * - core supply pads
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - ``vdd``, ``vss``, 1.2 V nominal (1.08 V at the slow corner)
   * - I/O supply pads
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - ``iovdd``, ``iovss``, 3.3 V nominal (3.0 V at the slow corner)
   * - corner
     - ``sg13g2_Corner``
     - 180 x 180 um, one at each corner of the ring
   * - I/O filler
     - ``sg13g2_Filler200`` to ``sg13g2_Filler10000``
     - 1 to 50 um wide, in every gap between pads and between a pad and a corner
   * - bond pad
     - ``bondpad_70x70``
     - 70 um square, one outside every pad cell, 48 in all

The I/O cells are 180 um deep and sit 27.5 um outside the core, which leaves room for the core
ring. The bond pads lie outside the cells, 57.5 um inside the die edge, so every side of the die
adds 27.5 + 180 + 70 + 57.5 = 335 um to the core. The seal ring lies between the bond pads and the
edge, with its metal 30 to 34 um from the edge, so every bond pad opening stands 25.2 um from it,
as the kit recommends (Pad.dR). The 1,784.16 um core thus gives a die of
2,454.16 um, which the top's floorplan (``make floorplan``) rounds up to 2,456 um with the core's
origin on the row grid.

A side's row between the two corner cells is the die side less 2 x (57.5 + 70 + 180) um,
1,841 um. Its twelve pads take 12 x 80 = 960 um. The pads are spread at an even pitch of
1,841 / 12 = 153.4 um, each pad in the middle of its slot on a whole micrometre, so that every gap is a whole
number of micrometres. Every gap is filled with fillers, the widest first, so the four ring
supplies (``vdd``, ``vss``, ``iovdd``, ``iovss``) run unbroken through every pad, filler and
corner cell. No two pads abut. Two neighbouring supply pads in particular always have fillers
between them.

The I/O supply pairs sit on the west and south sides only, because the east and north sides carry
ten signals each and have room for one core pair. The continuous ring carries the I/O supply to the
east and north outputs, which switch at 25 MHz or less.

Pads by side
------------

Positions count from the south-west corner: west and east sides from south to north, south and
north sides from west to east. The supply column gives the ring supply a pad connects to, and for
a signal pad the supply that powers its driver or receiver.

West
~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 20 26 26 20

   * - pos
     - pad
     - cell
     - instance
     - function
   * - 1
     - ``clk``
     - ``sg13g2_IOPadIn``
     - ``u_pad_clk``
     - core clock, 140 MHz
   * - 2
     - ``smp_clk``
     - ``sg13g2_IOPadIn``
     - ``u_pad_smp_clk``
     - sample clock
   * - 3
     - ``smp_i[1]``
     - ``sg13g2_IOPadIn``
     - ``u_pad_smp_i_1``
     - sample I, sign
   * - 4
     - ``smp_i[0]``
     - ``sg13g2_IOPadIn``
     - ``u_pad_smp_i_0``
     - sample I, magnitude
   * - 5
     - ``iovdd``
     - ``sg13g2_IOPadIOVdd``
     - ``u_pad_iovdd_w0``
     - I/O supply
   * - 6
     - ``iovss``
     - ``sg13g2_IOPadIOVss``
     - ``u_pad_iovss_w0``
     - I/O ground
   * - 7
     - ``vdd``
     - ``sg13g2_IOPadVdd``
     - ``u_pad_vdd_w0``
     - core supply
   * - 8
     - ``vss``
     - ``sg13g2_IOPadVss``
     - ``u_pad_vss_w0``
     - core ground
   * - 9
     - ``iovdd``
     - ``sg13g2_IOPadIOVdd``
     - ``u_pad_iovdd_w1``
     - I/O supply
   * - 10
     - ``iovss``
     - ``sg13g2_IOPadIOVss``
     - ``u_pad_iovss_w1``
     - I/O ground
   * - 11
     - ``vdd``
     - ``sg13g2_IOPadVdd``
     - ``u_pad_vdd_w1``
     - core supply
   * - 12
     - ``vss``
     - ``sg13g2_IOPadVss``
     - ``u_pad_vss_w1``
     - core ground

``clk`` is at the south end, next to the south-west corner where the clock trunk starts. The
sample clock and data follow it, so the sample pads sit together near the FIFO in the south-west
corner of the core. The two core pairs and two I/O pairs fill the north half of the side.

South
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 20 26 26 20

   * - pos
     - pad
     - cell
     - instance
     - function
   * - 1
     - ``smp_q[1]``
     - ``sg13g2_IOPadIn``
     - ``u_pad_smp_q_1``
     - sample Q, sign
   * - 2
     - ``smp_q[0]``
     - ``sg13g2_IOPadIn``
     - ``u_pad_smp_q_0``
     - sample Q, magnitude
   * - 3
     - ``rst_n``
     - ``sg13g2_IOPadIn``
     - ``u_pad_rst_n``
     - reset, active low
   * - 4
     - ``rx_en``
     - ``sg13g2_IOPadIn``
     - ``u_pad_rx_en``
     - receiver enable
   * - 5
     - ``iovdd``
     - ``sg13g2_IOPadIOVdd``
     - ``u_pad_iovdd_s0``
     - I/O supply
   * - 6
     - ``iovss``
     - ``sg13g2_IOPadIOVss``
     - ``u_pad_iovss_s0``
     - I/O ground
   * - 7
     - ``vdd``
     - ``sg13g2_IOPadVdd``
     - ``u_pad_vdd_s0``
     - core supply
   * - 8
     - ``vss``
     - ``sg13g2_IOPadVss``
     - ``u_pad_vss_s0``
     - core ground
   * - 9
     - ``iovdd``
     - ``sg13g2_IOPadIOVdd``
     - ``u_pad_iovdd_s1``
     - I/O supply
   * - 10
     - ``iovss``
     - ``sg13g2_IOPadIOVss``
     - ``u_pad_iovss_s1``
     - I/O ground
   * - 11
     - ``iovdd``
     - ``sg13g2_IOPadIOVdd``
     - ``u_pad_iovdd_s2``
     - I/O supply
   * - 12
     - ``iovss``
     - ``sg13g2_IOPadIOVss``
     - ``u_pad_iovss_s2``
     - I/O ground

The Q sample pads are at the west end, beside the west side's sample pads and near the FIFO.
``rst_n`` and ``rx_en`` follow them, and the side's core pair and three I/O pairs fill its east
part.

East
~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 20 26 26 20

   * - pos
     - pad
     - cell
     - instance
     - function
   * - 1
     - ``spi_sclk``
     - ``sg13g2_IOPadIn``
     - ``u_pad_spi_sclk``
     - SPI clock, 10 MHz
   * - 2
     - ``spi_cs_n``
     - ``sg13g2_IOPadIn``
     - ``u_pad_spi_cs_n``
     - SPI chip select, active low
   * - 3
     - ``spi_mosi``
     - ``sg13g2_IOPadIn``
     - ``u_pad_spi_mosi``
     - SPI data in
   * - 4
     - ``spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_spi_miso``
     - SPI data out
   * - 5
     - ``vdd``
     - ``sg13g2_IOPadVdd``
     - ``u_pad_vdd_e0``
     - core supply
   * - 6
     - ``vss``
     - ``sg13g2_IOPadVss``
     - ``u_pad_vss_e0``
     - core ground
   * - 7
     - ``irq``
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_irq``
     - interrupt, active high
   * - 8
     - ``epoch``
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_epoch``
     - epoch pulse
   * - 9
     - ``status[1]``
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_status_1``
     - status
   * - 10
     - ``status[0]``
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_status_0``
     - status
   * - 11
     - ``fe_en``
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_fe_en``
     - front-end enable
   * - 12
     - ``fe_gain``
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_fe_gain``
     - front-end gain

The SPI pads take the south part of the side and the slow outputs the north part, beside the
register bank and the slow-output registers. The side's core pair lies between the two groups.

North
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 20 26 26 20

   * - pos
     - pad
     - cell
     - instance
     - function
   * - 1
     - ``scan_in[0]``
     - ``sg13g2_IOPadIn``
     - ``u_pad_scan_in_0``
     - chain 0 input
   * - 2
     - ``scan_in[1]``
     - ``sg13g2_IOPadIn``
     - ``u_pad_scan_in_1``
     - chain 1 input
   * - 3
     - ``scan_in[2]``
     - ``sg13g2_IOPadIn``
     - ``u_pad_scan_in_2``
     - chain 2 input
   * - 4
     - ``scan_in[3]``
     - ``sg13g2_IOPadIn``
     - ``u_pad_scan_in_3``
     - chain 3 input
   * - 5
     - ``scan_en``
     - ``sg13g2_IOPadIn``
     - ``u_pad_scan_en``
     - scan enable
   * - 6
     - ``vdd``
     - ``sg13g2_IOPadVdd``
     - ``u_pad_vdd_n0``
     - core supply
   * - 7
     - ``vss``
     - ``sg13g2_IOPadVss``
     - ``u_pad_vss_n0``
     - core ground
   * - 8
     - ``test_mode``
     - ``sg13g2_IOPadIn``
     - ``u_pad_test_mode``
     - test mode
   * - 9
     - ``scan_out[0]``
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_scan_out_0``
     - chain 0 output
   * - 10
     - ``scan_out[1]``
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_scan_out_1``
     - chain 1 output
   * - 11
     - ``scan_out[2]``
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_scan_out_2``
     - chain 2 output
   * - 12
     - ``scan_out[3]``
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_scan_out_3``
     - chain 3 output

The north pads' wires enter the core through the opening between ``u_state`` and ``u_deint_a`` on
the north edge.

Counts
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - side
     - inputs
     - outputs
     - ``vdd``/``vss``
     - ``iovdd``/``iovss``
     - fillers
     - total pads
   * - west
     - 4
     - 0
     - 2 + 2
     - 2 + 2
     - 13 gaps
     - 12
   * - south
     - 4
     - 0
     - 1 + 1
     - 3 + 3
     - 13 gaps
     - 12
   * - east
     - 3
     - 7
     - 1 + 1
     - 0
     - 13 gaps
     - 12
   * - north
     - 6
     - 4
     - 1 + 1
     - 0
     - 13 gaps
     - 12
   * - chip
     - 17
     - 11
     - 10
     - 10
     - 52 gaps
     - 48

The 28 signals are the requirements' 5 sample, 1 clock, reset, receiver enable, 4 SPI, interrupt,
epoch, 2 status, 2 front-end control and 10 scan and test pads.
