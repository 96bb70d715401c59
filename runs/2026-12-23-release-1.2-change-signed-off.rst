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

Two-cycle path checker in CI and sign-off (commit 01a3b18)
------------------------------------------------------------

The checker of the loop sequencer's two-cycle paths had been bound only by ``make
multicycle-check``, which no automatic run called. ``make ci`` and ``make signoff`` now run it on
every run of the bench of the closed RTL (11 runs) and of the late change's patched copy (12),
and the verdict step lists both. The check also fails on a run without the checker's closing line
and on runs that count no magnitude load or capture. On this machine (4 threads):

.. code-block:: text

   PASS two-cycle paths: 11 runs, 282 magnitude loads, 143 captures, 0 failures   (17 s)
   PASS two-cycle paths: 12 runs, 282 magnitude loads, 143 captures, 0 failures   (26 s, patched copy)

``make multicycle-check-bad`` fails the copy whose discriminator also loads in the dump state
(``FAIL workload: ... MULTICYCLE FAIL ... loads the discriminator (1) ... one cycle after a
magnitude load``) and the verdict over the ``pages`` and ``sleep`` runs alone (``FAIL: the runs
count 0 magnitude loads and 0 captures, so nothing was checked``).

``make ci`` in two fresh worktrees with an empty ``HOME`` and ``CI_THREADS=4``, side by side
with other runs:

- commit 01a3b18 with that broken line in ``rtl/loop_sequencer.sv``: every step before the checker passed (the
  sign-off command's function checks with mutants on both levels, the flow, equivalence,
  floorplan and early checks, the four-state simulation and the late change's function checks);
  ``multicycle-check`` then failed five runs (workload, restart, pages, spi_frames, bump) and
  ``make ci`` ended with exit 2, after 37 minutes;
- commit 7cc2484 as committed (01a3b18 and the late change's recorded figures): every step passed, both checker runs included (``PASS two-cycle paths: 11 runs``
  and ``12 runs``), exit 0, after 39 minutes.

Clean sign-off of release 1.2 (commit 8dd134c)
-----------------------------------------------

``make signoff`` in a fresh worktree of commit 8dd134c, with an empty ``build/`` and an empty
``HOME``. It rebuilt the partition, the closed top and the late change, which came out as in the
runs above, ran the three whole sign-off runs and the project's checks:

.. code-block:: text

   track_pair: SIGNOFF PASS track_pair: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   tiller_rlr: SIGNOFF PASS tiller_rlr: 30 passed; not applicable: lock, frozen, rebuilt, faults
   tiller_rlr_eco: SIGNOFF PASS tiller_rlr_eco: 31 passed; not applicable: lock, rebuilt, faults
   flat-timing: pass          eco-flat-timing: pass
   clock-report: pass         eco-clock-report: pass
   ir-total: pass             eco-ir-total: pass
   check-pads: pass           eco-check-pads: pass
   em: pass                   eco-em: pass
   scan-shift: pass           eco-scan-shift: pass
   four-state: pass
   multicycle-check: pass     eco-multicycle-check: pass
   SIGN-OFF OF ALL THREE DESIGNS AND CHECKS: PASS

The lock check has nothing to compare in a bare worktree. Figures of that build:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - closed chip
     - late change
   * - setup, slow corner, func / shift (ns)
     - +0.512
     - +0.360 / +1.262
     - +0.288 / +1.270
   * - setup, typical / fast corner (ns)
     - +1.429 / +1.856
     - +2.002 / +2.429
     - +1.983 / +2.410
   * - hold, fast corner (ns)
     - +0.073
     - +0.058
     - +0.053
   * - flat timing, setup / hold (ns)
     -
     - +0.261 / +0.058
     - +0.251 / +0.053
   * - flat insertion / skew (ns)
     -
     - 3.044 / 0.519
     - 3.047 / 0.521
   * - static IR drop, levels added, VDD / VSS
     - 0.029% / 0.026%
     - 0.164% / 0.096%
     - 0.164% / 0.097%
   * - DC electromigration, worst
     - 7.1% (Metal1 cell pin)
     - 35.8% (Metal1)
     - 36.0% (Metal1)
   * - scan chains (flops)
     -
     - 3,057 to 3,058
     - 3,057 to 3,141
   * - power at the workload (mW)
     - 1.383
     - 10.961
     - 11.005
   * - mutants, all / control
     - 29/30, 14/20
     - 26/30, 20/20 (23/30 by the bench alone)
     - 26/30, 20/20 (23/30 by the bench alone)
   * - coverage, lines / branches
     - 100% / 100%
     - 99.3% / 99.0%
     - 99.3% / 99.0%

``make power-breakdown`` on the same build (typical corner, the workload's activity):

.. code-block:: text

   tiller_rlr                                top    3 pairs       chip
   total (mW)                              6.812      4.148     10.960
   clock network (mW)                      6.512      3.427      9.939
     tree cells (mW)                       4.669      2.140      6.809
       of them clock gates (mW)           0.3342     0.3049     0.6391
     register clock pins (mW)              1.843      1.287      3.130
   memories (mW)                          0.0008     0.0009     0.0016
   hold cells (mW)                        0.0021     0.0003     0.0023
   clock tree cells                         1694       1956       3650
     of them clock gates                     155        129        284
   hold cells (named hold*)                  577        114        691
   sign-off total 10.961 mW, breakdown -0.01 %

   tiller_rlr_eco: total 11.004 mW; clock network 9.984 (tree cells 6.842, of them clock gates
   0.641, register clock pins 3.142); sign-off total 11.005 mW

``make handoff`` on the same build wrote each design's GDS, LEF, Liberty at the three corners,
netlist, SPEF and the SDC of both modes, and the pad list matched both chip layouts (48 listed, 48
laid). ``make lockstep`` on the sources of 8dd134c ended LOCKSTEP PASS: every output and memory
of 1.1 and 1.2 equal in every cycle of the bench's eleven runs, the differing registers all in
the list of those not read then.

Review runs on the same build: ``make strict-antenna`` passed every gate under the ratio of 200
(worst 178.4 in the partition, 199.3 on a Metal4 gate in the north-east of both chips' cores), and
``make extra-drc`` passed the sign-off command's drc check with the kit's extra rules on both chips
(1,057 s and 1,087 s), with the same 667 markers inside the kit's pad cells, where a bond pad meets
its I/O cell, noted and not counted as in release 1.1.
