Run table
=========

One row per run that decided something; the record of each is the file named.
Slack is setup at the slow corner, hold at the fast corner. Area is the core
(top) or the outline (partition).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2026-12-20-first-synthesis.rst
   * - first placement
     - track_pair
     - placement
     - +0.313
     - 0
     - not run
     - not run
     - not run
     - 588,212
     - 2026-12-20-first-placement.rst
   * - first placement
     - tiller_rlr
     - placement
     - +0.624 (func), +1.449 (shift)
     - 0
     - not run
     - not run
     - not run
     - 3,183,227
     - 2026-12-20-first-placement.rst
   * - bench and mutants
     - both
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2026-12-20-bench-and-mutants.rst
   * - scan shift and four-state
     - both
     - final netlists (scan), RTL and synthesis (four-state)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2026-12-20-scan-shift-and-four-state.rst
   * - first whole sign-off
     - tiller_rlr
     - GDS and sign-off
     - -0.031 (func), +0.868 (shift)
     - -0.031
     - +0.058
     - 0
     - 69
     - 3,183,227
     - 2026-12-20-first-signoff-top.rst
   * - whole sign-off, recorded
     - track_pair
     - GDS and sign-off, SIGNOFF PASS
     - +0.553
     - 0
     - +0.045
     - 0
     - 0
     - 588,212
     - 2026-12-20-signoff-track-pair.rst
   * - closing runs
     - tiller_rlr
     - GDS and sign-off, SIGNOFF OPEN (record only)
     - +0.150 (func), +1.495 (shift)
     - 0
     - +0.087
     - 0
     - 0
     - 3,183,227
     - 2026-12-20-closing-top.rst
   * - ECO layout, long return-link message
     - tiller_rlr
     - GDS and sign-off on the closed top
     - +0.103 (func), +1.511 (shift)
     - 0
     - +0.091
     - 0 (39 tracks over the adjusted capacity at global route)
     - 0
     - 3,183,227
     - 2026-12-20-eco-layout.rst
   * - clean sign-off
     - all three
     - GDS and sign-off from a clean checkout, SIGNOFF PASS on each
     - pair +0.553, top +0.150 (func), ECO +0.103 (func)
     - 0
     - pair +0.045, top +0.087, ECO +0.091
     - 0
     - 0
     - 588,212 / 3,183,227
     - 2026-12-21-clean-signoff.rst
   * - clean sign-off of release 1.0, reviewed
     - all three
     - GDS and sign-off; the ECO's run lost to a stamp race
     - pair +0.553, top +0.150 (func), ECO +0.103 (func)
     - 0
     - pair +0.045, top +0.087, ECO +0.091
     - 0
     - 0
     - 588,212 / 3,183,227
     - 2026-12-21-release-review.rst
   * - surviving mutants
     - all three
     - function checks and unit proofs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2026-12-21-mutant-survivors.rst
   * - extra DRC rules and strict antennas
     - both chips, partition
     - review runs on the chip GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - Pad.dR (48, recommended)
     - n/a
     - 2026-12-21-extra-drc-and-antenna.rst
   * - clean sign-off, release 1.0.1
     - all three
     - GDS and sign-off from a clean checkout, SIGNOFF PASS on each, verdict step passed
     - pair +0.553, top +0.150 (func), ECO +0.103 (func)
     - 0
     - pair +0.045, top +0.087, ECO +0.091
     - 0
     - 0
     - 588,212 / 3,183,227
     - 2026-12-21-release-1.0.1.rst
   * - fill of the partitions in their own GDS
     - partition, closed chip
     - pair fill, top streamed again, chip fill; DRC and LVS of the pair, DRC of the chip with
       and without the extra rules
     - n/a
     - n/a
     - n/a
     - n/a
     - 0; Pad.dR (48, recommended) with the extra rules
     - 588,212 / 3,183,227
     - 2026-12-21-partition-fill.rst
   * - clock trials of release 1.1
     - tiller_rlr
     - final
     - +0.189
     - 0
     - +0.059
     - 0
     - not run
     - 3,183,227
     - 2026-12-21-clock-trials.rst
   * - clock trials of release 1.1, gates at their registers and two slew limits
     - tiller_rlr
     - final
     - +0.224 / -0.934 / +0.056
     - 0 / -2.376 / 0
     - -0.009 / +0.018 / +0.061
     - 0
     - not run
     - 3,183,227
     - 2026-12-21-clock-trials.rst
   * - clean sign-off, release 1.1
     - all three
     - GDS and sign-off from a clean checkout, SIGNOFF PASS on each, verdict step passed
     - pair +0.553, top +0.189 (func), ECO +0.189 (func)
     - 0
     - pair +0.045, top +0.059, ECO +0.059
     - 0
     - 0
     - 588,212 / 3,183,227
     - 2026-12-21-release-1.1.rst
   * - layout runs of release 1.2, partition
     - track_pair
     - final
     - +0.569
     - 0
     - +0.122 / +0.132
     - 0
     - not run
     - 588,212
     - 2026-12-21-release-1.2-layout.rst
   * - layout runs of release 1.2, first gated top
     - tiller_rlr
     - final, sign-off slack, clocks and power
     - +0.055
     - 0
     - -0.010
     - 0
     - not run
     - 3,183,227
     - 2026-12-21-release-1.2-layout.rst
   * - layout runs of release 1.2, congestion trials
     - tiller_rlr
     - global route or detailed route
     - n/a
     - n/a
     - n/a
     - 12,081 to 18,313 tracks at global route
     - 3 to 7,513 in detailed route
     - 3,183,227
     - 2026-12-21-release-1.2-layout.rst
   * - 1.2 top closing: clock cells locked, repair past scan paths, pair output buffers
     - top
     - routed, sign-off timing group
     - -0.993 to -0.211
     - n/a
     - -0.029 to +0.067
     - 14,185 tracks at global route
     - 0 after routing
     - 3,183,227
     - 2026-12-22-release-1.2-closing.rst
   * - 1.2 top: two-cycle magnitude paths, lighter Metal2/3 derating, last routed fixes
     - top
     - routed, sign-off timing group
     - +0.192
     - 0
     - +0.014
     - 7,708 tracks at global route
     - 0 after routing
     - 3,183,227
     - 2026-12-22-release-1.2-closing.rst
   * - 1.2 partition, whole sign-off run with --record
     - partition
     - SIGNOFF PASS
     - +0.512
     - 0
     - +0.073
     - n/a
     - 0
     - 576,582
     - 2026-12-22-release-1.2-closing.rst
   * - 1.2 top, hold cells given back (577), sign-off slack, electrical and clocks
     - top
     - routed, chip GDS
     - +0.360
     - 0
     - +0.058
     - n/a
     - 0
     - 3,076,200
     - 2026-12-22-release-1.2-top-and-change.rst
   * - 1.2 top, whole sign-off run with --record
     - top
     - SIGNOFF PASS
     - +0.360
     - 0
     - +0.058
     - n/a
     - 0
     - 3,076,200
     - 2026-12-22-release-1.2-top-and-change.rst
   * - 1.2 partition, whole sign-off run on a new machine
     - partition
     - SIGNOFF PASS
     - +0.512
     - 0
     - +0.073
     - n/a
     - 0
     - 576,582
     - 2026-12-22-release-1.2-top-and-change.rst
   * - 1.2 late change, split gates put back (try 2)
     - top
     - routed, chip GDS
     - -0.047
     - -0.074
     - +0.055
     - n/a
     - 0
     - 3,076,200
     - 2026-12-22-release-1.2-top-and-change.rst
   * - 1.2 late change, enable buffers put back (try 4)
     - top
     - routed, chip GDS
     - -1.142 (flow)
     - n/a
     - +0.206 (flow)
     - n/a
     - n/a
     - 3,076,200
     - 2026-12-23-release-1.2-change-signed-off.rst
   * - 1.2 late change, nearest copies and removed cells' places (try 5)
     - top
     - routed, chip GDS
     - -0.101 (flow)
     - n/a
     - +0.216 (flow)
     - n/a
     - n/a
     - 3,076,200
     - 2026-12-23-release-1.2-change-signed-off.rst
   * - 1.2 late change, reset logic out of the read path (try 6), whole run
     - top
     - sign-off, SIGNOFF PASS; flat skew 1.731 ns
     - +0.304
     - 0
     - +0.051
     - n/a
     - 0
     - 3,076,200
     - 2026-12-23-release-1.2-change-signed-off.rst
   * - 1.2 late change, new gate beside the head's, leaves of the gates (tries 7 to 9)
     - top
     - sign-off, SIGNOFF PASS; flat skew 0.521 ns
     - +0.288
     - 0
     - +0.053
     - n/a
     - 0
     - 3,076,200
     - 2026-12-23-release-1.2-change-signed-off.rst
   * - 1.2 clean make signoff, commit 8dd134c
     - all
     - SIGNOFF PASS on all three, verdict PASS
     - +0.360 (ECO +0.288, pair +0.512)
     - 0
     - +0.058 (ECO +0.053, pair +0.073)
     - n/a
     - 0
     - 3,076,200
     - 2026-12-23-release-1.2-change-signed-off.rst
   * - bump-jumping repair, new closed layout (try 8)
     - tiller_rlr
     - sign-off subset; whole run failed levels only
     - +0.252
     - 0
     - +0.050
     - n/a
     - clean (whole run)
     - 3,076,235
     - 2026-12-23-bump-jump-repair.rst
   * - bump-jumping repair, clock balance mended on the extracted routes; late change with a fast-corner hold stage
     - top
     - sign-off whole runs, SIGNOFF PASS
     - +0.381 (ECO +0.163)
     - 0
     - +0.050 (ECO +0.047)
     - n/a
     - 0
     - 3,076,235
     - 2026-12-23-bump-jump-repair.rst
   * - bump-jumping repair, clean make signoff, commit 66b4e6b
     - all
     - SIGNOFF PASS on all three, verdict PASS
     - +0.381 (ECO +0.163, pair +0.512)
     - 0
     - +0.050 (ECO +0.047, pair +0.073)
     - n/a
     - 0
     - 3,076,235
     - 2026-12-23-bump-jump-repair.rst
   * - bench reads every channel register at reset; clean make signoff, commit c1bc027
     - all
     - SIGNOFF PASS on all three with the lock not compared, verdict PASS; CI's lock check failed (main bench changed)
     - +0.381 (ECO +0.163, pair +0.512)
     - 0
     - +0.050 (ECO +0.047, pair +0.073)
     - n/a
     - 0
     - 3,076,235
     - 2026-12-24-channel-reset-values.rst
   * - reset-value reads in the second bench, main bench as locked; clean make signoff, commit d3cf28b
     - all
     - SIGNOFF PASS on all three (lock passed at the top and ECO), verdict PASS
     - +0.381 (ECO +0.163, pair +0.512)
     - 0
     - +0.050 (ECO +0.047, pair +0.073)
     - n/a
     - 0
     - 3,076,235
     - 2026-12-24-reset-values-second-bench.rst
   * - hold stage gives back in rounds, edge inputs read 0.12 ns early; late change takes new buffers off failing paths; clean make signoff, commit b40a627
     - all
     - SIGNOFF PASS on all three (lock passed on each), verdict PASS; 593 hold cells at the top
     - +0.388 (ECO +0.319, pair +0.512)
     - 0
     - +0.046 (ECO +0.042, pair +0.073)
     - n/a
     - 0
     - 3,076,235
     - 2026-12-24-hold-cells.rst
