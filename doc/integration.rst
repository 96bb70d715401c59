Integration notes
=================

Tiller-RLR is built at two levels. The partition ``track_pair`` holds two tracking channels and
the code memory they share. It is hardened once and placed ``NUM_CHANNELS/2`` times, three times at
the six channels built, in the top ``tiller_rlr``, which holds everything else and the pad ring.
These notes are for a chip team that takes the finished die, or the hardened pair for a die of its
own. The plan gives the reasons for the arrangement and the
`interface specification <interface.rst>`_ gives the behaviour at the pads. Figures of the routed
layout come from the clean sign-off of release 1.1 (``runs/2026-12-21-release-1.1.rst``).

The die
-------

The die is 2,456 um square around a square core of 1,784.16 um. It carries 48 pads, twelve on each
side at a pitch of 153.4 um, with a 70 um bond pad outside every pad cell, 57.5 um inside the die
edge. The seal ring lies in that margin, its metal 30 to 34 um from the edge, so that every bond
pad opening stands 25.2 um from it, as the kit recommends (Pad.dR); the 17.5 um came from the
space between the pads and the core, now 27.5 um, which still holds the core supply ring. The
chip GDS has its fill. Each partition carries its own fill in its GDS, checked by its own DRC
run, and the top's fill keeps out of the partitions' outlines. The pinout is that of the previous
receiver part's 48-pin QFN. In the release 1.1 run the die has no DRC marker, LVS is clean and
the router reports no violation. The kit's extra rules, which sign-off leaves out at this size,
ran once on both chips of that build and pass (``runs/2026-12-21-release-1.1.rst``).

Pads
~~~~

Every input is an ``sg13g2_IOPadIn`` and every output an ``sg13g2_IOPadOut16mA``. There is no
bidirectional or tristate pad. The `pad list <pads.rst>`_ gives every pad in order with its cell
and instance name.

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

The board must meet these budgets, which the sign-off checks at the pads with 10 pF on every
output:

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - pads
     - mode
     - budget
   * - ``smp_i``, ``smp_q``
     - ``func``
     - input delay 2 ns min and 27 ns max after rising ``smp_clk``
   * - ``spi_cs_n``, ``spi_mosi``
     - ``func``
     - input delay 0 ns min and 45 ns max to rising ``spi_sclk``
   * - ``spi_miso``
     - ``func``
     - changes on falling ``spi_sclk``, output delay 0 ns min and 40 ns max
   * - ``irq``, ``epoch``, ``status``, ``fe_en``, ``fe_gain``
     - ``func``
     - at the pad at most 10 ns after their register switches, every level held at least 1 us
   * - ``scan_in``, ``scan_en``
     - ``shift``
     - input delay 0 ns min and 16 ns max after rising ``clk``
   * - ``scan_out``
     - ``shift``
     - output delay 20 ns

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - pad
     - frequency
     - use
   * - ``clk``
     - 140 MHz (7.142 ns)
     - core clock. In ``shift`` the scan clock at 25 MHz, which then clocks every register
   * - ``smp_clk``
     - 16.368 MHz
     - forwarded by the front end with the samples. It may stop while ``fe_en`` is low
   * - ``spi_sclk``
     - at most 10 MHz
     - SPI clock, low between frames

The three clocks are mutually asynchronous, so the board needs no phase relation between them.
The constraints hold 0.2 ns of setup and 0.05 ns of hold uncertainty on every clock, which must
cover the board clocks' jitter. The core tree starts at the ``clk`` pad in the south-west corner.
At the slow corner it reaches every flop and SRAM clock pin of both levels within 3.114 ns of the
pad, with 0.541 ns of skew (release 1.1 run).

Resets and enable
~~~~~~~~~~~~~~~~~

- ``rst_n`` is asynchronous and active low. It resets the whole die except the SPI frame logic,
  and every domain releases it through a two-stage synchronizer, so ``clk`` must run for the
  release. The core leaves reset two rising ``clk`` edges after ``rst_n`` rises, asleep, with
  ``fe_en`` low.
- ``rx_en`` is an asynchronous level from the microcontroller, taken through a two-stage
  synchronizer. Its rising edge wakes the receiver, which raises ``fe_en``, and its falling edge
  puts it to sleep.
- ``spi_cs_n`` high resets the SPI frame logic directly. A soft reset through the register
  ``CONTROL.SOFT_RESET`` resets the core for 16 cycles.

The memories keep their contents through every reset. The interface specification gives what each
reset does to the others and to transfers in progress.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - ``func``
     - 0
     - 0
     - operation, on the three clocks above
   * - ``shift``
     - 1
     - 1
     - loading and unloading the four scan chains on ``clk`` at 25 MHz

``test_mode`` is static. With it high the clock multiplexers put the sample and SPI domains on the
``clk`` pad, every reset synchronizer and the SPI frame reset are held inactive, so no reset acts,
and every slow output is held at 0. The ``shift`` constraints leave ``scan_en`` free, so a capture
cycle at the same 25 MHz, with ``scan_en`` low, is timed too. In it ``smp_i``, ``smp_q``,
``spi_cs_n`` and ``spi_mosi`` load registers and must settle within 16 ns of the rising edge, as
the scan inputs do. ``smp_clk`` and ``spi_sclk`` are not used in test mode.

Test setup
~~~~~~~~~~

The die has four chains, ``scan_in[k]`` to ``scan_out[k]``. The chains are stitched at placement,
so their order is that of the closing layout. Placement writes it, each chain from its
``scan_in`` pad with every pair segment and lockup latch, to ``scan_chains.txt`` beside the top's
database, and the partition's own record beside the partition's.

.. list-table::
   :header-rows: 1
   :widths: 10 42 16 16 16

   * - chain
     - pair segments
     - top flops
     - flops
     - shift cycles
   * - 0
     - ``g_pair[0]`` and ``g_pair[2]``, segment 0
     - 406
     - 3,044
     - 3,044
   * - 1
     - ``g_pair[0]`` and ``g_pair[2]``, segment 1
     - 405
     - 3,045
     - 3,045
   * - 2
     - ``g_pair[1]``, segment 0
     - 1,726
     - 3,045
     - 3,046
   * - 3
     - ``g_pair[1]``, segment 1
     - 1,725
     - 3,045
     - 3,046

A bit entered at ``scan_in[k]`` appears at ``scan_out[k]`` after the chain's shift cycles. Chains 2
and 3 take one cycle more than their flop count, because each leaves the SPI domain's
falling-edge shift register through a lockup latch on that falling-edge tree, which opens at the
rising edge just after its bit arrives. The top has seven lockup latches and the pairs six more,
one at the end of every segment.

To shift, the tester holds ``test_mode`` and ``scan_en`` high and runs ``clk`` at 25 MHz. It
drives ``scan_in`` within 16 ns after each rising edge and takes ``scan_out`` from 20 ns after it.
The scan shift simulation on the routed netlists of both levels (``make scan-shift``) drives each
bit 10 ns after a rising edge and strobes 5 ns before the next. It returns a 3,246-bit pattern from
every chain at the latencies above and finds every slow output at 0 throughout (closing runs). The
SRAMs are not in the chains, and their BIST ports are tied off inside the wrappers, so the die has
no memory test port.

Supplies
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - supply
     - pads
     - nominal
     - corners
   * - ``vdd``, ``vss``
     - 5 pairs
     - 1.2 V, core and SRAMs
     - 1.08 V slow, 1.32 V fast
   * - ``iovdd``, ``iovss``
     - 5 pairs
     - 3.3 V, I/O cells
     - 3.0 V slow

The four supplies run unbroken around the pad ring through every pad, filler and corner cell. The
I/O pairs are all on the west and south sides, and the ring carries their supply to the east and
north outputs, which switch at 25 MHz or less. A ring on both top metals in the 27.5 um between
the core and the pads joins the core supply pads.

The core draws 45.0 mW on the sustained workload at the typical corner, each pair counted with the
6.6 mW of its own run, and 43.9 mW of it is the clock network (release 1.1 run, ``make
power-breakdown``). The static IR drop is 0.516% on VDD and 0.289% on VSS, both levels added,
against 3%. The grid stays within the kit's DC electromigration limits, at 59.8% of the limit at
worst, in a Metal1 cell pin. The IR run leaves out the pads' own current and does not
analyse ``iovdd`` and ``iovss``, which feed no core cell.

The partition
-------------

``track_pair`` is hardened from the same RTL as the top, with no parameter override, so all copies
are identical and share one set of views. Inside it are two ``track_channel`` instances, each on
its own ``clock_gate`` leaf with a second gate (``u_dump_gate``) for its dump registers below it,
the code memory ``u_code`` (RM_IHPSG13_1P_256x32_c2_bm_bist in the wrapper ``ram_256x32``),
``code_port`` and ``pair_bus``. The routed partition has 12,453 cells and 2,639 registers, without
buffers and ties (closing runs). Its own whole sign-off run gives SIGNOFF PASS, and it runs before
the top's, whose sign-off takes the partition's views as a hardened block.

.. list-table:: ``track_pair`` ports
   :header-rows: 1
   :widths: 16 8 8 68

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - ``clk_core``, or ``clk_scan`` in shift
   * - ``rst_n``
     - in
     - 1
     - core-domain reset, active low
   * - ``smp_valid``
     - in
     - 1
     - one-cycle strobe, one sample
   * - ``smp_i``, ``smp_q``
     - in
     - 2, 2
     - sample
   * - ``bus_req``
     - in
     - 1
     - access strobe, one cycle, only when no access is outstanding
   * - ``bus_write``
     - in
     - 1
     - 1 for a write
   * - ``bus_addr``
     - in
     - 9
     - ``[8]`` = 1: code word ``[7:0]``. ``[8]`` = 0: register ``[5:0]`` of channel ``[6]``.
       ``[7]`` is 0
   * - ``bus_wdata``
     - in
     - 32
     - write data
   * - ``bus_sleep``
     - in
     - 2
     - per channel, 1 gates the channel's clock
   * - ``bus_rdata``
     - out
     - 32
     - read data, valid with ``bus_ack``
   * - ``bus_ack``
     - out
     - 1
     - one-cycle pulse at most 8 cycles after ``bus_req``, for every access
   * - ``epoch_evt``
     - out
     - 2
     - one-cycle pulse per channel on its epoch sample
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - two chain segments
   * - ``scan_en``
     - in
     - 1
     - scan enable, test enable of the four clock gates
   * - ``test_mode``
     - in
     - 1
     - test mode

Every functional port is registered at the partition edge, and the top registers it again on its
side. No path runs through the partition from an input to an output. The
`track pair specification <units/track_pair.rst>`_ gives the bus protocol, the registers and the
epoch timing.

Placement
~~~~~~~~~

The copies form a cluster of two rows across the south of the core, around an east-west channel
through the cluster, where ``sample_dist`` sits. The south row takes half the copies, rounded up,
and the north row the rest from the west. In its own frame (R0) the partition has every signal
pin on its north edge, the scan pins of each chain on one half of it, and the code memory on its
south edge, flipped (MX) so that the memory's pins face the logic. The copies are placed so that
their pins face the channel and their memories face out. At six channels:

.. list-table::
   :header-rows: 1
   :widths: 24 24 20 32

   * - instance
     - channels
     - orientation
     - position in the cluster
   * - ``g_pair[0].u_pair``
     - 0, 1
     - R0
     - south-west
   * - ``g_pair[1].u_pair``
     - 2, 3
     - MY
     - south-east
   * - ``g_pair[2].u_pair``
     - 4, 5
     - MX
     - north-west

At eight channels ``g_pair[3].u_pair`` would take the north-east place, R180. The channel between
the rows is 56.7 um in the top's floorplan (``make floorplan``), and copies in one row are 40 um
apart. No SRAM is ever turned by 90 degrees, so the partition is never placed R90 or R270.

The outline is 766.56 x 767.34 um on the row and site grid, as the partition's floorplan
(``make floorplan``) sets it. Its cells, each flop counted as its scan twin, and the code memory
fill it to 52.9%, the same flat density as the chip. The signal routing of the partition uses
Metal1 to Metal5, so the top routes no signal across a partition and keeps its wires in the
channels between them.

Clocks at the boundary
~~~~~~~~~~~~~~~~~~~~~~

The partition has one clock pin, ``clk``. In ``func`` it carries ``clk_core`` (7.142 ns) and in
``shift`` ``clk_scan`` (40 ns). The pin is a leaf of the top's tree, and its latency is the
partition's own insertion delay as its timing view gives it.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - segment
     - budget
     - release 1.1 run
   * - pad to partition pin (pad cell, trunk and branches, top branch)
     - 0.35 + 1.2 + 0.2 = 1.75 ns
     - 1.52 to 1.79 ns
   * - partition pin to any flop or SRAM clock pin (the channel gate, on the dump branch also
       the dump gate, and four levels of fanout 8)
     - 1.15 ns
     - 0.96 to 1.13 ns
   * - top leaf, for comparison (pad, trunk, top gates and local tree)
     - 0.35 + 1.2 + 1.4 = 2.95 ns
     - 2.41 to 3.11 ns
   * - limit on insertion from the pad, both levels
     - 3.5 ns
     - 3.114 ns
   * - limit on skew, across both levels
     - 0.6 ns
     - 0.541 ns

The measured figures are at the slow corner, from the flat clock report of the routed top and the
partition's own sign-off. The top balances its tree against the partition's latency, so the
partition must report it accurately in its timing view. It lies within its budget, which the plan
derives from the top's median register, and the pairs' sinks fall inside the spread of the top's
flops (2.48 to 2.92 ns against 2.41 to 3.11 ns). The timing view gives the pairs' registers 0.03 ns
(early) to 0.11 ns (late) less than the routed tree does. The dump registers sit two gates
below the pin, the channel's leaf and then the dump gate, and the other registers of a channel
one. Skew inside the partition counts against the same 0.6 ns.

For the ports, the period is shared because both sides are registered. The top's side, whose wires
run through the cluster channel to ``sample_dist`` and the pair arbiter, gets 60% of the period,
0.6 x 7.142 = 4.29 ns, as input and output delay in the partition's constraints. The partition
then has 7.142 - 0.2 - 4.29 = 2.66 ns for a flop's clock-to-output and its wire to the pin, or
for the wire from a pin to a flop and its setup time. Minimum delays are 0 ns on both sides, and
hold is checked flat. ``scan_out`` leaves the partition's own lockup latch half a period after the
rising edge, so the top keeps 30% of the period for the wire to the next segment.

Scan segments
~~~~~~~~~~~~~

Each partition carries two segments, ``scan_in[k]`` to ``scan_out[k]``, so the die has
``NUM_CHANNELS`` segments, which are shared among the four chains. Segment 0 holds 1,319 flops and
segment 1 holds 1,320, and each ends in a lockup latch (``sg13g2_dllrq_1``) of its own. A chain
enters its first segment from its ``scan_in`` pad, runs through its segments and then through its
share of the top's flops, which fill each chain to the same length. The top adds a lockup latch
wherever its part of a chain changes tree or clock edge, into and out of the sample and SPI
domains. No chain ends on the first stage of a synchronizer. The RTL ties ``scan_out`` low, and
the chains are stitched by location at placement, inside the partition first.

Supplies and power grid
~~~~~~~~~~~~~~~~~~~~~~~

The partition has one supply pair, ``VDD`` and ``VSS`` (1.2 V nominal), which also feeds the
code memory's array and periphery pins. Its grid has Metal1 rails joined by via stacks to vertical
TopMetal1 straps. Horizontal Metal5 straps run over the code memory only, where they cross its
vertical Metal4 supply pins and reach TopMetal1, and nowhere else in the partition. The TopMetal1
straps are its supply pins. The top keeps its own TopMetal1 straps off the partition's outline and
runs horizontal TopMetal2 straps across it, joined to the partition's pins by one via layer at
every crossing. The partition has no ring of its own.

The static IR drop limit of 3% per rail is shared: 1% inside the partition, measured from its
TopMetal1 pins, and 2% at the top, from the pads to the partition pins and the top's own cells.
In the release 1.1 run the partition drops 0.036% (VDD) and 0.037% (VSS) and the top 0.480% and
0.252%. The partition draws 6.6 mW on the sustained workload at the typical corner.

What the top expects
~~~~~~~~~~~~~~~~~~~~

- Every port registered at the partition edge, with no combinational path from an input to an
  output.
- ``bus_ack`` for every access, at most 8 cycles after ``bus_req``, including code memory accesses
  and accesses to a sleeping channel.
- ``epoch_evt`` on the same sample for every channel whose epoch falls on it, so that all
  channels in every copy close their epochs on the same sample.
- ``pair_bus`` and ``code_port`` stay clocked while both channels sleep.
- Every clock gate, each channel's leaf and its dump gate, is an ``sg13g2_slgcp_1`` with its test
  enable on ``scan_en``.
- The two chain segments with a lockup latch at each output, and no chain that ends on the first
  stage of a synchronizer.
- Its insertion delay from the ``clk`` pin reported in the routed partition's timing view.
- No SRAM turned, and the code memory's pins facing the partition's logic.
- Static IR drop within 1% from the TopMetal1 pins.
- Signal routing on Metal1 to Metal5 only, with supply pins on TopMetal1.

Hand-off views
--------------

``make handoff`` builds the hand-off views from a clean checkout. It routes the partition to its
GDS and views, routes the top through its final stage and builds the chip GDS, builds the ECO
revision's chip, and then writes the views of each design (``track_pair``, ``tiller_rlr`` and
``tiller_rlr_eco``) into ``build/handoff/<design>/``. It also checks the pad list against both
chip layouts. Nothing under ``build/`` is committed. The views, netlists, SPEF and GDS are rebuilt
from the checkout.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - view
     - file
     - ``track_pair``
     - ``tiller_rlr``
   * - GDS
     - ``<design>.gds``
     - partition layout with its own fill, merged with the SRAM and cell GDS
     - full die with pad ring, seal ring and fill, the filled partitions merged in
   * - LEF
     - ``<design>.lef``
     - abstract with pins, Metal1 to Metal5 obstructions and TopMetal1 supply pins
     - die abstract with the 48 bond pads
   * - Liberty
     - ``<design>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of ``func`` at the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
       (1.32 V, -40 C) corners
     - timing model of the die at its pads, ``func``, the same three corners
   * - netlist
     - ``<design>.v``
     - routed Verilog netlist
     - routed Verilog netlist with the partitions as instances
   * - SPEF
     - ``<design>.spef``
     - parasitics of the routed layout
     - parasitics of the routed layout, without the partitions' insides
   * - SDC
     - ``<design>_func.sdc``, ``<design>_shift.sdc``
     - one file per mode
     - one file per mode

Each Liberty view is written from the routed database with its extracted wires and built clock
tree, in a session that has only its own corner loaded, so that the clock-to-output of the fast
view is the fast one. The SPEF is the final stage's extraction, with one set of extraction rules.
Sign-off extracts each corner anew for its own timing. Each SDC is the project's
constraints of one mode as the timer reads them.

The top's flow reads the partition's own views from ``build/track_pair/`` (``track_pair.lef`` and
``track_pair_<corner>.lib``, ``make LEVEL=track_pair views``), which come from the routed partition
as well. A top timed through these views leaves out the paths inside the partition, so the
project's flat timing (``make chip-checks``) also times the top with both netlists and every
copy's parasitics. The SRAM figures in every view
rest on the kit's Liberty models of the macros.

Late change (ECO)
-----------------

The ECO revision adds the 160-bit long return-link message over eight pages. It is laid on the
closed routed database, so a chip team that has integrated the closed die keeps its package, pad
ring, bond plan, board timing and test setup. Its hand-off views are those of
``build/handoff/tiller_rlr_eco`` (``make handoff``), in the same form as the closed chip's.

What changed:

- The extractor (``u_core.u_rlm_extractor``) honours the long-message flag and assembles either
  form. Its 163 new registers, 347 gates and 24 clock buffers lie in its reserved region between
  the two deinterleaver memories on the east side, which is now 27.4% full.
- The flag register ``u_symbol_path.u_page_check.sar[20]``, which synthesis had removed from the
  closed design, is back beside ``sar[21]``.
- The read data of MSG_DATA words 4 to 6 and of bit 8 of word 3 reach the register bank's
  ``rd_data`` registers through 222 new gates. Software sees the long form at the existing
  MSG_INDEX and MSG_DATA addresses; a short message reads exactly as before
  (`interface specification <interface.rst>`_).
- Ten cells of the core's reset logic were rebuilt in an equal form by the netlist update.
- The new registers sit on scan chains 2 and 3, which grow to 3,127 flops and 3,128 shift cycles;
  chains 0 and 1 are unchanged.

The cell counts of this list are those of the ECO on release 1.0's closed layout. Laid anew on
release 1.1's closed layout, the ECO adds 1,191 cells and removes 99, and routes 1,826 nets anew.

What did not change: the outline, the pad ring and every pad, the pins, the macro placement, the
power grid, the partitions, and the place of every closed cell (sign-off's frozen check: 0 of
33,108 closed standard cells moved, at most 993 allowed). The port constraints are those of the
closed chip and pass in both modes; in release 1.1 the worst functional setup slack stays at
+0.189 ns, hold at +0.059 ns, and the flat clock insertion moves from 3.114 ns to 3.119 ns, the
skew from 0.541 ns to 0.543 ns. The run records are ``runs/2026-12-20-eco-layout.rst`` and
``runs/2026-12-21-release-1.1.rst``.
