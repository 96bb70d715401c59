Layout runs of release 1.2
==========================

Release 1.2 puts almost every register behind clock gates (see the plan, Power). The runs below
took the gated RTL through the layout of both levels, on this machine with 8 threads, before the
clean sign-off of the release. Each was judged by the flow's own reports and, where it got that
far, by the sign-off command's slack, clocks, electrical and power checks and the project's flat
clock report on that run's parasitics. Figures are at the slow corner for setup, skew and
insertion, and at the fast corner for hold.

Partition
---------

With the channel's group gates on the channel's own gated clock, every channel register sat
behind two gates, and the partition's latency came to 1.36 to 1.52 ns against the plan's budget of
1.15 ns. Each gate adds its own delay, about 0.2 ns, and the root buffer of its branch, about
0.16 ns. The groups' gates now hang on the pair's clock with the channel's awake state in their
enables, which keeps the channel's registers still while it sleeps, as in release 1.1.

With some 40 gates on its root net, the tree builder found no inverter tree that reached the
root, and the partition's tree is now built of buffers. A mixed list of inverters and buffers came
out 0.04 ns later than buffers alone at the tree stage.

.. code-block:: text

   partition                      latency at 6_final      setup    hold (fast)
   1.1                            0.96 to 1.13 ns         +0.553
   two gates per register         1.356 to 1.515 ns       +0.569   +0.122
   one gate, buffer tree          0.943 to 1.062 ns       +0.569   +0.132

The partition's sign-off power at the workload fell from 6.61 mW to 1.459 mW
(``signoff run ... --only power`` on that layout).

Top
---

The first layout of the gated top routed cleanly. The sign-off command's checks on it gave:

.. code-block:: text

   setup/func/slow    +0.055 ns  g_pair[1] scan_out[0] -> u_loop_engine.read_data[18] SCD
   hold/func/fast     -0.010 ns  u_deinterleaver.b_mask[7] -> u_deint_b A_BM[30] (4 endpoints)
   clocks             passed
   power              5.433 mW for the chip, the pairs included
   flat clock report  insertion 3.242 ns, skew 0.608 ns (limit 0.6), nominal 0.447 ns

- **Setup.** The pair's chain leaves through its lockup latch on the falling edge, and the top's
  chain goes on at the next top flop in its order, here a millimetre away. The partition's
  ``scan_out`` buffer was sized for 0.05 pF. The partition's constraints now load ``scan_out``
  with 0.2 pF, and its driver is a ``buf_8``.
- **Skew.** The state memory's read register sits behind a gate, so its clock pin went to the
  nearest free leaf, 313 um away. The long wire made the memory the latest sink (3.242 ns) and
  slowed the leaf's own registers (3.231 ns). Keeping the read register ungated, so that the
  memory could join its leaf as in release 1.1, put 64 enable multiplexers in the channel between
  the state memory and the north-west pair, and global routing overflowed there. The memory now
  gets a leaf buffer of its own. Placed at the memory's pin row, it slowed detailed routing;
  placed beside the leaf that it copies, fed from the net above that leaf, it routed.

Congestion at the state memory's pin row
----------------------------------------

The gated branches of the loop engine cross the 51 um channel between the north-west pair and the
state memory above it. Global routing put 1.7 to 2% of the die over its detailed capacity, with
the tightest gcells at 146 to 176% against 132% in release 1.1, and the first pass of detailed
routing began with about 7,300 faults against 2,013 in release 1.1. The runs that tried to ease it:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change
     - result
   * - tree nets of the gated branches off Metal4 and Metal5 (353 nets held there, then 269 of
       more than 100 um, then 53 of the tap's tree only)
     - 7,513, 7,318 and 7,353 faults in the first pass: no change; the tap's tree alone is kept
   * - placement density of 30% in the channel under the state memory
     - global routing overflowed (18,313 tracks); dropped
   * - Metal5 kept 3 um off each long edge of every memory
     - global routing failed after its repair; dropped
   * - placement density 0.57 in place of 0.62
     - global routing overflowed; dropped
   * - with every gate's reset term in its enable: placement density 0.62, then 0.68
     - global routing overflowed, 23,452 and 25,516 tracks, tightest at 206 and 228% at the
       north-west pair's lower right corner; dropped
   * - the same at 0.62 with global routing allowed to end in overflow (26,150 tracks)
     - six calls of the detailed router, 246 shorts left, extraction stopped; dropped
   * - the gated branches built without a non-default rule (the tap's tree keeps its own on
       its root)
     - global routing 14,185 tracks, tightest gcell 130% (1.9% of the die over 100%), and the
       detailed router's passes 2,881, 691, 536, 315, 234, 13, 10 faults: kept

The cause was the tree builder's non-default rule. It gives the root net of every tree it
builds double spacing, and with some 110 gated branches built as trees of their own, 110 more
such nets crossed the core, from each gate to its first buffers, where release 1.1 had four. Built
without it, the gated branches took global routing back to 14,185 tracks of overflow and the
detailed router's first pass to 2,881 faults, which it cut to 10 in six passes.

Before that was found, one layout routed the top in about an hour of detailed routing, to no
fault, where release 1.1 took a few minutes. Its routed repair of setup changed 8 cells, and the one call of the
router after it left 14 shorts along the state memory's pin row, which stopped the extraction.
The repair stage now calls the router again while faults remain, up to three times.
