Release 1.2: the late change closed, the two-cycle path check in CI and sign-off
==================================================================================

Runs of 2026-12-23 from commit 01013d9 on, on a new build machine with an empty build folder.
Every stage was built anew from the committed sources (the partition at 8 threads, the tops at
7).

Rebuild of the closed layouts
-----------------------------

The partition and the closed top came out as on the earlier machine: the top's hold stage took
back the same 312 of 889 hold cells (577 left). The partition's whole run gave SIGNOFF PASS
(30 passed; setup +0.512 ns, hold +0.073 ns, power 1.383 mW) and the top's whole run SIGNOFF PASS
(31 passed, the record check included: setup +0.360 ns, hold +0.058 ns, power 10.961 mW), the
figures of commit 56eca6c.

The top's flat clock report (``make LEVEL=tiller_rlr THREADS=7 clock-report``, slow corner, the
whole run's parasitics), the first on the layout of 56eca6c:

.. code-block:: text

   group       sinks early_min  late_max   nom_min   nom_max
   flops        4125     2.354     3.044     2.506     2.873
   srams           4     2.469     2.880     2.627     2.717
   pair_flat       3     2.469     3.038     2.628     2.867
   Insertion 3.044 ns (limit 3.500), skew 0.519 ns (limit 0.600), nominal skew 0.367 ns

The latest sinks are the loop filter's ``filter_p`` registers behind the first copy of their
gate (3.044 ns), the earliest the CORDIC's behind the rotate gate (2.354 ns).

Late change
-----------

The try numbers go on from the record of 2026-12-22 (tries 1 to 3). Each row is one layout of
the change (``make LEVEL=tiller_rlr THREADS=7 eco-layout eco-chip``) on the closed top above.

.. list-table::
   :header-rows: 1

   * - try
     - change to the change step
     - result
   * - 4
     - the buffers that shared each split gate's enable and test enable among its copies are
       recorded before the netlist update, and those that it removed are created again on their
       closed places and nets (2 of 102 had been removed)
     - flow's routed setup -1.142 ns: 40 buffers strung on the sample FIFO's read reset. The
       update rebuilt that reset's OR gate and took one input from a copy of the signal 900 um
       west of the reset tree that the gate drives; the repair then buffered the whole way
       across, every segment short for the reset net's noise rule
   * - 5
     - each new gate takes each input from the nearest copy of its signal in the closed buffer
       trees; new cells outside the extractor start at the place of the removed cell whose net
       they drive and move to the mean place of their pins
     - flow's routed setup -0.101 ns: the core reset's rebuilt logic ahead of the reset tree had
       been taken for the register bank's read path, since it reaches bank registers, and placed
       in the extractor's region
   * - 6
     - a new gate belongs to the read path only when every register that it reaches is the
       bank's or the extractor's
     - subset sign-off (slack, electrical, clocks, frozen, placement) PASS, setup +0.304 ns,
       hold +0.051 ns; the whole run with ``--record`` gave SIGNOFF PASS (31 passed). The
       project's flat clock report on it failed: insertion 3.823 ns, skew 1.731 ns
   * - 7
     - the new tail gate hangs on the clock net of the closed gate whose registers lie nearest
       (the head's assembly gate) with as many buffer levels below it (three); flops on the
       free tree take a leaf that clocks flops
     - flat clock insertion 3.146 ns, skew 0.620 ns: the page count's new third bit
   * - 8
     - a few new sinks (at most eight, where there is room) join their gate's own leaves
     - subset sign-off PASS, setup +0.288 ns, hold +0.053 ns; flat clock insertion 3.047 ns,
       skew 0.521 ns
   * - 9
     - nets that the change step creates for clock pins are clock nets
     - the same figures; the clock report now names each latest sink's gate

In try 6 the tail gate sat on a leaf eight buffer levels below the extractor's branch, since the
netlist update had hung it there, so its 80 registers came 0.8 ns after the head's; and
``long_form`` and ``sar[20]`` had been put on the message gate's own clock net, a gate's latency
above the leaves (1.921 ns). The sign-off command's clocks check passed both; the project's flat
clock report, with the requirements' limits, did not.

The change's whole run (``signoff run signoff/tiller_rlr_eco.toml -j 7 --record``) on the layout
of try 9 (commit 3c7bd83):

.. code-block:: text

   SIGNOFF PASS tiller_rlr_eco: 31 passed; not applicable: rebuilt, faults, record
   figures: bench_samples_per_kcycle=116.91 synth_cells=24826 cell_area_um2=5.754e+05
            power_mw=11.005 setup_slack_ns=0.28845 hold_slack_ns=0.053282
   PASS  frozen       6 of 6 items passed (99 cells removed, none moved, at most 909)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed (all: 76.7% by the design's own bench alone)
   PASS  coverage     lines 99.3%, branches 99.0% by the design's own bench alone

