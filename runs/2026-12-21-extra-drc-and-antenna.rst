Kit's extra DRC rules and strict antenna rules on both chips
============================================================

Both chip configurations set ``extra_rules = false``, since the sign-off command leaves the kit's
extra rules out of a run of over 10,000 cells, so the extra rules had never run on either chip.
The partition's own whole run includes them (862 rules, clean). The antenna check of sign-off
reads the partition through its abstract, which carries no antenna values, so top wires into and
out of a pair were judged by the router only through the boundary diodes. Both gaps are closed
here by runs outside ``make signoff``: ``make extra-drc`` runs the sign-off command's drc check
on a copy of each chip configuration with the extra rules on, and ``make strict-antenna`` runs a
stricter copy of the kit's antenna deck on the GDS of the partition and of both chips. Both
copies are written under ``build/`` at run time.

Extra rules
-----------

First run, on the chip GDS of the clean build of commit 7e619a1 (the layouts of release 1.0), 4
cores each, 2,121 s for the closed chip and 2,075 s for the ECO:

.. code-block:: text

   FAIL  drc          3 of 10 items passed, 2119 s
        fail rule/GFil.j: 34851 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18'
        fail rule/M2Fil.a1: 130258 of 'Min. Metal2:filler width = 1.00'
        fail rule/M3Fil.a1: 170236 of 'Min. Metal3:filler width = 1.00'
        fail rule/M4Fil.a1: 168008 of 'Min. Metal4:filler width = 1.00'
        fail rule/Pad.dR: 48 of 'Min. recommended Pad to EdgeSeal space ...'
        fail rule/TM1Fil.a: 6100 of 'Min. TopMetal1:filler width = 5.00'
        fail rule/TM2Fil.a: 3999 of 'Min. TopMetal2:filler width = 5.00'

The ECO's chip gave the same rules with the same counts within 1%. Every marker but Pad.dR lay
in the fill that ``flow/tiller_rlr/chip_gds.py`` adds to the chip GDS:

- GatPoly fill bars and Activ fill squares stood on two unrelated grids, so bars ended across
  squares (GFil.j).
- Metal2 to Metal4 fill ended with strips 0.5 and 0.2 um wide between the pairs' routes, under
  the 1 um that filler needs (M2Fil.a1 to M4Fil.a1).
- The second TopMetal pass used 4 um squares, under the 5 um minimum (TM1Fil.a, TM2Fil.a).

The fill now puts a GatPoly square over each Activ square, 0.2 um wider on every side, with the
Activ squares 0.2 um further from the cells so that GatPoly keeps its margin; its strips are 1 um
wide; and the second TopMetal pass uses 5 um squares.

A second run on the chip GDS with that fill (2,006 s and 2,096 s) cleared those rules and showed
one that the narrow strips had carried:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 2001 s
        fail rule/M2Fil.h: 1 of 'Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 1600.00)
        fail rule/Pad.dR: 48 of 'Min. recommended Pad to EdgeSeal space ...'

M2Fil.h is also one of the density rules of the regular run. Without the narrow strips, Metal2
and its fill covered 23.7% of the window from (800, 1200) to (1600, 2000) um, which holds three
pairs. Metal2 fill now keeps the least spacing and gap (0.42 um) in all three passes, which gives
26.6% in that window.

A third run, ``make -j 2 extra-drc`` on the clean build of commit 1b73ebf, whose chip GDS carries
this fill, took 2,741 s for the closed chip and 2,784 s for the ECO, beside the release and
strict antenna runs. Only Pad.dR remains on both chips:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2738 s
        fail rule/Pad.dR: 48 of 'Min. recommended Pad to EdgeSeal space ...' at (2417.73, 1463.00) in tiller_rlr, ...
        note: black boxes, not checked inside: track_pair (passed in build/signoff/track_pair_whole/report.json)
        note: not counted: 667 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   SIGNOFF FAIL tiller_rlr (not signed off): 0 passed; failed: drc; ...

The density deck of the regular run is clean on both chips with this fill (Metal2 at 44.5% of the
die, GatPoly at 17.2%). The target's own exit status was read wrongly in that run (the recipe
took the shell's process number for the command's status); the sign-off command's output above
is unaffected, and the recipe was mended afterwards.

Pad.dR is a recommended rule: 25 um from a bond pad opening to the seal ring, where the hard rule
Pad.d asks 7.5 um. Every one of the 48 pad openings stands 7.735 um from the seal ring. Meeting
the recommendation needs the pads 17.3 um further in on every side, which means a new pad ring
and a new layout of both chips. The pinout is that of a wire-bonded 48-pin QFN, where the hard
rule applies. The item stays open in ``signoff/pending`` under a key of the project's own.

Strict antenna rules
--------------------

The kit's deck counts a gate as protected by any diode on its net, even one that only a higher
metal joins. The strict copy lets a diode protect only the layers at and above the one that
first joins it to the gate. It was run first exactly in that form on the chip GDS of release 1.0, and then, as ``make
strict-antenna`` runs it, with the Ant.b markers reported from half the limit (100), so that the
worst ratio is seen. The figures below are those of ``make strict-antenna`` on the clean build of
commit 1b73ebf (34 minutes for all three side by side, beside the release and extra-rule runs);
an earlier run on the GDS of the working build gave the same. scripts/antenna_report.py fails on any gate at or over the limit of 200 and
on any marker of the other antenna rules; ``make strict-antenna-bad`` reads the partition's
report against a limit of 100 and fails, as it must.

.. code-block:: text

   exact strict deck: track_pair 0 markers (224 s), tiller_rlr 0 (1,176 s), tiller_rlr_eco 0 (1,160 s)

   track_pair: 31 antenna rules read, 324 markers
     worst cumulative metal ratio 194.4 (Ant.b_Metal4, gate at 547.93 452.16 - 548.06 452.90 um), limit 200
   PASS track_pair: every gate under the limit of 200
   tiller_rlr: 31 antenna rules read, 2552 markers
     worst cumulative metal ratio 199.4 (Ant.b_Metal4, gate at 1370.08 1648.56 - 1370.21 1649.68 um), limit 200
   PASS tiller_rlr: every gate under the limit of 200
   tiller_rlr_eco: 31 antenna rules read, 2616 markers
     worst cumulative metal ratio 199.4 (Ant.b_Metal4, gate at 1369.46 1650.64 - 1369.60 1651.38 um), limit 200
   PASS tiller_rlr_eco: every gate under the limit of 200

No net reaches the limit on either chip or in the partition. The worst gate of the top is an
input of ``_30800_`` (an ``a22oi``) in the loop engine, on ``u_divider.partial[4]`` or
``eng_wdata[4]``, not on a net across a pair's edge; the partition's worst is an input of
``_12076_`` in channel 0's frequency logic. The closed top's worst ratio stands 0.3% under the
limit.
