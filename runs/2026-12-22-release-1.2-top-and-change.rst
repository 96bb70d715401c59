Release 1.2: hold cells given back, the late change's split gates
=================================================================

Runs of 2026-12-22 from commit 0f1413f on, on a new build machine. Every stage was built anew
from the committed sources (the partition at 8 threads, the tops at 7); the partition's views
came out as before.

Top: hold cells given back (commit 56eca6c)
-------------------------------------------

The closed top of 0f1413f (gates split by location, groups balanced on the global routes)
passed the sign-off command's slack, electrical and clocks checks with setup +0.353 ns and
hold +0.059 ns, but carried 889 hold cells against the target of at most 729; 660 of them pad
memory inputs, in chains that the routed layout over-fixes (the state memory's data inputs held
+0.28 ns of hold with two delay cells and three buffers each). The hold stage now gives back,
chain by chain, the cells of least delay while the worst hold slack through the chain stays at
least 0.08 ns at the fast corner, and routes the merged nets again.

.. list-table::
   :header-rows: 1

   * - try
     - rule
     - cells given back
     - result (sign-off command, slack check)
   * - 1
     - every chain's room read once, before any removal
     - 382
     - hold -0.200 ns at the fast corner in the flow (scan_en to the sleep counters' SCE):
       chains in series along the scan enable's tree each spent the same slack
   * - 2
     - cells go at once, timing read again for the next chain
     - 362
     - hold -0.029 ns in shift at the fast corner, 11 scan enable pins: sign-off's shift mode
       times scan_en apart from the flow's constraints
   * - 3
     - as 2, and chains on paths from the chip's inputs keep their cells
     - 312
     - PASS: setup +0.360 ns, hold +0.058 ns; electrical and clocks pass

The top then has 577 hold cells (533 from the repairs, 44 ahead of the input pads; 889 before).

The top's whole run (``signoff run signoff/tiller_rlr.toml -j 7 --record``, first on this
machine before the partition's run existed) passed 25 checks and failed power, ir, drc, lvs
and levels only because the partition's report was missing (``macro.report``); the partition's
whole run then gave SIGNOFF PASS (30 passed; setup +0.512 ns, hold +0.073 ns, power
1.383 mW), and the top's whole run, started again on it with ``--record``, gave:

.. code-block:: text

   SIGNOFF PASS tiller_rlr: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: bench_samples_per_kcycle=116.91 synth_cells=23980 cell_area_um2=5.6034e+05
            power_mw=10.961 setup_slack_ns=0.36045 hold_slack_ns=0.058214
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed (all: 76.7% by the design's own bench alone;
                      survivors 14, 16, 19, 21)
   PASS  coverage     lines 99.3%, branches 99.0% by the design's own bench alone

Late change: split gate copies (commit acc09d0)
-----------------------------------------------

The late change laid on this top first missed setup by -1.260 ns and hold by -2.750 ns in its
own repair stage: the netlist update takes the closed top's copies of split gates
(``<gate>_partN``, 45 of them), which the new netlist does not hold, for duplicates of the
original gates, removes them and hangs their branches on the original gate. The magnitude gate
then drove four branches (0.55 pF, slew 3.5 ns). The change step now records every copy with its
pins and branch before the update and puts it back after it, on its closed nets, and routes
those clock nets again. The earlier try's miss of -0.259 ns on reset-to-gate-enable paths came
from the same cause; the closed-hold-cell mending written for it was not needed and is not kept.

.. list-table::
   :header-rows: 1

   * - try
     - copies' enables
     - removed / moved
     - sign-off command, slack, electrical, clocks, frozen, placement
   * - 1
     - on the original gate's GATE and SCE nets
     - 101 / 0
     - setup -0.026 ns (reset synchronizer to the magnitude gate's enable); slew of three
       magnitude gate enables up to 3.31 ns (2.507), fanout of two scan enable buffers 15 and
       11 (8), one load 370 fF (300)
   * - 2
     - on their closed nets where those still have a driver
     - 101 / 0
     - setup -0.047 ns (reset synchronizer to the pin gate's enable, 2 ends); slew of the
       magnitude gate's enable 2.593 ns (2.507); frozen, placement and clocks pass

   * - 3
     - as 2, with a new buf_4 at the copies' mean place driving the enables of the copies that
       lost their closed buffers (3 of the magnitude gate, 4 of the metric gate), and the routed
       repair's setup margin raised from 0.10 to 0.25 ns
     - 101 / 0
     - not judged: the change stage's limit repair strung 124 buffers (``eco_load_slew*``, up to
       eight buf_16 in a row) on the reset synchronizer's net, and the flow read setup -1.676 ns
       before the routed repair and -1.335 ns after it (reset synchronizer through the core
       reset's tree to the pin gate's enable); the try was dropped and is not committed

In try 2 the update had removed the closed repair buffers that shared the magnitude gate's and
the metric gate's enables among their copies, so those seven copies sit on the original gate's
enable net again: the miss is that net's load. Try 3 did not converge and was stopped; the
committed flow is that of try 2. Not mended at this stop.
