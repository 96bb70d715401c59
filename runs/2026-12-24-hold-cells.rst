Hold cells at the top brought under release 1.2's target
=========================================================

Runs of 2026-12-24 on the RTL of the bump-jumping repair. The flow changes are commits 930bbb0
(the closed top's hold stage) and b12bd73 (the late change's setup repair on global routes), and
b7ec83f writes the late change's moved-cell goal anew. The top and the late change were laid out
at 7 threads, the partition at 8, as in ``make signoff``.

The miss
--------

The clean ``make signoff`` of d3cf28b counted 744 hold cells at the top (``make
power-breakdown``): 701 placed by hold repair and 43 delay cells at the pads of the inputs that
the tester drives at the clock edge. Release 1.2's target is at most 729.

What the hold cells pad
-----------------------

Each hold cell of that layout was followed to the pins that it feeds, and each chain of them was
timed on the sign-off command's fast-corner parasitics (a script of the session, not kept). Of
the 701, 417 lead only into memory inputs (231 ``A_DIN``, 143 ``A_BM``, 37 ``A_ADDR``, the rest
enables), and 58 only into scan enable pins. The hold stage's give-back had never touched the 94
chains that lie on a path from a chip input: they held 188 cells, many with 0.4 to 1.5 ns of hold
in hand (one chain of six delay cells on the scan enable's tree read +1.43 ns). The give-back
kept them because, when an earlier trial shortened them too, 11 scan enable pins missed hold at
sign-off's shift mode by up to 0.03 ns.

That miss has a known cause: the flow's extraction reads the clock tree's long wires early, so a
path from a chip input, which shares none of its capture clock's path, reads its hold about
0.114 ns too well in the flow; the late change's hold stage already allows 0.12 ns for it. The
shift mode's constraints and the flow's read the same slack on these chains (on the sign-off
parasitics, the two agreed on every chain to within 0.001 ns), so the shift mode was not the
cause. Judged with that allowance and 0.08 ns kept, the sign-off command's own parasitics gave
room to take back about 135 of the 188 cells.

A first try read the inputs 0.12 ns early and gave those chains back like the others. It took
back 708 cells (568 before) and left hold at -0.023 ns on the flow's extraction (-0.143 ns with
the allowance), on a scan enable pin of the loop sequencer. The chain that fed it had given back
two cells of 0.31 and 0.25 ns, and then the chain ahead of it, a delay cell of 0.40 ns, read its
worst path at +0.517 ns instead of about +0.23 ns: after a removal, the merged net keeps the
extracted wires of only one of its parts, and the delay cell behind it read 0.67 ns where the
routed net gives 0.41 ns. The timer was up to date (a full update gave the same figure); the
parasitics were not.

The change
----------

The hold stage (930bbb0) gives back in rounds. In each round every chain is timed on freshly
extracted wires with the edge inputs 0.12 ns early; a chain gives back its cells of least delay
while its worst hold keeps 0.08 ns, but only if no chain sharing a path with it (its first cell's
fan-in or its last cell's fan-out) has given back cells in the same round. The merged nets are
routed again, antennas repaired, and the next round extracts anew. On the layout of the current
RTL:

.. code-block:: text

   5_3_hold: before, worst hold slack 0.070 ns at the fast corner
   5_3_hold: round 1, 471 hold chains, 629 hold cells taken back, 66 chains waiting
   5_3_hold: round 2, 374 hold chains, 86 hold cells taken back, 6 chains waiting
   5_3_hold: round 3, 329 hold chains, 4 hold cells taken back, 1 chains waiting
   5_3_hold: round 4, 328 hold chains, 0 hold cells taken back, 0 chains waiting
   5_3_hold: 719 hold cells taken back in all
   5_3_hold: after, worst hold slack 0.059 ns at the fast corner

593 hold cells remain at the top (550 placed by hold repair, 43 at the edge inputs' pads): 398
lead only into memory inputs (221 ``A_DIN``, 140 ``A_BM``, 37 ``A_ADDR``) and 10 only into scan
enable pins. The sign-off command's slack, electrical and clocks checks of the top passed with
setup +0.388 ns and hold +0.046 ns.

The late change on that top
---------------------------

The late change laid on the new top missed setup by 0.58 ns after its routed setup repair. The
path is the rebuilt reset logic's, from the core reset's synchronizer to the decoder's
``g_acs[27]`` registers (a recovery check). The limit repair had strung 15 to 17 buffers along
its route of about 0.8 mm. Its log names the cause: "Found 26 net(s) ahead of set or reset pins
or into blocks that switching neighbours could flip". It buffers such nets every 50 to 100 um
against coupling. The setup repair on the global routes after it mended the same string on the
layout of d3cf28b (+0.033 ns) and did not on this one (-0.826 ns). This is the trial of the
earlier session that failed by 2.2 ns.

A stronger inverter at the head of that route (inv_16 for the inv_1 that the update placed
beside the synchronizer) did not help (-0.613 ns on global routes): the string stayed. The change
step now (b12bd73) takes the new buffers on paths that still fail after the setup repair on global
routes out, and repairs setup again from the unbuffered nets: 39 buffers came out, and setup on
the global routes reached +0.429 ns. The change step adds 577 cells (569 on d3cf28b's top), its
routed setup repair 38 more (-0.045 to +0.278 ns on the flow's extraction) and its hold stage 2:
617 added in all (571 on d3cf28b's top), the same 69 removed, none moved. ``make eco-frozen`` then gave the moved-cell goal as at most 916 of
30,547 cells (920 of 30,697 before), with the same 69 removed cells. The sign-off command's slack,
electrical, clocks, frozen and placement checks of the late change passed with setup +0.319 ns
and hold +0.042 ns.

Whole runs
----------

``make signoff-run`` and ``make eco-signoff-run`` with ``SIGNOFF_FLAGS=--record`` on the layouts
of b12bd73's flow, side by side at 7 jobs each (20:30 to 21:12 UTC), with the lock beside the
worktree:

.. code-block:: text

   SIGNOFF PASS tiller_rlr: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... power_mw=11.803 period_ns=7.142 setup_slack_ns=0.38774 hold_slack_ns=0.045784 ...
   SIGNOFF PASS tiller_rlr_eco: 31 passed; not applicable: rebuilt, faults, record
   figures: ... power_mw=11.853 period_ns=7.142 setup_slack_ns=0.31921 hold_slack_ns=0.041758 ...

Their figures are in ``runs/signoff.csv`` (commit b40a627). Setup at the typical and fast corners:
top +1.885 / +2.318 ns, late change +1.876 / +2.308 ns; shift mode at the slow corner +1.149 /
+0.983 ns. Mutants passed on both (76.7% by the design's bench alone at the top; the survivors
are those listed in the README), coverage and gate-level simulation passed.

The project's checks on the same build:

.. code-block:: text

   top:    Flat func slow ... setup 0.385 ns, hold 0.168 ns; func fast ... hold 0.046 ns
           Insertion 3.068 ns (limit 3.500), skew 0.385 ns (limit 0.600)
           drop total VDD 0.185%, VSS 0.130%; EM PASS: worst 28.3% of the limit (Metal1 cell pin)
   change: Flat func slow ... setup 0.298 ns; func fast ... hold 0.042 ns
           Insertion 3.119 ns, skew 0.429 ns (0.415 ns with the pairs' own trees)
           drop total VDD 0.186%, VSS 0.130%; EM PASS: worst 28.4% of the limit

The worst EM figure rose from 20.7% to 28.3%, on a Metal1 pin of a NAND gate at (405, 1157) um.
The most added hold delay on a memory input at the fast corner (flat timing): state 0.723 ns,
deinterleavers 0.524 / 0.538 ns, survivor 0.510 ns, each pair's code memory 0.252 ns.

``make power-breakdown`` on that build:

.. code-block:: text

   tiller_rlr                                top    3 pairs       chip
   total (mW)                              7.655      4.148     11.802
   hold cells (named hold*)                  593        114        707
   hold cell area (um2)                   9358.7      990.7    10349.3
   register clock pins (mW)              1.843      1.287      3.131
   tiller_rlr_eco: hold cells (named hold*) 593 at the top; register clock pins 3.143 mW

Clean make signoff
------------------

``make signoff`` in a fresh worktree of commit b40a627, with an empty ``build/`` and an empty
``HOME`` and the lock beside the worktree before the run started, from 21:13 to 22:47 UTC, while
the review runs below shared the machine:

.. code-block:: text

   track_pair: SIGNOFF PASS track_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tiller_rlr: SIGNOFF PASS tiller_rlr: 31 passed; not applicable: frozen, rebuilt, faults
   tiller_rlr_eco: SIGNOFF PASS tiller_rlr_eco: 32 passed; not applicable: rebuilt, faults
   flat-timing: pass ... eco-multicycle-check: pass (16 project checks)
   SIGN-OFF OF ALL THREE DESIGNS AND CHECKS: PASS

The lock and record checks passed on all three. Its top and late-change DEFs and the chip GDS have
the same digests as those of the whole runs' build, and its figures are those above: setup
+0.388 / +0.319 / +0.512 ns, hold +0.046 / +0.042 / +0.073 ns, power 11.80 / 11.85 / 1.38 mW,
flat insertion 3.068 / 3.119 ns, skew 0.385 / 0.429 ns, IR drop of both levels 0.185% / 0.130%
(late change 0.186% / 0.130%), EM worst 28.3% / 28.4%. Mutants: top 26 of 30 (control 20 of
20), late change 26 of 30 (control 19 of 20: the control mutant of ``staged_slot`` without its
reset was left undecided, as in the clean run of c1bc027), partition 29 of 30 (control 14 of
20). The two-cycle path checks: 11 and 12 runs, 0 failures. Bench runs took 92, 97 and 133 s.

``make power-breakdown`` on that build: 593 hold cells at the top (9,358.7 um2) on the closed
chip and 593 under the late change; register clock pins 3.131 / 3.143 mW; totals 11.802 /
11.852 mW.

Review runs
-----------

On the build of the whole runs, whose layouts the clean run reproduced:

- ``make strict-antenna``: every gate under the ratio of 200; worst 178.4 in the partition and
  199.9 on both chips (Metal4, a gate at 1558.99 1333.01 um), as before.
- ``make extra-drc``: the closed chip passes with the kit's extra rules (2,392 s), the 667
  markers inside the kit's pad cells, where a bond pad meets its I/O cell, not counted.
  The late change passes too (2,799 s), with the same 667 markers not counted.

Not run on this layout: ``make handoff-views`` and ``make lockstep`` (the RTL is unchanged since
the last lock-step run, which ended LOCKSTEP FAIL in the bump run by design). Nothing in the
scope of ``.ci/run`` changed (the flow's routed stages and the late change's layout scripts are
not part of it); it was not run on these commits here.
