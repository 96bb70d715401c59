Clock trials of release 1.1
===========================

Release 1.0.1 closed with a flat skew of 0.588 ns against the requirements' 0.6 ns, an insertion
of 3.133 ns, about 900 cells named by hold repair at the top and up to 0.57 ns of hold delay on
the state memory's inputs. Release 1.1 set targets of 0.45 ns of skew, 3.2 ns of insertion, at
most 200 hold cells and at most 0.15 ns of hold delay on any memory input, with setup of at least
+0.10 ns. The trials below ran the top from floorplan to its final stage on the partition of
release 1.0.1, about two minutes each with 8 threads, and each was judged by the sign-off
command's slack, clocks and electrical checks, the project's flat timing and flat clock report
on that run's parasitics, and a count of the hold cells by what they drive. The pad ring moved
17.5 um inward in the first trial and stayed there. Figures are at the slow corner for setup,
skew and insertion, and at the worst corner for hold.

Causes found
------------

- **One leaf 0.35 ns late.** In release 1.0.1 a leaf buffer in the pair channel hung from a tree
  net 800 um to the west. The placement estimate gave its wire 0.09 pF and the route 0.42 pF, and
  the 8 registers behind it came at 2.96 ns against a spread of 2.52 to 2.74 ns. Most of the
  1.0.1 skew was that leaf.
- **Tree nets routed on the lower layers.** Nets such as ``clknet_6_3`` came out of routing with
  twice their estimated load, detoured round the state memory. Keeping every tree net that drives
  no register on Metal4 and Metal5 tightened the register spread from 0.40 to 0.25 to 0.38 ns.
  Putting every clock net there, the leaves included, made it worse (4_cts at -1.84 ns).
- **The core reset.** Repair strung the 3,806-pin reset net into 30 to 40 buffers that crossed
  the die twice, and that chain was the worst setup path in several trials (down to -0.30 ns).
  Each reset net of more than 16 register pins is now a balanced tree from the tree builder.
  Left free, its buffers were taken down to the smallest size and restrung (setup -4.48 ns and
  -5.87 ns in two trials), so its nets stay untouched until the antenna repair.
- **test_mode.** The flow's own constraints leave ``test_mode`` free, and its hold repair
  delayed the reset paths by 1 ns, which set off the restringing. It is now out of hold repair
  in the flow's constraints only; both signed-off modes hold it by case analysis.
- **Inputs driven at the clock edge.** ``scan_en``, ``scan_in`` and, in ``shift``, the sample and
  SPI inputs carried about 150 hold cells, one chain per branch. One chain at each pad, sized to
  0.35 ns of hold slack (0.25 ns left one path 0.026 ns short at sign-off), takes 35 to 45 cells.
- **Hold repair at the tree stage** fixed violations that the routed tree does not have, and
  added to those it does; it is gone, and hold is repaired on the global routes and after the
  detailed route.

The memories' lead
------------------

The state, survivor and deinterleaver memories need 0.85 to 1.04 ns of input hold at the slow
corner. Three ways of clocking them ahead of their registers were tried:

- hung on a tree net above their read registers' leaf, 0.6 to 0.8 ns ahead at the slow corner:
  the fast corner lead stayed near 0.25 ns, and each input kept one small hold buffer;
- with a branch of two buffers from the net that gives the most hold slack: the deinterleaver
  memories needed no hold delay at all, the survivor two inputs and the state memory some of its
  inputs (up to 0.36 ns), and the top needed 135 to 350 hold cells;
- with repeaters along the long branches, so that their delay would fall at the fast corner as
  the tree's does: the memories came later than their registers at the slow corner, 776 hold
  cells.

Every lead gave a flat skew of 1.2 to 1.6 ns, with the memories' clock pins counted as the
requirements count them, against their limit of 0.6 ns. The lead was dropped, and the memories
join their read registers' leaf as in release 1.0.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 12 18

   * - trial
     - setup (ns)
     - hold (ns)
     - insertion (ns)
     - skew (ns)
     - hold cells
     - note
   * - release 1.0.1
     - +0.150
     - +0.087
     - 3.133
     - 0.588
     - 903
     - record "Release 1.0.1"
   * - pad ring in, memories on a net above their leaf
     - +0.217
     - +0.017
     -
     -
     - 643
     - first trial
   * - reset trees, scan enable delay, upper nets on Metal4 and Metal5
     - +0.244
     - +0.059
     - 2.976
     - 1.173
     - 344
     - memories 0.8 ns ahead
   * - memories and pairs on two-buffer branches
     - +0.239
     - +0.014
     - 3.252
     - 1.858
     - 135
     - with input delays at the pads
   * - as above, reset trees untouched until the antenna repair
     - +0.251
     - +0.066
     - 3.240
     - 1.581
     - 344
     - commit 2032087
   * - memories on their read leaf again, pairs to the tree builder
     - +0.189
     - +0.059
     - 3.114
     - 0.541
     - 729
     - commit 06e5991, the release
   * - as above, repeaters on long routed clock wires
     - +0.116
     - +0.061
     - 3.219
     - 0.638
     - 
     - dropped
   * - as the release, each clock gate of 16 or more registers moved to their middle
     - +0.224
     - -0.009
     - 3.397
     - 0.517
     - 
     - dropped
   * - as the release, the flow's own 0.6 ns slew limit on data nets
     - -0.934
     - +0.018
     - 3.048
     - 0.611
     - 
     - dropped
   * - as above, the partitions' and memories' output nets held out of that repair
     - +0.056
     - +0.061
     - 3.440
     - 0.783
     - 
     - dropped, 6 threads

The last trial put a repeater on each load that a routed clock net reached more than 0.15 ns
after its driver. The one long net, on the page sync history's gated branch, kept 0.5 ns of wire
ahead of the repeater, whose sinks the placement had spread from the west edge to the cluster
centre, and the skew grew to 0.638 ns.

The sixth trial moved each clock gate that clocks 16 registers or more to the median place of its
registers before the tree was built, so that the page sync history's gated branch would start
beside its 259 registers. The skew fell to 0.517 ns, but the insertion rose to 3.397 ns (the
trunk's end moved from 1.22 to 1.56 ns at the slow corner, as the tree builder balanced the
rest to the longer gated branches), and one address input of the state memory missed hold by
0.009 ns at the fast corner.

The seventh trial went after the cause of the worst setup path, which starts at the loop
sequencer's ``state[3]`` and runs through minimum-size inverters and an ``and2_1`` with about
1 ns of slew on 160 to 205 fF. The kit's cells allow 2.5 ns, so the repair left them once the
path met its margin. With a flow-only slew limit of 0.6 ns on every data net of the core clock,
the placement's repair resized 550 cells and inserted 1,572 buffers (88 and 667 before), but
the pairs' read data outputs, which the partition's budget drives at the edge with slews above
the limit, got buffer chains into the arbiter (setup -0.934 ns), and the moved placement gave a
skew of 0.611 ns, over the requirements' 0.6 ns. An eighth trial held the partitions' and
memories' output nets out of that repair: the read paths stayed whole, but the placement moved
further, setup fell to +0.056 ns, two electrical items failed, the insertion rose to 3.440 ns and
the skew to 0.783 ns. It ran at 6 threads beside the release's review runs, and was dropped.

Both ran on the partition of the release build, at 8 threads, and were judged as above.

Left open
---------

The skew target of 0.45 ns is missed by 0.09 ns after three attempts at it (upper tree nets on
Metal4 and Metal5, repeaters on long routed clock wires, clock gates at their registers). The
latest registers are 17 flops of the page sync history behind a gated branch whose 259 sinks the
placement spread over 1 mm, and the earliest the decoder's branch registers at the east edge.
The hold cell target and the memory input target are missed because the memories' hold is met
by delay cells; the three ways of clocking the memories ahead broke the requirements' skew. All
three stand in ``signoff/pending`` with their figures. The worst setup path keeps its slow
minimum-size drivers: its slack of +0.189 ns meets the +0.10 ns target, and both attempts at its
cause (a flow-only slew limit, with and without the blocks' outputs) were dropped.
