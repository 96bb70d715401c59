Clean sign-off of release 1.1
=============================

Run: ``make signoff`` in a fresh clone of commit b539607, with an empty ``build/`` and no other
folder beside the clone, on 8 threads for every layout stage. It took 97 minutes, the first 35
of them beside a layout trial of 6 threads on the same machine. The target built the partition
to GDS, its fill and its views, the closed top and the ECO on it to chip GDS, ran the sign-off
command on each of the three, ran every project check on both chip databases, and ended with
``signoff-verdict``:

.. code-block:: text

   track_pair: SIGNOFF PASS track_pair: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   tiller_rlr: SIGNOFF PASS tiller_rlr: 30 passed; not applicable: lock, frozen, rebuilt, faults
   tiller_rlr_eco: SIGNOFF PASS tiller_rlr_eco: 31 passed; not applicable: lock, rebuilt, faults
   flat-timing: pass
   clock-report: pass
   ir-total: pass
   check-pads: pass
   em: pass
   scan-shift: pass
   four-state: pass
   eco-flat-timing: pass
   eco-clock-report: pass
   eco-ir-total: pass
   eco-check-pads: pass
   eco-em: pass
   eco-scan-shift: pass
   SIGN-OFF OF ALL THREE DESIGNS AND CHECKS: PASS

The lock check had nothing to compare in a bare clone. The record check passed on all three
against ``runs/signoff.csv`` of release 1.0.1; the figures that moved were then recorded anew
from this build (see below).

Timing
------

Setup and hold slack from the sign-off command's slack check, every mode and corner, in ns:

=================  ========  ========  ========  ========  ========  ========
                   partition           closed chip         ECO
-----------------  ------------------  ------------------  ------------------
mode, corner       setup     hold      setup     hold      setup     hold
=================  ========  ========  ========  ========  ========  ========
func, slow         +0.553    +0.276    +0.189    +0.211    +0.189    +0.222
func, typical      +0.798    +0.129    +1.973    +0.132    +1.972    +0.136
func, fast         +0.947    +0.045    +2.391    +0.059    +2.389    +0.059
shift, slow        +7.125    +0.276    +1.683    +0.211    +1.685    +0.222
shift, typical     +7.370    +0.129    +2.555    +0.132    +2.556    +0.136
shift, fast        +7.518    +0.045    +3.005    +0.059    +3.006    +0.059
=================  ========  ========  ========  ========  ========  ========

The project's flat timing, both levels with each pair's own parasitics:

.. code-block:: text

   closed chip  func slow  setup 0.189 ns, hold 0.211 ns     ECO  func slow  setup 0.189, hold 0.222
                func fast  setup 2.343 ns, hold 0.045 ns          func fast  setup 2.341, hold 0.045
                shift slow setup 1.687 ns, hold 0.211 ns          shift slow setup 1.690, hold 0.222
                shift fast setup 3.007 ns, hold 0.045 ns          shift fast setup 3.007, hold 0.045

The worst top path at the slow corner runs from the loop sequencer's ``state[3]`` to
``filter_p[7]``: an ``inv_1`` on 161 fF (1.01 ns of slew) and an ``and2_1`` on 205 fF (1.05 ns).
Release 1.0.1's worst path started at the same register and ended at ``mul_b[3]``. The slack
meets the +0.10 ns target; the drivers' size is left as it is (see the clock trials).

Clock
-----

The project's flat clock report at the slow corner, the pairs by their routed trees:

.. code-block:: text

   group       sinks early_min  late_max   nom_min   nom_max
   flops        4090     2.405     3.114     2.560     2.940
   latches         2     2.444     2.770     2.601     2.613
   srams           4     2.480     2.978     2.639     2.810
   pair_pins       3     1.520     1.788     1.629     1.677
   pair_flat       3     2.480     2.921     2.639     2.756
   Trunk end clkbuf_0__00344_/X at 1.056 to 1.224 ns
   Insertion 3.114 ns (limit 3.500), skew 0.541 ns (limit 0.600), nominal skew 0.380 ns

The ECO gives 3.119 ns and 0.543 ns. Each pair's own latency, its pin to its registers, is 0.96
to 1.13 ns (nominal 1.01 to 1.08 ns) against the plan's budget of 1.15 ns. Timed by the pair's
Liberty view instead of its routed tree, the pairs' registers come at 2.450 to 2.815 ns: the view
gives 0.03 ns less early and 0.11 ns less late than the routed tree, which the top's tree, built
to the view, leaves inside the flops' own spread.

Hold delay at the memories' inputs, fast corner (``flat_timing.func-fast.memories.txt``):

.. code-block:: text

   memory                                               inputs   hold ns  padded   most ns   mean ns
   u_core.g_pair[0..2].u_pair/u_port.u_code.u_macro        43     0.045       9     0.261     0.164
   u_core.u_loop_engine.u_state.u_macro                   139     0.116     139     0.526     0.457
   u_core.u_symbol_path.u_deint_a.u_macro                  72     0.090      72     0.537     0.344
   u_core.u_symbol_path.u_deint_b.u_macro                  72     0.081      72     0.521     0.386
   u_core.u_symbol_path.u_survivor.u_macro                 74     0.078      74     0.651     0.448

Power
-----

``make power-breakdown`` on this build, at the workload's activity of each chip's sign-off run,
typical corner:

.. code-block:: text

                                 closed chip                     ECO
                                 top     3 pairs  chip           top     3 pairs  chip
   total (mW)                    25.196  19.873   45.069         25.220  19.873   45.093
   clock network (mW)            25.016  18.861   43.877         25.039  18.861   43.900
     tree cells (mW)              7.797   5.158   12.955          7.815   5.158   12.973
     register clock pins (mW)    17.219  13.703   30.922         17.224  13.703   30.928
   hold cells (mW)               0.0022  0.0001   0.0023         0.0022  0.0001   0.0023
   clock tree cells                 896    1371     2267            920    1371     2291
   clock tree cell area (um2)   21651.2 17423.7  39074.9        22739.9 17423.7  40163.6
   hold cells (named hold*)         729      84      813            729      84      813
   hold cell area (um2)         10314.9   794.7  11109.6        10314.9   794.7  11109.6
   sign-off total 45.037 mW (closed), 45.060 mW (ECO); breakdown +0.07 %

On a release 1.0.1 build (commit 1b73ebf, see below) the same target gave 45.059 mW (ECO
45.078), a clock network of 43.911 mW (tree cells 12.989, register clock pins 30.922), 3.3 uW in
hold cells, 2,294 clock tree cells of 40,510 um2 (ECO 2,318, 41,599 um2), and 987 hold cells in
all levels, 903 of them at the top in 12,545 um2 (ECO 983, 899 at the top in 12,479 um2).

Size, grid and the ECO
----------------------

.. code-block:: text

   cells          partition 12,453 logic; top 25,980 logic, 33,108 placed; ECO 27,032, 34,200 placed
   cell area      partition 285,020 um2; top 542,012 um2; ECO 561,680 um2
   wire length    partition 686,109 um; top 2,315,457 um; ECO 2,440,519 um
   IR drop        top 0.480% VDD, 0.252% VSS; levels added 0.516% VDD, 0.289% VSS
   EM             worst 59.8% of the Metal1 limit (a buf_2 pin), rails 37.3%, 0 branches unmatched
   scan chains    closed 3044/3045/3045/3045, ECO 3044/3045/3127/3127, shift passes
   ECO            1,191 cells added, 99 removed, 0 resized, 0 moved (at most 993 of 33,108);
                  1,826 nets routed anew

The ECO's frozen list of removed cells was written by ``make eco-frozen`` from the ECO's own
change list on this configuration, and the rebuild at 8 threads removed the same 99 cells.

Review runs on the same build
-----------------------------

Side by side after the verdict step, on the same build:

- ``make extra-drc`` (the sign-off command's drc check with the kit's extra rules, 4 cores):
  the closed chip passed, 3 of 3 items, in 1,749 s, and the ECO passed, 3 of 3 items, in 1,740 s. Pad.dR, the
  recommended 25 um from a bond pad opening to the seal ring, no longer fires: the pad ring
  stands 17.5 um further in than in release 1.0.1, where all 48 openings stood 7.7 um from it.
  The run notes 667 markers inside the kit's pad cells where a bond pad meets its I/O cell
  (Pad.fR on Metal2 to TopMetal2), not counted, as in release 1.0.1.
- ``make strict-antenna``: no gate reaches the limit of 200; the worst cumulative ratios are
  194.4 in the partition (415 s), 199.5 on the closed chip (1,342 s) and 199.5 on the ECO
  (1,404 s), each on Metal4 (release 1.0.1: 194.4, 199.4, 199.4).
- ``make handoff`` wrote the GDS, LEF, Liberty at three corners, netlist, SPEF and an SDC per
  mode of the partition, the closed chip and the ECO, and the pad lists of both chips matched
  their layouts (48 listed, 48 laid).
- ``make power-breakdown``, above.
- The chip picture and the ECO region's picture in ``doc/images`` were drawn anew from this
  build's GDS.

The partition's fill, its own DRC with the extra rules and its LVS ran in its whole sign-off run
above, on the filled GDS. The chips' regular DRC, with the density rules, passed in their whole
runs.

Release 1.0.1 rebuilt
---------------------

``make signoff`` in a fresh clone of commit 1b73ebf, with an empty ``build/``, on the same machine
after the runs above (4,993 s, with no other run beside it): SIGNOFF PASS on
all three designs with 29, 30 and 31 checks passed, every project check passed, and the verdict
step passed. Its flat clock report (insertion 3.133 ns, skew 0.588 ns), flat timing (setup
+0.150 ns, hold +0.045 ns) and memory table (``u_state`` padded up to 0.567 ns) equal release
1.0.1's record, so the before column of the README's table comes from this build.

Continuous integration
----------------------

``.ci/run`` in another fresh clone of commit b539607, with an empty ``HOME``, passed in 1,309 s
beside the review runs and two layout trials.
