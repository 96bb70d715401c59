Release 1.2: gated RTL, its checks and the partition's sign-off
===============================================================

Release 1.2 puts the chip's registers behind clock gates for power, with the function unchanged
(see the plan, Power, and the review table, DR-39 to DR-52). This record gives the checks of the
gated RTL, the partition's whole sign-off run on it, and the state of the chip's layout. The
layout runs that led here are in "Layout runs of release 1.2". The chip is not signed off at
release 1.2: release 1.1 (commit b539607) stays the signed-off release.

RTL and its checks
------------------

.. code-block:: text

   clock gates        top 3 -> 110, partition 4 -> 43 (2 channel gates, 17 per channel, 4 bus, 3 port)
   registers          the same but 26 one-per-state and pipeline flags in the loop engine and 5 valid
                      flags in each partition
   bench              11 runs pass at both levels and 12 on the late change's copy
   second bench       3 runs (weak pages, a write frame in test mode, rx_en falls at every offset
                      from a sample); counts for coverage and mutants, not at a release
   lock-step          11 runs of 1.1 (b539607) and the gated RTL side by side: every output and
                      the seven memories agree in every cycle; 65 of 669 registers differ, each a
                      listed value that nothing reads while it differs (make lockstep)
   gate enable proofs the scheduler's three gated groups unchanged with the enable tied high
                      (proved from reset); the sequencer's control group changed (accept_events)

The lock-step check was seen to fail once on a bad input: with ``window_forward`` taken out of a
window gate's enable in a scratch copy (``make lockstep-bad``), it flagged ``window_prev`` in all
six channels, while the bench's eleven runs passed on that copy. That enable fault is therefore
covered by the lock-step check and not by the bench.

Mutants
~~~~~~~

On the gated RTL before the reset term of every gate (see below), the top's draw caught 23 of 30
with the bench alone (survivors: the deinterleaver's ``a_mask[1]`` stuck at 0, the page check's
``alert`` in ``pass & alert``, the sleep unit's ``measure & !hold`` stuck at 1, the divider's
``multiplying`` and the multiplier's ``product`` never reset, a clock gate's test pin stuck at 1,
and the SPI clock mux's ``test_mode`` stuck at 0). The second bench catches the first two and
the last, 26 of 30 with 20 of 20 in control logic. The sleep unit's survivor shows only when
the last sample of a ratio window lands in the first cycle of a freeze, which the specification
does not decide; the other three are believed equivalent and are not proved. The partition's draw
caught 28 of 30 and 14 of 20 in control logic, at its bar.

With the reset term in every gate's enable (below), the enable expressions changed and with them
the draw: the top's whole mutant check, with both benches, caught 24 of 30 and 20 of 20 in control
logic, under its bar of 26 (``signoff run ... --only mutants``). The new survivors are a gate's
reset term stuck at 1 in the soft symbol stage's enable, and the CRC's clear stuck at 1 in its
gate's enable, both of which open a gate in more cycles. The four of the earlier draw that the
second bench does not catch survive too.

Reset term of every gate
~~~~~~~~~~~~~~~~~~~~~~~~

The partition's first whole run on the gated RTL failed its gate-level simulation from a random
start in six runs (a channel's restored carrier phase, RATIO_CYCLES before any measurement, three
page runs): a simulation that holds reset from its start clears a flop only on a clock edge, and
a gate that stays closed through reset gives none. Every gate now also opens while its unit's
reset is asserted, as the register bank's gates did from the start (DR-44). The term was first
written into the enable of every instance outside the register bank's units, which moved the mutant draw (above), and then
into the clock gate wrapper, which takes the unit's reset, so that no instance can leave it out.
With the term in the wrapper the instances' enables read as before, and the draw is again the one
that the second bench answers; the top's mutant check has not been run on this last form.

Partition sign-off
------------------

``make signoff`` at commit ceb56f5 (every gate's reset term in its instance) ran the partition's
whole sign-off run on the working build, whose partition layout was up to date at that content,
and stopped at the top's global routing. The partition passed 29 checks and failed only ``record``,
whose figures moved with the design:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1487 s
   PASS  power        3 of 3 items passed (1.3827 mW against 6.61 mW in release 1.1)
   PASS  slack        42 of 42 items passed (setup +0.512 ns, hold +0.073 ns)
   fail synth_cells: 12067, recorded as 13026 (within 261)
   fail wire_length_um: 6.6239e+05, recorded as 6.8611e+05 (within 1.37e+04)
   SIGNOFF FAIL track_pair (not signed off): 29 passed; failed: record

The partition's layout at the last commit, with the reset term in the wrapper, came out the same
(latency 1.019 to 1.097 ns, setup +0.790 ns in the flow's own report). Its whole run with
``--record``, which renews its figures in ``runs/signoff.csv``, is part of the ``make signoff`` of
b8bc23d below.

Chip layout
-----------

Up to commit 62282ab the gated top did not route on the present floorplan. Global routing of the final RTL overflows
(16 / 19 gcell edges, 23,452 to 26,150 tracks at placement densities 0.62 and 0.68, against 12,081
to 12,261 before the reset term and 8,529 in release 1.1), with the tightest gcells at 206 to 278%
of what detailed routing can fill at the north-west pair's lower right corner, in the channel
between the pair rows, and at the state memory's pin row above the north-west pair. One layout of
the gated RTL before the reset term routed to no fault after about an hour of detailed routing;
its routed setup repair left 14 shorts at the state memory's pin row, which the repair stage now
routes again. A layout of the final RTL with global routing allowed to end in overflow (26,150
tracks) went through six calls of the detailed router in about 25 minutes and ended with 246
shorts, on which the extraction stops; the allowance is not kept. The cause was the tree
builder's double-spaced root net on each of some 110 gated branches. Built without it (commit
b8bc23d), a trial of the same RTL took global routing to 14,185 tracks and detailed routing's
passes down to 10 faults (record "Layout runs of release 1.2"). A whole ``make signoff`` of commit
b8bc23d, with ``--record`` on the three sign-off runs since the design's figures moved, was
started after that trial. Its top layout reached the chip GDS in about eight minutes, with no
router fault, but its own reports miss timing, so it is no candidate for sign-off:

.. code-block:: text

   5_2_repair: after, func worst setup slack -0.935 ns
               (u_sequencer.magnitude[1][0] -> u_sequencer.difference[21])
   6_final:    worst hold slack -0.370 ns at the fast corner, between gated groups of the loop
               engine (u_multiplier.low_part[0] -> fll_shift[2], mul_a[11] -> integrator[8],
               eng_wdata[4] -> pin_addr[6], read_data[42] -> pin_bm[42])
   4_cts:      the state memory's own leaf buffer beside a free leaf 701.8 um from its pin

Built without the non-default rule and off the thick layers, the gated branches of the loop
engine came out of detailed routing far from the tree builder's balance, and hold between them,
repaired on the global routes to +0.05 ns, fell to -0.37 ns. The sign-off run itself had not
finished at this record, and the late change's frozen list has not been written for this
layout.

The first gated top, before the reset term, gave at the sign-off command's checks a chip power of
5.433 mW at the workload (release 1.1: 45.037 mW), the pairs included, with the partition's own
1.459 mW, and a flat skew of 0.608 ns, an insertion of 3.242 ns, setup +0.055 ns and hold
-0.010 ns (record "Layout runs of release 1.2"). The causes of the last three were fixed in the
flow and the partition's constraints, but no routed layout of the final RTL confirms them.

Not run at release 1.2
----------------------

The top's and the late change's whole sign-off runs, the project's own chip checks (flat timing,
flat clock report, IR drop of both levels, pads, electromigration, scan shift, four-state
simulation), the late change's layout and its frozen list, the power breakdown of both chips, the
extra DRC rules, the strict antenna deck and the hand-off views. The seal ring step's bad input
(``make LEVEL=tiller_rlr seal-ring-bad``) was run on the release 1.1 die: the step failed on a
100 um die, as it must, and passed on the real one with a ring equal to release 1.1's.
