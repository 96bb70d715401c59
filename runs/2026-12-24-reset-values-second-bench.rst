Channel registers at their reset values, read by the second bench
=================================================================

Runs of 2026-12-24 on commit d3cf28b, whose RTL, constraints and flow are those of 66b4e6b and
whose main bench (``tb/``) is that of 02159d1, the locked copy of release 1.2. Only the second
bench, the project's scripts, the sign-off configurations' second-bench runs and the test cases
changed.

Why the reads moved
-------------------

The reads of every channel register at its reset value were first added to the main bench's
core_resets run (commit c1bc027, `record <2026-12-24-channel-reset-values.rst>`_). The main bench
is locked for release 1.2, and the continuous integration's run of that commit failed the
sign-off command's lock check: "2 of 33 locked files are missing or changed: tb/test_directed.sv,
tb/test_resets.sv". The clean ``make signoff`` of c1bc027 had run in a worktree without the lock
beside it, where the lock check has nothing to compare and reads not applicable; that run does not
count as a sign-off of c1bc027.

d3cf28b puts the two main bench files back to their locked copies (``signoff lock``: LOCK PASS,
0 of 33 locked files missing or changed) and carries the same reads in the second bench.

The check
---------

``test_reset_values`` in ``tests/benches/edge_cases_tb.sv``, run ``+test=reset_values`` of the
second bench in both chip configurations:

- after ``rst_n``, with the receiver awake, every window register (CTRL to STATUS, 0x00 to 0x0A)
  and every one of the sixteen dump words of every channel, against the interface specification's
  channel window table;
- then every channel written with nonzero phases and rates (CARR_FREQ, CODE_FREQ, CARR_PHASE,
  CODE_CHIP, CODE_FRAC) and enabled, samples flowing for 100 sample periods, the last channel's
  CODE_FRAC read as moved; a soft reset through CONTROL; CONTROL read as 0; every window register
  of every channel read again against the table.

On the RTL as it is, under the project's simulator: 476 checks, 0 errors, 1,454.1 us simulated,
9.1 s. The other three runs of the second bench are unchanged.

The sign-off command's bench check runs the main bench alone; its coverage and mutant checks run
both benches, and each fails when a run fails with no mutant on. On a copy of d3cf28b with the
fault (``frac <= '1;``):

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 811 s
           error run: run test=reset_values of edge_cases_tb does not pass: BENCH FAIL, after: ERROR at 81500.3 ns: channel 0 CODE_FRAC after rst_n is 0xffffffff, expected 0x0
   ERROR mutants      0 of 1 items passed, 334 s
           error run: with no mutant on, run test=reset_values of edge_cases_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR at 81500.3 ns: channel 0 CODE_FRAC after rst_n is 0xffffffff, expected 0x0

(coverage at one thread, mutants at two, each run alone with ``--only``.)

``make bench-faults`` now names the bench of each listed fault (``bench TOP FILE`` in
``tests/cases/bench_faults.txt``); the bench run macro takes the bench's top module and every
include folder. On d3cf28b: "caught code_frac_reset: run reset_values, 12 errors, first: ERROR at
81500.3 ns: channel 0 CODE_FRAC after rst_n is 0xffffffff, expected 0x0", BENCH FAULTS PASS.
``make bench-faults-bad`` runs the same fault under the second bench's test_mode run, which reads
no channel register; that run passes (130 checks) and the check fails, as it must.

Continuous integration
----------------------

``.ci/run`` on d3cf28b in a fresh worktree with an empty ``HOME`` passed (exit 0) in 51 minutes,
15:04 to 15:55 UTC, beside the clean ``make signoff`` below. The top's lock check compared the
lock and passed (3 of 3); the partition's had started before the lock was placed beside the
worktree and read not applicable. Function checks: partition bench 14 of 14, coverage 100% /
100%, mutants 29 of 30 (control 14 of 20), 1,286 s; top bench 16 of 16, coverage 99.3% / 99.0%,
mutants 26 of 30 (control 20 of 20), 1,278 s. The late change's bench passed 17 of 17, both
two-cycle path checks passed (11 and 12 runs, 0 failures), and ``make bench-faults`` ended BENCH
FAULTS PASS.

Clean sign-off
--------------

``make signoff`` in a fresh worktree of d3cf28b with an empty ``build/`` and ``HOME``, 15:04 to
16:42 UTC:

.. code-block:: text

   track_pair: SIGNOFF PASS track_pair: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   tiller_rlr: SIGNOFF PASS tiller_rlr: 31 passed; not applicable: frozen, rebuilt, faults
   tiller_rlr_eco: SIGNOFF PASS tiller_rlr_eco: 32 passed; not applicable: rebuilt, faults
   SIGN-OFF OF ALL THREE DESIGNS AND CHECKS: PASS

The top's and the late change's runs compared the lock and passed it; the partition's started
before the lock stood beside the worktree. Every project check passed. The figures equal those of
66b4e6b: setup +0.381 ns (late change +0.163, partition +0.512), hold +0.050 ns (+0.047, +0.073),
power 11.81 mW (11.85, 1.38); insertion 3.063 ns, skew 0.395 ns (late change 3.092 / 0.418);
IR drop of both levels added 0.185% / 0.129% (late change 0.186% / 0.131%); EM worst 20.7%.

- Coverage: top 99.3% / 99.0%, late change 99.3% / 99.0%, partition 100% / 100%.
- Mutants: partition 29 of 30 (control 14 of 20); top 26 of 30 (control 20 of 20), survivors 14,
  16, 19 and 21 as before; late change 26 of 30 (control 20 of 20). The late change's control
  mutant of ``staged_slot`` without its reset, undecided in the clean run of c1bc027, was decided
  in this one.
- Bench runs in all: 100 s (partition), 99 s (top), 139 s (late change); coverage checks 1,166 /
  698 / 1,435 s and mutant checks 2,382 / 2,587 / 2,888 s, with the CI run sharing the machine for
  the first 51 minutes.
