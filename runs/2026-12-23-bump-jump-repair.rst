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

Not yet run on the new layout: a clean ``make signoff``, extra DRC, strict antenna, power breakdown, hand-off and lock-step.
