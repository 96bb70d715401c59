Closing the gated top, release 1.2
==================================

The layout of commit b8bc23d routed to no fault but missed setup and hold in the flow's own
reports. The runs below took the top from there, each judged by the sign-off command's timing
group (``signoff run signoff/tiller_rlr.toml --only timing``, 3 minutes) on that layout, and by
the project's clock report on the same parasitics where the clock was in question. Setup is the
functional mode at the slow corner, hold the worst of both modes at every corner. Runs marked
"8" and "7" used that many threads; each repeats exactly at its own count.

Causes found
------------

- **Clock root net round the pair cluster.** On the layout of b8bc23d the root net of the tap's
  tree, from the cluster centre to its three branches, was routed 4,636 um for a span of 1,854 um:
  west through the channel between the pairs was full, so it went round the south row. The loop
  engine's half of the tree came 0.73 ns late at the slow corner (its first branch buffer took
  1.011 ns against 0.278 ns east), the stage queue's gated branch 0.5 ns more behind a second
  detoured net. The flat clock report gave insertion 4.447 ns and skew 1.802 ns, and sign-off
  failed hold by -0.499 ns (scan paths between the loop engine's gated branches, 0.69 ns apart)
  and the scan clock's port skew (1.276 ns). A global route of the same database in a scratch
  session took the root straight: the detour came from the repair after the first global route,
  whose legalizer moved tree buffers, so that their nets were routed again among finished signal
  routes. The flow now locks every cell that drives a clock net before that repair; no clock net
  strays more than 313 um from its pins' box since. A greatest length on the clock nets
  (``set_net_routing -max_length``) changed nothing in global routing and was dropped.
- **Repair that stopped at the scan paths.** The flow's constraints leave scan_en free, and
  those paths miss by more than repair can mend; repair on the global routes stopped there and
  left real paths short. With ``set_opt_config -close_reachable 1`` it goes on (worst slack on the
  global routes -0.665 to -0.040 ns). On routed wires the same setting made repair end worse than
  it began (RSZ-9930) and overflow the incremental route (GRT-0232), so the routed repair sets it
  off again.
- **A pair output driving the top's net.** Pair 1's ``bus_ack`` drove 0.26 pF at a slew of 1.6 ns,
  and the arbiter's read data registers behind it were the last misses (-0.21 to -0.38 ns). Each
  pair output whose net spans more than 60 um now drives a buffer beside its pin.
- **Two-cycle paths timed in one.** The paths from the loop sequencer's tap magnitudes to the
  discriminator's difference and total and to the bump counts (a 23-bit add and two 22-bit
  compares) came 0.6 to 1.0 ns short wherever the layout put the loop sequencer. They have two
  cycles (see the plan, Port timing), which the constraints now state, with a checker bound into
  every run of the bench (``make multicycle-check``: all 11 runs pass, 114 magnitude loads and 57
  captures in the workload run; ``make multicycle-check-bad`` fails on a discriminator that loads
  in the dump state).
- **Hold on the memories' inputs after the setup repair.** The routed setup repair routes its
  nets again after the last hold repair; four bit-mask inputs of the deinterleaver's B memory then
  missed hold by up to 0.029 ns at the fast corner. Stage 5_3_hold mends hold at the fast corner
  on the extracted routed layout.

Trials
------

.. code-block:: text

   run  threads  change                                        setup (ns)  hold (ns)  other
   0    8        flow of b8bc23d                               -0.819      -0.499     clocks fail (port skew 1.276 ns),
                                                                                      2 slew and 1 load misses
   1    8        clock cells locked                            -0.993      +0.007     clocks, electrical pass
   2    8        + repair past the scan paths (global and      -            -         routed repair ended worse
                   routed), price of area 20                                           (RSZ-9930), GRT-0232 overflow
   3    8        routed repair without it, global margin 0.8   -0.383      -0.026     arbiter read data, B memory mask
   4    8        global margin 0.6                             -0.211      -0.029     3 endpoints (arbiter read data)
   5    8        + the laypnr routed repair command            -            -         its repair added 3,518 repeaters
                                                                                      against crosstalk; stopped
   6    8        margin 0.6, buffers at the pairs' outputs     -0.681      +0.067     magnitudes -> bump counts,
                                                                                      Viterbi metrics -0.44
   7    8        column west of the cluster at 25% density     -            -         global route failed (62,136
                                                                                      tracks over, north strip)
   8    7        + two-cycle paths, margin 0.6                 -            -         router left 1,030 faults after
                                                                                      the routed hold repair (north
                                                                                      strip at the state memory)
   9    7        same, margin 0.45                             -            -         converging slowly; stopped
   10   7        placement density 0.56                        -            -         global route failed (619 nets
                                                                                      across 339 tracks between pair 2
                                                                                      and the state memory)
   11   7        density 0.62, global-route layer adjustments  -0.076      +0.014     1 endpoint (step to a multiplier
                 Metal2 0.55 and Metal3 0.40 (from 0.65 and                              operand); a memory input's slew
                 0.50), margin 0.45                                                      0.72 ns (0.595), a load 301.3 fF
                                                                                         (300); routed in 58 minutes
   12   7        + last routed fixes (5_4_fix): larger         -0.068      +0.014     electrical passes; the setup
                 drivers and buffers at limit misses                                     repair took back its own steps
                                                                                         (RSZ-9930)
   13   7        + buffers beside weak drivers of long nets    +0.192      +0.014     a memory input's slew 0.68 ns
                 on paths within 0.4 ns                                                  (0.595), a load 301 fF (300)
   14   7        limits scanned on wires 30% heavier           -0.216      +0.013     14 drivers and 6 buffers moved
                                                                                         other routes; a memory input's
                                                                                         slew 0.72 ns

The synthesis of the two-cycle constraints moved the loop sequencer from the column west of the
cluster into the strip between pair 2 and the loop engine's state memory; that strip then holds
the worst overflow of the global route. Run 11's lighter derating of Metal2 and Metal3 in global
routing (overflow 7,708 tracks against 11,181) let it finish, and the router then needed 58
minutes where the layouts of runs 0 to 6 took 8.

The timer of this flow and sign-off's disagree on the long nets of the congested strips: on the
same layout, a path through an and2_2 driving 0.29 pF read +0.320 ns here and -0.076 ns at
sign-off, and a memory input's slew 0.68 ns there stayed under 0.595 ns here. The flow's
repairs, judged by its own timer, stop short of those ends; each round of fixes moves other long
routes, so the last one or two ends came back elsewhere (runs 12 to 14).

Whole sign-off runs
-------------------

On the layouts of run 13, built from the sources of commit 0ebecc5 (top at 7 threads, the
partition as built before at 8), the sign-off command's whole runs:

.. code-block:: text

   track_pair (--record)   SIGNOFF PASS: 29 passed; 34 min
                           power 1.383 mW, setup +0.512 ns, hold +0.073 ns, 12,067 cells
   tiller_rlr              SIGNOFF FAIL: 29 passed; failed: electrical, record; 34 min
                           setup +0.192 ns, hold +0.014 ns, power 9.879 mW (45.037 in 1.1),
                           IR drop VDD 0.124%, VSS 0.089%, 23,980 synthesized cells (27,124),
                           cell area 569,040 um2, wire 2.349 m, mutants 26 of 30 and 19 of 20
                           with both benches (23 of 30 with the design's bench alone),
                           coverage 99.3% lines, 99.0% branches
                           electrical: u_state A_BM[10] slew 0.68 ns (0.595), rebuffer1018
                           301 fF (300); record: the figures moved from release 1.1's and the
                           run was not recorded, since the top is not signed off

The late change was laid on that top (``make eco-layout``: 844 cells added, 97 removed, none
moved; ``make eco-frozen``). Its whole run (``signoff run signoff/tiller_rlr_eco.toml -j 5``)
was still in its mutant check at this stop, 42 minutes in; by then it had failed electrical and
slack and passed lock, design, size, placement, structure, crossings, antenna, parasitics,
corners, equiv, frozen, grid, bench, routing, constrained, clocks, exceptions, sdc, power, rtl,
lvs, coverage, ir, macros, gatesim and drc. Its timing group missed setup by -0.441 ns on 12 paths from the core reset's synchronizer to clock gate
enables, through the reset logic that the change rebuilds in an equal form, hold in shift by
-0.011 ns (scan_en to four of its new extractor flops), and the same two electrical ends.

The project's flat clock report on the top's whole-run parasitics (``make clock-report``):
insertion 4.125 ns and skew 1.531 ns against the requirements' 3.5 and 0.6 ns. The latest sinks
are no longer the page sync history (release 1.1's latest, now on four quarter gates) but the
loop sequencer's magnitude registers behind their gate (4.125 ns): the branch net below that gate
was routed 6,200 um for a span of 1,225 um by the repairs' incremental routes after the global
route, whose stray report had found no clock net over 313 um beyond its span. The earliest are
the sequencer's write-data registers (2.418 ns).

.. code-block:: text

   Latest sinks (late arrival, ns, and the clock gate ahead):
     late    4.125  u_core.u_loop_engine.u_sequencer.magnitude[5][6]$_DFF_PP0_/CLK  (u_magnitude_gate)
     late    4.123  u_core.u_loop_engine.u_sequencer.magnitude[5][7]$_DFF_PP0_/CLK  (u_magnitude_gate)
   Earliest sinks (early arrival, ns, and the clock gate ahead):
     early   2.418  u_core.u_loop_engine.u_sequencer.eng_wdata[12]$_DFF_PP0_/CLK  (u_write_data_gate)

The top has 110 clock gates and 988 cells named by hold repair (729 in 1.1; target at most 729).

The worst setup path at its cause (issue item 3): in 1.1 it ran from the loop sequencer's
``state[3]`` through minimum-size inverters with about 1 ns of slew to ``mul_b[3]`` (+0.189 ns).
With the state decoded into one register per state, the operand selects no longer decode the
state; in run 11 the worst path ran from ``step[0]`` to ``mul_b[1]`` (-0.076 ns), through an
a21oi_2 into 0.19 pF and an and2_2 into 0.29 pF, long routes in the strip north of pair 2; with
buffers beside those drivers (run 13) the sequencer's operand paths meet, and the worst setup
end of the top is +0.192 ns.
