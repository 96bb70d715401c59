Clean sign-off of release 1.0.1
===============================

Run: ``make signoff`` in a fresh clone of commit 1b73ebf, with an empty ``build/`` and no other
folder beside the clone, on 8 threads for every layout stage. It took 3,625 s (60 minutes). The
target built the partition to GDS and its views, the closed top and the ECO on it to chip GDS,
ran the sign-off command on each of the three, ran every project check on both chip databases,
and ended with ``signoff-verdict``:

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

The lock check had nothing to compare in a bare clone, so it is not applicable here and each
design counts one check fewer than in release 1.0. The record check passed on all three against
``runs/signoff.csv``, whose figures did not change.

Since release 1.0 no placement or routing script changed, and the layouts give the same cell counts, wire
length and slack to the picosecond; only the fill of the chip GDS changed
(``runs/2026-12-21-extra-drc-and-antenna.rst``), and the regular DRC with the density rules is
clean on both chips with it. Every timing, clock, drop, electromigration, scan and size figure
equals release 1.0's (``runs/2026-12-21-clean-signoff.rst``):

.. code-block:: text

   setup, slow corner, func     partition +0.553 ns, closed top +0.150 ns, ECO +0.103 ns
   setup, slow corner, shift    partition +7.125 ns, closed top +1.495 ns, ECO +1.511 ns
   hold, fast corner            partition +0.045 ns, closed top +0.087 ns, ECO +0.091 ns
   flat, both modes             closed top setup +0.150 ns, hold +0.045 ns; ECO +0.103 ns, +0.045 ns
   flat clock                   insertion 3.133 ns (ECO 3.135 ns), skew 0.588 ns
   IR drop, levels added        VDD 0.522%, VSS 0.283%
   electromigration             worst 54.8% of the Metal1 limit, 0 branches not matched
   scan chains                  closed 3044/3045/3045/3045, ECO 3044/3045/3127/3127, shift passes

The function checks changed with the new directed checks (``runs/2026-12-21-mutant-survivors.rst``):

=========================  ================  ================  ================
                           partition         closed chip       ECO
=========================  ================  ================  ================
mutants, all               27/30 (27/30)     28/30 (27/30)     29/30 (28/30)
mutants, control           16/20 (16/20)     20/20 (18/20)     20/20 (18/20)
coverage, lines            100%              99.4%             99.4%
coverage, branches         100%              98.9% (98.7%)     98.9% (98.7%)
bench runs, simulated      36.3 s            32.0 s            46.8 s
=========================  ================  ================  ================

Release 1.0's figures are in parentheses. The ECO's twelve runs together take 46.8 s, over the
40 s that the sign-off command asks for, which only slows its gate-level and mutant runs.

The verdict step fails
----------------------

On a copy of this run's logs, reports and status files, ``make signoff-verdict`` passed, and then
failed once the ECO's verdict log was removed, and again with the electromigration check's status
set to 1:

.. code-block:: text

   tiller_rlr_eco: FAIL, no sign-off log /var/cache/rel101-verdict/signoff/tiller_rlr_eco_whole.log
   SIGN-OFF OF ALL THREE DESIGNS AND CHECKS: FAIL
   make: *** [Makefile:259: signoff-verdict] Error 1

   em: FAIL, exit 1
   SIGN-OFF OF ALL THREE DESIGNS AND CHECKS: FAIL

Release bars and review runs
----------------------------

On the same build, ``make release`` ran the sign-off command with ``--release`` on the three
designs, five cores each, in 2,952 s (beside the review runs below):

.. code-block:: text

   SIGNOFF PASS track_pair: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS tiller_rlr: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS tiller_rlr_eco: 31 passed; not applicable: lock, rebuilt, faults

The two chips' release runs note that the kit's extra rules are not run for a release of over
10,000 cells. ``make extra-drc`` and ``make strict-antenna`` then ran on this build
(``runs/2026-12-21-extra-drc-and-antenna.rst``): the extra rules leave only the recommended
Pad.dR on both chips, and no gate reaches the strict antenna limit.

Continuous integration
----------------------

``make ci`` in another fresh clone of the same commit, with an empty ``HOME``, passed in 1,469 s
while this run went on beside it.
