Clean sign-off run of release 1.0
=================================

Run: ``make signoff`` in a fresh clone of commit f4479f0 with an empty ``build/`` and no other
folder beside it, 95 minutes on this machine. Release 1.0 takes its figures from the clean run of
commit 7e619a1 (``runs/2026-12-21-clean-signoff.rst``); this run repeated it on the released
commit, reading the result as a chip team reads a hand-off.

The ECO's sign-off did not run
------------------------------

The target started the two tops' runs as ``make -j 2 signoff-top-run signoff-eco-run``. Both
recursive makes checked the closed top's stamps, since the ECO's stages read the closed top's
database, and every layout stamp depends on ``FORCE``. Both rewrote ``5_2_repair.stamp`` through
the same temporary file, and the slower one found it gone:

.. code-block:: text

   mv: cannot stat 'build/tiller_rlr/5_2_repair.stamp.new': No such file or directory
   make[2]: *** [flow/tiller_rlr/rules.mk:19: build/tiller_rlr/5_2_repair.stamp] Error 1
   make[1]: [Makefile:200: signoff-eco-run] Error 2 (ignored)

The ``-`` ahead of the three sign-off recipes let the target go on, so the ECO was never judged
and nothing said so. The run then stopped in the ECO's flat timing, which found no parasitics.
A ``-`` there would also have hidden a SIGNOFF FAIL.

What the rest of the run gave
-----------------------------

The ECO's sign-off, run on its own afterwards on the same build, gave SIGNOFF PASS with 31
checks passed (the lock check had nothing to compare in a bare clone). The partition, the closed
top and the ECO came out with the figures of release 1.0:

.. code-block:: text

   setup, slow corner, func   partition +0.553 ns, closed top +0.150 ns, ECO +0.103 ns
   flat hold                  +0.045 ns
   flat clock                 insertion 3.133 ns, skew 0.588 ns
   IR drop, levels added      0.522%
   scan shift, four-state     pass

Not run in this review: the ECO's chip checks after the failure (flat timing, clock, drop,
electromigration, pads and scan shift on the ECO database), which the later run on its own did
not repeat through the target.

Fix
---

``make signoff`` now builds the partition, then the closed top and the ECO in one make, before
any sign-off run starts. The three runs call the sign-off command directly on finished files,
the partition's beside the tops' layouts and the two tops' side by side. Every run and every
project check writes its exit status under ``build/signoff/status``, none of them stops the
target, and the last step, ``signoff-verdict``, prints each design's verdict line and each
check's status and fails unless all three designs end SIGNOFF PASS and every check passed. A
missing log, report or status fails it. Stamp writes now use a temporary file of their own and a
rename. The run of the fixed target is ``runs/2026-12-21-release-1.0.1.rst``.
