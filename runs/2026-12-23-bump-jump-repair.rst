Bump-jumping repair: RTL change, new closed layout and late change
==================================================================

Runs of 2026-12-23 from commit 2eedccd on. Tops at 7 threads; the partition's layout is unchanged.

RTL change
----------

``rtl/loop_sequencer.sv``: a jump flag in bit 21 of record word 0. A bump jump clears both counts
and sets the flag; the next service leaves both counts as they are and clears it; a start clears
it and a wake keeps it. The model, case generator, bump case and the bench's bump run are the
reviewed copies.

- The sign-off command's bench check on the RTL before the change (with the new bump case): 15 of
  16 runs, the bump run failing with "channel 0 NEXT_VALID after the first late win is 0x7,
  expected 0x3", then "after the second late win is 0x3, expected 0x7" and "final CODE_FRAC is
  0x50000000, expected 0xcfffffff".
- After the change: lock, design and bench pass (16 of 16); coverage 99.3% lines, 99.0% branches;
  mutants 2 of 2 items (26 of 30 with the second bench, 23 by the bench alone, control 20 of 20).
- ``model/gen_cases.py`` regenerates every case unchanged, and the late change's patches apply.

Closed top, laid out anew
-------------------------

Each row is one layout (``make LEVEL=tiller_rlr THREADS=7 final``) judged by the sign-off
command's parasitics, slack, clocks and electrical checks and the project's clock report on those
parasitics.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - result
   * - 1
     - the flow of 8dd134c on the new RTL
     - setup +0.301, hold +0.000 ns; insertion 3.243, skew 0.629 ns: the sample distributor's
       gate drove 0.066 pF to a branch buffer 163 um away (0.51 ns), and that group set the
       balance target for all others
   * - 2
     - gated branches' first buffers beside their gates
     - insertion 3.294, skew 0.746 ns: the gate now hung on a leaf whose route went 855 um round
       the survivor memory, behind a balance buffer at the far end of that wire
   * - 3
     - a small part far from the rest of a gate's registers is split off; a group later than
       the balance target by 20 ps gives back its balance buffer
     - the incremental route after the balance still sent that leaf round the memory
   * - 4
     - a length hold on the tree's thick-layer nets
     - no change in the global routes
   * - 5
     - every net routed anew after the balance buffers and after their trim
     - insertion 3.247, skew 0.534 ns; clocks check failed on one buf_1 leaf (216 ps at the
       typical corner, limit 150)
   * - 6
     - clock tree buffers under buf_4 whose loads see over 0.22 ns become buf_4
     - clocks pass, insertion 3.187, skew 0.510 ns, setup +0.256, hold +0.050 ns; electrical
       failed: a 3.8 mm net round pair 2 read 3.32 ns of slew (limit 2.507), 1.13 ns in the
       flow's extraction, whose resistance for the longest routes is a third to two thirds of
       the sign-off command's
   * - 7
     - a wire length limit of 1.5 mm in the global route stage's repair
     - dropped: pair 2's read data outputs were routed 3.3 mm round pair 0 (449 fF, limit 300)
   * - 8
     - instead, the fix stage buffers the far loads of each net over 2.8 mm of routed wire
       (18 nets)
     - all four checks pass: setup +0.252, hold +0.050 ns; insertion 3.191, skew 0.512 ns
       (commit f7335af)

The sign-off command's whole run of try 8 with ``--record``: 29 checks passed, ``levels``
failed because the partition's whole run predated the RTL change; power 11.98 mW (10.96 at
8dd134c), cell area 566,256 um2, 23,877 synthesized cells.

Late change on the new closed top
---------------------------------

``make LEVEL=tiller_rlr THREADS=7 eco-layout eco-chip`` then ``eco-frozen``: 591 cells added, 69
removed, none moved (limit 921 of 30,709). The sign-off command's placement, frozen, parasitics,
electrical, slack and clocks checks pass: setup +0.235 ns, hold +0.049 ns. The project's clock
report: skew 0.515 ns and insertion 3.202 ns, 2 ps over the release target of 3.2 ns, at the
loop engine's read registers behind the first copy of their gate; the closed top has the same
registers at 3.191 ns. On the closed top's extracted routes about 20 balanced groups end up to
0.15 ns after the latest unbalanced group, a mend not yet tried.

Whole runs in sequence on commit 6b3e307
----------------------------------------

.. code-block:: text

   SIGNOFF PASS track_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tiller_rlr: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS tiller_rlr_eco: 31 passed; not applicable: rebuilt, faults, record

The ECO's run, with ``--record``: setup +0.235 ns, hold +0.049 ns, power 12.03 mW, 24,279
synthesized cells, cell area 580,810 um2.

The top's run wrote the same 15 figures as the run of try 8. ``make multicycle-check``: 11 runs,
288 magnitude loads, 146 captures, 0 failures; ``make eco-multicycle-check``: 12 runs, 0 failures.

A clean ``make signoff`` of commit 503d2d2 (its README commit 82181ee, on a new machine with an
empty build folder and ``HOME``) gave SIGNOFF PASS on all three designs and passed every project
check. The power breakdown on that build counted 731 hold cells at the top, over release 1.2's
target of at most 729; no other review run was made on that layout, which the runs below replace.

Clock balance on the extracted routes (commit 669dccd)
------------------------------------------------------

The global route stage balances the clock groups on the global routes. On the extracted detailed
routes of the closed top, the flow's own extraction at the routed repair stage read the latest
group without a balance buffer at 2.957 ns and the latest balanced group at 3.098 ns: the
balanced groups had overshot, and they set the insertion. The routed repair stage now gives back
the balance buffer next to the clock pin of each balanced group that ends more than 0.03 ns
after the latest group without one, routes the merged nets anew and then repairs setup.

.. code-block:: text

   5_2_repair: latest group without a balance buffer 2.957 ns (u_core.u_symbol_path.u_page_sync.u_history_gate_0.u_cell), latest balanced 3.098 ns; 28 of 221 balance buffers given back

The sign-off command's parasitics, slack, clocks and electrical checks pass on the result: setup
+0.381 ns (+0.252 before), hold +0.050 ns. The project's clock report on its parasitics:
insertion 3.063 ns (3.191 before) and skew 0.395 ns (0.512 before); the latest sinks are the pair
arbiter's ``bus_req[0]`` and the reset synchronizer of ``rx_en`` (3.063 ns), the earliest the pair
arbiter's ``rdata_q`` behind the read return gate (2.496 ns).

The late change laid on that top, with the change step as before:

.. list-table::
   :header-rows: 1

   * - try
     - change to the late change's flow
     - result
   * - 1
     - none
     - hold in shift mode at the fast corner -0.026 ns, ``scan_en`` to the new tail registers'
       ``SCE`` (5 endpoints); setup +0.163 ns. No stage of the change read hold at the fast corner
       alone: the change step repairs on the global routes with both corners loaded, and the
       routed repair reads the slow corner alone, where this path had +0.167 ns
   * - 2
     - a routed hold stage, ``5_3_hold``, at the fast corner alone, on the flow's constraints,
       margin 0.03 ns
     - the stage read +0.057 ns and repaired nothing. On this path the flow's extraction put
       the capture clock at 1.192 ns and the sign-off command at 1.306 ns, the data path alike
       (1.202 and 1.206 ns): a path from a chip input shares none of its clock path
   * - 3
     - the stage repairs with ``scan_en`` and ``scan_in`` 0.12 ns early
     - hold +0.045 ns, but setup -0.240 ns from ``req_addr[3]`` to ``rd_data[2]`` (+0.245 ns in
       try 1): the stage had routed every one of the change's 809 touched nets anew, and the read
       path took longer routes
   * - 4
     - only the nets that the repair changes lose their wires (2 hold buffers, 1 resize)
     - placement, frozen, parasitics, electrical, slack, clocks and routing pass: setup
       +0.163 ns, hold +0.047 ns; insertion 3.092 ns, skew 0.418 ns; 571 cells added, 69
       removed, none moved (limit 920)

The worst setup path of the change runs from the core reset's synchronizer to pair 0's ``rst_n``
(+0.163 ns), through the rebuilt reset logic.

Whole runs on commit 669dccd, with ``--record``, in one build:

.. code-block:: text

   SIGNOFF PASS tiller_rlr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   figures: synth_cells=23877 cell_area_um2=5.6612e+05 power_mw=11.81 setup_slack_ns=0.38097 hold_slack_ns=0.050366
   SIGNOFF PASS tiller_rlr_eco: 30 passed; not applicable: lock, rebuilt, faults, record
   figures: synth_cells=24279 cell_area_um2=5.8076e+05 power_mw=11.848 setup_slack_ns=0.16254 hold_slack_ns=0.047172

The lock check had nothing to compare in that worktree. The figures are in ``runs/signoff.csv``
(commit 66b4e6b).

Hold cells: a trial dropped
---------------------------

``make power-breakdown`` on that build counts 744 hold cells at the top (731 on the layout before
the balance mend), against release 1.2's target of at most 729. The hold stage gives back a
chain's cells while the chain keeps 0.08 ns of hold at the fast corner on the flow's extraction,
whose worst hold read +0.059 ns where the sign-off command read +0.050 ns. With 0.05 ns kept, the
stage gave back 610 cells instead of 568 (about 702 left) and the top's sign-off slack and
electrical checks passed with hold +0.042 ns; but the late change laid on that top failed setup by
2.236 ns and recovery by 0.726 ns: the rebuilt reset logic's net from the core reset's
synchronizer was buffered by the limit repair into a chain of over 25 buffers. The trial was
dropped; the top keeps 0.08 ns and 744 hold cells, and the miss stands in ``signoff/pending``.

Review runs on the build of the whole runs
------------------------------------------

``make power-breakdown`` (typical corner, the workload's activity):

.. code-block:: text

   tiller_rlr                                top    3 pairs       chip
   total (mW)                              7.661      4.148     11.808
   clock network (mW)                      7.507      3.427     10.934
     tree cells (mW)                       5.664      2.140      7.804
       of them clock gates (mW)           0.3248     0.3049     0.6297
     register clock pins (mW)              1.843      1.287      3.131
   memories (mW)                          0.0008     0.0009     0.0016
   hold cells (mW)                        0.0022     0.0003     0.0025
   clock tree cells                         1853       1956       3809
     of them clock gates                     150        129        279
   hold cells (named hold*)                  744        114        858
   sign-off total 11.810 mW, breakdown -0.01 %

   tiller_rlr_eco: total 11.847 mW; clock network 10.973 (tree cells 7.830, of them clock gates
   0.632, register clock pins 3.143); 744 hold cells at the top; sign-off total 11.848 mW

- ``make strict-antenna``: every gate under the ratio of 200; worst 178.4 in the partition and
  199.9 on both chips (Metal4, a gate at 1558.99 1333.01 um).
- ``make extra-drc``: the sign-off command's drc check with the kit's extra rules passes on the
  closed chip (995 s) and on the late change, with the 667 markers inside the kit's pad cells,
  where a bond pad meets its I/O cell, not counted.
- ``make handoff-views``: every design's GDS, LEF, Liberty at three corners, netlist, SPEF and the
  SDC of both modes; the pad list matched both chips' layouts (48 listed, 48 laid).
- ``make lockstep`` (release 1.1 against the current RTL on the bench's runs): LOCKSTEP FAIL, every
  one of its 53 differences in the bump run, the first in the state memory at cycle 134,078 of
  that run. Release 1.1 has the bump-jumping fault that this repair mends, and the bump run is
  the case written for it; which service writes that first differing word was not traced. Every
  other run is equal in every cycle.

Clean sign-off of commit 66b4e6b
--------------------------------

``make signoff`` in a fresh worktree of commit 66b4e6b, with an empty ``build/`` and an empty
``HOME``, from 20:59 to 21:49. Its partition, closed top and late change came out byte for byte
as in the build of the whole runs above (the DEFs and chip GDS have the same digests), so the
review runs above stand for this build too.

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
     - +0.381 / +1.092
     - +0.163 / +1.136
   * - setup, typical / fast corner, func (ns)
     - +0.767 / +0.914
     - +1.879 / +2.312
     - +1.881 / +2.314
   * - hold, fast corner, both modes (ns)
     - +0.073
     - +0.050
     - +0.047
   * - flat timing, setup / hold (ns)
     -
     - +0.381 / +0.051
     - +0.140 / +0.048
   * - flat insertion / skew (ns)
     - pairs' own trees 1.010 to 1.208
     - 3.063 / 0.395
     - 3.092 / 0.418
   * - static IR drop, levels added, VDD / VSS
     - 0.029% / 0.026%
     - 0.185% / 0.129%
     - 0.186% / 0.131%
   * - DC electromigration, worst
     - 7.1% (Metal1 cell pin)
     - 20.7% (Metal1 cell pin)
     - 20.7% (Metal1 cell pin)
   * - scan chains (flops)
     -
     - 3,057 to 3,058
     - 3,057 to 3,141
   * - logic cells (synthesized cells)
     - 11,629 (12,067)
     - 23,252 (23,877)
     - 23,622 (24,279)
   * - power at the workload (mW)
     - 1.383
     - 11.810
     - 11.848
   * - mutants, all / control
     - 29/30, 14/20
     - 26/30, 20/20
     - 26/30, 20/20
   * - coverage, lines / branches
     - 100% / 100%
     - 99.3% / 99.0%
     - 99.3% / 99.0%

The late change's flat setup, +0.140 ns, runs from the core reset's synchronizer through the
rebuilt reset logic into pair 0 to the enable of a channel's accumulator gate, whose reset term
opens the gate; its own run's worst (+0.163 ns) is the same path to pair 0's ``rst_n`` pin.
